=============
Design review
=============

The plan was reviewed against the requirements before design work started.
Rows DR-01 to DR-28 come from that review, rows SR-1 to SR-6 from the
second review of the changed plan, and rows CR-1 to CR-9 from a third review of
the changed clock tree, SRAM read capture and power grid. Each row gives the failing case, its
severity, the fix now in the plan and the interface specification (or the
reason for none), and the bench run or flow run that covers it. Bench runs are
named by their ``+test=`` and ``+case=`` arguments, and a run that does not
exist yet is marked as not yet run.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - An idle lane's clock gate is off, so a write to its gain map gives the
       macro no clock edge and a readback never completes.
     - serious
     - The maps, their configuration path and the depth table sit behind a
       second gate, open while the lane runs or a configuration access to it
       is open.
     - ``+test=registers +case=ties``, then ``+test=workload +case=workload``
   * - DR-02
     - Clearing enable[2] while ``hit_ready[2]`` is high and a word waits
       freezes both handshakes, and the half event later resumes with new
       maps.
     - serious
     - Disable is a drain request. The lane finishes the open event, holds
       ``hit_ready`` low, drains and shows idle. Map access is allowed only
       when idle, otherwise PSLVERR.
     - ``+test=disable +case=heavy``
   * - DR-03
     - Four lanes of 12-hit events at full rate ask for 1.33 words a cycle,
       and ``out_ready`` low for over 512 cycles overflows the FIFO.
     - serious
     - Output credits for each lane. The loop commits only with a credit, the
       correction unit never stalls, and ``hit_ready`` follows the hit
       buffer's fill level.
     - ``+test=full_rate +case=heavy``
   * - DR-04
     - With ``out_ready`` at 1, 1, 0, 1 the FIFO read of the next word is lost
       or doubled, because one output register cannot hold it.
     - serious
     - A two-entry output buffer, with FIFO reads issued ahead and captured at
       the next edge.
     - ``+test=random +case=random``
   * - DR-05
     - Port 1 reads the address that port 0 writes at the same edge, and the
       read data is undefined.
     - serious
     - Port 1 reads a word only at an edge after the one that wrote it.
     - Assertion in every SRAM wrapper, live in every bench run
   * - DR-06
     - Pairs (a0, c0) and (a0, c1) with equal scores both win in one cycle,
       and anode a0 is paired twice.
     - serious
     - Equal scores rank by pair index, and the candidate mask includes the
       time-window validity (modulo 4096).
     - ``+test=directed +case=ties``, ``+test=random +case=random``
   * - DR-07
     - A dropped seventh anode hit carries the end of event, so two events are
       paired as one, and a lost end of event fills the hit buffer.
     - serious
     - At most 6 anode, 6 cathode and 8 steering hits are kept, and every
       end-of-event bit closes its event.
     - ``+test=directed +case=limits``
   * - DR-08
     - A 0.3 ns ``rst_n`` pulse completes a write that never ran, and a
       ``presetn`` that clears the holding registers runs an access nobody
       issued.
     - serious
     - Four-phase handshake whose holding registers have no reset. An old
       acknowledge never completes a new access.
     - ``+test=reset_apb +case=random``, ``+test=reset_both +case=random``
   * - DR-09
     - A read while ``rst_n`` is low never gets ``apb_pready``, and a setup
       phase during the bridge's reset release is never answered.
     - serious
     - The core's reset state is synchronized into ``pclk``, and every access
       during it ends with PSLVERR and read data 0, at the first edge of its
       access phase once the bridge has seen the reset. The bridge starts on
       the access phase.
     - ``+test=registers +case=ties`` (accesses during ``rst_n``),
       ``+test=reset_apb +case=random``, ``+test=reset_both +case=random``
   * - DR-10
     - The port 1 address pins on the south edge strand either the lookup pins
       or the tied-off pins of a macro placed flush in a core corner.
     - serious
     - Pin sides come from the LEF. Every macro edge with pins, tie-offs
       included, faces a channel of at least 60 um.
     - Floorplan check (``make layout_check``) in CI. On the final layout,
       global routing's tightest area is 112% at the south-west corner of
       lane 1's gain map (layout of 9b103ce, run record "Whole sign-off on
       the final layout")
   * - DR-11
     - The pairing change needs 12 new cells a lane, 48 at four lanes, against
       30 gates a change.
     - serious
     - The bound is read for each copy of the changed logic. The adopted
       change is estimated at 18 to 30 gates and no new flop a lane.
     - B1 trial on the synthesized netlist: 24 gates a lane (12 MUX2,
       6 AOI21, 6 NAND2) and no flop, proved equal to the patched RTL
       (B1 metal-only changes, section Gate counts)
   * - DR-12
     - One added ``and2b_1`` costs 0.36 to 0.53 ns at ss, and a metal-only
       change can neither resize nor buffer.
     - serious
     - The A0 retire path keeps at least 0.7 ns of setup slack.
     - Retire path (the loop's candidate registers) at the slow corner on
       the final layout of 9b103ce: +1.636 ns in A0, +0.209 ns in B1 at
       worst (lane 2), in the flow's timer (run record "B1 routed trials")
   * - DR-13
     - A loop that stops on a fixed count ends before a shared cathode's
       second pairing, and a B1 status fed from the lanes needs a 3 mm new
       wire.
     - serious
     - The loop stops only on an empty mask or four pairings, pick nets and
       flags are kept, drop pulses reach the register file, reserved bits sit
       in live registers, and spare clusters hold diodes and chained flops.
     - Three routed B1 trials from spare cells alone (run record "B1 routed
       trials"). The first, on the placement of a1c94f1, missed setup by
       6.63 ns, since the shared flags lay up to 1.1 mm from their spare
       cells. With the flags and read-data bit 8 placed beside their
       clusters (9b103ce), B1 meets setup with +0.021 ns and hold with
       +0.094 ns in the flow's timer, with no router or antenna fault, and
       is proved equal to the patched RTL. B1 has no sign-off run yet
   * - DR-14
     - The last scan load leaves the bridge's request high, and when
       ``test_mode`` falls the core runs an access on a scan-loaded address.
     - serious
     - Both resets are asserted before ``test_mode`` falls.
     - ``make scan_sim`` on the final netlist: a pattern through all 16
       chains, then both resets asserted while ``test_mode`` is high
   * - DR-15
     - The cell ceiling of 180,000 with the size ratio of 1.5 admits 270,000
       synthesized cells.
     - minor
     - Not changed. The ceiling is twice the planned size because synthesis
       settings alone move the count by half, and the lane-count rule holds
       the size.
     - Run record "First synthesis at two, three and four lanes" (85,010
       cells at three lanes)
   * - DR-16
     - Above about 102,000 cells at four lanes, three lanes come nearest the
       planned size, and no floorplan exists for three.
     - minor
     - Three lanes are chosen (57,132, 85,010 and 113,585 cells at two, three
       and four lanes), with 11 macros. The floorplan scripts take their
       stripes from the netlist and lay out three. Absent lane windows answer
       PSLVERR.
     - Run record "First synthesis at two, three and four lanes", and
       ``+test=registers +case=ties`` for the absent lane
   * - DR-17
     - The unit estimates summed to 87,000 and 46,000 cells against totals
       of 90,000 and 48,000.
     - minor
     - The plan now gives the synthesized count of each unit. A lane came to
       about 28,200 cells against the 21,000 estimated.
     - Run record "First synthesis at two, three and four lanes"
   * - DR-18
     - The kit's SRAM views are typical-only abstract models, so every timing
       figure through a macro may be optimistic.
     - minor
     - None possible, since the macros and their views are fixed. Such figures
       are marked as estimates, and every read is captured with only a mux in
       front.
     - None
   * - DR-19
     - At the rated load the output runs at 100%, so a steering unit that
       loses one cycle an event gives 17 cycles an event.
     - minor
     - Intake and steering take back-to-back events, and the merge, FIFO and
       output buffer move a word every cycle. The steering unit hands every
       event on at a fixed age of 14 cycles, since an age that followed the
       event lost 3 output cycles in 960 at four lanes.
     - ``+test=workload +case=workload``, ``FIGURE cycles_per_event`` 16.000
   * - DR-20
     - Two events of two interactions back to back cannot be told from one
       event of four.
     - minor
     - The interaction word carries the lane and a last-of-event bit, and its
       time field is the anode timestamp.
     - Field checks of every word in every bench run
   * - DR-21
     - A gain above 1.0 on a 4,000-count hit overflows the 12-bit energy
       field of the hit buffer word.
     - minor
     - The calibrated energy is clamped to 0 to 4095 before the hit buffer.
     - ``+test=random +case=random`` (gains above 1.0 on full-scale hits)
   * - DR-22
     - A gain-map read, a divide, a table lookup and two multiplies must fit
       six cycles at ss, and a one-cycle multiply has under 1 ns of slack.
     - minor
     - The plan gives a cycle-by-cycle schedule with both multiplies over two
       cycles. The correction unit takes exactly six cycles with no whole spare
       cycle, and the spare cycle of the budget lies in the output stage.
     - The correction unit's six-cycle assertion in every bench run.
       Slow-corner worst path of the correction unit on the final route:
       0.60 ns of slack (run record "Final routed database").
   * - DR-23
     - A status set in the cycle of its clear, a window write in mid-event,
       strips 31 and 0, and an anode energy of 0 have no stated outcome.
     - minor
     - The interface specification states each outcome (set wins, the window
       is sampled per event, strips do not wrap, depth clamps to 63).
     - ``+test=irq,drops_clear`` (set against clear, and both counts against
       their clearing write), ``+test=window_write +case=window_write``
       (window writes in traffic), ``+test=directed +case=addback`` (strips
       31 and 0), ``+test=directed +case=depth``. A clear that wins over an
       increment in its cycle looks at the ports like a write that lands a
       cycle later, which the specification leaves free, so no run catches it
   * - DR-24
     - The effect and minimum length of each reset are not stated.
     - minor
     - The interface specification gives both, including what ``rst_n`` does
       to the maps, the depth table, the enables and ``out_valid``.
     - ``+test=reset_core +case=random``, ``+test=reset_apb +case=random``,
       ``+test=reset_both +case=random``, and ``make reset_random`` (each
       reset at its minimum length, alone and together, from a random start)
   * - DR-25
     - A flow SDC that holds ``scan_en`` at 0 leaves the shift paths without
       hold repair, and capture has no mode.
     - minor
     - The flow leaves ``scan_en`` free, and capture is stated not to be a
       signed-off mode.
     - Hold in ``shift`` at the fast corner in the whole sign-off of
       883e49c: +0.092 ns, on ``scan_in[15]`` into chain 15 (run record
       "Whole sign-off on the final layout")
   * - DR-26
     - A design that takes 14 cycles from a commit to its interaction passes
       every check, and the commit is not visible at the ports.
     - minor
     - The plan gives the schedule from the end of an event, exactly 47
       cycles, of which 9 lie between a commit and ``out_data``. The bench
       measures it at the ports, and two RTL assertions check the commit to
       output part.
     - ``+test=latency +case=random`` (47 cycles), the correction unit's
       six-cycle assertion and the output stage's three-cycle assertion
   * - DR-27
     - Fed over every top strap, the grid shows under 1% drop, but the chip's
       grid can reach the block only at its edges.
     - minor
     - The supply pins are the strap ends at the edges, named as the feed
       points, and the straps are sized with 6 mW added to each SRAM.
     - Sign-off's drop on the final route, fed at the strap ends: 0.34%
       (6.0 mV) against 3% (run record "Final routed database")
   * - DR-28
     - 9 ns in and 9 ns out of a 20 ns period leave about 1.7 ns from
       ``apb_paddr`` to ``apb_pslverr``.
     - minor
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from ``pclk``
       registers.
     - APB port paths in the whole sign-off of 883e49c: the worst setup
       slack of any path, APB inputs included, is +0.589 ns at ss, every
       output has at least +2.342 ns of setup at ss, and ``apb_pslverr`` has the worst
       output hold, +0.326 ns at ff (run record "Whole sign-off on the final
       layout")
   * - SR-1
     - A corrected interaction that meets a busy merge has nowhere to wait,
       since the correction unit never stalls.
     - serious
     - A staging buffer of 8 words a lane ahead of the merge. A credit is
       taken at commit and returned when the merge moves the word.
     - ``+test=full_rate +case=heavy``, ``+test=workload +case=workload``,
       and the staging-buffer assertions in the output stage
   * - SR-2
     - Sign-off does not check that SRAM read data survives until the capture
       register samples it.
     - serious
     - The capture register sits in the SRAM wrapper on the macro's gated
       clock. A check of the project's own compares, at each corner,
       capture clock arrival plus hold with macro clock arrival plus data
       retention (taken as 0, since the kit gives none) plus the path
       delay. Each macro clock pin is one ``clkbuf_2`` behind a leaf of the
       tree, so it arrives after its capture registers by design, and the ECO
       stage reads SRAM views with a zero-delay read arc at the rising edge
       and holds the capture registers to 0.10 ns more margin, so that hold
       repair pads where skew takes the offset away.
     - ``make sram_capture`` at ss, tt and ff, which fails below +0.10 ns.
       Before the hold views it failed at the fast corner by 0.060 ns on
       lane 1's gain-and-offset RAM, and whole sign-off 2 had +0.033 ns at
       ff. The final layout has +0.506, +0.222 and +0.114 ns at ss, tt and
       ff (run record "Clock tree and SRAM read capture")
   * - SR-3
     - In B1 a shared cathode can pair with an anode strip that is not
       adjacent to it.
     - serious
     - A shared cathode pairs only with the anode hits of its adjacent pair,
       at most twice. B1 gates its pairs' validity with the adjacency bits,
       keeps its column open at the first pairing and retires it at the
       second. The adjacency bits and shared flags are registered in A0 and
       kept through synthesis.
     - ``make b1_bench``: ``+test=directed`` with the ``sharing`` case passes
       on the B1 RTL, with every other run of the bench
   * - SR-4
     - Add-back was not defined, so the model and the RTL could differ on
       which hits are merged or removed.
     - serious
     - Add-back is defined exactly in the interface specification. Every hit
       survives, and the shared-flag rule is stated.
     - ``+test=directed +case=addback``, ``+test=random +case=random``
   * - SR-5
     - No minimum reset length was given.
     - minor
     - ``rst_n`` is held low for at least 200 ns and ``presetn`` for at least
       400 ns.
     - ``+test=reset_core +case=random``, ``+test=reset_both +case=random``,
       ``make reset_random``
   * - SR-6
     - One dropped-hit pulse fed both the A0 counters and the B1 status, so
       steering and reserved-side drops would set the hit overflow.
     - serious
     - Two pulses a lane, ``drop_strip`` and ``drop_other``, both counted in
       A0. The B1 status is set from ``drop_strip`` only.
     - ``+test=directed +case=limits`` for the counts, and the overflow test
       in ``+test=irq,drops_clear,overflow`` on the B1 RTL
       (``make b1_bench``), in which steering drops leave the status clear
   * - CR-1
     - The macros' read arcs are falling-edge arcs, so the timer sees about 5 ns
       of hold on the read paths, and a skew over 0.041 ns at ff between the
       leaf of a macro's ``clkbuf_2`` and its capture registers' leaves takes
       the read-capture margin below 0.10 ns.
     - serious
     - The ECO stage already times the read paths with copies of the SRAM
       views that add a zero-delay arc at the rising edge (SR-2), so hold
       repair pads them, and the balancing leaves the macro pins out. The
       measured margin is the figure that decides.
     - ``make sram_capture`` at ss, tt and ff on the final layout: +0.514,
       +0.225 and +0.117 ns (whole sign-off 8). Not run on a layout with a macro pin left without
       its ``clkbuf_2``.
   * - CR-2
     - Above the leaves, every ``clkbuf_16`` net of the plan's structure has an
       estimated slew over 150 ps at tt and ss, up to 0.8 ns on a second
       grouping level spread over a half stripe.
     - serious
     - The 150 ps bar is sign-off's, at the register clock pins, and the SDC
       sets no clock-path slew limit. Nets above the leaves are held to the
       1.5 ns limit of the SDC. The plan now says so.
     - Sign-off's clock check (150 ps at the registers, every corner and mode;
       104.4 ps at tt in whole sign-off 8, 140.6 ps in whole sign-off 6, 147 ps
       in whole sign-offs 3 to 5; whole sign-off 7 failed it with 192.5 ps at a
       ``pclk`` leaf that spanned 450 um, before those leaves were held to the
       leaf span) and electrical check
   * - CR-3
     - The loop and correction budgets hold no line for the clock tree's
       on-chip variation and skew, so B1's retire gate may not fit in the
       loop's reserve.
     - serious
     - No change of budget. The B1 paths were timed on the final layout with
       the propagated tree and the derates.
     - ``make b1_margins``: every endpoint group that B1 changes has at least
       +0.302 ns at ss on the final layout of whole sign-off 8 (+0.526 ns on
       that of whole sign-off 6; eco/README.rst, section Results on the final
       A0 database)
   * - CR-4
     - With every flop a scan flop, a 0 shifting through a reset synchronizer's
       output would reset the domain mid-shift.
     - serious
     - None needed: in test mode the synchronizers pass the reset pins straight
       to the registers, and both resets stay released while the chains shift.
     - ``make scan_sim``: 16 chains of 20,903 flops shift with both resets
       released
   * - CR-5
     - The plan's ``clkbuf_2`` figures (0.19 ns at ss, 0.11 ns at ff) are the
       kit's at a smaller slew and load, and the fall at ff. At 0.1 ns and
       10 fF the rise is 0.226 ns at ss and 0.096 ns at ff.
     - minor
     - The plan gives the rise at 0.1 ns and 10 fF. The half-cycle margin falls
       to about 2.6 ns.
     - Sign-off's slack check through the macro clock pins
   * - CR-6
     - The balancing rule as written gives every faster child a cell of at
       least 0.26 ns at ss, so a child 0.02 ns fast ends 0.24 ns slow.
     - minor
     - The flow pads only a child more than a tolerance faster (0.05 ns on
       estimates, 0.03 ns on extracted routes) and takes the size or delay
       cell that comes nearest its slowest sibling. The plan now says so.
     - ``make clock_report``: 0.463 ns of skew at ss and 0.159 ns at ff in
       whole sign-off 8 (0.451 and 0.182 ns in whole sign-off 6, 0.475 and
       0.176 ns in whole sign-off 4, 0.549 and 0.188 ns in whole sign-off 3)
   * - CR-7
     - With the macro clock late, hold at the macro inputs is about +0.12 ns at
       ff less the skew, and padded nets may break the pins' 0.04 ns slew
       limit.
     - minor
     - Hold repair pads the inputs. The address and mask pins are held to the
       SDC's 1.5 ns limit, as the sign-off configuration states.
     - Sign-off's slack (hold at ff) and electrical checks
   * - CR-8
     - In ``shift`` every gate is open, so the macros are clocked while their
       chip selects and addresses shift, and the maps' contents are lost.
     - minor
     - Accepted. The maps must be loaded again after scan test
       (doc/integration.rst).
     - ``make scan_sim`` passes; the maps' contents after shift are not checked
   * - CR-9
     - The channel track counts leave out the met4 straps' via stacks on the
       rails, which take about 2 of every 8 met3 tracks where a strap crosses.
     - minor
     - The met4 straps now run along the channels, one pair in each, and no
       strap crosses the logic bands below the macros' pin edges. A pair takes
       about 6 of the 391 met2 tracks and 4 of the 290 met4 tracks of the
       180 um gap. Where the pairs at x = 580.3 and 1180.4 um cross the lanes'
       logic bands, the horizontal wires that cross them still lost met3 tracks
       to the stacks and overflowed, so each strap there keeps the stack of
       every other rail of its net (czt_recon plan, section Power grid).
     - Global route overflow, which is still pending (README, Open items)
