# ==========================================================================
# extract.tcl
# Parasitics of the routed layout from the kit rules
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(CHECK_DEF)
set spef $::env(CHECK_SPEF)
if {![file readable $def]} {
  error "cannot read $def"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def

# Extraction takes its units from a library
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# The kit has one rule set, so every corner reads these parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
