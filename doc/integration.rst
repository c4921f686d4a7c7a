=============================
czt_recon integration notes
=============================

``czt_recon`` is a hard block of 2886.96 x 2227.68 um in sky130hd, built as one level at 104 MHz
with three lanes and 11 SRAM macros. It has one supply pair (``VPWR`` and ``VGND`` at 1.80 V), two
clocks (``clk`` and ``pclk``) and a reset for each. Its function and registers are specified in
doc/interface.rst. You receive it as two steppings, A0 and B1, which have the same ports, pins and
abstract.

Every figure below comes from the layout of the map take-in repair (``build/layout``) and from B1
made on it (``build/b1/layout``), as whole sign-off 12 built them from a clean clone of commit
``b4dc583`` and signed them off (run record "Whole sign-off on the final layout", section Twelfth
run). The timing views, the integration constraints and their comparison with flat timing are
those of ``make views`` on those layouts, in the same clone (run record "Hand-off views", section
Views of the layout of b4dc583). The clock arrivals measured inside the block come from the
project's clock report (``flow/clock_report.tcl``) on the extracted parasitics of the final A0.
Power, static drop and the scan shift come from whole sign-off 12.


Views
=====

``make views`` writes the views of each stepping into ``build/handoff/a0`` and
``build/handoff/b1``. It reads the layouts in ``VIEWS_A0_DIR`` (``build/layout`` by default,
written by ``make gds``) and ``VIEWS_B1_DIR`` (``build/b1/layout``, written by
``make b1_layout b1_gds``) as they stand, and stops with a message where one is missing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``czt_recon.gds``
     - Merged layout, pin shapes on datatypes 16 and 20
   * - ``czt_recon.lef``
     - Abstract with pins and blockages (section Abstract)
   * - ``czt_recon.v``, ``czt_recon_pg.v``
     - Netlist, without and with ``VPWR`` and ``VGND``
   * - ``czt_recon_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``czt_recon_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics with the kit's maximum, nominal and minimum rules
   * - ``czt_recon_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``
     - Constraints of the ``func`` mode at each corner, with every port budget as a number

The models cover the ``func`` mode only. Each was timed under its integration constraints, 5%
derates included, against flat timing of the routed block at eleven ports. For both steppings
the model agrees within 6 ps at ss and 1 ps at ff, and is slightly tighter at the outputs.


Ports
=====

Signal pins lie on the die edge, on met2 at the north edge and on met3 at the west and east edges.
Coordinates are the pin centres in the block's own frame (um).

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 22 50

   * - Edge
     - Pins
     - Layer
     - Position
     - Ports
   * - west
     - 102
     - met3
     - y 1691.7 to 1732.6
     - ``hit_valid[0]``, ``hit_ready[0]``, ``hit_data[31:0]`` (lane 0)
   * -
     -
     -
     - y 1015.9 to 1056.8
     - the same ports of lane 1
   * -
     -
     -
     - y 699.7 to 740.6
     - the same ports of lane 2
   * - east
     - 66
     - met3
     - y 1053.1 to 1185.8
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``
   * - north
     - 124
     - met2
     - x 1443.5
     - ``clk``, on the die's centre line
   * -
     -
     -
     - x 1423.5
     - ``pclk``
   * -
     -
     -
     - x 1160.8 to 1174.6
     - ``rst_n``, ``test_mode``, ``presetn``, among the APB ports
   * -
     -
     -
     - x 1120.3 to 1215.1
     - APB ports and ``irq``, with ``apb_paddr[1:0]`` at x 2102.0 and 2102.9
   * -
     -
     -
     - x 1296.1
     - ``scan_en``
   * -
     -
     -
     - x 1402.8 to 1497.5
     - ``scan_out[15:0]``, on both sides of ``pclk`` and ``clk``
   * -
     -
     -
     - x 2081.7 to 2101.1
     - ``scan_in[15:0]``

No signal pin lies on the south edge. Every output marked registered in doc/interface.rst comes
from a flip-flop with only buffers after it.

The block was signed off with these conditions at its ports, which the integration constraints
repeat:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Value
   * - driver of every input, clocks included
     - ``sky130_fd_sc_hd__buf_4``
   * - load of every output
     - 10 fF, and 20 fF on ``out_valid`` and ``out_data``
   * - slew at every pin
     - at most 1.5 ns


Clocks and budgets
==================

``clk`` (9.615 ns) and ``pclk`` (20 ns) are asynchronous, and each drives its own tree inside the
block. The budgets outside the block are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Clock
     - Budget in and out
   * - hit streams (``hit_*``)
     - ``clk``
     - 3.8 ns
   * - interaction stream (``out_*``)
     - ``clk``
     - 4.8 ns
   * - APB and ``irq``
     - ``pclk``
     - 9 ns
   * - scan ports in ``shift`` (25 MHz)
     - ``clk``, chain 0 ``pclk``
     - 9 ns

Each budget counts from the clock's mean arrival at the block's registers, not from the clock
pin. For an input, the 3.8 ns are the time from that arrival to the data at the pin, and the rest
of the cycle belongs to the block. At the top you therefore time the block's ports from your clock
at the block's ``clk`` pin plus the block's insertion delay. The integration constraints do this
for you: each port delay is the budget plus (at an input) or less (at an output) the clock
arrival at the block's reference register, at that corner.

.. list-table:: Clock arrival inside the block, A0 (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ss
     - tt
     - ff
   * - ``clk``, registers and SRAM clock pins, from an ideal edge at the pin (model)
     - 4.20 to 4.80
     - 2.26 to 2.60
     - 1.46 to 1.67
   * - ``clk``, reference register, early and late (integration constraints)
     - 4.32 and 4.78
     - 2.34 and 2.58
     - 1.52 and 1.67
   * - ``pclk``, registers, from an ideal edge at the pin (model)
     - 2.05 to 2.36
     - 1.13 to 1.30
     - 0.74 to 0.84
   * - ``pclk``, reference register, early and late (integration constraints)
     - 2.20 and 2.44
     - 1.21 and 1.34
     - 0.80 and 0.88

The model latencies are the clock tree paths of the Liberty models at zero input slew, without
the port driver and without derates. The reference arrivals include the ``buf_4`` driver and the
5% derates. The clock report of the final A0, with the driver and without derates, gives:

.. list-table:: Clock report of the final A0, extracted parasitics (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ss
     - ff
   * - ``clk`` registers (20,813)
     - 4.316 to 4.724, mean 4.551
     - 1.499 to 1.651, mean 1.594
   * - ``clk`` SRAM clock pins (16)
     - 4.397 to 4.908
     - 1.539 to 1.713
   * - ``clk`` port registers (287), from the mean
     - -0.229 to +0.081
     - -0.081 to +0.038
   * - ``pclk`` registers (90)
     - 2.167 to 2.469, mean 2.333
     - 0.780 to 0.875, mean 0.838
   * - ``pclk`` port registers (83), from the mean
     - -0.166 to +0.137
     - -0.059 to +0.037

Every port register lies within the window that the clock report holds it to (0.3 ns for
``clk``, 0.4 ns for ``pclk``). Note that the insertion delay of ``clk`` is large, nearly half the
period at ss, because of the tree's depth. The tree is built level by level from the registers
up (``flow/clock_tree.tcl``), and every register lies eight levels below the root buffer under
the ``clk`` pin at the north centre. Each clock gate is copied for every group of at most 16
registers, and each copy drives its group through a ``clkbuf_16`` of its own (plan, section
Clock structure). Balance your tree to the model's latency, or skew your own registers at the
block's ports by it.

At outputs the integration constraints are tighter than sign-off, since a number can't carry the
credit for the clock path that the block's launching register shares with its reference
register. The constraints of sign-off keep that credit. The loss is the same for setup and hold:

.. list-table:: Output slack lost by the integration constraints, A0 (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Outputs
     - ss
     - ff
   * - ``clk`` (``hit_ready``, ``out_valid``, ``out_data``)
     - 0.065
     - 0.025
   * - ``pclk`` (``apb_prdata``, ``apb_pslverr``, ``irq``)
     - 0.058 to 0.115
     - 0.022 to 0.084

The crossings between ``clk`` and ``pclk`` are inside the block, where the integration
constraints bound them to 9.6 ns.


Resets
======

``rst_n`` resets the core (``clk``) and ``presetn`` the APB bridge (``pclk``). Both are active low,
asserted asynchronously and released inside the block through two-flop synchronizers, so you can
release them at any time relative to the clocks. Both clocks must run while a reset is low.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 200 ns and 10 ``pclk`` cycles
     - The bridge must see the core in reset and withdraw an open request.
   * - ``presetn``
     - 400 ns, 20 ``pclk`` cycles and 20 ``clk`` cycles
     - The longest core access, the acknowledge's return and both synchronizers must end.

At the rated clocks the lengths in ns cover the cycle counts; at lower clock rates the cycle
counts can be the longer. The bridge sees the assertion of ``rst_n`` through a synchronizer, two
to three ``pclk`` cycles late, so an access that is open at the assertion ends, whole or refused,
within four ``pclk`` cycles of it.

The integration constraints bound each reset's spread inside the block to 9.6 ns, with no hold
check. A reset of one domain alone leaves the other domain working (doc/interface.rst, section
Resets).


Scan
====

Every flip-flop is a scan flop, stitched into 16 chains. No chain crosses a clock domain, so the
chains need no lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``pclk``
     - 90
   * - 1 to 15
     - ``clk``
     - 1,387 or 1,388 each, 20,813 in all

In ``shift`` you hold ``test_mode`` and ``scan_en`` at 1 and run both clocks at up to 25 MHz.
``scan_en`` is also the test enable of every clock gate. While ``test_mode`` is 1 the reset
synchronizers pass ``rst_n`` and ``presetn`` straight through, so both resets must stay high while
the chains shift. To return to ``func``:

1. assert ``rst_n`` and ``presetn``,
2. set ``test_mode`` and ``scan_en`` to 0,
3. release the resets after their minimum lengths.

Both resets must be asserted before ``test_mode`` falls, so that no state loaded by scan starts an
access. Capture (``test_mode`` 1, ``scan_en`` 0) is not a signed-off mode. The scan shift
simulation of whole sign-off 12 shifted all 16 chains (20,903 flops) of the final A0 in this
order. In ``func`` the scan ports carry no data and the integration constraints set them false.

Every clock gate is open while ``scan_en`` is 1, so the SRAMs are clocked while their selects and
addresses shift, and the gain-and-offset maps and gain maps are lost. Load them again after scan
test, as after power-up.


Power
=====

Supply pins and straps
----------------------

``VPWR`` and ``VGND`` are the block's straps, and the abstract gives each strap as a pin shape.
met5 is the top metal, so your grid can't cross the block. Connect it to the strap ends on the
east, north and south edges:

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 14 40

   * - Edges
     - Layer
     - Width
     - Pitch
     - Straps on each edge
   * - east
     - met5
     - 30.6 um
     - 125.8 um each net
     - 17 ``VPWR`` (y 105.23 to 2118.03), 18 ``VGND`` (y 42.33 to 2180.93)
   * - north, south
     - met4
     - 1.2 um
     - one pair in each channel
     - 5 ``VPWR`` (x 42.25, 582.29, 1182.36, 2045.55, 2848.71), 5 ``VGND`` (x 37.05, 577.09,
       1177.16, 2040.35, 2843.51)

The coordinates are strap centres. The met4 straps run in pairs along the channels between the
macro columns and along the core's sides, so the abstract's met4 pins lie in those channels. The
met5 straps also end on the west edge, where the digitizer interface abuts the block; nothing
needs to reach them there, and the abutting block need not carry ``VPWR`` or ``VGND`` across the
boundary. The sign-off configuration feeds the grid at exactly the strap ends in the table
(``signoff/czt_recon.toml``), none on the west edge.

SRAM power
----------

The 11 SRAMs (six 256x32, five 512x32) take ``vccd1`` and ``vssd1`` from ``VPWR`` and ``VGND``
through their met4 rings and the met5 straps that cross them, so the block needs no second supply.
On the testbench's sustained workload at tt the block drew 123.3 mW in whole sign-off 12, of which
81.1 mW was in the SRAMs and 29.4 mW in the clock network. This figure comes from the kit's
typical-only SRAM views plus the 6 mW for each macro that the specification sets, so it is an
estimate.

IR drop
-------

The specification allows 3% of static drop on each rail, from the chip's supply to the cells, and
the drops of the chip's grid and the block's add. In whole sign-off 12 the block's own grid,
fed only at the strap ends of the table above (none on the west edge), dropped 1.27% (22.8 mV)
on ``VPWR``, at a clock buffer of lane 0's band (x 1175.3, y 1493.3), and 1.24% (22.3 mV) on
``VGND``, at a cell of the shared band (x 1411.1, y 641.9), with each SRAM at 6 mW. Your grid may
therefore drop at most 1.73% (31.2 mV at 1.80 V) up to the east, north and south strap ends.


Abstract
========

The abstract blocks nwell, pwell, li1 and met1 to met5 over the whole block, so you can neither
route nor place across it. Signal pins are reached from outside the block's edge on their own
layer (met2 at the north, met3 at the west and east). Every signal pin but the two unread
address bits (``apb_paddr[1:0]``) carries the antenna data of the net behind it (gate or diode
area, metal area and the ratios that the block already uses), so that your router can judge the
antenna rule across the edge.

The GDS keeps each pin's shape on datatype 20 as well as on datatype 16, because a top-level
router reaches a pin only where it also finds the shape on datatype 20.


A0 and B1
=========

B1 is a metal-only change of A0 (doc/interface.rst, section B1 stepping), made on the final A0.
For integration:

* The ports, the pins and the abstract are the same, and the two abstracts are byte-identical.
* B1 adds, removes, moves and resizes no cell. It reconnects 86 spare cells in metal. The layer
  comparison of B1 with the final A0 found no difference through li1 (run record "B1 sign-off
  configuration and margins", section Whole sign-off of B1 on b4dc583).
* The netlist differs in those connections and in the nets that the router moved. Use each
  stepping's own netlist, SPEF and models.
* B1's clock arrivals lie within 4.4 ps of A0's at every corner in the integration constraints.
  Its slack at the sample ports lies within 8.2 ps of A0's at ss (``apb_psel``).
* B1's whole sign-off ended SIGNOFF PASS with +0.003 ns of setup and +0.083 ns of hold, against
  +0.006 ns and +0.083 ns for A0, 123.3 mW and 1.27% of drop. The worst setup path of both is the
  input ``out_ready`` into the output stage, so keep the arrival of ``out_ready`` within its
  budget. In the flow's own timer every endpoint group that B1 changes has at least +0.291 ns of
  setup at ss and +0.175 ns of hold at ff.
* B1 on the final A0 is proved equal to the RTL with the B1 changes, from the end of a reset of
  one tick of each clock (that run record, section Equivalence).


Not yet measured
================

The ``tt`` models were not compared with flat timing, and the ``shift`` mode has no model or integration
constraints (run record "Hand-off views", section What was not checked).
