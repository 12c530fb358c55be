# ==========================================================================
# mute_query.tcl
# Lane clear and underrun flag of a channel, by query
# ==========================================================================

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_reach {inst} {
  set master [[$inst getMaster] getName]
  if {[is_register $inst]} {
    return $::register_reach
  }
  foreach {prefix length} $::reach {
    if {[string match ${prefix}_* $master]} {
      return $length
    }
  }
  return 25.0
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# The nets behind a pin through buffers and inverters, nearest first, as
# {net pin inversions}, where pin is the load on that net that starts the
# chain
proc chain_back {iterm} {
  set chain {}
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    lappend chain [list $net $iterm $inversions]
    set driver [[net_driver $net] getInst]
    if {[is_inverter $driver]} {
      incr inversions
    } elseif {![is_buffer $driver]} {
      return $chain
    }
    set iterm [$driver findITerm A]
  }
}

# The farthest net behind a pin with the pin's own polarity, as {net pin}
proc through_buffers {iterm} {
  set found {}
  foreach link [chain_back $iterm] {
    lassign $link net start inversions
    if {$inversions % 2 == 0} {
      set found [list $net $start]
    }
  }
  return $found
}

# Pins that a pin reaches through buffers and inverters, with the number
# of inversions on the way
proc cone_ends {iterm {inversions 0}} {
  set inst [$iterm getInst]
  if {![is_buffer $inst] && ![is_inverter $inst]} {
    return [list [list $iterm $inversions]]
  }
  if {[is_inverter $inst]} {
    incr inversions
  }
  set ends {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend ends {*}[cone_ends $load $inversions]
    }
  }
  return $ends
}

proc find_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Flag register, clear net and the clear's loads to move, of one channel
proc mute_targets {channel} {
  set block [ord::get_db_block]
  set prefix "g_channel\\\[$channel\\\].u_channel"

  set flags [find_registers "$prefix.u_sequencer.underrun_flag*"]
  set lanes [find_registers "$prefix.dac_data\\\[*"]
  if {[llength $flags] != 1 || [llength $lanes] != 32} {
    utl::error ECO 13 "channel $channel: [llength $flags] flag and [llength $lanes] lane registers"
  }
  set flag [lindex $flags 0]

  # Each lane bit is NOR(sample complement, clear). The clear is the
  # farthest net of the clear's polarity that every lane's gate reaches
  # through buffers and inverters.
  set roots [dict create]
  set gates {}
  foreach lane $lanes {
    lassign [through_buffers [$lane findITerm D]] net start
    set gate [[net_driver $net] getInst]
    if {![string match NOR2* [[$gate getMaster] getName]]} {
      utl::error ECO 14 "[plain_name $lane] is not loaded by a NOR2 but [[$gate getMaster] getName]"
    }
    lappend gates $gate
    foreach pin {A B} {
      foreach link [chain_back [$gate findITerm $pin]] {
        lassign $link root start inversions
        if {$inversions % 2 == 0} {
          dict lappend roots [$root getName] $start
        }
      }
    }
  }
  set clear ""
  foreach lane $lanes gate $gates {
    foreach pin {A B} {
      foreach link [chain_back [$gate findITerm $pin]] {
        lassign $link root start inversions
        if {$inversions % 2 == 0 && [llength [dict get $roots [$root getName]]] == 32} {
          set clear $root
        }
      }
    }
    break
  }
  if {$clear eq ""} {
    utl::error ECO 15 "channel $channel: no net common to the 32 lane gates"
  }
  set clear_loads [lsort -unique [dict get $roots [$clear getName]]]

  # Everything behind the moved pins must be a lane gate's clear input.
  set clear_pins {}
  foreach gate $gates {
    foreach pin {A B} {
      foreach link [chain_back [$gate findITerm $pin]] {
        if {[lindex $link 0] eq $clear} {
          lappend clear_pins [$gate findITerm $pin]
        }
      }
    }
  }
  foreach load $clear_loads {
    foreach end [cone_ends $load] {
      lassign $end pin inversions
      if {[lsearch -exact $clear_pins $pin] < 0 || $inversions % 2 != 0} {
        utl::error ECO 22 "channel $channel: the clear also reaches [[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  return [list $flag $clear $clear_loads]
}
