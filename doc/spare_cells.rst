===========
Spare cells
===========

A0 carries seven clusters of spare cells, so that a metal-only stepping can add logic without
touching any layer through li1. B1 builds both of its changes from them. Placement adds the
clusters after global placement (``spare_clusters`` in ``flow/setup.tcl``, ``add_spare_cluster``
in ``flow/place.tcl``). Every gate input is tied low and every flop reset high through a tie cell
of the cluster's own, and the cells are marked ``dont_touch``, so repair neither removes nor
resizes them. The spare flops are not ``dont_touch``, because the clock tree builder refuses such
sinks. They hang on a leaf of the clock that their neighbours use and are stitched into the scan
chains like any other flop, so a metal change alters neither the tree nor the chains.

The figures below come from the A0 layout of the map take-in repair (folder ``build/layout``)
and from B1 made on it (folder ``build/b1/layout``), as the flow built them in the working tree of
commit ``38d7860`` and whole sign-off 12 rebuilt them from a clean clone of ``b4dc583`` byte for
byte (run record "Whole sign-off on the final layout", section Twelfth run). ``make b1_spares``
prints them for any pair
of A0 and B1 databases, and its logs for this pair are ``spares_6_eco.log`` and
``spares_7_b1.log`` in ``build/b1/layout/logs``.

Clusters
========

Each lane has a rank cluster at the centre of its ranking stage and a loop cluster at the centre
of its commit loop. The status cluster stands at read-data bit 8 of the register file
(``response_rdata[8]``), because B1's status read must pass through it within the cycle of the
read.

.. list-table:: Clusters and their places
   :header-rows: 1
   :widths: 16 34 30 20

   * - Cluster
     - Cells
     - Place (um)
     - Area (um2)
   * - ``spare_lane0_rank``
     - 8 MUX2 (size 2), 8 NAND2, 4 AOI21, 4 NOR2, 4 INV, 4 diodes
     - x 1716.7 to 1761.8, y 1909.4 to 1923.0
     - 183.9
   * - ``spare_lane0_loop``
     - 4 scan flops with reset, 8 MUX2 (size 4), 4 MUX2, 8 AOI21, 6 NAND2, 6 NOR2, 4 INV,
       4 OAI21, 2 AND2, 2 OR2, 4 diodes
     - x 1659.7 to 1718.6, y 1784.3 to 1814.2
     - 449.2
   * - ``spare_lane1_rank``
     - as lane 0
     - x 1282.9 to 1325.7, y 835.0 to 854.1
     - 183.9
   * - ``spare_lane1_loop``
     - as lane 0
     - x 1365.3 to 1418.2, y 859.5 to 892.2
     - 449.2
   * - ``spare_lane2_rank``
     - as lane 0
     - x 1786.6 to 1829.4, y 277.4 to 293.8
     - 183.9
   * - ``spare_lane2_loop``
     - as lane 0
     - x 1753.5 to 1810.1, y 397.1 to 429.8
     - 449.2
   * - ``spare_status``
     - 4 scan flops with reset, 6 NAND2, 6 NOR2, 6 INV, 6 MUX2, 4 AOI21, 4 OAI21, 2 AND2,
       4 OR2, 4 diodes
     - x 1291.7 to 1346.4, y 644.6 to 666.4
     - 351.6

The areas include each cluster's tie cell. All cells are of size 1 unless a size is given. The
loop's multiplexers are of size 4 because each of them retires a column in B1 and drives seven
gates of the commit loop within its one cycle (run record "B1 sign-off configuration and
margins", section B1 on the final A0). Every shared flag of the loop lies within 52 um
(Manhattan distance from the flag's origin to the mean of the cluster's cell origins, 44.9, 46.7
and 51.3 um in lanes 0, 2 and 1) of the centre of its loop cluster.

Area and utilization
====================

The seven clusters take 2,250.9 um2. That is 0.18% of the standard-cell and tap area
(1,267,846 um2) and 0.036% of the core (6,323,755 um2), so they add 0.04 points to the
utilization of about 61% after the ECO stage. The size-4 multiplexers add 30 um2 to each loop
cluster. The floorplan counts the clusters within the utilization from the start (doc/plan.rst,
section Floorplan).

A0 cells for B1's long wires
============================

Some nets that B1 taps run a long way to the status cluster or to lane 1's rank cluster, and a
spare gate of size 1 cannot drive a long wire. The ECO stage of A0 therefore adds cells that B1
then uses as they stand (eco/README.rst, section Drivers of the tapped nets):

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Cells
     - Kind
     - Use
   * - ``respin_branch_0``
     - 1 BUF2
     - at the far end of the 1,024 um branch of lane 1's ``cathode_shared_column[0]``, beside the
       rank cluster's NAND2 that reads it
   * - ``respin_branch_1`` to ``respin_branch_6``
     - 6 BUF2
     - at the far ends of the 1,049 to 1,290 um branches of lane 1's ``anode_adjacent_row[0]``
       to ``[5]``, beside the rank cluster's multiplexers that read them
   * - ``respin_branch_7``
     - 1 BUF2
     - at the far end of the 1,391 um branch of write-data bit 8, beside the status cluster's
       multiplexer and AOI21 that read it

Nothing loads a branch buffer's output in A0. On this A0 the status cluster's inverter lies within
100 um of the interrupt register that it drives in B1, so no buffer was moved and no
``respin_data`` buffer was added. The eight buffers take 5.0 um2 each and count in the A0 netlist
and in every A0 figure from the ECO stage on. The ECO stage's log (``build/layout/logs/eco.log``)
lists each branch. Its own run of the edit script gives the same 461 pin connections as B1's run
on the final A0, but for nine that read a branch buffer's output in place of the net that it
branches from, so the drivers were sized for the list that B1 makes.

Use by B1
=========

Both changes are made from these cells alone, with no cell added, removed, moved or resized
(eco/README.rst). The pairing change is built once in every lane. The overflow status is built
once, in the register file.

.. list-table:: Spare cells used by B1
   :header-rows: 1
   :widths: 22 30 30 18

   * - Copy of the change
     - Rank cluster
     - Loop cluster
     - Gates, flops
   * - pairing, lane 0
     - 6 MUX2 (size 2), 6 NAND2
     - 6 MUX2 (size 4), 6 AOI21
     - 24, 0
   * - pairing, lane 1
     - 6 MUX2 (size 2), 6 NAND2
     - 6 MUX2 (size 4), 6 AOI21
     - 24, 0
   * - pairing, lane 2
     - 6 MUX2 (size 2), 6 NAND2
     - 6 MUX2 (size 4), 6 AOI21
     - 24, 0
   * - overflow status
     - (status cluster) 3 AOI21, 3 MUX2, 2 OR2, 2 NAND2, 1 NOR2, 1 INV, 2 scan flops
     -
     - 12, 2

On this A0, repair left no inverted copy of a column pick that would need an inverted column
retire of its own (eco/README.rst), so every lane takes 24 gates. On the A0 layouts of commits
``9b103ce`` and ``b2dccb6`` repair had left such a copy in lane 0, on that of ``2cb2fd0`` in lane 1,
and on that of ``a2c9de4`` none. No diode was used.

The specification allows each change 30 gates. The bound is read for each lane's copy of the
pairing change, which takes 24 gates in each lane, 6 under the bound. Taken over all three
lanes, the pairing change uses 72 gates, which is more than 30. The overflow status takes 12
gates and 2 flops. The whole of B1 uses 86 spare cells: 84 gates and 2 flops.

New flops
---------

The two new flops of the overflow status are the first two spare flops of the status cluster.
They hang on one leaf of the ungated core clock, ``clock_core_level0_1844_net`` (8 sinks, three
of the four spare flops of the status cluster and read-data bit 8 of the register file among
them), driven by a ``clkbuf_16`` of that name. Both flops sit on scan chain 5.

.. list-table::
   :header-rows: 1
   :widths: 30 18 32 20

   * - Flop
     - Register bit
     - Clock leaf
     - Scan chain, place
   * - ``spare_status_sdfrtp_1_0``
     - ``IRQ_STATUS[8]``
     - ``clock_core_level0_1844_net``
     - 5, flop 1,045 of 1,388
   * - ``spare_status_sdfrtp_1_1``
     - ``IRQ_MASK[8]``
     - ``clock_core_level0_1844_net``
     - 5, flop 1,047 of 1,388

B1 connects their data and reset pins only. Their clock, scan input and scan enable stay as A0
placed them. ``make b1_scan`` (folder ``build/b1/checks/scan``) shifts all 16 chains of the B1
netlist, these two flops included, and every chain gave its bits back with no mismatch and no
unknown.

Nets left unloaded
------------------

Where B1 moves every load of an A0 net onto a B1 net, the A0 net keeps its driver and has no
load left. The driving cells stay in place, because removing a cell would change the front-end
layers. B1 leaves twelve such nets: ``_027735_``, ``_027739_``, ``_027749_``, ``_027758_``,
``_027774_``, ``_027779_``, ``_027784_``, ``_027801_``, ``_027806_``, ``_027811_``, ``_045354_``
and ``_045357_`` (``build/b1/layout/b1_unloaded.txt``). Each is the output of an inverter of size 1
whose loads B1 moved to a spare gate.

Left for a later change
=======================

.. list-table:: Spare cells left after B1
   :header-rows: 1
   :widths: 20 60 20

   * - Cluster
     - Cells left
     - Gates, flops
   * - rank, each lane
     - 2 MUX2 (size 2), 2 NAND2, 4 AOI21, 4 NOR2, 4 INV, 4 diodes
     - 16, 0
   * - loop, each lane
     - 2 MUX2 (size 4), 4 MUX2, 2 AOI21, 6 NAND2, 6 NOR2, 4 INV, 4 OAI21, 2 AND2, 2 OR2,
       4 diodes
     - 32, 4
   * - status
     - 1 AOI21, 3 MUX2, 4 NAND2, 5 NOR2, 5 INV, 4 OAI21, 2 AND2, 2 OR2, 4 diodes
     - 26, 2

A later change can therefore take 48 gates and 4 flops in each lane, and 26 gates and 2 flops
beside the register file. Spare diodes are kept for antenna faults on the new wires, although
the router has so far mended every such fault with metal.
