# ==========================================================================
# clock_stages.tcl
# Clock path of every clk_core register, stage by stage
# ==========================================================================

# Writes one line per register to STAGE_OUT: its late and early arrival and
# the tree cells from its leaf driver to the root with their output
# arrivals. tests/clock_stages.py sums them by kind of stage.
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

proc pin_of {cell name} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

# class of a tree cell by name and kind
proc cell_class {cell} {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {[string match ICG* $ref]} { return gate }
  if {[string match clock_balance* $name]} { return balance }
  if {$name in {clkbuf_0_clk_core clkbuf_1_0_0_clk_core}} { return root }
  if {[string match clock_memory* $name]} { return memory }
  return tree
}

# parent cell and stage output arrivals, cached per cell
array set parent {}
array set out_late {}
array set out_early {}
array set class {}
array set ref {}
proc visit {cell} {
  set key [get_full_name $cell]
  if {[info exists ::class($key)]} { return $key }
  set ::ref($key) [get_property $cell ref_name]
  set ::class($key) [cell_class $cell]
  if {[string match ICG* $::ref($key)]} {
    set in [pin_of $cell CLK]
    set out [pin_of $cell GCLK]
  } else {
    set in [pin_of $cell A]
    set out [pin_of $cell Y]
  }
  set ::out_late($key) [get_property $out arrival_max_rise]
  set ::out_early($key) [get_property $out arrival_min_rise]
  set net [get_nets -of_objects $in]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set ::parent($key) ""
  } else {
    set ::parent($key) [visit [get_cells -of_objects [lindex $drivers 0]]]
  }
  return $key
}

set out [open $::env(STAGE_OUT) w]
set count 0
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $::macros} { continue }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set key [visit $driver]
  # chain from the leaf driver up to the root
  set chain {}
  while {$key ne ""} {
    lappend chain [list $key $::class($key) $::ref($key) $::out_late($key) $::out_early($key)]
    set key $::parent($key)
  }
  puts $out [list [get_full_name $pin] $late $early $chain]
  incr count
}
close $out
puts "registers $count"
