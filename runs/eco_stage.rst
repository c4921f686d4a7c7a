ECO stage on the routed database
================================

Sign-off's electrical check failed the first three-lane layout on slew and capacitance, and its
antenna check found nine met4 nets over their ratio that the flow's own check had passed. Both
are now mended by a scripted stage on the routed database (``make eco``), which writes
``6_eco.odb`` from ``5_route.odb``.

Cause of the antenna gap
------------------------

The kit's cell LEF gives the antenna diode's pin a gate area as well as its diffusion area. The
flow's check therefore counted every diode as a gate, so a net with a diode looked safer than it
is, and reported nothing. Sign-off's check, which reads no gate area on the diode, found nine
nets 0.1 to 6.5% over::

   fail nets: 9 nets break an antenna rule: _001183_ on met4 at
   g_lane[1].u_lane.u_pair_ram.u_macro/addr0[0] (ratio 2955.33, at most 2952.08), ...

The diode's gate area is now taken off in every stage of the flow. The flow's check then finds
the same nine nets as sign-off, and the router's repair mends them.

The stage
---------

The stage extracts parasitics for each corner with the kit's rules, then repeats at most three
rounds while a limit, a slack or an antenna fault remains: remove fill, start an incremental
global route, repair slew, capacitance and fanout with a 10% margin, repair setup or hold only
if negative, legalize the new and resized cells with every other cell locked, destroy the wires
of nets whose pins moved, fill, end the incremental route and route in detail, then check and
repair antennas.

Results
-------

On a copy of the route of commit ``97d98c3`` (folder ``build/eco``), in one round, the stage
added 21 buffers on 16 nets, resized 11 cells, and the router's antenna repair added 15 diodes,
one repeater and three jumpers. Sign-off on the result
(``signoff run ... -D layout=build/eco --only electrical,slack,routing,antenna``) passed all four
checks.

===================================  ================  ================
Figure                               before (route)    after (ECO)
===================================  ================  ================
slew, capacitance, fanout misses     11, 1, 0          0, 0, 0
antenna faults, sign-off's model     9                 0
router violations                    0                 0
setup WNS, sign-off (ns)             +0.52 (flow)      +0.748
hold WNS, sign-off (ns)              +0.09 (flow)      +0.123
===================================  ================  ================

The route stage keeps its own antenna repair, now with the corrected diode model, so the ECO
stage usually finds only slew and capacitance misses.
