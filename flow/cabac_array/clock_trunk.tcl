source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# ENGINE REGISTER ARRIVAL
# The mean clock arrival at the engine's registers behind its clock pin, at
# each corner, as written with its timing views. The engine's port budgets
# count from it, so the top's registers are balanced to it rather than to
# the view's longest tree path.
proc view_arrival { corner } {
  set name $::env(ROW_VIEWS)/cabac_row_$corner.arrival
  if { ![file exists $name] } {
    utl::error FLW 941 "No mean register arrival for the engine at the $corner corner ($name)."
  }
  set file [open $name]
  set value [string trim [read $file]]
  close $file
  if { ![string is double -strict $value] || $value <= 0 || $value > [get_property [get_clocks core_clk] period] } {
    utl::error FLW 942 "Unusable mean register arrival '$value' in $name."
  }
  return $value
}
set ::engine_arrival [view_arrival slow]
set ::engine_arrival_fast [view_arrival fast]
utl::info FLW 943 [format "Engine registers %.1f ps behind the clock pin at the slow corner and %.1f ps at the fast one (mean)." \
  $::engine_arrival $::engine_arrival_fast]

# ENGINE TRUNK
# From the core_clk pin down the middle of the vertical arm to the cross,
# one BUFx12 about every 50 um, and a BUFx24 at the cross. It feeds one
# BUFx12 in the arm beside each engine's clock pin. With the BUFx24 driving
# the four pins (23 fF each) over 40 um of wire apiece, their slew was
# 202 ps at the slow corner.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_y [ord::dbu_to_microns [$port_box yMin]]
set nw [[$block findInst u_row0] getBBox]
set ne [[$block findInst u_row1] getBBox]
set sw [[$block findInst u_row3] getBBox]
set arm_west [ord::dbu_to_microns [$nw xMax]]
set arm_east [ord::dbu_to_microns [$ne xMin]]
set arm_x [expr { ($arm_west + $arm_east) / 2 }]
set cross_y [expr { ([ord::dbu_to_microns [$sw yMax]] + [ord::dbu_to_microns [$nw yMin]]) / 2 }]

proc add_buffer { master_name name input output x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set stages [expr { max(1, int(ceil(($port_y - $cross_y) / 50.0)) - 1) }]
set input $port_net
set ::trunk_head ""
for { set stage 0 } { $stage < $stages } { incr stage } {
  set y [expr { $port_y - 2.0 - $stage * ($port_y - $cross_y) / ($stages + 1) }]
  set net [clock_net engine_trunk_$stage]
  set inst [add_buffer BUFx12_ASAP7_75t_R engine_trunk_buffer_$stage $input $net $arm_x $y]
  if { $::trunk_head eq "" } {
    set ::trunk_head [$inst findITerm A]
  }
  set input $net
}
set cross_net [clock_net engine_core_clk]
add_buffer BUFx24_ASAP7_75t_R engine_clock_driver $input $cross_net [expr { $arm_x - 1.0 }] $cross_y
foreach entry $::engine_clocks {
  set engine [lindex $entry 0]
  set pin [$engine findITerm core_clk]
  set box [$pin getBBox]
  set pin_x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set pin_y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set x [expr { min(max($pin_x, $arm_west + 1.0), $arm_east - 2.0) }]
  set y [expr { $pin_y < $cross_y ? $pin_y + 1.0 : $pin_y - 1.5 }]
  set net [clock_net [$engine getName]_core_clk]
  add_buffer BUFx12_ASAP7_75t_R [$engine getName]_clock_driver $cross_net $net $x $y
  $pin connect $net
}
utl::info FLW 948 [format "Engine trunk of %d BUFx12 from %.1f um down to the cross at %.1f um." \
  $stages $port_y $cross_y]

# BALANCE
# The top's registers must stand where an engine's do: its clock pin plus
# the engine's mean register arrival. The difference becomes a chain of
# BUFx2 at the root of the top's own tree, measured at the slow corner.
# The engine pins are read off the capture clock path of a report, again
# after every round of the chain. The clock port's driving cell shares the
# port net between the trunk and the top's tree, so the trunk became 53 ps
# faster once the chain had taken the tree's root off that net, and a chain
# sized on the first read left the top's registers 56 ps late (run top-cts-4).
proc engine_pin_arrival { name corner } {
  sta::redirect_string_begin
  report_checks -path_delay max -corner $corner -to [get_pins -filter "direction == input" $name/*] \
    -format full_clock_expanded -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if { [string first "$name/core_clk " $line] >= 0 } {
      return [expr { [lindex $line 1] - [get_property [get_clocks core_clk] period] }]
    }
  }
  utl::error FLW 958 "No capture clock path into $name at the $corner corner."
}
proc engine_register_arrival { corner } {
  set sum 0.0
  foreach name {u_row0 u_row1 u_row2 u_row3} {
    set sum [expr { $sum + [engine_pin_arrival $name $corner] }]
  }
  set behind [expr { $corner eq "slow" ? $::engine_arrival : $::engine_arrival_fast }]
  return [expr { $sum / 4 + $behind }]
}
proc top_register_arrival { {corner slow} } {
  fresh_timing
  return [mean_clock_arrival core_clk $corner]
}

# Puts count BUFx2 in series between net and its loads, except keep.
proc iterm_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc delay_stages { net keep count x y } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [iterm_name $iterm] ne $keep } {
      lappend loads $iterm
    }
  }
  set input $net
  for { set stage 0 } { $stage < $count } { incr stage } {
    set index [incr ::delay_index]
    set output [clock_net clock_delay_$index]
    add_buffer BUFx2_ASAP7_75t_R clock_delay_buffer_$index $input $output \
      [expr { $x + ($index % 4) * 1.0 }] [expr { $y - ($index / 4) * 0.54 }]
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# Grows a chain behind net until lag (a command giving how many picoseconds
# the chain's side is early) is within 10 ps. The first stage drives the
# side's root over a long wire and is slower than the rest, so the chain
# grows in up to five rounds, each sized by the delay per stage of the round
# before. Returns the stages added and the lag left.
proc grow_chain { net keep lag x y } {
  set difference [{*}$lag]
  set inserted 0
  set stage_delay 0.0
  for { set round 0 } { $round < 5 && $difference > 10.0 } { incr round } {
    set count [expr { $stage_delay > 0 ? max(1, int(round($difference / $stage_delay))) : 1 }]
    delay_stages $net $keep $count $x $y
    incr inserted $count
    estimate_parasitics -placement
    set left [{*}$lag]
    utl::info FLW 956 [format "Chain round %d: %d stages added, %.1f ps to go." $round $count $left]
    set stage_delay [expr { ($difference - $left) / $count }]
    set difference $left
    if { $stage_delay <= 0.0 } {
      break
    }
  }
  return [list $inserted $difference]
}

# Clock arrivals read in a session whose clock nets were edited came out up
# to 300 ps late until the SDC was read again (run top-cts-3), so every read
# below starts from a fresh read of the SDC with the tree built.
proc fresh_timing {} {
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set ::delay_index 0
fresh_timing
set ::engine_target(slow) [engine_register_arrival slow]
set ::engine_target(fast) [engine_register_arrival fast]
set engine_arrival $::engine_target(slow)
set top_arrival [top_register_arrival]
utl::info FLW 949 [format "Before balancing: engine registers at %.1f ps, top registers at %.1f ps (mean)." \
  $engine_arrival $top_arrival]

proc top_lag {} {
  set top [top_register_arrival]
  set ::engine_target(slow) [engine_register_arrival slow]
  set engine $::engine_target(slow)
  utl::info FLW 957 [format "Engine registers at %.1f ps, top registers at %.1f ps (mean)." $engine $top]
  return [expr { $engine - $top }]
}
set trunk_head_name [iterm_name $::trunk_head]
if { $engine_arrival < $top_arrival } {
  utl::error FLW 960 "The top's registers stand after the engines' without a chain; the trunk would need one."
}
lassign [grow_chain $port_net $trunk_head_name top_lag [expr { $arm_x + 4.0 }] [expr { $port_y - 4.0 }]] \
  inserted left
utl::info FLW 950 [format "%d BUFx2 at the root of the top's tree, %.1f ps left over." $inserted $left]

set ::engine_target(fast) [engine_register_arrival fast]
foreach corner {slow fast} {
  utl::info FLW 951 [format "After balancing, %s corner: engine registers at %.1f ps, top registers at %.1f ps (mean)." \
    $corner $::engine_target($corner) [top_register_arrival $corner]]
}
