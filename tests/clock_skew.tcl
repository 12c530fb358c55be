# ==========================================================================
# clock_skew.tcl
# Clock skew of each clock over all its sinks
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set limit 60.0
set report_file $::env(CHECK_REPORT)

# Skew is the spread of the clock's arrival over every sink of its tree, the
# rising-edge registers and the memory clock pins, taken apart for the late
# and the early arrivals, so the derates count. The registers' own spread
# stands beside it, and each memory is listed by its offset from the
# registers' window.
set goal 45.0
set out [open $report_file w]
set failures 0
set lines {}
set memory_lines {}
foreach clock {clk_core clk_fabric} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend registers [list [get_full_name $pin] $late $early]
  }

  # A write port's clock is no register clock to the timer, so the memory
  # clock pins are found on the instances.
  set memories {}
  foreach macro $::macros {
    set cells [get_cells -quiet -filter "ref_name == $macro" *]
    if {[llength $cells] == 0} {
      error "no $macro instances"
    }
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
      if {[get_property $pin is_clock] && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
          error "no clock arrival at [get_full_name $pin]"
        }
        lappend memories [list [get_full_name $pin] $late $early]
      }
    }
  }
  if {[llength $registers] == 0} {
    error "no registers on $clock"
  }

  # registers alone, then every sink
  set spread {}
  foreach sinks [list $registers [concat $registers $memories]] {
    foreach index {1 2} {
      set sorted [lsort -real -index $index $sinks]
      set first [lindex $sorted 0]
      set last [lindex $sorted end]
      lappend spread [list [expr {[lindex $last $index] - [lindex $first $index]}] \
        [lindex $first $index] [lindex $last $index] [lindex $first 0] [lindex $last 0]]
    }
  }
  set sink_count [expr {[llength $registers] + [llength $memories]}]
  foreach kind {late early} index {2 3} {
    lassign [lindex $spread $index] skew low high low_pin high_pin
    set register_skew [lindex $spread [expr {$index - 2}] 0]
    set verdict pass
    if {$skew > $limit} {
      set verdict FAIL
      incr failures
    } elseif {$skew > $goal} {
      set verdict "pass, over the goal"
    }
    lappend lines [format "%-10s %-5s %6d %8.1f %8.1f %8.1f %9.1f  %s" \
      $clock $kind $sink_count $low $high $skew $register_skew $verdict]
    lappend lines [format "%-10s %-5s earliest %s, latest %s" "" "" $low_pin $high_pin]
  }

  set late_low [lindex $spread 0 1]
  set late_high [lindex $spread 0 2]
  foreach memory $memories {
    lassign $memory name late early
    set offset 0.0
    if {$late < $late_low} {
      set offset [expr {$late - $late_low}]
    } elseif {$late > $late_high} {
      set offset [expr {$late - $late_high}]
    }
    lappend memory_lines [format "%-10s %8.1f %8.1f  %s" $clock $late $offset $name]
  }
}

puts $out "Clock skew over all sinks at the $::corner corner, goal [format %.0f $goal] ps, limit [format %.0f $limit] ps"
puts $out ""
puts $out [format "%-10s %-5s %6s %8s %8s %8s %9s" clock view sinks min_ps max_ps skew_ps registers]
foreach line $lines {
  puts $out $line
}
puts $out ""
puts $out [format "%-10s %8s %8s  %s" clock late_ps outside memory]
foreach line $memory_lines {
  puts $out $line
}
close $out

foreach line $lines {
  puts $line
}
if {$failures > 0} {
  puts "clock skew: FAIL, skew over all sinks over $limit ps, see $report_file"
  exit 1
}
puts "clock skew: PASS"
