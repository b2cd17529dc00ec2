source $::env(BLOCK_DIR)/setup.tcl
source flow/common/scan.tcl

# The flow sources this file inside a procedure, and the placement procedures
# below share these names.
global rows east_rows row_height site_width core gap depth_limit corner_west corner_top east_cursor south_cursor
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Rows are split where an SRAM stands. The east registers take the row
# segments that reach the core's east edge.
set rows {}
set east_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] $row]
  if { [$box xMax] >= [$core xMax] - [ord::microns_to_dbu 1.0] } {
    lappend east_rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]
set east_rows [lsort -integer -index 0 $east_rows]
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
    lappend east [list $y [concat [port_path_cells $bterm $flop] [list $flop]]]
  } elseif { $y <= [$die yMin] + [ord::microns_to_dbu 1.0] } {
    lappend south [list $x [concat [port_path_cells $bterm $flop] [list $flop]]]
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
# the rows above their pins, clear of the half-density corner. A buffer or
# inverter between pin and register goes with them: left to the placer, the
# inverter of the syntax FIFO's count stood 70 um from its pin, and the port
# nets crossed the FIFO, where global routing has no horizontal track
# (run row-route-7).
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

proc place_east { inst y } {
  global east_rows row_height site_width gap depth_limit east_cursor
  set width [[$inst getMaster] getWidth]
  set home [nearest_row $east_rows [expr { $y - $row_height / 2 }]]
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set index [expr { $home + $step }]
    if { $index < 0 || $index >= [llength $east_rows] } {
      continue
    }
    set row [lindex $east_rows $index 1]
    set row_box [$row getBBox]
    if { ![info exists east_cursor($index)] } {
      set east_cursor($index) [expr { [$row_box xMax] - $gap }]
    }
    set x [snap [expr { $east_cursor($index) - $width }] [$row_box xMin] $site_width]
    if { [$row_box xMax] - $x > $depth_limit } {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    set east_cursor($index) [expr { $x - $site_width }]
    return
  }
  utl::error FLW 972 "No room beside the east edge for [$inst getName]."
}

proc place_south { inst x } {
  global rows core site_width depth_limit corner_west corner_top south_cursor
  set width [[$inst getMaster] getWidth]
  set want [snap [expr { $x - $width / 2 }] [$core xMin] $site_width]
  set base [expr { $want + $width > $corner_west ? $corner_top : [$core yMin] }]
  set index -1
  foreach row_entry $rows {
    incr index
    lassign $row_entry row_y row
    set row_box [$row getBBox]
    if { $row_y < $base || [$row_box xMin] > $want || [$row_box xMax] < $want + $width } {
      continue
    }
    if { $row_y - $base > $depth_limit } {
      break
    }
    if { [info exists south_cursor($index)] && $want < $south_cursor($index) } {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $want $row_y
    set south_cursor($index) [expr { $want + $width + $site_width }]
    return
  }
  utl::error FLW 973 "No room above the south edge for [$inst getName]."
}

# The port's buffers and inverters go nearest the pin, then the register.
foreach entry [lsort -integer -index 0 $east] {
  lassign $entry y cells
  foreach inst $cells {
    place_east $inst $y
    lappend held $inst
  }
}
foreach entry [lsort -integer -index 0 $south] {
  lassign $entry x cells
  foreach inst $cells {
    place_south $inst $x
    lappend held $inst
  }
}

foreach flop $held {
  $flop setPlacementStatus FIRM
}
set ::port_registers_held $held
utl::info FLW 974 "[llength $east] east and [llength $south] south port registers held beside their pins, [llength $held] cells in all."
