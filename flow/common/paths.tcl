source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]

proc unit { name } {
  set parts [split [string map {"\\" ""} $name] .]
  if { [llength $parts] > 2 } {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc find_pin { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $name]]
  }
  return $pin
}

# Centre of a pin's instance, or of a port, in um.
proc place_of { name } {
  set pin [find_pin $name]
  if { $pin ne "" } {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_port [get_ports $name]] getBBox]
  }
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Wire and cell delay along one path from the text report. An increment on
# an input pin is the net before it.
proc split_delay { start stop } {
  sta::redirect_string_begin
  report_checks -path_delay max -from [find_pin $start] -to [find_pin $stop] -fields {input_pins} -digits 1
  set text [sta::redirect_string_end]
  set wire 0.0
  set cell 0.0
  set length 0.0
  set previous {}
  set started 0
  foreach line [split $text "\n"] {
    if { [string match "*data arrival time*" $line] } {
      break
    }
    if { ![regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> increment arrival pin] } {
      continue
    }
    if { !$started && [string match -nocase */clk $pin] } {
      set started 1
      set previous [place_of $pin]
      continue
    }
    if { !$started } {
      continue
    }
    set here [place_of $pin]
    set object [find_pin $pin]
    if { $object ne "" && [get_property $object direction] eq "input" } {
      set wire [expr { $wire + $increment }]
      set length [expr { $length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1]) }]
    } else {
      set cell [expr { $cell + $increment }]
    }
    set previous $here
  }
  return [list $wire $cell $length]
}

# WORST PATH GROUPS
# Failing endpoints grouped by the units that they join, with the worst path
# of each group: logic depth, cell and wire delay, the straight distance from
# start to end and the length along the path.
set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 0]
puts "failing endpoints: [llength $ends]"
set groups [dict create]
foreach end $ends {
  set pins [[$end path] pins]
  set start [get_full_name [lindex $pins end]]
  foreach pin [lreverse $pins] {
    set name [get_full_name $pin]
    if { [string match */CLK $name] } {
      set start $name
    }
  }
  set stop [get_full_name [lindex $pins 0]]
  set key "[unit $start] -> [unit $stop]"
  if { ![dict exists $groups $key] } {
    dict set groups $key [list [expr { [$end slack] * 1e12 }] $start $stop [expr { [llength $pins] / 2 - 2 }] 1]
  } else {
    dict set groups $key [lreplace [dict get $groups $key] 4 4 [expr { [lindex [dict get $groups $key] 4] + 1 }]]
  }
}
set shown 0
foreach { key value } [lsort -stride 2 -real -index { 1 0 } $groups] {
  lassign $value slack start stop depth count
  lassign [place_of $start] x1 y1
  lassign [place_of $stop] x2 y2
  set distance [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
  lassign [split_delay $start $stop] wire cell length
  puts [format "%8.1f ps %5d ends depth %2d cells %6.1f wires %6.1f ps  %6.1f um apart %6.1f um along  %s  %s -> %s" \
    $slack $count $depth $cell $wire $distance $length $key $start $stop]
  if { [incr shown] == $::env(PATH_GROUPS) } {
    break
  }
}

# NAMED PATHS
# Worst path through each of the given start and end patterns, failing or not.
# A path end is read before the next report, which frees it.
foreach { from to } $::env(PATH_PAIRS) {
  set starts [get_pins -quiet $from]
  set stops [get_pins -quiet $to]
  if { [llength $starts] == 0 || [llength $stops] == 0 } {
    puts "no pins: $from ([llength $starts]) or $to ([llength $stops])"
    continue
  }
  set ends [find_timing_paths -path_delay max -from $starts -to $stops -group_path_count 1]
  if { [llength $ends] == 0 } {
    puts "no path from $from to $to"
    continue
  }
  set end [lindex $ends 0]
  set pins [[$end path] pins]
  set start [get_full_name [lindex $pins end]]
  foreach pin [lreverse $pins] {
    set name [get_full_name $pin]
    if { [string match -nocase */clk $name] } {
      set start $name
    }
  }
  set stop [get_full_name [lindex $pins 0]]
  set slack [expr { [$end slack] * 1e12 }]
  set depth [expr { [llength $pins] / 2 - 2 }]
  lassign [place_of $start] x1 y1
  lassign [place_of $stop] x2 y2
  lassign [split_delay $start $stop] wire cell length
  puts [format "%8.1f ps depth %2d cells %6.1f wires %6.1f ps  %6.1f um apart %6.1f um along  %s -> %s (%.1f,%.1f) -> (%.1f,%.1f)" \
    $slack $depth $cell $wire [expr { abs($x2 - $x1) + abs($y2 - $y1) }] $length $start $stop $x1 $y1 $x2 $y2]
}
