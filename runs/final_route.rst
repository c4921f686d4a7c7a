Final routed database
=====================

The layout of commit ``40ebc42`` (three lanes, spare clusters sized for B1, the loop's unread
adjacency copy removed) was routed again with the committed route stage, and every check that CI
runs was run on it by hand, in CI's order.

=========================================  ======================================================
Check                                      Result
=========================================  ======================================================
bench, mutants, coverage (sign-off)        pass; mutants 28 of 30 and 18 of 20 in control logic
floorplan and scan targets                 all checks passed (utilization 58.0% at the start)
early sign-off on the placed DEF           SIGNOFF PARTIAL, 5 of 5 checks passed
macros, grid, routing, antenna, slack      pass; setup +0.411 ns (func, slow), hold +0.117 ns
                                           (fast)
scan shift through 16 chains               pass, 20,887 flops
four-state check, RTL and netlist          pass
equivalence with the RTL                   EQUIVALENT
=========================================  ======================================================

A second sign-off subset on the same database
(``--only gatesim,rtl,equiv,structure,crossings,power,ir,parasitics,electrical,clocks,placement``)
passed every check but electrical::

   PASS  gatesim      22 of 22 items passed, 649 s
   PASS  rtl          7 of 7 items passed, 949 s
   PASS  power        4 of 4 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1215 s
   PASS  clocks       16 of 16 items passed, 1262 s
   FAIL  electrical   13 of 19 items passed, 763 s
           fail slew/func/ss_100C_1v60: 39 pins over; worst antbuf44761/A 2.325 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew35028/X 359.8 fF (at most 330.5)

Its figures: power 103.3 mW on the workload (81.1 mW of it in the SRAMs, each taken at its
Liberty power plus 6 mW), static drop 0.34% (6.0 mV) with the grid fed at its strap ends on the
block's edges, clock insertion 5.36 ns at the slow corner, skew 0.63 ns, port registers within
0.27 ns of the mean arrival, 98,166 placed cells and 59.4% utilization.

Worst slack by mode and corner, from sign-off's extraction (ns)::

   func  ss_100C_1v60  setup 0.4105  hold 0.4577
   func  tt_025C_1v80  setup 2.5069  hold 0.2305
   func  ff_n40C_1v95  setup 3.2272  hold 0.1174
   shift ss_100C_1v60  setup 2.4051  hold 0.4577
   shift ff_n40C_1v95  setup 7.0912  hold 0.1174

The ECO stage did not converge on this layout. With the SRAM hold views its first round found
97 misses (82 slew, 14 capacitance, and the read-capture hold paths), and after its repairs the
detailed router swung between 15 and 85 violations for over 20 minutes, so the run was stopped.
The same stage had converged in one round on the two earlier layouts. Slew and capacitance at
the slow corner and the read-capture margin therefore remain open on this database.

Loop and correction paths
-------------------------

The commit loop's and the correction unit's worst paths were read at the slow corner on the same
database, with sign-off's slow-corner parasitics and the flow's constraints
(a scratch report script, not kept)::

   loop, candidate mask to candidate mask (retire path)   slack 1.88 ns
   loop, through col_pick to pair_y                        slack 1.16 ns
   correction, gained_energy to depth_low (multiply)       slack 0.60 ns

The retire path keeps more than the 0.7 ns that the B1 pairing change needs.

CI in a fresh clone
-------------------

``.ci/run`` was run in a fresh clone of commit ``e853b76`` with an empty home folder. It passed
in 38 minutes, and its routed DEF was byte-identical to the one judged above, so the flow
repeats exactly at its pinned thread count.
