# The flop behind a port, directly or through one buffer or inverter.
proc port_flop_input { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    return NULL
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if { [scan_is_scan_flop $inst] } {
    return [expr { [[$load getMTerm] getName] == "D" ? $inst : "NULL" }]
  }
  if { [llength [scan_input_iterms $inst]] != 1 } {
    return NULL
  }
  set output [scan_output $inst]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return NULL
  }
  return [port_flop_input [$output getNet]]
}
proc port_flop_output { net depth } {
  set driver [scan_driver $net]
  if { $driver == "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  if { [scan_is_scan_flop $inst] } {
    return $inst
  }
  set inputs [scan_input_iterms $inst]
  if { $depth > 1 || [llength $inputs] != 1 || [[lindex $inputs 0] getNet] == "NULL" } {
    return NULL
  }
  return [port_flop_output [[lindex $inputs 0] getNet] [expr { $depth + 1 }]]
}

# Every port register of the block.
proc port_flops { block skip } {
  set flops {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [scan_matches [$bterm getName] $skip] } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" } {
      set flop [port_flop_input $net]
    } else {
      set flop [port_flop_output $net 0]
    }
    if { $flop != "NULL" } {
      lappend flops $flop
    }
  }
  return $flops
}

# The cells between a port and its register, nearest the port first.
proc port_path_cells { bterm flop } {
  set cells {}
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    if { [$bterm getIoType] == "INPUT" } {
      set next {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend next [$iterm getInst]
        }
      }
      if { [llength $next] != 1 } {
        break
      }
      set inst [lindex $next 0]
    } else {
      set driver [scan_driver $net]
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
    }
    if { $inst eq $flop } {
      break
    }
    lappend cells $inst
    if { [$bterm getIoType] == "INPUT" } {
      set net [[scan_output $inst] getNet]
    } else {
      set net [[lindex [scan_input_iterms $inst] 0] getNet]
    }
  }
  return $cells
}

