B1 routed trials
================

B1 makes both metal-only changes on a copy of the final A0 database (``6_eco``) with
``make b1_layout``, from spare cells alone. It was routed three times. The first trial, on the A0
placement of commit ``a1c94f1``, missed setup at the slow corner by 6.63 ns, because the
registers that B1 connects lay far from their spare clusters. Placement was then changed to put
them beside the clusters, and the third trial, on the A0 database of commit ``9b103ce``, meets
setup and hold in the flow's timer. Its setup margin at the slow corner is +0.02 ns, which is
thin. In every trial no cell was added, removed, moved or resized, the router left no violation
and no antenna fault, and the routed B1 netlist was proved equal to the patched RTL. This
answers design review item DR-13.

First trial
-----------

On the A0 database of commit ``a1c94f1`` the script made 461 pin connections from 86 spare cells
and touched 228 nets. On its first run the router cured one antenna fault with a diode, which
replaced a filler, and the script stopped as it must. The router's antenna cure was then held to
metal jumpers, which the tools' make include now sets, and the second run wrote the database.
The layer comparison through li1 was clean, but setup at the slow corner missed on 14 endpoints
(WNS -6.628 ns, TNS -40.71 ns).

Every miss lay on a net from a spare cluster to a register that A0 had placed far from it.
Nothing in A0 reads the loop's shared flags, so placement had left them near the ranking stage
that loads them. Lane 1's six flags lay 1.0 to 1.14 mm from their loop cluster, and each took
its hold enable from a size-1 AOI21 in the cluster:

.. code-block:: text

   11.05 v _081692_/X (or3b_4)                       column pick
   18.65 ^ spare_lane1_loop_a21oi_1_4/Y (a21oi_1)    7.60 ns into 1,251 um of wire
   21.16 ^ _094897_/X (a22o_1)                       2.51 ns on the slow edge
   -6.63   slack (VIOLATED)

Read-data bit 8 (``response_rdata[8]``) lay 440 um from the status cluster, and its read path
left the last A0 gate for the cluster and came back (-3.82 ns). No other choice among the spare
cells placed in A0 could close either path, so the fix had to be made in the A0 placement.

Placement fix
-------------

Commit ``9b103ce`` changes the spare-cell placement in ``flow/place.tcl`` in two ways:

- Each of the loop's shared flags, the gate that drives its data and the gates that feed only
  that gate are moved below the loop cluster before legalization.
- The status cluster is placed at read-data bit 8 instead of the centre of the status registers,
  because B1's status read passes through it within the cycle of the read.

Second trial
------------

A first version of the fix, which was not committed, moved only the flags and the gates that
drive their data. The edit script stopped at first, because repair had buffered the net of one
flag and the script found no single hold enable behind the buffer. The script now follows the
buffered copies of a flag. The routed B1 then missed setup at the slow corner by 1.28 ns (TNS
-1.50 ns). On the worst path a spare AOI21 of lane 2 took 2.26 ns to drive the wire to an A0
NAND2, which feeds the flag's data driver and had not moved. Read-data bit 8 (-0.19 ns) and
lane 2's last-of-event flag (-0.03 ns) also missed. The committed fix therefore also moves the
gates that feed only the data driver.

Third trial
-----------

The A0 database of commit ``9b103ce`` was copied to a folder of its own and the B1 targets were
run on the copy. On that A0 a partial sign-off run of the slack, electrical, antenna and routing
checks passed, with +0.589 ns of setup and +0.092 ns of hold in sign-off's extraction. The edit
list has 465 pin connections. Lane 0 needs one gate more than the other lanes, because repair
left an inverted copy of column 5's pick that also feeds other logic, and that copy gets an
inverted column retire of its own (a MUX2 of size 1)::

   lane 2: load enables _045888_, _045888_, _045888_, _045888_, _045888_, _045888_
   b1 edits: spare_lane0_loop gives a21oi_1 6, mux2_1 1, mux2_2 6
   b1 edits: 465 pin connections written to build/b1/layout_fp3/b1_edits.txt

Detailed routing started at 718 violations and ended with none in 19 s. The router moved the
wires of 912 nets that the change did not touch, 23 clock-tree nets among them, which added
1.1 mm of wire::

   b1: 237 nets touched, wires of 152 removed
   b1: route round 1, router violations 0
   b1: router violations 0, antenna violations 0
   b1: 408631 cells, none added, removed, moved or resized

Six nets are left with a driver and no load (``_027122_``, ``_027127_``, ``_027137_``,
``_045876_``, ``net43620`` and ``antnet44738``), since the inputs that they fed now read B1
nets. Their cells stay in place, because removing a cell would change the front-end layers.

Spare cells
~~~~~~~~~~~

The change used 87 spare cells: 12 gates of each rank cluster, 12 gates of the loop clusters of
lanes 1 and 2 and 13 of lane 0, and 12 gates and 2 flops of the status cluster. No diode was
used.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Cluster
     - Used
     - Left
   * - rank (each lane)
     - 6 MUX2 (x2), 6 NAND2
     - 2 MUX2 (x2), 2 NAND2, 4 AOI21, 4 NOR2, 4 INV, 4 diodes
   * - loop (lanes 1, 2)
     - 6 MUX2 (x2), 6 AOI21
     - 2 MUX2 (x2), 4 MUX2, 2 AOI21, 6 NAND2, 6 NOR2, 4 INV, 4 OAI21, 2 AND2, 2 OR2,
       4 scan flops, 4 diodes
   * - loop (lane 0)
     - 6 MUX2 (x2), 1 MUX2, 6 AOI21
     - 2 MUX2 (x2), 3 MUX2, 2 AOI21, 6 NAND2, 6 NOR2, 4 INV, 4 OAI21, 2 AND2, 2 OR2,
       4 scan flops, 4 diodes
   * - status
     - 3 AOI21, 3 MUX2, 2 OR2, 2 NAND2, 1 NOR2, 1 INV, 2 scan flops
     - 1 AOI21, 3 MUX2, 4 NAND2, 5 NOR2, 5 INV, 4 OAI21, 2 AND2, 2 OR2, 2 scan flops,
       4 diodes

Results
~~~~~~~

Each A0 database was timed by the same script as its B1, one corner a session, with the flow's
own extraction (maximum rules at ss, minimum at ff).

=====================================  ==========  ==========  ==========  ==========
Figure                                 A0          B1, first   A0          B1, third
                                       a1c94f1     trial       9b103ce     trial
=====================================  ==========  ==========  ==========  ==========
setup WNS, ss, max rules (ns)          +0.409      -6.628      +0.400      +0.021
setup TNS, ss (ns)                     0           -40.71      0           0
setup WNS, ff, min rules (ns)          +3.06       +3.05       +3.07       +3.03
hold WNS, ff, min rules (ns)           +0.099      +0.099      +0.094      +0.094
router violations                      0           0           0           0
antenna violations                     0           0           0           0
cells, fill and taps included          407,354     407,354     408,631     408,631
spare cells used                       0           86          0           87
wire length (um)                       6,163,804   6,243,141   6,202,131   6,250,107
vias                                   985,261     992,748     1,002,057   1,006,555
against the patched RTL                differs     equivalent  differs     equivalent
layers through li1 against A0          (ref.)      no diff.    (ref.)      no diff.
=====================================  ==========  ==========  ==========  ==========

The worst setup slack at the slow corner of each endpoint group that B1 changed, in ns:

=============================  ============  ============  ============  ============  ============
Endpoints                      B1 first,     A0 9b103ce,   B1 third,     B1 third,     B1 third,
                               worst lane    worst lane    lane 0        lane 1        lane 2
=============================  ============  ============  ============  ============  ============
loop shared flags              -6.628        +1.976        +1.801        +1.900        +0.979
loop candidates                +0.140        +1.636        +0.760        +1.044        +0.209
loop last-of-event flag        -0.002        +1.080        +0.362        +0.981        +0.102
rank valid pairs               +0.557        +0.436        +0.686        +0.664        +0.423
=============================  ============  ============  ============  ============  ============

In the register file, read-data bit 8 fell from +1.833 to +0.233 ns in the core clock group
(first trial -3.824 ns), and from +4.53 to +3.35 ns against the 9.6 ns limit on the crossing
from the APB clock (first trial -0.98 ns). The interrupt register fell from +5.617 to
+3.948 ns, and the two new flops have +1.400 and +0.744 ns. Hold at the fast corner is at least +0.206 ns on every
changed endpoint.

Worst path
~~~~~~~~~~

The worst B1 endpoint is not one that the change drives. It is ``other_drops[1][13]`` of the
register file, an A0 register whose path starts at the APB state and runs through the address
decode. The read selects of ``IRQ_STATUS`` and ``IRQ_MASK`` are built from three decode nets,
and the status cluster now stands at read-data bit 8, so each of those nets carries a new
branch of 350 to 410 um to the cluster. Net ``_001085_``, driven by an A0 NAND2 of size 1, grew
from 36 um to 384 um of wire and from 0.02 to 0.10 pF, and the path lost 1.58 ns (A0 +1.60 ns at
the same endpoint):

.. code-block:: text

   A0 9b103ce
    7.67 v _069004_/Y (nand2_1)        fanout 3, 0.02 pF, 0.45 ns
    7.96 ^ _069005_/Y (inv_2)          0.29 ns
   12.61   data arrival time
    1.60   slack (MET)

   B1, third trial
    8.70 v _069004_/Y (nand2_1)        fanout 5, 0.10 pF, slew 1.61 ns, 1.47 ns
    9.42 ^ _069005_/Y (inv_2)          0.72 ns on the slow edge
   14.19   data arrival time
    0.02   slack (MET)

The same decode net lies on the core-clock paths into read-data bits 8 (+0.233 ns) and 11
(+0.21 ns). The tightest paths of the change itself run through lane 2's column retire into the
last-of-event flag (+0.102 ns) and the candidate registers (+0.209 ns), where the spare MUX2 of
size 2 takes 0.93 ns. In all, 9 endpoints of B1 have less than +0.3 ns of setup slack at the
slow corner (three in the register file, six in lane 2's loop), where A0 has none.

Equivalence
~~~~~~~~~~~

``make b1_equiv`` proved the routed B1 netlist equal to the patched RTL in 2 minutes 7 s on 4
threads, with the settings of A0's check (``scan_en`` held at 0, the scan output left out). It
compared 1,334 points, found no difference and exited with 0. As a control, the same check was
run on the A0 netlist of commit ``9b103ce`` against the patched RTL. It found a difference at an
address pin of lane 0's pair-map macro (``g_lane[0].u_lane.u_pair_ram.u_macro.addr0[8]``), named
lane 0's ``valid_pairs`` registers among the suspects, and exited with 1 after 4 minutes, so the
check sees the pairing change. It stops at its first difference, so this control does not show
the overflow change by itself (the first trial's control found its difference at
``apb_prdata[8]``).

Checks on the written database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's check found 0 violations on the written B1 database and the antenna check 0 faults,
and no net of two or more pins is left without wire. The layer comparison of the GDS files
merged from both DEFs found no difference on any layer through li1. li1 has 79 more polygons in
B1 (the landings of new contacts on existing pins), and their union equals A0's.

Not checked
-----------

- B1 has no sign-off configuration and no sign-off run of its own, so slack with sign-off's
  extraction, the scan mode, electrical limits, sign-off's antenna model, the supply grid, drop,
  DRC and LVS are not checked on it.
- The B1 margin of +0.021 ns comes from the flow's own extraction and timer, not from sign-off's
  extraction. On the same A0 database the two differ by 0.19 ns (+0.400 against +0.589 ns), but
  nothing shows that B1 would gain the same.
- The B1 testbench and model tests were not run on this database, and no simulation of the
  routed B1 netlist was made. The scan shift simulation and the SRAM read-capture check were not
  run on B1. The new flops keep A0's clock leaf and scan connections, so the chains are
  unchanged but unsimulated.
- The layer comparison is a one-off script, not a project check.
- The second trial's database and logs are kept only in the build folder, and its placement
  was never committed.
