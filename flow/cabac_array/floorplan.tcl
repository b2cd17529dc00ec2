source $::env(BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

proc find_inst { block master pattern } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 931 "No $master instance matches $pattern."
}

proc master_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_fixed { inst x y orientation } {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Largest multiple of the M4 and M5 track pitch (0.048 um) at or below a
# position. Engine and SRAM origins sit on it so that their pins land on the
# top's tracks in every orientation.
proc on_track { position } {
  return [expr { floor($position / 0.048 + 1e-6) * 0.048 }]
}

# ENGINES
# The four engines go round the cross clockwise from the north-west, flush
# with the west and east die edges. Across the die: two engines of 100.008 um
# and the vertical arm of 72.024 um (272.04 um). The arm was 56 um at first,
# sized for about 12,000 top cells; the top's own 43,000 cells filled three
# quarters of its free rows and the repair after the clock tree found no room
# (run top-cts-2). Up the die: two engines of
# 137.448 um, the horizontal arm of 11.976 um and two die-edge channels of
# 3.984 um (294.84 um).
set row0 [find_inst $block cabac_row u_row0]
set row1 [find_inst $block cabac_row u_row1]
set row2 [find_inst $block cabac_row u_row2]
set row3 [find_inst $block cabac_row u_row3]
lassign [master_size $row0] row_width row_height
set east_x [on_track [expr { $width - $row_width }]]
set south_y $::edge_channel
set north_y [expr { $south_y + $row_height + $::horizontal_arm }]
place_fixed $row0 0 $north_y R0
place_fixed $row1 $east_x $north_y MY
place_fixed $row2 $east_x $south_y R180
place_fixed $row3 0 $south_y MX

set slack_x [expr { $width - $east_x - $row_width }]
set slack_y [expr { $height - $north_y - $row_height - $::edge_channel }]
if { abs($slack_x) > 0.05 || abs($slack_y) > 0.05 } {
  utl::error FLW 936 [format "Die %.3f x %.3f um does not fit engines of %.3f x %.3f um and the arms." \
    $width $height $row_width $row_height]
}

set arm_west $row_width
set arm_east $east_x
set spine_south [expr { $south_y + $row_height }]
set spine_north $north_y
utl::info FLW 930 [format "Vertical arm %.3f to %.3f um, horizontal arm %.3f to %.3f um." \
  $arm_west $arm_east $spine_south $spine_north]

# SRAMS IN THE VERTICAL ARM
# Both keep their pins (west edge in R0) towards the west engines' side,
# where their logic columns stand, and a routing channel on their backs
# towards the east engines. The snapshot store sits just south of the cross
# behind its 13 um mux column. The staging buffer sits in the north half
# under the AXI pins, level with the north engines' top edge, so that the
# band between the two SRAMs (at least 20 um) holds the horizontal arm.
set store [find_inst $block fakeram7_64x256 *snapshot*]
set staging [find_inst $block fakeram_256x128 *staging*]
lassign [master_size $store] store_width store_height
lassign [master_size $staging] staging_width staging_height

set store_x [expr { $arm_west + $::mux_column }]
set store_y [on_track [expr { $spine_south - $::store_drop - $store_height }]]
place_fixed $store $store_x $store_y R0

set staging_x [expr { $arm_east - $::back_channel - $staging_width }]
set staging_y [on_track [expr { $north_y + $row_height - $staging_height }]]
place_fixed $staging $staging_x $staging_y R0

set band [expr { $staging_y - ($store_y + $store_height) }]
set store_back [expr { $arm_east - $store_x - $store_width }]
utl::info FLW 932 [format "Crossing band %.2f um, store back channel %.2f um, staging back channel %.2f um." \
  $band $store_back $::back_channel]
if { $band < $::crossing_band || $store_back < 8.0 } {
  utl::error FLW 933 "The vertical arm is too narrow or too short for its SRAMs."
}

# SRAM pin channels are blocked hard. Soft blockages kept out neither global
# placement nor legalization, and each channel took about 140 cells, flops
# and the gates that drive the SRAM pins. The hold buffers stand just outside.
source flow/common/channel.tcl
foreach inst [list $store $staging] {
  set box [$inst getBBox]
  block_channel $block [expr { [$box xMin] - [ord::microns_to_dbu $::sram_channel] }] [$box yMin] \
    [$box xMin] [$box yMax]
}

# PLAIN CHANNELS
# The die-edge channels and the horizontal arm outside the spine are left to
# routing and repair buffers, except for the two pass-through clusters at the
# ends of the horizontal arm.
proc soft_blockage { block x1 y1 x2 y2 } {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
}
set north_top [expr { $north_y + $row_height }]
soft_blockage $block 0 $north_top $arm_west $height
soft_blockage $block $arm_east $north_top $width $height
soft_blockage $block 0 0 $arm_west $south_y
soft_blockage $block $arm_east 0 $width $south_y
soft_blockage $block $::cluster_length $spine_south $arm_west $spine_north
soft_blockage $block $arm_east $spine_south [expr { $width - $::cluster_length }] $spine_north

# PINS
# AXI, AHB, clocks, reset and scan on the north edge over the vertical arm,
# with core_clk near the middle; ref_in on the west edge and ref_out on the
# east edge, both on M6 and centred on the horizontal arm, where the
# pass-through clusters stand.
proc ports { block patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] && [lsearch $names [$bterm getName]] < 0 } {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Positions on a track grid, evenly spread from start to end and clear of the
# given blocked intervals.
proc track_positions { count start end offset pitch blocked } {
  set free {}
  set first [expr { int(ceil(($start - $offset) / $pitch)) }]
  set last [expr { int(floor(($end - $offset) / $pitch)) }]
  for { set track $first } { $track <= $last } { incr track } {
    set position [expr { $offset + $track * $pitch }]
    set clear 1
    foreach interval $blocked {
      if { $position > [lindex $interval 0] && $position < [lindex $interval 1] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend free $position
    }
  }
  if { [llength $free] < $count } {
    utl::error FLW 935 "$count pins need more than the [llength $free] tracks from $start to $end."
  }
  set positions {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend positions [lindex $free [expr { int($index * double([llength $free]) / $count) }]]
  }
  return $positions
}

set north [ports $block {axi_rd_* ahb_* core_clk fabric_clk core_rst_n scan_en test_mode scan_in* scan_out* axi_wr_*}]
# pdngen centres the first strap of each pair at the core's west edge plus
# the offset; pins keep 0.1 um clear of both straps.
set straps {}
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
for { set x [expr { $core_west + $::strap_offset }] } { $x < $width } { set x [expr { $x + $::strap_pitch }] } {
  lappend straps [list [expr { $x - $::strap_width / 2 - 0.1 }] \
    [expr { $x + 1.5 * $::strap_width + $::strap_spacing + 0.1 }]]
}
set center [expr { ($arm_west + $arm_east) / 2 }]
set span [expr { [llength $north] * 0.096 * 1.1 }]
foreach name $north x [track_positions [llength $north] [expr { $center - $span / 2 }] [expr { $center + $span / 2 }] 0.012 0.048 $straps] {
  place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size {0.024 0.24} -force_to_die_boundary
}

# The pass-through pins take every third M6 track, centred on the
# horizontal arm and reaching over the engines, whose abstracts stop at M5.
# Packed on every M4 and M6 track of the 12 um arm, they overflowed global
# routing by 483 tracks at both ends of the arm (run top-route-4). On every
# other track, over 88 um of each edge, the overflow stood in the pin
# columns at the die edges alone (565 on M6, run top-route-5). Tracks under
# the M8 straps, where the mesh drops onto the engines, and under the
# spine's M6 straps are left out. Each bus keeps its bit order up the edge.
# With 0.4 um kept clear of the M8 strap pairs, the last global-route
# overflow lay in tiles that hold the stacked vias' M6 pads, where the
# router gives M6 no capacity, on pins next to them (run top-route-6), so
# the pins now keep 1.2 um, two tiles, clear of the pairs.
set arm_center [expr { ($spine_south + $spine_north) / 2 }]
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set blocked {}
for { set y [expr { $core_south + 5.0 }] } { $y < $height } { set y [expr { $y + 25.0 }] } {
  lappend blocked [list [expr { $y - 2.0 }] [expr { $y + 4.0 }]]
}
for { set y [expr { $core_south + 1.0 }] } { $y < $height } { set y [expr { $y + 5.4 }] } {
  if { $y > $spine_south - 1.0 && $y < $spine_north + 1.0 } {
    lappend blocked [list [expr { $y - 0.4 }] [expr { $y + 1.0 }]]
  }
}
set slots {}
for { set track 0 } { 0.016 + 0.192 * $track < $height - 1.0 } { incr track } {
  set y [expr { 0.016 + 0.192 * $track }]
  set clear [expr { $y > 1.0 }]
  foreach interval $blocked {
    if { $y > [lindex $interval 0] && $y < [lindex $interval 1] } {
      set clear 0
    }
  }
  if { $clear } {
    lappend slots [list [expr { abs($y - $arm_center) }] $y M6]
  }
}
foreach { patterns x } [list ref_in_* 0 ref_out_* $width] {
  set names [ports $block $patterns]
  set chosen [lsort -real -index 1 [lrange [lsort -real -index 0 $slots] 0 [expr { [llength $names] - 1 }]]]
  if { [llength $chosen] < [llength $names] } {
    utl::error FLW 937 "[llength $names] pass-through pins need more than [llength $chosen] tracks."
  }
  foreach name $names slot $chosen {
    lassign $slot distance y layer
    set size [expr { $layer eq "M4" ? {0.24 0.024} : {0.24 0.032} }]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  }
}
