# ===========================================================================
# port_slacks.tcl
# Port slacks of the flat netlist or of the block's model
# ===========================================================================

source [file join [file dirname [info script]] kit.tcl]

set work_dir $::env(HANDOFF_WORK)
set corner   $::env(HANDOFF_CORNER)
set view     $::env(HANDOFF_VIEW)

read_kit_liberty $corner
set bare_sdc [file join $work_dir check_${view}_$corner.sdc]
write_bare_sdc [input_file HANDOFF_SDC] $bare_sdc

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Flat: the netlist and SPEF, under the constraints that the model was
# written from. Model: a top that holds the block once, without the derates,
# which the model already carries.
switch $view {
  flat {
    read_verilog [input_file HANDOFF_NETLIST]
    link_design lysekil_awc
    read_spef [input_file HANDOFF_SPEF]
    check_annotation
    read_sdc $bare_sdc
  }
  model {
    read_liberty [input_file HANDOFF_LIB]
    set top [file join $work_dir check_top_$corner.v]
    write_wrapper [input_file HANDOFF_NETLIST] $top
    read_verilog $top
    link_design handoff_top
    read_sdc $bare_sdc
    foreach side {early late} {
      set_timing_derate -$side -cell_delay 1.0
      set_timing_derate -$side -net_delay 1.0
    }
  }
  default {
    error "view must be flat or model, not $view"
  }
}
set_propagated_clock [all_clocks]

# Every output drives the model's second load step, where its tables need
# no interpolation.
set_load 5.76 [all_outputs]

# ---------------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------------

# A port without a timed path gets a dash, and so does an input that drives
# nothing. The clock ports are left out, since their latency is part of
# every other port's slack.
proc drives_nothing {port} {
  if {[get_property $port direction] ne "input"} {
    return 0
  }
  set net [sta::find_net [get_full_name $port]]
  if {$net eq "NULL"} {
    return 1
  }
  set pins [$net pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    incr loads [[$pins next] is_load]
  }
  $pins finish
  return [expr {$loads == 0}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set slacks $::env(HANDOFF_SLACKS)
set out [open $slacks.new w]
puts $out "port\tsetup\thold"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  set row [list $port]
  set unused [drives_nothing [get_ports $port]]
  foreach property {slack_max slack_min} {
    set slack [get_property [get_ports $port] $property]
    if {$unused || ![string is double -strict $slack] || abs($slack) > 1e20} {
      set slack -
    }
    lappend row $slack
  }
  puts $out [join $row \t]
}
close $out
file rename -force $slacks.new $slacks
