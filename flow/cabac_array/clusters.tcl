source $::env(BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]

# PASS-THROUGH CLUSTERS
# Stage 1 stands at the west end of the horizontal arm beside ref_in and
# stage 2 at the east end beside ref_out, placed here in rows after the taps
# and fixed. The placer leaves them alone: a two-pin net on each side gives it
# no reason to keep either stage at its end of the arm, and its fences
# diverged with the engines in the design.
set spine_south [ord::dbu_to_microns [[[$block findInst u_row3] getBBox] yMax]]
set spine_north [ord::dbu_to_microns [[[$block findInst u_row0] getBBox] yMin]]

# Bits go up the rows in the order of their pins, which are sorted by name
# along the die edges. Synthesis names the second stage after the outputs it
# drives, so stage 2 is every pass-through flop that is not in stage 1.
set stages [dict create stage1 {} stage2 {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match u_passthrough.* $name] && [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend stages [expr { [string match u_passthrough.stage1_* $name] ? "stage1" : "stage2" }] $inst
  }
}

proc overlaps { box others } {
  foreach other $others {
    if { [lindex $box 0] < [lindex $other 2] && [lindex $box 2] > [lindex $other 0]
        && [lindex $box 1] < [lindex $other 3] && [lindex $box 3] > [lindex $other 1] } {
      return 1
    }
  }
  return 0
}

# Detailed placement pads every cell by a site on each side, fixed ones too,
# so the flops keep two sites apart and off the taps.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding [expr { 2 * $site_width }]
foreach { stage start end } [list stage1 0.5 $::cluster_length stage2 [expr { $width - $::cluster_length }] [expr { $width - 0.5 }]] {
  set low [ord::microns_to_dbu $start]
  set high [ord::microns_to_dbu $end]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] > $low && [$box xMin] < $high } {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [ord::dbu_to_microns [$box yMin]] >= $spine_south + 1.0 && [ord::dbu_to_microns [$box yMax]] <= $spine_north - 1.0 } {
      lappend rows [list [$box yMin] $row]
    }
  }
  set named {}
  foreach inst [dict get $stages $stage] {
    lappend named [list [$inst getName] $inst]
  }
  set flops {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend flops [lindex $pair 1]
  }
  set index 0
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry y row
    set x [expr { max($low, [[$row getBBox] xMin]) }]
    set x [expr { $x + ($site_width - ($x - [[$row getBBox] xMin]) % $site_width) % $site_width }]
    while { $index < [llength $flops] } {
      set inst [lindex $flops $index]
      set master [$inst getMaster]
      set box [list $x $y [expr { $x + [$master getWidth] }] [expr { $y + [$master getHeight] }]]
      set padded [list [expr { $x - $padding }] $y [expr { [lindex $box 2] + $padding }] [lindex $box 3]]
      if { [lindex $box 2] > $high } {
        break
      }
      if { [overlaps $padded $taken] } {
        set x [expr { $x + $site_width }]
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend taken $box
      set x [expr { [lindex $box 2] + $padding }]
      incr index
    }
  }
  if { $index < [llength $flops] } {
    utl::error FLW 937 "Pass-through $stage: only $index of [llength $flops] flops fit between x $start and $end um."
  }
  utl::info FLW 938 "Pass-through $stage: [llength $flops] flops fixed between x $start and $end um."
}
