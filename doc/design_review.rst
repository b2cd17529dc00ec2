Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below came with a failing
case, and the plan was changed as shown. The last column names the bench run
(``+test=NAME`` of the top-level testbench) or the flow run that covers the
fix. A cover marked open has not run yet; the README lists what is still
open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-1
     - At power-on the engine holds no row, so its root clock gate is closed
       while the core reset is asserted and the synchronously reset flops
       leave reset unknown. A packer valid flop that starts at 1 writes a
       garbage record.
     - serious
     - The gate's enable is also high while the engine's reset is asserted
       and until the packer, above-row write and snapshot save have drained.
     - bench ``core_reset`` passes (reset while engines are idle and busy);
       the four-state Icarus run (``make four-state``) shows no unknown
       control output after either reset
   * - DR-2
     - Four slices of 17 rows with the configuration held while busy: the
       last row of each slice runs alone, about 3.06 bins per cycle.
     - serious
     - Two-entry descriptor queue, row commands carry their slice's
       parameters, the next slice's rows issue as engines free up, and the
       lag rule holds across slices.
     - bench ``workload`` passes with six slices back to back; it measures
       2.35 bins per cycle, short of 3.2 for other reasons (README)
   * - DR-3
     - The writer drops ready while the engine still sees last cycle's
       registered ready, so one record is lost and another repeated. The same
       happens at the snapshot store.
     - serious
     - Every stream between an engine and the top uses credits, one per
       word.
     - bench ``axi_stress`` and ``contention`` pass, record for record
   * - DR-4
     - ``OUT_BASE`` 0x4000_0000, a 5-beat burst, then 16-beat bursts from
       0x50 cross 4 KB at 0x4000_1000.
     - minor
     - Every read and write burst ends at or before a 256-byte boundary.
     - the bench's AXI checker on every run, with unaligned bases in the
       vectors: no crossing seen
   * - DR-5
     - A core reset after 5 of 16 R beats leaves 11 beats owed, and VALID
       outputs from synchronously reset flops stay high until an edge.
     - serious
     - ``core_rst_n`` is ARESETn of both AXI ports, so transactions in flight
       are abandoned on both sides; the asynchronously asserted synchronizer
       output forces the VALIDs low at once. A stop control and an AXI idle
       status let software stop without a reset.
     - bench ``core_reset`` passes (reset with reads and writes owed on both
       ports, VALID checked in the reset cycle); a reset inside a long write
       burst is not yet forced
   * - DR-6
     - A picture one CTB wide: row 0 never finishes CTU 1, so it never saves,
       and row 1 waits forever or restores a stale snapshot.
     - serious
     - A row initializes when it is the first of its slice or the picture is
       one CTB wide, and then no save is expected.
     - bench ``narrow`` passes (1-CTB and 2-CTB wide pictures)
   * - DR-7
     - The writer issues a 16-beat AW for a row whose FIFO runs dry because
       the row waits on the row above, whose FIFO then fills. AXI forbids
       interleaving another burst's W data, so both rows stop.
     - serious
     - Engines report their queued record count and the writer issues AW only
       for records already queued; a row's last odd record is a half beat.
     - bench ``slow_writes`` passes (slow W acceptance, residual-heavy CTUs)
   * - DR-8
     - The fabric reset released through a synchronizer loses an AHB write
       made in the first cycle after release.
     - serious
     - The fabric reset is HRESETn (``ahb_hresetn``), released synchronously
       to ``fabric_clk`` and timed as an AHB input.
     - bench ``fabric_reset`` and ``core_reset`` pass (access in the first
       cycle after each reset ends)
   * - DR-9
     - A 46 um arm cannot hold the 33.25 um store with its logic column and a
       back channel, and the store's back edge blocks about 157 engine pins.
     - serious
     - A 56 um arm, an 8 um or wider channel on every arm SRAM's back side,
       the store just south of the cross, and no engine pin facing an SRAM
       body.
     - the floorplan check passes on the engine and on the placed top (run
       top-place-4)
   * - DR-10
     - The SRAMs block M1 to M4 over 131 of the arm's 180 um; at the store M6
       alone carries about 1,347 crossing wires on 731 tracks.
     - serious
     - The back-side engines' write buses merge 2:1 behind the store, the
       pass-through bus crosses on M6 over the staging buffer, the snapshot
       buses use a crossing band of at least 20 um, and each band is planned
       under 70% of its tracks.
     - global-route congestion per crossing band (run top-route-1): M4 and
       M6 under 70% in every band of the vertical arm, but 272 overflow
       left in the arm, so open
   * - DR-11
     - The bin-loop budget used best-case flop timing: RVT SDFHx1 at SS has
       124.6 ps clock-to-QN and 37 ps setup, about 45 ps more than planned.
     - minor
     - 855 ps for paths between RVT flops, and SLVT scan flops on the bin
       loop's registers, counted in the 35% share.
     - engine at SS with scan flops: WNS -46.4 ps after the clock tree
       (row-cts-1) and -105.0 ps at global route (row-route-1), open; SLVT
       1.9% of the engine's cells
   * - DR-12
     - The SRAM powers alone give 1.36 W/mm2; with one source point per bump
       the top reads 2.7%, over a 2% share.
     - minor
     - 0.5% in an engine and 2.5% in the top, each bump given as several
       source points across its pad.
     - the ``ir`` check at both levels (open)

Second review
-------------

A second reading of the plan, with the design as it then stood, gave four
more cases. Each one holds for the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-13
     - Entry-point offsets count the emulation prevention bytes of the slice
       data, and no unit removed them. A substream stored as
       ``5A 00 00 03 01`` reached the arithmetic decoder with its 0x03, and the
       rest of the row decoded wrongly. Random data needs such a byte about
       once in 4 MB, so no generated vector showed it.
     - serious
     - Memory holds the NAL unit's bytes and the entry lengths count the
       inserted bytes. The slice-data reader removes every 0x03 that follows
       two zero bytes of the same substream. The model's encoder inserts the
       bytes, and two slices of ``ctb_sizes`` are biased to zero bins so that
       removals fall at every byte position of a beat and of a word.
     - bench ``ctb_sizes`` (279 removals), ``stream_faults`` and
       ``registers``; libde265 decodes every fault-free picture of the cases
       from the stored bytes
   * - DR-14
     - A row faults in CTU 0 while the three rows below it are issued and wait
       for its snapshot. With no save, they never finish, and the faulted
       row's unread words stay in its rings ahead of the next row's data.
     - serious
     - Already in the design: a row that faults before its save still sends
       its five words, the faulted row counts as finished for the lag rule,
       and the engine and the reader discard the rest of its substream. The
       records of the rows below are left open by the specification.
     - bench ``stream_faults``: an overrun late in CTU 0 of row 4 with rows 5
       to 7 waiting, a prefix fault in CTU 0 with 6 KB left to discard, each
       followed by a slice on the same engines that must match exactly
   * - DR-15
     - ``ahb_hresetn`` during a ``START``: the core still sees the request
       for two core cycles after the fabric side has reset, and could capture
       descriptor fields that the reset is changing.
     - serious
     - Already in the design: the bridge's hold registers, which the core
       samples, have no reset, and the bridge launches no new access until
       the old request and acknowledge have cleared. The specification now
       states that such a ``START`` queues the slice exactly as written or
       not at all.
     - bench ``fabric_reset``: the reset swept over every fabric edge of a
       ``START`` while a slice runs, each outcome checked at the ports and in
       memory
   * - DR-16
     - Main profile streams may contain PCM coding units, but the reader had
       no raw read and the decoder no restart within a row, so PCM samples
       would be decoded as bins.
     - serious
     - PCM is decoded: ``pcm_flag`` as a terminate bin, byte alignment, raw
       samples of ``PcmBitDepthY`` and ``PcmBitDepthC`` bits in ``PCM``
       records, then a restart of the arithmetic decoder with the contexts
       kept. A new register carries the PCM fields of the sequence.
     - bench ``ctb_sizes`` (43 PCM CUs) and ``narrow`` (21), ``registers``
       (five refused PCM descriptors); libde265 agrees on 30,048 PCM samples

Changes from the flow
---------------------

The top's global route on placed engine views and its first clock tree
gave two more cases, which change the floorplan. They are listed here with
the same columns.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-17
     - With the snapshot pins on the engines' south edges, spread over 67 um
       from the inner corner, every snapshot wire crosses the engine's last
       30 um on M6, the only horizontal layer over an engine, to reach the
       vertical arm. A cut 10 um inside the engine, 100 um tall, offers about
       875 M6 tracks at the router's count and the horizontal arm about 620,
       against about 1,500 wires, and the top's global route overflowed by
       9,958 even with M6 at its full count.
     - serious
     - The snapshot pins take every third M4 track of the engine's east edge
       from 8 um above the inner corner up (every other track from the
       corner itself crowded the engine's corner, run row-route-2), so that
       the buses enter the vertical arm
       across from the store's mux column, its back channel or the crossing
       band. The pass-through pins fill the horizontal arm's M4 and M6
       tracks. No engine pin faces an SRAM body without a channel of at least
       8 um.
     - run top-route-2 (overflow 815 from 9,958); the floorplan check at both
       levels; the top's own global route is open
   * - DR-18
     - The vertical arm of 56 um was sized for about 12,000 top cells. The
       top's own logic is 43,167 cells after synthesis (7,540 um2 placed),
       which filled about three quarters of the arm's free rows, and the
       clock tree's repair (644 hold buffers and 868 resized cells) could
       not be legalized: 1,024 cells were left unplaced.
     - serious
     - The arm is 72 um wide and the die 272 um. The store's mux column
       grows to 19 um and its back channel, where the back-side write merge
       stands, to about 20 um. The cell count itself stays open against the
       specification's estimate.
     - the floorplan check (arm width); the top's clock tree run after the
       change
