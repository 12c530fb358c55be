# ===========================================================================
# pins.tcl
# Pin placement from the committed pin order files
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/geometry.tcl

for {set c 0} {$c < 4} {incr c} {
  set span(dac$c) [list $dac_x0($c) $dac_x1($c)]
}
set span(load)    [list $load_x0 $load_x1]
set span(host)    [list $host_x0 $host_x1]
set span(clock)   [list $clock_x0 $clock_x1]
set span(control) [list $control_x0 $control_x1]

set pin_layer M5
set pin_size  {0.024 0.240}
set placed    {}

foreach {edge y} [list south 0.0 north $die_y1] {
  set groups {}
  set members [dict create]
  set order [open $flow_dir/pins/$edge.txt]
  while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line group name
    if {![info exists span($group)]} {
      utl::error FLW 801 "$edge.txt: group $group has no span"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 802 "$edge.txt: no port $name"
    }
    if {[lsearch -exact $groups $group] < 0} {
      lappend groups $group
    }
    dict lappend members $group $name
  }
  close $order

  # Pins spread evenly on M5 tracks, centered in their span.
  foreach group $groups {
    set names [dict get $members $group]
    set count [llength $names]
    lassign $span($group) x0 x1
    set pitch [expr {max(1, int(($x1 - $x0) / $count / $pin_track)) * $pin_track}]
    set x [expr {$x0 + ($x1 - $x0 - ($count - 1) * $pitch) / 2.0}]
    set x [expr {[snap [expr {$x - 0.012}] $pin_track] + 0.012}]
    foreach name $names {
      place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
        -pin_size $pin_size -force_to_die_boundary
      lappend placed $name
      set x [expr {$x + $pitch}]
    }
  }
}

# every port exactly once
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set count [llength [lsearch -all -exact $placed $name]]
  if {$count != 1 && [$bterm getSigType] ni {POWER GROUND}} {
    utl::error FLW 803 "port $name is placed $count times"
  }
}
utl::info FLW 804 "[llength $placed] pins placed from the pin order files"
