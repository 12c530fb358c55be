# ==========================================================================
# query.tcl
# Cells, drivers and buffer chains of the routed base, by query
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
