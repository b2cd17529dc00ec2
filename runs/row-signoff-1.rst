Engine: first sign-off run on the routed database
=================================================

``signoff run signoff/cabac_row.toml -j 10`` was started on the engine of
run row-route-6 (commit fca2f81, detailed route stopped after five passes
with 9,261 violations), with its GDS from the finishing stage. A second run
with ``--only timing,layout`` went beside it. Both were stopped about 30 minutes in, before either
reached its verdict, so the checks below are those that had reported by
then, read from the command's log. Checks
not listed (drc, ir, gatesim, mutants, rtl, levels, goals and record) had
not reported and are not judged here.

==================== ========= ===========================================
check                result    figure
==================== ========= ===========================================
lock                 pass      2 of 2
placement            pass      4 of 4
size                 pass      2 of 2
grid                 pass      7 of 7
design               pass      14 of 14
equiv                pass      6 of 6, final netlist equal to synthesized
parasitics           pass      3 of 3
corners              pass      11 of 11
macros               pass      11 of 11
crossings            pass      2 of 2
constrained          pass      19 of 19
sdc                  pass      20 of 20
exceptions           pass      3 of 3
bench                pass      15 of 15
coverage             pass      3 of 3
power                pass      3 of 3 (from the timing and layout run)
clocks               fail      5 of 10; 66 of 869 port registers up to
                               106 ps from the mean, clock slew 63 ps
                               at typical on 13 pins (at most 60)
routing              fail      3 of 26; the detailed route's violations
structure            fail      10 unread inputs (``above_read_data`` bits)
electrical           fail      0 of 13; 289 pins over slew at SS
slack                fail      24 of 36
lvs                  fail      65 shorts, one of them VDD to VSS
antenna              n/a       the kit has no antenna rules
==================== ========= ===========================================

Slack, from the command's lines:

::

   fail output_setup/func/SS: -0.76848 ns (at least 0), u_control.snapshot_wr_data[20]$_SDFF_PN0_/QN
        to snapshot_wr_data[20]; 46 of 398 endpoints miss, by 6.418 ns in all
   fail setup/func/SS: -0.49869 ns (at least 0), snapshot_rd_word[1] to snapshot_rd_word_q[1]$_DFF_P_/D;
        121 of 11974 endpoints miss, by 4.544 ns in all
   fail hold/func/SS: -0.048778 ns (at least 0), snapshot_rd_data[68] to snapshot_rd_data_q[68]$_DFF_P_/D;
        45 of 11974 endpoints miss, by 1.072 ns in all
   fail hold/func/FF: -0.049188 ns (at least 0), snapshot_rd_data[59] to snapshot_rd_data_q[59]$_DFF_P_/D;
        73 of 11974 endpoints miss, by 1.798 ns in all

The port registers that stand off the mean are the snapshot read data
registers, which sit on the ungated branch of the tree
(``snapshot_rd_data_q[52]`` at 680 ps against a mean of 574 ps at the slow
corner). The routing faults lie between x 81 and 94 um and y 12 and 25 um,
the inner corner.

Every worst path is a snapshot port path of the inner corner, where the
route is dirtiest: the write data outputs whose port registers stand far
from their pins (54.6 fF on one flop's output, against 46.1 fF allowed),
and the read bus inputs. The same nets carry the worst slews. The 65 shorts
that the layout trace finds are detailed-route violations left in the
database. The ten unread inputs are bits of the above-row word
(``above_read_data[10]``, ``[14]``, ``[18]``, ``[22]``, ``[26]`` and five
more) that synthesis left without a load; why they are unread was not
examined in this session.

Next: port registers placed beside their pins, a detailed route that
converges, repair on the routed database, then the run again to its end.
