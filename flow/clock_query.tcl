# ===========================================================================
# clock_query.tcl
# Clock network queries shared by the clock and routing scripts
# ===========================================================================

# Nets of each clock from its port down to the sinks, as {net clock gated}.
# Buffers, inverters and clock gates pass the clock on.
proc clock_network {} {
  set block [ord::get_db_block]
  set found {}
  foreach port {clk_core clk_fabric} {
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $queue] > 0} {
      set next {}
      foreach item $queue {
        lassign $item net gated
        lappend found [list $net $port $gated]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[passed_input $inst] ne $iterm} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$gated || [is_gate $inst]}]]
            }
          }
        }
      }
      set queue $next
    }
  }
  return $found
}

# True if a net reaches the clock pin of a register or a memory.
proc drives_sinks {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [passed_input $inst] eq $iterm} {
      continue
    }
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Buffers that drive registers on an ungated branch, by clock.
proc leaf_buffers {} {
  set leaves [dict create clk_core {} clk_fabric {}]
  foreach item [clock_network] {
    lassign $item net clock gated
    if {$gated || ![drives_sinks $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          dict lappend leaves $clock $inst
        }
      }
    }
  }
  return $leaves
}

# Clock nets that reach no register or memory, the trunks above the leaves.
proc trunk_nets {} {
  set trunks {}
  foreach item [clock_network] {
    set net [lindex $item 0]
    if {![drives_sinks $net] && [lsearch -exact $trunks $net] < 0} {
      lappend trunks $net
    }
  }
  return $trunks
}
