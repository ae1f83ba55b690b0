proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

# synchroniser flops come from ahm_sync and ahm_reset_sync, whose register is
# named stage; a flattened netlist keeps only the instance path
proc is_synchroniser {inst} {
  set module [$inst getModule]
  if {$module ne "NULL" && [regexp {(^|\W)ahm_(reset_)?sync} [$module getName]]} {
    return 1
  }
  regexp {sync[^/.]*[/.]stage(_reg)?(\W|$)} [$inst getName]
}

# walks back through buffers, inverters and clock gates to the port
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set iterm "NULL"
    foreach pin {CLK A} {
      if {[set found [$cell findITerm $pin]] ne "NULL"} {
        set iterm $found
        break
      }
    }
  }
  return ""
}
