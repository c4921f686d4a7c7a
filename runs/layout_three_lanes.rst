First three-lane layout
=======================

The three-lane netlist was taken through the layout flow twice before the ECO stage existed. The
first run (a working tree over commit ``1a377c4``, folder ``build/layout3``) tried the stripe
floorplan, and the second (commit ``97d98c3``, folder ``build/layout``) ran it as committed.

Placement
---------

The first placements showed where the floorplan crowded the router. At a target density of 0.6,
with the middle lane's macro row centred in its stripe, global routing at placement reported
7,226 overflowing edges, gathered at the west mouth of the FIFO gap and along the top edge of
lane 1's gain-map macro. Moving lane 1's macro row to the top of its stripe, placing lane 1's gain
map beside its hit buffer, and setting the density to 0.5 brought the overflow down to 888 at
placement and WNS from -1.64 ns to -0.45 ns. A density of 0.45 with the placer's routability mode
made it worse (over 20,817 edges and -3.82 ns), and that run was stopped.

========================================  ========  ==========  ========  ==========
Placement trial                           WNS (ns)  TNS (ns)    Overflow  Kept
========================================  ========  ==========  ========  ==========
density 0.6, lane 1 row centred           -1.64     -243.9      7,226     no
density 0.45, routability on              -3.82     -695.5      >20,817   no (stopped)
density 0.5, lane 1 row at stripe top     -0.45     -32.2       888       yes
========================================  ========  ==========  ========  ==========

Routing and sign-off's timing
-----------------------------

Both runs routed with no router violation. The global route that detailed routing started from
still had about 3,000 overflowing edges, which detailed routing cleared. On global-route
estimates the second run showed setup at -1.91 ns, on a register-file read path whose launch
clock arrived 1 ns after its capture clock::

   Startpoint: u_regfile.access_index[2]$_DFFE_PP_
   Endpoint: u_regfile.response_rdata[2]$_DFFE_PP_
      6.67    6.67   clock network delay (propagated)
      5.63   15.24   clock network delay (propagated)
     -1.91   slack (VIOLATED)

Sign-off's own extraction of the same layout (``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions``) found no negative slack in either mode
at any corner: 45 of 45 slack items passed, with setup +0.247 ns and hold +0.077 ns. The
estimate was pessimistic, so timing is judged on extracted parasitics from then on. The same run
failed electrical on 16 pins over the 1.5 ns slew limit, on buffers that antenna repair had
inserted, and one output over its capacitance limit::

   fail slew/func/ss_100C_1v60: 16 pins over; worst antbuf45479/A 2.018 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer38307/Y 386.7 fF (at most 360.7)

Those misses led to the ECO stage described in "ECO stage on the routed database".

Clock tree
----------

The designed trunk (a root buffer under the clock pin at the north centre and one branch buffer
for each stripe) gave an insertion delay of 4.9 to 5.5 ns at the slow corner on the extracted
layout, against a hoped-for 2.5 to 3 ns. Each tree stage takes 0.4 to 0.6 ns there, and paths
run 11 to 15 stages deep, because each lane's datapath gate drives about 6,500 registers. The
tree builder's own tree on the same placement was no shorter (4.7 to 5.2 ns). Registers at the
ports lay within -0.14 to +0.22 ns of the mean arrival, and the SRAM clock pins within -0.26 to
+0.23 ns, inside sign-off's windows. Sign-off's clocks check passed.

Not checked
-----------

Power, drop, DRC and LVS were not run on these layouts.
