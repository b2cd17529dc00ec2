# CLOCK WIRES
# The tree is routed on M4 and M5. The platform estimates clock wires at
# 51 ohm/um, where M5 has 19, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
source flow/common/sram_clock.tcl
detach_sram_clocks [ord::get_db_block]
