Whole sign-off on the final layout
==================================

Two whole runs of the sign-off command read the routed A0 database after the ECO stage (synthesized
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

=====  ============  =======  =====  ===========================================================
Mode   Corner        Setup    Hold   Worst hold path
=====  ============  =======  =====  ===========================================================
func   ss_100C_1v60  +0.589   +0.517 output stage merge register to the high FIFO's data pin
func   tt_025C_1v80  +2.348   +0.228 correction unit entry to entry
func   ff_n40C_1v95  +3.029   +0.107 correction unit entry to entry
shift  ss_100C_1v60  +2.790   +0.379 ``scan_in[15]`` to the first flop of chain 15
shift  tt_025C_1v80  +5.905   +0.158 the same
shift  ff_n40C_1v95  +7.162   +0.092 the same
=====  ============  =======  =====  ===========================================================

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
