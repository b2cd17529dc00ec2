# Run in openroad with SCAN_DB, SCAN_RECORD (the stitch script's scan_chains.rpt of
# that database), SCAN_NETLIST and SCAN_LENGTHS in the environment.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# CHAIN RECORD
# Every flop that the record names must be a scan flop of this database, and the
# record must cover them all, or the lengths belong to another run.
set record [open $::env(SCAN_RECORD)]
set lengths [dict create]
set named 0
set missing {}
set bit ""
while { [gets $record line] >= 0 } {
  if { [regexp {^chain scan_in\[(\d+)\] scan_out\[(\d+)\] clock (\S+) flops (\d+)$} $line -> bit out clock count] } {
    if { $bit != $out || [dict exists $lengths $bit] } {
      utl::error FLW 951 "Bad chain line in $::env(SCAN_RECORD): $line"
    }
    dict set lengths $bit [list $count 0]
  } elseif { $bit ne "" && [regexp {^  (\S+)$} $line -> name] } {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]] } {
      lappend missing $name
    }
    dict set lengths $bit [list [lindex [dict get $lengths $bit] 0] [expr { [lindex [dict get $lengths $bit] 1] + 1 }]]
    incr named
  } elseif { [string trim $line] ne "" } {
    utl::error FLW 952 "Unread line in $::env(SCAN_RECORD): $line"
  }
}
close $record

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { [dict size $lengths] == 0 } {
  utl::error FLW 953 "No chain in $::env(SCAN_RECORD)."
}
if { [llength $missing] } {
  utl::error FLW 954 "[llength $missing] recorded flops are not scan flops of the database: [lrange $missing 0 4]"
}
if { $named != $scan_flops } {
  utl::error FLW 955 "The record names $named flops, the database has $scan_flops scan flops."
}

# LENGTHS AND NETLIST
set out [open $::env(SCAN_LENGTHS) w]
dict for { bit entry } $lengths {
  lassign $entry count listed
  if { $count != $listed } {
    utl::error FLW 956 "Chain $bit is recorded with $count flops but lists $listed."
  }
  puts $out "$bit $count"
}
close $out
utl::info FLW 957 "[dict size $lengths] chains, $scan_flops scan flops in [$block getName]."

write_verilog $::env(SCAN_NETLIST)
