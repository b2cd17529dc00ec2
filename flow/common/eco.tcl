# ROUTED REPAIR
# The fill stage starts from the saved detailed route, so the repair on
# extracted parasitics runs here, before the fillers go in. Only new and
# resized cells move, and only the nets on their pins are routed again.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The stage reads one SPEF for both corners unless each is named.
proc read_extracted_parasitics { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# The engine's port budgets count from the registers' mean clock arrival,
# which moves with the routed clock nets.
proc read_constraints { } {
  if { [info exists ::env(LAYOUT_SDC_FILE)] } {
    set ::clock_tree_built 1
    source $::env(LAYOUT_SDC_FILE)
    utl::info FLW 993 "Constraints read again from $::env(LAYOUT_SDC_FILE)."
  }
}

# The stage drops the flow's hold margin. Hold inside a block reads a few ps
# worse in flat timing than alone, so the repair keeps 5 ps.
set hold_margin 5

proc report_slack { step } {
  set setup 1.0
  set hold 1.0
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [expr { min($setup, [sta::worst_slack_scene $scene max]) }]
    set hold [expr { min($hold, [sta::worst_slack_scene $scene min]) }]
  }
  utl::info FLW 990 [format "%s: setup %.2f ps, hold %.2f ps." \
    $step [expr { $setup * 1e12 }] [expr { $hold * 1e12 }]]
  return [list $setup $hold]
}

read_constraints
read_extracted_parasitics 5_3_eco_before
lassign [report_slack "Detailed route, extracted"] setup hold

if { $setup >= 0 && $hold >= 0 } {
  utl::info FLW 991 "Setup and hold met on the detailed route, no routed repair."
} else {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # The database holds no global routes, and without them the router's
  # callback crashed on the first resized cell. A full global route gives the
  # incremental route its state and leaves the detailed wires as they are.
  global_route -allow_congestion
  global_route -start_incremental

  # Setup is repaired by sizing and threshold swaps alone. Rebuffering
  # stopped on a route tree that it could not build from the global routes
  # (RSZ-0074), and pin swaps, cloning and buffer removal would change the
  # pins of nets whose cells keep their master.
  repair_timing -setup -setup_margin 0 -hold_margin $hold_margin \
    -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose

  # LEGALIZATION
  # Cells that kept their master are locked, so that the legalizer moves only
  # the new and resized ones.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for { name net } $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 992 "Routed repair: [llength $changed] cells new or resized, [dict size $touched] nets routed again."
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1

  read_constraints
  read_extracted_parasitics 5_3_eco_after
  report_slack "Routed repair, extracted"
}
report_tns
