source $::env(BLOCK_DIR)/setup.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [scan_port_net $block $::scan_enable_port]

# SCAN FLOPS
# DFFHQNxN becomes SDFHxN of the same drive. SDFHx1 has QN only, as the flop it
# replaces, so functional nets stay as they are and the chains invert. The
# reset synchronizer uses asynchronous flops, which are left unscanned.
set swapped 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(R|SL)$} [$master getName] -> drive flavor] } {
    continue
  }
  set name [$inst getName]
  if { [scan_matches $name $::scan_slvt_patterns] } {
    set flavor SL
    incr fast
  }
  set new_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new_master $name]
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the inferred gates' SE low. Every gate takes scan_en, so
# that shift reaches the registers behind it.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net == $scan_enable } {
    continue
  }
  $enable connect $scan_enable
  incr gates
  if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set tie [[lindex [$net getITerms] 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

utl::info FLW 902 "Scan swap: $swapped flops, $fast of them SLVT, $gates clock gate enables moved to $::scan_enable_port."
