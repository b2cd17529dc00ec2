source $::env(BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# SIZE
# The core is sized so that the synthesized cell area plus the three SRAMs is
# 54% of it. Synthesis with PCM and the reworked residual decoder gave about
# 5,600 um2 of cells, with 1,755.6 um2 of SRAM (2 x 702.24 + 351.12), which
# makes about 13,620 um2 of core. The width is fixed at 100 um by the top
# (256 um die less the 56 um vertical arm, over two engines), so the core is
# 99.792 um by 507 rows (136.89 um), and the die 100.008 by 137.448 um. The
# row count keeps the die height half a track pitch off the 0.048 um grid.
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set sram_area [expr { $sram_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set utilization [expr { ($cell_area + $sram_area) / $core_area }]
utl::info FLW 920 [format "Engine %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%." \
  $width $height $cell_area $sram_area [expr { 100 * $utilization }]]

# SRAMS
# All three stand on the outer edges (north and west in this orientation),
# mirrored so that their pins face east into the logic. The substream buffer
# takes the north-west corner and the above-row buffer the west edge below it.
# The syntax FIFO stands on the north edge east of the substream buffer, with
# a logic column between them, so that it sits in line with the syntax pins.
proc find_sram { block master pattern } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 921 "No $master instance matches $pattern."
}

set substream [find_sram $block fakeram_256x64 *substream*]
set fifo [find_sram $block fakeram_256x64 *syntax*]
set above [find_sram $block fakeram7_256x32 *above*]

proc sram_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [sram_size $substream] substream_width substream_height
lassign [sram_size $fifo] fifo_width fifo_height
lassign [sram_size $above] above_width above_height
set fifo_x [expr { $substream_width + $::sram_channel + $::sram_gap }]

# The SRAMs stand flush with the die, outside the core rows, at heights that
# put their M4 pins on the M4 tracks (0.048 um pitch). The engine's height is
# half a pitch off the grid so that mirrored copies stay on the top's tracks,
# so the north SRAMs stand 0.024 um below the edge.
proc on_track { position } {
  return [expr { floor($position / 0.048 + 1e-6) * 0.048 }]
}
proc place_sram { inst x y orientation } {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
set top_y [on_track [expr { $height - $substream_height }]]
place_sram $substream 0 $top_y MY
place_sram $fifo $fifo_x [on_track [expr { $height - $fifo_height }]] MY
place_sram $above 0 [expr { $top_y - $above_height }] MY

# PIN CHANNELS
# Each SRAM's pin edge keeps a channel clear of cells for its pin wires. A
# soft blockage let the placer put flops and gates across the channel's
# edge, so the channel is blocked hard and the hold buffers stand beside it.
source flow/common/channel.tcl
foreach inst [list $substream $fifo $above] {
  set box [$inst getBBox]
  block_channel $block [$box xMax] [$box yMin] \
    [expr { [$box xMax] + [ord::microns_to_dbu $::sram_channel] }] [$box yMax]
}

# PINS
# Every pin is on the two edges that face the spine: east (M4) and south
# (M5). The snapshot buses start at the inner (south-east) corner of the east
# edge, so that they enter the vertical arm straight across from the store's
# mux column or its back channel and never run along the horizontal arm. The
# south edge faces the horizontal arm in all four placements and carries the
# clock and the above-row links, also from the inner corner.
proc ports { block patterns } {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] && [lsearch $names [$bterm getName]] < 0 } {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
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
    utl::error FLW 922 "$count pins need more than the [llength $free] tracks from $start to $end."
  }
  set positions {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend positions [lindex $free [expr { int($index * double([llength $free]) / $count) }]]
  }
  return $positions
}

# Read and write data bits alternate along the snapshot span. With the read
# bus in the lower half of it, its port registers, their hold buffers and the
# restore fan-out into the context table filled the 40 um next to the corner,
# and global routing overflowed there by 1,047 tracks while the upper half,
# with the write bus, stayed below capacity (run row-route-4).
set east_corner {}
foreach name [ports $block snapshot_*] {
  if { ![string match snapshot_*_data* $name] } {
    lappend east_corner $name
  }
}
foreach read [ports $block snapshot_rd_data*] write [ports $block snapshot_wr_data*] {
  lappend east_corner $read $write
}
set east_low [ports $block {core_rst_n scan_en test_mode scan_in* scan_out*}]
set east_middle [ports $block {command_* lag_* status_*}]
set east_north [ports $block {substream_* syntax_*}]
set above [ports $block above_*]

# East edge, M4 tracks. The snapshot pins take every third track from just
# above the half-density corner up, and the rest share the edge above them in
# proportion. On every other track from the corner itself (53 um of edge),
# the port registers, their hold buffers and the context table's restore
# logic crowded into the corner and global routing overflowed by 921 there
# (run row-route-2).
set corner_start [expr { $::corner_height - 2.0 }]
set corner_end [expr { $corner_start + [llength $east_corner] * 0.144 * 1.05 }]
set low_end [expr { $corner_end + [llength $east_low] * 0.096 * 2 }]
set middle_end [expr { $low_end + ($height - 1.0 - $low_end) * [llength $east_middle] / double([llength $east_middle] + [llength $east_north]) }]
foreach { names start end } [list $east_corner $corner_start $corner_end $east_low $corner_end $low_end \
    $east_middle $low_end $middle_end $east_north $middle_end [expr { $height - 1.0 }]] {
  foreach name $names y [track_positions [llength $names] $start $end 0.012 0.048 {}] {
    place_pin -pin_name $name -layer M4 -location [list $width $y] -pin_size {0.24 0.024} -force_to_die_boundary
  }
}

# South edge, M5 tracks, clear of the M5 straps.
# pdngen centres the first strap of each pair at the core's west edge plus
# the offset; pins keep 0.1 um clear of both straps.
set straps {}
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
for { set x [expr { $core_west + $::strap_offset }] } { $x < $width } { set x [expr { $x + $::strap_pitch }] } {
  lappend straps [list [expr { $x - $::strap_width / 2 - 0.1 }] \
    [expr { $x + 1.5 * $::strap_width + $::strap_spacing + 0.1 }]]
}
# The clock pin stands at the inner corner. The above-row pins are spread
# along the edge west of the half-density corner. Packed on every other
# track next to the clock pin (10 um of edge), their wires turned west
# through the same tiles as the lowest snapshot pins' wires, and nine tenths
# of the detailed router's violations lay within 25 um of the corner (run
# row-route-6).
set clock_x [lindex [track_positions 1 [expr { $width - 1.5 }] [expr { $width - 1.0 }] 0.012 0.048 $straps] 0]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.24} -force_to_die_boundary
set above_end [expr { $width - $::corner_width - 0.5 }]
set above_start [expr { $above_end - $::above_span }]
if { $above_start < $above_width + $::sram_channel + 1.0 } {
  utl::error FLW 923 "The above-row pins reach the above-row buffer's channel."
}
foreach name $above x [track_positions [llength $above] $above_start $above_end 0.012 0.048 $straps] {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
}

# PIN CORNER
# The south pins, the snapshot pins, the clock root and the port registers
# with their hold buffers all gather at the inner corner, where global
# routing overflowed with every other tile far below capacity (47 tracks in
# row-route-1, 3,536 with the snapshot pins on the east edge). Every other
# row of the corner is cut out and blocked, so that placement there is held
# to half density. A partial blockage was honoured by global placement only:
# the detailed placer moved every cell out of it, and the 5 um bins just
# above and west of the corner filled to 92 to 105% of their area, where the
# detailed route left its violations (runs row-route-6 and row-route-12).
set core_east [[$block getCoreArea] xMax]
set corner_west [ord::microns_to_dbu [expr { $width - $::corner_width }]]
set corner_north [ord::microns_to_dbu $::corner_height]
set corner_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $corner_north && [$box xMax] > $corner_west } {
    lappend corner_rows [list [$box yMin] [$box yMax]]
  }
}
set corner_rows [lsort -integer -index 0 -unique $corner_rows]
foreach { kept blocked } $corner_rows {
  if { $blocked != "" } {
    block_channel $block $corner_west [lindex $blocked 0] $core_east [lindex $blocked 1]
  }
}
