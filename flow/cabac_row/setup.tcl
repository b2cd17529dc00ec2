# SCAN
# Each entry: clock port, first scan port bit, chain count.
set ::scan_chains {
  {core_clk 0 4}
}
set ::scan_enable_port scan_en
set ::scan_slvt_patterns {*loop_*}      ;# bin loop registers
set ::scan_sync_patterns {}             ;# first stages of two-flop synchronizers

# FLOORPLAN
set ::sram_channel 3.0                  ;# blocked channel on each SRAM pin edge
set ::sram_gap 12.0                     ;# substream buffer pins to syntax FIFO back

# Half-density placement at the inner corner, where the south pins and the
# snapshot pins of the east edge meet (every other row blocked).
set ::corner_width 24.0
set ::corner_height 10.0
set ::above_span 36.0                   ;# south edge west of the corner for above-row pins

# PORT REGISTERS
set ::port_register_gap 1.0             ;# core edge to the first register, for the port buffer
set ::port_register_depth 8.0           ;# deepest register from the core edge
set ::port_register_skip {core_clk scan_en test_mode}

# POWER
set ::strap_width 0.12
set ::strap_spacing 0.072
set ::strap_pitch 5.4
set ::strap_offset 1.0
