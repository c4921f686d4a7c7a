B1 sign-off configuration and margins
=====================================

B1 is made by ``make b1_layout`` on a copy of the final A0 database, from spare cells alone. The
third routed trial (runs record "B1 routed trials") met setup at the slow corner by only
+0.021 ns in the flow's timer. This record covers the fix of that margin in A0, the sign-off
configuration of B1 and the subset runs made with it, and the layer comparison that make signoff
now runs. The last section gives B1 on the final A0 of commit ``55474a0``.

Drivers of the tapped nets
--------------------------

The tight B1 paths were set by A0 cells that B1 cannot change. The read selects of
``IRQ_STATUS`` and ``IRQ_MASK`` take net ``_001085_`` of the APB address decode, which a NAND2
of size 1 drives, and B1 adds a branch of about 290 um to it (0.02 to 0.10 pF, 1.47 ns). In
lane 2 the column retire multiplexers read a copy of ``col_pick`` that a BUF of size 4 drives
through 109 um, and its 0.64 ns input slew made the spare MUX2 take 0.93 ns on the way to the
last-of-event flag (+0.102 ns) and the candidates (+0.209 ns).

Every such driver is now sized in A0, in the ECO stage, by ``flow/respin_drivers.tcl``
(eco/README.rst, section Drivers of the tapped nets). It runs the B1 edit script on the present
database, takes every A0 net that a spare input will read, and sizes its driver for the
distance to the farthest spare on it. On the A0 layout of commit ``9b103ce`` the edit list taps
110 nets, and 75 of their drivers were resized. Most of them (41) are the rank-stage registers
that B1 reads, which lie 300 to 1,170 um from their rank cluster and went from size 1 or 2 to
size 4. The decode NAND2 became ``nand2_4``, and the lane 2 copy of the pick ``buf_8``.

Each version was tested by a copy of the ECO stage with the file sourced at its place, on a copy
of the routed database ``5_route.odb`` of that layout, followed by ``make b1_layout`` on the
result:

.. code-block:: text

   respin: 110 nets tapped by B1, 75 drivers resized (respin_drivers.rpt)
   respin: antbuf44739 moved 581.5 um, beside spare_status_inv_1_0
   eco: 244 nets touched, wires of 242 removed
   eco respin: setup WNS 0.401 ns, TNS 0.000 ns, hold WNS -0.028 ns
   eco respin: router violations 0, antenna violations 0

Sizing alone (folders ``build/a0_respin`` and ``build/b1/respin``) cured the timer's margins,
but sign-off's electrical check still found the interrupt register's data pin over the slew
limit (1.588 ns against 1.5 ns at ss) and the spare inverter that drives it over its
capacitance limit (130.3 fF against 115.4 fF). The register lies 600 um from the status cluster,
by the APB pins, and B1 had replaced the antenna buffer in front of it by that inverter. The edit
script now enters such a register ahead of the buffers that repair put on its data pin alone,
which also keeps the hold buffer of read-data bit 8, and the ECO stage moves the first of those
buffers beside the spare that will drive it. With that, the last version (folders
``build/a0_respin3`` and ``build/b1/respin3``) passes sign-off's slack and electrical checks.

The stage's repair round then mended the hold misses as before, and the A0 figures did not move:

=================================  ==============  ==============
A0 figure, flow's timer            A0 9b103ce      A0, drivers
                                                   sized, buffer
                                                   moved
=================================  ==============  ==============
setup WNS, ss, max rules (ns)      +0.400          +0.401
hold WNS, ff, min rules (ns)       +0.094          +0.094
router and antenna violations      0, 0            0, 0
setup, sign-off's slack check      +0.589          +0.591
hold, sign-off's slack check       +0.092          +0.092
sign-off's electrical check        pass            pass
=================================  ==============  ==============

The sign-off figures of A0 9b103ce are those of whole sign-off 2. Those of the changed A0 come
from a run of the slack and electrical checks alone (``build/signoff_b1/a0_timing_respin3``).

The worst setup slack at the slow corner of each endpoint group that B1 changes, from ``make
b1_margins`` (flow's extraction and timer, maximum rules), in ns:

============================  ============  ============  ============
Endpoints                     B1, trial 3   drivers       buffer
                              (build/b1/    sized         moved too
                              trial3)       (build/b1/    (build/b1/
                                            respin)       respin3)
============================  ============  ============  ============
lane 0 shared flags           +1.801        +1.983        +1.975
lane 0 candidates             +0.760        +0.934        +0.925
lane 0 last-of-event flag     +0.362        +0.563        +0.561
lane 0 valid pairs            +0.686        +0.684        +0.685
lane 1 shared flags           +1.900        +1.915        +1.888
lane 1 candidates             +1.044        +1.092        +1.060
lane 1 last-of-event flag     +0.981        +1.012        +0.991
lane 1 valid pairs            +0.664        +0.661        +0.664
lane 2 shared flags           +0.979        +1.394        +1.399
lane 2 candidates             +0.209        +0.561        +0.567
lane 2 last-of-event flag     +0.102        +0.292        +0.276
lane 2 valid pairs            +0.423        +0.424        +0.426
register file read data       +0.210        +0.672        +0.591
register file, all registers  +0.021        +0.672        +0.591
interrupt register            +3.948        +4.003        +4.886
overflow status and mask      +0.744        +2.856        +2.861
whole design                  +0.021        +0.292        +0.276
============================  ============  ============  ============

Hold at the fast corner (minimum rules) is at least +0.227 ns on every changed group of the last
version (+0.206 ns in trial 3), and the design's worst hold is +0.093 ns, in A0's own paths. The
read data lost 0.08 ns of setup to the kept hold buffer and gained 0.04 ns of hold. The worst B1
path is now lane 2's last-of-event flag, where the spare MUX2 of size 2 of the column retire
takes about 1 ns. A MUX2 of size 4 in the loop clusters would gain about 0.2 ns more (by the
timer, with the size changed in place on the trial's database), but that changes the spare
clusters of A0, which this fix leaves as they are. ``make b1_equiv`` proved each version equal to
the patched RTL (exit 0).

Sign-off configuration and subset runs
--------------------------------------

``signoff/czt_recon_b1.toml`` (eco/README.rst, section Sign-off of B1) was tried with subsets
of its checks, each with its own output folder under ``build/signoff_b1``. On trial 3 the
``[frozen]`` table holds, and the B1 wiring breaks Liberty's limits on long taps:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  frozen       6 of 6 items passed, 163 s
   FAIL  electrical   7 of 19 items passed, 364 s
           fail slew/func/ss_100C_1v60: 155 pins over; worst spare_lane1_rank_mux2_2_3/A0 4.064 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 31 pins over; worst g_lane[1].u_lane.u_match.u_rank.anode_adjacent_row[3]$_DFFE_PP_/Q 276.9 fF (at most 102.5)
   PASS  slack        45 of 45 items passed, 365 s

The flow's own timer had not shown these, since it checks no limit on the B1 nets. The misses
were rank-stage registers of size 1 in lane 1 that drive about 1 mm to their rank cluster, and
they are what the sizing of the tapped drivers now cures. The runs, in order:

======================  ================  ============  ============  ==========================
Run (folder)            B1 database       slack         electrical    other checks
======================  ================  ============  ============  ==========================
lock                    trial 3           (n/a)         (n/a)         lock passes in a copy of
                                                                      the project beside a copy
                                                                      of the locked files
design, frozen, goals   trial 3           (n/a)         (n/a)         design and frozen pass;
(frozen_trial3)                                                       goals: the four frozen
                                                                      figures 0, 1,446 nets
                                                                      rerouted
frozen, goals           drivers sized,    (n/a)         (n/a)         frozen fails on
(frozen_moved)          one cell moved                                base_layers, cells_moved 1
slack, electrical       trial 3           pass, +0.255  fail, 7 of    155 pins over slew at ss
(timing_trial3)                           ns setup      19 pass
slack, electrical       drivers sized     pass, +0.429  fail, 15 of   irq_core's data pin and its
(timing_respin)                                         19 pass       spare inverter
slack, electrical       data ahead of     pass, +0.426  fail, 15 of   the antenna buffer's input
(timing_respin2)        the buffers                     19 pass       and the spare inverter
slack, electrical       buffer moved      pass, +0.410  pass, 19 of
(timing_respin3)                          ns setup,     19 items
                                          +0.092 ns
                                          hold
design, frozen, goals   buffer moved      (n/a)         (n/a)         design and frozen pass,
(frozen_respin3)                                                      the four frozen figures 0
======================  ================  ============  ============  ==========================

The lock check is not applicable in the worktree, where no locked files lie beside the project.
A copy of ``signoff/`` and the design descriptions in ``build/locktest/proj``, beside a copy of
the locked files, passed it, so the configuration includes the locked limits as it must. The
goals on die area and cycles per event have no figure in a subset run that leaves out placement
and the bench, and fail there for that reason alone.

One fault of the configuration was mended before these runs. Sign-off runs the bench from the
project's root, where the testbench would read A0's test cases, which differ from B1's in four
cases (``heavy``, ``neighbours``, ``random``, ``workload``). The B1
bench patch now takes the case folder from ``+case_root``, and sign-off reads a second design
description whose paths lead into the patched copy. The power sources and other settings are
copied from A0's configuration, since an included file cannot be overridden.

Layer comparison
----------------

``make layer_compare`` (``scripts/layer_compare.py``) replaces the one-off comparison of the
trials. It reads the names and GDS numbers of 61 front-end layers from the kit's layer
properties (``sky130A.lyp``): the wells, diffusion, tap, poly, the implant and threshold layers,
``npc``, ``licon1`` and ``li1``, each in every purpose. For each layer it XORs the merged
polygons of the two flattened top cells and compares the texts, and it prints the shape counts.
It fails on any difference, on a layer that only one file holds, on a missing standard-cell
layer and on a file it cannot read. ``make b1_signoff`` runs it.

On A0 and B1 of the last version it passed in 332 s on 21 layers (40 of the kit's layers are in
neither file)::

   layer_compare: licon1.drawing 66/44     shapes 11145453 and 11145453, texts 0 and 0, polygon differences 0, text differences 0
   layer_compare: li1.drawing 67/20        shapes 7007711 and 7007790, texts 0 and 0, polygon differences 0, text differences 0
   layer_compare: PASS, no difference on any layer through li1

li1 holds 79 more shapes in B1, the landings of the new contacts on existing pins, and their
union is A0's. It was seen to fail three times:

========================================================  ==================================================
Input                                                     Result
========================================================  ==================================================
B1 with one cell (``_069004_``) moved by one site in its  FAIL, 15 layers differ (for example poly.drawing in
DEF and merged again                                      22 polygons, licon1.drawing in 84), 358 s
a B1 GDS that does not exist                              FAIL, no file
a B1 GDS cut off after 100 kB                             FAIL, cannot read it (unexpected end of file)
========================================================  ==================================================

Own checks of B1
----------------

``make b1_scan`` traces the chains of the routed B1 netlist and shifts all 16 of them in the
four-state simulator. On the last version it passed with no mismatch and no unknown bit. The two
new flops, ``spare_status_sdfrtp_1_0`` (``IRQ_STATUS[8]``) and ``spare_status_sdfrtp_1_1``
(``IRQ_MASK[8]``), are flops 716 and 714 of the 1,388 on chain 11, clocked by leaf
``clknet_leaf_12_clock_branch_lane0`` of the ungated core clock. ``make b1_spares`` gives the
use of every cluster (doc/spare_cells.rst) and the nets that B1 leaves with a driver and no load.
With the data entering ahead of the kept buffers those are four, where trial 3 left six.

The other own checks of ``make b1_signoff`` passed on the same B1 database when run alone: the
four-state check on the patched RTL and the B1 netlist, the SRAM read capture (+0.033 ns at the
fast corner, +0.281 ns at the slow one, as in A0) and the clock report (skew 0.770 ns at ss and
0.229 ns at ff, port registers within 0.282 ns of the mean).

B1 on the final A0
------------------

The final A0 of commit ``55474a0`` (folder ``build/layout``) differs from the A0 of ``9b103ce``
above in four ways that bear on B1: the level-by-level clock tree (``flow/clock_tree.tcl``),
met4 straps 400 um apart, the tapped drivers sized in the ECO stage
(``flow/respin_drivers.tcl``), and multiplexers of size 4 in the loop clusters. The flow files
did not change after ``55474a0``. ``make b1_layout b1_margins`` made B1 on it (folder
``build/b1/layout``), and the other B1 targets below ran on the same two databases with 4
threads. B1's whole sign-off is run separately, and its result is not in this record.

The ECO stage ran the edit script on its own database, found 109 tapped nets and resized 70 of
their drivers (``build/layout/respin_drivers.rpt``). The decode NAND2 behind the read selects of
``IRQ_STATUS`` and ``IRQ_MASK`` (net ``_001085_``) became ``nand2_8``, since the status cluster
now lies 869 um from it. No buffer had to be moved. The edit list that ``make b1_layout`` wrote
afterwards is identical to the one the stage sized for, 461 pin connections. B1 touched 232
nets and removed the wires of 148, detailed routing ended with no violation, and the router
mended the 33 antenna faults of the new wires with metal jumpers. No cell was added, removed,
moved or resized.

Column retire multiplexer
~~~~~~~~~~~~~~~~~~~~~~~~~

On the new tree, a B1 trial with the loop's multiplexers at size 2 missed setup at ss on lane 0's
last-of-event flag by 0.062 ns, because the spare MUX2 that retires a column drove seven gates of
the loop in 0.88 ns. That trial's folder was not kept, and the figure is the one given with
commit ``55474a0``. The commit makes the loop's eight multiplexers size 4 (``spare_clusters`` in
``flow/setup.tcl``), and the edit script takes them for the column retires. Each loop cluster
grows by 30 um2. On the final A0 the same endpoint has +0.720 ns, and the multiplexer takes
0.65 ns:

.. code-block:: text

   10.985 ^ rebuffer41565/X (buf_8)                 fanout 12, column pick
   11.635 ^ spare_lane0_loop_mux2_4_2/X (mux2_4)    fanout 7, 0.076 pF, 0.650 ns
   12.983 ^ g_lane[0].u_lane.u_match.u_loop.pair_last$_DFF_P_/D
    0.720   slack (MET)

Margins
~~~~~~~

The worst slack of each endpoint group that B1 changes, from ``make b1_margins`` (flow's
extraction and timer, setup at ss with maximum rules, hold at ff with minimum rules), in ns. The
third trial ran on the A0 of ``9b103ce`` before the drivers were sized (folder
``build/b1/trial3``, no longer kept). The A0 column is the same groups on the final A0 (folder
``build/b1docs/a0``), where the status spares are still unused.

============================  ============  ============  ============  ============
Endpoints                     B1, trial 3,  A0 55474a0,   B1 on A0      B1 on A0
                              setup         setup         55474a0,      55474a0,
                                                          setup         hold
============================  ============  ============  ============  ============
lane 0 shared flags           +1.801        +2.819        +1.673        +0.307
lane 0 candidates             +0.760        +1.583        +0.920        +0.212
lane 0 last-of-event flag     +0.362        +1.043        +0.720        +0.314
lane 0 valid pairs            +0.686        +0.728        +0.735        +0.212
lane 1 shared flags           +1.900        +4.169        +1.611        +0.316
lane 1 candidates             +1.044        +1.951        +1.208        +0.247
lane 1 last-of-event flag     +0.981        +0.968        +0.944        +0.300
lane 1 valid pairs            +0.664        +0.799        +0.800        +0.253
lane 2 shared flags           +0.979        +3.945        +1.918        +0.265
lane 2 candidates             +0.209        +1.859        +1.318        +0.258
lane 2 last-of-event flag     +0.102        +1.125        +0.899        +0.260
lane 2 valid pairs            +0.423        +0.704        +0.706        +0.234
register file read data       +0.210        +1.364        +0.819        +0.274
register file, all registers  +0.021        +1.151        +0.686        +0.212
interrupt register            +3.948        +5.315        +2.362        +0.911
overflow status and mask      +0.744        (unused)      +2.042        +0.337
whole design                  +0.021        +0.104        +0.103        +0.099
============================  ============  ============  ============  ============

Every group that B1 changes has at least +0.686 ns of setup at ss and +0.212 ns of hold at ff.
The worst setup slack of B1, +0.103 ns, is A0's own: on both databases it runs from the input
``out_ready`` (4.8 ns of input delay) to ``u_output.buffer_entry[0][22]``, which B1 does not
touch. The timing report that ``make b1_timing`` runs gave the same figures for the whole design
(logs ``timing_report_7_b1_slow.log`` and ``_fast.log`` in ``build/b1/layout/logs``, and the
same report of A0 in ``build/b1docs/a0/logs``):

===================================  ============  ============
Figure, flow's timer                 A0 55474a0    B1
===================================  ============  ============
setup WNS, ss, max rules (ns)        +0.10         +0.10
setup TNS, ss (ns)                   0             0
setup WNS, ff, min rules (ns)        +3.13         +3.13
hold WNS, ff, min rules (ns)         +0.10         +0.10
router and antenna violations        0, 0          0, 0
wire length (um)                     6,399,914     6,446,693
vias                                 975,848       978,092
===================================  ============  ============

Own checks of B1 on the final A0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make b1_spares`` (logs ``spares_6_eco.log`` and ``spares_7_b1.log`` in
``build/b1/layout/logs``) counts 86 spare cells used: 24 gates in each lane (6 MUX2 of size 2 and
6 NAND2 of the rank cluster, 6 MUX2 of size 4 and 6 AOI21 of the loop cluster), and 12 gates and
2 flops of the status cluster. Lane 0 no longer needs its extra MUX2, since repair left no
inverted copy of a column pick on this A0. B1 leaves three nets with a driver and no load,
``_027060_``, ``_027076_`` and ``_045876_``, each the output of an inverter that fed only the
hold enable of one shared flag (doc/spare_cells.rst).

``make b1_scan`` (folder ``build/b1/checks/scan``) traced 20,903 flops on 16 chains and shifted
every chain with no mismatch and no unknown bit. The two new flops, ``spare_status_sdfrtp_1_0``
(``IRQ_STATUS[8]``) and ``spare_status_sdfrtp_1_1`` (``IRQ_MASK[8]``), are flops 886 and 888 of
the 1,388 on chain 5. Both are clocked by the leaf net ``clock_core_level0_2035_net`` of the
ungated core clock, which a ``clkbuf_16`` drives to 16 sinks, read-data bit 8 among them.

``make layer_compare`` (log ``build/b1/checks/layer_compare.log``) passed in 359 s on 21 layers,
with no polygon or text difference on any of them. li1 holds 81 more shapes in B1, the landings
of the new contacts on existing pins:

.. code-block:: text

   layer_compare: poly.drawing 66/20       shapes 3550728 and 3550728, texts 0 and 0, polygon differences 0, text differences 0
   layer_compare: licon1.drawing 66/44     shapes 11260093 and 11260093, texts 0 and 0, polygon differences 0, text differences 0
   layer_compare: li1.drawing 67/20        shapes 7029721 and 7029802, texts 0 and 0, polygon differences 0, text differences 0
   layer_compare: PASS, no difference on any layer through li1

Equivalence
~~~~~~~~~~~

``make b1_equiv`` needs ``b1_synth``, which synthesized the patched RTL into ``build/b1/synth``
(88,742 cells, 20,889 registers, as at ``a1c94f1``). The check of ``7_b1.v`` against it, with
the settings of A0's check at commit ``63432f1`` (folder ``build/b1/eq_layout``), ended after
7 minutes with no answer (exit 2), and so B1 is not proved equal to the patched RTL on the final
A0. The checker found no difference after a reset of both domains, but from some power-up the
two designs could part, and it left 6,023 registers without a partner and decided no compare
point. The final A0 netlist ends the same way against the A0 RTL, because the level-by-level tree
copies each clock gate for every group of registers and the latch of each copy powers up in a
state of its own (tools/README.rst). The settings were then changed to compare both designs from
the end of a reset of both domains held for 21 cycles. A run of B1 with that change alone
(folder ``build/b1docs/eq_b1_reset21``) also ended with no answer (exit 2), after 42 minutes:
its search for a relation between the registers used up its share of the hour's budget, with
the same 6,023 registers left without a partner and no compare point decided. Equivalence of B1
on the final A0 therefore waited on a setting of the check that decides the final A0 itself.

With a reset of one tick of each clock (commit ``d4db137``, ``settle_on: two_clocks``), the same
check of ``7_b1.v`` against the patched RTL (folder ``build/b1/eq_layout``, 4 threads) ended
EQUIVALENT with exit 0 in about 4 minutes, and the final A0 netlist against the A0 RTL in about
6 minutes, so B1 on the final A0 is proved equal to the patched RTL.

Whole sign-off of B1
--------------------

``make signoff SIGNOFF_FLAGS=--record`` in the fresh clone of commit ``5f07a48`` ran ``make
b1_signoff`` after A0's SIGNOFF PASS (run record "Whole sign-off on the final layout"). It made
B1 on the clone's A0, whose DEF equals main's, and ran the whole sign-off of
``signoff/czt_recon_b1.toml`` from 03:09 to 04:02. It ended with SIGNOFF FAIL on one check::

   FAIL  electrical   11 of 19 items passed, 378 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst u_regfile.irq_core$_DFF_PP0_/D 2.616 ns
           (at most 1.5), spare_status_inv_1_0/Y 2.6 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_status_inv_1_0/Y 214.3 fF
           (at most 115.4)
   PASS  slack        45 of 45 items passed, 402 s
   PASS  frozen       6 of 6 items passed, 601 s
   PASS  lvs          11 of 11 items passed, 1679 s
   PASS  drc          3 of 3 items passed, 3064 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL czt_recon_b1 (not signed off): 29 passed; failed: electrical

The same miss shows at tt and in ``shift``. Its record went to ``runs/signoff.csv``: setup
+0.280 ns and hold +0.093 ns, 0 cells added, removed, resized or moved, 100% of lines and
branches, 29 of 30 and 19 of 20 mutants caught, 124.8 mW and 0.63% of drop.

The miss is the long wire from the status cluster to ``irq_core``. B1 feeds a register ahead of
the buffers that repair put on its data pin, and the driver-sizing step moves such a buffer
beside the spare that will drive it (section Drivers of the tapped nets). On the A0 of the
``9b103ce`` placement a buffer stood on ``irq_core``'s data pin and was moved. On the final A0
none stands there, so nothing was moved, and the spare inverter of size 1 drives the whole wire.
The fix belongs to A0: the ECO stage must put a buffer on that pin beside the status cluster,
after which A0 and B1 must both be made and signed off again. It was not made in this session,
and the miss stands in the pending list as ``czt_recon_b1:electrical``.

B1's own checks did not run after its sign-off in this ``make signoff``: under the recipe shell's
``-e`` the failing sign-off run ended the recipe (fixed in ``aad6042``). On the same B1, made on
main's identical A0 of ``55474a0`` (section Own checks of B1 on the final A0), the layer
comparison and the scan shift of the B1 netlist passed, and CI on ``d4db137`` made B1 again and
proved it equal to the patched RTL. The four-state check, the SRAM read capture and the clock
report were not run on B1.

Whole sign-off of B1 on bec5c56
-------------------------------

The ECO stage of commit ``652df36`` gives B1's long wires A0 cells of their own (eco/README.rst,
section Drivers of the tapped nets): a ``buf_4`` on ``irq_core``'s data pin beside the status
cluster, which B1 feeds in place of the pin, and a ``buf_2`` at the far end of each of 11
branches of 1 mm or more, which B1 reads in place of the branch. On a trial A0 with the new
power grid (``build/tr_t9``) the first fix alone left the interrupt data at 3.2 ns of slew, since
an antenna diode on the buffer's output hid the buffer from the edit script, and then
write-data bit 8 at 1.508 ns against 1.5 ns at the status cluster's inputs. With both fixes
(``build/tr_t9e``) the electrical check of B1 passed with every pin under its limits.

``make signoff SIGNOFF_FLAGS=--record`` in the fresh clone of ``bec5c56`` ran ``make b1_signoff``
after A0's SIGNOFF PASS (run record "Whole sign-off on the final layout", section Fourth run). It
made B1 on the clone's A0 (``7_b1`` DEF sha256 ``4dcd1291a9de``, the same as main's) and ran the
whole sign-off of ``signoff/czt_recon_b1.toml`` from 07:17 to 08:19::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          11 of 11 items passed, 1866 s
   PASS  drc          3 of 3 items passed, 3236 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS czt_recon_b1: 30 passed; not applicable: rebuilt, levels, faults, record

Its record went to ``runs/signoff.csv``: setup +0.489 ns (B1's status read into read-data bit 8)
and hold +0.090 ns, 0 cells added, removed, resized or moved, 0 changes to the base layers, ports,
pins, pin order, outline and clock tree, 100% of lines and branches, 29 of 30 and 19 of 20
mutants caught, 124.3 mW and 0.76% of drop.

B1's own checks then ran in the same ``make signoff``. The layer comparison passed on 21 layers
in 387 s, the scan shift of the B1 netlist and its four-state check passed, and ``make b1_spares``
counted 87 spare cells and five nets left with a driver and no load (doc/spare_cells.rst). The
SRAM read capture failed at ss and ff with "no parasitics in build/b1/layout/7_b1.slow.spef",
since only ``make b1_timing`` extracts B1 at those corners, and the clock report after it did not
run. ``make b1_signoff`` now extracts B1 first (commit ``402cc61``). In the same clone, brought
to ``f56145b``, ``make b1_timing``, the capture check and the clock report of B1 then gave, as on
main's build of the same B1::

   sram capture: PASS, corner slow, ... worst margin +0.553 ns
   sram capture: PASS, corner typical, ... worst margin +0.235 ns
   sram capture: PASS, corner fast, ... worst margin +0.120 ns
   clock report: clk registers 20813, insertion delay 4.336 to 4.803 ns, mean 4.605 ns, skew 0.467 ns
   clock report: clk registers 20813, insertion delay 1.511 to 1.687 ns, mean 1.611 ns, skew 0.175 ns

``make b1_margins`` on the same B1 gives every group that B1 changes at least +0.359 ns of setup
at ss (read data and the register file) and +0.140 ns of hold at ff (the register file), in the
flow's own timer. ``make b1_equiv`` on main's B1 ended EQUIVALENT against the patched RTL.

Whole sign-off of B1 on f4292a3
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``f4292a3``, with the mended recipe,
made the same B1 (``7_b1`` DEF sha256 ``4dcd1291a9de``) and ran its whole sign-off from 10:20 to
11:04 (run record "Whole sign-off on the final layout", section Fifth run)::

   PASS  frozen       6 of 6 items passed, 568 s
   PASS  drc          3 of 3 items passed, 2622 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS czt_recon_b1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup was +0.489 ns and hold +0.090 ns, as before. B1's own checks passed in the same ``make
signoff``: the layer comparison (21 layers, 356 s), the scan shift and four-state check of the B1
netlist, the SRAM read capture on B1's own extraction (+0.553, +0.235 and +0.120 ns), the clock
report (4.336 to 4.803 ns at ss, 1.511 to 1.687 ns at ff) and the spare-cell report, and the
``make signoff`` ended with exit 0.

Whole sign-off of B1 on 125050d
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``125050d`` built B1 on the final A0
of the flow files of a2c9de4 (``7_b1`` DEF sha256 ``8efc04b56177``, the same as in the fresh clone
of a2c9de4 before the merge) and ran its whole sign-off from about 19:54 to 20:50 (run record
"Whole sign-off on the final layout", section Sixth run)::

   PASS  slack        45 of 45 items passed, 598 s
   PASS  frozen       6 of 6 items passed, 786 s
   PASS  drc          3 of 3 items passed, 3270 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS czt_recon_b1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup was +0.752 ns (lane 0's loop candidates into its last-of-event register, which B1 rewires)
and hold +0.054 ns. The ECO stage of this A0 logged "respin: 108 nets tapped by B1, 68 drivers
resized", ran nine branches of 1 mm or more to ``buf_2`` cells and put one ``buf_4`` on the
interrupt register's data pin (doc/spare_cells.rst). B1 uses 86 spare cells: 24 gates in each lane's copy of the pairing, since
this A0 has no inverted copy of a column pick, and 12 gates and 2 flops for the status
(doc/spare_cells.rst). B1's own checks passed in the same ``make signoff``: the layer comparison
(21 layers in 430 s; li1 holds 89 more shapes in B1, whose union is A0's), the scan shift and
four-state check of the B1 netlist, the SRAM read capture on B1's own extraction (+0.517, +0.226
and +0.117 ns), the clock report (4.298 to 4.760 ns at ss, skew 0.462 ns; 1.507 to 1.687 ns at
ff) and the spare-cell report (4 nets left with a driver and no load). In the fresh clone of
a2c9de4, ``make b1_margins`` put every endpoint group that B1 changes at +0.526 ns or more at ss
and +0.143 ns or more at ff in the flow's timer, and ``make b1_equiv`` proved that B1 equal to the
patched RTL (EQUIVALENT).

Whole sign-off of B1 on 2cb2fd0
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``2cb2fd0`` built B1 on the final A0
(``7_b1`` DEF sha256 ``e4ab0664b2f6``, the same as in the CI run of 9a08b37) and ran its whole
sign-off from about 06:58 to 08:03 (run record "Whole sign-off on the final layout", section
Eighth run)::

   PASS  slack        45 of 45 items passed, 665 s
   PASS  frozen       6 of 6 items passed, 887 s
   PASS  drc          3 of 3 items passed, 3816 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS czt_recon_b1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup was +0.428 ns, on the same path as A0 (lane 1's gain multiply), and hold +0.094 ns. B1
uses 87 spare cells: 24 gates in the pairing's copies of lanes 0 and 2, 25 in lane 1, where
repair left an inverted copy of a column pick, and 12 gates and 2 flops for the status
(doc/spare_cells.rst). B1's own checks passed in the same ``make signoff``: the layer comparison
(21 layers in 443 s; li1 holds 88 more shapes in B1, whose union is A0's), the scan shift and
four-state check of the B1 netlist, the SRAM read capture on B1's own extraction (+0.514, +0.225
and +0.117 ns), the clock report (4.212 to 4.678 ns at ss, skew 0.466 ns; 1.466 to 1.626 ns at
ff) and the spare-cell report (5 nets left with a driver and no load). In the same clone, after
A0's sign-off, ``make b1_margins`` put every endpoint group that B1 changes at +0.302 ns or more
at ss (lane 1's valid pairs, +0.299 ns in A0) and +0.176 ns or more at ff in the flow's timer, and
the CI run of 9a08b37 proved that B1 equal to the patched RTL (EQUIVALENT, ``make b1_equiv`` at 4
threads). The groups meet the issue's +0.10 ns at ss with 0.20 ns to spare; they are tighter than
on the layout of whole sign-off 6 (+0.526 ns), because lane 1's valid pairs, which B1's validity
gates feed, are A0's own tightest group on this layout.

Whole sign-off of B1 on 3cda2b3
-------------------------------

The reset repair changed the RTL, so A0 was laid out again and B1 made on it from spare cells.
The first B1 on that A0 was refused by the proof against the patched RTL: in lane 2 the
column-retire multiplexer of column 1 read the pick from the output of ``rebuffer42171``, whose
input the edit script had moved onto the retire net, a loop of gates. Commit 3bd506a keeps such a
buffer on the pick and moves its loads instead (run record "Reset crossings into the APB answer
and the maps", section Layout); the edit list has 458 pin connections, and the B1 netlist was
proved equal to the patched RTL (EQUIVALENT, ``make b1_equiv``, in the project's build and in the
CI run of a284181).

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``3cda2b3`` built B1 on that A0
(``7_b1`` DEF sha256 ``b7be69e5a830``, the same as in whole sign-off 10 and in CI) and ran its
whole sign-off from about 19:06 to 19:44 (run record "Whole sign-off on the final layout",
section Eleventh run)::

   PASS  slack        45 of 45 items passed, 368 s
   PASS  frozen       6 of 6 items passed, 534 s
   PASS  drc          3 of 3 items passed, 2498 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS czt_recon_b1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup was +0.311 ns, on the same path as A0 (lane 1's ranking stage), and hold +0.089 ns; the
router rerouted 323 nets. B1 uses 86 spare cells: 24 gates in the pairing's copy of each lane,
since repair left no inverted copy of a column pick on this A0, and 12 gates and 2 flops for the
status (doc/spare_cells.rst). B1's own checks passed in the same ``make signoff``: the layer
comparison (21 layers in 341 s; li1 holds 79 more shapes in B1, whose union is A0's), the scan
shift and four-state check of the B1 netlist, the SRAM read capture on B1's own extraction
(+0.514, +0.228 and +0.118 ns), the clock report (4.335 to 4.869 ns at ss, skew 0.534 ns; 1.517
to 1.713 ns at ff) and the spare-cell report (6 nets left with a driver and no load). In the clone
of whole sign-off 10, ``make b1_margins`` put every endpoint group that B1 changes at +0.146 ns or
more at ss (lane 1's valid pairs, +0.146 ns in A0 too) and +0.177 ns or more at ff in the flow's
timer. The groups meet the +0.10 ns asked at ss with 0.046 ns to spare, less than on the layout of
whole sign-off 8 (+0.302 ns): lane 1's valid pairs, which B1's validity gates feed, are A0's own
tightest group on this layout too, and A0's setup at ss fell from +0.261 to +0.064 ns in the
flow's timer with the new netlist.

Whole sign-off of B1 on b4dc583
-------------------------------

The repair at the edge that takes a map access in (run record "Reset at the edge that takes a map
access in") changed the RTL, so A0 was laid out again and B1 made on it by the same edit script.
The ECO stage's own run of the edit script gave 461 pin connections, the same pins as B1's run on
the final A0; nine of them read the outputs of the eight branch buffers that the stage added
(seven on lane 1's ranking inputs, one on write-data bit 8), so the drivers were sized for the
list that B1 makes, and no buffer was moved (Spare cells, section A0 cells for B1's long wires). At 4 threads the proof of the
B1 netlist against the patched RTL ended four times in the project's build with its certificate
refused, which decides nothing about the designs; it was proved EQUIVALENT in the CI run of
b4dc583 at 4 threads and twice at 2 threads (tools/README.rst).

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``b4dc583`` built B1 on that A0
(``7_b1`` DEF sha256 ``5ff1485a858d``, the same as in the project's build and in CI) and ran its
whole sign-off from about 22:31 to 23:20 (run record "Whole sign-off on the final layout", section
Twelfth run)::

   PASS  slack        45 of 45 items passed, 410 s
   PASS  frozen       6 of 6 items passed, 618 s
   PASS  lvs          11 of 11 items passed, 1581 s
   PASS  drc          3 of 3 items passed, 2940 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS czt_recon_b1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup was +0.003 ns, on the same path as A0's worst (+0.006 ns): the input ``out_ready`` into the
output stage's ``buffer_entry[0][47]``, whose nets B1 does not touch; the router's changes nearby
cost 3 ps. Hold was +0.083 ns, as in A0. A comparison of the NETS sections of the two DEFs finds
211 A0 nets rewired and 84 new nets routed. B1 uses 86 spare cells: 24 gates in the pairing's copy
of each lane and 12 gates and 2 flops for the status (Spare cells, section Use by B1). The mutants check
caught 29 of 30 and 18 of 20; 13, 91 and 104 survive, as in A0 (Testbench, section Mutant
survivors). B1's own checks in the same ``make signoff`` are listed in the run record of the
whole sign-off. ``make b1_margins`` in the project's build put every endpoint group that B1
changes at +0.291 ns or more at ss (lane 2's last-of-event flags, +0.835 ns in A0) and +0.175 ns
or more at ff (lane 1's candidates, +0.174 ns in A0) in the flow's timer, so the groups meet the
+0.10 ns asked at ss with 0.191 ns to spare.

Not checked
-----------

- The proofs of A0 and B1 start from the end of a reset of one tick of each clock, so they say
  nothing about a block whose clock gates have not yet been reset (section Equivalence).
- The B1 margins by group come from the flow's own extraction and timer, not from sign-off's.
- The B1 trial with the loop's multiplexers at size 2 on the new tree (lane 0's last-of-event
  flag at -0.062 ns) was not kept, so its path cannot be shown here.
- The A0 of the earlier sections, with the drivers sized and the buffer moved, was made by a
  copy of the ECO stage on the routed database of ``9b103ce``. The final A0 of ``55474a0`` was
  built by the whole flow.
