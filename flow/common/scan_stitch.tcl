source $::env(BLOCK_DIR)/setup.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# FLOPS BY CLOCK
set by_clock [dict create]
foreach inst [$block getInsts] {
  if { [scan_is_scan_flop $inst] } {
    dict lappend by_clock [scan_clock_root [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $by_clock] {
  if { [lsearch -index 0 $::scan_chains $clock] < 0 } {
    utl::error FLW 911 "[llength [dict get $by_clock $clock]] scan flops on clock '$clock' have no chain."
  }
}

# The D pin that a flop's QN reaches through buffers and inverters.
proc scan_next_stage { inst } {
  set net [[$inst findITerm QN] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 4 } { incr depth } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return NULL
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if { [scan_is_scan_flop $load_inst] && [[$load getMTerm] getName] == "D" } {
      return $load_inst
    }
    set output [scan_output $load_inst]
    set net [expr { $output == "NULL" ? "NULL" : [$output getNet] }]
  }
  return NULL
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry $::scan_chains {
  lassign $entry clock first_port count
  if { ![dict exists $by_clock $clock] } {
    utl::error FLW 912 "No scan flops on clock $clock."
  }

  # UNITS
  # A synchronizer's first stage is followed at once by its second stage, so
  # that the metastable flop drives nothing else and never ends a chain.
  set flops [dict get $by_clock $clock]
  set taken [dict create]
  set units {}
  foreach inst $flops {
    if { [scan_matches [$inst getName] $::scan_sync_patterns] } {
      set second [scan_next_stage $inst]
      if { $second == "NULL" } {
        utl::error FLW 913 "No second stage found after synchronizer flop [$inst getName]."
      }
      dict set taken $second 1
      lappend units [list $inst $second]
    }
  }
  foreach inst $flops {
    if { ![dict exists $taken $inst] && ![scan_matches [$inst getName] $::scan_sync_patterns] } {
      lappend units [list $inst]
    }
  }

  # ORDER BY BRANCH AND LOCATION
  # Flops go in groups by the net that clocks them before the tree is built,
  # one for each clock gate and one for the ungated flops, and the flops that
  # the tree clocks early on purpose in one of their own. Each group becomes
  # a branch of the tree, so a shift path crosses between branches, whose
  # delays part at the fast corner, only where one group ends. Ordered by
  # location alone, the top's chains wandered between branches and took
  # 3,400 hold buffers on scan inputs (run top-cts-4). Groups follow in the
  # order of their centres, and within a group the flops go in bands of ten
  # rows, left to right and right to left in turn.
  set band_height [expr { 10 * $row_height }]
  set early [expr { [info exists ::scan_early_patterns] ? $::scan_early_patterns : {} }]
  set groups [dict create]
  foreach unit $units {
    set first [lindex $unit 0]
    if { [scan_matches [$first getName] $early] } {
      set group early
    } else {
      set group [[[$first findITerm CLK] getNet] getName]
    }
    dict lappend groups $group $unit
  }
  set group_keys {}
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $members {
      lassign [[lindex $unit 0] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set band [expr { int($sum_y / [llength $members] / $band_height) }]
    set along [expr { $band % 2 ? -$sum_x / [llength $members] : $sum_x / [llength $members] }]
    set depth [scan_gate_depth [[lindex $members 0 0] findITerm CLK]]
    lappend group_keys [list $depth $band $along $group]
  }
  set group_order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $group_keys]]]
  set ordered {}
  foreach key $group_order {
    set keyed {}
    foreach unit [dict get $groups [lindex $key 3]] {
      lassign [[lindex $unit 0] getLocation] x y
      set band [expr { $y / $band_height }]
      set along [expr { $band % 2 ? -$x : $x }]
      lappend keyed [list 0 $band $along $unit]
    }
    lappend ordered {*}[lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  }

  # CUT INTO CHAINS
  # Equal lengths, with no cut between the two stages of a synchronizer.
  set total [llength $flops]
  set chains {}
  set chain {}
  set index 0
  foreach item $ordered {
    set unit [lindex $item 3]
    set target [expr { ($total * ([llength $chains] + 1) + $count - 1) / $count }]
    if { [llength $chains] < $count - 1 && $index >= $target } {
      lappend chains $chain
      set chain {}
    }
    lappend chain {*}$unit
    incr index [llength $unit]
  }
  lappend chains $chain

  # STITCH
  for { set number 0 } { $number < $count } { incr number } {
    set chain [lindex $chains $number]
    set bit [expr { $first_port + $number }]

    # Port buffers from buffer_ports stay in front of the chain.
    set in_net [scan_port_net $block "scan_in\[$bit\]"]
    foreach iterm [$in_net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [llength [scan_input_iterms $inst]] == 1 } {
        set in_net [[scan_output $inst] getNet]
      }
    }

    set previous $in_net
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
      }
    }

    # scan_out is tied low in the RTL: move it, or the input of its port
    # buffer, from the tie cell to the last flop.
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    set sink $bterm
    set out_net [$bterm getNet]
    if { $out_net != "NULL" } {
      set driver [scan_driver $out_net]
      if { $driver != "NULL" && [llength [scan_input_iterms [$driver getInst]]] == 1 } {
        set sink [lindex [scan_input_iterms [$driver getInst]] 0]
      }
    }
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect $previous
    if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        set driver [scan_driver $old_net]
        if { $driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }

    puts $report "chain scan_in\[$bit\] scan_out\[$bit\] clock $clock flops [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    utl::info FLW 914 "Scan chain $bit on $clock: [llength $chain] flops."
  }
}
close $report
