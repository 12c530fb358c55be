# ===========================================================================
# clock_layers.tcl
# Clock trunks kept to M6 and M7
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/query.tcl
source $flow_dir/clock_query.tcl

# Every clock net above the leaf buffers runs on M6 and M7, which the grid
# leaves nearly free. Leaf nets take the signal layers.
set trunks [trunk_nets]
set_net_routing -layers M6-M7 [get_nets [lmap net $trunks {$net getName}]]
utl::info FLW 873 "[llength $trunks] clock trunk nets kept to M6 and M7"
