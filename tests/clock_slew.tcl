# ==========================================================================
# clock_slew.tcl
# Slew at every clock tree pin, one mode and corner
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set limit 50.0
set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)

# --------------------------------------------------------------------------
# Parasitics on every clock net
# --------------------------------------------------------------------------

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  error "cannot read the parasitic annotation report"
}
set unannotated [dict create]
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {[string match "Found *" $name]} {
    break
  }
  if {$name ne ""} {
    dict set unannotated $name 1
  }
}
if {[dict size $unannotated] != $count} {
  error "annotation report names [dict size $unannotated] drivers, not $count"
}

# --------------------------------------------------------------------------
# Clock tree pins
# --------------------------------------------------------------------------

# Output pin through which a buffer, inverter or clock gate passes the clock
proc passed_output {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set input [get_property $pin lib_pin_name]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $input eq "A"} {
    return [get_pins -of_objects $cell -filter "direction == output"]
  }
  if {[string match ICG* $master] && $input eq "CLK"} {
    return [get_pins -of_objects $cell -filter "direction == output"]
  }
  return ""
}

set tree_pins {}
set sinks 0
foreach port {clk_core clk_fabric} {
  set queue [get_nets -quiet $port]
  if {[llength $queue] == 0} {
    error "no net on clock port $port"
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -of_objects $net] {
      lappend tree_pins $pin
      if {[get_property $pin direction] ne "input"} {
        if {[dict exists $unannotated [get_full_name $pin]]} {
          error "clock net [get_full_name $net] has no parasitics"
        }
        continue
      }
      set output [passed_output $pin]
      if {$output ne ""} {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next] == 0} {
          error "[get_full_name $output] drives no net"
        }
        lappend queue $next
      } elseif {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
        incr sinks
      } else {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        error "[get_full_name $pin] ($master) on clock net [get_full_name $net] is no clock pin"
      }
    }
  }
}

# --------------------------------------------------------------------------
# Slew
# --------------------------------------------------------------------------

set slews {}
foreach pin $tree_pins {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "no slew at [get_full_name $pin]"
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  lappend slews [list [expr {max($rise, $fall)}] [get_full_name $pin] $master]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach item $slews {
  if {[lindex $item 0] > $limit} {
    incr over
  }
}

set out [open $report_file w]
set summary [format "clock slew %-5s %-7s %6d pins %6d sinks  worst %5.1f ps  %d over %.0f ps" \
  $mode $::corner [llength $slews] $sinks [lindex $slews 0 0] $over $limit]
puts $out $summary
puts $out ""
puts $out [format "%8s  %-24s  %s" slew_ps cell pin]
foreach item [lrange $slews 0 9] {
  lassign $item slew name master
  puts $out [format "%8.1f  %-24s  %s" $slew $master $name]
}
close $out
puts $summary
if {$over > 0} {
  puts "clock slew: FAIL $over pins over $limit ps in $mode at $::corner, see $report_file"
  exit 1
}
