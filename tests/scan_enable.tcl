# ==========================================================================
# scan_enable.tcl
# Delay of the scan enable tree to every SE pin
# ==========================================================================

set started [clock seconds]
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {CHECK_LISTING CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set listing_file $::env(CHECK_LISTING)
set report_file $::env(CHECK_REPORT)

proc fail {message} {
  puts "scan enable: FAIL $message"
  exit 1
}

# --------------------------------------------------------------------------
# Scan enable port
# --------------------------------------------------------------------------

# Both modes hold scan_en by case analysis. It is set free here and starts
# at 0 ps behind the driving cell of the SDC, so every arrival below counts
# from the input of that cell.
set port [get_ports -quiet scan_en]
if {[llength $port] != 1} {
  fail "no port scan_en"
}
unset_case_analysis $port
set_input_delay 0 $port

set root_net [get_nets -quiet scan_en]
if {[llength $root_net] != 1 || [get_full_name [get_ports -quiet -of_objects $root_net]] ne "scan_en"} {
  fail "no net scan_en on the port"
}

# Port environment and late derates as the timer holds them
set written $report_file.sdc
write_sdc $written
set channel [open $written]
set environment [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_timing_derate (?:-(cell|net)_delay )?-late ([0-9.]+)$} $line -> kind value]} {
    foreach part [expr {$kind eq "" ? {cell net} : $kind}] {
      dict set environment $part [format %.2f $value]
    }
    continue
  }
  if {![string match {*\[get_ports {scan_en}\]} $line]} {
    continue
  }
  if {[string match set_case_analysis* $line]} {
    fail "scan_en is still held by case analysis"
  }
  if {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? -input_transition_rise ([0-9.]+) -input_transition_fall ([0-9.]+) } \
         $line -> cell pin rise fall]} {
    dict set environment driver "$cell/$pin"
    dict set environment transition [format "%.1f ps rise, %.1f ps fall" $rise $fall]
  } elseif {[regexp {^set_load -pin_load ([0-9.]+) } $line -> load]} {
    dict set environment load [format "%.1f fF" $load]
  } elseif {[regexp {^set_input_delay ([0-9.]+) } $line -> delay]} {
    dict set environment delay [format "%.1f ps" $delay]
  }
}
close $channel
file delete $written
foreach key {driver transition load delay} {
  if {![dict exists $environment $key]} {
    fail "no $key on scan_en in the written constraints"
  }
}
foreach key {cell net} {
  if {![dict exists $environment $key]} {
    fail "no late $key derate in the written constraints"
  }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
set listed 0
set counted 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $name -> count]} {
    incr counted $count
    continue
  }
  if {$name ne ""} {
    dict set unannotated $name 1
    incr listed
  }
}
if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
  fail "cannot read the parasitic annotation report"
}
if {$listed != $counted} {
  fail "annotation report names $listed drivers, not $counted"
}

# --------------------------------------------------------------------------
# Tree from the port
# --------------------------------------------------------------------------

proc repeater_kind {cell} {
  set master [get_property $cell ref_name]
  if {![info exists ::repeaters($master)]} {
    set library_cell [get_lib_cells -of_objects $cell]
    set ::repeaters($master) ""
    if {[$library_cell is_buffer]} {
      set ::repeaters($master) buffer
    } elseif {[$library_cell is_inverter]} {
      set ::repeaters($master) inverter
    }
  }
  return $::repeaters($master)
}

# Each load keeps its depth in repeaters and the number of inverters ahead
# of it
set loads [dict create]
set other_loads {}
set buffers 0
set inverters 0
set scan_buffers 0
set queue [list [list $root_net 0 0]]
set visited [dict create]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net depth inversions
  set queue [lrange $queue 1 end]
  set net_name [get_full_name $net]
  if {[dict exists $visited $net_name]} {
    continue
  }
  dict set visited $net_name 1
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      if {[dict exists $unannotated [get_full_name $pin]]} {
        fail "scan enable net $net_name has no parasitics"
      }
      continue
    }
    set cell [get_cells -of_objects $pin]
    set kind [repeater_kind $cell]
    if {$kind eq ""} {
      dict set loads [get_full_name $pin] [list $depth $inversions]
      if {[get_property $pin lib_pin_name] ne "SE"} {
        lappend other_loads "[get_full_name $pin] ([get_property $cell ref_name])"
      }
      continue
    }
    if {$kind eq "buffer"} {
      incr buffers
      set next_inversions $inversions
    } else {
      incr inverters
      set next_inversions [expr {$inversions + 1}]
    }
    if {[string match scan_enable_buffer_* [get_full_name $cell]]} {
      incr scan_buffers
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set next [get_nets -quiet -of_objects $output]
    if {[llength $next] == 0} {
      fail "[get_full_name $output] in the scan enable tree drives no net"
    }
    lappend queue [list $next [expr {$depth + 1}] $next_inversions]
  }
}
if {[dict exists $unannotated scan_en]} {
  fail "net scan_en has no parasitics"
}

# --------------------------------------------------------------------------
# SE pins from the netlist
# --------------------------------------------------------------------------

# The pins are found from the cells alone, so that a pin cut off from the
# tree is missed by the tree and caught here.
set pins {}
foreach {kind pattern} {flop SDF* gate ICGx*_ASAP7_75t_*} {
  foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
    set found 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend pins [list $pin $kind [get_property $cell ref_name]]
        incr found
      }
    }
    if {$found != 1} {
      fail "[get_full_name $cell] ([get_property $cell ref_name]) has $found SE pins"
    }
  }
}
if {[llength $pins] == 0} {
  fail "no SE pin of a scan flop or clock gate in the netlist"
}

set rows {}
set cut_off {}
set inverted {}
set unknown {}
foreach item $pins {
  lassign $item pin kind master
  set name [get_full_name $pin]
  if {![dict exists $loads $name]} {
    lappend cut_off $name
    continue
  }
  lassign [dict get $loads $name] depth inversions
  if {$inversions % 2} {
    lappend inverted $name
  }
  set values {}
  foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      lappend unknown $name
      break
    }
    lappend values $value
  }
  if {[llength $values] == 4} {
    lappend rows [list $kind $depth {*}$values $master $name]
  }
}

proc first_names {names} {
  set shown [join [lrange $names 0 2] ", "]
  if {[llength $names] > 3} {
    append shown " and [expr {[llength $names] - 3}] more"
  }
  return $shown
}

if {[llength $cut_off]} {
  fail "[llength $cut_off] SE pins not driven from scan_en through buffers and inverters only: [first_names $cut_off]"
}
if {[llength $inverted]} {
  fail "[llength $inverted] SE pins see scan_en inverted: [first_names $inverted]"
}
if {[llength $unknown]} {
  fail "[llength $unknown] SE pins have no arrival or slew: [first_names $unknown]"
}

# --------------------------------------------------------------------------
# Port arrival
# --------------------------------------------------------------------------

# The arrival at the port is the driving cell's own delay into the port load
set port_values {}
foreach edge {rise fall} symbol {{\^} v} {
  with_output_to_variable text [list report_checks -unconstrained -${edge}_from $port -fields {slew} -digits 3]
  set pattern "^\\s*(\\S+)\\s+(\\S+)\\s+(\\S+) $symbol scan_en \\(in\\)"
  set found 0
  foreach line [split $text \n] {
    if {[regexp $pattern $line -> slew delay arrival] && [string is double -strict $slew] \
          && [string is double -strict $arrival]} {
      lappend port_values $arrival $slew
      set found 1
      break
    }
  }
  if {!$found} {
    fail "no $edge arrival at the port scan_en"
  }
}
lassign $port_values port_rise port_rise_slew port_fall port_fall_slew

# --------------------------------------------------------------------------
# Listing
# --------------------------------------------------------------------------

set rows [lsort -real -decreasing -index 0 [lmap row $rows {
  list [expr {max([lindex $row 2], [lindex $row 3])}] {*}$row
}]]

set process [dict get $corner_process $::corner]
set title "scan enable pins at $process, written by tests/scan_enable.tcl (make check-scan-enable)"
set out [open $listing_file w]
puts $out "# $title"
puts $out [format "# %-5s %5s %9s %9s %9s %9s  %-22s %s" \
  kind depth rise_ps fall_ps rise_slew fall_slew cell pin]
set counts [dict create flop 0 gate 0]
set depth_max 0
set worst_arrival {}
set worst_slew {}
foreach row $rows {
  lassign $row key kind depth rise fall rise_slew fall_slew master name
  puts $out [format "%-7s %5d %9.2f %9.2f %9.2f %9.2f  %-22s %s" \
    $kind $depth $rise $fall $rise_slew $fall_slew $master $name]
  dict incr counts $kind
  set depth_max [expr {max($depth_max, $depth)}]
  foreach {value edge} [list $rise rise $fall fall] {
    if {$worst_arrival eq "" || $value > [lindex $worst_arrival 0]} {
      set worst_arrival [list $value $edge $master $name]
    }
  }
  foreach {value edge} [list $rise_slew rise $fall_slew fall] {
    if {$worst_slew eq "" || $value > [lindex $worst_slew 0]} {
      set worst_slew [list $value $edge $master $name]
    }
  }
}
close $out

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

# A path in the checkout is shown from its top, and any other by its name
proc shown_path {path} {
  set parts {}
  if {[file pathtype $path] ne "absolute"} {
    set path [file join [pwd] $path]
  }
  foreach part [file split $path] {
    if {$part eq ".."} {
      set parts [lrange $parts 0 end-1]
    } elseif {$part ne "."} {
      lappend parts $part
    }
  }
  set path [file join {*}$parts]
  if {[string first $::root/ $path] == 0} {
    return [string range $path [string length $::root/] end]
  }
  return [file tail $path]
}

proc digest {path} {
  lindex [exec sha256sum $path] 0
}

set out [open $report_file w]
puts $out "scan enable delay at $process, written by tests/scan_enable.tcl (make check-scan-enable)"
puts $out ""
puts $out "inputs"
foreach {label variable} {def CHECK_DEF spef CHECK_SPEF sdc CHECK_SDC} {
  set path $::env($variable)
  puts $out [format "  %-8s %s  %s" $label [digest $path] [shown_path $path]]
}
puts $out ""
puts $out "late derates"
puts $out [format "  %-28s %9s" "cell delay" [dict get $environment cell]]
puts $out [format "  %-28s %9s" "net delay" [dict get $environment net]]
puts $out ""
puts $out "port"
puts $out [format "  %-28s %s" "driving cell" [dict get $environment driver]]
puts $out [format "  %-28s %s" "input transition" [dict get $environment transition]]
puts $out [format "  %-28s %s" "load" [dict get $environment load]]
puts $out [format "  %-28s %s" "input delay" [dict get $environment delay]]
puts $out [format "  %-28s %9.2f ps" "arrival rise" $port_rise]
puts $out [format "  %-28s %9.2f ps" "arrival fall" $port_fall]
puts $out [format "  %-28s %9.2f ps" "slew rise" $port_rise_slew]
puts $out [format "  %-28s %9.2f ps" "slew fall" $port_fall_slew]
puts $out ""
puts $out "counts"
puts $out [format "  %-28s %9d" "scan flop pins" [dict get $counts flop]]
puts $out [format "  %-28s %9d" "clock gate pins" [dict get $counts gate]]
puts $out [format "  %-28s %9d" "other loads" [llength $other_loads]]
puts $out [format "  %-28s %9d" "buffers" $buffers]
puts $out [format "  %-28s %9d" "scan insertion buffers" $scan_buffers]
puts $out [format "  %-28s %9d" "inverters" $inverters]
puts $out [format "  %-28s %9d" "depth" $depth_max]
puts $out ""
puts $out "worst"
foreach {label item} [list arrival $worst_arrival slew $worst_slew] {
  lassign $item value edge master name
  puts $out [format "  %-8s %9.2f ps %-5s %-22s %s" $label $value $edge $master $name]
}
puts $out ""
puts $out "listing"
puts $out "  [shown_path $listing_file]"
if {[llength $other_loads]} {
  puts $out ""
  puts $out "other loads"
  foreach load $other_loads {
    puts $out "  $load"
  }
}
close $out

puts [format "scan enable %s: %d scan flop pins, %d clock gate pins, worst arrival %.1f ps, worst slew %.1f ps, %d s" \
  $process [dict get $counts flop] [dict get $counts gate] [lindex $worst_arrival 0] \
  [lindex $worst_slew 0] [expr {[clock seconds] - $started}]]
