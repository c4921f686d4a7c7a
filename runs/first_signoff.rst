First whole sign-off
====================

The first whole run of the sign-off command read the three-lane route of commit ``f92d13d``
(synthesized netlist, routed DEF and merged GDS), before the ECO stage existed, with the grid fed
at its strap ends on the block's edges. It ran from 11:41 to 13:36 on 8 cores; DRC alone took
90 minutes. The verdict was SIGNOFF FAIL.

Passed
------

lock, size (85,106 cells against 180,000), design, bench, coverage, mutants, grid, placement,
slack (45 of 45 items: setup +0.748 ns, hold +0.123 ns), corners, macros, exceptions,
constrained, clocks, sdc, routing, drc and lvs (11 of 11, SRAMs as the kit's black boxes)::

   PASS  slack        45 of 45 items passed, 1743 s
   PASS  clocks       16 of 16 items passed, 2462 s
   PASS  routing      6 of 6 items passed, 2762 s
   PASS  lvs          11 of 11 items passed, 3976 s

Failed, with cause and fix
--------------------------

=============================  ===========================================  ==========================
Check                          Cause                                        Fix
=============================  ===========================================  ==========================
rtl, equiv, structure,         the written netlist gave a trunk buffer      buffers renamed in the
crossings, gatesim, power,     and its net the same name                    clock stage (``f0c55af``)
ir (errors)                    (``clock_branch_lane0``), which stopped the
                               netlist reader
parasitics                     the same three nets had no parasitics        the same
antenna                        9 met4 nets 0.1 to 6.5% over, unseen by the  diode gate area taken off
                               flow's check because of the diode's gate     in every stage
                               area
electrical                     11 pins over the 1.5 ns slew limit and one   ECO stage
                               over its capacitance limit
record                         no row in ``runs/signoff.csv`` yet           open
=============================  ===========================================  ==========================

::

   ERROR rtl          0 of 1 items passed, 89 s
           error run: yosys exited with 1: .../final.v:364656: ERROR: Cannot add cell
           `\clock_branch_lane0' because a signal with the same name was already created
   FAIL  antenna      0 of 1 items passed, 952 s
   FAIL  electrical   15 of 19 items passed, 1720 s
           fail slew/func/ss_100C_1v60: 11 pins over; worst _101150_/B2 2 ns (at most 1.5)

Not run on that layout
----------------------

Because of the naming fault, power, the static drop, gate-level simulation, the register-level
proofs and the crossings check gave no result on this layout. They are the first items of the
next whole run.
