read_db $::env(FLAT_DB)
set block [ord::get_db_block]
set design [$block getName]

# PARASITICS
# Placement estimates, with the clock wires on M5 as the tree step sized
# them. Liberty gives the pin capacitances.
foreach path $::env(FLAT_LIBS) {
  read_liberty $path
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
file mkdir $::env(FLAT_OUT)
estimate_parasitics -placement -spef_file $::env(FLAT_OUT)/$design.spef

# NETLIST
# Taps, fill and decap have no timing view, so they stay out, as they do
# in the flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_OUT)/$design.v
puts "flat_inputs: $design from $::env(FLAT_DB) in $::env(FLAT_OUT)"
