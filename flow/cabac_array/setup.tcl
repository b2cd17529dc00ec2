# SCAN
# Each entry: clock port, first scan port bit, chain count. Bits 0 to 15 are
# the engines' own chains, which the RTL connects.
set ::scan_chains {
  {core_clk 16 4}
  {fabric_clk 20 1}
}
set ::scan_enable_port scan_en
set ::scan_slvt_patterns {}
set ::scan_sync_patterns {*sync_stage1*}   ;# first stages of two-flop synchronizers
set ::scan_early_patterns {u_passthrough.stage1_*}   ;# clocked ahead of the tree

# FLOORPLAN
# Die edges and arms in um. The vertical arm holds the staging buffer over
# the AXI and AHB column in the north half and the snapshot store beside its
# mux column just south of the cross.
set ::edge_channel 3.984                   ;# die edge to the engines, north and south
set ::horizontal_arm 11.976
set ::mux_column 19.0                      ;# snapshot store pin side
set ::back_channel 8.5                     ;# staging buffer back side
set ::store_drop 6.0                       ;# store top below the south engines' spine edge
set ::crossing_band 20.0
set ::sram_channel 3.0
set ::cluster_length 45.0                  ;# pass-through stage clusters along the arm

# POWER
# M5 to M7 straps in the spine, and an M8 and M9 mesh over the whole die.
set ::strap_width 0.12
set ::strap_spacing 0.072
set ::strap_pitch 5.4
set ::strap_offset 1.0
