# ===========================================================================
# clock_late_sinks.tcl
# Late clock branches sped up on the routed extraction
# ===========================================================================

# The leaves are balanced on the placement estimate, and on the routed
# extraction a few gated branches end latest: on the first 3.1 layout the
# window FIFO places of channel 0 read 430 to 432 ps at SS, 45.9 ps after
# the earliest sink, over the 45 ps goal. The clock cells that serve only
# such late sinks are swapped to their SLVT twins, nearest the sinks first.
# The twins have the same footprint and pins, so no cell moves and no wire
# changes.
set late_goal     42.0
set late_floor    12.0
set late_rounds   4

set block [ord::get_db_block]
set db [ord::get_db]
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

proc clock_sinks {clock macros} {
  set sinks [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  foreach macro $macros {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock] && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
          dict set sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  return $sinks
}

# Clock pins below a clock cell, through buffers and gates
proc sinks_below {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set next {}
    foreach cell $queue {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set other [$load getInst]
          set master [[$other getMaster] getName]
          if {[regexp {^(BUF|ICG)} $master] && [[$load getMTerm] getName] in {A CLK}} {
            lappend next $other
          } else {
            lappend found "[$other getName]/[[$load getMTerm] getName]"
          }
        }
      }
    }
    set queue $next
  }
  return $found
}

# Clock cell that drives a sink pin's net
proc clock_driver {pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
  }
  return ""
}

set swapped {}
for {set round 0} {$round < $late_rounds} {incr round} {
  set sinks [clock_sinks clk_core $macros]
  set values [lsort -real [dict values $sinks]]
  set earliest [lindex $values 0]
  set latest [lindex $values end]
  utl::info FLW 908 [format "clk_core sinks from %.1f to %.1f ps at SS, %.1f ps apart" $earliest $latest [expr {$latest - $earliest}]]
  set late [dict filter $sinks script {name arrival} {expr {$arrival > $earliest + $late_goal}}]
  if {[dict size $late] == 0} {
    break
  }

  # Each late sink's path, nearest cell first, up to a cell whose sinks are
  # not all late enough to be sped up
  set chosen {}
  dict for {name arrival} $late {
    set cell [clock_driver $name]
    while {$cell ne "" && $cell ne "NULL"} {
      set master [[$cell getMaster] getName]
      if {![regexp {^(BUF|ICG)} $master]} {
        break
      }
      set below [sinks_below $cell]
      set low [tcl::mathfunc::min {*}[lmap pin $below {expr {[dict exists $sinks $pin] ? [dict get $sinks $pin] : $latest}}]]
      if {$low < $earliest + $late_floor} {
        break
      }
      if {[string match *_ASAP7_75t_L $master] && [$db findMaster "[string range $master 0 end-1]SL"] ne "NULL"} {
        if {[lsearch -exact $chosen $cell] < 0} {
          lappend chosen $cell
        }
        break
      }
      set input ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
          set input [$iterm getNet]
        }
      }
      set cell ""
      if {$input ne "" && $input ne "NULL"} {
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal]} {
            set cell [$iterm getInst]
          }
        }
      }
    }
  }
  if {[llength $chosen] == 0} {
    break
  }
  foreach cell $chosen {
    set master [[$cell getMaster] getName]
    set twin "[string range $master 0 end-1]SL"
    $cell swapMaster [$db findMaster $twin]
    lappend swapped [$cell getName]
    utl::info FLW 909 "[$cell getName] $master to $twin"
  }
}
utl::info FLW 910 "[llength $swapped] clock cells on late branches swapped to SLVT"
