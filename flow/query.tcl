# ===========================================================================
# query.tcl
# Netlist queries shared by the floorplan and scan scripts
# ===========================================================================

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Input that a buffer, inverter or clock gate passes on; empty for any other cell.
proc passed_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Port at the root of a pin's net, through buffers, inverters and clock gates.
proc source_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [passed_input [$driver getInst]]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Register that drives an output port, through buffers and inverters.
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    set input [passed_input $driver]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers whose D a net reaches through at most a few gates.
proc net_loads {net {depth 4}} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D" && $inst ni $found} {
            lappend found $inst
          }
          continue
        }
        if {[is_gate $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
