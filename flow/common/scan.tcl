proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 901 "Port $name not found."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_input_iterms { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port that reaches a flop's CLK pin, through clock gates, buffers and
# inverters; empty when none does.
# Clock gates between a flop's clock pin and the clock port. Flops behind
# different numbers of gates sit on branches whose delays part at the fast
# corner.
proc scan_gate_depth { iterm } {
  set gates 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      return $gates
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return $gates
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" && [string match ICG* [[$inst getMaster] getName]] } {
      incr gates
      set iterm $clock_pin
      continue
    }
    set inputs [scan_input_iterms $inst]
    if { [llength $inputs] != 1 } {
      return $gates
    }
    set iterm [lindex $inputs 0]
  }
  return $gates
}

proc scan_clock_root { iterm } {
  set block [[$iterm getInst] getBlock]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" && [string match ICG* [[$inst getMaster] getName]] } {
      set iterm $clock_pin
      continue
    }
    set inputs [scan_input_iterms $inst]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc scan_is_scan_flop { inst } {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}
