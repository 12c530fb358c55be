# ==========================================================================
# synth.tcl
# Synthesis of the flat level at the slow corner
# ==========================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Standard cells at SS in three thresholds, RVT first for its ps and fF
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
               $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
               $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
               $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# Flops and clock gates in RVT and LVT only
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Memories last, because their views are in ns and pF
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Cells barred from mapping
# DFFHQx4 has no scan twin, scan flops come with the chains, *x1p* and *xp*
# are the kit's own bars, and clock gates stay as the RTL instantiates them.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICG*}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Sign-off follows every register of the RTL by name, so constant and equal
# registers stay, and each stores the value of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -per_port
set_thread_count $::env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt

# Cell count by kind and threshold
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}
foreach kind {macro register R L SL} {
  set count($kind) 0
}
set area(macro)    0.0
set area(standard) 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    incr count(macro)
    set area(macro) [expr {$area(macro) + [get_property $cell area]}]
    continue
  }
  set area(standard) [expr {$area(standard) + [get_property $cell area]}]
  if {[info exists register([get_full_name $cell])]} {
    incr count(register)
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    incr count($vt)
  }
}
set standard   [expr {$count(R) + $count(L) + $count(SL)}]
set slvt_share [expr {$standard ? double($count(SL)) / $standard : 0.0}]

set report [open $out_dir/cell_count.rpt w]
puts $report [format "%-16s %8d" "standard cells" $standard]
puts $report [format "%-16s %8d" "registers"      $count(register)]
puts $report [format "%-16s %8d" "logic cells"    [expr {$standard - $count(register)}]]
puts $report [format "%-16s %8d" "macros"         $count(macro)]
puts $report [format "%-16s %8.0f" "cell area um2"  $area(standard)]
puts $report [format "%-16s %8.0f" "macro area um2" $area(macro)]
puts $report [format "%-16s %8d" "RVT"            $count(R)]
puts $report [format "%-16s %8d" "LVT"            $count(L)]
puts $report [format "%-16s %8d" "SLVT"           $count(SL)]
puts $report [format "%-16s %8.1f" "SLVT percent" [expr {100.0 * $slvt_share}]]
close $report

# The specification allows SLVT in at most 28% of the cells
if {$slvt_share > 0.28} {
  error [format "SLVT takes %.1f%% of the cells, over the limit of 28%%" [expr {100.0 * $slvt_share}]]
}

write_netlist $out_dir/$top.v
