Reset crossings into the APB answer and the maps
================================================

This record covers two reset-domain faults of the A0 RTL, their checks and their repair, the
supply feed points of the static-drop sign-off, and the new layout and sign-off that followed.
Every run below is on this machine; the commits are named at each run.

The faults
----------

1. The bridge's synchronizer of the core's reset state (``u_core_state``) was cleared directly by
   the ``rst_n`` pin. Its output, ``core_running``, fell at the instant of the assertion, anywhere
   in a ``pclk`` cycle, and reached the D inputs of ``apb_pready``, ``apb_pslverr``,
   ``apb_prdata`` and the request through logic. At the ``pclk`` edge of a completing read, each
   of those flops could take either value, so an answer could mix the count with the refusal.
2. ``rst_n`` cleared the lane's ``config_issue`` at once, and ``config_issue`` is both the write
   enable of a map and the select of its address multiplexer. A reset in the cycle of a map write
   switched ``web0``, ``csb0`` and the address bits inside the macro's setup window, so the write
   could land on a word whose address mixed the written word's and the last lookup's. The
   intake's ``input_valid`` and the match loop's ``pair_valid``, which select the gain-and-offset
   map and the gain map for a lookup read, were cleared the same way.

Sign-off's ``reset`` crossing scheme named ``rst_n`` and ``presetn`` with no ``to`` list, so the
path from ``rst_n`` into ``u_core_state`` passed as a reset crossing.

Checks
------

Each check was put in before the repair (commit d3aabe0) and run on the RTL as it stood.

* The bridge asserts, at every change, that its own inputs to the answer registers and to the
  request change only at a ``pclk`` edge: ``core_running``, the synchronized acknowledge, the
  request, ``complete``, and the register file's response while ``complete`` selects it. In
  d3aabe0 the assertion watched the whole next state, APB inputs included; the four-state
  check's bench drives those some time after each edge, as a master may, so f9a02c1 narrowed it
  to the block's own inputs.
* The lane asserts, at every change, that the select, write-enable and address pins of port 0
  of its gain-and-offset map and gain map change only at an edge of its configuration clock,
  which clocks both macros.
* ``+test=reset_instant`` (Testbench, section Reset instants) asserts ``rst_n`` at a random point
  of a ``clk`` cycle six times in traffic while ``STATUS`` and ``EVENTS_L`` are polled, then at
  each of the first 16 ``clk`` cycles of a write to one word of three maps, and reads each map
  back. It runs in the bench entry ``+test=reset_core,reset_instant +case=random +seed=5``.
* Sign-off's ``reset`` scheme now lists the four stages of the two reset synchronizers under
  ``to``, so that any other register that the raw reset reaches is an unlisted crossing.

Runs on the RTL before the repair
---------------------------------

The crossings check with the narrowed scheme, on a worktree of 32a0b25 (the RTL of whole
sign-off 8) after its floorplan, ``signoff run ... --only crossings -D stage=2_pdn``::

   FAIL  crossings    7 of 8 items passed, 43 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to
           u_bridge.u_core_state.sync_stage2 (pclk).

The bench on the RTL of d3aabe0 with the assertions of f9a02c1; Verilator stops a run at its first
failed assertion::

   +test=reset_core,reset_instant  [194268000] czt_lane.sv:360: Assertion failed in
                                   czt_recon_tb.dut.g_lane[0].u_lane: czt_lane: a port-0 pin of
                                   a map changed between edges of its clock
   +test=reset_instant             [190822000] the same assertion, at the first polled pulse

With the assertion of d3aabe0, ``+test=reset_instant`` alone had stopped at the same instant on
the bridge's assertion. Since a run stops at its first miss, each mend was also withheld alone
from the repaired RTL, and the entry ``+test=reset_core,reset_instant`` run:

=============================================  ===========================================
Mend withheld                                  First miss
=============================================  ===========================================
bridge synchronizer cleared by ``rst_n``       bridge assertion at 524754 ns, third polled
                                               pulse
``config_issue`` cleared asynchronously        lane 0's assertion at 516952 ns, in clk
                                               cycle 8 of the write to a gain-and-offset word
                                               (``+test=reset_instant`` alone)
``input_valid`` cleared asynchronously         lane 0's assertion at 194268 ns, first pulse
                                               of ``+test=reset_core``
``pair_valid`` cleared asynchronously          lane 0's assertion at 436650 ns, first polled
                                               pulse
=============================================  ===========================================

The second row shows that the write sweep reaches the cycle in which the lane issues the write.
The bridge row ran with the assertion of f9a02c1, the others with that of c1bdd8c, which differs
only in the bridge.

The repair
----------

Commit c2368e5:

* ``u_core_state`` takes the core's synchronized reset as data and no reset clears it (its clear
  input is tied off). Both clocks run through each reset, so it follows the core's state while
  ``presetn`` is low, and a reset of the bridge alone refuses no access. The bridge has no
  ``rst_n`` input any more. The assertion of ``rst_n`` reaches the bridge two to three ``pclk``
  cycles late; an open access then ends whole or refused within four ``pclk`` cycles, and the
  interface specification (section Resets) says so.
* ``config_issue``, ``input_valid`` and ``pair_valid`` are cleared by the core's reset at a clock
  edge. The lane's clock gates stay open while the reset is low, so those edges come.
* The register file's response registers have no reset and keep their value through a core
  reset. They load only before the acknowledge rises, and ``complete`` selects them only while
  the acknowledge is out, so the bridge reads them only when they hold; the bridge's assertion
  checks this too.

On the repaired RTL every bench entry passes, the four-state check passes, and the 12
random-start runs pass. Sign-off's crossings check, on a layout of the repaired RTL in the
working tree of c2368e5::

   PASS  crossings    8 of 8 items passed, 91 s

The exposure left: if ``rst_n`` is asserted inside the setup and hold window of the ``clk`` edge
at which a lane takes a map access in, that edge loads the access's address, data and
``config_issue`` from register-file outputs that the reset clears at that instant, so those
registers can resolve to a mix of the old and new values and a write can land on another word.
Zero-delay simulation can't show it, and the design does not close it (the plan, section
Clocks, resets and modes).

Supply feed points
------------------

The drop sign-off fed each met5 strap at both ends, the west end included, but the digitizer
interface abuts the west edge and met5 is the top metal, so the chip's grid reaches only the east
ends of the met5 straps and the north and south ends of the met4 straps. Commit e967922 drops the
west points from ``power.sources`` (27 points for ``VPWR``, 28 for ``VGND``) and sizes the met5
straps for a strap fed at one end, ``I x R / 2`` in place of ``I x R / 8``, which with the same
rule gives 30.6 um in place of 7.7 um.

======================================================  ================  ================
Run                                                     ``VPWR``          ``VGND``
======================================================  ================  ================
whole sign-off 8 (2cb2fd0), both ends fed, 7.7 um       1.14% (20.5 mV)   1.24% (22.4 mV)
same layout (worktree of 32a0b25), east ends fed,       1.45% (26.2 mV)   1.57% (28.3 mV)
7.7 um; ``--only power,ir``
new RTL and grid (working tree of e967922), east        1.43% (25.7 mV)   1.17% (21.0 mV)
ends fed, 30.6 um; ``--only ...,power,ir``
whole sign-offs 10 and 11 (f9a02c1, 3cda2b3)            1.43% (25.7 mV)   1.17% (21.0 mV)
======================================================  ================  ================

Fed from the east alone, the old straps stay within the 3% limit, 0.3 points above the
both-ends figure, against the 0.8 points that an estimate from the strap's sheet resistance had
given. The wider straps take the ``VGND`` drop back to 1.17%; the worst ``VPWR`` point, a clock
buffer in the shared band at x 1353.8, y 644.6, is set by the met4 pairs and the rails, which
the straps' width does not change.

Layout
------

The flow is unchanged but for the grid, so the new RTL was laid out in one run of the whole
flow. The route stage logged 4 tracks of overflow on 4 gcell edges at the first global route and
5 on 5 at the route of the repaired placement, four at the south-west corner of lane 1's gain
map and one at that of the output stage's upper FIFO; the pending row says so. The ECO stage's
own timer gave +0.064 ns of setup and +0.018 ns of hold.

B1, made from spare cells on this A0, was first refused by the proof against the patched RTL
(a loop of gates through ``net42155`` in lane 2). The column-retire multiplexer of column 1 read
the pick from its nearest copy, the output of ``rebuffer42171``, which the ECO stage had moved
beside the spare; the whole cone of that buffer ends in the candidate and last registers, so the
edit script moved the buffer's own input onto the retire net. Commit 3bd506a keeps such a buffer
on the pick and moves its loads instead (458 pin connections in place of 452), and the B1
netlist was then proved equal to the patched RTL.

Sign-off
--------

The first ``make signoff`` on the repaired RTL (whole sign-off 9, c1bdd8c) stopped in the
four-state check, whose bench drives the APB inputs between ``pclk`` edges, on the bridge's first
assertion; f9a02c1 narrowed it to the block's own inputs. Whole sign-off 10 (f9a02c1) ended
SIGNOFF PASS for A0 with the narrowed crossing scheme (crossings 8 of 8, 321 crossings found) and
left mutant 114 alive, which 3cda2b3 catches with a new bench check. Whole sign-off 11 (3cda2b3)
rebuilt the same layouts and ended SIGNOFF PASS for A0, with +0.311 ns of setup, +0.090 ns of
hold and the drop above; B1, made from 86 spare cells on that A0, ended SIGNOFF PASS with +0.311 ns and +0.089 ns, the
layer comparison found no difference through li1, the proof of the final netlist against the RTL
ended EQUIVALENT, and the ``make signoff`` exited 0 (run record "Whole sign-off on the final layout",
sections Ninth to Eleventh run).

Not checked
-----------

* The exposure at the edge that takes a map access in is argued, not simulated.
* The read-back of the maps in ``+test=reset_instant`` can't show a word corrupted by a reset,
  since the macro's model samples its pins only at the clock edge; the pin assertion is the check.
* The drop figures rest on the kit's typical-only SRAM views and 6 mW for each macro.
* The bound of four ``pclk`` cycles within which an access open at the assertion ends is derived
  from the RTL; the bench checks that such an access ends whole or refused, not when.
* The runs that withheld one mend each used two versions of the bridge's assertion (see the note
  under their table); the bridge row alone used the final one.
* The ECO stage of A0 sized B1's drivers for the edit list of its own netlist (452 connections,
  the retire multiplexer of lane 2's column 1 driving ``rebuffer42171``); B1 uses the list of the
  final A0 (458), where that multiplexer reads the buffer instead. B1's margins and sign-off are
  measured on the final list.
