source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# Every change below is a threshold swap, and the SLVT and RVT cells of the
# kit differ only in their threshold layers, so every wire stays as routed
# and the final route's SPEF holds throughout. The port budgets count from
# the registers' mean clock arrival, so the constraints are read after the
# parasitics.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/../base/6_final.spef
}
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc report_slack { step } {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    utl::info FLW 960 [format "%s, %s: setup %.2f ps, hold %.2f ps." $step $corner \
      [expr { 1e12 * [sta::worst_slack_scene $scene max] }] \
      [expr { 1e12 * [sta::worst_slack_scene $scene min] }]]
  }
}

proc fast_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_R $name] } {
    return NULL
  }
  return [[ord::get_db] findMaster [string range $name 0 end-1]SL]
}

proc swap_fast { inst } {
  set master [fast_master $inst]
  if { $master == "NULL" } {
    return 0
  }
  $inst swapMaster $master
  return 1
}

report_slack "Routed top"

# SLEW
# Nets that the final route made longer leave register and gate outputs over
# the slew limit at the slow corner. Each such net's driver is swapped to
# SLVT unless that takes the worst hold below zero and below where it stood.
proc worst_hold { } {
  set worst 1.0
  foreach corner [sta::scenes] {
    set worst [expr { min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min]) }]
  }
  return $worst
}

proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return $pins
}

# The driver of the net on a pin or port, as the report names it. The
# name is looked up in the timing graph: the database's names keep the
# backslashes before brackets that the report prints.
proc pin_driver { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    set pin [get_ports -quiet $name]
  }
  if { [llength $pin] != 1 } {
    return NULL
  }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] != 1 } {
    return NULL
  }
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if { $driver == "NULL" } {
    return NULL
  }
  return [$driver getInst]
}

set drivers [dict create]
set unfound 0
foreach name [slew_violators] {
  set inst [pin_driver $name]
  if { $inst != "NULL" } {
    dict set drivers [$inst getName] $inst
  } else {
    incr unfound
  }
}
utl::info FLW 934 "$unfound pins over the slew limit without a cell driver found."
set hold_before [worst_hold]
dict for {name inst} $drivers {
  if { ![swap_fast $inst] } {
    continue
  }
  set hold [worst_hold]
  if { $hold < 0.0 && $hold < $hold_before } {
    $inst swapMaster [[ord::get_db] findMaster [string range [[$inst getMaster] getName] 0 end-2]R]
    utl::info FLW 965 "$name kept its threshold: hold [format %.2f [expr { 1e12 * $hold }]] ps with SLVT."
  } else {
    utl::info FLW 966 "$name to SLVT for slew."
  }
}
utl::info FLW 967 "[llength [slew_violators]] pins over the slew limit."
report_slack "Slew drivers swapped"

# SETUP
# Cells on the failing paths at the slow corner are swapped to SLVT, the
# slowest cell of each path first. Registers keep their flavour, as in the
# engine's ECO, and so do clock cells. A swap that takes any corner's worst
# hold below zero or below where it stood is undone.
set slow [sta::find_scene slow]
set swapped 0
for { set round 0 } { $round < 40 && [sta::worst_slack_scene $slow max] < 0.0 } { incr round } {
  set hold_before [worst_hold]
  set chosen [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -slack_max 0.0] {
    set slowest ""
    set longest 0.0
    set previous 0.0
    set launched 0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      set delay [expr { $arrival - $previous }]
      set previous $arrival
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { $inst == "NULL" || [$inst isBlock] || [[$inst getMaster] isSequential] } {
        set launched 1
        continue
      }
      if { !$launched } {
        continue
      }
      if { [fast_master $inst] == "NULL" || [dict exists $chosen [$inst getName]] } {
        continue
      }
      if { $delay > $longest } {
        set longest $delay
        set slowest $inst
      }
    }
    if { $slowest ne "" } {
      dict set chosen [$slowest getName] $slowest
    }
  }
  if { [dict size $chosen] == 0 } {
    break
  }
  set kept 0
  dict for {name inst} $chosen {
    swap_fast $inst
    set hold [worst_hold]
    if { $hold < 0.0 && $hold < $hold_before } {
      $inst swapMaster [[ord::get_db] findMaster [string range [[$inst getMaster] getName] 0 end-2]R]
    } else {
      incr kept
    }
  }
  incr swapped $kept
  utl::info FLW 963 [format "Setup round %d: %d of %d cells to SLVT, setup %.2f ps." $round $kept \
    [dict size $chosen] [expr { 1e12 * [sta::worst_slack_scene $slow max] }]]
  if { $kept == 0 } {
    break
  }
}
utl::info FLW 964 "$swapped cells swapped to SLVT on setup paths."

# HOLD
# Where a data path has no SLVT cell to give back, the capturing clock is
# brought a few ps earlier: a gated subtree as a whole, then the leaf buffer
# of the capturing pin. A swap is kept only if the sum of the hold misses
# shrinks and setup at the slow corner stays met.
proc worst_setup { } {
  return [sta::worst_slack_scene [sta::find_scene slow] max]
}

# Sum of the negative hold slacks of every endpoint, at every corner.
proc hold_debt { } {
  set debt 0.0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set debt [expr { $debt + [get_property $path slack] }]
  }
  return $debt
}

# GATED SUBTREES
# Every buffer of a subtree is swapped together with its clock gate, so
# that its registers keep their skew among themselves.
proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_gate_of { inst } {
  while { $inst != "NULL" } {
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      return $inst
    }
    if { ![string match BUF* [$master getName]] } {
      return NULL
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input == "NULL" || [$input getFirstOutput] == "NULL" } {
      return NULL
    }
    set inst [[$input getFirstOutput] getInst]
  }
  return NULL
}
proc subtree_buffers { gate } {
  set buffers {}
  set pending [list [output_net $gate]]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    if { $net == "NULL" } {
      continue
    }
    foreach load [clock_loads $net] {
      set inst [$load getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend buffers $inst
        lappend pending [output_net $inst]
      }
    }
  }
  return $buffers
}
set gates [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0.0] {
  set endpoint [get_property $path endpoint]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
  if { $inst == "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isClocked] && ![string match -nocase clk [[$iterm getMTerm] getName]] } {
      continue
    }
    set clock_net [$iterm getNet]
    if { $clock_net == "NULL" || [$clock_net getFirstOutput] == "NULL" } {
      continue
    }
    set gate [clock_gate_of [[$clock_net getFirstOutput] getInst]]
    if { $gate != "NULL" } {
      dict set gates [$gate getName] $gate
    }
  }
}
dict for {name gate} $gates {
  set debt_before [hold_debt]
  set setup_before [worst_setup]
  set swapped {}
  foreach inst [concat [list $gate] [subtree_buffers $gate]] {
    if { [swap_fast $inst] } {
      lappend swapped $inst
    }
  }
  set debt [hold_debt]
  if { $debt <= $debt_before || [worst_setup] < min(0.0, $setup_before) } {
    foreach inst $swapped {
      $inst swapMaster [[ord::get_db] findMaster [string range [[$inst getMaster] getName] 0 end-2]R]
    }
    utl::info FLW 957 [format "Subtree of %s kept its threshold: hold %.2f ps in all with SLVT." $name $debt]
  } else {
    utl::info FLW 958 [format "Subtree of %s to SLVT, %d cells: hold %.2f ps, %.2f ps in all." $name \
      [llength $swapped] [expr { 1e12 * [worst_hold] }] $debt]
  }
}
report_slack "Gated subtrees swapped"

for { set round 0 } { $round < 10 && [worst_hold] < 0.0 } { incr round } {
  set debt_before [hold_debt]
  set setup_before [worst_setup]
  set leaves [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0.0] {
    set endpoint [get_property $path endpoint]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    if { $inst == "NULL" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isClocked] || [string match -nocase clk [[$iterm getMTerm] getName]] } {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getFirstOutput] != "NULL" } {
          set leaf [[$net getFirstOutput] getInst]
          dict set leaves [$leaf getName] $leaf
        }
      }
    }
  }
  set kept 0
  dict for {name leaf} $leaves {
    if { ![swap_fast $leaf] } {
      continue
    }
    set debt [hold_debt]
    if { $debt <= $debt_before || [worst_setup] < min(0.0, $setup_before) } {
      utl::info FLW 959 [format "%s kept its threshold: hold %.2f ps in all, setup %.2f ps with SLVT." $name \
        $debt [expr { 1e12 * [worst_setup] }]]
      $leaf swapMaster [[ord::get_db] findMaster [string range [[$leaf getMaster] getName] 0 end-2]R]
    } else {
      utl::info FLW 968 [format "%s to SLVT: hold %.2f ps, %.2f ps in all." $name \
        [expr { 1e12 * [worst_hold] }] $debt]
      set debt_before $debt
      incr kept
    }
  }
  if { $kept == 0 } {
    break
  }
}

# SLVT cells on the data paths that still miss hold go back to RVT, under
# the same rule.
set debt_before [hold_debt]
foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 0.0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { $inst == "NULL" || [$inst isBlock] || [[$inst getMaster] isSequential]
         || ![string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
      continue
    }
    set setup_before [worst_setup]
    $inst swapMaster [[ord::get_db] findMaster [string range [[$inst getMaster] getName] 0 end-2]R]
    set debt [hold_debt]
    if { $debt <= $debt_before || [worst_setup] < min(0.0, $setup_before) } {
      swap_fast $inst
    } else {
      utl::info FLW 969 [format "%s back to RVT: hold %.2f ps." [$inst getName] [expr { 1e12 * [worst_hold] }]]
      set debt_before $debt
    }
  }
}
report_slack "Routed ECO"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../base/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
