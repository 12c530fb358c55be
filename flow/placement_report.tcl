# ===========================================================================
# placement_report.tcl
# Region density, timing and threshold mix after placement
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scale [expr {double($dbu) * $dbu}]
set report_file $::env(REPORTS_DIR)/3_placement.rpt
set density_max 0.80

proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set out [open $report_file w]
proc say {out text} {
  puts $text
  puts $out $text
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Density is every placed cell whose center lies in a region's boxes,
# members or not, over the row area of those boxes.
set rows [lmap row [$block getRows] {$row getBBox}]
set region_rows 0.0
set region_cells 0.0
say $out [format "%-12s %10s %10s %10s %10s %8s" region row_um2 members_um2 cells_um2 members density]
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set row_area 0.0
  foreach box $boxes {
    foreach row $rows {
      set row_area [expr {$row_area + [overlap {*}$box [$row xMin] [$row yMin] [$row xMax] [$row yMax]]}]
    }
  }
  set member_area 0.0
  set member_count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set member_area [expr {$member_area + [area_of $inst]}]
      incr member_count
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set cell_area [expr {$cell_area + [area_of $inst]}]
        break
      }
    }
  }
  set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
  say $out [format "%-12s %10.1f %10.1f %10.1f %10d %8.3f" [$region getName] \
    [expr {$row_area / $scale}] [expr {$member_area / $scale}] [expr {$cell_area / $scale}] \
    $member_count $density]
  set region_rows [expr {$region_rows + $row_area}]
  set region_cells [expr {$region_cells + $cell_area}]
  if {$density > $density_max} {
    utl::warn FLW 861 "[$region getName] is placed at [format %.3f $density], above $density_max"
  }
}


# the rest of the rows, where cells of no group are placed
set all_rows 0.0
foreach row $rows {
  set all_rows [expr {$all_rows + double([$row dx]) * [$row dy]}]
}
set all_cells 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set all_cells [expr {$all_cells + [area_of $inst]}]
  }
}
set free_rows [expr {$all_rows - $region_rows}]
set free_cells [expr {$all_cells - $region_cells}]
say $out [format "%-12s %10.1f %10s %10.1f %10s %8.3f" outside [expr {$free_rows / $scale}] - \
  [expr {$free_cells / $scale}] - [expr {$free_cells / $free_rows}]]

# ---------------------------------------------------------------------------
# Whole core
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $inst]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_of $inst]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $inst]}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
say $out ""
say $out [format "core %.1f um2, cells %.1f um2 (%d), taps %.1f um2, macros %.1f um2" \
  [expr {$core_area / $scale}] [expr {$cell_area / $scale}] $cells \
  [expr {$tap_area / $scale}] [expr {$macro_area / $scale}]]
say $out [format "utilization %.1f %% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
say $out [format "SLVT %d of %d cells (%.1f %%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

close $out
report_tns -digits 1 >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report_file

# Routes that the floorplan sets: bank to read data register, read data to
# the channel, request to the banks, load port to the write register and
# on to the banks, and DAC lanes.
set banks [get_cells u_bank_array.g_bank*.u_bank_ram.u_macro]
set read_registers [get_cells u_crossbar.read_data_q*]
set beat_registers [get_cells u_loader.beat_*]
set write_registers [get_cells u_loader.write_*]
foreach {title from to} [list \
    "bank read"      $banks                                   $read_registers \
    "read transport" $read_registers                          [all_registers] \
    "bank request"   [all_registers]                          $banks \
    "load beat"      $beat_registers                          $write_registers \
    "bank write"     $write_registers                         $banks \
    "DAC lanes"      [all_registers]                          [get_ports dac*]] {
  set out [open $report_file a]
  puts $out "\n$title"
  close $out
  report_checks -path_delay max -corner slow -from $from -to $to -group_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report_file
}
utl::info FLW 862 "placement report in $report_file"
