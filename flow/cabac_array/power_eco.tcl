source $::env(SCRIPTS_DIR)/load.tcl
load_design ../slew_eco/6_final.odb ../slew_eco/6_final.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# ROUTED POWER GRID ECO
# The floorplan's mesh has one M8 and one M9 strap of each rail every 25 um,
# and drops onto the engines' M5 supply pins only where its M8 straps cross
# them. The static drop then misses its limit, in the M8 and M9 straps
# between the bumps and in the 0.12 um M5 pins of the engines. M8 and M9
# carry no signal, so the routed database takes more supply straps on both,
# and stacks onto the engines' pins where the new M8 straps cross them. A
# stack that would meet a routed M6 or M7 wire is left out, so that no
# signal wire moves.

proc supply_boxes { net layer } {
  set boxes {}
  foreach box [[lindex [$net getSWires] 0] getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] eq $layer } {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc block_via { name } {
  set via [[ord::get_db_block] findVia $name]
  if { $via == "NULL" } {
    utl::error FLW 980 "Routed power grid ECO: the grid has no via $name."
  }
  return $via
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set nets [list $vss $vdd]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# STRAP SIZES
# The new straps repeat the mesh's own: width, the gap between the rails'
# straps and the pitch are read from its M9 straps.
set old9 [lsort -integer -index 0 [supply_boxes $vss M9]]
set width [expr { [lindex $old9 0 2] - [lindex $old9 0 0] }]
set pitch [expr { [lindex $old9 1 0] - [lindex $old9 0 0] }]
set vdd_x [lindex [lsort -integer -index 0 [supply_boxes $vdd M9]] 0 0]
set gap [expr { $vdd_x - [lindex $old9 0 2] }]
utl::info FLW 981 [format "Mesh straps %.3f um wide, %.3f um apart, at a %.3f um pitch." \
  [expr { $width / 1000.0 }] [expr { $gap / 1000.0 }] [expr { $pitch / 1000.0 }]]

# M9 STRAPS
# A pair of straps at each quarter of the pitch between the mesh's pairs.
set new9 [dict create VSS {} VDD {}]
foreach box $old9 {
  foreach quarter {1 2 3} {
    set x [expr { [lindex $box 0] + $quarter * $pitch / 4 }]
    if { $x + 2 * $width + $gap <= [$die xMax] } {
      dict lappend new9 VSS [list $x [$die yMin] [expr { $x + $width }] [$die yMax]]
      dict lappend new9 VDD [list [expr { $x + $width + $gap }] [$die yMin] [expr { $x + 2 * $width + $gap }] [$die yMax]]
    }
  }
}

# M8 STRAPS
# One pair every pitch with the ground strap's top edge on the middle of the
# lower engines, which also crosses the middle of the upper ones, since the
# analysis feeds an engine's pin at its middle. Every other free place on M8
# then takes a strap, the rails in turn, a gap from any other M8 shape.
set taken {}
foreach net $nets {
  foreach box [supply_boxes $net M8] {
    lappend taken [list [lindex $box 1] [lindex $box 3]]
  }
}
proc free_on_m8 { low high } {
  foreach span $::taken {
    if { $low < [lindex $span 1] + $::gap && $high > [lindex $span 0] - $::gap } {
      return 0
    }
  }
  return 1
}

set middles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "cabac_row" } {
    set box [$inst getBBox]
    lappend middles [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}
set anchor [tcl::mathfunc::min {*}$middles]
set new8 [dict create VSS {} VDD {}]
for { set top [expr { $anchor - ($anchor / $pitch) * $pitch }] } { $top + $width + $gap + $width <= [$die yMax] } \
  { incr top $pitch } {
  set vss_low [expr { $top - $width }]
  set vdd_low [expr { $top + $gap }]
  set vdd_high [expr { $vdd_low + $width }]
  if { $vss_low >= [$die yMin] && [free_on_m8 $vss_low $vdd_high] } {
    dict lappend new8 VSS [list [$die xMin] $vss_low [$die xMax] $top]
    dict lappend new8 VDD [list [$die xMin] $vdd_low [$die xMax] $vdd_high]
    lappend taken [list $vss_low $vdd_high]
  }
}

set step [expr { [$m8 getPitch] }]
set rail 0
for { set low [$die yMin] } { $low + $width <= [$die yMax] } { incr low $step } {
  if { [free_on_m8 $low [expr { $low + $width }]] } {
    dict lappend new8 [lindex {VSS VDD} $rail] [list [$die xMin] $low [$die xMax] [expr { $low + $width }]]
    lappend taken [list $low [expr { $low + $width }]]
    set rail [expr { 1 - $rail }]
  }
}

foreach net $nets {
  set wire [lindex [$net getSWires] 0]
  foreach box [dict get $new9 [$net getName]] {
    odb::dbSBox_create $wire $m9 {*}$box STRIPE
  }
  foreach box [dict get $new8 [$net getName]] {
    odb::dbSBox_create $wire $m8 {*}$box STRIPE
  }
  utl::info FLW 982 "[$net getName]: [llength [dict get $new8 [$net getName]]] M8 and\
    [llength [dict get $new9 [$net getName]]] M9 straps added."
}

# VIAS
# V8 arrays where a rail's M8 and M9 straps cross and one of them is new,
# and V7 arrays onto the spine's M7 straps under each new M8 strap.
set via89 [block_via via8_9_1600_1600_14_14_114_114]
set via78 [block_via via7_8_544_1600_21_7_78_78]
foreach net $nets {
  set name [$net getName]
  set wire [lindex [$net getSWires] 0]
  set all8 [supply_boxes $net M8]
  set all9 [supply_boxes $net M9]
  set count 0
  foreach b8 $all8 {
    lassign $b8 ax0 ay0 ax1 ay1
    if { $ay1 - $ay0 != $width } {
      continue
    }
    set fresh8 [expr { [lsearch -exact [dict get $new8 $name] $b8] >= 0 }]
    foreach b9 $all9 {
      lassign $b9 bx0 by0 bx1 by1
      if { $bx1 - $bx0 != $width || $bx0 < $ax0 || $bx1 > $ax1 || $ay0 < $by0 || $ay1 > $by1 } {
        continue
      }
      if { !$fresh8 && [lsearch -exact [dict get $new9 $name] $b9] < 0 } {
        continue
      }
      odb::dbSBox_create $wire $via89 [expr { ($bx0 + $bx1) / 2 }] [expr { ($ay0 + $ay1) / 2 }] STRIPE
      incr count
    }
  }
  set m7_count 0
  foreach b8 [dict get $new8 $name] {
    lassign $b8 ax0 ay0 ax1 ay1
    foreach b7 [supply_boxes $net M7] {
      lassign $b7 bx0 by0 bx1 by1
      if { $bx1 - $bx0 == 544 && $by0 <= $ay0 && $by1 >= $ay1 } {
        odb::dbSBox_create $wire $via78 [expr { ($bx0 + $bx1) / 2 }] [expr { ($ay0 + $ay1) / 2 }] STRIPE
        incr m7_count
      }
    }
  }
  utl::info FLW 983 "$name: $count V8 and $m7_count V7 arrays added."
}

# ENGINE STACKS
# Each new M8 strap over an engine drops onto every supply pin of its rail,
# through the mesh's own stack of M5 to M8 vias.
set stack_vias [list [block_via VIA56_7_1_78_78] [block_via via6_7_120_1600_7_1_78_78] \
  [block_via via7_8_120_1600_7_1_78_78]]

# The two vias' M6 pads differ in width and height, and their union has
# inner corners that the deck forbids on M6 (M6.AUX.3). A patch over their
# bounding box squares it, as pdngen does for the mesh's own stacks.
set patch {}
foreach via [lrange $stack_vias 0 1] {
  foreach box [$via getBoxes] {
    if { [[$box getTechLayer] getName] eq "M6" } {
      if { $patch eq {} } {
        set patch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $patch x0 y0 x1 y1
        set patch [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
          [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
      }
    }
  }
}
set m6 [$tech findLayer M6]
set stacks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "cabac_row" } {
    continue
  }
  set box [$inst getBBox]
  set mirrored [expr { [$inst getOrient] in {MY R180} }]
  foreach net $nets {
    set wire [lindex [$net getSWires] 0]
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getSigType] ne [$net getSigType] } {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if { [[$geometry getTechLayer] getName] ne "M5" || [$geometry getDY] < [$box getDY] / 2 } {
            continue
          }
          set center [expr { ([$geometry xMin] + [$geometry xMax]) / 2 }]
          set x [expr { $mirrored ? [$box xMax] - $center : [$box xMin] + $center }]
          foreach b8 [dict get $new8 [$net getName]] {
            set y [expr { ([lindex $b8 1] + [lindex $b8 3]) / 2 }]
            if { $y - $width / 2 < [$box yMin] || $y + $width / 2 > [$box yMax] } {
              continue
            }
            set boxes {}
            foreach via $stack_vias {
              lappend boxes [odb::dbSBox_create $wire $via $x $y STRIPE]
            }
            lassign $patch px0 py0 px1 py1
            lappend boxes [odb::dbSBox_create $wire $m6 [expr { $x + $px0 }] [expr { $y + $py0 }] \
              [expr { $x + $px1 }] [expr { $y + $py1 }] DRCFILL]
            lappend stacks [list $x $y $boxes]
          }
        }
      }
    }
  }
}
utl::info FLW 984 "[llength $stacks] stacks placed onto the engines' pins."

# STACK CLEARANCE
# The router's own check runs once over each engine, and every stack within
# 0.1 um of a marker comes out again. The router keeps its first copy of the
# design within a session, so a second check here would see the removed
# stacks still in place. Sign-off's routing check reads the database afresh.
proc markers { file } {
  set found {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend found [list [expr { round($x0 * 1000) }] [expr { round($y0 * 1000) }] \
        [expr { round($x1 * 1000) }] [expr { round($y1 * 1000) }]]
    }
  }
  close $stream
  return $found
}
set hits {}
set index 0
set margin 100
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "cabac_row" } {
    continue
  }
  set box [$inst getBBox]
  set report $::env(REPORTS_DIR)/6_1_power_eco_drc_$index.rpt
  drt::check_drc -box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] -output_file $report \
    -marker_name power_eco_$index
  foreach marker [markers $report] {
    lassign $marker mx0 my0 mx1 my1
    for { set i 0 } { $i < [llength $stacks] } { incr i } {
      lassign [lindex $stacks $i] x y
      if { $mx0 <= $x + $margin + 60 && $mx1 >= $x - $margin - 60 \
        && $my0 <= $y + $margin + 800 && $my1 >= $y - $margin - 800 } {
        lappend hits $i
      }
    }
  }
  incr index
}
set hits [lsort -integer -unique $hits]
foreach i [lsort -integer -decreasing $hits] {
  foreach box [lindex $stacks $i 2] {
    odb::dbSBox_destroy $box
  }
  set stacks [lreplace $stacks $i $i]
}
utl::info FLW 985 "[llength $hits] stacks meet a marker and are taken out, [llength $stacks] kept."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../slew_eco/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
