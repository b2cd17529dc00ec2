# Run from the repository root in openroad with CHECK_DB (a placed .odb) and
# CHECK_CONFIG (the block's config.mk) in the environment. Exits 1 on any
# miss.

set failures 0
proc check { condition message } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "ok   $message"
  } else {
    incr failures
    puts "FAIL $message"
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

# Gap from a box to each die edge, in um.
proc edge_gaps { box die } {
  return [dict create \
    west [um [expr { [$box xMin] - [$die xMin] }]] \
    east [um [expr { [$die xMax] - [$box xMax] }]] \
    south [um [expr { [$box yMin] - [$die yMin] }]] \
    north [um [expr { [$die yMax] - [$box yMax] }]]]
}

proc side_of { box die } {
  dict for { side gap } [edge_gaps $box $die] {
    if { $gap <= 0.5 } {
      return $side
    }
  }
  return inside
}

# Every fakeram has its pins on its west edge in R0.
proc pin_edge { inst } {
  return [dict get {R0 west MY east R180 east MX west} [$inst getOrient]]
}

# SETTINGS
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
source [file dirname $::env(CHECK_CONFIG)]/setup.tcl
source flow/common/scan.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "$design: $::env(CHECK_DB), die [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]] um"

# TARGETS
# The plan's figures for each level. A pin keep-off is a stretch of a spine
# edge that must carry no pin. The engine has none: its snapshot pins face
# the store's mux column or back channel, whose widths the top's check holds.
set targets [dict create \
  cabac_row [dict create \
    layer M5 utilization 0.54 placed_utilization 0.70 chains {{core_clk 4}} \
    macros {
      {*substream* fakeram_256x64 {} {north west}}
      {*syntax* fakeram_256x64 {} {north west}}
      {*above* fakeram7_256x32 {} {north west}}
    } \
    pins {
      {{core_rst_n scan_en test_mode scan_in* scan_out*} east}
      {{command_* lag_* status_* substream_* syntax_* snapshot_*} east}
      {{core_clk above_*} south}
    } \
    keep_off {}] \
  cabac_array [dict create \
    layer M7 utilization {} placed_utilization 0.70 chains {{core_clk 4} {fabric_clk 1}} \
    macros {
      {u_row0 cabac_row R0 {}}
      {u_row1 cabac_row MY {}}
      {u_row2 cabac_row R180 {}}
      {u_row3 cabac_row MX {}}
      {*staging* fakeram_256x128 {} {}}
      {*snapshot* fakeram7_64x256 {} {}}
    } \
    pins {
      {{core_clk fabric_clk core_rst_n scan_en test_mode scan_in* scan_out* axi_* ahb_*} north}
      {ref_in_* west}
      {ref_out_* east}
    } \
    keep_off {}]]
if { ![dict exists $targets $design] } {
  puts "FAIL no targets for $design"
  exit 1
}
set target [dict get $targets $design]
set sram_channel 2.0                    ;# blocked channel on each SRAM pin edge

# ROUTING LAYERS
set layer [dict get $target layer]
check { [dict get $settings MAX_ROUTING_LAYER] eq $layer } \
  "flow routes up to [dict get $settings MAX_ROUTING_LAYER] (planned $layer)"
set top_level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        incr high_pins
      }
    }
  }
}
check { $high_pins == 0 } "no signal pin above $layer ($high_pins found)"

# UTILIZATION
# The target is the synthesized cell area plus the macros over the core.
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
if { [dict get $target utilization] ne "" } {
  set synth_stat [string map {/results/ /reports/} [file dirname $::env(CHECK_DB)]]/synth_stat.txt
  if { [file exists $synth_stat] } {
    set stat [open $synth_stat]
    set text [read $stat]
    close $stat
    if { ![regexp "Chip area for top module '\\\\$design': (\[0-9.\]+)" $text -> synth_area] } {
      regexp "Chip area for module '\\\\$design': (\[0-9.\]+)" $text -> synth_area
    }
    set utilization [expr { $synth_area / $core_area }]
    check { abs($utilization - [dict get $target utilization]) <= 0.02 } \
      [format "synthesized utilization %.1f%% (target %.0f%%, within 2 points)" \
        [expr { 100 * $utilization }] [expr { 100 * [dict get $target utilization] }]]
  } else {
    check 0 "synthesis report $synth_stat exists"
  }
}
# The engine counts its SRAMs in, as its target does. The top's engines fill
# most of its core, so the top is held to the density of its own cells in
# the area that the macros leave.
set placed_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set placed_area [expr { $placed_area + $area }]
  if { [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set limit [dict get $target placed_utilization]
if { $design eq "cabac_row" } {
  set placed [expr { ($placed_area + $macro_area) / $core_area }]
  set label "placed utilization"
} else {
  set placed [expr { $placed_area / ($core_area - $macro_area) }]
  set label "cell density outside the macros"
}
check { $placed <= $limit } [format "%s %.1f%% (at most %.0f%%)" $label [expr { 100 * $placed }] [expr { 100 * $limit }]]
check { $slvt <= 0.35 * $cells } \
  [format "SLVT %.1f%% of %d cells (at most 35%%)" [expr { 100.0 * $slvt / max($cells, 1) }] $cells]

# MACROS
foreach entry [dict get $target macros] {
  lassign $entry pattern master orientation edges
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    check 0 "one $master matching $pattern ([llength $found] found)"
    continue
  }
  set inst [lindex $found 0]
  set name [$inst getName]
  set gaps [edge_gaps [$inst getBBox] $die]
  check { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } "$name fixed ([$inst getPlacementStatus])"
  if { $orientation ne "" } {
    check { [$inst getOrient] eq $orientation } "$name orientation [$inst getOrient] (planned $orientation)"
  }
  if { [llength $edges] } {
    set touching {}
    foreach edge $edges {
      if { [dict get $gaps $edge] <= 0.1 } {
        lappend touching $edge
      }
    }
    check { [llength $touching] > 0 } "$name flush with an outer edge ([join $edges " or "])"
  }
  if { [string match fakeram* $master] } {
    set edge [pin_edge $inst]
    check { [dict get $gaps $edge] >= $sram_channel } \
      "$name pin edge faces the logic ($edge, [format %.1f [dict get $gaps $edge]] um from the die edge)"
  }
}

# SRAM PIN CHANNELS
# Each SRAM pin edge carries a blockage of the channel's width, soft in the
# engine and hard in the top, and only buffers and inverters from repair
# stand in it. No other macro faces it
# closer than the channel.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set width [ord::microns_to_dbu $sram_channel]
  if { [pin_edge $inst] eq "east" } {
    set lx [$box xMax]
    set ux [expr { [$box xMax] + $width }]
  } else {
    set lx [expr { [$box xMin] - $width }]
    set ux [$box xMin]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$area xMin] <= $lx && [$area xMax] >= $ux
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] } {
      set covered 1
    }
  }
  check { $covered } "[$inst getName] pin channel blocked"
  set logic 0
  set facing 0
  foreach other [$block getInsts] {
    set cell [$other getBBox]
    if { $other eq $inst || [$cell xMax] <= $lx || [$cell xMin] >= $ux
        || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax] } {
      continue
    }
    set other_master [$other getMaster]
    if { [$other_master isBlock] } {
      incr facing
    } elseif { [$other_master getType] eq "CORE" && ![regexp {^(BUF|INV|HB)} [$other_master getName]] } {
      incr logic
    }
  }
  check { $logic == 0 && $facing == 0 } "[$inst getName] pin channel clear ($logic logic cells, $facing macros)"
}

# SPINE
# The top's channels follow from where the engines and SRAMs stand.
if { $design eq "cabac_array" } {
  set rows {}
  set srams {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq "cabac_row" } {
      dict set rows [$inst getName] [$inst getBBox]
    } else {
      lappend srams $inst
    }
  }
  if { [dict size $rows] == 4 } {
    set nw [dict get $rows u_row0]
    set ne [dict get $rows u_row1]
    set se [dict get $rows u_row2]
    set sw [dict get $rows u_row3]
    set arm_west [um [$nw xMax]]
    set arm_east [um [$ne xMin]]
    set band_south [um [$sw yMax]]
    set band_north [um [$nw yMin]]
    check { [um [$nw xMax]] == [um [$sw xMax]] && [um [$ne xMin]] == [um [$se xMin]] } "vertical arm edges line up"
    check { abs(($arm_east - $arm_west) - 72.0) <= 4.0 } \
      [format "vertical arm %.2f um wide (about 72)" [expr { $arm_east - $arm_west }]]
    check { $band_north - $band_south > 0 && $band_north - $band_south <= 12.0 } \
      [format "horizontal arm %.2f um wide (at most 12)" [expr { $band_north - $band_south }]]
    foreach { name box } [list u_row0 $nw u_row1 $ne u_row2 $se u_row3 $sw] {
      set gaps [edge_gaps $box $die]
      set outer [expr { $name in {u_row0 u_row3} ? "west" : "east" }]
      set end [expr { $name in {u_row0 u_row1} ? "north" : "south" }]
      check { [dict get $gaps $outer] <= 12.0 && [dict get $gaps $end] <= 12.0 } \
        [format "%s die-edge channels %.2f and %.2f um (at most 12)" $name [dict get $gaps $outer] [dict get $gaps $end]]
    }
    set lowest_above 1e9
    set highest_below -1e9
    foreach inst $srams {
      set box [$inst getBBox]
      set name [$inst getName]
      check { [um [$box xMin]] >= $arm_west && [um [$box xMax]] <= $arm_east } "$name inside the vertical arm"
      if { [um [$box yMin]] >= $band_north - 12.0 } {
        set lowest_above [expr { min($lowest_above, [um [$box yMin]]) }]
      } else {
        set highest_below [expr { max($highest_below, [um [$box yMax]]) }]
      }
      set back [expr { [pin_edge $inst] eq "east" ? [um [$box xMin]] - $arm_west : $arm_east - [um [$box xMax]] }]
      check { $back >= 8.0 } [format "%s back channel %.2f um (at least 8)" $name $back]
    }
    check { $lowest_above - $highest_below >= 20.0 } \
      [format "crossing band %.2f um free of SRAM (at least 20)" [expr { $lowest_above - $highest_below }]]
  } else {
    check 0 "four engines placed ([dict size $rows] found)"
  }
}

# PINS
set planned_pins [dict create]
foreach entry [dict get $target pins] {
  lassign $entry patterns side
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if { ![scan_matches [$bterm getName] $patterns] } {
      continue
    }
    dict set planned_pins [$bterm getName] 1
    incr count
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set edge [side_of $box $die]
      if { $edge ne $side } {
        lappend misplaced "[$bterm getName] ($edge)"
        continue
      }
      set along [um [expr { $side in {east west} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2 }]]
      foreach stretch [dict get $target keep_off] {
        lassign $stretch keep_side low high
        if { $keep_side eq $side && $along > $low && $along < $high } {
          lappend misplaced "[$bterm getName] (faces an SRAM at [format %.2f $along] um)"
        }
      }
    }
  }
  check { $count > 0 && [llength $misplaced] == 0 } \
    "$count pins of {$patterns} on the $side edge[expr { [llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : "" }]"
}
set unplanned {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $planned_pins [$bterm getName]] } {
    lappend unplanned [$bterm getName]
  }
}
check { [llength $unplanned] == 0 } "every signal pin in the pin plan [lrange $unplanned 0 4]"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
if { $design eq "cabac_row" } {
  check { [llength $supply_layers] > 0 && [lsort -unique $supply_layers] eq "M5" } \
    "supply pins on M5 straps ([lsort -unique $supply_layers])"
}

# SCAN CHAINS
# The flow's chain settings match the plan, and each chain is traced from its
# scan_in port through SI and QN to its scan_out port.
set planned_chains {}
foreach entry $::scan_chains {
  lappend planned_chains [list [lindex $entry 0] [lindex $entry 2]]
}
check { $planned_chains eq [dict get $target chains] } "flow chain settings $planned_chains (planned [dict get $target chains])"
# Whether a buffer leads, through buffers only, to an SI pin or to the
# chain's scan_out port.
proc reaches_scan { inst bit depth } {
  set output [scan_output $inst]
  if { $depth == 0 || $output eq "NULL" || [$output getNet] eq "NULL" } {
    return 0
  }
  set net [$output getNet]
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq "scan_out\[$bit\]" } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] eq "SI" } {
      return 1
    }
    if { ![scan_is_scan_flop $load] && [llength [scan_input_iterms $load]] == 1
        && [reaches_scan $load $bit [expr { $depth - 1 }]] } {
      return 1
    }
  }
  return 0
}

set chained [dict create]
foreach entry $::scan_chains {
  lassign $entry clock first count
  for { set bit $first } { $bit < $first + $count } { incr bit } {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      check 0 "chain $bit has a scan_in port"
      continue
    }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set last NULL
    set ended 0
    for { set step 0 } { $step < 200000 } { incr step } {
      foreach other [$net getBTerms] {
        if { [$other getName] eq "scan_out\[$bit\]" } {
          set ended 1
        }
      }
      set next NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
          set next [$iterm getInst]
        }
      }
      # Port and repair buffers stand between chain members and the ports.
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { $next eq "NULL" && [$iterm isInputSignal] && ![scan_is_scan_flop $inst]
            && [llength [scan_input_iterms $inst]] == 1 && [reaches_scan $inst $bit 6] } {
          set next $inst
        }
      }
      if { $ended || $next eq "NULL" } {
        break
      }
      if { [scan_is_scan_flop $next] } {
        incr length
        dict set chained [$next getName] 1
        set root [scan_clock_root [$next findITerm CLK]]
        if { $root ni $clocks } {
          lappend clocks $root
        }
        set last $next
        set net [[$next findITerm QN] getNet]
      } else {
        set net [[scan_output $next] getNet]
      }
    }
    set sync_end [expr { $last ne "NULL" && [scan_matches [$last getName] $::scan_sync_patterns] }]
    check { $ended && $length > 0 && $clocks eq [list $clock] && !$sync_end } \
      "chain $bit: $length flops on [join $clocks ,] (planned $clock)[expr { $ended ? "" : ", does not reach scan_out" }][expr { $sync_end ? ", ends on a synchronizer" : "" }]"
  }
}
set loose 0
set plain 0
foreach inst [$block getInsts] {
  if { [scan_is_scan_flop $inst] && ![dict exists $chained [$inst getName]] } {
    incr loose
  }
  if { [string match DFFHQN* [[$inst getMaster] getName]] } {
    incr plain
  }
}
check { $loose == 0 } "every scan flop on a chain ($loose left out)"
check { $plain == 0 } "no unscanned DFFHQN flop ($plain found)"

if { $failures } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
