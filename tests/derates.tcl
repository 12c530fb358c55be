# ==========================================================================
# derates.tcl
# End-of-life derates of one mode as the timer reads them
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(CHECK_NETLIST)
set sdc $::env(CHECK_SDC)
set written $::env(CHECK_WRITTEN)
foreach path [list $netlist $sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# Late cells carry 5% OCV and 6% end of life, and the memories, whose views
# are typical only, 10% OCV and the same 6%.
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set expected [dict create \
  {cell_delay late design} 1.11 \
  {cell_delay early design} 0.95 \
  {net_delay late design} 1.05 \
  {net_delay early design} 0.95]
foreach macro $macros {
  dict set expected [list cell_delay late $macro/$macro] 1.16
  dict set expected [list cell_delay early $macro/$macro] 0.90
}

# Slow corner views and the netlist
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
read_verilog $netlist
link_design lysekil_awc
read_sdc $sdc
write_sdc -no_timestamp $written

# --------------------------------------------------------------------------
# Derates as written back
# --------------------------------------------------------------------------

set found [dict create]
set handle [open $written]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {![string match "set_timing_derate *" $line]} {
    continue
  }
  set object design
  set pattern {^(.*\S)\s+\[get_lib_cells \{?([^\}\] ]+)\}?\]$}
  if {[string first "\[" $line] >= 0 && ![regexp $pattern $line -> line object]} {
    error "$written:$number: cannot read the objects of: $line"
  }
  set words [lrange [regexp -all -inline {\S+} $line] 1 end]
  set types {}
  set sides {}
  set value ""
  while {[llength $words] > 0} {
    set word [lindex $words 0]
    set words [lrange $words 1 end]
    switch -- $word {
      -cell_delay - -net_delay - -cell_check { lappend types [string range $word 1 end] }
      -early - -late { lappend sides [string range $word 1 end] }
      default {
        if {[string is double -strict $word] && $value eq ""} {
          set value $word
        } else {
          error "$written:$number: cannot read '$word' in: $line"
        }
      }
    }
  }
  if {$value eq "" || [llength $sides] != 1} {
    error "$written:$number: cannot read: $line"
  }
  if {$types eq ""} {
    set types {cell_delay net_delay}
  }
  foreach type $types {
    dict set found [list $type [lindex $sides 0] $object] $value
  }
}
close $handle

set failures 0
dict for {key value} $expected {
  if {![dict exists $found $key]} {
    puts [format "derate %-44s missing, expected %.2f" $key $value]
    incr failures
  } elseif {abs([dict get $found $key] - $value) > 1e-6} {
    puts [format "derate %-44s %.4f, expected %.2f" $key [dict get $found $key] $value]
    incr failures
  } else {
    puts [format "derate %-44s %.4f" $key $value]
  }
}
dict for {key value} $found {
  if {![dict exists $expected $key]} {
    puts [format "derate %-44s %.4f, not expected" $key $value]
    incr failures
  }
}
if {$failures > 0} {
  puts "derates: FAIL, $failures derates differ in $sdc"
  exit 1
}
puts "derates: PASS, [dict size $expected] derates in $sdc"
