=========================
B1 metal-only changes
=========================

B1 is A0 with two changes made by metal alone: the charge-sharing pairing in
every lane and the hit-overflow status in the register file. The frozen A0 RTL,
bench and model stay as they are. Each change is kept here as a patch, and make
applies the patches to a copy.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``b1_pairing.patch``
     - RTL of the charge-sharing pairing (``czt_match_rank.sv``,
       ``czt_match_loop.sv``)
   * - ``b1_overflow.patch``
     - RTL of the hit-overflow status (``czt_regfile.sv``)
   * - ``b1_model.patch``
     - ``b1`` setting of the reference model, the ``sharing`` case and the
       ``--b1`` option of the case generator, and the model tests of B1
   * - ``b1_bench.patch``
     - ``+b1`` plusarg and the ``overflow`` test of the testbench
   * - ``b1_design.py``
     - writes the B1 ``design.json`` (B1 bench runs)
   * - ``b1_edits.py``
     - finds the connection points of both changes in the routed A0 netlist
       and writes the list of pin connections
   * - ``b1_layout.tcl``
     - makes the connections on the routed A0 database and routes the
       touched nets again
   * - ``b1.mk``
     - make targets of B1

Charge-sharing pairing
======================

A cathode that the steering unit flags as shared pairs only with the anodes of
its adjacent pair, and at most twice. The change is made in three places of
each lane:

1. At scoring, the validity of pair (i, j) is gated with
   ``!shared[j] | adjacent[i][j]``. The rank stage scores one anode row a
   cycle against six cathode columns, so the gate is needed once for each
   column, not once for each of the 36 pairs.
2. ``col_retire[j] = col_pick[j] & !shared[j]`` replaces ``col_pick[j]`` in
   the retire gates of column j and in the loop's last-of-event flag, which
   looks for a candidate left outside the retired column.
3. The loop's copy of the shared flag is cleared when the column is picked in
   a commit cycle, so the column retires at its second pairing.

The change adds no flop. The shared flag held in the loop is the state.

Hit-overflow status
===================

``IRQ_STATUS[8]`` is set by the ``drop_strip`` pulse of any lane, is cleared
by a write of 1, and set wins over clear in the same cycle. ``IRQ_MASK[8]`` is
read and written, and ``irq`` includes ``IRQ_STATUS[8] & IRQ_MASK[8]``. The
change adds two flops.

Building B1
===========

The targets work on ``build/b1/tree``, a copy of ``rtl/``, ``tb/`` and
``model/`` with every patch applied and its own ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``b1_tree``
     - copies and patches the sources
   * - ``b1_synth``
     - synthesizes the patched RTL with the A0 synthesis settings into
       ``build/b1/synth``
   * - ``b1_cases``
     - writes every test case from the B1 model into ``build/b1/tree/tests/cases``
   * - ``b1_bench``
     - runs the B1 model tests and every bench run of the B1 ``design.json``
   * - ``b1_layout``
     - writes ``7_b1.odb``, ``7_b1.def`` and ``7_b1.v`` into
       ``build/b1/layout`` from the routed A0 database in ``B1_A0_DIR``
       (``build/layout`` by default)
   * - ``b1_equiv``
     - proves ``7_b1.v`` equal to the patched RTL, in ``build/b1/eq_layout``
   * - ``b1_timing``
     - extracts and times ``7_b1`` at the slow and the fast corner, one
       corner a session
   * - ``b1_margins``
     - prints the worst slack of each endpoint group that B1 changes, one
       corner a session
   * - ``b1_gds``
     - merges the cell and SRAM layouts into ``7_b1.def`` as for A0, giving
       ``build/b1/layout/czt_recon.gds``
   * - ``layer_compare``
     - compares the A0 and B1 GDS on every layer through li1
       (``scripts/layer_compare.py``)
   * - ``b1_scan``
     - shifts every scan chain of ``7_b1.v`` and places the status
       cluster's flops on their chains
   * - ``b1_spares``
     - reports the spare cells used and left in each cluster, and the nets
       that B1 leaves with a driver and no load
   * - ``b1_signoff``
     - runs the whole sign-off of B1 (``signoff/czt_recon_b1.toml``), then
       the layer comparison, the scan shift, the four-state check, the SRAM
       read capture, the clock report and the spare report on B1

The B1 ``design.json`` keeps the twelve bench runs of A0 and adds ``+b1`` to
each. The directed run also takes the ``sharing`` case, and the overflow test
runs after the interrupt tests in one run (``+test=irq,drops_clear,overflow
+b1``), since sign-off takes at most twelve runs. Sign-off reads a second
description, ``build/b1/design.json``, whose paths start at the project's
root and lead into the patched copy. Its runs add ``+case_root``, so that the
testbench reads the B1 test cases in ``build/b1/tree/tests/cases`` and not
those of A0.

While a rebuild of A0 may be running, copy ``6_eco.odb``, ``6_eco.def``,
``6_eco.v`` and ``czt_recon.gds`` into a folder of their own and give it as
``B1_A0_DIR``, so that the B1 targets never read a database that is being
written::

   mkdir -p build/b1/a0 && cp -a build/layout/6_eco.* build/layout/czt_recon.gds build/b1/a0/
   make b1_layout b1_equiv b1_timing B1_A0_DIR=build/b1/a0

Sign-off of B1
==============

``signoff/czt_recon_b1.toml`` includes the locked limits of A0 and keeps its
modes, macros, crossings, scan and supply settings. It reads the B1 netlist
from ``build/b1/synth``, the routed ``7_b1.def`` and the merged GDS, and its
``[frozen]`` table compares the B1 DEF with A0's routed ``6_eco.def``: the
base layers (the same cells in the same places, fill included), the ports,
the pin shapes and their order, the outline and the clock tree must not
change. Its goals hold the frozen figures of added, removed, resized and moved
cells at 0. The variables ``b1``, ``layout`` and ``a0`` name the folders, and
``make b1_signoff`` sets them from ``B1_DIR``, ``B1_LAYOUT_DIR`` and
``B1_A0_DIR``. ``make signoff`` runs ``b1_signoff`` after A0's checks, on the
A0 database that it has just built.

Gate counts
===========

The specification's bound of 30 gates is read for each copy of the changed
logic, so the pairing change is counted per lane. The counts below are those
of the change on the routed A0 database of the flow files of commit ``2cb2fd0``,
which whole sign-off 8 built (``make b1_layout``, folder
``build/b1/layout``), built from spare cells alone,
with every other cell left as it is and only pins reconnected.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 10 24

   * - Change
     - Cells of one copy
     - Flops
     - Copies
     - Total
   * - charge-sharing pairing
     - 24 gates: 6 MUX2 of size 2, 6 MUX2 of size 4, 6 AOI21, 6 NAND2
     - 0
     - 3 (one a lane)
     - 72 gates, no flop
   * - hit-overflow status
     - 12 gates: 3 AOI21, 2 MUX2, 2 OR2, 2 NAND2, 2 NOR2, 1 INV
     - 2
     - 1
     - 12 gates, 2 flops

Each lane needs, for each cathode column, two gates for the validity gate
(NAND2 and MUX2), one for the column retire (MUX2 of size 4 with a tied
input) and one for the clearing of the shared flag (AOI21 on the hold enable
of the flag register). The last-of-event flag needs no gate of its own, since it reads the
column-retire net. Where repair has left an inverted copy of a column pick
that also feeds other logic, that copy gets an inverted column retire of its
own, one more MUX2. The databases of commits ``9b103ce`` and ``b2dccb6`` had
one such copy in lane 0, those of ``55474a0`` and ``a2c9de4`` none, that of
``2cb2fd0`` one in lane 1, and that of the reset repair (``f9a02c1``) none.
The overflow status takes two OR2 for the set, an AOI21
and a MUX2 for the status register, a MUX2 for the mask register, an AOI21
and an INV for the interrupt, and an AOI21 and two NAND2 for read-data bit 8.
The read selects of the status and mask registers are not carried by single
nets in A0, so each is made from two literals: a NOR2 where both are inverted,
as on the A0 of ``f9a02c1``, a MUX2 where one is (on that of ``2cb2fd0`` one
select took a MUX2 and the other a NOR2). Both changes fit the bound of 30
gates for each copy.

A full synthesis of the patched RTL restructures far more than the change
(87,823 cells of A0 against 88,742 of B1, at commit ``a1c94f1`` and again at
``55474a0`` in ``build/b1/synth``), so it gives the flop count (20,889
registers in B1 against 20,887, both new ones in the register file) but not
the gate count.

Spare cells
===========

Placement adds two spare clusters to each lane and one to the register
file (``spare_clusters`` in ``flow/setup.tcl``). Each lane has a rank cluster
at the centre of its ranking stage and a loop cluster at the centre of its
commit loop. The status cluster is placed at read-data bit 8
(``response_rdata[8]``) of the register file, because B1's status read passes
through it within the cycle of the read, while the status logic has a whole
cycle to spare. The loop clusters hold multiplexers of size 4, because each
column retire drives seven gates of the loop within one cycle. Gate inputs are
tied low and flop resets high. The spare
flops are clocked from a leaf of the logic they serve and are stitched into
the scan chains, so a metal change alters neither the clock tree nor the
chains.

Nothing in A0 reads the loop's shared flags (``cathode_shared``), so global
placement would leave them near the ranking stage that loads them, up to
1.1 mm from the loop cluster. Placement therefore moves each flag, the gate
that drives its data and the gates that feed only that gate below the loop
cluster before legalization (``flow/place.tcl``). On the database of the flow
files of ``a2c9de4`` every flag lies within 45 um of the centre of its loop
cluster (the mean of its cells' origins).

.. list-table::
   :header-rows: 1
   :widths: 12 10 42 18 18

   * - Cluster
     - Copies
     - Cells
     - Used by B1
     - Left
   * - rank
     - 3
     - 8 MUX2 (x2), 8 NAND2, 4 AOI21, 4 NOR2, 4 INV, 4 diodes
     - 6 MUX2 (x2), 6 NAND2
     - 16 gates, 4 diodes
   * - loop
     - 3
     - 4 scan flops, 8 MUX2 (x4), 4 MUX2, 8 AOI21, 6 NAND2, 6 NOR2, 4 INV,
       4 OAI21, 2 AND2, 2 OR2, 4 diodes
     - 6 MUX2 (x4), 6 AOI21
     - 32 gates, 4 flops, 4 diodes
   * - status
     - 1
     - 4 scan flops, 6 NAND2, 6 NOR2, 6 INV, 6 MUX2, 4 AOI21, 4 OAI21, 2 AND2,
       4 OR2, 4 diodes
     - 3 AOI21, 3 MUX2, 2 OR2, 2 NAND2, 1 NOR2, 1 INV, 2 flops
     - 26 gates, 2 flops, 4 diodes

Spare cells count within the utilization of A0, and their names
(``spare_lane<L>_rank_<cell>_<n>``, ``spare_lane<L>_loop_<cell>_<n>`` and
``spare_status_<cell>_<n>``) are the only names of A0 cells that the B1 script
relies on besides those that synthesis keeps.

Routed B1
=========

``make b1_layout`` makes both changes on the routed A0 database
(``6_eco.odb``) without adding, removing, moving or resizing a cell, so every
layer through li1 stays as it is in A0. It runs in two steps.

``b1_edits.py`` reads the routed A0 netlist and DEF and lists the pin
connections. It finds each point from names that synthesis keeps (the
``col_pick`` nets, the flag, adjacency and candidate registers, the write
data and drop registers, the interrupt and read-data registers) and follows
repair buffers from there. Points that synthesis and repair build in several
ways are found by their function in a random simulation of the netlist, with
every register as a free input: the commit enable (``full`` and the lane's
credit), the load enable of each shared flag, the write strobes of
``IRQ_STATUS`` and ``IRQ_MASK``, and the read selects of both registers (the
change in read data that the lane-0 status and mask bits make). The script
stops with a message if a point is missing, a gate feeds both kinds of
register, or a cluster runs out of a cell kind. Where a net has buffered
copies, each spare gate takes the copy that is driven nearest to it. A buffer
whose output a spare gate reads keeps its input even where every register
behind it wants the new net, and its loads move instead; otherwise the gate
would read its own output, as it did in lane 2 on the A0 of the reset repair
before the script kept such buffers (run record "Reset crossings into the APB
answer and the maps"). Where
repair has put buffers on the data pin of the interrupt or read-data register
alone, the new data enters ahead of them, so that they still drive the wire to
the register and keep its hold padding.

``b1_layout.tcl`` then starts an incremental global route, makes the
connections (clearing and restoring the ``dont_touch`` flag on the spare
cells and their tie nets), removes the wires of every net whose pins changed,
ends the incremental route and routes in detail on met1 to met4. The
router's antenna repair must use metal jumpers alone, since a diode would
change the front-end layers. ``B1_ROUTE_ARGS`` carries the router's option
for that, and the tools' make include sets it. Without it the router cured
one of 32 antenna faults with a diode on the first trial. The script
then checks antennas, counts the spare cells used and left in each cluster,
and stops without writing anything if any cell was added, removed, moved or
resized.

The new flops are the spare flops of the status cluster. Their resets are
connected to the reset net of ``irq_status[0]``, and their clock and scan
connections stay as placement made them.

Note that the loop's shared-flag registers are used for the first time in
B1, and both the flag's clearing and the column retire reach them within one
cycle. The timing of B1 therefore depends on the A0 placement keeping them
beside the loop cluster.

Drivers of the tapped nets
==========================

B1 connects spare gates to about 110 nets of A0, and it can neither resize nor buffer the A0
cells that drive them. Each of those cells must therefore be strong enough in A0 for the branch
that B1 will add to its net. The ECO stage of A0 sizes them with ``flow/respin_drivers.tcl``:

1. It writes the present netlist and DEF and runs ``b1_edits.py`` on them, so the nets are the
   ones that B1 will tap on this database, found by the same search.
2. Each A0 cell that drives a net read by a spare input gets one unit of drive for every 75 um
   from it to the farthest spare cell on that net, and at least twice its present drive where
   that distance is 100 um or more, since the branch then carries about as much wire as the net
   had. Sizes only go up, to a size of the same family that the slow library allows.
3. Each A0 buffer that a spare gate will drive, which is the first buffer on the data pin of the
   interrupt register, is moved beside that spare where it lies 100 um or more away, so that it
   and not a spare of size 1 drives the long wire to the register.
4. A branch of 1 mm or more whose driver the largest cell of its family cannot give one unit of
   drive for every 75 um is run in A0 itself, to a ``buf_2`` (``respin_branch_*``) beside the
   farthest spare cell on the net, which nothing loads in A0. The ECO stage's repair then buffers
   that branch as it does any A0 net, and B1 takes the net from the buffer's output, the copy of
   the net nearest its spare cells. On the A0 of 5f07a48 the 1.5 mm branch of write-data bit 8 to
   the status cluster reached the spare inputs at 1.508 ns of slew at ss (limit 1.5 ns) with its
   flop at size 4.
5. Where repair left no buffer on the data pin of a register that a spare gate 100 um or more
   away will drive, a ``buf_4`` (``respin_data*``) is put on the pin beside that spare. On the A0
   of 5f07a48 the size-1 inverter of the status cluster drove the interrupt register's data over
   1.3 mm of wire, 2.6 ns of slew at ss against 1.5 ns, which failed B1's sign-off. Antenna diodes
   on the buffer's output count as no load when ``b1_edits.py`` follows it.
6. Each resized, moved or added cell is marked ``dont_touch``, so that the repair rounds of the
   ECO stage do not size it down or take it out again. The cells are legalized with every other
   cell locked, and the changed nets are routed and extracted again before the repair rounds
   start.

The file uses the ECO stage's own procedures and its first extraction. It is sourced in
``flow/eco.tcl`` directly after the line ``report_figures before $layout_dir/6_eco_drc.rpt``::

   source [file join [file dirname [info script]] respin_drivers.tcl]

It writes the edit list it used to ``respin/b1_edits.txt`` and each sizing decision to
``respin_drivers.rpt`` in the layout folder, prints each move, and it stops the stage if the edit script finds a
point missing. ``make b1_margins`` prints the worst slack of each endpoint group that B1 changes
(``MARGINS_DIR`` and ``MARGINS_STAGE`` give the same groups on A0). The effect on the B1 margins
is in the run record "B1 sign-off configuration and margins".

Results on the final A0 database
================================

Both changes were made on the A0 database of the map take-in repair (folder ``build/layout`` of
the clean clone of whole sign-off 12, commit ``b4dc583``, and of the project's build, whose
layouts are byte-identical) from 86 spare cells, with no cell added, removed, moved or resized
(folder ``build/b1/layout``). The figures below come from the flow's own extraction and timer, one
corner a session (``make b1_margins`` on both databases, in the project's build), and from the B1
checks of whole sign-off 12 (run record "B1 sign-off configuration and margins", section Whole
sign-off of B1 on b4dc583).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - A0
     - B1
   * - Setup WNS at ss, max rules (ns)
     - +0.073
     - +0.071
   * - Worst setup of the groups that B1 changes, ss (ns)
     - +0.527
     - +0.291
   * - Hold WNS at ff, min rules (ns)
     - +0.089
     - +0.089
   * - Worst hold of the groups that B1 changes, ff (ns)
     - +0.174
     - +0.175
   * - Spare cells used
     - 0
     - 86 (84 gates, 2 flops)
   * - Scan shift of all 16 chains
     - pass
     - pass
   * - Equivalence with its RTL
     - equivalent
     - equivalent (patched RTL)
   * - Layers through li1 against A0
     - (reference)
     - no difference
   * - Whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS

Of the paths that B1 changes, the tightest at ss end at lane 2's last-of-event flags (+0.291 ns
in B1 against +0.835 ns in A0, since B1's pairing change reaches them) and, in A0, at lane 1's valid
pairs (+0.527 ns, +0.526 ns in B1). The worst setup of both databases in the flow's timer lies
outside these groups; sign-off reads +0.006 ns for A0 and +0.003 ns for B1, on the input
``out_ready`` into the output stage. The hold WNS in the flow's timer lies outside these groups
too; sign-off reads +0.083 ns for A0 and for B1.
