# ===========================================================================
# macros.tcl
# Memory placement, found by master and index
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/geometry.tcl
source $flow_dir/query.tcl

# Each memory is matched to its site by the generate index in its name:
# g_bank[b] for banks, g_channel[c] for the tap and descriptor memories.
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq $bank_master && [regexp {g_bank\[(\d+)\]} $name -> index]} {
    set site $bank_site($index)
  } elseif {$master eq $tap_master && [regexp {g_channel\[(\d+)\]} $name -> index]} {
    set site $tap_site($index)
  } elseif {$master eq $desc_master && [regexp {g_channel\[(\d+)\]} $name -> index]} {
    set site $desc_site($index)
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 811 "macro $name ($master) has no site in the floorplan"
  } else {
    continue
  }
  lassign $site x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 24} {
  utl::error FLW 812 "$placed memories placed, 24 expected"
}
utl::info FLW 813 [format "24 memories placed: banks from y %.2f to %.2f, taps at y %.2f" $bank_y0 $bank_y1 $tap_y]
