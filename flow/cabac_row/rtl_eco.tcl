source $::env(SCRIPTS_DIR)/load.tcl
load_design ../timing_eco/6_final.odb ../timing_eco/6_final.sdc
set block [ord::get_db_block]

# ROUTED RTL ECO
# The parser samples skip_open_last from skip_open && !skip_sent, where the
# routed engine took skip_open alone. The netlist already holds that AND,
# because skip_kept and the skip state read it, so the gate in front of
# skip_open_last's D pin moves one input from skip_open to the AND's output.
# No cell is added or moved, and only the two nets whose pins change get
# new wires.

proc read_extracted_parasitics { database name } {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/$name.spef
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
    [file normalize flow/common/extract.tcl] > $::env(LOG_DIR)/$name.log 2>@1
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
  }
}

proc read_constraints { } {
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc report_slack { step } {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    utl::info FLW 990 [format "%s, %s: setup %.2f ps, hold %.2f ps." $step $corner \
      [expr { 1e12 * [sta::worst_slack_scene $scene max] }] \
      [expr { 1e12 * [sta::worst_slack_scene $scene min] }]]
  }
  report_check_types -max_slew -max_capacitance -violators
}

proc register { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 991 "Routed RTL ECO: [llength $found] registers match $pattern."
  }
  return [lindex $found 0]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 992 "Routed RTL ECO: [$inst getName] drives no net."
}

proc signal_inputs { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# BEFORE
read_extracted_parasitics $::env(RESULTS_DIR)/../timing_eco/6_final.odb 6_1_rtl_eco_before
read_constraints
report_slack "Routed engine"

# NETS
# The flops keep only QN, so skip_open is the inverter after its QN, and the
# QN of skip_sent is !skip_sent.
set last [register {u_parser.skip_open_last$*}]
set open [register {u_parser.skip_open$*}]
set sent [register {u_parser.skip_sent$*}]
set open_qn [output_net $open]
set sent_qn [output_net $sent]
# A database synthesized from this RTL already reads skip_sent in the cone
# of skip_open_last's D pin, and is written unchanged.
proc cone_reaches { net target depth } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 0
  }
  set inst [$driver getInst]
  if { $inst == $target } {
    return 1
  }
  if { $depth == 0 || [[$inst getMaster] isSequential] } {
    return 0
  }
  foreach input [signal_inputs $inst] {
    if { $input != "NULL" && [cone_reaches $input $target [expr { $depth - 1 }]] } {
      return 1
    }
  }
  return 0
}
set mended [cone_reaches [[$last findITerm D] getNet] $sent 4]

set gate [[[$last findITerm D] getNet] getFirstOutput]
if { !$mended } {
  set open_net NULL
  foreach iterm [$open_qn getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] } {
      set open_net [output_net $inst]
    }
  }
  if { $open_net == "NULL" } {
    utl::error FLW 993 "Routed RTL ECO: no inverter after [$open getName]."
  }

  set moved {}
  foreach iterm [[$gate getInst] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] == $open_net } {
      lappend moved $iterm
    }
  }
  if { [llength $moved] != 1 } {
    utl::error FLW 994 "Routed RTL ECO: [llength $moved] inputs of [[$gate getInst] getName] read skip_open."
  }
  set moved [lindex $moved 0]

  set target NULL
  foreach iterm [$open_net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match AND2* [[$inst getMaster] getName]] } {
      continue
    }
    set inputs [signal_inputs $inst]
    if { [lsearch -exact $inputs $sent_qn] >= 0 } {
      set target [output_net $inst]
    }
  }
  if { $target == "NULL" } {
    utl::error FLW 995 "Routed RTL ECO: no AND of skip_open and the QN of [$sent getName]."
  }
  utl::info FLW 996 "[[$gate getInst] getName]/[[$moved getMTerm] getName]: [$open_net getName] to [$target getName]."
}

# WIRES
# The detailed router stops on a context table register's SE pin without
# access points (DRT-1231) whenever it runs over the final database, so the
# two nets are edited by hand. skip_open keeps its route, which passes over
# the moved pin on M2, without its via down onto that pin. The AND's output
# reaches the pin over the path below, found clear of every shape around
# (M2 and M3 tracks of 36 nm, end-of-line spacing 31 nm), and the router's
# own check then runs over the cells around the edit.
proc copy_paths { wire } {
  set paths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set path {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH } {
      if { $path ne {} } {
        lappend paths $path
      }
      set path [list [[$decoder getLayer] getName]]
    } elseif { $op == $odb::dbWireDecoder_POINT } {
      lappend path [$decoder getPoint]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
      lappend path [[$decoder getTechVia] getName]
    } else {
      utl::error FLW 998 "Routed RTL ECO: unexpected wire code $op."
    }
  }
  lappend paths $path
  return $paths
}

proc encode_paths { wire paths } {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    $encoder newPath [$tech findLayer [lindex $path 0]] ROUTED
    foreach item [lrange $path 1 end] {
      if { [llength $item] == 2 } {
        $encoder addPoint {*}$item
      } else {
        $encoder addTechVia [$tech findVia $item]
      }
    }
  }
  $encoder end
}

set new_paths {
  {M2 {34713 49563} {34569 49563}}
  {M2 {34569 49563} VIA23}
  {M3 {34569 49563} {34569 50067}}
  {M2 {34569 50067} VIA23}
  {M2 {34569 50067} {34497 50067}}
  {M2 {34497 50067} VIA23}
  {M3 {34497 50067} {34497 50373}}
  {M2 {34497 50373} VIA23}
  {M2 {34497 50373} {34785 50373}}
  {M2 {34785 50373} VIA23}
  {M3 {34785 50373} {34785 50337}}
  {M2 {34785 50337} VIA23}
  {M2 {34785 50337} {35073 50337}}
  {M1 {35073 50337} VIA12}
}

if { $mended } {
  utl::info FLW 997 "Routed RTL ECO: skip_open_last already reads skip_sent, nothing to change."
} else {
  set pin [$moved getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set open_paths {}
  set dropped 0
  foreach path [copy_paths [$open_net getWire]] {
    lassign $path layer point via
    lassign $point x y
    if { $layer eq "M1" && $via eq "VIA12" && $x == $pin_x && $y >= [$pin yMin] && $y <= [$pin yMax] } {
      incr dropped
    } else {
      lappend open_paths $path
    }
  }
  if { $dropped != 1 } {
    utl::error FLW 999 "Routed RTL ECO: skip_open has $dropped vias on the moved pin."
  }
  lassign [lindex $new_paths end 1] via_x via_y
  if { $via_x != $pin_x || $via_y < [$pin yMin] || $via_y > [$pin yMax] } {
    utl::error FLW 978 "Routed RTL ECO: the new path does not end on the moved pin."
  }

  $moved disconnect
  $moved connect $target
  encode_paths [$open_net getWire] $open_paths
  encode_paths [$target getWire] [concat [copy_paths [$target getWire]] $new_paths]

  set box [list [expr { $pin_x - 5000 }] [expr { $via_y - 5000 }] [expr { $pin_x + 5000 }] [expr { $via_y + 5000 }]]
  drt::check_drc -box $box -output_file $::env(REPORTS_DIR)/6_1_rtl_eco_drc.rpt -marker_name rtl_eco
  set markers 0
  set sources ""
  set stream [open $::env(REPORTS_DIR)/6_1_rtl_eco_drc.rpt]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {srcs: (.*)} $line -> sources] } {
      continue
    }
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      set near [expr { abs(($x0 + $x1) * 500 - $pin_x) < 1200 && abs(($y0 + $y1) * 500 - $via_y) < 1200 }]
      if { $near || [string match "*[$open_net getName]*" $sources] || [string match "*[$target getName]*" $sources] } {
        incr markers
        utl::warn FLW 979 "Marker at the edit: $sources at ($x0, $y0)."
      }
    }
  }
  close $stream
  utl::info FLW 989 "Routed RTL ECO: $markers markers on the edited nets or within 1.2 um of the moved pin."
  if { $markers > 0 } {
    utl::error FLW 988 "Routed RTL ECO: the edited wires break the routing rules."
  }
}
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../timing_eco/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# AFTER
read_extracted_parasitics $::env(RESULTS_DIR)/6_1_fill.odb 6_1_rtl_eco_after
read_constraints
report_slack "Routed RTL ECO"
