CABAC decoder array: design plan
================================

The array decodes the CABAC layer of wavefront-parallel HEVC slices for an
8K broadcast decoder. Four copies of one hardened row engine (``cabac_row``)
each decode one CTU row at a time. The top (``cabac_array``) fetches slice
data over AXI4, hands the context variables from row to row through a shared
snapshot store, enforces the two-CTU wavefront lag and writes the decoded
syntax back over AXI4. The kit is ASAP7 and the core clock is 900 MHz at the
SS corner (0.63 V, 100 C).

This document is the specification. Ports and registers are in the interface
document, and the review of this plan is in the design review document.

Scope
-----

We decode Main and Main 10 profile slice data (4:2:0, 8 and 10 bit) with
``entropy_coding_sync_enabled_flag`` set, tiles off, and slices that start at
the first CTU of a row. CTB sizes are 16, 32 and 64, and a row holds at most
256 CTBs. PCM coding units are decoded. Software parses the slice header
and writes an entry-point table and a slice descriptor. Memory holds the
slice data as it stands in the NAL unit, with its emulation prevention bytes,
and the lengths in the entry-point table count those bytes, as the
standard's ``entry_point_offset_minus1`` does. The slice-data reader removes
them before the words reach an engine.

A descriptor outside the scope (tiles enabled, sync disabled, CTB size 128,
a minimum CB larger than the CTB, a picture width of zero or more than 256
CTBs in a row, a row count of zero, rows that run past the picture's last CTB
row, or PCM sizes or bit depths that the standard does not allow) sets an
error status, and the slice is stopped cleanly. Its rows are not issued and
the status reports the code. Transform sizes that break the standard's SPS
rules are forbidden. They are not checked, and the outcome is not specified.
A stream fault found while decoding (overrun, a missing end bit, a wrong
``end_of_slice_segment_flag``, an over-long Exp-Golomb prefix) ends that row
with an ``ERROR`` record and sets the error status.

Levels and names
----------------

========== =============== =============================================== ==============
level      module          instances                                       signoff name
========== =============== =============================================== ==============
partition  ``cabac_row``   ``u_row0`` (NW, R0), ``u_row1`` (NE, MY),        ``cabac_row``
                           ``u_row2`` (SE, R180), ``u_row3`` (SW, MX)
top        ``cabac_array`` one                                             ``cabac_array``
========== =============== =============================================== ==============

Slice row ``r`` is decoded by ``u_row(r mod 4)``. The engines go round the die
clockwise, so each one reads the above-row buffer of the engine across one
spine arm from it.

The engine has one parameter, ``BYPASS_BINS`` (2 to 4), the number of bypass
bins decoded in one cycle. It is set to 2, the value whose engine comes
nearest the planned 25,000 cells (see Size below). The top instantiates the
engines without an override.

Normal operation
----------------

Software writes the entry-point table and the slice descriptor, then sets
``CONTROL.START``. The descriptor joins a two-entry queue in the core domain.
The scoreboard takes the descriptor at the head of the queue when it issues
the slice's first row, so the next slice can be queued while one runs.

For each row the scoreboard picks the engine ``r mod 4`` once that engine is
idle and sends it a row command. The slice-data reader fetches the row's
entry from the table and then the substream, in bursts that end at 256-byte
boundaries, into that engine's 1 KB ring of the staging buffer. A distributor
aligns the bytes and sends 64-bit words to the engine against its credits.

The engine restores its context variables from the snapshot of the row above,
or initializes them from the slice QP, starts the arithmetic decoder and
decodes CTUs one after another. Before each CTU it waits until the scoreboard
allows that CTU and fetches the above CTU's neighbour word. After CTU 1 it
saves its context variables to the snapshot store. Decoded syntax goes out as
64-bit records into the decoded-syntax FIFO, which the syntax writer drains
into the row's output region.

Row-lag rule
~~~~~~~~~~~~

Row ``r+1`` may start CTU ``x`` once row ``r`` has finished CTU ``x+1``, or has
finished the whole row. The scoreboard sends each engine ``lag_ctu_limit``, the
number of CTUs that it may have started, and the engine starts CTU ``x`` only
when ``x < lag_ctu_limit``. The first row of a slice gets the whole row. The rule
holds across a slice boundary too, because the above-row buffer relies on it:
the engine of row ``r+4`` overwrites word ``x`` only after row ``r+1`` has passed
CTU ``x+3``.

A CTU counts as finished, and ``lag_ctu_done`` pulses, only after its above-row
word has been written and, for CTU 1, after the five snapshot words have left
the engine.

The rule alone does not protect the above-row buffer across a slice
boundary, because a slice's first row gets the whole row at once. Its engine
could overwrite word ``x`` before the row below the engine's previous row has
read it. The scoreboard therefore also holds a new row at CTU ``x`` while the
engine's neighbour below is still on an older row and has not finished CTU
``x``. Inside a slice this guard never binds, and it cannot deadlock, because
it waits only on older rows.

Engine units and pipeline
-------------------------

The engine's units, in data-flow order, and their files:

======================== =========================== ==========================================
unit                     module                      main storage
======================== =========================== ==========================================
substream buffer         ``row_substream_buffer``    ``fakeram_256x64``, 2 KB ring
bitstream reader         ``row_bit_reader``          128-bit window
arithmetic decoder       ``row_arith_decoder``       range, offset, current request
context table            ``row_context_table``       154 x 7 flops
context init engine      ``row_context_init``        init ROM (generated)
syntax parser            ``row_syntax_parser``       neighbour flops, CU and TU state
residual decoder         ``row_residual_decoder``    sub-block flags, level state
output packer            ``row_output_packer``       record queue
decoded-syntax FIFO      ``row_syntax_fifo``         ``fakeram_256x64``
above-row buffer         ``row_above_buffer``        ``fakeram7_256x32``
row control              ``row_control``             row and CTU counters, save and restore
engine clock gate        ``clock_gate`` (wrapper)    ICG
======================== =========================== ==========================================

The bin loop
~~~~~~~~~~~~

The arithmetic decoder decodes one context-coded bin, one terminate bin or
one bypass group of up to ``BYPASS_BINS`` bins in each cycle. It holds the
current request in a register together with its context state, the four
rangeTabLps entries of that state, their renormalization shifts, and both
possible next states (MPS and LPS path) with their rangeTabLps rows. Only the
range subtract, the offset compare, the bin select and the range, offset and
state muxes sit in the loop.

The syntax side (parser or residual decoder) never waits for a bin value to
choose its next context. In every cycle it presents two candidate requests,
``cand[0]`` and ``cand[1]``, one for each value of the bin now being decoded.
The context table is read for both candidates in the same cycle, their
rangeTabLps rows are looked up, and at the clock edge the decoder keeps the
one that the bin selects. A candidate that names the context written at that
edge takes the forwarded next state.

Candidate protocol between the syntax side and the decoder:

* The decoder's current request is empty or holds one request. When it holds
  one and the bitstream reader has at least 16 bits, the decoder decodes it and
  asserts ``bin_valid`` with the bins (bin ``i`` of a bypass group in bit ``i``).
* At the clock edge the decoder loads a new request when ``bin_valid`` is high
  or its request is empty (``cand_take``). After a context or terminate bin it
  loads ``cand[bin]``; after a bypass group or from empty it loads ``cand[0]``.
  A candidate with its valid bit low loads an empty request.
* A candidate after a bypass group must not depend on the group's bin values.
  Where it would, the syntax side offers none and decodes its next request one
  cycle later.
* The syntax side updates its own state with the bins when ``bin_valid`` is
  high, and counts a request as in flight when ``cand_take`` loads it.

Requests have a kind (context, bypass, terminate), a context index (0 to 153, field ``ctx``)
and a bypass count (1 to ``BYPASS_BINS``).

Context table and snapshot format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds every Main-profile context variable as ``{valMps, pStateIdx}``
in 7 bits (``valMps`` in bit 6). The 154 variables are numbered in this order,
each syntax element's ctxInc values in ascending order:

==== ==================================== ======= ====
base syntax element                          count  note
==== ==================================== ======= ====
0    sao_merge_left_flag, sao_merge_up_flag      1  shared
1    sao_type_idx_luma, sao_type_idx_chroma      1  shared
2    split_cu_flag                               3
5    cu_transquant_bypass_flag                   1
6    cu_skip_flag                                3
9    pred_mode_flag                              1
10   part_mode                                   4
14   prev_intra_luma_pred_flag                   1
15   intra_chroma_pred_mode                      1
16   rqt_root_cbf                                1
17   merge_flag                                  1
18   merge_idx                                   1
19   inter_pred_idc                              5
24   ref_idx_l0, ref_idx_l1                      2  shared
26   mvp_l0_flag, mvp_l1_flag                    1  shared
27   split_transform_flag                        3
30   cbf_luma                                    2
32   cbf_cb, cbf_cr                              4  shared
36   abs_mvd_greater0_flag                       1
37   abs_mvd_greater1_flag                       1
38   cu_qp_delta_abs                             2
40   transform_skip_flag                         2  luma, chroma
42   last_sig_coeff_x_prefix                    18
60   last_sig_coeff_y_prefix                    18
78   coded_sub_block_flag                        4
82   sig_coeff_flag                             42
124  coeff_abs_level_greater1_flag              24
148  coeff_abs_level_greater2_flag               6
==== ==================================== ======= ====

The snapshot is 1,280 bits sent as five 256-bit words. Variable ``i`` lies in
bits ``7i`` to ``7i+6`` of the 1,280-bit vector, word ``k`` holds bits ``256k`` to
``256k+255``, and bits 1,078 to 1,247 are zero. Bits 1,248 to 1,279 (word 4,
bits 224 to 255) are reserved: the base design writes them as zero, and the
ports and the store carry them unchanged.

Initialization uses the standard's init values for the slice's initType
(0 for I slices; for P slices 1, or 2 with ``cabac_init_flag``; for B slices 2,
or 1 with ``cabac_init_flag``) and ``Clip3(0, 51, SliceQpY)``. The init engine
computes four variables a cycle, so an initialization takes 39 cycles.

Context handoff
~~~~~~~~~~~~~~~

Once the syntax of CTU 1 of a row is complete and its records are out, the
engine holds decoding and sends the five snapshot words on ``snapshot_wr_``
against the store's three credits. The store writes them to slot
``row mod 8`` and forwards each word on the shared read bus to an engine that
is already waiting for that slot.

The next row's engine asked for the slot and started its arithmetic decoder
when its command arrived, and the decoder reads its first 9 bits by itself.
The engine loads each word into its context table as it arrives. It starts
CTU 0 once all five words are in, the lag limit allows CTU 0 and the
above-row word of CTU 0 has arrived. The lag limit and the above-row read
take longer than the restore, so they set the handoff.

The requirement bounds the handoff from CTU 1's last bin to the first bin
decoded in the row below at 20 cycles without contention. The save starts
only once the records of CTU 1's last coding unit are out, which takes 1 to
15 cycles after CTU 1's last bin, depending on how many of them are still
to leave. The steps as built, without contention, count from the start
of the save. Where two figures are given, the second is for a saving engine
on the store's back side (``u_row1`` and ``u_row2``), whose words also pass
the write merge register.

======================================== ========== ======================================
step                                     cycle      note
======================================== ========== ======================================
CTU 1's last bin                         -15 to -1  CTU 1's records still leaving
CTU 1 complete, save starts              0          its records are out
first word on ``snapshot_wr_``           1          engine output register
first word at the next engine's port     3, 4       store buffer, write and forward
fifth word on ``snapshot_wr_``           6, 7       waits for a returned credit
``lag_ctu_done`` of CTU 1                7, 8       CTU 1 finished
fifth word at the next engine's port     8, 10
lag limit at the next engine's port      9, 10      scoreboard count and limit registers
above-row read request                   11, 12     engine input register
above-row word at the next engine's port 14, 15     serving engine's registers and SRAM
CTU 0 started                            17, 18
first bin decoded                        20, 21     22 to 26 without SAO syntax
``status_first_bin``                     23, 24     25 to 29 without SAO syntax
======================================== ========== ======================================

With SAO syntax the first bin of CTU 0 is ``sao_merge_up_flag``, which the
parser requests as CTU 0 starts, and it is decoded 3 cycles later. Without
it the first bin is a coding quadtree bin, which the parser requests only
once its walker has found the first node. That bin is decoded 5 cycles
after the start of CTU 0, and one cycle later for each quadtree level split
by inference at the picture's bottom edge (up to three at CTB 64). The
handoff probe measured 22 to 25 cycles from the start of the save to that
bin over 1,280 random two-row slices run without contention
(``make handoff-sweep``), with every step up to the start of CTU 0 exactly
as in the table. That sweep drew no back-side saver at CTB 64 whose last
CTB row is 8 samples high. Eight such slices, run the same way on their
own, took 26 cycles to the first bin and 29 to ``status_first_bin``.

The span that the requirement bounds is therefore 21 to 33 cycles with SAO
and 23 to 38 without, and the handoff misses its bound by up to 18 cycles.
Most of the spread comes from the wait for CTU 1's records, which is 1
cycle in 70% of the sweep's rows. From the start of the save to the first
bin below, the handoff takes 20 or 21 cycles with SAO. The lag pulse of CTU 1 waits for the whole save, and the
save waits for CTU 1's records.

``HANDOFF_MAX`` counts from the upper engine's ``lag_ctu_done`` for CTU 1,
which comes once the five snapshot words are sent, to ``status_first_bin``
below. It leaves out the wait for CTU 1's records and the save, and adds
the three cycles from the first bin to ``status_first_bin``. Without
contention it reads 16 cycles with SAO and 18 to 21 without.

Contention at the store's arbiter (another engine's save or restore in the
same cycles) delays the save, and with it the lag pulse. It also delays the
restore, which has several cycles in hand before CTU 0 can start.

One CTB wide pictures: every row initializes, because the CTB above and to
the right does not exist, and no save is expected. The first row of each
slice initializes too, because the row above belongs to another slice. The
scoreboard marks the first row of a slice in its row command
(``command_first_row``), and the engine restores only when that bit is low and
the picture is more than one CTB wide.

Neighbour state
~~~~~~~~~~~~~~~

The parser keeps the left neighbour state in flops: CU depth and skip flag
for each 8-sample row of the CTU and the luma intra mode for each 4-sample
row. Z-scan order visits a column top to bottom and a row left to right, so
one value per column (above) and one per row (left) is enough. At the start of
a CTU the above arrays are loaded from the above-row word, and the above intra
modes are set to DC, because the standard takes DC for a neighbour in the CTU
row above.

Above-row word, one per CTU, written when the CTU finishes:

====== ==========================================================
bits   field
====== ==========================================================
2:0    CtDepth of 8-sample column 0 (the leftmost) of the bottom row
3      cu_skip_flag of column 0
...    columns 1 to 7 in 4-bit steps
====== ==========================================================

Columns past the CTB width are zero. Columns outside the picture are never
read and may hold any value.

The above neighbour is available when the row is not the first of its slice.
The left neighbour is available when the CTU is not the first of the row.

Syntax decoded
~~~~~~~~~~~~~~

The parser follows the standard's slice segment data syntax for one CTU row:
``sao`` (when the slice enables SAO for luma or chroma), ``coding_quadtree``,
``coding_unit``, ``prediction_unit``, ``pcm_sample``, ``transform_tree``,
``mvd_coding``, ``transform_unit`` and ``residual_coding``, then
``end_of_slice_segment_flag`` and, at the end of a row that does not end the
slice, ``end_of_subset_one_bit`` and ``byte_alignment()``. It uses the standard's
binarizations and ctxInc rules. The intra luma modes are derived (MPM list)
because the residual scan order depends on them.

The residual decoder covers ``transform_skip_flag``, the last position,
``coded_sub_block_flag``, ``sig_coeff_flag``, greater1 and greater2 flags, signs
with sign data hiding, and ``coeff_abs_level_remaining`` with the version 1 Rice
parameter rule (``cRiceParam`` starts at 0 in each sub-block and grows by one,
up to 4, when ``baseLevel + remaining > 3 * 2^cRiceParam``). A prefix that
reaches 32 one bins is a stream fault (code 4).

The parser starts a residual block with a one-cycle pulse while the residual
decoder is not busy, and waits in its residual state until busy is low again
or, with no block left to call, until the block has issued its last request.
Busy drops in the cycle in which the block's last record goes to the packer,
so the parser's next record, which is registered, always follows it. A block
started in that cycle, or while the decoder is idle, has its first request
offered in the start cycle when the block inputs (component, size and the
transform skip condition) were already the same in the cycle before. This is
the case for the second and third block of a transform unit. With no block
left to call, the parser presents the luma block of its current transform
tree node, so a luma block that follows ``cu_qp_delta_abs`` is offered in its
start cycle too.

A luma block can also start one cycle earlier, at the edge that decodes the
context bin leading to it (``cbf_luma``, or the last chroma flag where
``cbf_luma`` is inferred). While that bin is in flight, the residual decoder
is idle and the block inputs are those of the cycle before, the residual
decoder offers the block's first request as ``cand[1]`` beside the parser's
``cand[0]``. When the bin is 1 the decoder takes it, the block starts at that
edge, and the parser no longer calls the luma block from its residual state.
The parser's TU record goes out with the same bin, so it still comes ahead
of the block's records.

A block whose last request is out has only records left. Its levels drain
only once every prefix has ended, so no fault can come from it. The
residual decoder flags this (``issued``) from the cycle in which that last
request, a bypass group, is in flight. When no block is left to call, the
parser then leaves its residual state and offers its next requests while
the records drain. Until busy is low it holds its own records (TU, CTU and
SAO records and the coding unit's prologue) and the start of the next
block, so the records still leave in syntax order. A TU record held back
this way goes out with the parser's move to its residual state, and a luma
block that it calls starts at the same edge, because the block inputs
already name that block.

A fault on a bin decoded after every bin of a draining block leaves that
block's records complete. They still go out, even with the records of later
bins dropped, and the ``ERROR`` record waits for them as ``ROW_END`` does.

A row ends when the CTU count is reached. The last row of a slice must end
with ``end_of_slice_segment_flag`` equal to 1, and every other row with 0 and
``end_of_subset_one_bit`` equal to 1. Let P be the number of bits that the
arithmetic decoder has read (9 at its start and one for each renormalization
shift). At the final terminate bin, which renormalizes nothing, bit P-1 is the
stop bit and must be 1, bits P up to the next byte boundary must be 0, and
ceil(P/8) must equal the substream length in bytes. The encoder's flush
writes exactly this, so a decoder that reads one bit less or more than P has
a fault of its own.

PCM coding units
~~~~~~~~~~~~~~~~

When the descriptor enables PCM, an intra CU with PartMode 2Nx2N and
``Log2MinIpcmCbSizeY <= log2CbSize <= Log2MaxIpcmCbSizeY`` carries
``pcm_flag`` after ``part_mode``, decoded as a terminate bin. When it is 1 the
arithmetic decoder stops without renormalizing, as at the end of a
substream: bit P-1 is the last bit of the encoder's flush. The bits from P
up to the next byte boundary (``pcm_alignment_zero_bit``) are skipped without
a check. The reader then delivers the samples, most significant bit first:
nCbS x nCbS luma samples of ``PcmBitDepthY`` bits in raster order, then
(nCbS/2) x (nCbS/2) Cb samples and as many Cr samples of ``PcmBitDepthC``
bits. After the last sample the arithmetic decoder starts again (it reads 9
bits), and the context variables keep their values.

A PCM CU has no intra mode syntax and no transform tree. As a neighbour for
the MPM list its luma mode counts as DC. Its CtDepth and skip flag enter the
neighbour state as for any other CU. Samples are not bins: they are not
counted in ``status_bins``, ``BIN_COUNT`` or a record's bin count.

Stream faults
~~~~~~~~~~~~~

A fault stops the row. The records already emitted stay, and so do those
of a residual block whose bins were all decoded before the faulting bin.
The records not yet emitted are dropped, and an ``ERROR`` record ends the
row with the code, the CTU column and the bins counted so far. The column is
that of the CTU being decoded, or 0 before the first CTU. For
``end_of_subset_one_bit``, the trailing bits and an overrun on
``end_of_slice_segment_flag`` it is the CTU just decoded.

==== ================== ==============================================================
code name               detected when
==== ================== ==============================================================
1    overrun            the decoder needs a bit at or past 8 x length, at its start or
                        restart, in a renormalization or for a PCM sample. The bin
                        being decoded is not counted.
2    end bit            ``end_of_subset_one_bit`` is 0 (the bin is counted)
3    end flag           ``end_of_slice_segment_flag`` is 1 before the last CTU of the
                        slice's last row, or 0 at it (the bin is counted)
4    prefix             the 32nd one bin of a prefix (the bin is counted), counted from
                        the first bin of ``coeff_abs_level_remaining`` (its TR and
                        Exp-Golomb prefixes as one run), or from the first bin of the
                        Exp-Golomb prefix of ``abs_mvd_minus2`` or of the
                        ``cu_qp_delta_abs`` suffix
5    trailing           the stop bit, the alignment zeros or the length is wrong (the
                        final bin is counted)
==== ================== ==============================================================

Records leave in syntax order, each once all of its fields are decoded. A
``CU`` record of an inter CU waits for ``rqt_root_cbf``, with its ``PU`` and ``MVD``
records behind it, and a sub-block's coefficients are final at the end of
the sub-block. This fixes which records precede an ``ERROR`` record.

After a fault the scoreboard issues no further row of that slice, counts the
faulted row as finished for the lag rule, and lets the rows in flight finish.
A row that faults before its save still sends its five snapshot words, so a
row below it never waits forever. The reader still fetches the rest of a
faulted row's substream through its last word, and the engine discards it,
so no word of that row is left in the substream or staging ring when the
engine's next row starts.

The CTU at which a faulted row stopped may still get its above-row word and
one ``lag_ctu_done`` pulse. This happens when the CTU's syntax was complete
before the fault was seen (codes 2 and 3, and some overruns). The word and
the pulse are free, and the row below does not rely on them.

The records of a row in flight below a faulted row are not specified beyond
ending with ``ROW_END`` or ``ERROR``. This holds whether the fault came
before the faulted row's save, when the row below restores contexts that
were never decoded, or after it, when the row below reads above-row words
that the faulted row did not write. The next slice in the queue then starts.

Output record format
~~~~~~~~~~~~~~~~~~~~

Every record is 64 bits with its type in bits 63 to 60. Positions ``x`` and ``y``
count luma samples from the CTU's top-left corner. Signed fields are two's
complement. Unlisted bits are zero.

``CTU`` (1), at the start of each CTU:

======= ===================
bits    field
======= ===================
59:51   CTU column
50:42   CTU row (picture row)
======= ===================

``SAO`` (2), one for each component that the slice enables (luma with
``slice_sao_luma_flag``, Cb and Cr with ``slice_sao_chroma_flag``), or one with
a merge flag set:

======= =====================================================================
bits    field
======= =====================================================================
59:58   cIdx
57      sao_merge_left_flag
56      sao_merge_up_flag
55:54   SaoTypeIdx (0 off, 1 band, 2 edge), the luma or chroma value
53:52   SaoEoClass
51:47   sao_band_position
46:23   four offsets of 6 bits, offset 0 in 46:41, signed (edge offsets 2
        and 3 negative as the standard implies)
======= =====================================================================

With either merge flag set, the record has ``cIdx`` 0 and no other field, and
no other SAO record follows for that CTU.

``CU`` (3), at the start of each coding unit:

======= =====================================================================
bits    field
======= =====================================================================
59:54   x0
53:48   y0
47:45   log2CbSize
44      cu_transquant_bypass_flag
43      cu_skip_flag
42      1 for MODE_INTRA
41:39   PartMode (2Nx2N 0, 2NxN 1, Nx2N 2, NxN 3, 2NxnU 4, 2NxnD 5, nLx2N 6,
        nRx2N 7)
38      rqt_root_cbf (1 where inferred, 0 for a skipped CU and a PCM CU)
37      pcm_flag
======= =====================================================================

A PCM CU's record waits for ``pcm_flag``, and its ``PCM`` records follow it.

``INTRA`` (4), after the intra mode syntax of a coding unit:

======= =====================================================================
bits    field
======= =====================================================================
59:54   IntraPredModeY of partition 0
53:48   partition 1
47:42   partition 2
41:36   partition 3
35:33   intra_chroma_pred_mode
32:27   IntraPredModeC
======= =====================================================================

For PartMode 2Nx2N, partitions 1 to 3 repeat partition 0.

``PU`` (5), for each prediction unit of an inter coding unit (a skipped CU
has one, with ``merge_flag`` 1):

======= =====================================================================
bits    field
======= =====================================================================
59:58   partIdx
57      merge_flag
56:54   merge_idx
53:52   inter_pred_idc (PRED_L0 0, PRED_L1 1, PRED_BI 2)
51:48   ref_idx_l0
47:44   ref_idx_l1
43      mvp_l0_flag
42      mvp_l1_flag
======= =====================================================================

Fields that the PU does not parse are zero, such as ``inter_pred_idc``,
``ref_idx_lX`` and ``mvp_lX_flag`` of a merge PU, and the ``ref_idx_lX`` and
``mvp_lX_flag`` of a list that the PU does not use.

``MVD`` (6), for each ``mvd_coding`` parsed, after its ``PU`` record:

======= =====================================================================
bits    field
======= =====================================================================
59      list (0 or 1)
58:43   MvdX, signed
42:27   MvdY, signed
======= =====================================================================

``TU`` (7), for each leaf of the transform tree, before its residuals:

======= =====================================================================
bits    field
======= =====================================================================
59:54   x0
53:48   y0
47:45   log2TrafoSize
44:42   trafoDepth
41      cbf_luma
40      cbf_cb that applies to this leaf's chroma residual
39      cbf_cr that applies to this leaf's chroma residual
38      cu_qp_delta_abs was parsed in this leaf
37:31   CuQpDeltaVal, signed
======= =====================================================================

For a 4x4 luma leaf of 4:2:0 video, chroma is coded with the fourth leaf, so
bits 40 and 39 are zero for leaves 0 to 2 and carry the parent's flags on
leaf 3.

``RESID`` (8), at the start of each ``residual_coding``:

======= =====================================================================
bits    field
======= =====================================================================
59:58   cIdx
57:55   log2TrafoSize of the residual block
54:53   scanIdx
52      transform_skip_flag
51:47   LastSignificantCoeffX (after the swap for the vertical scan)
46:42   LastSignificantCoeffY
======= =====================================================================

``COEFF`` (9), the non-zero coefficients of the block in decoding order
(sub-blocks from the last one down, scan positions from high to low), two to a
record:

======= =====================================================================
bits    field
======= =====================================================================
59      second coefficient present
58:54   y of the first coefficient in the block
53:49   x of the first coefficient
48:33   TransCoeffLevel of the first coefficient, signed
32:28   y of the second
27:23   x of the second
22:7    TransCoeffLevel of the second
======= =====================================================================

A block's coefficients are paired within the block only, so its last record
may carry one.

``PCM`` (11), the samples of a PCM coding unit, five to a record:

======= =====================================================================
bits    field
======= =====================================================================
59:58   cIdx (0 luma, 1 Cb, 2 Cr)
57:55   samples in the record (1 to 5)
49:0    five 10-bit fields, sample 0 in 49:40, each value right-aligned as
        read (``PcmBitDepthY`` or ``PcmBitDepthC`` bits)
======= =====================================================================

A record holds samples of one component only, in raster order. The last
record of each component may hold fewer than five, and its unused fields are
zero. Luma comes first, then Cb, then Cr.

``ROW_END`` (10), the last record of every row that ends normally:

======= =====================================================================
bits    field
======= =====================================================================
59:51   CTUs decoded
50:42   row
41      end_of_slice_segment_flag of the last CTU
31:0    bins decoded in the row (context, bypass and terminate)
======= =====================================================================

``ERROR`` (15), the last record of a row that stops on a stream fault:

======= =====================================================================
bits    field
======= =====================================================================
59:56   code (1 overrun, 2 end bit, 3 end of slice flag, 4 prefix, 5 trailing)
55:47   CTU column
46:38   row
31:0    bins decoded in the row
======= =====================================================================

Top units
---------

================================ ============================ ============================
unit                             module                       main storage
================================ ============================ ============================
slice-data reader, distributor   ``top_slice_reader``         ``fakeram_256x128``
syntax writer                    ``top_syntax_writer``        four beat buffers
row-lag scoreboard               ``top_scoreboard``           descriptor queue, lag counts
context-snapshot store           ``top_snapshot_store``       ``fakeram7_64x256``
AHB-Lite registers               ``top_registers``            fabric-clock registers
core-domain handshake            ``top_register_bridge``      request and acknowledge
pass-through pipeline            ``top_passthrough``          two stages of 521 bits
core reset synchronizer          ``reset_sync`` (wrapper)
================================ ============================ ============================

Slice-data reader
~~~~~~~~~~~~~~~~~

The entry-point table holds one 64-bit entry per row of the slice, in row
order, at ``ENTRY_BASE``. An entry gives the substream's byte address in bits 39
to 0 and its length in bytes in bits 63 to 40. The reader fetches an entry when
the scoreboard issues its row, then the substream, into the engine's 1 KB ring.
Every burst is of 1 to 16 beats and ends at or before the next 256-byte
boundary, so no burst crosses 4 KB. The reader has one AXI ID and takes reads
in order. An R beat with SLVERR or DECERR stops the slice with error code 8.

The distributor drops the bytes ahead of the substream's start in the first
beat and removes the emulation prevention bytes: a 0x03 byte that follows
two 0x00 bytes of the same substream is dropped, and the count of zero bytes
starts again after it, so ``00 00 03 00 00 03`` loses both 0x03 bytes. The
count starts at zero at each substream. The distributor packs the bytes that
remain into 64-bit words (first byte in bits 63 to 56, since the reader
takes the most significant bit first), and sends them to the engine against
its credits. The last word carries ``substream_last`` and the number of valid
bytes in ``substream_bytes`` (0 means 8). Bytes after the end are zero. The
engine sees only the bytes that remain, so its length checks (fault codes 1
and 5) count them and not the bytes in memory.

Syntax writer
~~~~~~~~~~~~~

The writer drains the four ``syntax_`` streams into 128-bit beats.
Row ``k`` of a slice (counted from the slice's first row) writes its records from ``OUT_BASE + k * OUT_STRIDE`` upward, the first record
of a beat in bits 63 to 0. ``OUT_BASE`` and ``OUT_STRIDE`` are multiples of 16.
A burst has 1 to 4 beats and ends at or before a 64-byte boundary, so it
never crosses a 256-byte boundary. The
writer issues AW only for records that the engine has already queued, so a
burst never waits on a lagged row. Engines take turns for AW round robin, and
at most three bursts are issued and not yet written. A row's last odd record is written as a
half beat with ``WSTRB`` 0x00FF. A B response other than OKAY stops the slice
with error code 9.

Each engine has its own credits and its own beat buffer of four beats, so the
four engines drain at the same time. W takes the beats of the oldest burst
from its engine's buffer, through one register that drives the port. A credit is given only while the buffer has room
for it and for every record credited and not yet received. A credit holds
its place for five cycles:

* the writer's credit register and the engine's input register
* the FIFO's credit count and its SRAM read
* the FIFO's output register, from which the record is taken

Five records in flight, the open pair and one beat on W fill the four beats,
so a single engine still drains one record a cycle. A whole burst also fits
in the buffer and is gathered while the bursts ahead of it are written, so
W can run at one beat a cycle when several engines have records. With longer
bursts W would wait on the burst's one engine, which delivers one record a
cycle, half the beat rate.

Scoreboard
~~~~~~~~~~

The scoreboard issues rows in order. It keeps, for each engine, the number
of CTUs finished by its current row, and computes each engine's lag limit
from the engine of the row above. It also measures, for the registers, the
cycles from the upper row's ``lag_ctu_done`` for CTU 1, or from the issue
of the row below if later, to that row's ``status_first_bin``
(``HANDOFF_MAX``, Context handoff), the bins decoded
(``BIN_COUNT``) and the cycles with any engine busy (``BUSY_CYCLES``).

Rows retire in issue order once their records are written, so ``SLICE_DONE``
never runs ahead of a slower row. At most eight rows are issued and not yet
retired. Behind a slow row the scoreboard holds the next issue until the
oldest row retires. It also holds a row's issue while an older row still
waits for words of the snapshot slot that the new row would clear, and a new
slice's first row while a row of the slice eight slices back has not
retired, because the slice's 3-bit tag selects its error flag. Each hold
waits only on older rows, so none can deadlock.

A ``STOP`` lets the rows in flight finish, issues no more, empties the
descriptor queue and sets ``STATUS.STOPPED``.

Snapshot store
~~~~~~~~~~~~~~

``fakeram7_64x256``, single port. Slot ``s`` (0 to 7) holds words ``5s`` to
``5s+4`` for rows with ``row mod 8 = s``. Slot 8 (words 40 to 44) is set aside
for the slice's initial contexts. The base design does not use it, because
every row that initializes runs its own init engine (39 cycles), which is
shorter than a row's wait for its lag limit.

Each slot has a valid bit for each word. Issuing a row clears the valid bits
of the slot that the row will write, and the scoreboard issues it only once
no older row still waits to restore from that slot. A restore request names a slot. The
store serves a waiting reader each word that is valid, in word order, and
forwards a word being written straight to a reader waiting for it.

The arbiter is round robin over seven requesters (three write paths, four
read ports) with one SRAM access per cycle. A write's credit returns when the
word is written to the SRAM. The two engines on the store's
back side (``u_row1`` and ``u_row2``, east of the vertical arm) share one write path through a 2:1 mux and
register in the back channel.

AHB-Lite registers and the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers sit on ``fabric_clk``. The descriptor registers are fabric-side
staging registers, copied into the core domain by ``START``. Core-side values
(status, counters) are read through a request and acknowledge handshake with
two-flop synchronizers on each side, and the AHB access waits (``HREADYOUT``
low) until the acknowledge returns.

Clocks, resets and modes
------------------------

=============== =========== ========= ==========================================
clock           port        period    domain
=============== =========== ========= ==========================================
``core_clk``    core_clk    1.111 ns  engines, reader, writer, scoreboard, store,
                                      pass-through
``fabric_clk``  fabric_clk  2.5 ns    AHB-Lite registers
=============== =========== ========= ==========================================

The two clocks are asynchronous. Both run at 10 ns in the ``scan_shift`` mode,
with ``scan_en`` and ``test_mode`` held at 1.

Resets:

* ``core_rst_n`` is asserted asynchronously and released through a two-flop
  synchronizer in the top. It is also ARESETn of both AXI ports. Its
  synchronized form forces ``axi_rd_arvalid``, ``axi_wr_awvalid`` and
  ``axi_wr_wvalid`` low from the moment of assertion, and reaches the engines as
  a timed synchronous input.
* ``ahb_hresetn`` is HRESETn, released synchronously to ``fabric_clk``.

A core reset alone abandons every AXI transaction in flight (the interconnect
port is reset with it), clears the engines, scoreboard, descriptor queue,
reader, writer and store valid bits, and returns the counters to zero. The
fabric registers keep their values. While the fabric side sees the core
domain in reset, an access to a core-side register completes at once with an
ERROR response.

A fabric reset alone returns the registers to their defaults. A slice that is
running keeps its captured descriptor and finishes. A descriptor queued but
not yet started stays queued. A ``START`` that is under way when
``ahb_hresetn`` is asserted is either queued with the descriptor as written or
not queued at all. The bridge's hold registers, which the core samples, have
no reset. After a fabric reset the bridge waits five fabric cycles, and then
for its synchronized acknowledge to be low, before it launches an access.
This covers an access that the reset dropped only while ``core_clk`` is fast
enough, as the integration notes give under Clocks and resets.

Every functional flop has a synchronous reset or none. Only the core reset
synchronizer has asynchronous reset flops, because ASAP7's scan flops have no
reset pin.

Clock gating: the engine's root clock gate stops the arithmetic decoder,
context table, parser, residual decoder and packer when the engine holds no
row. Its enable is also high while the engine's reset is asserted, because
every gated flop has a synchronous reset, and until the packer, the above-row
write and the snapshot save have drained. The substream write side, the
above-row serve side and the ``syntax_`` drain side stay on the free-running
clock.

Scan
----

Full scan. Every flop except the reset synchronizer's is swapped for an SDFH
scan flop by our own script, and chains are stitched by location. No chain
mixes clocks. Each engine has four chains. The top has four core chains and
one fabric chain of its own and brings out the sixteen engine chains, 21 in
all. Clock gates take ``scan_en`` on their test enable.

Floorplan
---------

.. code-block:: text

                 north: AXI, AHB, clock, reset and scan pins
    +----------------+---------------------+----------------+
    | u_row0 (R0)    | AXI, AHB | staging  | u_row1 (MY)    |
    | SRAMs on the   | column   | buffer   | SRAMs on the   |
    | outer edges    |          |          | outer edges    |
    +--stage 1-------+   crossing band     +-------stage 2--+  horizontal arm
    | u_row3 (MX)    | mux      | snapshot | u_row2 (R180)  |
    |                | column   | store    |                |
    |                | scoreboard, writer  |                |
    +----------------+---------------------+----------------+
    west: ref_in                                  east: ref_out

Engine. The engine is a rectangle sized so that its synthesized cell area
plus its SRAM area is 54% of the core. The SRAM area is 1,755 um2 (two
``fakeram_256x64`` and one ``fakeram7_256x32``). At 25,000 cells of about
0.11 um2 the logic is 2,750 um2, so the core is about
(2,750 + 1,755) / 0.54 = 8,340 um2, near 100 um by 84 um. The final figure
follows synthesis: with PCM and the reworked residual decoder the engine's
cells came to about 5,600 um2 (47,166 cells), so its core is about
(5,600 + 1,755) / 0.54 = 13,620 um2 and the engine is 100 um by 137.4 um
(507 rows). The die grows to 272 um by 294.8 um with the wider vertical arm
below and the same channel widths. The three SRAMs stand flush with the outer
edges (north and west in the master orientation) with their pin edges
toward the logic, a routing channel and a soft placement blockage on that
side. Every pin is on the two spine-facing edges (east and south in the
master), and the busiest ones start at the inner corner. The snapshot pins
(525 of them) take every third M4 track of the east edge from 8 um above the
corner up, about 80 um, so that the snapshot buses enter the vertical arm straight
across from the store's mux column (``u_row3``), its back channel
(``u_row2``) or the crossing band (``u_row0`` and ``u_row1``), and never run
along the horizontal arm. The clock pin sits on the south edge at the
corner, and the above-row pins are spread over 36 um of the south edge just
west of it, because the south edge faces the horizontal arm in all four
placements and half of the above-row links cross it. Packed beside the clock
pin, the above-row wires turned west through the same tiles as the lowest
snapshot wires, and the detailed route failed there. Every port register is
placed beside its pin before global placement. No engine pin faces the
body of an SRAM in the arm without a channel of at least 8 um between them.

Vertical arm. Each fakeram has its pins on one edge and blocks M1 to M4, so
each SRAM in the arm has its logic column on the pin side and a routing
channel of at least 8 um on its back side, where the engine pins across
from it are reached. The staging buffer (16.72 by 84 um) and the AXI and
AHB column fill the north half. The snapshot store (33.25 by 46.8 um) stands
just south of the cross with its mux column of 19 um on its pin side.
The arm is 72 um wide: 33.25 um of store, 19 um of column and about 20 um
of back channel, where the back-side engines' write merge stands. The plan
first set 56 um for about 12,000 top cells. The top's own logic came to
about 43,000 cells (7,540 um2 placed), which filled three quarters of the
narrower arm's free rows, and the repair after the clock tree could not be
legalized there. At 72 um the same cells take about half. A crossing band
of at least 20 um free of SRAM lies around the horizontal arm.

Horizontal arm and die edges. These are plain channels of at most 12 um,
except for the two pass-through register clusters at the ends of the
horizontal arm. The die is 272 um by 294.8 um: two engines of 100 um plus
the 72 um arm across, and two engines of 137.4 um plus the 12 um arm and two
4 um edge channels down.

Die outline. Every size is rounded to the grids that the pins need, so
that they land on tracks in all four orientations:

============================ ============ ==========================================
item                         size (um)    derivation
============================ ============ ==========================================
engine width                 100.008      fixed at 100 um, on the 0.054 um site grid
engine height                137.448      (5,600 + 1,755) um2 / 0.54 / 100 um = 136.2 um of core, as 507 rows of 0.27 um and the die margins
vertical arm                 72.024       store 33.25, mux column 19, back channel 20
horizontal arm               11.976       the 12 um channel, on the 0.048 um track grid
die-edge channel             3.984        4 um, on the 0.048 um track grid
die width                    272.040      2 x 100.008 + 72.024
die height                   294.840      2 x 137.448 + 11.976 + 2 x 3.984
die area                     80,208.3     272.040 x 294.840 um2
============================ ============ ==========================================

Crossings of the vertical arm. Horizontal traffic crosses on M6 everywhere,
and on M2 and M4 only where no SRAM stands. The demand is about 1,500 wires
(the pass-through bus, the merged snapshot write bus, the shared read bus,
two above-row links, and the east engines' substream, syntax and command
ports) against about 3,000 M4 and M6 tracks net of straps. The pass-through
bus crosses on M6 over the lower half of the staging buffer, and the
snapshot buses and above-row links use the crossing band and the M6 over
the store. Each band is planned under 70% of its tracks.

Pass-through pins. The 521 ``ref_in`` pins and the 521 ``ref_out`` pins take
every third M6 track of the west and east edges, centred on the horizontal
arm and reaching about 60 um over the engines on each side, clear of the M8
straps. In the 12 um arm alone, on every M4 and M6 track, they overflowed the
global route at both ends of the arm, and on every other M6 track over 88 um
they still overflowed in the pin columns at the die edges.

Routing layers. Engines route on M1 to M5, so the top routes M6 and M7 over
them. M8 and M9 carry power.

Power
-----

Engines have M1 and M2 followpins and M5 vertical straps, which are also the
block's supply pins, with M5 straps across the SRAMs' M4 supply bars. The top
has M1 and M2 followpins, M5 to M7 straps in the spine and an M8 and M9 mesh
over the whole die that reaches the engines' M5 straps through via stacks.
The top is fed at bump locations on M9, 50 um apart on each rail, each bump
given as several source points across its pad, because M9 is thin and a
single point overstates the drop.

The floorplan's mesh has one 1.6 um strap of each rail every 25 um on M8 and
M9. An engine's M5 pins are 0.12 um wide (3.9 ohm/um), and the top's drop
analysis draws each engine's current from the middle of each pin, so a
mesh that meets the pins only every 25 um leaves most of the drop in them.
Since M8 and M9 carry no signal, the routed top takes more of both in a
routed ECO: M9 pairs at each quarter of the pitch, an M8 pair every 25 um
that crosses the middle of every engine, and an M8 strap in every other
free place, with stacks onto the engines' pins under the new M8 straps
wherever they clear the routed M6 and M7 wires.

The 3% static drop limit is shared as 0.5% inside an engine and 2.5% in the
top, because the drops of the two levels add. A block's own drop reads about
0.2% on this kit. The SRAMs alone draw about 1.2 W/mm2 of die at 4 mW for each
256x64 and 256x32 SRAM and 6 mW for each 64x256 and 256x128 SRAM.

Clock trees
-----------

The ``core_clk`` pin is at the middle of the north edge. A placed trunk runs
down the vertical arm to the cross, where the four engine clock pins, one at
each inner corner, are equidistant. It has a BUFx12 about every 50 um, a
BUFx24 at the cross and one BUFx12 beside each engine's clock pin. The top's
own registers, clock gates and SRAMs are on a separate tree built by the
tree builder, with the engine pins held off it. That tree hangs from the
pin behind a chain of BUFx2, whose length is chosen after the tree is built
so that the mean arrival at the top's registers equals the engine pin's
arrival plus the engine's mean register arrival behind its pin (written
with each timing view), at the slow corner. The engine's port budgets count
from that mean arrival, which is why the top is balanced to it and not to
the engine's longest tree path. SRAM clock pins join the register tree, not
a separate macro tree. ``fabric_clk`` enters at the north edge and clocks
only the AHB block and its side of the synchronizers.

Inside the engine, the tree builder matches the free-running branch to the
gated one with a chain of buffers from the clock pin, and it overshoots,
so stages are taken out of that chain until the branch's mean arrival is
within half a stage of the mean of every register. Register enables are
mapped to clock gates, and a port register bank behind such a gate stands
one subtree later than the rest (the above-row serve data registers 71 ps
late in run row-cts-9). Where a gate's port registers stand more than
half of the 55.5 ps allowed from the mean late on average, the gate's
clock pin moves up the tree a stage at a time while its worst port
register comes nearer the mean.

Left to the tree builder, the engine pins and the top's clock gates shared
one macro tree, on which every gate was placed to match the engines'
insertion delay, and the top's registers spread from 408 to 1,042 ps.

The top is placed and its tree built against the engine's views written
after the engine's own tree, with placement estimates, so that the top's
layout can start while the engine is routed. Sign-off and flat timing read
the routed engine's views, so any difference in the engine's latency shows
there.

Budgets
-------

============================ ===================== ==============================================
item                         figure                derivation
============================ ===================== ==============================================
register to register logic   about 855 ps at SS    1,111 ps less 33 ps uncertainty, 131 ps
                                                   clock-to-QN of SDFHx1 with derate, 37 ps
                                                   setup, and 5% OCV on the rest
bin loop                     about 900 ps at SS    the same with SLVT scan flops (76 ps, 22 ps
                                                   setup) on the loop's registers
engine port paths            35% of the period     each side of an engine boundary, leaving 30%
                             inside the engine     for the top-level wire and buffers
engine input hold            30 ps outside         the top's launching flop (SDFHx1, 33 ps
                             the engine            clock-to-QN at FF with derate); the rest of
                                                   the hold margin is the engine's own
context handoff              20 cycles at most,    CTU 1's last bin to the next row's first bin,
                             21 to 33 as built     through the save, the lag limit, the above-row
                             with SAO, 23 to 38    read and the start of CTU 0 (a miss)
                             without
throughput                   3.2 bins per cycle    four engines at 0.9 bins per cycle each, less
                                                   the wavefront ramp
cells                        25,000 per engine,    ``BYPASS_BINS`` set to come nearest
                             12,000 in the top
SLVT                         at most 35% of cells  counted at each level
IR drop                      0.5% engine,          shares of 3%
                             2.5% top
pins                         about 830 per engine  about 4.5 pins per um on M4 and M5 over
                                                   about 185 um of edge
============================ ===================== ==============================================

Size
----

The engine was synthesized at each allowed ``BYPASS_BINS`` (Yosys, ASAP7 RVT
at SS, SRAMs as black boxes, before scan):

============= ======== ======
BYPASS_BINS   cells    flops
============= ======== ======
2             36,910   5,023
3             37,301   5,026
4             38,496   5,038
============= ======== ======

The setting moves the count by under 5%, so the engine stays near 37,000
cells, about 48% over the planned 25,000. By unit at ``BYPASS_BINS`` 3: bin
engine 14,103 (of which the 154-variable context table with its two
candidate read ports and the snapshot port is most), parser 10,053, residual
decoder 7,906, row control 1,655, packer 1,572, substream buffer 1,176,
syntax FIFO 538, above-row buffer 392. The top's own logic synthesizes to
about 26,600 cells with register enables mapped to clock gates, against
12,000 planned: the three snapshot input buffers of three 256-bit words and
the pass-through stages alone hold 4,114 flops. Neither count was padded or
cut. The figures are from synthesis of the first complete RTL, before the
timing rework of the parser and residual decoder, which adds logic.
