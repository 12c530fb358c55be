# ==========================================================================
# read_layout.tcl
# Routed layout, one corner and one mode, for timing checks
# ==========================================================================

proc check_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  set path $::env($name)
  if {![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

# Geometry
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def [check_input CHECK_DEF]

# Liberty of the corner
set corner_process [dict create slow SS fast FF typical TT]
set corner $::env(CHECK_CORNER)
if {![dict exists $corner_process $corner]} {
  error "CHECK_CORNER must be slow, fast or typical, not $corner"
}
set process [dict get $corner_process $corner]
foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                     SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}

# The memories have one view for every corner
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Parasitics and constraints
read_spef [check_input CHECK_SPEF]
set ::clock_tree_built 1
read_sdc [check_input CHECK_SDC]
set_propagated_clock [all_clocks]
