==============
czt_recon plan
==============

``czt_recon`` turns the strip hits of four CZT crystals into paired,
depth-corrected gamma interactions in sky130hd at 104 MHz. Each crystal feeds
its own lane. A lane calibrates its hits, adds back shared charge, pairs anode
and cathode hits, and corrects each pairing for strip-pair gain and depth. A
shared output stage merges the lanes into one interaction stream, and an APB
bridge with a register file gives access to configuration, maps and status.
The ports and registers are specified in the interface specification.


Block overview
==============

The block is one level with the top module ``czt_recon``. Every unit below is
its own module, and SRAMs, clock gates and synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 56

   * - Unit
     - Copies
     - Cells (estimate)
     - Function
   * - hit intake
     - one a lane
     - 1,500
     - Accepts hits, applies the intake rules, calibrates through the
       gain-and-offset macro and writes the hit buffer
   * - steering unit
     - one a lane
     - 2,500
     - Reads one event from the hit buffer and performs add-back, shared
       flags and adjacency bits
   * - match unit
     - one a lane
     - 11,500
     - Scores and ranks the 36 pairs of an event and runs the commit loop
   * - correction unit
     - one a lane
     - 5,500
     - Gain-map lookup, depth from the cathode-to-anode ratio, depth table
       of 64 entries of 16 bits in flip-flops
   * - output stage
     - shared
     - 3,000, plus 1,200 a lane
     - Credits, the staging buffer of each lane (8 words of 62 bits), round
       robin merge, FIFO of 512 x 64 bits, two-entry output buffer
   * - register file and APB bridge
     - shared
     - 3,000
     - APB slave in ``pclk``, the crossing into ``clk``, registers and map
       access in ``clk``

A lane therefore comes to about 22,200 cells with its staging buffer, and the
shared part to 6,000. At four lanes that is about 95,000 cells. The staging
buffers raise the first estimate of 90,000 by about 5%, which stays within the
cell area that the outline assumes.


Lanes and sizing
================

The parameter ``LANES`` accepts 2 to 4 and is planned at 4. After the first
synthesis it is set to the value whose cell count comes nearest 90,000. Every
lane bus at the ports is a packed vector of ``LANES`` slices, and the floorplan
scripts take the number of lane stripes from ``LANES``.

The outline follows from the macro area and the cell area at 58% utilization
and an aspect of 1.3 to 1. The macros measure 479.78 x 397.5 um (256x32,
0.191 mm2) and 683.1 x 416.54 um (512x32, 0.285 mm2). The mean cell area is
taken as 12 um2, taps and spare cells included.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 16 16 30

   * - LANES
     - Cells (estimate)
     - Macros
     - Macro area
     - Cell area
     - Core outline (about)
   * - 2
     - 50,400
     - 8
     - 1.90 mm2
     - 0.60 mm2
     - 2,370 x 1,820 um
   * - 3
     - 72,600
     - 11
     - 2.57 mm2
     - 0.87 mm2
     - 2,780 x 2,140 um
   * - 4
     - 94,800
     - 14
     - 3.23 mm2
     - 1.1 mm2
     - 3,120 x 2,400 um

At two lanes the outline is too narrow for four macro columns in one row, so
the FIFO macros then sit side by side between the macro rows. The outline is
recomputed from the measured cell area and fixed at RTL freeze.


Pipeline and throughput
=======================

Each lane closes one event every 16 cycles at 104 MHz, so four lanes give
26 million events a second. With four interactions an event, that is one
output word in every cycle. The intake therefore takes one hit a cycle and the
steering unit reads one hit a cycle, both with no idle cycle between events,
and the merge, the FIFO and the output buffer each move one word in every
cycle.

.. list-table:: Cycles each stage spends on a 16-hit event
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Cycles
     - Note
   * - hit intake
     - 16
     - One hit a cycle
   * - hit buffer
     - 16
     - One write on port 0 and one read on port 1 in each cycle
   * - steering unit
     - 16
     - Reads one hit a cycle. Add-back takes 3 further cycles on a second set
       of event registers while the next event is read.
   * - match unit
     - 3 and up to 5
     - Taking, scoring and ranking one event (3) overlaps the loop on the
       previous event (loading and four pairings)
   * - correction unit
     - 4
     - One pairing a cycle, pipelined
   * - output stage
     - 16
     - One word a cycle, shared by four lanes of four words each

The intake and the steering unit set the rate at one event in 16 cycles. The
output stage runs at 100% at this load, so a stage that loses one cycle per
event or per lane switch would miss the rate. The workload run of the
testbench prints ``FIGURE cycles_per_event N``, measured at ``out_data``
against the specification's limit of 16.


Schedule from the end of an event
---------------------------------

Cycle 0 is the cycle in which the port accepts the end-of-event hit. Work
listed in a cycle is registered at the end of that cycle. Cycles 1 to 15 are
the plan's and are to be confirmed against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Cycle
     - Unit
     - Work
   * - 0
     - port
     - ``hit_valid`` and ``hit_ready`` are high, and the port register takes
       the hit
   * - 1
     - intake
     - The gain-and-offset address ``{side, strip}`` reaches the macro. The
       keep or drop decision is made from the event's side counts.
   * - 2
     - intake
     - The macro drives the word after the falling edge, and the wrapper
       captures it
   * - 3
     - intake
     - The low and the high six bits of the raw energy are each multiplied by
       the gain
   * - 4
     - intake
     - The two products are added and shifted right by 14, the offset is
       added, and the result is clamped to 0 to 4095
   * - 5
     - hit buffer
     - Port 0 writes the calibrated hit
   * - 6
     - steering
     - Port 1 takes the read address of that word, at the first edge after the
       write
   * - 7
     - steering
     - The macro drives the word, and the wrapper captures it
   * - 8
     - steering
     - The hit enters the event registers and the channel sums, which
       completes the event
   * - 9
     - steering
     - Add-back step 2 (steering sums onto the anodes)
   * - 10
     - steering
     - Add-back step 3 (neighbours), giving the final energies
   * - 11
     - steering
     - Add-back step 4 (shared flags, adjacency bits), and the event is
       offered to the match unit
   * - 12
     - match
     - The match unit takes the event
   * - 13
     - match
     - 36 scores and time-window checks
   * - 14
     - match
     - 630 score comparisons give the precedence matrix, and the event moves
       into the loop
   * - 15
     - match
     - The loop picks the first pairing into the pair registers
   * - 16
     - match
     - ``pair_valid`` is high. This is commit cycle C of the next table.
   * - 25
     - output
     - The first interaction is valid at ``out_data`` (C + 9)

The hits between the port and the hit buffer write (cycles 0 to 5) need room
in the buffer, so ``hit_ready`` falls early enough to leave it.


Schedule from a commit to the output
------------------------------------

The specification allows at most 10 cycles from the commit to ``out_data``,
6 in the correction unit and 4 in the output stage. A one-cycle 16 x 16
multiply leaves under 1 ns of slack at the slow corner, which the scan mux and
the clock skew use up, so each multiply takes two cycles. The correction unit
then has no spare cycle, and the schedule keeps its spare cycle in the output
stage.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Cycle
     - Unit
     - Work
   * - C
     - match
     - The pair registers hold the pairing. The gain-map address
       ``{x, y[4:1]}`` reaches the macro. The divider checks for
       E(c) >= E(a), which covers E(a) = 0, and forms quotient bits 5 and 4.
   * - C + 1
     - correction
     - The macro drives the gain-map word, and the wrapper captures it. The
       divider forms quotient bits 3 and 2.
   * - C + 2
     - correction
     - G is selected by y[0], and the low and the high six bits of E(a) are
       each multiplied by G. The divider forms quotient bits 1 and 0.
   * - C + 3
     - correction
     - The two products are added and shifted right by 14. The depth (63 at
       the ratio limit) selects D from the depth table.
   * - C + 4
     - correction
     - The low and the high seven bits of that result are each multiplied
       by D
   * - C + 5
     - correction
     - The two products are added and shifted right by 14, and the word is
       assembled
   * - C + 6
     - output
     - ``word_valid`` is high, and the word enters the lane's staging buffer
   * - C + 7
     - output
     - The merge grants the lane and moves the word, which returns the credit
   * - C + 8
     - output
     - With the FIFO and the output buffer empty, the word passes the FIFO by
       into the output register
   * - C + 9
     - output
     - ``out_valid`` is high with the word at ``out_data``, one cycle inside
       the bound

The testbench measures the latency from the end of an event at the ports, in a
directed run with one lane active. An assertion in the RTL checks the part from
the commit to the output.


Credits
-------

By the schedule above, a credit taken in cycle C returns to the lane at the end
of cycle C + 7, so the loop can use it again eight cycles after it was taken.
At the rated load a lane commits four pairings in four cycles every 16 cycles,
so with the merge free at most four credits are out. If all four lanes commit
in the same cycles, the merge needs 16 cycles for their 16 words, and a lane
still has two or three words waiting when its next event commits. Fewer than
eight credits are then out, so 8 credits a lane never stop the loop at the
rated load. They stop it only when the merge stops, which happens when the FIFO
of 512 words is full because ``out_ready`` is low.


Memories
========

All 14 macros are the kit's 1rw1r SRAMs. Port 0 is read-write and port 1
read-only. The unused port 1 of a macro is tied off (``csb1`` high, ``clk1``
and ``addr1`` low).

.. list-table::
   :header-rows: 1
   :widths: 18 28 8 23 23

   * - Role
     - Macro
     - Count
     - Port 0
     - Port 1
   * - gain and offset
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - one a lane
     - Configuration write and readback, lookup while the lane runs
     - tied off
   * - hit buffer
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - one a lane
     - Intake writes
     - Steering unit reads
   * - strip-pair gain map
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - one a lane
     - Configuration write and readback, lookup while the lane runs
     - tied off
   * - output FIFO
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2, side by side as 64 bits
     - Merge writes
     - Output reads

The macros drive read data shortly after the falling edge of their clock and
hold it only until the next rising edge. A read therefore has half a cycle.
Each wrapper captures the read data at that next rising edge in a register with
nothing in front of it but a hold mux. The register is clocked from the same
gated clock as the macro, so the data is captured before the macro drops it.

Port 1 reads a word only at a rising edge after the one at which port 0 wrote
it, because a read of the address written at the same edge returns undefined
data. The hit buffer and the FIFO keep to this rule, and each wrapper asserts
it in simulation.

The kit's views of these macros are typical-only abstract models. Every timing
figure through a macro in this plan is therefore an estimate. The views also
set a 0.04 ns slew limit on the address and mask pins, which no standard cell
meets.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 9.615 ns
     - Lanes, output stage, register file, macros
   * - ``pclk``
     - 20 ns
     - APB bridge only, asynchronous to ``clk``

Each domain has its own reset (``rst_n`` for ``clk``, ``presetn`` for
``pclk``), asserted asynchronously and released through a two-flop
synchronizer. APB requests cross into ``clk`` by a four-phase request and
acknowledge handshake through two-flop synchronizers. Address, write data,
direction, read data and error are held stable while the handshake is open.
These holding registers have no reset, and only the request, acknowledge and
state machines do, so a reset of one side never changes an access that the
other side has already taken. A new request is raised only after the
acknowledge is seen low, so an old acknowledge never completes a new access.
The core's reset state reaches ``pclk`` through a two-flop chain that ``rst_n``
clears asynchronously.

The minimum reset lengths in the interface specification (section Resets)
follow from these paths:

* ``rst_n`` must hold until the bridge has seen the core in reset and
  withdrawn any open request, which takes three to four ``pclk`` cycles
  (80 ns). The 200 ns length is ten ``pclk`` cycles.
* ``presetn`` must cover the longest core access (a map access of up to 8
  ``clk`` cycles, plus the request's synchronizer), the acknowledge's return to
  low and both synchronizers. This comes to about 250 ns, and the 400 ns length
  is 20 ``pclk`` cycles.

The modes, and what each reset does at the ports, are given in the interface
specification (sections Test modes and Resets).


Scan and clock gating
=====================

Every flip-flop is a mux-D scan flop. Sixteen chains are stitched by placement
after global placement. Chain 0 holds the ``pclk`` flops and chains 1 to 15
the ``clk`` flops, so no chain crosses a domain and no lockup latch is needed.
No chain ends on the first stage of a synchronizer. The flow's own constraints
leave ``scan_en`` free, so the shift paths get hold repair. In ``func`` the
scan data ports carry no budget, and their paths are set false because
``scan_en`` is 0 there.

Clock gates are the kit's ``sdlclkp`` cells behind a wrapper, with the test
enable driven by ``scan_en``. Each lane has two gates:

* the datapath gate, enabled while the lane is enabled or not yet idle,
* the configuration gate, for the gain-and-offset and gain-map macros, their
  configuration path and readback registers and the depth table, enabled while
  the lane runs or a configuration access to it is open.

The second gate lets you load the maps of an idle lane. The output stage, the
register file and the bridge run on ungated clocks.


Floorplan
=========

Outline
-------

Utilization counts standard cells, taps and spare cells included, together with
the macros, over the core area. At four lanes the macros take 3.23 mm2
(eight of 0.191 mm2 and six of 0.285 mm2) and the cells about 1.1 mm2, so
58% utilization gives a core of about 7.5 mm2. An aspect of 1.3 to 1 (width to
height) then gives about 3,120 x 2,400 um.

The die adds a margin of 20 um on every side for pin access, so the die is
about 3,160 x 2,440 um. The margin lets each pin's wire reach its routing layer
before the first row, and it carries the strap ends that form the supply pins.

Placement
---------

::

   north: APB, irq, clk, rst_n, pclk, presetn, test pins
   +------------------------------------------------------------+
   | [G0][H0]        match 0        bridge       [ M0 ]          |
   |   band of lanes 0 and 1: intake, steering, correction        |
   | [G1][H1]        match 1                     [ M1 ][ F0 ]  o  |
   | [G2][H2]        match 2                     [ M2 ][ F1 ]  o  |
   |   band of lanes 2 and 3: intake, steering, correction        |
   | [G3][H3]        match 3                     [ M3 ]           |
   +------------------------------------------------------------+
   west: hit ports, lane 0 at the top          east: out ports (o)

G is the gain-and-offset macro, H the hit buffer, M the gain map and F the two
FIFO halves. Each lane is a horizontal stripe in the order of its data flow,
from the hit pins at the west to the output stage at the east. Lanes are
mirrored in pairs, so the macro rows lie along the north edge, in the middle
and along the south edge, and lanes 0 and 1 (2 and 3) share the logic band
between their rows. G and H sit next to the intake, M next to the correction
unit, and each match unit in the macro-free centre of its stripe. The FIFO
macros sit at the east between lanes 1 and 2, with the output register
between them and the east pins. The bridge and the register file sit at the
north centre in a gap of the north macro row, and reach the lanes over a
pipelined configuration bus.

The sizes fit as follows:

* Across the height, four macro rows of at most 416.5 um and three channels of
  60 um (one at each core edge and one between the two middle rows) take
  1,846 um. That leaves 277 um for each of the two logic bands.
* The middle rows are the widest. Two 256x32 and two 512x32 macros with four
  channels of 60 um take 2,566 um, which leaves about 550 um in the centre for
  the match units of lanes 1 and 2.
* The north and south rows leave about 1,300 um in the centre, for the match
  units of lanes 0 and 3 and the bridge.
* The west edge carries 34 pins a lane (136 at four lanes) over 2,400 um, the
  east edge 66 and the north edge 124 over 3,120 um, so no edge is short of
  pin positions.

Macro edges and channels
------------------------

Both macros obstruct met1 to met4, so signals route around them in channels.
Their pin sides, which the scripts read from the kit's LEF files, are:

* port 0 on the south and west edges,
* port 1 on the north and east edges, except part of its address
  (``addr1[7:4]`` of the 256x32, ``addr1[8:7]`` of the 512x32), which lies on
  the south edge.

Every macro edge with pins in use, tied-off pins included, faces a channel of
at least 60 um. With pins on all four edges, no macro lies against the core
edge, and the hit buffer and FIFO macros have access on every side. A
horizontal channel of 60 um holds 88 met3 tracks along its length, and a
vertical one 130 met2 and 65 met4 tracks. That is enough for the widest pin
group of one edge (74 pins on the south edge of a 256x32) and the routes that
pass it. A macro edge without pins would lie flush with the core edge or
at least 14 um from it, since a narrower row gets no tap cell.

Macros are oriented so that the pins of each port in use face the logic that
uses them. Channels carry soft placement blockages, except for the rows kept
for the buffers that the read-data pins need close by, since their load limit
is 27.6 fF.


Power grid
==========

Power straps run on met4 (vertical) and met5 (horizontal) over the met1 rails,
and signals use met1 to met4 only. met5 is the top metal, so the chip's grid
cannot cross the block. The supply pins of the block are the ends of its
straps at the die edges, met5 at the west and east and met4 at the north and
south.

The straps are sized for a static drop of 3% (54 mV at 1.80 V). The power is
estimated as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Load
     - Power
     - Basis
   * - 14 SRAMs
     - 248 mW
     - 6 mW each on top of their own Liberty power of up to 11.7 mW each
   * - standard cells
     - 100 mW
     - About 1 uW a cell at 104 MHz (estimate)
   * - total
     - 350 mW
     - 195 mA at 1.80 V

The met5 straps, fed at both ends, carry the load across the width. A strap of
one net at a pitch p carries the current of a band p high, drawn evenly along
its length L, and its drop at the middle is ``I * R / 8``. With met5 at
0.0285 ohm per square, straps 4.0 um wide at a pitch of 100 um for each net
give:

* a current of 195 mA x 100 / 2,400 = 8.1 mA in each strap,
* a resistance of 0.0285 x 3,120 / 4.0 = 22.2 ohm for each strap,
* a drop of 8.1 mA x 22.2 ohm / 8 = 22.5 mV at the middle.

That is 42% of the limit. The rest covers the met4 straps, the vias, the met1
rails and an uneven load. Most of the SRAM power lies in the west and east
macro columns near the feeds, so the even load of this estimate is the
harder case at the centre.

The met4 straps are 1.6 um wide at a pitch of 100 um for each net. They stop at
the macros and tie the met1 rails to met5. A met4 strap carries the current of
a 100 x 100 um tile (0.26 mA) over at most 50 um, so its drop stays near
0.1 mV, and the met1 rails between two straps drop about 0.02 mV. The met4
straps take about 5% of the met4 tracks, which leaves the rest to signals.
Each SRAM's met4 supply pins (along its west and east edges) join the met5
straps that cross it, four of each net for every macro.


Clock structure
===============

``clk`` enters at the north centre. A trunk runs south through the middle of
the die, and a branch runs west and east along each lane stripe. Each lane's
two clock gates sit at the root of its branch, so that each drives its own
subtree along the stripe. The registers at the hit and interaction ports lie
within the sign-off window of the mean clock arrival. Each SRAM clock pin is
balanced with the register in its wrapper that captures its read data, since
both hang on the same gated clock.

``pclk`` drives only the bridge and the crossing at the north centre, so it
needs a small local tree. In ``shift`` both clocks run at 40 ns and every
clock gate is held open by ``scan_en``.


Port budgets
============

The external budgets are 3.8 ns in and out for the hit ports, 4.8 ns in and
out for the interaction ports and 9 ns in and out for APB, ``irq`` and, in
``shift``, the scan ports. What is left inside is the period less the budget
and the 0.3 ns setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Path
     - Inside
     - What must fit
   * - ``hit_valid``, ``hit_data`` to the port register
     - 5.5 ns
     - Input buffer, wire from the west pin, 0.5 ns setup
   * - ``hit_ready`` register to pin
     - 5.5 ns
     - 0.6 ns clock to output, wire to the west pin, 10 fF load
   * - ``out_ready`` to the output buffer
     - 4.5 ns
     - Enables of the output buffer and the read-ahead decision. The FIFO
       read address is formed from registered state only.
   * - ``out_valid``, ``out_data`` register to pin
     - 4.5 ns
     - 0.6 ns clock to output, wire to the east pin, 20 fF load
   * - APB input to register, register to output
     - 10.7 ns
     - Decode in the bridge
   * - APB input to APB output
     - 1.7 ns
     - Nothing. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come
       straight from ``pclk`` registers.
   * - ``scan_in`` to the first flop, last flop to ``scan_out``
     - 30.7 ns
     - Wire across the die in ``shift``

The clock tree's insertion delay adds to every output path and helps every
input path, so the port registers sit close to their pins and within the
sign-off skew window.


SRAM half-cycle budget
======================

A read captured at the next rising edge has half a period of 4.81 ns from the
falling edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - half period
     - 4.81
   * - read data after the falling edge (kit's typical view)
     - 0.53
   * - setup uncertainty
     - 0.30
   * - hold mux (``mux2_1`` at ss)
     - 0.67
   * - capture setup (``sdfxtp_1`` at ss)
     - 0.49
   * - left for the read-data wire and buffer, clock skew and the slow-corner
       growth of the read
     - 2.82

The read may thus take up to about 3.3 ns after the falling edge before the
half cycle fails, if wire and skew take nothing. Since the kit's view gives no
slow-corner figure, this margin is an estimate.

Sign-off does not check that the read data stays valid until the capture
register has sampled it. A check of the project's own covers it at each
corner. The capture register's clock arrival plus its hold time must come
before the macro's clock arrival plus the time for which the macro keeps its
data after that edge. The kit's view gives no such retention time, so the
check takes it as zero. The capture register on the macro's own gated clock
keeps the skew between the two small. The check has not yet been run.

Address, data and control reach the macros from registers with a full cycle.


Loop budget
===========

The commit loop picks the best-ranked candidate, then removes its row and
column, in one cycle, because each pairing constrains the next. Ranking is
done in earlier stages and stored as a precedence matrix, so the loop holds
only the candidate mask, a 36-way priority pick and the retire update.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - period
     - 9.615
   * - setup uncertainty
     - 0.30
   * - clock to output (``sdfxtp_1`` at ss)
     - 0.62
   * - setup (``sdfxtp_1`` at ss)
     - 0.49
   * - on-chip variation, 5% of the path
     - 0.41
   * - kept for B1
     - 0.70
   * - left for the A0 mask, pick and retire logic
     - 7.10

One added gate at ss costs 0.36 to 0.53 ns (``and2b_1``), and a metal-only
change can neither resize nor buffer, so the retire path of A0 keeps 0.7 ns of
setup slack for the gate and the detour of its wires. Each candidate bit fans
out to the pick terms of all 36 pairs. This fan-out and the loop's fan-in
compete with the macro channels for met2 to met4 tracks, which is why the match
units sit in the macro-free centre of their stripes.


Correction budget
=================

Each of the six correction stages has the same 7.8 ns after register overhead
and on-chip variation (the loop budget less its B1 reserve). The stages are
balanced as in the schedule from a commit to the output:

* the divider forms two quotient bits a cycle, each a 13-bit trial
  subtraction and a mux,
* each multiply (12 x 16, then 14 x 16) splits its energy operand into two
  halves, forms both partial products in one cycle and adds them, shifted, in
  the next,
* the depth-table read, a 64-to-1 mux of 16 bits, shares a cycle with the
  addition of the first multiply,
* the gain-map read uses the SRAM half-cycle budget.

The trial placement's slow-corner paths through the correction unit will give
the measured figures.


IR drop
=======

The block is one level, so it has the whole 3% of each rail. Sign-off feeds
the grid at the strap ends on the die edges (``power.sources``), not over every
strap, because the chip's grid can reach the block only there. The power
includes the 6 mW added to each SRAM. By the estimate in section Power grid,
met5 takes under half of the limit. The measured figure will come from the
first whole sign-off.


One level
=========

The block is built and signed off as one level, not as hardened lanes with a
top:

* About 95,000 cells and 14 macros fit one sign-off run.
* The metal-only respin then needs one database, one equivalence proof and one
  layer comparison.
* The IR-drop limit need not be shared out between levels, and no port budgets
  have to be set between lanes and top.
* The FIFO macros and the lane macros interleave in the middle rows, which a
  lane block would fence apart.


Metal-only B1 provisions
========================

B1 adds the charge-sharing pairing and the hit-overflow status by metal alone.
Every layer through li1 must stay identical to A0, so A0 carries what B1
needs:

* The shared flag of each cathode and the adjacency bits ``adj[i][j]`` are
  registered in the loop's event registers and kept, unused.
* The loop stops only on an empty candidate mask or after four pairings. Its
  per-column and per-row picks survive synthesis as the named nets
  ``col_pick[j]`` and ``row_pick[i]``.
* The loop is shaped so that B1 can keep a column open only in its adjacent
  rows. The retire of column j is a kept net of its own (``col_retire[j]``),
  and each candidate of that column is removed by ``col_pick[j]`` where
  ``adj[k][j]`` is 0 and by ``col_retire[j]`` where it is 1. In A0
  ``col_retire[j]`` equals ``col_pick[j]``.
  B1 gates it with the shared flag and clears the flag at the first pairing.
* Each lane sends two registered pulses for dropped hits to the register file,
  ``drop_strip`` for anode and cathode hits over six and ``drop_other`` for
  the rest. Both are counted in A0, and the B1 status is set from
  ``drop_strip`` only, so B1 needs no long new wire.
* The bit positions of the hit-overflow status and its mask are reserved in
  ``IRQ_STATUS`` and ``IRQ_MASK``, which have live bits in A0, so their address
  decode exists. The interrupt output, its mask register and a live source
  (the reserved-side hit) exist in A0.
* Clusters of spare cells (scan flops, NAND, NOR, inverters, muxes, AND-OR
  gates and antenna diodes) are placed after global placement next to each
  lane's commit loop and next to the status and interrupt logic, with their
  inputs tied. Spare flops are reset scan flops (``sdfrtp``), clocked from
  their local leaf and stitched into a chain in A0 with D tied, so B1 changes
  neither the clock tree nor the chain order. Spare cells count toward the
  utilization.
* B1 wires that break an antenna rule are mended with the spare diodes or by a
  move to a higher metal, never with new cells.

The specification's bound of 30 gates for each change is read for each copy
of the changed logic, so for the pairing change it applies per lane.

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 22 22

   * - Change
     - Planned per copy
     - Copies
     - Planned total
     - Measured
   * - charge-sharing pairing
     - 12 gates, no new flop
     - one a lane
     - 48 gates at four lanes
     - to be measured
   * - hit-overflow status
     - 10 gates, 2 flops
     - one
     - 10 gates, 2 flops
     - to be measured

The measured counts per lane and in total come from the B1 trial, in which the
B1 patch to the RTL is synthesized and its cells counted before RTL freeze,
and from a trial ECO on the first routed A0 database. Each change is then a
script on the routed A0 database, proved equivalent to the changed RTL and
signed off at the same targets. A comparison of the merged polygons of every
layer through li1 must show zero differences.
