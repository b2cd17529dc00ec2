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

# Stretch of the east edge, counted from the inner corner, that faces the
# snapshot store in u_row2 (R180). The store stands 6 um below the south
# engines' spine edge and is 46.8 um tall, so it covers 6 to 52.8 um. Two
# micrometres of margin on each side.
set ::east_keep_off {4.0 55.0}

# POWER
set ::strap_width 0.12
set ::strap_spacing 0.072
set ::strap_pitch 5.4
set ::strap_offset 1.0
