# ==========================================================================
# lysekil_awc_shift.sdc
# Scan shift mode constraints of lysekil_awc
# ==========================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 libraries

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# Both clock ports run at 100 MHz in shift and are timed as related clocks,
# because a chain changes clock only at a lockup latch.
create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

set_clock_uncertainty -setup 70 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_fabric}]

# --------------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------------

# Every scan flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers pass the reset pins straight through
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------------
# Derates and limits
# --------------------------------------------------------------------------

# Late cell delays carry 5% OCV and 6% end of life
set_timing_derate -late  -cell_delay 1.11
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -net_delay  0.95

# The memories have typical views only, so they carry a wider derate
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  set_timing_derate -late  -cell_delay 1.16 [get_lib_cells */$macro]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
}

set_max_transition             90 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# --------------------------------------------------------------------------
# Port environment
# --------------------------------------------------------------------------

set south_ports [get_ports {dac* load_*}]
set north_ports [get_ports {clk_* rst_* trigger ahb_* irq scan_* test_mode}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  $south_ports
set_load 10 $north_ports

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once
# ::clock_tree_built is set, so the flow sources this file again after the
# clock tree is built.
source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# Scan chains
# Both clocks count, because a chain may start and end in either domain
set scan_inputs [get_ports scan_in*]
set_input_delay  {*}$core_edge   -max 4000 $scan_inputs
set_input_delay  {*}$core_edge   -min 0    $scan_inputs
set_input_delay  {*}$fabric_edge -max 4000 -add_delay $scan_inputs
set_input_delay  {*}$fabric_edge -min 0    -add_delay $scan_inputs
set_output_delay {*}$core_edge   -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_edge   -min 0    [get_ports scan_out*]
set_output_delay {*}$fabric_edge -max 4000 -add_delay [get_ports scan_out*]
set_output_delay {*}$fabric_edge -min 0    -add_delay [get_ports scan_out*]

# Functional ports keep their budgets, so that no port is left untimed in shift

# Trigger
set_input_delay  {*}$core_edge -max 360 [get_ports trigger]
set_input_delay  {*}$core_edge -min 0   [get_ports trigger]

# Load port
set load_inputs [get_ports -filter "direction == input" load_*]
set_input_delay  {*}$core_edge -max 320 $load_inputs
set_input_delay  {*}$core_edge -min 0   $load_inputs
set_output_delay {*}$core_edge -max 320 [get_ports load_ready]
set_output_delay {*}$core_edge -min 0   [get_ports load_ready]

# DAC lanes
set_output_delay {*}$core_edge -max 250 [get_ports dac*]
set_output_delay {*}$core_edge -min 0   [get_ports dac*]

# AHB-Lite slave and interrupt
set ahb_inputs  [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay  {*}$fabric_edge -max 1430 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0    $ahb_inputs
set_output_delay {*}$fabric_edge -max 1430 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# With test_mode at 1 the reset pins reach every flop past the synchronizers.
# They stay asynchronous inputs, so they take the scan ports' 4.0 ns as a
# bound rather than a port delay.
set_max_delay -ignore_clock_latency 4000 -from [get_ports {rst_core_n rst_fabric_n}]
# A reset edge may fall anywhere in the cycle, so hold is not checked from the pins
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# In shift every scan flop takes its scan input, so the functional paths of
# the request channel between the domains capture nothing. Their hold is not
# checked; the chains, which change clock only at the lockup latch, keep
# every hold check of their own.
set fabric_crossing [get_cells {u_cdc.payload_* u_cdc.fabric_xrst_q* u_cdc.req_q*}]
set core_crossing   [get_cells {u_cdc.reply_* u_cdc.ack_q*}]
set_false_path -hold -from $fabric_crossing -to [get_clocks clk_core]
# The same holds for the reply and acknowledge on their way to the fabric
set_false_path -hold -from $core_crossing -to [get_clocks clk_fabric]
