=================================
czt_recon interface specification
=================================

``czt_recon`` is the event reconstructor of a gamma-camera module. It takes
the strip hits of three CZT crystals, one crystal per lane, and delivers
paired, depth-corrected gamma interactions on one output stream. Each lane
calibrates its hits, adds back charge shared between neighbouring strips,
pairs anode hits with cathode hits and corrects the energy of every pairing for
strip-pair gain and depth. You configure the block, load its maps and read its
status over APB.

The parameter ``LANES`` sets the number of lanes. It accepts 2 to 4, and the
block is built with 3. This specification covers both steppings, which behave
alike except where section B1 stepping says otherwise.


Ports
=====

Every port is a scalar or a packed vector. Lane L of a bus with W bits for each
lane occupies slice ``[L*W +: W]``. The timing budgets at the ports are given
in the plan, section Port budgets.

Each clock may run at any frequency up to its rated one (``clk`` 104 MHz,
``pclk`` 50 MHz), and the two clocks at any ratio and phase. The timing is
signed off at the rated frequencies, and the access lengths in section
Registers are given at those rates.

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - Core clock, up to 104 MHz (9.615 ns)
   * - ``rst_n``
     - in
     - 1
     -
     - north
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, up to 50 MHz (20 ns), asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - north
     - APB reset, active low, asserted asynchronously
   * - ``hit_valid``
     - in
     - LANES
     - ``clk``
     - west
     - A hit is offered on the lane
   * - ``hit_ready``
     - out
     - LANES
     - ``clk``
     - west
     - The lane accepts a hit (registered)
   * - ``hit_data``
     - in
     - 32 x LANES
     - ``clk``
     - west
     - Hit word of each lane
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - An interaction is offered (registered)
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east
     - The receiver accepts the interaction
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - east
     - Interaction word (registered)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - north
     - Byte address, bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - Read data (registered)
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - north
     - Ends the access (registered)
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - Error response (registered)
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - north
     - Interrupt, active high, level (registered)
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - 1 in scan shift, test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     -
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - north
     - Scan chain outputs

The hit ports of lane 0 lie at the north end of the west edge and those of the
last lane at the south end. The interaction ports lie at the centre of the east
edge. Every output marked registered comes straight from a flip-flop of its
clock domain, with no logic after it.


Hit stream
==========

Each lane has its own hit stream. A hit is transferred at a rising edge of
``clk`` at which ``hit_valid[L]`` and ``hit_ready[L]`` are both high.
``hit_ready`` does not depend on ``hit_valid`` in the same cycle, and it can
fall in any cycle (when the lane's hit buffer fills, when the lane drains and
during reset). The lane does not require ``hit_valid`` to stay high until the
hit is accepted.

.. list-table:: Hit word
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [31]
     - end of event
     - 1 on the last hit of an event
   * - [30:29]
     - side
     - 0 anode, 1 cathode, 2 steering electrode, 3 reserved
   * - [28:24]
     - strip
     - Strip number 0 to 31. For a steering hit the channel is strip[2:0],
       and strip[4:3] does not select the channel.
   * - [23:12]
     - energy
     - Raw ADC value, unsigned
   * - [11:0]
     - timestamp
     - Time of the hit, wrapping modulo 4096

An event is the sequence of hits of one lane up to and including a hit whose
end-of-event bit is 1. The intake applies these rules to every event:

* It keeps the first six anode hits, the first six cathode hits and the first
  eight steering hits, in arrival order. Further hits of those sides are
  dropped.
* A hit with the reserved side is always dropped.
* Every end-of-event bit closes the open event, whether its hit is kept or
  dropped. An event can close with no kept hit. It then gives no interaction.
* Each accepted end-of-event bit adds one to the lane's ``EVENTS`` register.
* A dropped anode or cathode hit adds one to the strip-side count of the lane's
  ``DROPS`` register. A dropped steering hit or a reserved-side hit adds one to
  its other count.
* A reserved-side hit also sets the lane's bit in ``IRQ_STATUS``.


Calibration
===========

Every kept hit is calibrated as it enters the lane. The lane looks up word
``{side, strip}`` of its gain-and-offset map (``GAIN_L``). The index has 7
significant bits, so words 128 to 255 are storage only. A steering hit uses
its whole strip field for this lookup. The word holds an unsigned gain in Q2.14
in bits [15:0] (0x4000 is 1.0) and a signed 16-bit offset in bits [31:16]. The
calibrated energy is::

   cal = clamp(((raw * gain) >> 14) + offset, 0, 4095)

The arithmetic is exact integer arithmetic, and ``>>`` rounds down. Side, strip
and timestamp pass unchanged.


Add-back
========

When an event has closed, the steering unit adds back charge shared between
strips, in this order:

1. For each steering channel k (0 to 7), S[k] is the sum of the calibrated
   energies of the event's kept steering hits on channel k, saturated at 4095.
2. Each anode hit on strip s gets ``A1 = min(4095, cal + (S[s >> 2] >> 2))``.
   Each cathode hit keeps ``C1 = cal``.
3. For each hit h, N(h) is the sum of the step-2 energies of every other kept
   hit of the same side whose strip is strip(h) - 1 or strip(h) + 1. Strips do
   not wrap, so strips 31 and 0 are not neighbours. Several hits on one strip
   all count. N(h) is not saturated. The final energy is
   ``E(h) = min(4095, step2(h) + (N(h) >> 3))``, computed from the step-2
   energies of the other hits, never from their final energies.
4. A cathode hit c is flagged as shared when the event holds two kept anode
   hits i and k with strip(k) = strip(i) + 1 and
   ``|E(c) - (E(i) + E(k))| <= SHARE_WINDOW``. The adjacency bit
   ``adj[i][c]`` is set for both anode hits of every such pair.

Every hit survives add-back with its own strip and timestamp, and no hit is
merged or removed. In A0 the shared flags and adjacency bits change no output,
so ``SHARE_WINDOW`` has no visible effect before B1.


Pairing
=======

The anode hits ``a_0`` to ``a_5`` of an event (rows) and its cathode hits
``c_0`` to ``c_5`` (columns) are numbered in arrival order. Pair
``p = i * 6 + j`` joins anode ``a_i`` and cathode ``c_j``, and exists when
both hits exist.

* Its score is ``|E(a_i) - E(c_j)|``.
* It is valid when it exists and its hits lie within the time window. With
  ``d = (t(a_i) - t(c_j)) mod 4096``, the pair is valid when
  ``d <= TIME_WINDOW`` or ``4096 - d <= TIME_WINDOW``.
* Pair p ranks before pair q when its score is lower, or when the scores are
  equal and p < q.

The commit loop starts with every valid pair as a candidate. In each cycle in
which it has a candidate and an output credit, it commits the best-ranked
candidate and removes every candidate in that pair's row and column. The loop
ends when no candidate is left or after the fourth pairing, so an event gives
at most four interactions. The last pairing of an event is marked as the last
of its event. An event with no valid pair gives no interaction. An event
without a kept anode hit or without a kept cathode hit is discarded after the
intake, so it gives no interaction either, but it still counts in
``EVENTS_L``.

Because a committed pair removes its row and column, the pairings of an event
follow rank order.


Correction
==========

Each pairing (anode strip x, cathode strip y, energies E(a) and E(c)) is
corrected as follows:

1. The strip-pair gain G is read from word ``w = x * 16 + (y >> 1)`` of the
   lane's gain map (``PAIRMAP_L``). Bits [15:0] hold G for an even y and bits
   [31:16] for an odd y. G is unsigned Q2.14.
2. The depth is 63 when E(a) is 0, else ``min(63, floor(64 * E(c) / E(a)))``.
   A cathode energy equal to or above the anode energy therefore gives 63.
3. D is entry ``depth`` of the lane's depth table (``DEPTH_L``), unsigned
   Q2.14.
4. The corrected energy is ``(((E(a) * G) >> 14) * D) >> 14``. It always fits
   16 bits, so it is never saturated.


Interaction stream
==================

An interaction is transferred at a rising edge of ``clk`` at which
``out_valid`` and ``out_ready`` are both high. Once ``out_valid`` is high, it
stays high and ``out_data`` stays unchanged until the word is accepted.

.. list-table:: Interaction word
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - lane
     - Lane that produced the interaction
   * - [61]
     - last
     - 1 on the last interaction of its event
   * - [60]
     - reserved
     - 0
   * - [59:55]
     - x
     - Anode strip
   * - [54:50]
     - y
     - Cathode strip
   * - [49:44]
     - depth
     - Depth index 0 to 63
   * - [43:28]
     - energy
     - Corrected energy
   * - [27:16]
     - time
     - Anode timestamp
   * - [15:12]
     - reserved
     - 0
   * - [11:0]
     - cathode energy
     - E(c) of the cathode hit after add-back

The interactions of one lane leave in commit order, and so in event order. The
order between lanes is free. The last bit marks the boundary between the events
of a lane.

With every lane fed back-to-back events of 16 hits (six anode, six cathode and
four steering hits, giving four pairings) and ``out_ready`` held high, every
lane closes one event in at most 16 cycles on average. An event closes when its
last interaction leaves at ``out_data``, or when its loop ends with no pairing.
At three lanes this is 19.5 million events a second and 12 interactions in
every 16 cycles.

With one lane active, ``out_ready`` high and the block otherwise empty, the
first interaction of an event whose end-of-event hit is kept is valid at
``out_data`` exactly 47 cycles after the cycle in which that hit was accepted
(``out_valid`` rises at the 46th rising edge of ``clk`` after the edge that
accepts the hit, so with ``out_ready`` high the word is taken at the 47th).
The further interactions of the event follow in consecutive cycles. The plan,
section Pipeline and throughput, gives the schedule.


Backpressure and credits
========================

No hit and no interaction is ever lost because of backpressure. When
``out_ready`` is low, the block stores interactions in a FIFO of 512 words.
Each lane holds 8 output credits and a staging buffer of 8 words ahead of the
merge. The loop takes a credit when it commits a pairing, and the credit
returns when the merge moves that word out of the staging buffer. A lane
without a credit stops committing. Its match unit, steering unit and hit
buffer then fill in turn, and ``hit_ready`` falls. When ``out_ready`` rises,
the stream resumes in order.

The merge serves the lanes round robin, one word a cycle.


Lane enable, drain and idle
===========================

A lane runs while its bit in ``CTRL`` is 1. Clearing the bit is a drain
request. The lane accepts the rest of the open event up to its end-of-event
bit, then holds ``hit_ready`` low. It finishes every event that it has
accepted, so every hit accepted while ``hit_ready`` was high belongs to an
event that is processed completely. Once the enable bit is 0 and the lane's
pipeline and staging buffer are empty, the lane's bit in ``STATUS`` reads 1
(idle). Idle does not wait for the lane's words that are already in the shared
FIFO or the output buffer.

``hit_ready`` follows the enable bit one ``clk`` cycle late. A hit offered in
the first cycle after the bit clears can therefore still be accepted. If no
event is open, that hit opens one, and the lane accepts the rest of it up to
its end-of-event bit before it drains.

A lane that is disabled and idle holds ``hit_ready`` low. Setting the enable
bit again while the lane drains makes it run again, and idle may then never
have read 1 in between.

You can access a lane's maps and depth table only while the lane is idle.


Registers
=========

Every register is 32 bits wide. ``apb_paddr[1:0]`` is ignored. Bits that the
table does not name read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 20 14 12 16 38

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x435A5400 + LANES
     - Identification, with the lane count in the low bits
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [LANES-1:0] lane enable
   * - 0x008
     - ``STATUS``
     - RO
     - every idle bit 1
     - [LANES-1:0] lane idle
   * - 0x00C
     - ``WINDOW``
     - RW
     - 0x00400010
     - [11:0] ``TIME_WINDOW``, [27:16] ``SHARE_WINDOW``
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [LANES-1:0] reserved-side hit seen on lane L (sticky), [8] hit overflow
       (B1, reads 0 in A0)
   * - 0x014
     - ``IRQ_MASK``
     - RW
     - 0
     - [LANES-1:0] enables of the lane bits, [8] hit-overflow enable (B1,
       reads 0 and ignores writes in A0)
   * - 0x020 + 4L
     - ``DROPS_L``
     - RO, a write clears
     - 0
     - [15:0] strip-side drops, [31:16] other drops, each saturating at 0xFFFF
   * - 0x030 + 4L
     - ``EVENTS_L``
     - RO
     - 0
     - [31:0] events closed by the lane's intake, wrapping
   * - 0x4000 + 0x1000L + 4w
     - ``GAIN_L[w]``
     - RW, idle only
     - kept
     - w = 0 to 255, gain-and-offset word (section Calibration)
   * - 0x4400 + 0x1000L + 4d
     - ``DEPTH_L[d]``
     - RW, idle only
     - 0x00004000
     - d = 0 to 63, [15:0] D, [31:16] read 0
   * - 0x4800 + 0x1000L + 4w
     - ``PAIRMAP_L[w]``
     - RW, idle only
     - kept
     - w = 0 to 511, strip-pair gain word (section Correction)

``ID`` reads 0x435A5403 at three lanes. A write of any value to ``DROPS_L``
clears both of its counts. Writes to ``ID``, ``STATUS`` and ``EVENTS_L`` are
ignored without an error. A write of 1 to a bit of ``IRQ_STATUS`` clears it,
and a write of 0 leaves it unchanged.

Each access takes wait states, whose number is free. At the rated clocks every
access completes within 20 ``pclk`` cycles of its access phase. The bridge answers with
``apb_pready`` high for exactly one ``pclk`` cycle, with ``apb_prdata`` and
``apb_pslverr`` valid in that cycle. ``apb_pready`` is low except in the cycle
that ends an access. A register write takes effect in ``clk`` before
``apb_pready`` rises. A hit's effect on ``EVENTS_L``, ``DROPS_L`` and
``IRQ_STATUS`` is in place at the second rising edge of ``clk`` after the edge
that accepts it. The access times depend on the phase
between the clocks. Typical figures, from the setup phase to the cycle with
``apb_pready`` high, are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Typical length in ``pclk`` cycles
   * - register
     - 7 to 8 (5 to 6 access cycles with ``apb_pready`` low)
   * - map or depth table
     - 9 to 10
   * - any access while the core is in reset
     - 3, with ``apb_pslverr`` high and read data 0


Error responses
---------------

These accesses end with ``apb_pslverr`` high and read data 0, and change
nothing:

* an address that the map does not name, including the registers and windows
  of lanes at or above ``LANES``, offsets 0x4500 to 0x47FF of a lane window
  and every address from 0x4000 + 0x1000 * LANES upwards (at three lanes
  ``DROPS_3`` at 0x02C, ``EVENTS_3`` at 0x03C and the lane window from 0x7000
  on),
* an access to a map or depth table of a lane that is not idle,
* any access while the core is in reset (section Resets).


Outcomes at shared resources
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A sticky status bit is set in the cycle of its write-1-to-clear
     - The bit stays set (set wins over clear)
   * - A count is incremented in the cycle of the write that clears ``DROPS_L``
     - The incremented count reads 1 afterwards, and the other count reads 0
   * - A read of a counter in the cycle of an increment
     - Returns the value before or after the increment, which one is free
   * - A map or depth-table access while the lane runs or drains
     - Error response, nothing changes
   * - A write to ``WINDOW`` while an event is in the lane
     - Each event samples ``SHARE_WINDOW`` once, when the steering unit has
       collected its end-of-event word and takes the event in for add-back,
       and ``TIME_WINDOW`` once, when the match unit takes the event. A write
       in mid-event therefore applies from a later event, and which event is
       the first to use it is free. Each field is taken whole, but an event
       near the write can use the old ``SHARE_WINDOW`` with the new
       ``TIME_WINDOW``. To change both at one event boundary, write
       ``WINDOW`` while the lane is idle.
   * - ``CTRL`` enable set again while the lane drains
     - The lane runs again (section Lane enable, drain and idle)


Interrupt
=========

``irq`` is the OR of ``IRQ_STATUS & IRQ_MASK``. It is formed in ``clk``,
synchronized into ``pclk`` and driven from a ``pclk`` register. ``irq``
follows a change of ``IRQ_STATUS`` or ``IRQ_MASK`` within one ``clk`` cycle and
three ``pclk`` cycles. You clear the cause by
writing 1 to its bit in ``IRQ_STATUS``. In A0 the only sources are the
reserved-side hits of each lane.


Resets
======

Each clock domain has its own asynchronous active-low reset. ``rst_n`` resets
the core (``clk``), and ``presetn`` resets the APB bridge (``pclk``) only.
Each is asserted at once and released through a two-flop synchronizer in its
own domain. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n``
     - Every lane is disabled and idle. ``hit_ready`` and ``out_valid`` are
       low from the assertion on. Every interaction and hit inside the block is
       discarded, and the first hit accepted after the reset starts a new
       event. ``CTRL``, ``IRQ_STATUS``, ``IRQ_MASK``, ``DROPS_L`` and
       ``EVENTS_L`` are 0, ``WINDOW`` is 0x00400010, and every depth-table
       entry is 0x4000. The gain-and-offset maps and the gain maps in SRAM
       keep their contents, except that a map word whose write is in progress
       when ``rst_n`` is asserted is undefined. ``irq`` falls within the
       minimum ``rst_n`` length.
   * - ``presetn``
     - Only the APB bridge is reset. ``apb_pready``, ``apb_pslverr``,
       ``apb_prdata`` and ``irq`` are low. The lanes, registers, maps and
       streams are unaffected. An access that has reached the core when
       ``presetn`` is asserted completes there, and one that has not is lost.
       Which of the two happens is free, but an access is never applied in
       part or to another address.

The minimum lengths, with both clocks running, are:

* ``rst_n`` low for at least 200 ns and at least 10 ``pclk`` cycles,
* ``presetn`` low for at least 400 ns, at least 20 ``pclk`` cycles and at
  least 20 ``clk`` cycles.

At the rated clocks the lengths in ns cover the cycle counts; at lower rates
the cycle counts can be the longer.

While the core is in reset, every APB access ends with ``apb_pslverr`` high
and read data 0. The bridge sees the core's reset state through a two-flop
synchronizer in ``pclk``, so it sees the assertion of ``rst_n`` some ``pclk``
cycles late. An access that is open when ``rst_n`` is asserted gets
``apb_pready`` within four ``pclk`` cycles of the assertion, either with its
whole answer or refused. From the fourth rising edge of ``pclk`` after the
assertion on, while the core is in reset, every access is refused at the first
rising edge of ``pclk`` in its access phase (3 ``pclk`` cycles from its setup
phase, as in section Registers). After the release, an access whose access
phase is sampled within two ``clk`` cycles and two ``pclk`` cycles after
``rst_n`` rises can still end this way. At the rated clocks that is one of the
first three rising edges of ``pclk``, so at most one access after the reset is
refused.

The bridge starts an access on its access phase (``apb_psel`` and
``apb_penable`` both high). An access in the first cycle after ``presetn``
rises is therefore answered.

A reset of one domain alone leaves the other domain working, and the next
access after it completes.


Test modes
==========

Two modes are signed off:

* ``func``, with ``test_mode`` and ``scan_en`` at 0. ``scan_in`` is ignored,
  and ``scan_out`` carries no information.
* ``shift``, with ``test_mode`` and ``scan_en`` at 1 and every clock at 25 MHz
  (40 ns). The 16 chains shift from ``scan_in`` to ``scan_out``.

While ``test_mode`` is 1 the reset synchronizers pass ``rst_n`` and
``presetn`` straight through. Capture (``test_mode`` 1, ``scan_en`` 0) is not a
signed-off mode, so its timing is not guaranteed.

Both resets must be asserted before ``test_mode`` falls. This keeps any state
loaded by scan from starting an access when the block returns to ``func``.


B1 stepping
===========

B1 is a metal-only change of A0 with two differences.

Charge-sharing pairing
   A cathode hit ``c_j`` flagged as shared pairs only with the anode hits of
   its adjacent pair, that is the rows i with ``adj[i][j]`` = 1, and at most
   twice. Pair (i, j) of a shared cathode is valid only when ``adj[i][j]`` is
   1 and the time window holds. When the loop commits the first pairing of a
   shared cathode, row i is removed as usual but column j is not, and ``c_j``
   is no longer treated as shared. Its second pairing removes the column. If
   no adjacent row is left a candidate, the cathode pairs only once. Each
   pairing counts toward the limit of four and gives its own interaction, with
   the same cathode energy and the arithmetic of section Correction. A cathode
   that is not shared pairs as in A0. ``SHARE_WINDOW`` sets which cathodes are
   shared.

Hit-overflow status
   ``IRQ_STATUS[8]`` is set when a lane drops an anode or cathode hit because
   its event already holds six hits of that side. Dropped steering hits and
   reserved-side hits do not set it. It is sticky, cleared by a write of 1,
   and set wins over clear. ``IRQ_MASK[8]`` enables it onto ``irq``. Both bits
   are read and written as described in section Registers.

Everything else, including the register addresses, the reset values and
``ID``, is the same in both steppings.
