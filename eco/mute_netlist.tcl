# ==========================================================================
# mute_netlist.tcl
# Lane mute on the base's synthesized netlist
# ==========================================================================

# The reference netlist of the change is the base's synthesized netlist with
# the same logic added, new cells in place of spares, so that it keeps the
# base's structure for the equivalence proof.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(ECO_FLOW)/query.tcl
source [file join [file dirname [file normalize [info script]]] mute_query.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc add_cell {name master} {
  return [odb::dbInst_create $::block [$::db findMaster $master] $name]
}

for {set channel 0} {$channel < 4} {incr channel} {
  lassign [mute_targets $channel] flag clear clear_loads
  set invert [add_cell eco_mute${channel}_invert INVx2_ASAP7_75t_R]
  set nand   [add_cell eco_mute${channel}_nand NAND2x1_ASAP7_75t_R]
  set drive  [add_cell eco_mute${channel}_drive BUFx12f_ASAP7_75t_R]
  set clear_n [odb::dbNet_create $block eco_mute${channel}_clear_n]
  set muted_n [odb::dbNet_create $block eco_mute${channel}_clear_nand]
  set muted   [odb::dbNet_create $block eco_mute${channel}_clear]
  [$invert findITerm A] connect $clear
  [$invert findITerm Y] connect $clear_n
  [$nand findITerm A] connect $clear_n
  [$nand findITerm B] connect [[$flag findITerm QN] getNet]
  [$nand findITerm Y] connect $muted_n
  [$drive findITerm A] connect $muted_n
  [$drive findITerm Y] connect $muted
  foreach load $clear_loads {
    $load disconnect
    $load connect $muted
  }
  utl::info ECO 30 "channel $channel: [$clear getName] and [plain_name $flag] in the reference netlist"
}

write_verilog $::env(ECO_NETLIST)
utl::info ECO 31 "reference netlist written"
