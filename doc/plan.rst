==============
czt_recon plan
==============

``czt_recon`` turns the strip hits of CZT crystals into paired,
depth-corrected gamma interactions in sky130hd at 104 MHz. It is built with
three lanes, one for each crystal. A lane calibrates its hits, adds back shared
charge, pairs anode and cathode hits, and corrects each pairing for strip-pair
gain and depth. A shared output stage merges the lanes into one interaction
stream, and an APB bridge with a register file gives access to configuration,
maps and status. The ports and registers are specified in the interface
specification.


Block overview
==============

The block is one level with the top module ``czt_recon``. Every unit below is
its own module, and SRAMs, clock gates and synchronizers sit behind wrappers.
The cell counts come from the synthesis of each unit.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - Unit
     - Copies
     - Cells
     - Function
   * - hit intake
     - one a lane
     - 1,151
     - Accepts hits, applies the intake rules, calibrates through the
       gain-and-offset macro and writes the hit buffer
   * - steering unit
     - one a lane
     - 7,014
     - Collects one event from the hit buffer and performs add-back, shared
       flags and adjacency bits
   * - match unit
     - one a lane
     - 8,093
     - Scores and ranks the 36 pairs of an event and runs the commit loop
   * - correction unit
     - one a lane
     - 4,258
     - Gain-map lookup, depth from the cathode-to-anode ratio, depth table
       of 64 entries of 16 bits in flip-flops
   * - output stage
     - shared
     - 6,618
     - Credits, the staging buffer of each lane (8 words), round robin merge,
       FIFO of 512 x 64 bits, two-entry output buffer
   * - register file
     - shared
     - 1,553
     - Registers, counters and map access in ``clk``
   * - APB bridge
     - shared
     - 178
     - APB slave in ``pclk`` and the crossing into ``clk``

The four lane units come to about 20,500 cells, and the synthesis of the
whole block counts about 28,200 cells a lane. The rest of each lane
(configuration path, SRAM wrappers and clock gates) and the difference between
the unit runs and the whole-block run are not yet broken down.


Lanes and sizing
================

The parameter ``LANES`` accepts 2 to 4. It is set to the value whose first
synthesis comes nearest the specification's 90,000 cells. Every lane bus at the
ports is a packed vector of ``LANES`` slices, and the floorplan and clock
scripts take the number of lane stripes from the netlist, so four lanes remain
possible by parameter.

The first synthesis, recorded in the run record "First synthesis at two, three
and four lanes", gave these figures at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 10 19 19

   * - LANES
     - Cells
     - Registers
     - Clock gates
     - SRAMs
     - Cell area
     - Macro area
   * - 2
     - 57,132
     - 14,129
     - 132
     - 8
     - 0.595 mm2
     - 1.901 mm2
   * - 3
     - 85,010
     - 20,929
     - 198
     - 11
     - 0.887 mm2
     - 2.567 mm2
   * - 4
     - 113,585
     - 27,729
     - 264
     - 14
     - 1.176 mm2
     - 3.233 mm2

Three lanes come nearest 90,000 (6% under), and four lanes are 26% over, so
the block is built with ``LANES`` = 3 and 11 macros. The clock gates are two a
lane plus one for each of the 64 depth-table entries of a lane.


Pipeline and throughput
=======================

Each lane closes one event every 16 cycles at 104 MHz, which is 6.5 million
events a second for each lane and 19.5 million at three lanes. With four
interactions an event, the output stage moves 12 words in every 16 cycles. At
four lanes it would move one word in every cycle, so every stage keeps the rate
of 16 cycles an event with no idle cycle between events.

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
   * - steering, collection
     - 16
     - One buffer word a cycle into the collection bank
   * - steering, work bank
     - 15
     - Add-back for 14 cycles, then the handoff, with the next event moving in
       at the same edge
   * - match, ranking
     - 14
     - Taking the event (1), scoring (6), comparing (6), handover to the
       loop (1)
   * - match, loop
     - 5
     - Four pairings and one cycle to load the next event
   * - correction unit
     - 4
     - One pairing a cycle, pipelined
   * - output stage
     - 12
     - One word a cycle, three lanes of four words each

The workload run of the testbench (``+test=workload +case=workload``) measures
the rate at ``out_data`` and prints ``FIGURE cycles_per_event`` for the slowest
lane. It measured 16.000 cycles an event, against the specification's limit
of 16.

The steering unit hands every event to the match unit at the same age, 14
cycles after the event enters its work bank, whatever the event holds. The lanes
then deliver their words at a fixed rhythm, and the output stage never idles
while words wait. With an age that followed the number of adjacent anode pairs,
four lanes lost 3 output cycles in 960 and measured 16.078 cycles an event.
The worst case, nine adjacent anode pairs, fits the fixed age, and an assertion
in the steering unit checks it in every run.


Schedule from the end of an event
---------------------------------

Cycle 0 is the cycle in which the port accepts the end-of-event hit. Work
listed in a cycle is registered at the end of that cycle. With one lane
active, ``out_ready`` high and the end-of-event hit kept, the first interaction
is valid at ``out_data`` in cycle 47, and the further interactions of the event
follow in consecutive cycles. The latency run of the testbench
(``+test=latency +case=random``) measured exactly 47 cycles on each of its 24
events.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Cycle
     - Unit
     - Work
   * - 0
     - port
     - ``hit_valid`` and ``hit_ready`` are high, and the input register takes
       the hit
   * - 1
     - intake
     - The keep or drop decision is made from the event's side counts. The
       gain-and-offset address ``{side, strip}`` reaches the macro.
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
     - The products are added and shifted, the offset is added, and the
       result is clamped into the write register
   * - 5
     - hit buffer
     - Port 0 writes the calibrated hit, at the fifth edge after acceptance
   * - 6
     - steering
     - Port 1 takes the read address of that word, at the first edge after
       the write
   * - 7
     - steering
     - The macro drives the word, and the wrapper captures it
   * - 8
     - steering
     - The word closes the event in the collection bank, and the event moves
       into the work bank with ``SHARE_WINDOW``
   * - 9
     - steering
     - Steering channel sums are added onto the anodes
   * - 10 to 12
     - steering
     - Neighbour sums, two source slots a cycle, give the final energies
   * - 13 to 22
     - steering
     - Shared flags and adjacency bits, one adjacent anode pair a cycle, then
       a wait for the fixed age
   * - 23
     - steering
     - The event reaches the fixed age of 14 and is handed on. The match unit
       takes it with ``TIME_WINDOW``.
   * - 24 to 29
     - match
     - Six scoring units, one for each cathode column, score one anode row a
       cycle while the anode records rotate
   * - 30 to 35
     - match
     - Three banks of 36 comparators compare the held scores with a rotating
       copy, and six steps give all 630 orderings into the precedence matrix
   * - 36
     - match
     - The ranked event moves into the loop
   * - 37
     - match
     - The loop picks the first candidate, retires its row and column and
       loads the pair registers
   * - 38
     - match
     - ``pair_valid`` is high. This is cycle C of the next table, in which the
       correction unit starts.
   * - 39 to 43
     - correction
     - C + 1 to C + 5 of the next table
   * - 44
     - output
     - ``word_valid`` is high (C + 6), and the word enters the staging buffer
   * - 45
     - output
     - The merge grants the lane, moves the word and returns the credit
   * - 46
     - output
     - With the FIFO and the output buffer empty, the word passes the FIFO by
       into the output register
   * - 47
     - output
     - ``out_valid`` is high with the word at ``out_data``

A dropped hit that carries the end of an event is written to the hit buffer as
a marker word with side 3, so the steering unit sees every event boundary in
the buffer.

The match unit takes a new event every 14 cycles and needs 15 cycles from
taking an event to its first ``pair_valid``. Each further pairing follows one
cycle later.


Schedule from a commit to the output
------------------------------------

The specification allows at most 10 cycles from a commit to ``out_data``, 6 in
the correction unit and 4 in the output stage. A commit is the cycle C in which
``pair_valid`` is high and the credit is taken. The loop's pick is made one
cycle earlier and registered in the pair registers.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Cycle
     - Unit
     - Work
   * - C
     - correction
     - The gain-map address ``{x, y[4:1]}`` reaches the macro. Division steps
       1 and 2. A clamp flag selects index 63 when E(c) >= E(a), which covers
       E(a) = 0.
   * - C + 1
     - correction
     - The macro drives the gain-map word, and the wrapper captures it.
       Division steps 3 and 4.
   * - C + 2
     - correction
     - y[0] selects the half that holds G. E(a)[5:0] x G and E(a)[11:6] x G
       are formed. Division steps 5 and 6 give the depth index.
   * - C + 3
     - correction
     - ``(high + (low >> 6)) >> 8`` gives M1 = (E(a) x G) >> 14. The depth
       index selects D in the depth table (a 64-to-1 mux).
   * - C + 4
     - correction
     - M1[6:0] x D and M1[13:7] x D are formed
   * - C + 5
     - correction
     - ``(high + (low >> 7)) >> 7`` gives the corrected energy, and the word
       register loads
   * - C + 6
     - output
     - ``word_valid`` is high, and the word enters the lane's staging buffer
   * - C + 7
     - output
     - The merge moves the word into the merge register and returns the
       credit
   * - C + 8
     - output
     - The word passes the empty FIFO by into the output register
   * - C + 9
     - output
     - ``out_valid`` is high with the word at ``out_data``

The path therefore takes 9 cycles against the 10 allowed, 6 in the correction
unit and 3 in the output stage. A one-cycle 16 x 16 multiply leaves under 1 ns
of slack at the slow corner, so each multiply takes two cycles, and the
correction unit has no whole spare cycle. Its spare time lies inside the
stages. The spare cycle of the budget lies in the output stage.

After backpressure, a word that the merge moves in cycle M goes through the
FIFO. It is written at the end of M + 1, read one edge later, held in the read
register in M + 3 and in the output register in M + 4.

Two assertions in the RTL check the parts of this path in every bench run:

* The correction unit checks that every word had its pairing exactly six
  cycles earlier.
* The output stage checks that a word which enters an empty output stage is
  at ``out_data`` three cycles later.


Credits
-------

Each lane has 8 credits and a staging buffer of 8 words. The loop takes a
credit at commit, and the merge returns it when it moves the word out of the
staging buffer, at the end of C + 7 when the merge is free. The match unit
registers ``pair_valid``, so a commit decided in one cycle reaches the output
stage in the next. ``credit_ok`` therefore holds back one credit whenever it
was high in the previous cycle. A lane can still commit its eight credits back
to back.

At the rated load a lane commits four pairings every 16 cycles. With the merge
free, each credit is back before the lane's next event commits, so at most
four are out. If every lane commits in the same cycles, the merge needs 12
cycles for their 12 words (16 at four lanes), and a lane can still have words
waiting when its next event commits. Fewer than eight credits are then out, so
the credits stop the loop only when the merge stops, which happens when the
FIFO of 512 words is full because ``out_ready`` is low.


Memories
========

All 11 macros are the kit's 1rw1r SRAMs. Port 0 is read-write and port 1
read-only. The unused port 1 of a macro is tied off (``csb1`` high, ``clk1``
and ``addr1`` low).

.. list-table::
   :header-rows: 1
   :widths: 18 28 10 22 22

   * - Role
     - Macro
     - Count
     - Port 0
     - Port 1
   * - gain and offset
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 3, one a lane
     - Configuration write and readback, lookup while the lane runs
     - tied off
   * - hit buffer
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 3, one a lane
     - Intake writes
     - Steering unit reads
   * - strip-pair gain map
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 3, one a lane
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

The kit's views of these macros are typical-only abstract models. Every figure
in this plan that passes through a macro (timing, clock arrival at a macro pin
and SRAM power) is therefore an estimate. The views also set a 0.04 ns slew
limit on the address and mask pins, which no standard cell meets.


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
The core's synchronized reset falls at once when ``rst_n`` is asserted, and it
reaches ``pclk`` only as data, through a two-flop synchronizer that no reset
clears. Both clocks run during each reset, so the synchronizer follows the
core's state while ``presetn`` is low, and a reset of the bridge alone does not
refuse the next access. Every input of the APB answer registers and of the
request therefore changes only at ``pclk`` edges, and the bridge sees the
assertion two to three ``pclk`` cycles late. The register file's response
registers have no reset and keep their value through a core reset. They load
only in the states that precede the acknowledge, in which the bridge does not
read them, and hold while the acknowledge is out.

The registers that select a map macro for a read, select its address or enable
its write (the lane's ``config_issue``, the intake's ``input_valid`` and the
match loop's ``pair_valid``) are cleared by the core's reset at a clock edge,
not asynchronously. So are the register file's ``cfg_valid``, which loads the
lane's access registers (``config_write``, ``config_target``, ``config_addr``,
``config_wdata``) and sets ``config_issue``, and ``cfg_open``, which keeps the
lane's configuration clock running through an access. The lane's clocks run
while the reset is low, so the port-0 pins of the gain-and-offset map and of
the gain map change only at edges of the macro's clock, and the data and
load-enable inputs of the access registers only at ``clk`` edges, also when
``rst_n`` is asserted between edges. At the edge that takes an access in, only
the reset input of ``config_issue``'s synchronous clear can change in the
setup window; ``config_issue`` then settles for a whole cycle before the macro
samples it, with the address and data loaded whole, so a write cut by the
reset changes at most the word that it addresses. The lane's sequence
registers (``config_wait``, ``config_capture``, ``cfg_done``) are cleared at
once, but they reach those inputs only through the AND with ``cfg_valid``, and
all are 0 whenever ``cfg_valid`` is 1. The other inputs of the lane's clock
gate, the lane's enable and ``idle``, are changed by the reset at once, but
during a map access they already hold their reset values (disabled and idle).
The testbench checks these rules at every change (Testbench, section Reset
instants).

On the core side a register access is acknowledged 2 ``clk`` cycles after the
synchronized request. A map access takes 3 cycles to issue and 4 more until
``cfg_done``. The longest core access is about 11 ``clk`` cycles plus 2 to 3
cycles in each synchronizer.

The minimum reset lengths in the interface specification (section Resets)
follow from these paths:

* ``rst_n`` must hold until the bridge has seen the core in reset and
  withdrawn any open request, which takes three to four ``pclk`` cycles
  (80 ns). The 200 ns length is ten ``pclk`` cycles.
* ``presetn`` must cover the longest core access, the acknowledge's return to
  low and both synchronizers. This comes to about 320 ns, and the 400 ns length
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
scan ports carry the shift budget, and their paths are set false because
``scan_en`` is 0 there.

Clock gates are the kit's ``sdlclkp`` cells behind a wrapper, with the test
enable driven by ``scan_en``. Each lane has two gates:

* the datapath gate, enabled while the lane is enabled or not yet idle,
* the configuration gate, for the gain-and-offset and gain-map macros, their
  configuration path and readback registers and the depth table, enabled while
  the lane runs or a configuration access to it is open.

Behind the configuration gate, each of the 64 depth-table entries has a gate
of its own, which replaces a hold mux on each of its 16 flops. At three lanes
the block holds 198 clock gates. The configuration gate lets you load the maps
of an idle lane. The output stage, the register file and the bridge run on
ungated clocks.


Floorplan
=========

Outline
-------

The outline is fixed. It was derived once, from the netlist of the RTL freeze,
and the floorplan script now builds exactly this die and core whatever the
netlist holds.

Utilization counts standard cells, taps and spare cells included, together with
the macros, over the core area. The derivation measured the frozen netlist, with
every flop counted at the area of its scan twin, and sized the core for 58%
utilization at an aspect of 1.3 to 1. Tap cells take 1.64% of every row outside
the macros, so the core area is::

   core = (cells + spares + macros x (1 - 0.0164)) / (0.58 - 0.0164)

.. list-table:: Outline of the three-lane netlist at RTL freeze
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - standard cells at scan-flop area
     - 1,036,831 um2
   * - spare cells (seven clusters)
     - 2,135 um2
   * - macros (six 256x32, five 512x32)
     - 2,566,968 um2
   * - core area
     - 6.324 mm2
   * - core, rounded to rows and sites
     - 2866.72 x 2205.92 um
   * - aspect
     - 1.30
   * - starting utilization, taps included
     - 58.0%

The die adds a margin on every side of 22 sites (10.12 um) in x and 4 rows
(10.88 um) in y, for pin access and the strap ends that form the supply pins.
The die is therefore 2886.96 x 2227.68 um (6,431,223 um2), with the core from
(10.12, 10.88) to (2876.84, 2216.80) um. The die area is a sign-off target.

On every run the floorplan script measures the netlist in the same way and
prints its starting utilization on the fixed core. It stops with an error when
that utilization is over 62%, so that a netlist that has grown since the freeze
is seen before placement rather than as congestion after it. A later RTL
change needs a reason from a report, a review or a failing test.

Placement
---------

::

   north: APB, irq, clk at the centre, pclk, resets, test and scan pins
   +------------------------------------------------------------------+
   |   [ G0 ][ H0 ]             register file          [   M0   ]    |
   |   logic band of lane 0                                           |
   |                                                   [ FIFO hi ]    |
   |   [ G1 ][ H1 ]      [   M1   ]                    [         ]    |
   |   logic band of lane 1                             output     o  |
   |   logic band of lane 2                            [ FIFO lo ]    |
   |   [ G2 ][ H2 ]                                    [   M2   ]    |
   +------------------------------------------------------------------+
   west: hit pins beside each band, lane 0 at the top   east: out pins (o)

G is the gain-and-offset macro, H the hit buffer and M the gain map. Each lane
is a horizontal stripe of a third of the core height (735.3 um), lane 0 at the
north, and its data flows from the hit pins at the west to the output stage at
the east. Each lane's three macros form one row along the top of its stripe,
except for the last lane, whose row lies along the south edge facing north.
Every row turns its port 0 edge to the lane's logic band, so lanes 1 and 2
share one band of 570 um between their rows.

.. list-table:: Stripes in die coordinates (um)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lane
     - Stripe
     - Macro row
     - Logic band
   * - 0
     - 1481.5 to 2216.8
     - 1738.8 to 2155.3
     - 1481.5 to 1738.8
   * - 1
     - 746.2 to 1481.5
     - 1062.6 to 1480.8
     - 746.2 to 1062.6
   * - 2
     - 10.9 to 746.2
     - 71.7 to 489.9
     - 489.9 to 746.2

The gain-and-offset macros and the hit buffers form two columns at the west,
beside the intake. The FIFO macros stack at the east centre with a gap of
150 um between them for the output register, next to the interaction pins.
The gain maps of lanes 0 and 2 take the east column above and below the FIFO
stack. The row of lane 1 meets the FIFO stack, so its gain map is centred
between its hit buffer and the FIFO stack (1270.5 to 1953.6 um), with 180 um
of ground on each side. The gap on the west carries the wires from the register
file at the north to lanes 1 and 2 (configuration writes, read data and the
time window). With the map 60 um from the hit buffer, as first placed, these
wires had only that channel, global routing found its north mouth 134% full,
and the detailed routes detoured to three times their placed length, which
left 39 slew misses at the slow corner. The gap on the east is the ground of
the output stage and the correction unit of lane 1. Every macro's edge that
faces its logic band (the south edge in the rows of lanes 0 and 1 and of the
upper FIFO macro, the north edge in the others) lies on a multiple of 6.9 um,
a line of the global router's gcell grid. With the top edges on the grid
instead, each pin edge split its gcell row, whose horizontal capacity was then
that of the tracks beside the macro, and the last overflow of global routing
lay along those rows (run record "Global route overflow at lane 1's gap").

Global placement keeps each lane's cells inside a region of its stripe. The
regions leave room for the shared units: a channel of 30 um between stripes
and an output zone 250 um wide west of the FIFO stack. A zone 200 um wide at
the north centre for the register file held only the APB bridge, since the
register file's registers go to their loads, and it packed lane 0's steering
unit against its hit buffer, so it was dropped (run record "Global route
overflow at lane 1's gap"). Cells that carry no lane in their names
take the lane of the nearest named cell. The placement script releases the
regions after global placement, so that repair and clock buffers are legalized
next to their nets. Within its stripe, global placement arranges the units.

The regions do not divide the shared band of lanes 1 and 2 at the stripe
boundary. Lane 1's stripe also holds its macro row, and the output zone takes
its east end, so at equal stripes its region had 638,000 um2 of free ground for
311,600 um2 of cells (48.8%), against 1,035,000 um2 for lane 2 (30.2%). Global
placement fills a region to its target density of 0.5 wherever the cells go, so
lane 1 was packed to that density everywhere, the gap west of its gain map
included, with no room left where wires gather. Lane 1's region therefore
reaches 105 um below its stripe, which is the share of the band (1873 um wide
beside the output zone) that evens the two lanes at 37.5% and 37.2% (44.0% and
40.1% once the ranking stages alone are padded as below). The floorplan check allows
lane 1's registers the same 105 um.

The gap west of lane 1's gain map carries the register file's wires to lanes 1
and 2, and its mouths meet the address and control pins at the corners of the
hit buffer and the gain map. A partial placement blockage caps the cells in the
gap at 25% of the area, from 80 um below the macro row to 102.5 um above it and
40 um under each macro beside the gap, so that these wires find free tracks.
Global placement reads the cap, and the placement script removes the blockage
before legalization, because the legalizer takes a partial blockage for a full
one and then rejects the taps beneath it. Each lane's match unit, whose ranking
stage scores the 36 anode-cathode pairs of an event at once and whose commit
loop picks among them in one cycle, is the densest wiring in the lane. Its
cells and the gates of their input cones (438,000 um2 at three lanes) keep one
free site on each side in placement. The ranking stage alone was padded at
first (305,700 um2), and the commit loop joined it once the overflow that was
left lay in the match units of all three lanes. The run record "Global route
overflow at lane 1's gap" gives the figures before and after.

Macro edges and channels
------------------------

Both macros obstruct met1 to met4, so signals route around them in channels.
Their pin sides, which the scripts read from the kit's LEF files, are:

* port 0 on the south and west edges,
* port 1 on the north and east edges, except part of its address
  (``addr1[7:4]`` of the 256x32, ``addr1[8:7]`` of the 512x32), which lies on
  the south edge.

Every macro edge with pins in use, tied-off pins included, faces a channel of
at least 60 um, so no macro lies against the core edge. The macro rows of
lanes 0 and 2 keep 60 um from the north and south core edges, and the west and
east columns 60 um from the west and east core edges. A horizontal channel of
60 um holds 96 met3 tracks along its length, and a vertical one 130 met2 and
96 met4 tracks. That is enough for the widest pin group of one edge (74 pins
in use on the south edge of a 256x32) and the routes that pass it.

The met3 and met4 tracks lie 0.62 um apart, not at the kit's 0.68 and 0.92 um.
Those pitches let vias land side by side on neighbouring tracks, and on met4
also the power grid's via4 to met5, which no signal uses, since signals stop at
met4. A wire of least width (0.30 um) at least spacing from a via's landing
(0.33 um) needs 0.615 um, so a wire passes a via on the next track, and the
detailed router keeps two vias on neighbouring tracks apart, as it does on met1.
The tracks add 10% to met3 and 48% to met4. Global routing had run short on the
vertical gcell edges at the macros' corners and pin edges, where met2 and met4
together carry the wires to the pins, and with these tracks no vertical edge
was left over capacity (run record "Global route overflow at lane 1's gap").

Macros are oriented so that the edge with the most pins in use faces the logic
that uses them. Every gap of 130 um or less between two macros, or between a
macro and the core edge, carries a soft placement blockage (20 in all). The
limit takes in the two channels of 129 um in the east column between each outer
lane's gain map and its FIFO neighbour, whose pin edges both face the channel
and whose east end the core edge closes: logic inside them sent all its wires
through the west mouth, where global routing overflowed. Four
rows along each edge that carries read data stay open for the capture
registers and the buffers that the read-data pins need close by, since their
load limit is 27.6 fF.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Pins
     - Placement
   * - west
     - 102
     - 34 a lane, beside the lane's logic band, lane 0 at the north
   * - east
     - 66
     - In the gap between the FIFO macros, facing the output register
   * - north
     - 124
     - Between the hit buffers and the east column. ``clk`` lies on the
       die's centre line, where the clock trunk starts, and ``pclk`` 20 um
       west of it.


Power grid
==========

Power straps run on met4 (vertical) and met5 (horizontal) over the met1 rails,
and signals use met1 to met4 only. met5 is the top metal, so the chip's grid
cannot cross the block. The supply pins of the block are the ends of its
straps at the die edges that the chip's grid can reach: met5 at the east and
met4 at the north and south. The met5 straps also reach the west edge, but the
digitizer interface abuts it, so nothing is fed there.

The power grid script estimates the supply current from the netlist after the
floorplan and sizes the met5 straps for 60% of the static drop limit of 3%
(54 mV at 1.80 V). The rest is left to met4, the vias and the met1 rails. The
figures below are those of the first three-lane layout.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Load
     - Power
     - Basis
   * - 11 SRAMs
     - 92.8 mW
     - Liberty power of the typical views plus 6 mW each (estimate)
   * - standard cells
     - 373.1 mW
     - Fast-corner power without wires or clock tree, doubled
   * - total
     - 465.9 mW
     - 259 mA at 1.80 V

The met5 straps are fed at their east ends alone and carry the current of a
band one pitch high, drawn along their length, so the drop at the west end is
``I x R / 2``. The pitch of 125.8 um for each net puts three straps of each net
over the supply pins of every SRAM. The width then follows from the densest horizontal band,
the one through a row of SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Layer
     - Width
     - Pitch
     - Estimated drop
   * - met5, horizontal
     - 30.6 um
     - 125.8 um
     - 32.4 mV
   * - met4, vertical
     - 1.2 um, in pairs
     - in the channels, at most 863 um
     - 4.92 mV, 0.6% of the met4 tracks
   * - met1 rails
     - 0.48 um
     - row pitch
     - 11.5 mV, fed at most 1463 um apart

The figures are the power grid script's on the netlist of the reset repair
(whole sign-off 11).

Each met4 strap joins the rails through a stack of vias on every row, and the
stacks take met2 and met3 tracks from the signal routes. On a regular pitch
the straps crossed the logic bands just below the macros' pin edges, where the
horizontal wires to the pins gather, and a third of the overflow that global
routing left lay in the gcells of the strap columns (run record "Global route
overflow at lane 1's gap"). A pair of met4 straps, one of each net 4 um apart,
therefore runs in each channel between two macro columns and along each side
of the core, at x = 40.2, 580.3, 1180.4, 2043.5 and 2846.7 um. The script
finds the channels from the placed macros. These straps run the full height of
the core, so every rail segment between two macros is joined, and the grid
check confirms it.

The pairs at x = 580.3 and 1180.4 um stand in the lanes' logic bands, where
the lanes' data flows west to east past them, and a pair has a stack on every
rail. Each stack's met3 landing takes one or two met3 tracks across the column,
and the horizontal gcell edges along both columns were left over capacity by
global routing. At these two pairs each strap therefore keeps the stack of
every other rail of its net, the two pairs the opposite rails, wherever the rail
also reaches a pair on each side. A rail segment that only this pair feeds, as
in a channel between two macros, keeps all its stacks. Each rail is then fed
from at least four of the five pairs, at most 1463 um apart, and the estimate
for the rails takes that span: 11.5 mV, against 4.01 mV with every stack, and
48.8 mV for the whole grid against the limit of 54 mV. Each SRAM's
met4 supply ring joins the met5 straps that cross it. The strap width is
recomputed with the current on every run, so it changes with the netlist, and
the SRAM share of the current is an estimate.


Clock structure
===============

Budgets
-------

The tree is sized from what it costs the data paths. With 5% on-chip variation
late and early, a path between two registers pays about 10% of the part of the
tree that launch and capture do not share. In a tree of ``L`` ns of insertion
delay whose stripes part at the root, that is up to ``0.1 L``. Skew ``S``
between two registers costs setup on one side and hold on the other, on top of
the 0.3 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Budget at ss
     - Reason
   * - insertion delay ``L``
     - 3.5 ns
     - on-chip variation then costs at most 0.35 ns of the 9.615 ns period, a
       third of what the loop and correction budgets leave
   * - skew ``S`` between any two registers
     - 0.4 ns
     - about 0.15 ns at ff, which hold repair can pad with one delay cell a
       path, and within twice the port window
   * - port registers from their mean arrival
     - 0.3 ns
     - the sign-off window, since the port budgets count from the mean
   * - SRAM clock pin after its capture registers
     - one ``clkbuf_2``
     - 0.10 ns at ff and 0.23 ns at ss (rise, Liberty, 0.1 ns input slew,
       10 fF)

Structure
---------

The flow builds the ``clk`` and ``pclk`` trees itself, level by level from the
registers up (``flow/clock_tree.tcl``), instead of the tree builder's binary
tree, which needed 12 to 16 levels and about 5.5 ns at ss for 20,800 sinks.

1. Each lane's datapath gate drives about 5,100 registers and its
   configuration gate about 150 registers and 64 entry gates. Every clock gate
   is copied for each group of at most 16 of its loads within 120 um, and each
   copy drives one ``clkbuf_16`` beside it, which takes the group. The gate
   cell alone is too weak: one that drove eight to ten registers left their
   clock slew at 0.2 ns at tt, against the 150 ps limit. The copy with its
   buffer takes the place of two levels of buffers, so every register stays
   the same number of levels from the pin. The configuration gate's copies sit
   two levels higher still, over the entry gates.
2. Ungated registers are grouped the same way, at most 16 within 120 um, under
   a ``clkbuf_16`` leaf. The registers of ``pclk``, which hang on its port
   without a gate, are grouped at most 8 within 120 um, by the loop that also
   builds the levels above them. That loop first held them to 8 without a span,
   so that a leaf spanned up to 470 um and left 192 ps of clock slew at tt in
   whole sign-off 7 (run record "Whole sign-off on the final layout").
3. Each SRAM clock pin sits behind a ``clkbuf_2`` of its own, which is a load
   of the leaf level (see below).
4. Above the leaves, groups of at most 8 within 400 um, and then of at most 8,
   are buffered with ``clkbuf_16`` inside each half stripe (lane stripe, west
   or east of the centre), until each half stripe holds one group.
5. The trunk is a buffer for each half stripe, a branch buffer for each lane
   stripe over its two halves, and a root buffer under the ``clk`` pin at the
   north centre. Every register is thus the same number of levels from the
   pin.
6. The tree is balanced at ss, first on placement estimates and again in the
   ECO stage on extracted routes. Working up from the leaves, each child that
   is faster than its slowest sibling by more than a tolerance (0.05 ns on
   estimates, 0.03 ns on extracted routes) takes the size down to
   ``clkbuf_8``, or the delay cell ahead of it (``clkbuf_4`` to
   ``clkdlybuf4s50_1``), that brings it nearest the slowest. Leaves and gates
   keep their size, so that the slew at the register clock pins stays within
   sign-off's 150 ps at tt. The nets above the leaves are held to the SDC's
   1.5 ns limit, since the SDC sets no limit of its own on clock paths.

The copies of a gate share its enable and test enable, so they are the same
function, and the enable net is buffered by timing repair. ``pclk`` is built
the same way.

SRAM read capture
-----------------

An SRAM drives its read data out of the old word shortly after its rising
edge, and the kit's views give no retention time. The capture register's hold
therefore rests on the macro clock arriving after the register's clock. Each
macro clock pin is one ``clkbuf_2`` behind a leaf of the tree, so it is late
against the registers of that level by the cell's delay. The ECO stage adds
0.10 ns of hold margin at the capture registers' clock pins, so that hold
repair pads the paths where the tree's skew takes the offset away, and
``make sram_capture`` fails below 0.10 ns at ss, tt and ff. The offset costs
the read half cycle its delay at ss (see SRAM half-cycle budget).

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

The budgets count from the mean clock arrival at the registers, so a port
register that is early or late against that mean loses the difference. The
port registers therefore sit close to their pins and within the sign-off skew
window.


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
   * - macro clock behind its ``clkbuf_2`` (section Clock structure)
     - 0.23
   * - setup uncertainty
     - 0.30
   * - hold mux (``mux2_1`` at ss)
     - 0.67
   * - capture setup (``sdfxtp_1`` at ss)
     - 0.49
   * - left for the read-data wire and buffer, clock skew and the slow-corner
       growth of the read
     - 2.59

The read may thus take up to about 3.1 ns after the falling edge before the
half cycle fails, if wire and skew take nothing. Since the kit's view gives no
slow-corner figure, this margin is an estimate.

Sign-off does not check that the read data stays valid until the capture
register has sampled it. A check of the project's own (``make sram_capture``)
covers it at each corner, against the 0.10 ns that section Clock structure sets.
The capture register's clock arrival plus its hold time must come before the
macro's clock arrival plus the time for which the macro keeps its data after
that edge. The kit's view gives no such retention time, so the check takes it
as zero.

Address, data and control reach the macros from registers with a full cycle.


Loop budget
===========

The commit loop picks the best-ranked candidate, then removes its row and
column, in one cycle, because each pairing constrains the next. Ranking is
done in earlier stages and stored as a precedence matrix, so the loop holds
only the candidate mask, a second copy of the matrix, a check of 35 inputs for
each pair, the one-hot pick and the retire update.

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
compete with the macro channels for met2 to met4 tracks.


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

The slow-corner paths through the correction unit are not yet recorded in a
run.


IR drop
=======

The block is one level, so it has the whole 3% of each rail. Sign-off feeds
the grid at the strap ends that the chip's grid can reach (``power.sources``):
the east ends of the met5 straps and the north and south ends of the met4
straps. It feeds no strap over its length and no end on the west edge, which
the digitizer interface abuts. The power
includes the 6 mW added to each SRAM. By the estimate in section Power grid,
met5 takes 60% of the limit and the rest of the grid 30%, most of it on the
rails since every other rail stack was taken out at two strap pairs. Whole
sign-off 12 measured 1.27% on ``VPWR`` and 1.24% on ``VGND`` with the feed at
the reachable strap ends and 30.6 um straps (whole sign-off 11, on the layout
of the reset repair, 1.43% and 1.17%); whole sign-off 8 had measured
1.14% and 1.24% with both ends of the 7.7 um straps fed, and the same layout
fed at the reachable ends alone gave 1.45% and 1.57% (run record "Reset
crossings into the APB answer and the maps", section Supply feed points).


One level
=========

The block is built and signed off as one level, not as hardened lanes with a
top:

* 85,010 cells and 11 macros fit one sign-off run.
* The metal-only respin then needs one database, one equivalence proof and one
  layer comparison.
* The IR-drop limit need not be shared out between levels, and no port budgets
  have to be set between lanes and top.
* The FIFO macros and the gain maps share the east column, and lanes 1 and 2
  share one logic band, which lane blocks would fence apart.


Metal-only B1 provisions
========================

B1 adds the charge-sharing pairing and the hit-overflow status by metal alone.
Every layer through li1 must stay identical to A0, so A0 carries what B1
needs:

* The shared flag of each cathode and the adjacency bits ``adj[i][j]`` are
  registered in the match unit's event registers, unused in A0, and must
  survive synthesis (see Open points below).
* The loop stops only on an empty candidate mask or after four pairings. Its
  per-column and per-row picks are the named nets ``col_pick[j]`` and
  ``row_pick[i]``, which synthesis keeps.
* Each lane sends two registered pulses for dropped hits to the register file,
  ``drop_strip`` for anode and cathode hits over six and ``drop_other`` for
  the rest. Both are counted in A0, and the B1 status is set from
  ``drop_strip`` only, so B1 needs no long new wire.
* The bit positions of the hit-overflow status and its mask are reserved in
  ``IRQ_STATUS`` and ``IRQ_MASK``, which have live bits in A0, so their address
  decode exists. The interrupt output, its mask register and a live source
  (the reserved-side hit) exist in A0.
* Spare clusters are placed after global placement, seven in all, with their
  inputs tied. Each lane has one at the centre of its ranking stage (8 MUX2 of
  size 2, 8 NAND2, 4 AOI21, 4 NOR2, 4 inverters) and one at the centre of its
  commit loop (4 reset scan flops, 8 MUX2 of size 4, 4 MUX2, 8 AOI21, 6 NAND2,
  6 NOR2, 4 inverters, 4 OAI21, 2 AND2, 2 OR2). The status cluster (4 reset scan
  flops, 6 NAND2, 6 NOR2, 6 inverters, 6 MUX2, 4 AOI21, 4 OAI21, 2 AND2, 4 OR2)
  stands at read-data bit 8 of the register file, since B1's status read must
  pass through it within one cycle. Every cluster also holds 4 antenna diodes.
  Spare flops are clocked from their local leaf and stitched into a chain in A0
  with D tied, so B1 changes neither the clock tree nor the chain order. Spare
  cells count toward the utilization.
* Nothing in A0 reads the loop's shared flags, so placement would leave them
  near the ranking stage that loads them, up to 1.1 mm from the loop cluster.
  Placement therefore moves each flag and the cell that holds its value beside
  the loop cluster before legalization.
* B1 wires that break an antenna rule are mended with the spare diodes or by a
  move to a higher metal, never with new cells.

Pairing change
--------------

The pairing change adopted for B1 lets a shared cathode pair only with the
anode hits of its adjacent pair, at most twice:

1. At scoring, the validity of pair (i, j) is gated with
   ``!shared[j] | adj[i][j]``, so a shared cathode keeps only its adjacent
   rows.
2. ``col_retire[j] = col_pick[j] & !shared[j]`` replaces ``col_pick[j]`` in the
   retire gates of column j, so the first pairing of a shared cathode retires
   its row but not its column.
3. The loop's copy of the shared flag is cleared at the column's first
   pairing, so the column retires at its second.

The change adds no flop.

Gate counts
-----------

The specification's bound of 30 gates for each change is read for each copy
of the changed logic, so for the pairing change it applies per lane.

.. list-table::
   :header-rows: 1
   :widths: 24 26 10 20 20

   * - Change
     - Estimate per copy
     - Copies
     - Estimate in total
     - Measured
   * - charge-sharing pairing
     - 18 to 30 gates, no new flop
     - 3, one a lane
     - 54 to 90 gates
     - 24 gates a lane, 72 in all (whole sign-off 11 of B1)
   * - hit-overflow status
     - 10 gates, 2 flops
     - one
     - 10 gates, 2 flops
     - 12 gates, 2 flops (whole sign-off 11 of B1)

A lane's spare cluster holds 32 logic gates and 4 flops, so the pairing change
fits it only if its gate types match the cluster's mix. The measured counts
come from the B1 trial, in which the B1 patch to the RTL is synthesized and its
cells counted before RTL freeze, and from a trial ECO on the first routed A0
database. Each change is then a script on the routed A0 database, proved
equivalent to the changed RTL and signed off at the same targets. A comparison
of the merged polygons of every layer through li1 must show zero differences.

Open points
-----------

* Synthesis removes registers that nothing reads. The loop's adjacency
  registers survive only through an explicit keep in the synthesis script, and
  the shared-flag registers, which all three steps of the pairing change read,
  are removed from the current netlists. Keeping every register that B1 reads
  is open.
* The loop's last-of-event flag looks for a candidate left outside the picked
  column. Under the pairing change a shared column stays open after its first
  pairing, so the flag has to use ``col_retire[j]`` in place of
  ``col_pick[j]``. This is not yet in the gate estimate.
