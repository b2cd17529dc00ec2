Integration notes
=================

These notes are for the chip team that places ``cabac_array`` in the SoC.
Ports and registers are in the interface document, the budgets in the design
plan.

Placement and pins
------------------

* Every AXI4, AHB-Lite, clock, reset and scan pin is on the north edge.
  ``ref_in_*`` is on the west edge and ``ref_out_*`` on the east edge, so the
  neighbouring inter-prediction block's reference bus runs straight through.
* The block routes signals on M1 to M7. M8 and M9 carry its power mesh, which
  the SoC grid must feed at bump locations (the IR-drop figures assume each
  bump fed as several points across its pad).
* The four engines are the same hardened macro in four orientations (R0, MY,
  R180, MX), so a change to the engine is one abstract and one timing view.

Clocks and resets
-----------------

* ``core_clk`` is 900 MHz and ``fabric_clk`` 400 MHz, asynchronous to each
  other. Both run at 100 MHz in scan shift.
* ``core_rst_n`` is asserted asynchronously and released inside the block
  through a two-flop synchronizer. It is also ARESETn of both AXI4 ports, so
  the interconnect port that faces the block must be reset with it.
* ``ahb_hresetn`` is HRESETn, released synchronously to ``fabric_clk``.
* After a fabric reset the register bridge waits five fabric cycles before
  its next core-side access. An access that the reset dropped can still be
  acknowledged by the core after that. Its acknowledge can reach the
  bridge's ready logic as late as two crossing-wire delays, two ``core_clk``
  periods and three ``fabric_clk`` periods after the reset edge, so the wait
  covers it only while two wire delays and two ``core_clk`` periods fit in
  two ``fabric_clk`` periods. With
  ``fabric_clk`` at 400 MHz and the crossing wires at their 1.111 ns bound,
  a fabric reset therefore needs ``core_clk`` at 720 MHz or more. With a
  slower core clock, a new access can complete with the acknowledge and data
  of the dropped one.

Timing budgets at the ports
---------------------------

==================== ===================== =====================
group                input delay           output delay
==================== ===================== =====================
``axi_*``            444 ps                444 ps
``ahb_*``            1.1 ns (fabric)       1.1 ns (fabric)
``ref_in_*``         611 ps
``ref_out_*``                              556 ps
scan ports           4 ns (scan shift)     4 ns (scan shift)
==================== ===================== =====================

Budgets count from the mean clock arrival at the block's registers.

Software sequence
-----------------

1. Write the entry-point table (one 64-bit entry per row: address in bits 39
   to 0, length in bytes in bits 63 to 40). The substreams stay where they
   are in the NAL unit, with their emulation prevention bytes, and the
   lengths count those bytes.
2. Write the descriptor registers and set ``CONTROL.START``. A second slice
   can be queued at once. ``START`` with two slices queued returns ERROR.
3. Wait for ``IRQ_STATUS.SLICE_DONE`` (or ``ERROR``), read ``STATUS`` for the
   error code, then clear ``IRQ_STATUS``.
4. To stop without a reset, set ``CONTROL.STOP`` and wait for
   ``STATUS.STOPPED`` and ``STATUS.AXI_IDLE``.

Test
----

The block has 21 scan chains: 16 from the engines (four each), four core
chains and one fabric chain of the top. Scan enable also drives the test
enable of every clock gate.
