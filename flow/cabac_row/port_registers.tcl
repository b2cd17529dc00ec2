source $::env(BLOCK_DIR)/setup.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# PORT REGISTERS
# Every port is registered inside the engine. The global placer pulled the
# snapshot write data registers towards the context table, up to 50 um from
# their pins, and the output paths then missed setup by 770 ps at sign-off
# (run row-signoff-1). Each port register is put beside its pin and held
# there through global placement, so the placer builds the logic around
# them. They are released again for legalization and repair.

source $::env(BLOCK_DIR)/port_flops.tcl

set east {}
set south {}
set unregistered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  if { [scan_matches $name $::port_register_skip] } {
    continue
  }
  if { [$bterm getIoType] == "INPUT" } {
    set flop [port_flop_input $net]
  } else {
    set flop [port_flop_output $net 0]
  }
  if { $flop == "NULL" } {
    lappend unregistered $name
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $x >= [$die xMax] - [ord::microns_to_dbu 1.0] } {
    lappend east [list $y $flop]
  } elseif { $y <= [$die yMin] + [ord::microns_to_dbu 1.0] } {
    lappend south [list $x $flop]
  } else {
    utl::error FLW 970 "Port $name is on neither the east nor the south edge."
  }
}
if { [llength $unregistered] } {
  utl::warn FLW 971 "[llength $unregistered] ports have no register of their own: [lrange $unregistered 0 9]"
}

# PLACEMENT
# East registers go into the row of their pin, filling it from the core's
# east edge inwards after a gap for the port buffer. South registers stack up
# the rows above their pins, clear of the half-density corner.
set gap [ord::microns_to_dbu $::port_register_gap]
set depth_limit [ord::microns_to_dbu $::port_register_depth]
set corner_west [expr { [$die xMax] - [ord::microns_to_dbu $::corner_width] }]
set corner_top [ord::microns_to_dbu $::corner_height]
array set east_cursor {}
array set south_cursor {}
set held {}
proc snap { value origin pitch } {
  return [expr { $origin + (($value - $origin) / $pitch) * $pitch }]
}
proc nearest_row { rows y } {
  set best 0
  set distance -1
  set index 0
  foreach entry $rows {
    set offset [expr { abs([lindex $entry 0] - $y) }]
    if { $distance < 0 || $offset < $distance } {
      set best $index
      set distance $offset
    }
    incr index
  }
  return $best
}

foreach entry [lsort -integer -index 0 $east] {
  lassign $entry y flop
  set width [[$flop getMaster] getWidth]
  set home [nearest_row $rows [expr { $y - $row_height / 2 }]]
  set placed 0
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set index [expr { $home + $step }]
    if { $index < 0 || $index >= [llength $rows] } {
      continue
    }
    set row [lindex $rows $index 1]
    set row_box [$row getBBox]
    if { ![info exists east_cursor($index)] } {
      set east_cursor($index) [expr { [$row_box xMax] - $gap }]
    }
    set x [snap [expr { $east_cursor($index) - $width }] [$row_box xMin] $site_width]
    if { [$row_box xMax] - $x > $depth_limit } {
      continue
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$row_box yMin]
    set east_cursor($index) [expr { $x - $site_width }]
    set placed 1
    break
  }
  if { !$placed } {
    utl::error FLW 972 "No room beside the east edge for [$flop getName]."
  }
  lappend held $flop
}

foreach entry [lsort -integer -index 0 $south] {
  lassign $entry x flop
  set width [[$flop getMaster] getWidth]
  set want [snap [expr { $x - $width / 2 }] [$core xMin] $site_width]
  set base [expr { $want + $width > $corner_west ? $corner_top : [$core yMin] }]
  set placed 0
  set index -1
  foreach row_entry $rows {
    incr index
    lassign $row_entry row_y row
    if { $row_y < $base } {
      continue
    }
    if { $row_y - $base > $depth_limit } {
      break
    }
    if { [info exists south_cursor($index)] && $want < $south_cursor($index) } {
      continue
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $want $row_y
    set south_cursor($index) [expr { $want + $width + $site_width }]
    set placed 1
    break
  }
  if { !$placed } {
    utl::error FLW 973 "No room above the south edge for [$flop getName]."
  }
  lappend held $flop
}

foreach flop $held {
  $flop setPlacementStatus FIRM
}
set ::port_registers_held $held
utl::info FLW 974 "[llength $east] east and [llength $south] south port registers held beside their pins."
