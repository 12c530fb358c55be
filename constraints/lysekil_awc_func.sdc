# ==========================================================================
# lysekil_awc_func.sdc
# Functional mode constraints of lysekil_awc
# ==========================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 libraries

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The core clock's period: 714 ps for the 1.4 GHz part and 666 ps for the
# 1.5 GHz grade (specification, section 12). Each grade's sign-off
# configuration sets CORE_PERIOD_PS, and the layout flow sets it to the
# grade's 666 ps, so one layout serves both. Without it the file gives the
# 1.4 GHz part.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 714
}

create_clock -name clk_core   -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period 2857 [get_ports clk_fabric]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
set_clock_uncertainty -setup 70 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks clk_fabric]

# --------------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------------

# Shift is off in functional operation, so each clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are not bypassed in functional operation
set_case_analysis 0 [get_ports test_mode]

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

# Both resets are asserted at any time and enter only through synchronizers
# in each domain, so they get a bound of one core period, not a port delay.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_fabric_n}]
# A reset edge may fall anywhere in the cycle, so hold is not checked from the pins
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# The descriptor memory is written on clk_fabric and read on clk_core, but
# its views have no arc between the two clocks, so it needs no bound here.

# The request channel holds its payload through a four-phase handshake, so a
# fabric-to-core path needs only one core period to land ahead of the
# synchronized request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The reply and status snapshot are held until the acknowledge is seen, so
# core-to-fabric paths take the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The clocks are unrelated, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The clocks are unrelated, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------

# Shift budgets from both clocks, because a chain may start and end in either domain
set scan_inputs [get_ports scan_in*]
set_input_delay  {*}$core_edge   -max 4000 $scan_inputs
set_input_delay  {*}$core_edge   -min 0    $scan_inputs
set_input_delay  {*}$fabric_edge -max 4000 -add_delay $scan_inputs
set_input_delay  {*}$fabric_edge -min 0    -add_delay $scan_inputs
set_output_delay {*}$core_edge   -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_edge   -min 0    [get_ports scan_out*]
set_output_delay {*}$fabric_edge -max 4000 -add_delay [get_ports scan_out*]
set_output_delay {*}$fabric_edge -min 0    -add_delay [get_ports scan_out*]

# Scan data is captured only in shift, so at speed the scan ports are bounded
# by one shift period in place of the core or fabric period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
# The scan outputs are read by the tester only in shift, so they take the same bound
set_max_delay -ignore_clock_latency 10000 -to [get_ports scan_out*]
