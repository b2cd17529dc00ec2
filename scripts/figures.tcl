set engines {u_row0 u_row1 u_row2 u_row3}
set slvt_limit 0.35
set failures 0

proc fail { message } {
  puts "figures: FAIL $message"
  exit 1
}

proc um2 { block width height } {
  set scale [$block getDbUnitsPerMicron]
  return [expr { double($width) * $height / $scale / $scale }]
}

# CELLS BY LEVEL
# Standard cells are every CORE class but SPACER (fill and decap, which the
# kit also gives in SLVT) and WELLTAP. Both are counted apart and left out
# of the share, as are the macros.
set figures [dict create]
foreach { design variable } { cabac_row FIGURES_ROW_DB cabac_array FIGURES_TOP_DB } {
  set path $::env($variable)
  if { ![file isfile $path] } {
    fail "$design database $path is missing"
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] } {
    fail "$path: $message"
  }
  set block [[$db getChip] getBlock]
  if { [$block getName] ne $design } {
    fail "$path holds [$block getName], not $design"
  }
  set cells 0
  set slvt 0
  set spacers 0
  set taps 0
  set macros 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [um2 $block [$master getWidth] [$master getHeight]]
    if { [$master isBlock] } {
      incr macros
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    if { $type eq "CORE_SPACER" } {
      incr spacers
      continue
    }
    if { $type eq "CORE_WELLTAP" } {
      incr taps
      set cell_area [expr { $cell_area + $area }]
      continue
    }
    if { ![string match CORE* $type] } {
      fail "[$inst getName] is a [$master getName] of class $type"
    }
    if { ![regexp {_ASAP7_75t_(R|SL|L|SRAM)$} [$master getName] -> vt] } {
      fail "[$inst getName] is a [$master getName], of no known threshold"
    }
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { $vt eq "SL" } {
      incr slvt
    }
  }
  if { $cells == 0 } {
    fail "$path has no standard cells"
  }
  set core [$block getCoreArea]
  set core_area [um2 $block [$core dx] [$core dy]]
  set utilization [expr { ($cell_area + $macro_area) / $core_area }]
  dict set figures $design [dict create cells $cells slvt $slvt spacers $spacers taps $taps macros $macros \
    utilization $utilization density [expr { $cell_area / ($core_area - $macro_area) }]]
  odb::dbDatabase_destroy $db
}

puts "CELLS AND SLVT SHARE ($::env(FLAT_STAGE))"
puts [format "%-12s %8s %7s %7s %8s %6s %7s %12s %10s" level cells SLVT share "fill+decap" taps macros utilization density]
foreach design {cabac_row cabac_array} {
  dict with figures $design {
    set share [expr { double($slvt) / $cells }]
    puts [format "%-12s %8d %7d %6.1f%% %8d %6d %7d %11.1f%% %9.1f%%" $design $cells $slvt [expr { 100 * $share }] \
      $spacers $taps $macros [expr { 100 * $utilization }] [expr { 100 * $density }]]
    if { $share > $slvt_limit } {
      puts [format "FAIL %s SLVT share %.1f%% (at most %.0f%%)" $design [expr { 100 * $share }] [expr { 100 * $slvt_limit }]]
      incr failures
    }
  }
}
set row [dict get $figures cabac_row]
set top [dict get $figures cabac_array]
set array_cells [expr { [dict get $top cells] + [llength $engines] * [dict get $row cells] }]
set array_slvt [expr { [dict get $top slvt] + [llength $engines] * [dict get $row slvt] }]
puts [format "%-12s %8d %7d %6.1f%%" array $array_cells $array_slvt [expr { 100.0 * $array_slvt / $array_cells }]]
puts "share: SLVT over standard cells, with fill, decap, taps and macros left out"
puts "utilization: cells, taps and macros over the core; density: cells and taps over the core left by the macros"

# CLOCK ACROSS LEVELS
# From the flat timing run of the same stage.
set path $::env(FIGURES_FLAT)
if { ![file isfile $path] } {
  fail "flat timing figures $path are missing"
}
set flat [dict create]
set stream [open $path]
while { [gets $stream line] >= 0 } {
  if { ![regexp {^(\S+) (\S+)$} $line -> key value] } {
    fail "$path: unparsed line '$line'"
  }
  dict set flat $key $value
}
close $stream
proc flat { key } {
  if { ![dict exists $::flat $key] } {
    fail "$::env(FIGURES_FLAT) has no $key"
  }
  set value [dict get $::flat $key]
  if { $key ni {stage corner} && ![string is double -strict $value] } {
    fail "$::env(FIGURES_FLAT): $key is '$value'"
  }
  return $value
}
if { [flat stage] ne $::env(FLAT_STAGE) } {
  fail "$path is from stage [flat stage], not $::env(FLAT_STAGE)"
}
puts ""
puts "CORE_CLK ACROSS LEVELS ([flat stage], [flat corner] corner, late arrival, ps)"
puts [format "%-8s %14s %12s %12s %12s %12s" level "mean latency" "to the top" "port skew" "port spread" "ports inside"]
puts [format "%-8s %14s" top [flat latency_mean_ps.top]]
foreach engine $engines {
  puts [format "%-8s %14s %12.1f %12s %12s %12s" $engine [flat latency_mean_ps.$engine] \
    [expr { [flat latency_mean_ps.$engine] - [flat latency_mean_ps.top] }] \
    [flat port_skew_ps.$engine] [flat port_spread_ps.$engine] [flat port_latency_mean_ps.$engine.inside]]
}
puts "to the top: engine mean less top mean; port skew: mean at the engine's port registers less mean at the registers across its ports"

if { $failures } {
  puts "figures: $failures failed"
  exit 1
}
puts "figures: all passed"
