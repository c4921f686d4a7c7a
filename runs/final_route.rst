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
