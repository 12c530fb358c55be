# ===========================================================================
# region_members.tcl
# Cells of no group join the region they stand in
# ===========================================================================

# Legalization keeps cells of no group out of every region, which moved
# the repair buffers up to 58 um. Each such cell joins the group of the
# region under its center, so it stays where repair put it.
set block [ord::get_db_block]
set boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

set joined 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE" ||
      [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
utl::info FLW 881 "$joined cells of no group joined the region they stand in"
