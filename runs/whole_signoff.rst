Whole sign-off on the final layout
==================================

Each whole run of the sign-off command read the routed A0 database after the ECO stage (synthesized
netlist, ``6_eco`` DEF and the merged GDS), in both modes (``func`` and ``shift``) at the slow,
typical and fast corners, with the static drop at 6 mW for each SRAM and the grid fed at its strap
ends on the block's edges. Each was started by ``make signoff SIGNOFF_FLAGS=--record``, which
rebuilds the layout from the committed files, and ran on 8 threads.

First run, commit a1c94f1
-------------------------

The first run read the layout of the slew closure (runs record "Slew closure on the final
layout"). Every check passed but the record check, which failed only because the pending list
still held the row that asked for a first record::

   PASS  slack        45 of 45 items passed, 517 s
   PASS  electrical   19 of 19 items passed, 509 s
   PASS  lvs          11 of 11 items passed, 1632 s
   PASS  drc          3 of 3 items passed, 2854 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row czt_recon:record: remove the row
   SIGNOFF FAIL czt_recon (not signed off): 29 passed; failed: record; not applicable: frozen,
   rebuilt, levels, faults

Its figures were setup +0.418 ns, hold +0.100 ns, 103.4 mW on the workload and 0.33% of static
drop. The row was removed, together with the SRAM read-capture row, since that margin passes on
the database after the ECO stage (+0.022 ns at the fast corner). The first routed B1 trial then
showed that this placement left B1's registers far from their spare cells (runs record "B1
routed trial"), so the placement was changed before the second run.

Second run, commit 883e49c
--------------------------

The second run read the layout built from the placement of commit ``9b103ce`` (B1's registers
beside their spare clusters), with an empty pending list. ``make signoff`` ran from 20:15 to 21:02, and the run ended
with SIGNOFF PASS::

   PASS  bench        16 of 16 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 397 s
   PASS  slack        45 of 45 items passed, 458 s
   PASS  gatesim      24 of 24 items passed, 531 s
   PASS  rtl          7 of 7 items passed, 1090 s
   PASS  lvs          11 of 11 items passed, 1595 s
   PASS  drc          3 of 3 items passed, 2714 s
   SIGNOFF PASS czt_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its record went to ``runs/signoff.csv``, which the command writes. The worst slack of each mode
at each corner, from sign-off's own extraction (ns):

=====  ============  =======  ======  ===========================================================
Mode   Corner        Setup    Hold    Worst hold path
=====  ============  =======  ======  ===========================================================
func   ss_100C_1v60  +0.589   +0.517  output stage merge register to the high FIFO's data pin
func   tt_025C_1v80  +2.348   +0.228  correction unit entry to entry
func   ff_n40C_1v95  +3.029   +0.107  correction unit entry to entry
shift  ss_100C_1v60  +2.790   +0.379  ``scan_in[15]`` to the first flop of chain 15
shift  tt_025C_1v80  +5.905   +0.158  the same
shift  ff_n40C_1v95  +7.162   +0.092  the same
=====  ============  =======  ======  ===========================================================

Other figures of the run:

======================================  ========================================================
Figure                                  Value
======================================  ========================================================
worst output setup, ss                  +2.342 ns (``out_data[7]``)
worst output hold, ff                   +0.326 ns (``apb_pslverr``)
slew, capacitance, fanout               0 pins over at every corner; worst slew 1.019 ns at ss
                                        against 1.5 ns (an SRAM address pin)
power on the workload, tt               103.5 mW, 81.1 mW of it in the SRAMs
static drop                             0.33% (5.93 mV) on VPWR at lane 1's pair map
clock                                   5.57 ns mean arrival at ss, 0.78 ns skew, port registers
                                        within 0.30 ns, 139.9 ps clock slew at tt
bench, coverage, mutants                16 of 16 items; 100% of 851 lines and 351 branches;
                                        28 of 30 and 19 of 20 mutants caught
size                                    87,812 synthesized cells (86,870 without buffers and
                                        ties), 11 SRAM macros
routing, DRC, LVS                       0 violations, 0 opens, 0 shorts, no net above met4
======================================  ========================================================

After the run, ``make signoff`` ran the project's own checks on the same database. All passed:
the floorplan check (58.0% at the start, 58.4% as placed, core 2866.7 x 2205.9 um at 1.30:1),
the scan shift through 16 chains of 20,903 flops with both resets asserted before
``test_mode`` falls, the four-state check on the RTL and the netlist, and the clock report::

   clock report: 6_eco, corner slow, parasitics from extracted, no derates
   clock report: clk registers 20813, insertion delay 5.085 to 5.851 ns, mean 5.459 ns, skew 0.767 ns
   clock report: clk port registers 287, -0.208 to +0.284 ns from the mean, within the 0.300 ns window
   clock report: 6_eco, corner fast, parasitics from extracted, no derates
   clock report: clk registers 20813, insertion delay 1.831 to 2.059 ns, mean 1.964 ns, skew 0.228 ns

The SRAM read-capture margin was run by hand on the same database before the sign-off, with
+0.033 ns at the fast corner and +0.281 ns at the slow one. ``make signoff`` now runs it too.

This layout was copied into the layout folder from a build of the same flow files, so this
``make signoff`` did not rebuild it. A CI run in a fresh clone of commit ``a937369`` rebuilt it
from the committed files, with a byte-identical ``6_eco`` DEF, and passed in 21 minutes. A
second one on commit ``2549b7f``, which holds this record, gave the same DEF and passed in 22
minutes.

What the run left out
---------------------

The command's notes name what it did not check, and none of it is a pass:

- DRC and LVS take the SRAMs as the kit's black boxes, and density was not checked.
- Every path through an SRAM is an estimate, since the kit's SRAM timing views are typical only,
  and SRAM power is only what Liberty and the 6 mW per macro state.
- The register-level proof is not full: 352 of 61,976 compare points rest on 20,000 random
  cycles. It and the equivalence check compare with ``scan_en`` at 0 and leave the scan outputs
  out.
- Power comes from a run without cell delays, so glitch power is left out.
- The crossings check does not search the ``shift`` mode, and takes ``rst_n`` as listed with a
  reason, without verifying it.
- Three mutants survive (tb/README.rst, section Mutant survivors).

Outside the command, the global route that detailed routing started from still had 998 tracks
over the adjusted capacity on 907 gcell edges (tightest 112%), though every edge had free tracks
and detailed routing ended with no violation. The tightest area, (1255.8, 1021.2) to
(1283.4, 1048.8) um, lies at the south-west corner of lane 1's gain map, and 0.5% of the die
is above 100% (the router's lines are in the tool log excerpts).

Third run, commit 5f07a48
-------------------------

The third run read the layout of the closure work: the fixed outline, the level-by-level clock
trees (run record "Clock tree and SRAM read capture"), the met4 straps 400 um apart and two more
thinned macro corners (run record "Global route overflow at lane 1's gap"), the B1 tapped drivers
sized in the ECO stage and the loop's size-4 spare multiplexers (run record "B1 sign-off
configuration and margins"). ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone with
an empty build folder, which rebuilt synthesis and the layout from the committed files and gave
the same ``6_eco`` DEF (sha256 ``c17e87ba2cc1``) as main's build of 55474a0, whose flow files the
later commits keep. Two earlier starts in that clone stopped before the sign-off command. The
first stopped at the project's proof against the RTL, which then came ahead of the command and
ended with no answer from power-up, and the second at the drop check, whose feed points still lay
at the old met4 pitch. The third start, from 02:18 to 03:05, ended with SIGNOFF PASS::

   PASS  slack        45 of 45 items passed, 516 s
   PASS  clocks       16 of 16 items passed, 840 s
   PASS  ir           2 of 2 items passed, 1060 s
   PASS  rtl          7 of 7 items passed, 1263 s
           note: not a full proof: 388 of 62063 compare points rest on 20000 random cycles
   PASS  lvs          11 of 11 items passed, 1645 s
   PASS  drc          3 of 3 items passed, 2848 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS czt_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goal on ``die_area_um2`` (6,431,223 um2 against 6,430,400 to 6,432,000) is among the three
goals. The record went to ``runs/signoff.csv``. Worst slack of each mode at each corner (ns):

=====  ============  =======  ======
Mode   Corner        Setup    Hold
=====  ============  =======  ======
func   ss_100C_1v60  +0.283   +0.330
func   tt_025C_1v80  +2.389   +0.152
func   ff_n40C_1v95  +3.179   +0.093
shift  ss_100C_1v60  +1.626   +0.330
shift  tt_025C_1v80  +5.224   +0.152
shift  ff_n40C_1v95  +6.743   +0.093
=====  ============  =======  ======

The project's own checks then passed on the same database: the floorplan check (58.0% at the
start), the scan shift through 16 chains of 20,903 flops, the four-state check, the 12
random-start runs, the SRAM read capture and the clock report::

   sram capture: PASS, corner slow, ... worst margin +0.497 ns
   sram capture: PASS, corner typical, ... worst margin +0.217 ns
   sram capture: PASS, corner fast, ... worst margin +0.112 ns
   clock report: clk registers 20813, insertion delay 4.221 to 4.770 ns, mean 4.576 ns, skew 0.549 ns
   clock report: clk port registers 287, -0.188 to +0.091 ns from the mean, within the 0.300 ns window
   clock report: clk registers 20813, insertion delay 1.491 to 1.679 ns, mean 1.607 ns, skew 0.188 ns

``make signoff`` then ran B1's whole sign-off, which failed on one net (run record "B1 sign-off
configuration and margins"), and last the project's proof of the final A0 netlist against the
RTL, which ended equivalent from the end of a reset of one tick of each clock at 04:08. The
``make signoff`` as a whole ended with exit 1, for B1.

Closure against whole sign-off 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ======================  ======================
Figure                                     Whole sign-off 2,       Whole sign-off 3,
                                           883e49c                 5f07a48
=========================================  ======================  ======================
global route overflow, first route         998 tracks, 907 edges   140 tracks, 126 edges
``clk`` insertion at ss (clock report)     5.085 to 5.851 ns       4.221 to 4.770 ns
skew at ss / ff                            0.767 / 0.228 ns        0.549 / 0.188 ns
port registers from their mean, ss         -0.21 to +0.28 ns       -0.19 to +0.09 ns
SRAM read capture, ss / tt / ff            +0.281 / n/a / +0.033   +0.497 / +0.217 / +0.112
B1 changed groups, worst, ss (flow)        +0.021 ns (trial 3)     +0.686 ns
worst setup / hold (sign-off)              +0.589 / +0.092 ns      +0.283 / +0.093 ns
cell area (sign-off)                       1,133,060 um2           1,210,465 um2
utilization after the ECO stage            60%                     61%
static drop                                0.33% (5.93 mV)         0.63% (11.4 mV)
power on the workload, tt                  103.5 mW                124.8 mW (31.0 mW clock)
=========================================  ======================  ======================

The new tree costs 77,000 um2 of cells and about 21 mW of clock power, and the wider met4 pitch
doubles the drop, which is still a fifth of the 3% limit.

Worst setup paths after closure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst setup path at ss runs from ``out_ready`` to the output buffer's entry registers
(+0.283 ns), an input whose 4.8 ns budget leaves 4.5 ns inside for the enables of the output
buffer. The flow's own timer on the same database, one corner a session, gives the worst path of
each unit at ss:

============================  =======  ======================================================
Group                         Slack    Path
============================  =======  ======================================================
output stage                  +0.104   ``out_ready`` to ``u_output.buffer_entry[0][22]``, 10 cells
steering                      +0.522   lane 2's work strip to its work energy, 22 cells
ranking stage                 +0.545   lane 0's anode energy row to a rotated score, 21 cells
correction multiply           +0.553   lane 0's loop pair energy to a divider remainder, 25 cells
commit loop                   +0.784   lane 0's candidate to its pair energy, 15 cells
register file                 +1.151   the register state to a drop counter, 18 cells
SRAM read (falling edge)      +1.772   the high FIFO's read port to its capture register
SRAM inputs                   +2.829   lane 0's pair-map address
============================  =======  ======================================================

The clock is now limited by the ``out_ready`` port path and then by the lanes' arithmetic
(steering sums, ranking scores and the correction multiply-divide) at about half a nanosecond
each. The tree's own delay enters through on-chip variation on its unshared part, about 0.1 ns
of a path between stripes.

Not checked in the third run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The command's notes are as in the second run: SRAMs as black boxes in DRC and LVS, density not
  checked, every SRAM path, power and drop an estimate, glitch power left out, the crossings
  check not searching ``shift``.
- Global routing still leaves overflow, which stands in the pending list.
- The flow's per-unit slacks above are not sign-off's, which extracts the layout on its own.

Fourth run, commit bec5c56
--------------------------

The fourth run read the layout with the met4 straps in the macro channels, the padded commit
loops and the full route of the repaired placement (run record "Global route overflow at lane
1's gap", section Straps in the channels and padded commit loops), and with the A0 cells that B1's
long wires need (eco/README.rst, section Drivers of the tapped nets). ``make signoff
SIGNOFF_FLAGS=--record`` ran in a fresh clone of bec5c56 with an empty build folder from 06:10.
It rebuilt synthesis and the layout from the committed files and gave the same ``6_eco`` DEF
(sha256 ``a13fa774125f``) as main's build. The sign-off command ended with SIGNOFF PASS at
07:17::

   PASS  slack        45 of 45 items passed, 556 s
   PASS  clocks       16 of 16 items passed, 910 s
   PASS  ir           2 of 2 items passed, 1162 s
   PASS  rtl          7 of 7 items passed, 1505 s
           note: not a full proof: 388 of 62063 compare points rest on 20000 random cycles
   PASS  lvs          11 of 11 items passed, 2001 s
   PASS  drc          3 of 3 items passed, 3652 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS czt_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack of each mode at each corner (ns):

=====  ============  =======  ======
Mode   Corner        Setup    Hold
=====  ============  =======  ======
func   ss_100C_1v60  +0.601   +0.290
func   tt_025C_1v80  +2.488   +0.145
func   ff_n40C_1v95  +3.220   +0.090
shift  ss_100C_1v60  +2.039   +0.290
shift  tt_025C_1v80  +5.372   +0.145
shift  ff_n40C_1v95  +6.782   +0.090
=====  ============  =======  ======

The shift rows were first written here as +2.762, +5.868 and +7.155 ns of setup, figures that the
run's report does not hold; the rows now give its report (``setup_slack_shift_*`` in
``report.json``), which the fifth run repeated.

The worst setup path is still ``out_ready`` into the output buffer's entry registers, and the
worst hold path a hit buffer's write data. The project's own checks then passed on the same
database: the floorplan check, the scan shift through 16 chains of 20,903 flops, the four-state
check, the 12 random-start runs, the SRAM read capture and the clock report::

   sram capture: PASS, corner slow, ... worst margin +0.553 ns
   sram capture: PASS, corner typical, ... worst margin +0.235 ns
   sram capture: PASS, corner fast, ... worst margin +0.120 ns
   clock report: clk registers 20813, insertion delay 4.326 to 4.801 ns, mean 4.599 ns, skew 0.475 ns
   clock report: clk port registers 287, -0.177 to +0.139 ns from the mean, within the 0.300 ns window
   clock report: clk registers 20813, insertion delay 1.509 to 1.685 ns, mean 1.609 ns, skew 0.176 ns

``make signoff`` then ran B1's whole sign-off, which ended SIGNOFF PASS (run record "B1 sign-off
configuration and margins", section Whole sign-off of B1 on bec5c56), and B1's own checks, of which
the SRAM read capture failed for want of B1's extracted parasitics and the clock report did not
run (mended in 402cc61, and both passed on main's build of the same B1). Last, the project's
proof of the final A0 netlist against the RTL ended EQUIVALENT at 08:24 at its first try. The
``make signoff`` as a whole ended with exit 1, for B1's capture check.

=========================================  ==========================  ==========================
Figure                                     Whole sign-off 3,           Whole sign-off 4,
                                           5f07a48                     bec5c56
=========================================  ==========================  ==========================
global route overflow, first route         140 tracks, 126 edges       46 tracks, 46 edges
overflow, last route before detail         148 tracks, 146 edges       53 tracks, 52 edges
``clk`` insertion at ss (clock report)     4.221 to 4.770 ns           4.326 to 4.801 ns
skew at ss / ff                            0.549 / 0.188 ns            0.475 / 0.176 ns
SRAM read capture, ss / tt / ff            +0.497 / +0.217 / +0.112    +0.553 / +0.235 / +0.120
worst setup / hold (sign-off)              +0.283 / +0.093 ns          +0.601 / +0.090 ns
cell area (sign-off)                       1,210,465 um2               1,212,310 um2
static drop, VPWR / VGND                   0.63% / 0.43%               0.76% / 0.62%
power on the workload, tt                  124.8 mW (31.0 clock)       124.3 mW (30.5 clock)
=========================================  ==========================  ==========================

The straps in the channels raise the drop by a tenth of a point on each rail, since each rail
now runs up to 863 um between two strap pairs. Setup gained 0.3 ns at the ``out_ready`` path.

Not checked in the fourth run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The command's notes are as in the third run.
- Global routing still leaves overflow, which stands in the pending list.

Fifth run, commit f4292a3
-------------------------

The fifth run repeats the fourth with the mended B1 recipe of 402cc61, in which ``make
b1_signoff`` extracts B1 at each corner before its SRAM read capture and clock report. The flow
files did not change after bec5c56. ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone
of f4292a3 with an empty build folder from 09:33 and ended at 11:15 with exit 0, since every step
passed. Synthesis and the layout took four minutes, and the rebuilt ``6_eco`` DEF (sha256
``a13fa774125f``) and B1's ``7_b1`` DEF (``4dcd1291a9de``) are byte-identical to those of the
fourth run and of main's build. The record in ``runs/signoff.csv`` came out unchanged. The route
stage logged the same overflow::

   route: global routing leaves 46 tracks of overflow in 46 gcells
   route: global routing of the repaired placement leaves 53 tracks of overflow in 52 gcells

A0's sign-off ended SIGNOFF PASS at 10:18, with the figures of the fourth run::

   PASS  slack        45 of 45 items passed, 358 s
   PASS  lvs          11 of 11 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 2447 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS czt_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own checks passed on the same database: the floorplan check, the scan shift, the four-state
check, the 12 random-start runs ("12 passed, 0 failed", twice), the SRAM read capture (+0.553,
+0.235 and +0.120 ns) and the clock report (4.326 to 4.801 ns at ss, skew 0.475 ns). B1's
sign-off ended SIGNOFF PASS at 11:04::

   PASS  frozen       6 of 6 items passed, 568 s
   PASS  drc          3 of 3 items passed, 2622 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS czt_recon_b1: 30 passed; not applicable: rebuilt, levels, faults, record

B1's own checks followed in the same ``make signoff``: the layer comparison ("PASS, no difference
on any layer through li1", 21 layers in 356 s), the scan shift and four-state check of the B1
netlist, B1's SRAM read capture on its own extraction (+0.553, +0.235 and +0.120 ns), its clock
report (4.336 to 4.803 ns at ss, skew 0.467 ns; 1.511 to 1.687 ns at ff) and the spare-cell
report (5 nets left with a driver and no load). Last, the proof of the final A0 netlist against
the RTL ended EQUIVALENT at its first try.

Not checked in the fifth run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The command's notes are as in the third run.
- Global routing still leaves overflow, which stands in the pending list, so the run was not a
  release run.


Sixth run, commit 125050d
-------------------------

The sixth run signs off the layout with the east column's pin-side channels blocked and no
register zone (flow files of a2c9de4, merged as d9f4202; run record "Global route overflow at lane
1's gap", section Rerouting, capacity and the pin edges). 125050d adds only the pending row's new
figures. ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 125050d with an empty
build folder from 18:48. Synthesis and the layout took four minutes, and the rebuilt ``6_eco`` DEF
(sha256 ``22336996b68e``) and B1's ``7_b1`` DEF (``8efc04b56177``) are byte-identical to those of
the same ``make signoff`` in a fresh clone of a2c9de4 on the branch, run before the merge. The
route stage logged::

   route: global routing leaves 61 tracks of overflow in 55 gcells
   route: global routing of the repaired placement leaves 22 tracks of overflow in 20 gcells

A0's sign-off ended SIGNOFF PASS at 19:53::

   PASS  slack        45 of 45 items passed, 570 s
   PASS  lvs          11 of 11 items passed, 1939 s
   PASS  drc          3 of 3 items passed, 3585 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS czt_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own checks passed on the same database: the floorplan check (58.0% at the start, 58.5% as
placed), the scan shift, the four-state check, the 12 random-start runs ("12 passed, 0 failed",
twice), the SRAM read capture and the clock report::

   sram capture: PASS, corner slow, ... worst margin +0.517 ns
   sram capture: PASS, corner typical, ... worst margin +0.226 ns
   sram capture: PASS, corner fast, ... worst margin +0.117 ns
   clock report: clk registers 20813, insertion delay 4.295 to 4.746 ns, mean 4.544 ns, skew 0.451 ns
   clock report: clk port registers 287, -0.173 to +0.127 ns from the mean, within the 0.300 ns window
   clock report: clk registers 20813, insertion delay 1.505 to 1.687 ns, mean 1.597 ns, skew 0.182 ns

=========================================  ==========================  ==========================
Figure                                     Whole sign-off 5,           Whole sign-off 6,
                                           f4292a3                     125050d
=========================================  ==========================  ==========================
global route overflow, first route         46 tracks, 46 edges         61 tracks, 58 edges
overflow, last route before detail         53 tracks, 52 edges         22 tracks, 21 edges
``clk`` insertion at ss (clock report)     4.326 to 4.801 ns           4.295 to 4.746 ns
skew at ss / ff                            0.475 / 0.176 ns            0.451 / 0.182 ns
SRAM read capture, ss / tt / ff            +0.553 / +0.235 / +0.120    +0.517 / +0.226 / +0.117
worst setup / hold (sign-off)              +0.601 / +0.090 ns          +0.853 / +0.055 ns
cell area (sign-off)                       1,212,310 um2               1,220,893 um2
utilization after the ECO stage            60.8%                       60.9%
static drop, VPWR / VGND                   0.76% / 0.62%               0.84% / 0.85%
power on the workload, tt                  124.3 mW (30.5 clock)       123.1 mW (29.2 clock)
clock slew at tt                           147 ps                      140.6 ps
=========================================  ==========================  ==========================

Setup gained 0.25 ns: the worst path is now inside lane 0's ranking stage
(``anode_time_row[0]`` to ``valid_pairs[31]``), where it had been the ``out_ready`` input into the
output buffer. Hold lost 35 ps at ff. The drop on VGND rose from 0.62% at a clock buffer
(x 1558.5, y 641.9) to 0.85% at a register of the register file (x 1661.5, y 641.9), in the same
row; the cause of the rise was not analysed.

B1's sign-off ended SIGNOFF PASS at 20:50 (run record "B1 sign-off configuration and margins",
section Whole sign-off of B1 on 125050d)::

   PASS  frozen       6 of 6 items passed, 786 s
   PASS  drc          3 of 3 items passed, 3270 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS czt_recon_b1: 30 passed; not applicable: rebuilt, levels, faults, record

B1's own checks followed: the layer comparison ("PASS, no difference on any layer through li1",
21 layers in 430 s), the scan shift and four-state check of the B1 netlist, B1's SRAM read capture
(+0.517, +0.226 and +0.117 ns), its clock report (4.298 to 4.760 ns at ss, skew 0.462 ns) and the
spare-cell report (4 nets left with a driver and no load). Last, the proof of the final A0 netlist
against the RTL ended EQUIVALENT at 21:04 at its first try, and the ``make signoff`` ended with no
failing step, so with exit 0. The record in ``runs/signoff.csv`` took the new figures of both
(setup, hold, power, cell area, wire length and endpoint counts); it is the same as that of the
fresh clone of a2c9de4. HOME pointed to an empty folder inside the clone, which git does not
track.

Not checked in the sixth run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The command's notes are as in the third run; the register-level proof now leaves 389 of
  62,063 compare points to random cycles (388 in the fifth run).
- Global routing still leaves overflow, which stands in the pending list, so the run was not a
  release run.
- The hand-off views, the B1 margins and B1's proof were made in the fresh clone of a2c9de4 on
  byte-identical A0 and B1 DEFs, not in this clone.

Seventh run, commit 89bb751
---------------------------

The seventh run read the layout with the met3 and met4 tracks at 0.62 um, every other rail stack
at the two strap pairs in the lanes' bands and the pin edges on the gcell grid (run record "Global
route overflow at lane 1's gap", section Tracks at the rules' pitch, thinned rail stacks and pin
edges on the gcell grid). ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 89bb751
with an empty build folder and HOME in an untracked folder of the clone, from 04:55. A first start
at 04:39 in a clone outside the project's parent folder was stopped after fifteen minutes, since the
lock check found no locked limits to compare there and counted as not applicable. The route stage
logged no overflow at the first global route and 3 tracks on 3 gcells at the full route of the
repaired placement. A0's sign-off failed on one check::

   FAIL  clocks       14 of 16 items passed, 1003 s
           fail slew/func/tt_025C_1v80: 192.54 ps (at most 150), u_bridge.request_wdata[6]$_DFFE_PP_/CLK; 7 of 20903 pins over
           fail slew/shift/tt_025C_1v80: 192.54 ps (at most 150), u_bridge.request_wdata[6]$_DFFE_PP_/CLK; 7 of 20903 pins over

The seven pins are the clock pins of one ``pclk`` leaf, whose seven registers of the APB bridge
lay about 400 by 450 um apart under one ``clkbuf_16``, with 1,019 um of wire. The tree builder
had built the leaves of ``pclk``, which has no clock gate, in the loop that builds the levels above
the leaves, with the branches' fanout of 8 and no span, and nine of its leaves spanned more than the
leaf span of 120 um, up to 470 um as built. The earlier layouts had passed this check with 140.6
to 147 ps. Every other check that had ended passed, LVS among them (slack 45 of 45, electrical 19
of 19, drop and power), and the run was stopped by hand at 06:00 while the design-rule check was
still running, since A0 had failed already; B1's sign-off, the project's checks after A0's and the
proof did not run. Commit 2cb2fd0 holds the leaves of such a clock to the leaf span (czt_recon
plan, section Clock structure), which changes the ``pclk`` tree and the routes after it.

Eighth run, commit 2cb2fd0
--------------------------

The eighth run signs off the layout of the seventh with the leaves of ``pclk`` held to their
span. ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 2cb2fd0 with an empty build
folder and HOME in an untracked folder of the clone, from 05:43. Synthesis and the layout took
five minutes, and the rebuilt ``6_eco`` DEF (sha256 ``0fcd93bc7e69``) and B1's ``7_b1`` DEF
(``e4ab0664b2f6``) are byte-identical to those of the CI run of 9a08b37, which changes only the
tool layer's thread count for the proofs. The route stage logged::

   route: global routing leaves 3 tracks of overflow in 3 gcells
   route: global routing of the repaired placement leaves 3 tracks of overflow in 2 gcells

A0's sign-off ended SIGNOFF PASS at 06:53::

   PASS  slack        45 of 45 items passed, 587 s
   PASS  clocks       16 of 16 items passed, 946 s
   PASS  lvs          11 of 11 items passed, 2110 s
   PASS  drc          3 of 3 items passed, 3811 s
   SIGNOFF PASS czt_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own checks passed on the same database: the floorplan check (58.0% at the start, 58.5% as
placed), the scan shift (16 chains, 20,903 flops), the four-state check, the 12 random-start runs
("12 passed, 0 failed", twice), the SRAM read capture and the clock report::

   sram capture: PASS, corner slow, ... worst margin +0.514 ns
   sram capture: PASS, corner typical, ... worst margin +0.225 ns
   sram capture: PASS, corner fast, ... worst margin +0.117 ns
   clock report: clk registers 20813, insertion delay 4.206 to 4.670 ns, mean 4.462 ns, skew 0.463 ns
   clock report: clk port registers 287, -0.236 to +0.129 ns from the mean, ... within the 0.300 ns window
   clock report: clk registers 20813, insertion delay 1.465 to 1.623 ns, mean 1.571 ns, skew 0.159 ns

=========================================  ==========================  ==========================
Figure                                     Whole sign-off 6,           Whole sign-off 8,
                                           125050d                     2cb2fd0
=========================================  ==========================  ==========================
global route overflow, first route         61 tracks, 58 edges         3 tracks, 3 edges
overflow, last route before detail         22 tracks, 21 edges         3 tracks, 2 edges
``clk`` insertion at ss (clock report)     4.295 to 4.746 ns           4.206 to 4.670 ns
skew at ss / ff                            0.451 / 0.182 ns            0.463 / 0.159 ns
SRAM read capture, ss / tt / ff            +0.517 / +0.226 / +0.117    +0.514 / +0.225 / +0.117
worst setup / hold (sign-off)              +0.853 / +0.055 ns          +0.428 / +0.096 ns
cell area (sign-off)                       1,220,893 um2               1,203,880 um2
utilization after the ECO stage            60.9%                       60.6%
static drop, VPWR / VGND                   0.84% / 0.85%               1.14% / 1.24%
power on the workload, tt                  123.1 mW (29.2 clock)       123.2 mW (29.4 clock)
clock slew at tt                           140.6 ps                    104.4 ps
=========================================  ==========================  ==========================

Setup lost 0.43 ns: the worst path is now lane 1's intake, from ``gain_energy[2]`` into
``product_low[15]`` (the gain multiply), where it had been inside lane 0's ranking stage. The drop
rose by 0.3 to 0.4 points with every other rail stack taken out at the two strap pairs in the
lanes' bands, as the grid script's estimate foretold (11.6 mV on the rails, against 4.03); the
worst cell is a buffer at x 1397.7, y 641.9 on ``VGND`` and a cell at x 1458.4, y 644.6 on
``VPWR``, in the row of the shared band where the earlier worst points also lay. The clock slew
fell from 140.6 to 104.4 ps with ``pclk``'s leaves within 120 um.

B1's sign-off ended SIGNOFF PASS at 08:03 (run record "B1 sign-off configuration and margins",
section Whole sign-off of B1 on 2cb2fd0)::

   PASS  frozen       6 of 6 items passed, 887 s
   PASS  drc          3 of 3 items passed, 3816 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS czt_recon_b1: 30 passed; not applicable: rebuilt, levels, faults, record

B1's own checks followed and passed: the layer comparison ("PASS, no difference on any layer
through li1", 21 layers in 443 s), the scan shift and four-state check of the B1 netlist, B1's
SRAM read capture (+0.514, +0.225 and +0.117 ns), its clock report (4.212 to 4.678 ns at ss, skew
0.466 ns) and the spare-cell report (5 nets left with a driver and no load).

Last, the proof of the final A0 netlist against the RTL ran at 8 threads, as the tool layer of
2cb2fd0 set it. The equivalence checker refused the prover's certificate at 08:18 and, at the
runner's second proof, again at 08:30, so the step ended with exit 2 and the ``make signoff``
with a failing exit (tools/README.rst). The same netlist (sha256 ``93ad92aec9e8``) had been proved
EQUIVALENT at 4 threads in the CI run of 9a08b37 at 06:43, and B1's (``71d0f3090168``) at 06:48;
9a08b37's tool layer runs every proof at 4 threads. ``make equiv THREADS=4`` then ran in the same
clone on the same build and proved the netlist EQUIVALENT at 08:37, at the first try.

The record in ``runs/signoff.csv`` took the new figures of both revisions.

Not checked in the eighth run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The command's notes are as in the third run; the register-level proof now leaves 394 of
  62,063 compare points to random cycles (389 in the sixth run).
- Global routing still leaves overflow, which stands in the pending list, so the run was not a
  release run.
- The ``make signoff`` did not end with exit 0, because of the proof's refused certificates at 8
  threads; the proof at 4 threads was run afterwards, by hand, in the same clone, and in CI.
- The hand-off views, the B1 margins and the spare-cell report were made in this clone by hand
  after A0's sign-off, while B1's ran, not by the ``make signoff``.

Ninth run, commit c1bdd8c
-------------------------

The ninth run was the first on the layout of the reset repair (run record "Reset crossings into
the APB answer and the maps"), with the met5 straps sized for a feed from their east ends and
the drop fed only at the strap ends that the chip's grid can reach. ``make signoff
SIGNOFF_FLAGS=--record`` ran in a fresh clone of c1bdd8c from 17:06 and stopped after 3.5 minutes,
before the sign-off command ran: its first project check, the four-state check, ran the RTL in a
bench that drives the APB inputs some time after each ``pclk`` edge, and the bridge's new
assertion, which then watched the whole next state of the answer registers, APB inputs included,
fired there::

   xcheck_rtl: FAIL, exit code 1, 13 error lines (0.1 s)
   make: *** [Makefile:110: signoff] Error 2

Commit f9a02c1 narrows the assertion to the block's own inputs of those registers. The layout
that the run had built was the same as the tenth run's.

Tenth run, commit f9a02c1
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of f9a02c1 from 17:18. Synthesis and
the layout took about five minutes; the route stage logged::

   route: global routing leaves 4 tracks of overflow in 4 gcells
   route: global routing of the repaired placement leaves 5 tracks of overflow in 5 gcells

The four-state check, the scan shift and the 12 random-start runs passed, and A0's sign-off ended
SIGNOFF PASS at about 18:03::

   PASS  crossings    8 of 8 items passed, 231 s
   PASS  slack        45 of 45 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 554 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  lvs          11 of 11 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 2081 s
   SIGNOFF PASS czt_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own checks then passed on the same database: the floorplan check (57.9% at the start, 58.4%
as placed), the scan shift, the four-state check, the 12 random-start runs, the SRAM read capture
(+0.514, +0.228 and +0.118 ns) and the clock report. B1's sign-off started, and was stopped by
hand at 18:18, with 27 of its checks passed and none failed, while its LVS and DRC ran, because the mutants check of A0 had left mutant
114 alive: an erroneous write that lands on a register went unseen by the bench (Testbench,
section Mutant survivors). Commit 3cda2b3 adds the bench check that catches it, and the eleventh
run signs off both revisions with it. The tenth run's record of A0 in ``runs/signoff.csv`` stayed
in its clone; the eleventh run's took its place.

The layouts of this run were then used for the hand-off views, the B1 margins and the spare-cell
report (run records "Hand-off views", section Views of the layout of f9a02c1, and "B1 sign-off
configuration and margins").

Eleventh run, commit 3cda2b3
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 3cda2b3 with an empty build
folder from 18:18, while the views of the tenth run's layouts were written in that run's clone.
Synthesis and the layout took three minutes, and the ``6_eco`` DEF (sha256 ``f7465ae251e4``)
and B1's ``7_b1`` DEF (``b7be69e5a830``) are byte-identical to the tenth run's. The route stage
logged the same 4 and 5 tracks of overflow. A0's sign-off ended SIGNOFF PASS at 19:00::

   PASS  crossings    8 of 8 items passed, 231 s
   PASS  mutants      2 of 2 items passed, 532 s
   PASS  ir           2 of 2 items passed, 825 s
   PASS  rtl          7 of 7 items passed, 1014 s
   PASS  lvs          11 of 11 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 2332 s
   SIGNOFF PASS czt_recon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants check caught 28 of 30 and 19 of 20, against 28 and 18 in the tenth run: mutant 114
is now caught, and 13, 30 and 104 survive (Testbench, section Mutant survivors). Every other
figure repeats the tenth run's. Its own checks passed on the same database: the floorplan check
(57.9% at the start, 58.4% as placed), the scan shift (16 chains, 20,903 flops), the four-state
check, the 12 random-start runs (twice), the SRAM read capture and the clock report::

   sram capture: PASS, corner slow, ... worst margin +0.514 ns
   sram capture: PASS, corner typical, ... worst margin +0.228 ns
   sram capture: PASS, corner fast, ... worst margin +0.118 ns
   clock report: clk registers 20813, insertion delay 4.333 to 4.861 ns, mean 4.685 ns, skew 0.529 ns
   clock report: clk port registers 287, -0.287 to +0.062 ns from the mean, ... within the 0.300 ns window
   clock report: clk registers 20813, insertion delay 1.517 to 1.713 ns, mean 1.631 ns, skew 0.196 ns

=========================================  ==========================  ==========================
Figure                                     Whole sign-off 8,           Whole sign-off 11,
                                           2cb2fd0                     3cda2b3
=========================================  ==========================  ==========================
global route overflow, first route         3 tracks, 3 edges           4 tracks, 4 edges
overflow, last route before detail         3 tracks, 2 edges           5 tracks, 5 edges
``clk`` insertion at ss (clock report)     4.206 to 4.670 ns           4.333 to 4.861 ns
skew at ss / ff                            0.463 / 0.159 ns            0.529 / 0.196 ns
SRAM read capture, ss / tt / ff            +0.514 / +0.225 / +0.117    +0.514 / +0.228 / +0.118
worst setup / hold (sign-off)              +0.428 / +0.096 ns          +0.311 / +0.090 ns
cell area (sign-off)                       1,203,880 um2               1,211,932 um2
utilization after the ECO stage            60.6%                       60.8%
static drop, VPWR / VGND                   1.14% / 1.24%               1.43% / 1.17%
power on the workload, tt                  123.2 mW (29.4 clock)       124.4 mW (30.6 clock)
clock slew at tt                           104.4 ps                    108.7 ps
mutants caught, all / control              28 of 30 / 19 of 20         28 of 30 / 19 of 20
=========================================  ==========================  ==========================

The RTL changed, so synthesis, placement and the trees changed with it; the flow files did not,
but for the met5 straps. Setup lost 0.12 ns: the worst path is now in lane 1's ranking stage,
from ``anode_energy_row[0]`` into ``score_rotated[422]``, where it had been in lane 1's intake.
The clock tree's insertion grew by about 0.13 to 0.19 ns and its skew by 0.07 ns at ss, with lane
1's match unit the earliest group (4.333 ns) and lane 2's the latest (4.861 ns). The drop is fed
from the reachable strap ends alone: ``VPWR`` rose by 0.29 points, and ``VGND`` fell by 0.07
points with the straps at 30.6 um; both worst points are now one clock buffer of the shared band
at x 1353.8 um.

B1's sign-off ended SIGNOFF PASS at 19:44 (run record "B1 sign-off configuration and margins",
section Whole sign-off of B1 on 3cda2b3)::

   PASS  mutants      2 of 2 items passed, 347 s
   PASS  slack        45 of 45 items passed, 368 s
   PASS  frozen       6 of 6 items passed, 534 s
   PASS  drc          3 of 3 items passed, 2498 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS czt_recon_b1: 30 passed; not applicable: rebuilt, levels, faults, record

B1's own checks followed and passed: the layer comparison ("PASS, no difference on any layer
through li1", 21 layers in 341 s), the scan shift and four-state check of the B1 netlist, B1's
SRAM read capture (+0.514, +0.228 and +0.118 ns), its clock report (4.335 to 4.869 ns at ss, skew
0.534 ns) and the spare-cell report (6 nets left with a driver and no load). Last, the proof of
the final A0 netlist against the RTL ran at 4 threads and ended EQUIVALENT at 19:54, and the
``make signoff`` exited 0 after 96 minutes, the first whole ``make signoff`` to do so since the
proofs run at 4 threads. The record in ``runs/signoff.csv`` took the new figures of both
revisions.

Not checked in the ninth to eleventh runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The command's notes are as in the third run; the register-level proof leaves 392 of 62,066
  compare points of A0, and 387 of 63,467 of B1, to random cycles.
- Global routing still leaves overflow, which stands in the pending list, so no run was a
  release run.
- The hand-off views, the B1 margins, the spare-cell report and the pictures were made by hand
  in the clone of the tenth run, not by a ``make signoff``; the eleventh run rebuilt the same
  layouts byte for byte.
- The B1 netlist's proof against the patched RTL is not part of ``make signoff``; it ran in CI on
  a284181 and in the project's build, on the same B1 DEF.
