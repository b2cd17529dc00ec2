# PORT REGISTERS
# Held beside their pins through global placement, free again for
# legalization and repair.
foreach flop $::port_registers_held {
  $flop setPlacementStatus PLACED
}

# SCAN
source flow/common/scan_stitch.tcl
