# CABAC decoder array

The wavefront-parallel HEVC CABAC decoder array of an 8K broadcast decoder
SoC, in ASAP7 at 900 MHz. Four placements of one hardened row engine
(`cabac_row`) each decode one CTU row of a wavefront-parallel slice. The top
(`cabac_array`) fetches slice data over a 128-bit AXI4 read master, hands the
context variables from row to row through a shared snapshot store, enforces
the two-CTU wavefront lag and writes the decoded syntax back over a 128-bit
AXI4 write master. Software programs it over AHB-Lite. A 512-bit reference bus
of the neighbouring block passes through two register stages of the top.

![The routed engine after its RTL ECO (run row-rtl-eco-1, commit 10abb5e,
database of row-eco-10 on the RTL of 89eac49): the three SRAMs on the north
and west edges, cells in grey under the M2 to M5 wires, and the inner corner
at the bottom right](doc/figures/cabac_row_routed.png)

The routed top after its power grid ECO (run top-power-eco-1, commit
bbc2d27), with the engines and SRAMs in grey under the spine's M2 and M3
wires, is in
[doc/figures/cabac_array_routed.png](doc/figures/cabac_array_routed.png).
The placed engine of run row-cts-9 is in
[doc/figures/cabac_row_placed.png](doc/figures/cabac_row_placed.png), and
the placed top of run top-cts-9 (commit 65bc419) in
[doc/figures/cabac_array_placed.png](doc/figures/cabac_array_placed.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The top's cell count, the workload
throughput, the context handoff and flat timing at SS miss their targets,
and the ECO revision (persistent Rice adaptation) is **not started**. The
figures in this section name their run, and the runs table names each
run's commit.

The scoreboard and the engines follow the plan's rules for queued slices
and stream faults, each with a bench case (`queue_depth` in the
`contention` run, `fault_edges` in the `stream_faults` run, testbench
notes):

* the scoreboard holds a row's issue while an older row still has to
  restore from the snapshot slot that the row would clear, while eight
  rows wait to retire, and a slice's start while its 3-bit tag is in use;
* a faulted row's engine waits for its held above-row write before it goes
  idle, so `lag_ctu_done` gives one pulse for each CTU finished;
* a sub-block's `COEFF` records leave only once no bin of the sub-block can
  still overrun, and the output packer holds them until the sub-block is
  complete;
* the bins of a bypass group ahead of the one that needs a bit past the end
  are counted, and the records that they complete go out;
* CTU 0 starts only once the decoder's first 9 bits are in the substream,
  so a start past the end gives the `ERROR` record alone, and
  `status_first_bin` passes the same overrun filter as `status_bins`;
* an overrun on `end_of_slice_segment_flag` names the CTU just decoded;
* records completed by bins ahead of the faulting bin go out before the
  `ERROR` record, among them the last `CU` and `PU` records of a skipped or
  merged CU, each once;
* the `INTRA` record takes the age of its last intra mode bin, so it goes
  out ahead of the `ERROR` record exactly when that bin came before the
  faulting bin;
* at an overrun on a skipped CU's `merge_idx`, the skip state of the cycle
  before the faulting bin decides whether that CU's `CU` record goes out,
  and a CU whose record left at that cycle stays closed.

Every bench run passes (12 of 12), with 3.134 bins per cycle on the
workload (124,408 core cycles) and `HANDOFF_MAX` at 16 cycles. The packer
keeps four places: with eight the workload reads 3.135, but the engine then
synthesizes to 56.0% of its core, over the floorplan check's 54% plus 2
points.

### Engine

The engine's layout is the routed database of run row-route-20 (RTL of
89eac49, 47,539 cells after synthesis, 55.1% of its core) with two routed
ECOs. The timing ECO (`make cabac_row-timing-eco`, run row-eco-10) makes
threshold swaps alone, which keep every wire, because the kit's SLVT and RVT
cells differ only in their threshold layers. The RTL ECO (`make
cabac_row-rtl-eco`, run row-rtl-eco-1) takes this commit's one RTL change
since then, the parser's `skip_open_last`, by moving one gate input to an
AND that the netlist already holds, with the two nets' wires edited by
hand and checked by the router. A database synthesized from this RTL passes
the RTL ECO unchanged. Sign-off compares the RTL ECO's database with a
synthesis of this RTL made beside it (run row-signoff-12):

| figure | engine, run row-signoff-12 |
|---|---|
| verdict | SIGNOFF PASS, 27 checks passing |
| setup at SS | +9.8 ps |
| hold at FF, TT and SS | +1.3, +11.8 and +23.4 ps |
| port registers from the mean clock arrival | 33.6 ps at most |
| clock slew at typical | 42.7 ps |
| IR drop | 0.30% |
| power at sign-off | 29.8 mW |
| cells at sign-off, buffers and ties aside | 42,915 |

### Top

The top's layout is run top-route-15 (global route to final database on the
engine views of run row-eco-10, which the RTL ECO leaves unchanged in every
byte) with three routed ECOs:

* the timing ECO (`make cabac_array-timing-eco`, run top-eco-3) swaps
  thresholds alone;
* the slew ECO (`make cabac_array-slew-eco`, run top-slew-eco-1) gives the
  syntax writer's 111-load buffer a twin on its input net that takes the
  farther 55 loads, and routes only the three nets on the two again;
* the power grid ECO (`make cabac_array-power-eco`, run top-power-eco-1)
  adds supply straps on M8 and M9, which carry no signal, and 2,680 stacks
  onto the engines' M5 supply pins where they clear every routed M6 and M7
  shape, so no signal wire moves.

Sign-off on the power grid ECO's database with the engine of run
row-rtl-eco-1 (run top-signoff-8):

| figure | top, run top-signoff-8 |
|---|---|
| setup at SS | +3.2 ps |
| hold at FF, TT and SS | +7.5, +17.4 and +24.0 ps |
| port registers from the mean clock arrival | 37.4 ps at most |
| clock slew at typical | 44.6 ps |
| pins over the slew limit | 0 |
| DRC and routing | 0 violations |
| IR drop | 1.93% on VSS (13.5 mV), 1.78% on VDD (12.4 mV), run top-signoff-9 |
| power at sign-off | 149.8 mW, of which 29.8 mW in each engine (run top-signoff-9) |
| cells at sign-off, buffers and ties aside | 41,021 |

Run top-signoff-8 passes every check but `levels`, with the cell count and
the throughput open as listed misses. `levels` failed because the engine's
own run of this GDS (run row-signoff-12) had not yet finished when it
looked, and its power and IR drop ran without the engine's own power. Run
top-signoff-9 (`--only power,ir,levels`, after run row-signoff-12) passes
all three with the engines' power counted.

The drop analysis sets each engine's power on its instance, 29.8 mW each,
and feeds each supply pin of an engine at its middle, which the power grid
ECO's straps and stacks now reach (run record top-power-eco-1). Flat timing
of the whole array on these databases (run flat-4) misses setup by 16.6 ps
at SS on two paths into engines (the core reset into `u_row2`,
`scan_in[13]` into `u_row3`) and hold by 12.6 ps at SS on engine outputs
into the top (`status_row_done` into a top clock gate's enable,
`snapshot_wr_data` into the store's west buffer), while hold at FF passes
(+1.3 ps).

Closed:

* specification, interface and design review documents (DR-1 to DR-18);
* Python reference model, its tables and syntax checked against six x265
  WPP streams, and every fault-free picture of the cases decoded by libde265
  from the stored bytes (`model/de265_check.py`, 27 pictures, PCM samples
  compared);
* RTL of every unit of both levels, including PCM and emulation prevention
  removal; the syntax writer's AW request is registered, so its arbiter and
  issue start from flops, with an assertion that a registered request always
  matches the state it is granted in;
* testbench: 12 runs, all passing at both levels, with the fabric reset
  swept over every edge of a `START`, a fault in CTU 0 with three rows
  waiting, 279 removed emulation prevention bytes at every byte position of
  a beat, and a check that no slice ends while a write response of its rows
  is owed;
* coverage from the bench, also in CI: top 99.1% of lines and 98.8% of
  branches (run top-signoff-8), engine 98.8% and 98.6% (run row-signoff-12), against
  90%;
* mutants at both levels, also in CI: top 27 of 30 and 16 of 20 control
  (run top-signoff-8), engine 28 of 30, 19 of 20 (run row-signoff-12), against 85% and
  70%. The testbench notes give the reason for each survivor;
* constraints by mode and level, with 30 ps of every engine input's minimum
  delay budgeted to the top's launching flop;
* the engine of this commit's RTL: SIGNOFF PASS with all 27 applicable checks passing (runs row-route-20,
  row-eco-10, row-rtl-eco-1 and row-signoff-12, figures in
  `runs/signoff.csv`), and its hand-off views (`make cabac_row-views`);
* floorplan and scan check passing on both placed levels;
* own checks: scan shift simulation through all 4 engine chains and all 21
  top chains, a four-state Icarus run with no unknown control output, flat
  timing of the whole array and the figures the sign-off command does not
  measure;
* make targets through detailed route, finish, both routed timing ECOs,
  the engine's routed RTL ECO, the top's routed slew and power grid ECOs,
  hand-off views (`make views`) and `make signoff`, which rebuilds both
  levels and runs the sign-off command and every own check (not yet run to
  its end). The databases in this section were built from the RTL of
  89eac49 and taken to this commit's RTL by the RTL ECO. `make` on this
  commit synthesizes both levels afresh, because their stamps hold the RTL,
  and the RTL ECO then finds nothing to change.

Open (each miss with its figure in `signoff/pending`):

* throughput: 3.134 bins per cycle against 3.2. The syntax writer drains
  each engine on its own credits, a luma block starts on the bin that calls
  it, and the parser goes on while a residual block's records drain. The
  bubbles left in the arithmetic decoder are mostly the level decoder's
  wait for its buffered bins and the parser's waits for the previous coding
  unit's records (see Throughput probe);
* context handoff: 21 to 33 cycles with SAO and 23 to 38 without, from CTU
  1's last bin to the first bin of the row below without contention,
  against at most 20 (Targets and results);
* flat timing of the array (run flat-4): setup -16.6 ps at SS on two
  paths into engines, and hold -12.6 ps at SS on engine outputs into the
  top (Flat timing and figures);
* the model emits a record as soon as it is complete, while the plan drops
  the records of bins decoded after a draining residual block and before a
  fault; the bench places its overruns on the first bin after the block,
  where both agree, so a fault a few bins later is not checked (testbench
  notes, Faults while a block drains);
* size: the engine synthesizes to 47,539 cells (42,394 at sign-off, buffers
  and ties aside) and the top's own logic to 44,404, against 25,000 and
  12,000 planned (locked limits 50,000 and 24,000);
* the ECO revision (persistent Rice adaptation) is not started: there is
  no `eco/` patch, no ECO script and no sign-off configuration of its own
  with a `[frozen]` table. Its targets are in the table below, each marked
  not started. Neither revision is signed off.

The locked cell counts (50,000 for `cabac_row`, 24,000 for `cabac_array`) are
twice the specification's estimates (25,000 and 12,000).

## RTL freeze

RTL freeze was declared on the RTL of commit 86b30c5, which every level's
database of the earlier runs was built from. A later RTL change needs a
reason from a report, a review or a failing test, given in its commit and
in the run record that shows it. The mends listed under Status are such
changes, each with the bench run that failed before it.

The die outline that goes with it, derived in the plan (Floorplan, Die
outline) from the engine's 54% starting utilization and the widths of the
arms and the die-edge channels:

| figure | value |
|---|---|
| die_width_um | 272.04 |
| die_height_um | 294.84 |
| die_area_um2 | 80,208.3 |

Sign-off reads the same outline from the database of run top-route-13
(run top-signoff-4).

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.111 ns at SS with OCV and 33 ps uncertainty | engine +9.8 ps at sign-off, met at every corner in both modes; top +3.2 ps at SS at sign-off; flat timing of the array -16.6 ps at SS on two paths into engines, a miss | runs row-signoff-12, top-signoff-8, flat-4 |
| hold | 8 ps uncertainty, SS and FF | engine +1.3 ps at FF, +11.8 ps at typical and +23.4 ps at SS at sign-off; top +7.5 ps at FF, +17.4 ps at typical and +24.0 ps at SS at sign-off; flat timing +1.3 ps at FF and -12.6 ps at SS, a miss at SS | runs row-signoff-12, top-signoff-8, flat-4 |
| port registers | within 55.5 ps (5% of the period) of the mean clock arrival | engine 33.6 ps at SS; top 37.4 ps at most | runs row-signoff-12, top-signoff-8 |
| throughput | at least 3.2 bins per cycle | 3.134, a miss | bench `test=workload` on this commit's RTL |
| context handoff | at most 20 cycles without contention, from CTU 1's last bin to the first bin below | a miss: 21 to 33 cycles with SAO and 23 to 38 without. The save starts 1 to 15 cycles after the last bin, once CTU 1's last records are out, and the first bin below follows it by 20 or 21 cycles with SAO and 22 to 26 without, where the parser waits for its quadtree walker. `HANDOFF_MAX`, which counts from the lag pulse to `status_first_bin`, reads 16 with SAO and 18 to 21 without | `make handoff-sweep` (seeds 1 to 8, 160 slices each) on the RTL of ec882e5 (Handoff probe) |
| bench | every run passes | 12 of 12 at both levels, with the `queue_depth` and `fault_edges` cases (28 slices in `fault_edges`); gatesim 24 of 24 at both levels | runs row-signoff-12 and top-signoff-8 on this commit's RTL |
| coverage | 90% of lines and branches | top 99.1% and 98.8%, engine 98.8% and 98.6% | runs top-signoff-8 and row-signoff-12 |
| mutants | 26 of 30 and 14 of 20 control | top 27 of 30, 16 of 20; engine 28 of 30, 19 of 20 (survivors in the testbench notes) | runs top-signoff-8 and row-signoff-12 |
| engine size | about 25,000 cells | 47,539 (BYPASS_BINS 2), 42,915 at sign-off without buffers and ties | runs row-route-20 and row-signoff-12 |
| top size | about 12,000 cells | 44,404 after synthesis, 41,021 at sign-off without buffers and ties, a miss | run top-place-5; run top-signoff-8 |
| engine utilization | 54% at the start | 55.1% synthesized | floorplan check, run row-route-20 |
| die | about 256 by 196 um | 272 by 294.8 um (engine 100 by 137.4 um set for 54%, arm 72 um) | flow configuration at this commit |
| SLVT share | at most 35% of cells | engine 2.4% on a final database of the RTL of 1003244 before its timing ECO; not measured on this RTL | `make cabac_row-timing STAGE=6_final` on run row-route-19 |
| scan | 4 chains per engine, 21 at the top | 4 and 21, each shifted clean at gate level | `make scan-sim` |
| routing | zero overflow in macro channels and no pin-access violations, both revisions | base revision: engine no global-route overflow, clean detailed route, a hand-edited RTL ECO route that the router's check passes, routing and DRC pass at sign-off; top no global-route overflow on any layer, a clean detailed route and clean ECO routes, routing and DRC pass at sign-off | runs row-route-20, row-rtl-eco-1, row-signoff-12, top-route-15, top-signoff-8 |
| IR drop | 0.5% engine, 2.5% top | engine 0.30%; top 1.93% on VSS and 1.78% on VDD | runs row-signoff-12, top-signoff-9 |
| sign-off | SIGNOFF PASS at every level, both revisions | base revision: engine SIGNOFF PASS with all 27 applicable checks passing; top not signed off, with size and throughput open | runs row-signoff-12, top-signoff-8, top-signoff-9 |
| ECO revision | persistent Rice adaptation, one statistic per sub-block type, saved and restored with the contexts in unused snapshot bits | not started | |
| ECO cells | at most 300 added or resized and 1,500 moved per level | not started | |
| ECO frozen | clock tree, macros, pins and power grid unchanged; a sign-off configuration of its own with the same limits and a `[frozen]` table | not started | |
| ECO flops | new flops on existing clock-gate leaves and scan chains | not started | |
| ECO handoff | at most 20 cycles without contention | not started | |
| ECO equivalence | the ECO database proved equivalent to its patched RTL (patch in `eco/`, applied by make to a copy) | not started | |
| ECO routing | zero global-route overflow in macro channels and no pin-access violations | not started | |
| ECO sign-off | SIGNOFF PASS at every level on the base revision's targets | not started | |

The runs table is [runs/runs.csv](runs/runs.csv), with a record of each run
beside it.

## Throughput probe

`make throughput-probe` builds the bench with a probe around it that reaches
into the engines and classes each busy cycle of each engine. It stands
outside the bench, which never reaches inside the design. On the workload,
for `u_row0` (the other engines are alike), before and after the syntax
writer drained each engine on its own credits:

| class of busy cycle | cycles at 81a96d9 | share | cycles at 700ff87 | share |
|---|---|---|---|---|
| context bin decoded | 70,256 | 49.2% | 70,256 | 58.2% |
| bypass group decoded | 19,351 | 13.6% | 19,351 | 16.0% |
| of these, a single bin | 13,091 | | 13,091 | |
| terminate bin decoded | 216 | 0.2% | 216 | 0.2% |
| no request from the parser | 28,986 | 20.3% | 16,229 | 13.4% |
| no request from the residual decoder | 23,638 | 16.6% | 14,281 | 11.8% |
| decoder starting, holding or between CTUs | 355 | 0.2% | 423 | 0.4% |
| busy cycles | 142,802 | 100% | 120,756 | 100% |
| of these, no room for a record (counted apart) | 24,521 | 17.2% | 0 | 0% |

Before the change the writer gave one credit a cycle to one engine at a
time and drained 0.61 records a cycle. With no room for a record, the parser
and residual decoder stalled, which the probe counts as cycles without a
request. After it no engine runs out of room, and what remains is the
parser's and residual decoder's own bubbles, a quarter of the busy cycles.

The probe also charges each bubble to the last bin decoded before it and
to the parser state or residual phase in which the decoder found no
request, and it lists the short bypass groups by their source
(`+probe_engine=N` picks the engine, `+probe_top=N` the length of each
list). The leading causes on `u_row0` at 747d57e, whose RTL is that of
700ff87:

| bubble | cycles | runs |
|---|---|---|
| luma block start after `cbf_luma`: parser in `S_RESID`, then the residual decoder's first request one cycle later | 2,563 and 2,432 | 2,563 and 2,432 |
| the same after `cu_qp_delta_abs` or a chroma flag | 1,036 | 1,036 |
| residual block end: all requests out, records still draining (`PHASE_DRAIN`), then the parser leaving `S_RESID` | 3,785 and 4,196 | 3,259 and 4,196 |
| level decoder waiting for its buffered bins to be parsed (`PHASE_LEVELS`) | 7,075 | 3,758 |
| parser in `S_QT_WAIT` or `S_TU_EMIT`, or its `S_MERGE_IDX` request held, mostly for the previous coding unit's records | 5,521 | |
| `S_SAO_COMPONENT` and `S_IDLE` between CTUs | 986 | |

Of the 13,091 single-bin bypass groups, 4,359 are Exp-Golomb bins of the
parser (prefix and suffix), 3,812 level bins for which the level decoder
had at most one bin certain, and 1,661, 1,352 and 911 are SAO offsets,
`mpm_idx` and `merge_idx` bins, whose next bin depends on the last.

The luma block start is removed in two steps. When no block is left to
call, the parser's block inputs name the luma block of its node, so the
residual decoder's held first request can be offered in the start cycle
(2.950 bins per cycle at c4ec1f7). The residual decoder then offers that
request as `cand[1]` while `cbf_luma` is in flight, and the block starts at
the edge that decodes it (2.998 at 174bcda). Neither step touches the bin
loop. The engine synthesizes to 46,404 cells, against 46,260 at 81a96d9.

With `BYPASS_BINS` at 3, the RTL of 747d57e gives 2.908 bins per cycle
against 2.880, because most groups hold one bin for reasons of syntax. The
value stays at 2, as the plan gives.

The block end is shortened in two steps, again outside the bin loop. A
block drains only once every level prefix has ended, so no fault can come
from it after its last request. From the cycle in which that request is in
flight, the parser leaves its residual state and decodes its next bins,
and it holds its own records and the next block until busy drops. A fault
on a later bin keeps the block's records, which are complete, and the
row's last record waits for them (3.059 bins per cycle at 27e9c29). No run
yet faults on such a bin (see the testbench notes). A TU
record held for the draining block then goes out in the cycle busy drops,
and the luma block that it calls starts at that edge (3.135 at 86b30c5).
The engine synthesizes to 46,991 cells. Both new flags (`issued` and the
parser's `S_TU_EMIT` bit) come from flops. In OpenSTA on the unplaced
synthesized netlist at SS, their worst paths into the decoder's prepared
state arrive at 886 and 928 ps, against 955 ps from `record_space` and
969 ps from the residual decoder's state over the same cone.

On `u_row0` the busy cycles fall from 116,296 to 111,489, the parser's
bubbles from 14,459 to 12,424 and the residual decoder's from 11,591 to
8,819. The leading causes before and after:

| bubble | cycles at e6da46d | cycles at 86b30c5 |
|---|---|---|
| residual block end, records draining (`PHASE_DRAIN`) | 3,785 | 990 |
| parser in `S_RESID` after the block's last level bins | 4,196 | 1,483 |
| parser in `S_TU_EMIT` after `cbf_luma`, waiting for the block or the prologue | 1,757 | 3,084 |
| parser in `S_RESID` after `cbf_luma` | 793 | 433 |
| level decoder waiting for its buffered bins (`PHASE_LEVELS`) | 7,075 | 7,075 |
| parser in `S_QT_WAIT` after `merge_idx`, prologue out | 1,422 | 1,419 |
| `S_MERGE_IDX` request held | 1,266 | 1,266 |

The level decoder now leads. A bin found by a parse step counts one cycle
later, so that the candidates come from registers. Next come the parser's
waits for the previous coding unit's records and the cycles in which a
held TU record waits for the block's last record.

## Handoff probe

`make handoff-probe` builds the bench with a probe that times the context
handoff of every row that restores a snapshot. The span runs from the last
bin of CTU 1 of the row above, at its engine's decoder, to the first bin of
the row at the decoder below. `status_bins` and `status_first_bin` show both
bins 3 cycles later, so the span is the same read from the ports.
`HANDOFF_PROBE_RUN` picks the run (`+test=handoff` by default), and the
binary in `build/handoff_probe/obj` can be run again with any other run.

Each row gets one `HANDOFF` line with the cycles from the last bin to each
step of the save and restore: `save_begin` (the save's start, cycle 0 of the
plan's step table), the first and fifth snapshot words leaving the upper
engine, its lag pulse, the row's issue, the lag limit, the first and fifth
restored words, CTU 0's above-row read request and word, the decoder's first
9 bits, CTU 0's start, the first bin below and `status_first_bin`. It also
gives the slice's SAO flags as the engine holds them, the span, the probe's
own count of what `HANDOFF_MAX` counts (`register`) and the scoreboard's
count for the row (`design`). A row is marked when a save of another engine
or a restore for another engine is on the snapshot store during the span.
Rows whose lag limit was held longer than the row above needs, rows issued
after the last bin above and rows whose decoder still waits for its
substream are classed apart from the clean ones. `+handoff_bound=N` sets
the bound (20 cycles) and `+handoff_trace=N` lists the events of the Nth
reported row cycle by cycle (`+handoff_trace_count=K` for K rows from it).
The probe is compiled at -O0, because gcc takes over 50 minutes at -O1 on
the single C++ function that holds the bench's runs.

### Handoff sweep

`make handoff-sweep` writes a case of `HANDOFF_SWEEP_SLICES` random
two-row slices of four CTUs for each seed in `HANDOFF_SWEEP_SEEDS`
(`model/handoff_sweep.py`, parameters in the case notes), and the bench
runs each slice alone (`+test=alone`) with memory answering in 1 or 2
cycles. Each row thus restores with one save and one restore on the store.
`tb/probe/handoff_summary.py` then gives the range of each step over the
clean rows, split by SAO and by saving side. It fails on a row that it
cannot parse or that is not clean, on a log without `BENCH PASS`, on a count
of rows other than the case's restoring slices, on a row whose scoreboard
count differs from the probe's, and on any range other than those given in
`HANDOFF_SWEEP_EXPECT` (the figures below by default). With
`HANDOFF_SWEEP_EXPECT=span_off=24:25` it fails with `span with sao off: 23
to 38, expected 24 to 25`, and a row with a corrupted span or a missing row
fails the same way.

On the RTL of ec882e5 (`make handoff-sweep` with its defaults, seeds 1 to
8 and 160 slices each, 1,280 slices, 13 minutes on four cores with the
build), every row is clean, and every step of the save and restore up to
the start of CTU 0 falls on the cycle of the plan's step table, counted
from `save_begin`:

| figure, core cycles | SAO on | SAO off |
|---|---|---|
| restoring rows | 987 | 293 |
| last bin of CTU 1 to the save's start | 1 to 12 | 1 to 15 |
| save's start to the first bin below | 20, 21 | 22 to 25 |
| save's start to `status_first_bin` | 23, 24 | 25 to 28 |
| CTU 0's start to its first bin | 3 | 5 to 8 |
| `HANDOFF_MAX` count | 16 | 18 to 21 |
| span | 21 to 33 | 23 to 38 |

The save starts once the last coding unit of CTU 1 has sent its records,
1 cycle after the last bin in 70% of the rows. CTU 0 starts 17 cycles after
the save's start when `u_row0` or `u_row3` saves and 18 when `u_row1` or
`u_row2` saves through the store's merge register. With SAO syntax, its
first bin (`sao_merge_up_flag`) is decoded 3 cycles later. Without it, the parser
asks for its first bin only once its quadtree walker has found the first
node: 5 cycles after the start of CTU 0 when the CTB lies inside the
picture, and one more for each quadtree level split by inference at the
picture's bottom edge (6 to 8 cycles at a partial last CTB row). Without
SAO the sweep saw 22 to 25 cycles from the save's start for `u_row0` and
`u_row3` and 23 to 25 for `u_row1` and `u_row2`. It drew no back-side
saver at CTB 64 with an 8-sample last CTB row. Eight such slices (drawn
by the sweep's generator with those fields set, SAO off, run with
`+test=alone` on the same RTL) took 26 cycles to the first bin, 29 to
`status_first_bin`, a `HANDOFF_MAX` count of 21 and spans of 27 to 31, so
the first bin follows the save's start by 22 to 26 cycles without SAO. The `ctb_sizes` rows without SAO are of the
partial kind (CTB 64 with 48 rows of samples in the last CTB row, 6
cycles).

The bench's runs on the same RTL, through the same probe:

| run | restoring rows | clean | clean span, SAO on | clean span, SAO off | with contention | classed apart | `HANDOFF_MAX` |
|---|---|---|---|---|---|---|---|
| `handoff` | 2 | 2 | 21 and 22 | | 0 | | 16 |
| `ctb_sizes` | 72 | 52 | 21 to 26 | 24 and 25 | 0 | 4 limit held, 16 issued late | 182 |
| `contention` | 51 | 42 | 21 to 25 | | 9 | 5 issued late | 37 |
| `narrow` | 5 | 5 | 21 to 24 | | 0 | | 16 |
| `wide_row` | 4 | 2 | 22 and 24 | | 0 | 1 issued late, 1 substream (59) | 73 |
| `stream_faults` | 46 | 41 | 21 to 27 | | 0 | 3 with no CTU 1 finished above, 2 with no first bin | 16 |
| `workload` | 18 | 4 | 22 to 26 | | 1 | 14 issued late | 41 |
| `registers` | 6 | 6 | 21 to 24 | | 0 | | 16 |
| `axi_stress +seed=3` | 4 | 3 | 22 | | 0 | 1 with no CTU 1 finished above | 16 |
| `slow_writes +seed=2` | 2 | 2 | 21 and 22 | | 0 | | 16 |

Every clean row of these runs lies inside the sweep's ranges, and in every
row the scoreboard's count equals the probe's. The ten runs took 68 s on
four cores.

The 4 rows of `contention` that are contended but issued in time have spans
of 23 and 24, inside the clean range. The 4 limit-held rows of `ctb_sizes`
are one row of a slice in its four positions (slice 8, row 1, in the first
pass). Its engine's neighbour below still decodes a row of the slice before,
and the lag limit rises 2 cycles after that row's first lag pulse, 150 to
173 cycles after the lag pulse above. This is the scoreboard's guard for
the above-row buffer, and these rows set `HANDOFF_MAX` to 182.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/row`, `rtl/top`, `rtl/lib` | SystemVerilog of the engine, the top and the wrappers (SRAMs, clock gate, synchronizers) |
| `tb` | the self-checking top-level testbench, SRAM models under `tb/models`, the scan shift and four-state benches under `tb/scan` and `tb/fourstate`, and the throughput and handoff probes under `tb/probe` |
| `model` | the Python reference model: tables, arithmetic coder, syntax walker, case generator, x265 and libde265 cross-checks |
| `tests/cases` | test vectors generated by `model/make_cases.py` |
| `constraints` | SDC by level and mode (`func`, `scan_shift`) and the flow's SDC |
| `flow` | the Tcl flow library (`flow/common`) and each block's setup, floorplan, power grid and clock files |
| `scripts` | own checks: floorplan and scan targets, scan shift simulation, four-state run, flat timing and figures |
| `signoff` | sign-off configurations, the locked limits and the pending list |
| `designs` | design descriptions read by the sign-off command |
| `runs` | the runs table and a record of each run that decided something |
| `doc` | plan, interface, design review |

## Tools

The machine's installed tools are used as they are: Yosys (with its built-in
`read_slang`), OpenROAD and the OpenROAD flow scripts under `$FLOW_HOME`,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off
command `signoff`, which is the project's sign-off. Only SIGNOFF PASS counts
as signed off. The x265 cross-check of the model (`make model-check`) needs
Debian's `x265` package, and `model/de265_check.py` needs its `libde265-0`.

## Test command

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the flow of `cabac_row` through detailed placement with the
floorplan and scan check, the top's synthesis, and `signoff run --early` at
both levels. CI calls it from `.ci/run`.

## Simulation checks

Two checks of our own run outside the sign-off command and outside CI:

| target | run | passes when |
|---|---|---|
| `make scan-sim` | the engine's netlist at global placement, at gate level in Icarus with the kit's cell models, with `scan_en` and `test_mode` at 1 and a 10 ns clock | a random pattern leaves every chain exactly its recorded length later, inverted when that length is odd |
| `make scan-sim SCAN_LEVEL=cabac_array` | the same on the top's netlist at global placement, with the placed engine's netlist in its four instances (21 chains) | as above |
| `make four-state` | the array's RTL in Icarus: both resets, the `small` case, a few register accesses, then a core reset and a fabric reset alone | no control output is X or Z at a sampled edge once its reset has acted |

The chain lengths are read from the stitch script's record (`scan_chains.rpt`)
after the record has been matched against the scan flops of the database.
Icarus cannot read the SystemVerilog RTL, so Yosys writes it out as plain
Verilog first (`read_slang`, `proc` and `opt_clean`, with no mapping). The
control outputs are the VALID and READY ports, `ahb_hreadyout`, `ahb_hresp`,
`ahb_irq`, `ref_out_valid` and `scan_out`. A data field (the AXI address
channels, `WLAST`, `WSTRB` and the write data under its strobes, `ahb_hrdata`
of a completed read, `ref_out_data` and `ref_out_tag`) is judged only while its
VALID is high.

Results on the RTL and flow of commit 4fe68aa:

| check | result | time |
|---|---|---|
| `make scan-sim` | 4 chains of 1,417, 1,416, 1,417 and 1,416 flops, no wrong bit | 7 minutes of simulation |
| `make scan-sim SCAN_LEVEL=cabac_array` | 21 chains, the top's own of 2,043, 2,043, 2,043, 2,042 and 435 flops, no wrong bit | 58 minutes of simulation |
| `make four-state` | 653 core and 288 fabric edges judged, no unknown | 10 minutes: 1.2 for the translation, 8 for Icarus's compilation, 20 s of simulation |

Both checks were seen to fail on a bad input. In the engine's netlist with
the SI pins of two flops of chain 0 swapped, 714 of the 1,433 bits checked on
chain 0 were wrong and the other chains were clean. With the reset of
`irq_slice_done` removed from the core registers, `ahb_irq` was unknown at 138
fabric edges, from the `START` until the slice finished.

## Flat timing and figures

The sign-off command times each level alone, with the engine as its Liberty
view at the top, so paths through an engine's ports and the clock at the
engine's registers are seen only in a flat run. Two targets of our own cover
them.

`make flat-timing FLAT_CORNER=slow` judges setup and `FLAT_CORNER=fast` judges
hold, with one corner loaded in each OpenSTA session. The top's netlist and
the engine's netlist of `FLAT_STAGE` (`6_final` by default) are linked, and the
engine's SPEF is read into each of the four instances. The libraries are the
flow's lists for the corner (RVT and SLVT) and the SRAMs of both levels. The
top's functional SDC is read with the tree marked built, and the clocks are
propagated. Note that the port budgets then count from the mean arrival over
every `core_clk` register of the array, engines included, and not over the
top's own registers alone as in the top-level run. The SPEFs are read again
after the SDC, because its port loads are timed correctly only then.

| section | contents | fails when |
|---|---|---|
| slack by path group | worst slack, TNS and failing endpoints of each group, setup and hold | `core_clk` or `fabric_clk` has no setup or no hold path |
| engine boundary paths | worst setup and hold path through each engine's data inputs and outputs (ten worst in `boundary.rpt`) | a direction of an engine has no path |
| `core_clk` insertion delay | late arrival at the top's registers and at each engine's | a level has no register, or a register has no arrival |
| engine port registers | the same at the registers and SRAMs that an engine's data ports reach through logic, inside and outside the engine | either side is empty |

The run also fails on a missing or empty netlist, SPEF, SDC or library, a
SPEF whose `*DESIGN` is another design, a library of the other corner, a
netlist other than the engine's that defines `cabac_row`, a link that leaves
a black box, and any driver with a load that is not annotated in full. Input
ports without a load (the unread AXI IDs) are counted apart. Once every
section is there, it fails when its own check (setup at slow, hold at fast)
has negative slack. Reports and `figures.txt` are written under
`build/flat/STAGE/CORNER`.

Before `6_final`, `make flat-inputs FLAT_STAGE=3_3_place_gp` writes each
level's netlist and a SPEF of placement estimates from the stage's database
(clock wires as M5). Taps, fill and decap are left out of the netlist, as in
the flow's final netlist.

`make figures FLAT_STAGE=...` reads both levels' databases of the stage and
that stage's `figures.txt` (`FLAT_CORNER`, slow by default). It reports the
standard cells of each level and their SLVT share, which must be at most 35%
at each level. Fill and decap (LEF class CORE SPACER, which the kit also
gives in SLVT) and taps (CORE WELLTAP) are counted apart and left out of the
share, and so are the macros. The floorplan check holds the placed database
to the same limit, and this target holds the later stages to it, where
repair swaps cells to SLVT. Utilization is given as cells, taps and macros
over the core, and density as cells and taps over the core that the macros
leave. Neither has a limit here, because the floorplan check holds the
placed figures to theirs. From the flat run it gives each engine's mean
insertion delay against the top's, and the skew at each engine's port
registers (their mean less the mean of the registers across the ports). It
fails on a share over the limit, a missing file, a line it cannot parse,
a missing figure and a flat run of another stage.

Both targets were seen to fail on bad inputs:

| bad input | result |
|---|---|
| the top's SPEF given as the engine's | `engine SPEF ... is for design 'cabac_array', not cabac_row`, before any library is read |
| one `SDFHx1` renamed `SDFHx9` in the engine's netlist | `link left 1 black boxes: module SDFHx9_ASAP7_75t_R not found for instance _83978_` |
| the engine's SPEF without every fiftieth net (958 of 47,881), `*DESIGN` intact | `3744 loaded drivers unannotated and 60 partly annotated`, after 51 s; OpenSTA's `read_spef` itself gave no warning |
| 40% of the engine's cells swapped to their SLVT twins | `FAIL cabac_row SLVT share 40.2% (at most 35%)`, while the array as a whole read 33.2% |
| a flat `figures.txt` whose key held a path group name with a space | `unparsed line 'setup_wns_ps.path delay -5137.6'` (the writer now puts `_` in place of the space) |

On this commit's databases (`6_final` of the top's power grid ECO of run
top-power-eco-1 and of the engine's RTL ECO of run row-rtl-eco-1, run
flat-4) each corner took about 5 minutes at three threads, with 52,047 top
cells and 52,917 in each engine linked:

| figure | slow | fast |
|---|---|---|
| `core_clk` setup WNS | -16.6 ps (2 failing) | 202.6 ps |
| `core_clk` hold WNS | -12.6 ps (30 failing) | 1.3 ps |
| `fabric_clk` setup and hold WNS | 474.0 and 43.8 ps | 922.0 and 12.6 ps |
| `set_max_delay` paths, setup WNS | 58.4 ps | 610.8 ps |
| worst setup paths | the core reset into `u_row2/reset_n` (-16.6 ps), `scan_in[13]` into `u_row3` (-15.4 ps) | |
| worst hold paths | -12.6 ps, `u_row0` `status_row_done` out to clock gate `_73166_` and `u_row0` `snapshot_wr_data` into the store's west buffer | 1.3 ps |
| mean insertion delay, top and engines | 764.2 ps, 765.8 to 767.6 ps | 399.2 ps, 440.1 to 441.8 ps |

The slow corner's hold is not judged by the run, which judges hold at the
fast corner, but the specification asks for hold at SS too, so the misses
stand in the pending list. `make figures` was not run on these databases.

Not yet tested: the flat run on SPEFs from the sign-off command's own
extraction, and with each engine's views balanced to its routed
insertion delay.
