set start [clock seconds]
set engines {u_row0 u_row1 u_row2 u_row3}

proc fail { message } {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc step { name } {
  puts [format "flat_timing: %s (%d s)" $name [expr { [clock seconds] - $::start }]]
}

# Path slacks come in seconds.
proc ps { seconds } {
  return [format %.1f [expr { $seconds * 1e12 }]]
}

# Each file must be there and not empty, and a SPEF must name its design.
proc require { kind path { design "" } } {
  if { $path eq "" || ![file isfile $path] || [file size $path] == 0 } {
    fail "$kind $path is missing or empty"
  }
  if { $design eq "" } {
    return
  }
  set stream [open $path]
  set named ""
  for { set line 0 } { $line < 40 && [gets $stream text] >= 0 } { incr line } {
    if { [regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> named] } {
      break
    }
  }
  close $stream
  if { $named ne $design } {
    fail "$kind $path is for design '$named', not $design"
  }
}

# INPUTS
set corner $::env(FLAT_CORNER)
if { $corner ni {slow fast} } {
  fail "FLAT_CORNER is '$corner', not slow or fast"
}
set judged [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $judged]
set top_netlist $::env(FLAT_TOP_NETLIST)
set row_netlist $::env(FLAT_ROW_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set row_spef $::env(FLAT_ROW_SPEF)
set sdc $::env(FLAT_SDC)
set reports $::env(FLAT_REPORTS)
require "top netlist" $top_netlist
require "engine netlist" $row_netlist
require "top SPEF" $top_spef cabac_array
require "engine SPEF" $row_spef cabac_row
require "SDC" $sdc
file mkdir $reports
foreach report {annotation.rpt paths.rpt boundary.rpt figures.txt} {
  file delete -force $reports/$report
}

# LIBERTY
# The first library read sets the session's units. The fakeram views are in
# ns and pF and the kit's cells in ps and fF, and the SDC is written in ps,
# so the kit's libraries are read first and the unit is checked after.
set kit_libs {}
set macro_libs {}
foreach path $::env(FLAT_LIBS) {
  require liberty $path
  if { $path in $kit_libs || $path in $macro_libs } {
    continue
  }
  if { [string match *fakeram* [file tail $path]] } {
    lappend macro_libs $path
  } else {
    lappend kit_libs $path
  }
}
set corner_tag [dict get {slow _SS_ fast _FF_} $corner]
foreach path $kit_libs {
  if { ![string match *$corner_tag* [file tail $path]] } {
    fail "liberty $path is not of the $corner corner"
  }
}
foreach vt {RVT SLVT} {
  if { ![llength [lsearch -all -glob $kit_libs *_${vt}_*]] } {
    fail "no $vt library among the $corner libraries"
  }
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x256} {
  if { ![llength [lsearch -all -glob $macro_libs */$master.lib]] } {
    fail "no liberty for $master"
  }
}
sta::suppress_msg 1212
foreach path [concat $kit_libs $macro_libs] {
  read_liberty $path
}
if { abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15 } {
  fail "session time unit is [sta::time_ui_sta 1.0] s, not 1 ps"
}
step "[llength $kit_libs] kit and [llength $macro_libs] SRAM libraries read"

# NETLISTS
# The engine must be defined once, in its own netlist, so that the top's
# netlist cannot bring a stub of it.
set definitions 0
foreach path [list $top_netlist $row_netlist] {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set found [regexp -all -line {^\s*module\s+cabac_row\s*\(} $text]
  if { $found && $path ne $row_netlist } {
    fail "$path defines cabac_row"
  }
  incr definitions $found
}
unset text
if { $definitions != 1 } {
  fail "cabac_row is defined $definitions times in $row_netlist"
}
read_verilog $top_netlist
read_verilog $row_netlist
sta::redirect_string_begin
set linked [expr { ![catch { link_design -no_black_boxes cabac_array } result] && $result == 1 }]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if { !$linked || ![sta::network_is_linked] } {
  set unresolved [lsort -unique [regexp -all -inline {module \S+ not found for instance \S+} $link_log]]
  if { ![llength $unresolved] } {
    fail "link of cabac_array failed"
  }
  fail "link left [llength $unresolved] black boxes: [join [lrange $unresolved 0 4] {, }]"
}
set placed [lsort [lmap cell [get_cells -quiet -filter "ref_name == cabac_row" *] { get_full_name $cell }]]
if { $placed ne $engines } {
  fail "engine instances are {$placed}, not {$engines}"
}
set engine_cells {}
foreach engine $engines {
  if { ![get_property [get_cells $engine] is_hierarchical] } {
    fail "$engine is a leaf cell, not the engine's netlist"
  }
  lappend engine_cells [llength [get_cells -quiet $engine/*]]
}
if { [lindex $engine_cells 0] == 0 || [llength [lsort -unique $engine_cells]] != 1 } {
  fail "engine leaf cells differ or are zero: $engine_cells"
}
set top_cells [llength [get_cells -quiet -filter "is_hierarchical == 0" *]]
step "linked: $top_cells top cells, [lindex $engine_cells 0] in each engine"

# PARASITICS
proc read_parasitics {} {
  read_spef $::top_spef
  foreach engine $::engines {
    read_spef -path $engine $::row_spef
  }
}
read_parasitics
step "parasitics read"

# A driver with no load (an unread input port) has no net to annotate, so
# it is counted apart. Every other driver must be annotated in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unloaded 0
set missing {}
set partial {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind] } {
    set section $kind
    dict set totals $kind $count
    continue
  }
  if { [regexp {^ (\S+)$} $line -> name] } {
    if { $section eq "partially unannotated" } {
      lappend partial $name
      continue
    }
    set driver [get_ports -quiet $name]
    if { ![llength $driver] } {
      set driver [get_pins -quiet $name]
    }
    if { [llength $driver] == 1 && [llength [get_fanout -flat -from $driver -pin_levels 1]] == 1 } {
      incr unloaded
    } else {
      lappend missing $name
    }
    continue
  }
  if { $line ne "" && ![regexp {^  \S+$} $line] } {
    fail "report_parasitic_annotation line not understood: '$line'"
  }
}
if { ![info exists totals] || [dict size $totals] != 2 } {
  fail "report_parasitic_annotation not understood:\n$annotation"
}
if { [llength $missing] || [llength $partial] } {
  set stream [open $reports/annotation.rpt w]
  puts $stream $annotation
  close $stream
  fail "[llength $missing] loaded drivers unannotated and [llength $partial] partly annotated, for example\
    [lrange [concat $missing $partial] 0 4] (all in $reports/annotation.rpt)"
}
puts "parasitics: every loaded driver annotated ($unloaded drivers without a load)"

# CONSTRAINTS
set ::clock_tree_built 1
if { [catch { source $sdc } message] } {
  fail "$sdc: $message"
}
foreach clock {core_clk fabric_clk} {
  if { [sta::find_clock $clock] eq "NULL" } {
    fail "$sdc creates no $clock"
  }
}
set_propagated_clock [all_clocks]
step "constraints read"

# The SDC sets port loads, which OpenSTA folds into the parasitics only when
# they are read, so the SPEFs are read again.
read_parasitics
step "parasitics read again"


# SLACK BY PATH GROUP
set groups {}
foreach group [sta::path_group_names] {
  if { $group ne "unconstrained" } {
    lappend groups $group
  }
}
set figures [dict create stage $::env(FLAT_STAGE) corner $corner]
set worst_judged ""
puts ""
puts "SLACK BY PATH GROUP ($corner corner, ps)"
puts [format "%-14s %10s %12s %8s %10s %12s %8s" group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach group $groups {
  set row [list $group]
  foreach min_max {max min} {
    set worst [find_timing_paths -path_group [list $group] -path_delay $min_max -group_path_count 1]
    if { ![llength $worst] } {
      lappend row - - -
      continue
    }
    set slack [[lindex $worst 0] slack]
    set total 0.0
    set failing [find_timing_paths -path_group [list $group] -path_delay $min_max \
      -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
    foreach end $failing {
      set total [expr { $total + min(0.0, [$end slack]) }]
    }
    lappend row [ps $slack] [ps $total] [llength $failing]
    set name [dict get {max setup min hold} $min_max]
    set key [string map {" " _} $group]
    dict set figures ${name}_wns_ps.$key [ps $slack]
    dict set figures ${name}_tns_ps.$key [ps $total]
    if { $min_max eq $judged && ($worst_judged eq "" || $slack < $worst_judged) } {
      set worst_judged $slack
    }
  }
  puts [format "%-14s %10s %12s %8s %10s %12s %8s" {*}$row]
}
foreach group {core_clk fabric_clk} {
  foreach name {setup hold} {
    if { ![dict exists $figures ${name}_wns_ps.$group] } {
      fail "no $name path in the $group group"
    }
  }
}
sta::redirect_file_begin $reports/paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
sta::redirect_file_end
step "slack by path group"

# ENGINE BOUNDARY PATHS
# The engine's data ports only. Its clock, reset and test ports fan out to
# every register and would stand in for the boundary.
set control_ports {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
proc data_pins { engine direction } {
  set found {}
  foreach pin [get_pins -filter "direction == $direction" $engine/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set control 0
    foreach pattern $::control_ports {
      if { [string match $pattern [regsub {\[\d+\]$} $port ""]] } {
        set control 1
      }
    }
    if { !$control } {
      lappend found $pin
    }
  }
  return $found
}

proc owner { name } {
  set first [lindex [split $name /] 0]
  if { $first in $::engines } {
    return $first
  }
  return top
}

puts ""
puts "ENGINE BOUNDARY PATHS ($corner corner, worst of each, ps)"
puts [format "%-7s %-4s %9s %9s  %-50s %s" engine way setup hold startpoint endpoint]
set boundary {}
foreach engine $engines {
  foreach way {in out} {
    set pins [data_pins $engine [dict get {in input out output} $way]]
    if { ![llength $pins] } {
      fail "$engine has no data $way pins"
    }
    set row [list $engine $way]
    set ends {}
    foreach min_max {max min} {
      set worst [find_timing_paths -through $pins -path_delay $min_max -group_path_count 1]
      if { ![llength $worst] } {
        fail "no [dict get {max setup min hold} $min_max] path through the $way pins of $engine"
      }
      set end [lindex $worst 0]
      lappend row [ps [$end slack]]
      dict set figures boundary_[dict get {max setup min hold} $min_max]_ps.$engine.$way [ps [$end slack]]
      if { $min_max eq $judged } {
        set ends [list [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
      }
    }
    puts [format "%-7s %-4s %9s %9s  %-50s %s" {*}$row {*}$ends]
    lappend boundary {*}$pins
  }
}
sta::redirect_file_begin $reports/boundary.rpt
report_checks -through $boundary -path_delay $judged -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end
step "engine boundary paths"

# CLOCK INSERTION DELAY
# The late arrival of the active edge at every core_clk register and SRAM
# clock pin. The kit's flops all capture on the rising edge.
set latency [dict create]
set registers [all_registers -clock core_clk -edge_triggered -clock_pins]
set srams {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *] {
  lappend srams [get_pins [get_full_name $cell]/clk]
}
foreach pin [concat $registers $srams] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || $arrival > 1e20 } {
    fail "no clock arrival at [get_full_name $pin]"
  }
  dict set latency [get_property [$pin instance] full_name] $arrival
}
if { ![llength $registers] } {
  fail "no core_clk register found"
}
proc spread { names } {
  set values {}
  foreach name $names {
    lappend values [dict get $::latency $name]
  }
  set count [llength $values]
  if { !$count } {
    return {0 - - -}
  }
  set values [lsort -real $values]
  return [list $count [format %.1f [lindex $values 0]] \
    [format %.1f [expr { [tcl::mathop::+ {*}$values] / $count }]] [format %.1f [lindex $values end]]]
}
set members [dict create]
dict for { name arrival } $latency {
  dict lappend members [owner $name] $name
}
puts ""
puts "CORE_CLK INSERTION DELAY ($corner corner, late arrival, ps)"
puts [format "%-7s %9s %9s %9s %9s" level registers min mean max]
foreach level [concat top $engines] {
  if { ![dict exists $members $level] } {
    fail "no core_clk register in $level"
  }
  set figure [spread [dict get $members $level]]
  puts [format "%-7s %9s %9s %9s %9s" $level {*}$figure]
  dict set figures latency_mean_ps.$level [lindex $figure 2]
  dict set figures latency_min_ps.$level [lindex $figure 1]
  dict set figures latency_max_ps.$level [lindex $figure 3]
}
step "insertion delay"

# ENGINE PORT REGISTERS
# The registers and SRAMs that an engine's data ports reach through logic
# alone, inside the engine and outside it.
proc sequential { pins } {
  set names {}
  foreach pin $pins {
    set name [get_property [$pin instance] full_name]
    if { [dict exists $::latency $name] } {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}
puts ""
puts "ENGINE PORT REGISTERS ($corner corner, late arrival, ps)"
puts [format "%-7s %8s %9s %9s %9s %8s %9s %9s %9s" engine inside min mean max outside min mean max]
foreach engine $engines {
  set inputs [data_pins $engine input]
  set outputs [data_pins $engine output]
  set near [concat \
    [sequential [get_fanout -flat -endpoints_only -from $inputs]] \
    [sequential [get_fanin -flat -startpoints_only -to $outputs]]]
  set far [concat \
    [sequential [get_fanin -flat -startpoints_only -to $inputs]] \
    [sequential [get_fanout -flat -endpoints_only -from $outputs]]]
  set inside {}
  set outside {}
  foreach name [lsort -unique [concat $near $far]] {
    if { [owner $name] eq $engine } {
      lappend inside $name
    } else {
      lappend outside $name
    }
  }
  set inner [spread $inside]
  set outer [spread $outside]
  if { [lindex $inner 0] == 0 || [lindex $outer 0] == 0 } {
    fail "$engine port registers not found ([lindex $inner 0] inside, [lindex $outer 0] outside)"
  }
  puts [format "%-7s %8s %9s %9s %9s %8s %9s %9s %9s" $engine {*}$inner {*}$outer]
  dict set figures port_latency_mean_ps.$engine.inside [lindex $inner 2]
  dict set figures port_latency_mean_ps.$engine.outside [lindex $outer 2]
  dict set figures port_spread_ps.$engine [format %.1f [expr { [lindex $inner 3] - [lindex $inner 1] }]]
  dict set figures port_skew_ps.$engine [format %.1f [expr { [lindex $inner 2] - [lindex $outer 2] }]]
}
step "port registers"

# FIGURES AND VERDICT
set stream [open $reports/figures.txt w]
dict for { key value } $figures {
  puts $stream "$key $value"
}
close $stream
puts ""
puts "reports in $reports"
if { $worst_judged eq "" } {
  fail "no $check_name path found"
}
if { $worst_judged < 0 } {
  fail "$check_name slack [ps $worst_judged] ps at the $corner corner"
}
puts "flat_timing: PASS $check_name slack [ps $worst_judged] ps at the $corner corner"
exit 0
