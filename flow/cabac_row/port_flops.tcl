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
