# SRAM CLOCK PINS
# The tree builder puts every macro clock pin on a macro tree of its own,
# which clocks the SRAMs well ahead of the registers that talk to them. The
# pins are taken off their nets before the tree is built and hung on the
# nearest leaf of their own branch afterwards.

proc sram_clock_pins { block } {
  set pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || ![$iterm isInputSignal] } {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if { $pin ne "" && [get_property $pin is_register_clock] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc detach_sram_clocks { block } {
  set ::sram_clock_nets {}
  foreach iterm [sram_clock_pins $block] {
    set net [$iterm getNet]
    lappend ::sram_clock_nets [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
    utl::info FLW 930 "[[$iterm getInst] getName] clock pin taken off [$net getName] for the tree."
  }
}

# Nets below a net through buffers and inverters only, the net itself
# included. Clock gates start a branch of their own and are not followed.
proc buffered_nets { net } {
  set nets [list $net]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![regexp {^(BUF|INV|CKINV|CLKBUF)} [$master getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc register_clock_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" } {
      set master [[$iterm getInst] getMaster]
      if { ![string match ICG* [$master getName]] } {
        incr count
      }
    }
  }
  return $count
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc attach_sram_clocks { block } {
  foreach entry $::sram_clock_nets {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $net_name]
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set best NULL
    set best_distance 0
    foreach net [buffered_nets $root] {
      if { [register_clock_loads $net] == 0 } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      lassign [centre [[$driver getInst] getBBox]] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best == "NULL" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best == "NULL" } {
      utl::error FLW 931 "No register leaf of $net_name found for $inst_name/$pin_name."
    }
    $iterm connect $best
    utl::info FLW 932 [format "%s/%s hung on %s, driver %.1f um away." $inst_name $pin_name \
      [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}
