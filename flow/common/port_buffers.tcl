proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

set block [ord::get_db_block]

# PORT BUFFERS
# Scan ports are tied off until the chains are stitched after placement, so
# the flow's port buffering passes them by. A port that reaches a register
# or logic directly gets its buffer here.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]] } {
    continue
  }
  if { [llength $iterms] == 0 } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  if { [$bterm getIoType] eq "INPUT" } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location $location -buffer_name port_buffer_$port_buffers
  } else {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [is_buffer [$driver getInst]] } {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $name] \
      -location $location -buffer_name port_buffer_$port_buffers
  }
  utl::info FLW 994 "Port buffer on $name."
  incr port_buffers
}

# SLOW CLOCK PINS
# A leaf buffer that the tree builder placed 22 um from three of its
# registers gave their clock pins 80 ps of slew at the typical corner, over
# the 60 ps limit, and 89 ps at the slow one (run row-signoff-3). Register
# clock pins over the bar at the slow corner get a buffer of their own
# beside them. The bar is 70 ps before the global route. There a bar of
# 60 ps buffered 21 pins on three leaf nets, and hold repair then stopped
# on a scan input behind one of them (RSZ-0064) with a single buffer in
# (run row-route-18). The routed repair sets 60 ps, because the flow's
# extraction reads those three pins at 61.3 ps slow where sign-off read
# 70.8 slow and 63.5 typical on the same route (runs row-route-17 and
# row-signoff-6). They hang on 22 um of M2 and M3.
if { ![info exists clock_pin_bar] } {
  set clock_pin_bar 70.0
}
set slow_clock_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if { ![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { $slew > $clock_pin_bar } {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend slow_clock_pins $net $pin
    utl::info FLW 995 [format "%s: clock slew %.1f ps on %s." [get_full_name $pin] $slew $net]
  }
}
set clock_buffers 0
dict for { net pins } $slow_clock_pins {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + [ord::dbu_to_microns $x] / [llength $pins] }]
    set sum_y [expr { $sum_y + [ord::dbu_to_microns $y] / [llength $pins] }]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location [list $sum_x $sum_y] \
    -buffer_name clock_pin_buffer_$clock_buffers -net_name clock_pin_net_$clock_buffers
  incr clock_buffers
}
set buffered_clock_pins [concat {*}[dict values $slow_clock_pins]]
utl::info FLW 996 "$port_buffers port buffers, $clock_buffers clock pin buffers."

