CABAC decoder array: interface
==============================

This document gives what is seen at the ports and registers of both levels.
The record format and the row-lag rule are in the design plan.

Top-level ports (``cabac_array``)
---------------------------------

Clocks, reset and test, on the north edge:

================== ===== ====== =====================================================
port               dir   width  function
================== ===== ====== =====================================================
core_clk           in    1      core clock, 900 MHz
fabric_clk         in    1      AHB-Lite clock, 400 MHz, asynchronous to the core
core_rst_n         in    1      core reset and ARESETn of both AXI ports, active low,
                                asserted asynchronously
scan_en            in    1      scan shift enable
test_mode          in    1      scan test mode
scan_in            in    21     scan chain inputs (0 to 15 engine chains, 16 to 19
                                top core chains, 20 the fabric chain)
scan_out           out   21     scan chain outputs
================== ===== ====== =====================================================

AXI4 read master, north edge, ``core_clk``. Only the signals below exist. The
master drives ``ARID`` 0, ``ARSIZE`` 4 (16 bytes), ``ARBURST`` INCR, ``ARCACHE``
0b0011 and ``ARPROT`` 0.

====================== ===== ====== ====================================
port                   dir   width  function
====================== ===== ====== ====================================
axi_rd_arid            out   4      always 0
axi_rd_araddr          out   40     16-byte aligned
axi_rd_arlen           out   8      0 to 15
axi_rd_arsize          out   3      always 4
axi_rd_arburst         out   2      always INCR
axi_rd_arcache         out   4      always 0b0011
axi_rd_arprot          out   3      always 0
axi_rd_arvalid         out   1
axi_rd_arready         in    1
axi_rd_rid             in    4      ignored (one ID)
axi_rd_rdata           in    128
axi_rd_rresp           in    2      SLVERR or DECERR stops the slice
axi_rd_rlast           in    1
axi_rd_rvalid          in    1
axi_rd_rready          out   1
====================== ===== ====== ====================================

AXI4 write master, north edge, ``core_clk``:

====================== ===== ====== ====================================
port                   dir   width  function
====================== ===== ====== ====================================
axi_wr_awid            out   4      always 0
axi_wr_awaddr          out   40     16-byte aligned
axi_wr_awlen           out   8      0 to 15
axi_wr_awsize          out   3      always 4
axi_wr_awburst         out   2      always INCR
axi_wr_awcache         out   4      always 0b0011
axi_wr_awprot          out   3      always 0
axi_wr_awvalid         out   1
axi_wr_awready         in    1
axi_wr_wdata           out   128
axi_wr_wstrb           out   16     0xFFFF, or 0x00FF for a row's last odd record
axi_wr_wlast           out   1
axi_wr_wvalid          out   1
axi_wr_wready          in    1
axi_wr_bid             in    4      ignored
axi_wr_bresp           in    2      anything but OKAY stops the slice
axi_wr_bvalid          in    1
axi_wr_bready          out   1      always 1 outside reset
====================== ===== ====== ====================================

AHB-Lite slave, north edge, ``fabric_clk``:

================== ===== ====== ==================================================
port               dir   width  function
================== ===== ====== ==================================================
ahb_hresetn        in    1      HRESETn, released synchronously to ``fabric_clk``
ahb_hsel           in    1
ahb_haddr          in    12     byte address, word aligned
ahb_htrans         in    2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite         in    1
ahb_hsize          in    3      only word (2) accesses are accepted
ahb_hwdata         in    32
ahb_hready         in    1
ahb_hrdata         out   32
ahb_hreadyout      out   1
ahb_hresp          out   1      ERROR as the standard two-cycle response
ahb_irq            out   1      level, ``IRQ_STATUS & IRQ_ENABLE`` not zero
================== ===== ====== ==================================================

Pass-through bus, ``core_clk``:

================== ===== ====== ========================================================
port               dir   width  function
================== ===== ====== ========================================================
ref_in_data        in    512    west edge
ref_in_valid       in    1      west edge
ref_in_tag         in    8      west edge
ref_out_data       out   512    east edge, ``ref_in_data`` two core cycles later
ref_out_valid      out   1      east edge
ref_out_tag        out   8      east edge
================== ===== ====== ========================================================

The pass-through stages have no reset and no enable: every core edge moves the
bus one stage, so ``ref_out_*`` equals ``ref_in_*`` of two edges before, also
during a reset.

Engine ports (``cabac_row``)
----------------------------

All engine ports are on ``core_clk`` and registered inside the engine. Edges are
given for the master orientation (NW, R0).

======================== ===== ====== ========================================================
port                     dir   width  function
======================== ===== ====== ========================================================
core_clk                 in    1      south edge, near the inner corner
core_rst_n               in    1      synchronous reset, active low, low for at least two
                                        cycles (east edge)
scan_en                  in    1      east edge
test_mode                in    1      east edge
scan_in                  in    4      east edge
scan_out                 out   4      east edge
substream_data           in    64     next 64 bits of the row's substream, first bit in bit 63,
                                        emulation prevention bytes removed
substream_valid          in    1
substream_last           in    1      last word of the substream
substream_bytes          in    3      valid bytes of the last word, 0 for 8
substream_credit         out   1      one word of the 256-word ring freed
syntax_data              out   64     one record
syntax_valid             out   1
syntax_last              out   1      last record of the row
syntax_credit            in    1      the writer takes one more record
syntax_queued            out   9      records in the FIFO not yet sent, below 256 (decoding
                                        pauses at 248 in the FIFO and packer)
syntax_final             out   1      the row's last record is in the FIFO. Rises three
                                        cycles after ``status_row_done`` (later behind queued
                                        records), falls when that record leaves on
                                        ``syntax_data``
command_valid            in    1      a row command, accepted only when idle
command_row              in    9      picture row
command_first_row        in    1      first row of its slice: initialize, no above row
command_last_row         in    1      last row of the slice
command_reserved         in    1      reserved configuration bit, carried, unused
command_params           in    81     slice parameters (below)
lag_ctu_done             out   1      one pulse for each CTU finished
lag_ctu_limit            in    9      CTUs this row may have started
status_idle              out   1      no row held and all output drained
status_error             out   1      the row stopped on a stream fault, set with
                                        ``status_row_done``, held until the next row command
status_first_bin         out   1      pulse with the row's first non-zero ``status_bins``,
                                        none when the decoder's start overruns
status_bins              out   3      bins decoded three cycles earlier, less those that an
                                        overrun withdraws
status_row_done          out   1      pulse when the row's last record is queued
snapshot_wr_data         out   256    one snapshot word
snapshot_wr_valid        out   1
snapshot_wr_slot         out   3      ``row mod 8``
snapshot_wr_word         out   3      0 to 4
snapshot_wr_credit       in    1      one word of the store's input buffer freed
snapshot_rd_request      out   1      pulse: send the five words of a slot
snapshot_rd_slot         out   3
snapshot_rd_valid        in    1      a word for this engine is on the shared bus
snapshot_rd_word         in    3
snapshot_rd_data         in    256    shared read bus, common to the four engines
above_read_request       out   1      read one word of the above row's buffer
above_read_address       out   8      CTU column
above_read_valid         in    1      the word read, after any latency (one read outstanding)
above_read_data          in    32
above_serve_request      in    1      the row below reads this engine's buffer
above_serve_address      in    8
above_serve_valid        out   1
above_serve_data         out   32
======================== ===== ====== ========================================================

``command_params`` is the slice-parameter record ``slice_params_t`` of the RTL,
most significant field first:

========= ====== ====================================================
bits      width  field
========= ====== ====================================================
80        1      pcm_enabled_flag
79:76     4      PcmBitDepthY - 1
75:72     4      PcmBitDepthC - 1
71:70     2      Log2MinIpcmCbSizeY - 3
69:68     2      Log2MaxIpcmCbSizeY - 3
67:66     2      slice_type (0 B, 1 P, 2 I)
65        1      cabac_init_flag
64:59     6      SliceQpY clipped to 0 to 51
58:57     2      CtbLog2SizeY - 4
56:55     2      MinCbLog2SizeY - 3
54:53     2      MinTbLog2SizeY - 2
52:51     2      MaxTbLog2SizeY - 2
50:48     3      max_transform_hierarchy_depth_intra
47:45     3      max_transform_hierarchy_depth_inter
44        1      amp_enabled_flag
43        1      sign_data_hiding_enabled_flag
42        1      transquant_bypass_enabled_flag
41        1      transform_skip_enabled_flag
40        1      cu_qp_delta_enabled_flag
39:38     2      diff_cu_qp_delta_depth
37        1      slice_sao_luma_flag
36        1      slice_sao_chroma_flag
35        1      BitDepthY is 10
34        1      BitDepthC is 10
33:30     4      num_ref_idx_l0_active_minus1
29:26     4      num_ref_idx_l1_active_minus1
25        1      mvd_l1_zero_flag
24:22     3      MaxNumMergeCand - 1
21:11     11     pic_width_in_luma_samples / 8
10:0      11     pic_height_in_luma_samples / 8
========= ====== ====================================================

Streams between the engines and the top use credits. The sender starts with
as many credits as the receiver has free entries (256 words for
``substream_``, zero for ``syntax_``, three words, the store's buffer depth,
for ``snapshot_wr_``), spends one for each word and gains one for each credit
pulse. No word is ever lost or repeated, whatever the registers on the way.

Requests that meet
------------------

Snapshot store. Write and read requests of the four engines meet at one
single-port SRAM. The arbiter is round robin over seven requesters (three
write paths, four read ports) and makes one access a cycle, so the order
between engines is free. A word that is written while an engine waits for it
is forwarded in the same cycle. A read of a slot word that is not yet valid
waits for its write. A restore always returns the words of the row above,
because issuing a row clears the valid bits of the slot that it will write.

Shared read bus. ``snapshot_rd_data`` is common to the four engines, and
``snapshot_rd_valid`` names the one engine that takes the word. Only one engine
gets a word in a cycle.

Above-row buffer. A serve request and the engine's own write meet at one
single-port SRAM. The serve read goes first and the write waits one cycle in
a register. A serve never reads a word that is being written, because of the
row-lag rule.

AXI ordering. Reads use one ID and return in order. Writes use one ID. The
writer issues AW ahead of W, with at most three AW bursts waiting for their
W data, and rows' bursts
interleave in any order. Different rows never write the same address while
``OUT_STRIDE`` is at least the row's record bytes.

Registers and the core domain. A core-side access while the fabric side sees
the core domain in reset completes at once with ERROR. A descriptor register
written while a slice runs changes only the staging copy. ``START`` while the
descriptor queue holds two slices completes with ERROR and queues nothing.
``STOP`` and ``START`` in one write: ``STOP`` acts first, then the new slice is
queued.

AHB-Lite registers
------------------

Word registers at byte addresses. An access other than a word access, or to
an address not listed, completes with ERROR. Reserved bits read as zero.
Registers marked core are read through the core-domain handshake and add
wait states.

======== ================ ====== ======= ===============================================
address  name             access side    fields
======== ================ ====== ======= ===============================================
0x000    ID               RO     fabric  0xCABA0001
0x004    CONTROL          RW     core    0 START (write 1, reads 0), 1 STOP (write 1,
                                         reads 0), 2 IRQ_ENABLE_DONE, 3 IRQ_ENABLE_ERROR,
                                         8 RESERVED_CONFIG (carried to ``command_reserved``)
0x008    STATUS           RO     core    0 BUSY, 1 AXI_IDLE, 2 ERROR, 3 STOPPED,
                                         5:4 QUEUED (0 to 2), 11:8 ERROR_CODE,
                                         24:16 ROWS_DONE of the current slice
0x00C    IRQ_STATUS       W1C    core    0 SLICE_DONE, 1 ERROR
0x010    ENTRY_BASE_LO    RW     fabric  entry-point table address, bits 31:3 (2:0 zero)
0x014    ENTRY_BASE_HI    RW     fabric  7:0 address bits 39:32
0x018    OUT_BASE_LO      RW     fabric  output base, bits 31:4 (3:0 zero)
0x01C    OUT_BASE_HI      RW     fabric  7:0 address bits 39:32
0x020    OUT_STRIDE       RW     fabric  bytes between rows' regions, bits 23:4
0x024    PICTURE          RW     fabric  10:0 width / 8, 26:16 height / 8
0x028    ROWS             RW     fabric  8:0 first row, 24:16 row count
0x02C    SEQUENCE         RW     fabric  1:0 CtbLog2SizeY - 4, 3:2 MinCbLog2SizeY - 3,
                                         5:4 MinTbLog2SizeY - 2, 7:6 MaxTbLog2SizeY - 2,
                                         10:8 depth intra, 14:12 depth inter, 16 AMP,
                                         17 sign data hiding, 18 transquant bypass,
                                         19 transform skip, 20 cu_qp_delta, 22:21
                                         diff_cu_qp_delta_depth, 23 luma 10 bit, 24
                                         chroma 10 bit, 25 PCM enabled, 26 tiles enabled,
                                         27 entropy coding sync enabled
0x030    SLICE            RW     fabric  1:0 slice_type, 2 cabac_init_flag, 9:4 QP,
                                         10 SAO luma, 11 SAO chroma, 15:12 num_ref_idx
                                         L0 - 1, 19:16 L1 - 1, 20 mvd_l1_zero, 23:21
                                         MaxNumMergeCand - 1
0x034    PCM              RW     fabric  3:0 PcmBitDepthY - 1, 7:4 PcmBitDepthC - 1,
                                         9:8 Log2MinIpcmCbSizeY - 3, 11:10
                                         Log2MaxIpcmCbSizeY - 3 (used only with
                                         SEQUENCE bit 25)
0x040    BIN_COUNT        RO     core    bins decoded since reset (wraps)
0x044    BUSY_CYCLES      RO     core    core cycles with any engine busy since reset
0x048    HANDOFF_MAX      RO     core    longest wait of a restoring row for its first
                                         bin, cycles (below)
======== ================ ====== ======= ===============================================

The descriptor registers (0x010 to 0x034) and ``CONTROL`` bits 2, 3 and 8
are held on the fabric side. They return to zero on ``ahb_hresetn`` and keep
their values through a core reset. ``START`` copies the descriptor, with
``RESERVED_CONFIG``, into the core domain's queue.

A descriptor with tiles enabled, entropy coding sync disabled, CTB size 128
(``SEQUENCE`` bits 1:0 equal to 3), a minimum CB larger than the CTB, a
picture width of zero or more than 256 CTBs in a row, a row count of zero,
or rows past the picture's last CTB row (first row plus row count greater
than the picture height in CTBs, rounded up) is not issued. The slice ends
at once with ``ERROR_CODE`` 7 and ``IRQ_STATUS.ERROR``. With PCM enabled the
same holds when a PCM bit depth exceeds the component's bit depth, when
``Log2MaxIpcmCbSizeY`` is below ``Log2MinIpcmCbSizeY`` or above
Min(CtbLog2SizeY, 5), or when ``Log2MinIpcmCbSizeY`` is below
Min(MinCbLog2SizeY, 5). Transform sizes that break the standard's SPS rules
(MinTbLog2SizeY not below MinCbLog2SizeY, MaxTbLog2SizeY above
Min(CtbLog2SizeY, 5) or below MinTbLog2SizeY) are forbidden and are not
checked, so the outcome of such a slice is not specified.

A fabric reset during a ``START`` either queues the slice with the descriptor
as written or queues nothing. A descriptor already queued stays queued.

``SLICE_DONE`` is set when the last row of a slice has finished and all its
records have been written (B response received). A slice that ends with an
error does not set it. ``ERROR`` is set with any error code. ``STATUS.ERROR``
and ``ERROR_CODE`` hold the first error's code until software clears
``IRQ_STATUS.ERROR``, so ``STATUS`` must be read before that write. A write to a
read-only register completes with OKAY and changes nothing. ``BUSY`` is
high while a slice is queued or running. ``AXI_IDLE`` is high when neither
master has an outstanding transaction.

``STATUS.STOPPED`` is set once a ``STOP`` has taken effect, when the rows in
flight have been written, and is cleared by an accepted ``START``. After
``STOP`` and ``START`` in one write it is set when the stop has taken
effect, while the new slice may already run. ``BUSY`` can fall a cycle
before ``STOPPED`` rises, so software waits for ``STOPPED``.

``HANDOFF_MAX`` times only rows that restore their contexts. A row is timed
from the later of its issue and the above engine's second ``lag_ctu_done``
pulse to its ``status_first_bin``. That pulse comes once CTU 1's five
snapshot words are sent, so the count leaves out the save and the wait for
CTU 1's records before it, and it is not the handoff span that the design
plan bounds (Context handoff). A row issued after the pulse also counts its
entry and substream reads.

Error codes: 1 to 5 stream faults reported by an engine (see the record
format), 7 descriptor out of scope, 8 read response error, 9 write response
error. The rows in flight of a slice stopped by a read error (SLVERR or
DECERR) decode what the reader delivered. Their records, as for the rows
below a stream fault, are not specified beyond ending with ``ROW_END`` or
``ERROR``.
