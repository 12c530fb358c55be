# ==========================================================================
# resolution.tcl
# Resolution time of each synchronizer at the slow corner
# ==========================================================================

proc input_file {name} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
  return $::env($name)
}

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

# --------------------------------------------------------------------------
# Slow corner views, netlist, parasitics and constraints
# --------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  foreach library [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                     SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog [input_file MTBF_NETLIST]
link_design lysekil_awc
read_spef [input_file MTBF_SPEF]
read_sdc [input_file MTBF_SDC]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Paths from each first stage to its second stage
# --------------------------------------------------------------------------

proc pin_of {instance names} {
  foreach name $names {
    set pin [get_pins -quiet "$instance/$name"]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  error "$instance has none of the pins $names"
}

# Time column of the report line of a pin, or of a labelled line
proc time_at {text pattern} {
  foreach line [split $text \n] {
    if {[regexp $pattern $line]} {
      return [lindex [regexp -all -inline {[-0-9]+\.[0-9]+} $line] end]
    }
  }
  error "no line matches $pattern"
}

proc pin_line {pin} {
  regsub -all {\W} $pin {\\&} literal
  return "\[\\^v\] $literal \\("
}

set pairs [open [input_file MTBF_PAIRS]]
set table [open $::env(MTBF_TIMING) w]
set details [open $::env(MTBF_PATHS) w]
puts $table [join {first second clock period uncertainty setup first_delay between skew slack} \t]

while {[gets $pairs line] >= 0} {
  lassign [split $line \t] first second output
  set clock_pin [pin_of $first CLK]
  set output_pin [pin_of $first $output]
  set data_pin [pin_of $second D]
  set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay max]
  if {[llength $ends] != 1} {
    error "no timed path from $first to $second"
  }
  set end [lindex $ends 0]
  set clock [get_property $end endpoint_clock]
  set period [get_property $clock period]
  set slack [get_property $end slack]

  with_output_to_variable text [list report_checks -from $clock_pin -to $data_pin -path_delay max \
                                   -format full_clock_expanded -fields {slew cap input_pins} -digits 3]
  puts $details $text

  # Setup, uncertainty and delays from the report, so that they carry the derates
  set launch [time_at $text [pin_line [get_full_name $clock_pin]]]
  set output [time_at $text [pin_line [get_full_name $output_pin]]]
  set arrival [time_at $text {data arrival time}]
  set uncertainty [expr {-[lindex [regexp -inline {[-0-9.]+} [lsearch -inline [split $text \n] {*clock uncertainty*}]] 0]}]
  set setup [expr {-[lindex [regexp -inline {[-0-9.]+} [lsearch -inline [split $text \n] {*library setup time*}]] 0]}]
  set first_delay [expr {$output - $launch}]
  set between [expr {$arrival - $output}]
  set skew [expr {$slack - ($period - $uncertainty - $setup - $first_delay - $between)}]

  puts $table [join [list $first $second [get_property $clock name] \
                       {*}[lmap value [list $period $uncertainty $setup $first_delay $between $skew $slack] {
                         format %.2f $value
                       }]] \t]
}

close $pairs
close $table
close $details

set clocks [open $::env(MTBF_CLOCKS) w]
foreach clock [all_clocks] {
  puts $clocks "[get_property $clock name]\t[get_property $clock period]"
}
close $clocks
