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
     - ``+b1`` plusarg and the ``overflow`` run of the testbench
   * - ``b1_design.py``
     - writes the B1 ``design.json`` (B1 bench runs)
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

Gate counts
===========

The specification's bound of 30 gates is read for each copy of the changed
logic, so the pairing change is counted per lane. The counts below come from
a trial ECO on the synthesized A0 netlist: the changes were built from new
cells of the kinds that the spare clusters hold, with every other cell left as
it is and only input pins moved. The equivalence check proved the changed
netlist equal to the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 10 24

   * - Change
     - Cells of one copy
     - Flops
     - Copies
     - Total
   * - charge-sharing pairing
     - 24 gates: 12 MUX2, 6 AOI21, 6 NAND2
     - 0
     - 3 (one a lane)
     - 72 gates, no flop
   * - hit-overflow status
     - 14 gates: 4 MUX2, 4 INV, 2 AOI21, 2 OR2, 1 NAND2, 1 NOR2
     - 2
     - 1
     - 14 gates, 2 flops

Each lane needs, for each cathode column, two gates for the validity gate
(NAND2 and MUX2), one for the column retire (MUX2 with a tied input) and one
for the clearing of the shared flag (AOI21 on the hold term of the flag
register). The last-of-event flag needs no gate of its own, since it reads the
column-retire net. Both changes fit the bound of 30 gates for each copy.

A full synthesis of the patched RTL restructures far more than the change
(85,947 cells of A0 against 85,855 of B1, with about 2,000 cells of the lane-0
loop replaced), so it gives the flop count (two more, both in the register
file) but not the gate count.

Spare cells
===========

Each spare cluster of A0 holds 6 NAND2, 6 NOR2, 4 INV, 4 MUX2, 4 AOI21,
4 OAI21, 2 AND2, 2 OR2, 4 scan flops and 4 antenna diodes. The status cluster
covers the overflow status, with no INV, MUX2 or OR2 left over. A lane cluster
does not cover the pairing change, which needs 12 MUX2 and 6 AOI21. Without
them the validity gate takes three gates and the column retire and the flag
clearing two each, so a lane would need at least 34 gates.

The changes have not yet been made on the routed A0 database, so the setup
slack of the retire path with them is not known. In the routed A0 placement a
lane's spare cluster lies at the centre of its match unit, while the loop's
cells spread over about 1 mm. The new column-retire nets would be about
300 um long, each driven by a MUX2 of the smallest size into seven loads, and
the nets to the loop's shared-flag registers up to 900 um.
