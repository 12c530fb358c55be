# ==========================================================================
# timing_reports.tcl
# End-of-life timing of the routed layout, one corner
# ==========================================================================

package require json

# --------------------------------------------------------------------------
# Session
# --------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || ![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

set started     [clock seconds]
set corner      [setting REPORT_CORNER]
set mode        [setting REPORT_MODE]
set checks      [setting REPORT_CHECKS]
set report_file [setting REPORT_FILE]
set sdc         [input_file REPORT_SDC]
set spef        [input_file REPORT_SPEF]

if {$corner ni {SS TT FF}} {
  error "REPORT_CORNER must be SS, TT or FF, not $corner"
}
foreach check $checks {
  if {$check ni {setup hold electrical clocks}} {
    error "unknown check $check in REPORT_CHECKS"
  }
}

# openroad reads the DEF itself, sta reads the netlist written with it
if {[info commands read_def] ne ""} {
  set layout [input_file REPORT_DEF]
} else {
  set layout [input_file REPORT_NETLIST]
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set platform    [setting FLOW_HOME]/platforms/asap7
set library_dir $platform/lib/NLDM
set flavours    {R RVT L LVT SL SLVT}

set suffixes {}
foreach {suffix flavour} $flavours {
  if {![catch {exec grep -q -m 1 "_ASAP7_75t_$suffix " $layout}]} {
    lappend suffixes $suffix
  }
}
if {![llength $suffixes]} {
  error "no ASAP7 cells in $layout"
}
if {[catch {exec grep -o -E {fake(ram|regfile)[A-Za-z0-9_]*} $layout | sort -u} found]} {
  error "no memories in $layout"
}
set memories [split $found \n]

set liberty_files {}
foreach suffix $suffixes {
  set vt [dict get $flavours $suffix]
  foreach library [list \
      AO_${vt}_${corner}_nldm_211120.lib.gz \
      INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    lappend liberty_files $library_dir/asap7sc7p5t_$library
  }
}
# The memories have one typical view for every corner
foreach memory $memories {
  lappend liberty_files $library_dir/$memory.lib
}

# The kit's clock gates put a condition on their falling-only arc that
# disables the default arc while the gate is held open, so in shift every
# gated register would lose its clock. Their libraries are read from a copy
# without that condition, as at sign-off.
set mended_dir $report_file.liberty
file mkdir $mended_dir
set mended {}
foreach file $liberty_files {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  if {[file extension $file] eq ".lib"} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count > 0} {
      set file $mended_dir/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
      lappend mended [file tail $file]
    }
  }
  read_liberty $file
}
file delete -force $mended_dir

# --------------------------------------------------------------------------
# Layout and parasitics
# --------------------------------------------------------------------------

if {[info commands read_def] ne ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach suffix $suffixes {
    read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
  }
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
  read_def $layout
} else {
  read_verilog $layout
  link_design [setting REPORT_TOP]
}

read_spef $spef

# Unannotated drivers are allowed only on nets without loads, such as unused
# adder outputs. Anything more means that the SPEF is not this layout's.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) partially unannotated} $text -> partial] || $partial > 0} {
  error "parasitics cover only part of some nets of $layout"
}
set missing 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {[string match "Found *" $name]} {
    break
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [[lindex $driver 0] net]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
  }
}
if {$missing > 0} {
  error "$missing driven nets of $layout have no parasitics in $spef"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Port budgets count from the mean arrival of the built clock tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derates and limits as the timer holds them
set written $report_file.sdc
write_sdc $written
set derates {}
set clock_slew_limits {}
set channel [open $written]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_timing_derate ((?:-\S+ )+)([0-9.]+)$} $line -> options value]} {
    lappend derates [format "%s%.2f" $options $value]
  } elseif {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{(\S+)\}\]} $line -> value clock]} {
    dict set clock_slew_limits $clock $value
  }
}
close $channel
file delete $written
if {![llength $derates]} {
  error "no design derate in $sdc"
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]

# --------------------------------------------------------------------------
# Endpoint groups
# --------------------------------------------------------------------------

set many 100000000

proc instance_name {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return $name
  }
  string range $name 0 $slash-1
}

proc pin_tail {name} {
  lindex [split $name /] end
}

# Paths from one clock to another
set crossing_ends [dict create]
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch eq $capture} {
      continue
    }
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                        -path_delay max -group_path_count $many -endpoint_path_count 1] {
      dict set crossing_ends [get_full_name [$path_end pin]] 1
    }
  }
}

# Registers behind data inputs, and outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set port_ends [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_ends [get_full_name $pin] 1
}
foreach port [all_outputs] {
  dict set port_ends [get_full_name $port] 1
}

# Registers behind the bank read ports
set banks [get_cells -quiet -filter "is_memory == 1" u_bank_array.*]
if {![llength $banks]} {
  error "no bank memories under u_bank_array"
}
set bank_ends [dict create]
foreach pin [get_fanout -from [get_pins -of_objects $banks -filter "direction == output"] -endpoints_only -flat] {
  dict set bank_ends [get_full_name $pin] 1
}

# Units by the instance names that the registers keep
set unit_groups {
  transport {*.u_window.transport_q*}
  window    {*.u_window.*}
  FIR       {*.u_fir.*}
  gain      {*.u_gain.* *.u_channel.dac_data*}
  sequencer {*.u_sequencer.* *.u_desc_ram.* *.u_tap_ram.*}
  loader    {u_loader.*}
  AHB       {u_ahb_slave.*}
}
set groups [list crossings ports bank_read {*}[dict keys $unit_groups] other]

proc classify {name} {
  if {[dict exists $::crossing_ends $name]} {
    return crossings
  }
  if {[dict exists $::port_ends $name]} {
    return ports
  }
  if {[dict exists $::bank_ends $name]} {
    return bank_read
  }
  set instance [instance_name $name]
  dict for {group patterns} $::unit_groups {
    foreach pattern $patterns {
      if {[string match $pattern $instance]} {
        return $group
      }
    }
  }
  return other
}

set group_of [dict create]
set members [dict create]
foreach group $groups {
  dict set members $group 0
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set group [classify $name]
  dict set group_of $name $group
  dict incr members $group
}
foreach group $groups {
  if {$group ne "other" && [dict get $members $group] == 0} {
    error "endpoint group $group is empty"
  }
}

# --------------------------------------------------------------------------
# Path summaries
# --------------------------------------------------------------------------

# The worst path to one endpoint, over every path group
proc worst_check {pin side} {
  with_output_to_variable text [list report_checks -to $pin -path_delay $side -format json]
  set start [string first "\{\"checks\"" $text]
  if {$start < 0} {
    error "no $side path to [get_full_name $pin]"
  }
  set worst {}
  foreach check [dict get [json::json2dict [string range $text $start end]] checks] {
    if {$worst eq "" || [dict get $check slack] < [dict get $worst slack]} {
      set worst $check
    }
  }
  return $worst
}

proc repeater {cell} {
  if {![info exists ::repeaters($cell)]} {
    set library_cell [lindex [get_lib_cells -quiet */$cell] 0]
    set ::repeaters($cell) [expr {$library_cell ne "" && ([$library_cell is_buffer] || [$library_cell is_inverter])}]
  }
  return $::repeaters($cell)
}

# Stages of the data path, from the launching clock pin or the input port
proc summarize {check side} {
  set points [dict get $check source_path]
  set clock_path {}
  if {[dict exists $check source_clock_path]} {
    set clock_path [dict get $check source_clock_path]
  }
  set external ""
  if {[llength $clock_path]} {
    set previous [lindex $clock_path end]
    set begin [ps [dict get $previous arrival]]
  } else {
    set previous ""
    set begin [ps [dict get [lindex $points 0] arrival]]
    set external [format "input at %.0f" $begin]
  }

  set stages 0
  set cell 0.0
  set buffer 0.0
  set wire 0.0
  set parts {}
  foreach point $points {
    if {$previous ne ""} {
      set delay [expr {[ps [dict get $point arrival]] - [ps [dict get $previous arrival]]}]
      set instance [dict get $point instance]
      if {$instance ne "" && $instance eq [dict get $previous instance]} {
        incr stages
        set cell [expr {$cell + $delay}]
        if {[repeater [dict get $point cell]]} {
          set buffer [expr {$buffer + $delay}]
        }
        set label "[dict get $point cell] [pin_tail [dict get $previous pin]] to [pin_tail [dict get $point pin]]"
      } else {
        set wire [expr {$wire + $delay}]
        if {[dict exists $point net]} {
          set label "wire [dict get $point net]"
        } else {
          set label "wire to [dict get $point pin]"
        }
        if {[dict exists $point x] && [dict exists $previous x]} {
          set length [expr {(abs([dict get $point x] - [dict get $previous x]) \
                             + abs([dict get $point y] - [dict get $previous y])) * 1e6}]
          append label [format " %.0f um" $length]
        }
      }
      lappend parts [list $delay $label]
    }
    set previous $point
  }
  set data [expr {[ps [dict get [lindex $points end] arrival]] - $begin}]

  # Clock skew against the check, after reconvergence credit
  set skew ""
  if {[dict get $check type] eq "check" && [llength $clock_path] \
      && [dict exists $check target_clock_path] && [llength [dict get $check target_clock_path]]} {
    set launch [ps [dict get [lindex $clock_path end] arrival]]
    set capture [ps [dict get [lindex [dict get $check target_clock_path] end] arrival]]
    set credit [ps [dict get $check crpr]]
    if {$side eq "max"} {
      set skew [expr {$launch - $capture - $credit}]
    } else {
      set skew [expr {$capture - $launch + $credit}]
    }
  }
  if {[dict get $check type] eq "output_delay"} {
    set external [format "output delay %.0f" [ps [dict get $check margin]]]
  }

  # A stage or a skew of a quarter of the data path is named as the limit.
  # Otherwise the wires or the logic depth limit the path.
  set largest [lindex [lsort -real -decreasing -index 0 $parts] 0]
  if {$skew ne "" && $skew > [lindex $largest 0]} {
    set largest [list $skew "clock skew"]
  }
  set share [expr {$data > 0 ? 100.0 / $data : 0.0}]
  set named [format "%s %.0f ps" [lindex $largest 1] [lindex $largest 0]]
  if {[lindex $largest 0] * $share >= 25} {
    set limit $named
  } elseif {$wire * $share >= 30} {
    set limit "wires, largest $named"
  } else {
    set limit "depth, largest $named"
  }
  if {$skew ne "" && abs($skew) < 0.05} {
    set skew 0.0
  }
  dict create slack [ps [dict get $check slack]] start [dict get $check startpoint] \
    end [dict get $check endpoint] stages $stages data $data \
    cell [expr {$cell * $share}] buffer [expr {$buffer * $share}] wire [expr {$wire * $share}] \
    skew $skew limit $limit external $external
}

# --------------------------------------------------------------------------
# Slack by group
# --------------------------------------------------------------------------

proc group_report {side title path_count} {
  upvar #0 groups groups group_of group_of members members many many

  # A path end is freed by the next search, so each is read at once
  set slacks [dict create]
  set pins [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $many -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
      dict set pins $name $pin
    }
  }
  if {![dict size $slacks]} {
    error "no $side paths"
  }

  set ranked [dict create]
  foreach group $groups {
    dict set ranked $group {}
  }
  dict for {name slack} $slacks {
    if {![dict exists $group_of $name]} {
      error "$name is timed but is no endpoint"
    }
    dict lappend ranked [dict get $group_of $name] [list $slack $name]
  }

  set lines [list $title "" [format "%-10s %9s %6s %9s %10s %7s" group endpoints timed worst_ps tns_ps failing]]
  set path_lines {}
  set overall ""
  foreach group $groups {
    set entries [lsort -real -index 0 [dict get $ranked $group]]
    set timed [llength $entries]
    if {$timed == 0} {
      lappend lines [format "%-10s %9d %6d %9s %10s %7s" $group [dict get $members $group] 0 - - -]
      continue
    }
    set tns 0.0
    set failing 0
    foreach entry $entries {
      if {[lindex $entry 0] < 0} {
        set tns [expr {$tns + [lindex $entry 0]}]
        incr failing
      }
    }
    set worst [lindex $entries 0 0]
    if {$overall eq "" || $worst < $overall} {
      set overall $worst
    }
    lappend lines [format "%-10s %9d %6d %9.1f %10.1f %7d" \
      $group [dict get $members $group] $timed $worst $tns $failing]

    foreach entry [lrange $entries 0 $path_count-1] {
      set path [summarize [worst_check [dict get $pins [lindex $entry 1]] $side] $side]
      set skew [expr {[dict get $path skew] eq "" ? "-" : [format %.1f [dict get $path skew]]}]
      lappend path_lines [format "%-10s %8.1f %6d %8.1f %4.0f%% %4.0f%% %4.0f%% %7s  %s" \
        $group [dict get $path slack] [dict get $path stages] [dict get $path data] \
        [dict get $path cell] [dict get $path buffer] [dict get $path wire] $skew [dict get $path limit]]
      set route "[dict get $path start] -> [dict get $path end]"
      if {[dict get $path external] ne ""} {
        append route ", [dict get $path external] ps"
      }
      lappend path_lines "[string repeat { } 11]$route"
    }
  }
  lappend lines "" [format "%-10s %9d %6d %9.1f" all [dict size $group_of] [dict size $slacks] $overall]
  lappend lines "" "Worst paths, up to $path_count for each group (ps)" "" \
    "Cell delay includes the buffers and inverters, which are also given apart." "" \
    [format "%-10s %8s %6s %8s %5s %5s %5s %7s  %s" group slack stages data cell buf wire skew limit]
  return [list $overall [concat $lines $path_lines]]
}

# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------

# Nets from the clock ports through every cell that passes the clock on
proc clock_network {} {
  upvar #0 clock_ports clock_ports
  set nets [dict create]
  set queue [get_nets $clock_ports]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    dict set nets $name $pins
    foreach pin $pins {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend queue {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return $nets
}

# Lines of report_check_types: {pin limit value slack}, worst first
proc limit_checks {kind args} {
  with_output_to_variable text [concat report_check_types -$kind -no_line_splits $args]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)$} \
           $line -> pin limit value slack]} {
      lappend found [list $pin $limit $value $slack]
    }
  }
  return $found
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set design [get_name [sta::top_instance]]
set core_period [expr {round([get_property [get_clocks clk_core] period])}]
set lines [list "$design timing at $corner in $mode mode, clk_core at $core_period ps" ""]
lappend lines [format "%-12s %-64s %s" input file sha256]
# Paths are shown from the checkout, or by file name alone, so that a
# committed report holds no path of the machine that made it.
foreach {role path} [list layout $layout parasitics $spef constraints $sdc] {
  set shown $path
  if {[file pathtype $path] ne "relative"} {
    set root "[file normalize [pwd]]/"
    if {[string first $root [file normalize $path]] == 0} {
      set shown [string range [file normalize $path] [string length $root] end]
    } else {
      set shown [file tail $path]
    }
  }
  lappend lines [format "%-12s %-64s %s" $role $shown [lindex [exec sha256sum $path] 0]]
}
lappend lines "" "Liberty $corner, [join [lmap suffix $suffixes { dict get $flavours $suffix }] {, }], [join $memories {, }]"
if {[llength $mended]} {
  lappend lines "Clock gate arcs mended in [join $mended {, }]"
}
lappend lines "Derates [join $derates {, }]"
lappend lines "Endpoints [dict size $group_of]: [join [lmap group $groups { format "%s %d" $group [dict get $members $group] }] {, }]"

proc section {title} {
  list "" [string repeat - 74] $title [string repeat - 74] ""
}

if {"setup" in $checks} {
  lassign [group_report max "Setup slack by group at $corner, $mode (ps)" 3] overall body
  if {abs($overall - $worst_setup) > 0.05} {
    error "groups give a worst setup slack of $overall ps, the timer $worst_setup ps"
  }
  lappend lines {*}[section Setup] {*}$body
}

if {"hold" in $checks} {
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  lassign [group_report min "Hold slack by group at $corner, $mode (ps)" 1] overall body
  if {abs($overall - $worst_hold) > 0.05} {
    error "groups give a worst hold slack of $overall ps, the timer $worst_hold ps"
  }
  lappend lines {*}[section Hold] {*}$body
}

if {"electrical" in $checks} {
  set clock_nets [clock_network]
  set clock_pins [dict create]
  foreach port $clock_ports {
    dict set clock_pins $port 1
  }
  dict for {net pins} $clock_nets {
    foreach pin $pins {
      dict set clock_pins [get_full_name $pin] 1
    }
  }
  if {![dict size $clock_slew_limits]} {
    error "no clock path transition limit in $sdc"
  }

  # The timer applies the design limit to clock pins as well, so the clock
  # path limit is judged here from the slews it reports.
  set limit [tcl::mathfunc::min {*}[dict values $clock_slew_limits]]
  set clock_rows {}
  dict for {net pins} $clock_nets {
    foreach pin $pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lappend clock_rows [list [get_full_name $pin] $limit $slew [expr {$limit - $slew}]]
    }
  }
  set clock_caps {}
  dict for {net pins} $clock_nets {
    lappend clock_caps {*}[limit_checks max_capacitance -net [get_nets $net] -max_count 1000]
  }

  set rows [list [format "%-6s %-11s %8s %8s %8s %10s  %s" net check limit worst slack violations pin]]
  foreach {check unit clock_list} [list transition ps $clock_rows capacitance fF $clock_caps] {
    set kind [dict get {transition max_slew capacitance max_capacitance} $check]
    if {![llength $clock_list]} {
      error "no clock $check figures"
    }
    set data_worst ""
    foreach row [limit_checks $kind -max_count [expr {[llength $clock_list] + 1}]] {
      if {![dict exists $clock_pins [lindex $row 0]]} {
        set data_worst $row
        break
      }
    }
    if {$data_worst eq ""} {
      error "no data $check figures"
    }
    set data_violations 0
    foreach row [limit_checks $kind -violators -max_count $many] {
      if {![dict exists $clock_pins [lindex $row 0]]} {
        incr data_violations
      }
    }
    set clock_list [lsort -real -index 3 $clock_list]
    set clock_violations 0
    foreach row $clock_list {
      if {[lindex $row 3] < 0} {
        incr clock_violations
      }
    }
    foreach {net worst violations} [list clock [lindex $clock_list 0] $clock_violations data $data_worst $data_violations] {
      lassign $worst pin limit value slack
      lappend rows [format "%-6s %-11s %8.1f %8.1f %8.1f %10d  %s" $net $check $limit $value $slack $violations $pin]
    }
  }
  lappend lines {*}[section "Transition and capacitance"] \
    "Worst pins at $corner, $mode, transition in ps and capacitance in fF, over [dict size $clock_nets] clock nets" "" {*}$rows
}

if {"clocks" in $checks} {
  set rows [list [format "%-10s %-9s %6s %-7s %8s %8s %8s %8s" clock sinks count arrival min mean max skew]]
  set memory_cells [get_cells -filter "is_memory == 1" *]
  foreach clock $clock_names {
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {![get_property [get_cells -of_objects $pin] is_memory]} {
        lappend registers $pin
      }
    }
    set memory_pins {}
    foreach pin [get_pins -of_objects $memory_cells -filter "direction == input"] {
      if {[sta::is_clock $pin] && $clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
        lappend memory_pins $pin
      }
    }
    if {![llength $registers]} {
      error "no registers on $clock"
    }
    foreach {sinks pins} [list registers $registers memories $memory_pins] {
      if {![llength $pins]} {
        continue
      }
      foreach {view property} {late arrival_max_rise early arrival_min_rise} {
        set times [lmap pin $pins { get_property $pin $property }]
        foreach time $times {
          if {![string is double -strict $time]} {
            error "no clock arrival on $clock at some $sinks"
          }
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend rows [format "%-10s %-9s %6d %-7s %8.1f %8.1f %8.1f %8.1f" \
          $clock $sinks [llength $pins] $view $low $mean $high [expr {$high - $low}]]
      }
    }
  }
  lappend lines {*}[section "Clock arrival"] \
    "Arrival of the rising edge at the clock pins at $corner, $mode (ps)" "" {*}$rows
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "timing reports: $corner $mode written to $report_file in [expr {[clock seconds] - $started}] s"
