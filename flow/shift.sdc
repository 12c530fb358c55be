# ===========================================================================
# shift.sdc
# Scan enable left free in the layout
# ===========================================================================

# Under case analysis the scan enable carries no slew, so no repair would
# see its 12,000 loads. It stays free in the layout, and sign-off holds it
# in each mode.
unset_case_analysis [get_ports scan_en]

# The flow times the scan inputs against the reference registers that the
# tree stage chose, and sign-off against those of the routed tree, where
# scan_in[6] read 2.4 ps of hold at FF in shift, an end that the flow had
# left alone. The scan inputs are repaired here as if they could change
# 8 ps before their budget allows.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set scan_inputs [get_ports scan_in*]
  set_input_delay {*}[at_mean_arrival clk_core]   -min -8 $scan_inputs
  set_input_delay {*}[at_mean_arrival clk_fabric] -min -8 -add_delay $scan_inputs
}
