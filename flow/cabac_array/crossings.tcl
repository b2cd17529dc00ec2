set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# BANDS ACROSS THE VERTICAL ARM
# The arm is bounded by the engines, and the bands by the two SRAMs in it:
# the staging buffer's band, the crossing band between the SRAMs, the store's
# band and the south end.
set arm_west [ord::dbu_to_microns [[[$block findInst u_row0] getBBox] xMax]]
set arm_east [ord::dbu_to_microns [[[$block findInst u_row1] getBBox] xMin]]
set south [ord::dbu_to_microns [[[$block findInst u_row3] getBBox] yMin]]
set north [ord::dbu_to_microns [[[$block findInst u_row0] getBBox] yMax]]
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram7_64x256 { set store [$inst getBBox] }
    fakeram_256x128 { set staging [$inst getBBox] }
  }
}
set store_south [ord::dbu_to_microns [$store yMin]]
set store_north [ord::dbu_to_microns [$store yMax]]
set staging_south [ord::dbu_to_microns [$staging yMin]]
set staging_north [ord::dbu_to_microns [$staging yMax]]
set bands [list \
  "north end" $staging_north $north \
  "staging buffer" $staging_south $staging_north \
  "crossing band" $store_north $staging_south \
  "snapshot store" $store_south $store_north \
  "south end" $south $store_south]

# CUT LINES
# Horizontal wires are counted where they cross three vertical lines in the
# arm: a quarter of the way in from each side and the middle.
set cuts {}
foreach share {0.25 0.5 0.75} {
  lappend cuts [ord::microns_to_dbu [expr { $arm_west + $share * ($arm_east - $arm_west) }]]
}
set layers {M2 M4 M6}

# DEMAND
# One route guide on a horizontal layer across a cut line is one wire.
array set demand {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if { $layer ni $layers } {
      continue
    }
    set box [$guide getBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach cut $cuts {
      if { [$box xMin] < $cut && [$box xMax] > $cut } {
        set key $layer,$cut,$y
        if { [info exists demand($key)] } {
          incr demand($key)
        } else {
          set demand($key) 1
        }
      }
    }
  }
}

# CAPACITY
# Tracks of each layer across a cut line, less those under supply wires or
# inside a macro's obstruction there.
proc blocked_spans { block layer x } {
  set spans {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ne $layer } {
          continue
        }
        if { [$wire xMin] <= $x && [$wire xMax] >= $x } {
          lappend spans [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] > $x || [$box xMax] < $x } {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach obstruction [$master getObstructions] {
      if { [$obstruction getTechLayer] == "NULL" || [[$obstruction getTechLayer] getName] ne $layer } {
        continue
      }
      set x1 [$obstruction xMin]
      set x2 [$obstruction xMax]
      set y1 [$obstruction yMin]
      set y2 [$obstruction yMax]
      if { $orient in {MY R180} } {
        lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2
      }
      if { $orient in {MX R180} } {
        lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
      }
      if { [$box xMin] + $x1 <= $x && [$box xMin] + $x2 >= $x } {
        lappend spans [list [expr { [$box yMin] + $y1 }] [expr { [$box yMin] + $y2 }]]
      }
    }
  }
  return $spans
}

set report [open $::env(REPORTS_DIR)/crossings.rpt w]
puts $report [format "%-16s %-6s %6s %6s %6s %8s" band layer tracks wires used worst_cut_um]
foreach layer $layers {
  set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
  foreach cut $cuts {
    set spans($cut) [blocked_spans $block $layer $cut]
  }
  foreach { name low high } $bands {
    if { $high - $low < 1.0 } {
      continue
    }
    set low [ord::microns_to_dbu $low]
    set high [ord::microns_to_dbu $high]
    set worst_used -1
    foreach cut $cuts {
      set free 0
      foreach y $tracks {
        if { $y < $low || $y >= $high } {
          continue
        }
        set clear 1
        foreach span $spans($cut) {
          if { $y >= [lindex $span 0] && $y <= [lindex $span 1] } {
            set clear 0
            break
          }
        }
        incr free $clear
      }
      set wires 0
      foreach key [array names demand $layer,$cut,*] {
        set y [lindex [split $key ,] 2]
        if { $y >= $low && $y < $high } {
          incr wires $demand($key)
        }
      }
      set used [expr { $free > 0 ? 100.0 * $wires / $free : ($wires > 0 ? 999.0 : 0.0) }]
      if { $used > $worst_used } {
        set worst_used $used
        set worst [list $free $wires [ord::dbu_to_microns $cut]]
      }
    }
    lassign $worst free wires cut
    puts $report [format "%-16s %-6s %6d %6d %5.1f%% %8.1f" $name $layer $free $wires $worst_used $cut]
  }
}
close $report
utl::info FLW 950 "Crossing bands of the vertical arm in [file tail $::env(REPORTS_DIR)]/crossings.rpt."
