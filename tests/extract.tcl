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

# Via resistance per cut from the platform's RC settings, in kohm there.
# The technology LEF gives none, and without it the clock slew read up to
# 4.9 ps low against the sign-off extraction on release 2.0.
set settings [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL" || $cut eq ""} {
      error "via layer $layer of setRC.tcl is not in the technology"
    }
    $cut setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $settings
if {$vias == 0} {
  error "no via resistance found in $platform/setRC.tcl"
}
puts "extract: resistance of $vias via layers from setRC.tcl"

# The kit has one rule set, so every corner reads these parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
