# ===========================================================================
# clock_report.tcl
# Clock arrivals, skew, port registers and clock slew
# ===========================================================================

# Arrivals are midway between early and late at each corner, at rising
# register clock pins, as the port budgets count them. The report goes to
# the file named by clock_report_file.
if {[info commands ::clock_arrival::sinks] eq ""} {
  source /opt/signoff/sdc.tcl
}
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/query.tcl
source $flow_dir/clock_query.tcl

set out [open $clock_report_file w]
proc clock_say {out text} {
  puts $text
  puts $out $text
}

# registers at the ends of port paths
set port_pins {}
set inputs [get_ports -filter "direction == input" {trigger load_* ahb_* scan_in*}]
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    lappend port_pins $pin
  }
}
set port_names [lsort -unique [lmap pin $port_pins {get_full_name $pin}]]

# ---------------------------------------------------------------------------
# Arrivals by clock and corner
# ---------------------------------------------------------------------------

# Memories are no registers of the tree and are listed apart.
proc is_memory_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

clock_say $out [format "%-11s %-6s %6s %8s %8s %8s %8s %12s" \
  clock corner sinks mean_ps min_ps max_ps skew_ps port_off_ps]
set memory_lines {}
foreach clock {clk_core clk_fabric} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set registers {}
    set memories {}
    dict for {pin time} $pins {
      if {[is_memory_pin $pin]} {
        lappend memories [get_full_name $pin] $time
      } else {
        dict set registers $pin $time
      }
    }
    set times [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set off 0.0
    set off_pin ""
    dict for {pin time} $registers {
      set name [get_full_name $pin]
      if {[lsearch -sorted -exact $port_names $name] >= 0 && abs($time - $mean) > abs($off)} {
        set off [expr {$time - $mean}]
        set off_pin $name
      }
    }
    clock_say $out [format "%-11s %-6s %6d %8.1f %8.1f %8.1f %8.1f %12.1f  %s" \
      $clock $corner [llength $times] $mean $low $high [expr {$high - $low}] $off $off_pin]
    foreach {name time} $memories {
      lappend memory_lines [format "%-52s %-11s %-6s %10.1f" $name $clock $corner [expr {$time - $mean}]]
    }
  }
}

clock_say $out ""
clock_say $out [format "%-52s %-11s %-6s %10s" "memory clock pin" clock corner from_mean_ps]
foreach line [lsort $memory_lines] {
  clock_say $out $line
}

# ---------------------------------------------------------------------------
# Clock slew
# ---------------------------------------------------------------------------

# every load pin of the clock nets, registers, memories, gates and buffers
set worst 0.0
set worst_pin ""
set over 0
foreach item [clock_network] {
  foreach iterm [[lindex $item 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 50.0} {
      incr over
    }
  }
}
clock_say $out ""
clock_say $out [format "clock slew %.1f ps at %s, %d pins over 50 ps" $worst $worst_pin $over]
close $out
