Global route overflow at lane 1's gap
=====================================

The final layout (flow files of 9b103ce, signed off at 883e49c) routes in detail with no
violation, but its global route leaves tracks over the adjusted capacity, and the plan asks for
none before detailed routing. This record finds the cause, changes the floorplan and placement,
and makes the route stage stop on any overflow.

Every run here used 4 threads in the worktree's build folder. The run folder ``build/before``
holds the route stage's global routing, rerun by a scratch copy of ``flow/route.tcl`` that stops
before filling and detailed routing, on the clock-tree database of the final layout of main. The
run folder ``build/layout_53f482b`` holds the floorplan, power grid, placement, congestion and
clock-tree stages of commit 53f482b, followed by the same scratch copy. Its placed DEF is
byte-identical to the one that make built at that commit. The 2_pdn and 3_place DEF of 865609a
(the fixed outline alone) were byte-identical to main's, so the outline change moved nothing.

Cause
-----

The router's congestion report of ``build/before`` put 641 of the 998 tracks of overflow in the
area x = 1000 to 1400 um, y = 1000 to 1200 um, and another 164 just below it. The tightest gcells
lie at the two corners where lane 1's row opens onto its logic band: the south-east corner of
the hit buffer (x = 1090.2, y = 1079.9) and the south-west corner of the gain map (x = 1270.5,
y = 1060.9). There the macros cover part of each gcell, so a corner gcell has fewer tracks than
one in open ground, such as 12 tracks for a usage of 20 beside the gain map.

Of the 841 nets listed in the gcells around the two corners, 592 join only cells of lane 1's
logic band, 169 join the band to cells inside the gap, and about 20 come from the register file
or lane 0. The register file's corridor is therefore not the main load. The gap itself, 180 um
wide and 400 um tall, held 33,400 um2 of lane 1's steering, correction and match cells at the
same density (about 50%) as open ground.

The placement log gives the reason. Global placement keeps each lane inside its region and fills
the region to the target density of 0.5 wherever the cells go. Lane 1's stripe also holds its
macro row, and the output zone takes its east end, so its region had 638,000 um2 of free ground
for 311,600 um2 of cells. It was filled to 48.8%, against 33.3% for lane 0 and 30.2% for lane 2,
so lane 1 was packed to the full density everywhere, with no room left at the gap's mouths where
its wires meet the macro corners.

Fix
---

Commit 53f482b makes three changes, which doc/plan.rst (section Placement) describes:

* Lane 1's region reaches 105 um below its stripe into the band that it shares with lane 2.
  This evens the free ground of the two lanes (37.5% and 37.2% before padding). The floorplan
  check allows lane 1's registers the same 105 um.
* A partial placement blockage caps the cells in lane 1's gap at 25% during global placement,
  from 80 um below the macro row to 102.5 um above it. The placement script removes it before
  legalization, because the legalizer takes it for a full blockage and rejects the taps under it.
* Each lane's ranking stage and the gates of its input cones (305,700 um2 at three lanes) keep one
  free site on each side in placement.

No change alone was enough, and some made it worse. The partial blockage alone moved the overflow
into the gap above it. Without the wider region, the blockage and the padding filled lane 1 to
58.9%, and the first global route overflowed by 2,265 tracks with setup at -1.096 ns. Padding the
whole match unit by two sites gave 2,889 tracks. With the wider region and the blockage,
routability-driven placement gave 5,915 tracks and -0.674 ns, and a placement density of 0.42
gave 2,261 tracks. The height of the blockage above the row was tried at 80, 100, 102.5 and
120 um. These gave 887, 578, 606 and 630 tracks and setup
of +0.392, -0.446, +0.335 and +0.067 ns. That spread, from changes of a few microns, is about as
large as the differences between the settings, and 102.5 um was kept as the best of both.

Results
-------

Setup is at the slow corner and hold at the fast corner, from the flow's timer on global-route
parasitics after the route stage's repairs. Area is standard cells and macros.

=============================================  ==================================  ==================================
Figure                                         Before (``build/before``)           After (``build/layout_53f482b``)
=============================================  ==================================  ==================================
Overflow at placement (congestion stage)       3,483 tracks on 2,672 edges         439 tracks on 431 edges
Overflow, first global route                   998 tracks on 907 edges             606 tracks on 590 edges
Overflow, last incremental route               1,693 tracks on 1,444 edges         589 tracks on 577 edges
Tightest area of the first global route        112% at (1255.8, 1021.2),           111% at (1145.4, 1752.6),
                                               lane 1's gap; 0.5% of the die       lane 0's hit buffer corner;
                                               above 100%                          0.3% of the die above 100%
Worst setup slack at global route              +0.330 ns                           +0.335 ns
Worst hold slack at global route               +0.099 ns                           +0.119 ns
Design area at global route                    3,762,173 um2                       3,759,364 um2
Utilization at the start and as placed         58.0%, 58.4%                        58.0%, 58.5%
=============================================  ==================================  ==================================

Overflow in lane 1's gap and its mouths (x = 1000 to 1400 um, y = 800 to 1200 um) fell from 805
tracks to 51. What remains lies elsewhere: 179 tracks at x = 1000 to 1400 um, y = 1600 to
1800 um, in lane 0's band at the south-east corner of its hit buffer, above the gap, and 139
tracks at x = 1600 to 1800 um, y = 800 to 1000 um, under lane 1's gain map, where its ranking
stage lies. Overflow is therefore not zero, and the plan's aim is still open.

A scratch route stage without the new check, on the same clock-tree database (run folder
``build/fullroute``), completed detailed routing with an empty violation report and no antenna
violation, at +0.34 ns setup and +0.12 ns hold on global-route parasitics.

With the new clock tree
-----------------------

The level-by-level clock trees of main (fb007ba) were merged in at fe39d7e, and both layouts were
judged again with them. The run folder ``build/before_newcts`` holds the new clock-tree stage on
the placed database of main's final layout, and ``build/layout`` the whole flow of fe39d7e. The
new tree adds about 2,700 cells, and the overflow grew on both layouts, while the fix kept more
than half of its gain.

=============================================  ==================================  ==================================
Figure                                         Before (``build/before_newcts``)    After (``build/layout``, fe39d7e)
=============================================  ==================================  ==================================
Overflow, first global route                   1,874 tracks on 1,668 edges         871 tracks on 846 edges
Overflow, last incremental route               2,038 tracks on 1,720 edges         894 tracks on 880 edges
Tightest area of the first global route        113% at (1255.8, 1021.2),           112% at (1614.6, 883.2),
                                               lane 1's gap; 0.7% of the die       lane 1's ranking stage;
                                               above 100%                          0.4% of the die above 100%
Worst setup slack at global route              +0.182 ns                           +0.230 ns
Worst hold slack at global route               +0.108 ns                           +0.102 ns
Design area at global route                    3,790,948 um2                       3,789,635 um2
=============================================  ==================================  ==================================

The route stage of fe39d7e stopped after its first global route with "route: global routing
leaves 871 tracks of overflow in 755 gcells".

Power grid and two more corners
-------------------------------

With the overflow spread over lanes 1 and 2 and no single hot spot left, the router's
per-layer table of the merged flow (scratch run ``build/fl1``, 759 tracks) showed met4 at 28%
usage while met1, met2 and met3 carried the overflow (254, 197 and 275 tracks). Each met4
strap joins the rails through a stack of vias on every row, and the router counts the stacks'
met2 and met3 landings as obstructions. Widening the met4 pitch, with everything else the same,
gave the router more met2 and met3 resource and less overflow at the first global route:

=============  =================  ==========  ==================
met4 pitch     met2 / met3        Overflow    Scratch run
               resource
=============  =================  ==========  ==================
50 um          678,757 / 591,328  759 tracks  ``build/fl1``
100 um         699,770 / 624,427  410 tracks  ``build/fl3``
200 um         707,588 / 637,162  241 tracks  ``build/fl4``
300 um         711,590 / 642,915  190 tracks  ``build/fl6_300``
400 um         712,577 / 646,569  123 tracks  ``build/fl6_400``
=============  =================  ==========  ==================

At 400 um the grid's own estimate of the strap and rail drop is 3.2 mV against the 54 mV limit,
and rows between macros that no strap crosses get a strap of their own (five of them), which the
grid check confirms. The plan's section Power grid gives the new pitch. The remaining overflow
at 400 um sat at the south-east corner of lane 0's hit buffer, where the register file's wires
pass the pin edge, and at the same corner of lane 1's centred gain map. A partial blockage at
each, like the gap's, took the first global route to 128 tracks on 115 edges (``build/fl8``).

Placement density and the router's options moved the overflow in both directions by more than
the change that each was meant to make. A density of 0.40, 0.45, 0.55, 0.60, 0.65 and 0.70 gave
3,440, 873, 645, 366, 647 and 1,393 tracks at a 200 um pitch (``build/fl5_*``, against 241 at
0.5), routability-driven placement gave 4,119, a routing of the clock nets on met3 and met4 alone
216, and global routing without timing weights 194 (against 128). None was kept.

The final layout (flow files of ``55474a0``, signed off as whole sign-off 3 at ``5f07a48``) leaves
140 tracks on 126 edges after the first global route and 148 on 146 after the last incremental one, nearly all of them one track
over on one edge, with setup +0.228 ns and hold +0.012 ns in the flow's timer after the ECO
stage and no router or antenna violation. Overflow is therefore not zero. It stands in the
pending list as ``global_route_overflow``, and the route stage goes on past overflow only while
that row is there.

Straps in the channels and padded commit loops
----------------------------------------------

The congestion report of the final layout of 55474a0 (140 tracks) put 51 of its 74 horizontal
tracks in gcells that hold a met4 strap. The straps' via stacks take met2 and met3 tracks on
every row, and the columns that overflowed were those that crossed the logic bands just below a
macro's pin edge, where the wires to the pins run along the edge: x = 1310 um under lane 1's
gain map and, at other pitches, x = 610 um under lane 1's hit buffer. Most of the vertical
overflow lay in the match units of the three lanes (lane 1 under its gain map, lane 2 beside
its pair map, lane 0 east of its hit buffer), where the overflowing gcells hold the loop's and
the ranking stage's registers and the gates around them.

The router was also read. It stops at its 26th extra round once no edge is short of raw tracks,
while overflow over the adjusted capacity was still falling by about 6 tracks a round. More
rounds (100 and 200) stopped at the same round with the same 140 tracks, and rerouting the nets
of the overflowing gcells in an incremental route changed nothing. The route stage's
incremental route after its repairs doubled the overflow of its first route.

Three changes were kept, in commit b2dccb6:

* A pair of met4 straps runs in each channel between two macro columns and along each side of
  the core (x = 40.2, 580.3, 1180.4, 2043.5 and 2846.7 um), so no strap crosses a band below a
  pin edge (doc/plan.rst, section Power grid).
* Each lane's commit loop is padded by one site on each side, as the ranking stage was, with the
  gates of its input cones (438,000 um2 padded at three lanes, against 305,700).
* After its repairs the route stage routes every net again, instead of incrementally, and
  judges that route.

Each trial ran the grid, placement, clock-tree and first global route stages at 8 threads,
as the flow does, from the floorplan of main (run folders ``build/tr_*``). A seed is the
placer's random seed, 1 unless named. The figure is the first global route's overflow.

=================================================================  ======================================  =============
Trial                                                              Folder                                  Overflow
=================================================================  ======================================  =============
final layout of 55474a0 (met4 every 400 um)                        ``layout``                              140
25% bands 7 um either side of every met4 strap                     ``tr_t1``                               210
commit loops padded                                                ``tr_t2``                               75
commit loops padded, seed 2                                        ``tr_t2s2``                             106
padded, gap blockage 20 um wider to the east                       ``tr_t4a``                              244
padded, 25% below the gain map's south-west strap                  ``tr_t4b``                              78
padded, routability-driven (density at most 0.6)                   ``tr_t5``                               4,857
padded, met4 every 800 um                                          ``tr_t6``                               70
met4 every 800 um alone                                            ``tr_t6b``                              100
padded, straps in the channels                                     ``tr_t7``                               46
straps in the channels alone                                       ``tr_t7b``                              89
padded, straps in the channels, seeds 2 and 3                      ``tr_t7s2``, ``tr_t7s3``                53, 19
as ``tr_t7`` without the two corner blockages, seeds 1 to 3        ``tr_t8``, ``tr_t8s2``, ``tr_t8s3``     220, 306, 222
as ``tr_t7``, 25% along lane 0's hit buffer east edge              ``tr_t10``                              77
as ``tr_t7``, gap straps 10 um from the hit buffer                 ``tr_t11``                              51
as ``tr_t7``, 25% at lane 2's map north-west corner, seeds 1 to 3  ``tr_t12``, ``tr_t12s2``, ``tr_t12s3``  51, 292, 331
as ``tr_t7``, steering padded too, seeds 1 and 2                   ``tr_t13``, ``tr_t13s2``                362, 482
as ``tr_t7``, placement annealed, seeds 1 and 2                    ``tr_t14``, ``tr_t14s2``                126, 63
as ``tr_t7``, every cell of 6 pins or more padded                  ``tr_t15``                              175
as ``tr_t7`` without the gap's strap pair (a probe)                ``tr_t16``                              37
=================================================================  ======================================  =============

Steiner trees of least wire length (alpha 0) on the placement of ``tr_t7`` gave 130 tracks. The probe ``tr_t16`` has no strap pair in lane 1's gap, so the rails there run
1,463 um between pairs (11.6 mV on the rails by the grid's estimate, with the drop not checked),
and it was not a candidate. It asks whether the pair in the middle of the register file's corridor
causes the overflow east of lane 0's hit buffer, and its 37 tracks, against 46, lie within the
spread of the seeds.
The three seeds of the kept set give 46, 53 and 19 tracks, so a single run moves by tens of
tracks with any change, and only changes that helped at the first seed and made sense from the
report were kept. The full route of the repaired placement on ``tr_t7``'s clock-tree database
(``tr_t9``) left 53 tracks against 83 for the incremental route, with setup +0.31 ns and hold
+0.06 ns on global-route parasitics, and +0.258 ns and +0.020 ns after the ECO stage
(``tr_t9e``). Its congestion map (``make congestion_map``, ``runs/congestion_map.png``) shows
what is left: one track over on single edges east of lane 0's hit buffer, at the north-west
corner of lane 2's pair map and at a few macro corners.

Router sensitivity and the column east of lane 0's hit buffer
---------------------------------------------------------------

These runs (flow files of f4292a3, run folders ``build/tr_*``, ``build/fx_*``, ``build/lp_*``
and ``build/gp_*``) start from the clock-tree database of ``tr_t7``, the kept setup, or from the
floorplan of main as before, at 8 threads unless named.

Cause of the vertical overflow. Lane 0's hit buffer (R0, its port 0 edge to the logic band)
has 34 pins in use on its north edge, the read port's data among them, and that edge faces the
core's edge 60 um away. The cells that serve them fill a column about 240 um wide along
the buffer's east edge and above its south-east corner. In ``tr_t7``, the area x = 1090 to
1330 um, y = 1630 to 1910 um holds cells at a density of 0.46 with 17.7 connected pins per
100 um2, against 0.33 and 10.9 in the 240 um east of it. Of the 251 nets listed in its
overflowing vertical gcells, 213 join only cells within x = 1050 to 1400 um, and 196 are taller
than wide (for example 8 pins over 33 um by 125 um), so its wiring runs north and south. The
horizontal overflow at the north-west corner of lane 2's pair map lies at the west mouth of the
128 um channel between that map's port 0 edge and the FIFO macro above it.

===============================================================  =============================  =================
Trial                                                            Folder                         Overflow
===============================================================  =============================  =================
placer's route target 0.9 of capacity, in place of 1.0           ``tr_t17_9``                   27
placer's route target 0.8                                        ``tr_t17_8``                   149
cells at most 35% in the column (x 1090 to 1400, y 1600 up)      ``tr_t19_35``                  133
cells at most 40% in the column, seeds 1 to 3                    ``tr_t19_40``, ``s2``, ``s3``  78, 1,040, 316
cells around each overflowing gcell padded by 2 sites, 3 rounds  ``fx_a``                       57, 44, 54
the same with 4 sites and one more gcell around                  ``fx_b``                       78, 306, 299
the same with 8 sites (stopped after two rounds)                 ``fx_c``                       880, 6,810 gcells
15% of capacity cut in each overflowing gcell, 7 rounds          ``lp_b``                       1,066 to 59,919
15% of capacity cut in one gcell alone                           ``lp_a``                       135
===============================================================  =============================  =================

Each round of ``fx_*`` pads, legalizes and routes again; its figures are the routes after the
rounds, against 46 before them.

The route target changed the placement by very little (the same wire length at the end of
global placement) and moved the overflow to 27 and 149 tracks. The 40% cap removed the vertical
overflow in the column (18 vertical tracks left in the whole die), and the horizontal overflow
grew below the hit buffer and at lane 2's pair map; its other two seeds gave 1,040 and 316
tracks. Padding and legalizing around the overflowing gcells moved the overflow about without
lowering it. Cutting the capacity of the overflowing gcells, which can only make the judged route
harder, made it grow each round. A cut of 15% in one gcell alone took the first global route of
the same database from 46 to 135 tracks.

The router's own rounds were read again. With a limit of 20 rounds it stops at the limit with 72
tracks, and with 40 or 100 it stops after round 26 with 46, as with 50. ``set_effort high`` and
``top`` gave the same 46 tracks.

The floorplan was then tried with each hit buffer turned (lanes 0 and 1 MX, lane 2 R0) so that
its read port, the only port 1 in use, faces the lane's logic band. The floorplan counts the
hit buffer's south edge as the busiest (74 pins) because 32 of them are port 0's read data,
which nothing loads; of the pins with a load, 38 face south and 34 north. Turned, the buffers'
read data reach the steering without the column, and the worst setup slack after the clock tree
reads +0.49 ns in the flow's timer, against +0.38 ns. The cells then gathered at the buffers'
south-east corners, where the read port's address and select pins now lie, and at the south
mouth of lane 1's gap:

===================================================================  ==============================  =============
Trial                                                                Folder                          Overflow
===================================================================  ==============================  =============
hit buffers' read ports to the logic, seeds 1 to 3                   ``tr_t20a``, ``s2``, ``s3``     35, 20, 93
the same, with the FIFO macros' read ports to the output gap         ``tr_t20b``                     97
hit buffers turned, without the cap at lane 0's hit buffer corner    ``tr_t20c``                     168
===================================================================  ==============================  =============

Against 46, 53 and 19 for the kept setup at the same seeds, the turned buffers give no clear
gain, and they were not kept. In every trial of this section the overflow lies at the same three
kinds of place: the south mouth of lane 1's gap, lane 0's hit buffer south-east corner, and the
west mouth of the channel above lane 2's pair map, where lane 2's commit loop gathers beside the
map's read pins.

Many of the overflowing gcells touch a macro edge, where the macro covers part of the gcell and
cells stand 1 um from the edge. A placement halo of 7 um around every macro, one gcell, keeps
those gcells free of cells; it gave 35 and 67 tracks at seeds 1 and 2 (``tr_t21s1``,
``tr_t21s2``), against 46 and 53, and was not kept either.

Global placement without timing weights (``tr_t22s1``, ``tr_t22s2``) lowered the routing demand
of the first route by 1.6% and 2.2% and left 42 and 48 tracks, so the overflow does not follow
the total demand either.

The placement stage does not set the route stage's layer adjustments, so global placement judges
routes on the full capacity. With the route stage's adjustments set before global placement
(``tr_t23s1``, ``tr_t23s2``) the placer still made no room for wires, and the first route left 46
and 45 tracks.

So the router's result moves by tens to hundreds of tracks with any change, a single gcell's
capacity included, while the remaining overflow is one track on each edge. None of these
settings was kept.

Rerouting, capacity and the pin edges
-------------------------------------

These runs (flow files of 6ec07d4, unchanged in the layout since f4292a3) start from the
clock-tree database of ``tr_t7``, the kept setup, in one session each, so that many global
routes follow one load (run folders ``build/gm*`` and ``build/in_*``), or from the floorplan of
main as before (``build/tr_*``), at 7 or 8 threads, and at 5 threads where three ran side by
side. The figure is the overflow over the adjusted capacity, in tracks.

The router's own rounds and draws. A route with ``-congestion_iterations`` 25, 27, 30, 50 and
60 left 63, 55, 46, 46 and 46 tracks; 30 rounds and more stop after round 26 with the same
route, and ``-keep_to_tracks`` changed nothing. The router's random draw
(``set_global_routing_random -seed`` 1 to 5) on the same placement gave 126, 45, 56, 126 and
122 tracks. This is a measure of the spread, not a candidate: a draw picked for its figure would
be a sweep.

Rerouting the nets of the overflowing gcells. In every full and incremental route the router
ends with "all have free tracks" (GRT-9010): it treats the adjusted capacity as a cost and
stops once no edge is short of its raw tracks, so a route can end over the adjusted capacity.
Each round below opens an incremental session, marks nets, and closes it with a congestion
report.

.. list-table::
   :header-rows: 1
   :widths: 56 16 28

   * - Round
     - Folder
     - Overflow by round
   * - a pin of each net in the overflowing gcells disconnected and connected again (the router
       saw no change and rerouted nothing), 3 rounds
     - ``in_nets``
     - 46, 46, 46
   * - the same nets given their full layer range (``set_net_routing -layers met1-met4``), which
       has them rerouted, 15 rounds
     - ``gm3B``
     - 45, 46, 40, ... 26 from round 12 on; a full route after it: 40
   * - the same nets kept to met3 and met4, which are 43% and 28% used, 15 rounds
     - ``gm3A``
     - 52, 43, 39, ... 28, 34, 29, 38; a full route after it: 127
   * - the nets of the gcells and of every cell within 7 um or 20 um of them, 20 rounds
     - ``gm5_7``, ``gm5_20``
     - 39 from round 5 on, 36 from round 8 on
   * - cells of the overflowing gcells padded by 2 sites and legalized, 4 rounds
     - ``in_pad2``
     - 46, 51, 51, 54
   * - the 1 or 3 cells of most pins moved out of each overflowing gcell by one gcell, to the
       side with less cell area, and legalized, 25 rounds
     - ``gm6_1``, ``gm6_3``
     - grew to 337 and 7,714

Rerouting stops at a fixed point of 26 to 39 tracks, and moving cells, which reroutes only
their own nets, makes the overflow grow. The last edges are one track short where the wires of
the cells around them meet, and no order of routing those nets removes them.

The adjusted capacity as a hard limit. With the layer adjustments at 0, the same shares of
each layer's tracks (45%, 35%, 15% and 15%) were blocked by routing obstructions one track
wide, so that the router must keep out of them (``gm4``). Its first attempt still had 1,161
gcell edges short of tracks after about ten rounds; the router then routed the upper layers
off their tracks at the least pitch that the rules allow (GRT-9013), which the detailed router
does not use, and reached 0. Such an obstruction also covers the met1 pins of the cells under
it, so this attempt overstates the shortage, and it is no candidate. The same shares as a
region adjustment over the whole die, in place of the layer adjustments, left 53 tracks
(``gm7``): the router treats both kinds alike.

Pin edges on the gcell grid. Every macro's top edge stands 0.8 um above a line of the 6.9 um
gcell grid. For a row that faces south this puts its port 0 edge, with up to 74 pins, 3.5 um
above a grid line, so the macro covers 3.4 um of the gcell row that its pins lie in; the
congestion report of ``tr_t7s3`` lists such a gcell at the south-east corner of lane 0's hit
buffer with a capacity of 11 and a usage of 14. Snapping the pin edge instead, so that each
south-facing macro covers 0.8 um of that row, left 87, 57 and 86 tracks at seeds 1 to 3
(``tr_pinA_s1`` to ``s3``, against 46, 53 and 19), and was not kept.

Density. The lane 0 row holds its steering cells at the target density of 0.5 in a column
240 um wide east of the hit buffer, with an empty band 160 um wide beyond it. A target of 0.45
left 522 and 785 tracks at seeds 1 and 2 (``tr_d45s1``, ``tr_d45s2``), now at the mouths of
lane 1's gap and at the north-west corner of lane 2's pair map, with 4.5% more routing demand.
Routability-driven placement with the check at an overflow of 0.15, a density cap of 0.55 and
cells swelled by at most 1.5 times left 3,747 and 4,132 tracks (``tr_rd15s1``, ``s2``); the
placer's own estimate put its top 1% of gcells at 8 to 10 times its target, against a usage of
38% in the router.

Open channels at the core's edges. The read port of each macro of lanes 0 and 2 faces the core's
north or south edge across a channel of 60 um, which the floorplan blocks for placement but for
the four rows of capture registers along the pin edge. With those channels left open to cells
(``tr_open_s1``, ``s2``, 4 threads), the first route left 165 and 159 tracks.

The pin-side channels of the east column. Lane 0's pair map faces south and the upper FIFO
macro faces south too, so the 129 um channel between them holds the pair map's port 0 (72 pins
in use) and the FIFO's port 1 (35); lane 2's pair map and the lower FIFO mirror this. Each
channel is closed at the east by the core's edge, lane 0's and lane 2's commit loops gather in
it beside the map's read pins, and all their wires leave by its west mouth, where the overflow
at the maps' corners lies. Widening both channels to 156 um, with the output gap between the
FIFOs at 101 um (``tr_gap100_s1`` to ``s3``), left 123, 388 and 210 tracks, most of them at those
mouths. Blocking both channels for placement as the narrower channels are, but for the four rows
of capture registers along each read-data edge (a channel limit of 130 um in place of 100,
``tr_chan130_s1`` to ``s3``), removed the overflow at the mouths and left 55, 118 and 27 tracks,
against 46, 53 and 19: the overflow then gathered east and south-east of lane 0's hit buffer,
where lane 0's steering unit surrounds the buffer's read port (address pins on its east and south
edges, read data on its north edge). Most of the nets listed in those gcells are the steering
unit's own (its collection and work sums and energies). With the pin-side channels blocked and
lane 0's hit buffer given the cap of lane 1's gap (25% from 40 um under the buffer to 180 um east
of it, from 100 um below its row to its top, ``tr_bay_s1`` to ``s3``), the steering moved into the
band under the buffer, and the first route left 144, 240 and 392 tracks there, nearly all of them
horizontal.

The zone for the register file. Lane 0's region leaves a zone 200 um wide under the north pins
for the register file, but as placed the zone holds about 90 cells of the APB bridge, and the
register file's registers sit near their loads further south. The zone is the empty band beside
lane 0's steering unit. Without the zone and with the pin-side channels blocked as above
(``tr_zc_s1`` to ``s3``), the first route left 61, 48 and 22 tracks; the overflow beside lane 0's
hit buffer was nearly gone, and what was left lay at the south mouth of lane 1's gap, where a gcell
at the hit buffer's south-east corner, which the macro covers by 3.4 um, has a capacity of 8
tracks against a usage of 10 to 12. The same with the south-facing pin edges snapped to cover
0.8 um of their gcell row (``tr_zcp_s1`` to ``s3``) left 50, 124 and 79 tracks.

Three more seeds were run for both, at 5 threads (``tr_base_s4`` to ``s6`` with the flow files of
main, ``tr_zc_s4`` to ``s6``):

=============================================  ==================================  ======  ======
Setup                                          Overflow at seeds 1 to 6            Mean    Worst
=============================================  ==================================  ======  ======
final layout (seeds 1 to 3 at 8 threads)       46, 53, 19, 111, 238, 183           108     238
pin-side channels blocked, no register zone    61, 48, 22, 34, 91, 19              46      91
=============================================  ==================================  ======  ======

The final layout's first three seeds were its best. Without the zone and with the channels
blocked, the overflow is about halved over six seeds and its worst draw is 91 tracks against
238, but no seed reaches zero.

The whole layout flow of main with only those two changes (a channel limit of 130 um in the
floorplan, and lane regions without the register zone), run stage by stage at 8 threads on main's
synthesized netlist in a scratch worktree of main (its build folder ``layout``), gave:

=============================================  ==========================  ==========================
Figure, flow's own timer                       Final layout (f4292a3)      Channels blocked, no zone
=============================================  ==========================  ==========================
Overflow, first global route                   46 tracks on 46 edges       61 tracks on 55 edges
Overflow, route of the repaired placement      53 tracks on 52 edges       22 tracks on 20 edges
Worst setup slack after the ECO stage          +0.258 ns                   +0.599 ns
Worst hold slack after the ECO stage           +0.020 ns                   +0.017 ns
Router and antenna violations                  0, 0                        0, 0
Design area after the ECO stage                3,842,071 um2               3,850,654 um2
=============================================  ==========================  ==========================

The overflow that this layout leaves lies at the south mouth of lane 1's gap and at the strap pair
between lane 1's gain macro and hit buffer.

The two changes were then committed on the branch ``candidate-channels`` (commit a2c9de4, with the
plan's text), and ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of that branch with
an empty build folder, from 15:16 to 17:24, and ended with exit 0. The route stage logged the same
61 and 22 tracks. The figures, against whole sign-off 5 of main's layout (f4292a3):

=============================================  ==========================  ==========================
Figure                                         Whole sign-off 5, f4292a3   Candidate, a2c9de4
=============================================  ==========================  ==========================
A0 verdict                                     SIGNOFF PASS, 29 passed     SIGNOFF PASS, 29 passed
A0 worst setup slack (both modes, 3 corners)   +0.601 ns                   +0.853 ns
A0 worst hold slack                            +0.090 ns                   +0.055 ns
Static drop, worst rail                        0.76%                       0.85% (15.2 mV)
Power on the workload at tt                    124.3 mW                    123.1 mW
SRAM read capture, ss / tt / ff                +0.553 / +0.235 / +0.120    +0.517 / +0.226 / +0.117
Clock insertion at ss, skew                    4.326 to 4.801, 0.475 ns    4.295 to 4.746, 0.451 ns
B1 verdict                                     SIGNOFF PASS, 30 passed     SIGNOFF PASS, 30 passed
B1 worst setup and hold slack                  +0.489, +0.090 ns           +0.752, +0.054 ns
Layer comparison through li1                   PASS, 21 layers             PASS, 21 layers
Nets that B1 leaves with a driver, no load     5                           4
B1's changed groups at ss, least slack          not rerun in that run       +0.526 ns
Proof of the final A0 netlist against the RTL  EQUIVALENT                  EQUIVALENT
=============================================  ==========================  ==========================

Every project check of ``make signoff`` passed in that run as well (floorplan, scan shift,
four-state, 12 random-start runs, B1's scan shift and four-state check), and ``make b1_margins``,
run afterwards in the same clone, put every endpoint group that B1 changes at +0.526 ns or more at
ss (lane 0's last-of-event group the least). The candidate was not
merged into main at first, because the hand-off views and the notes that describe the final
layout (doc/integration.rst and doc/spare_cells.rst, which then cited the layout of b2dccb6) and
the README's figures would all have to be made again from it, and because it does not end the
overflow either.

It was merged afterwards as d9f4202, since it is better than the layout of b2dccb6 on setup
(+0.853 against +0.601 ns), on B1's setup (+0.752 against +0.489 ns), at the last global route
(22 against 53 tracks) and over six seeds, and no worse elsewhere but for the first route (61
against 46 tracks) and hold (+0.055 against +0.090 ns). The views, the notes and the README's
figures were made again from it, and whole sign-off 6 rebuilt it from a clean clone of 125050d
(run record "Whole sign-off on the final layout", section Sixth run). It is the final layout. No
other change of this section was kept.

The router's stop, its margins and guided rerouting
---------------------------------------------------

These runs start from the clock-tree databases of ``tr_zc_s1`` and ``tr_zc_s5`` (the layout with
the pin-side channels blocked and no register zone, 61 and 91 tracks at the first route), in one
session each at 3 or 4 threads, with the flow files of 9a9fd47 and a2c9de4 (folders
``build/tr_imp_*``, ``build/mg_*`` and ``build/ob_*``).

How the router ends. Its log counts the overflow after each round. On ``tr_zc_s1`` the last edge
short of raw tracks went at round 4, and the count then fell by 12 to 28% a round (224, 161, 130,
103, 87, 73, 61) until the router ended at round 12 with "58 gcell edges exceed the adjusted
capacity by 61 tracks; all have free tracks" (GRT-9010), with 38 of its 50 rounds unused. On the
other seeds it ended at rounds 10 to 26, also while the count was still falling, and a limit of
100 rounds ended at round 26 as well. The overflow left is at the pin layers: 29 tracks on met1
and 20 on met2 on ``tr_zc_s1``, against 11 on met3 and 1 on met4, while met3 and met4 carry 43%
and 27% of their adjusted capacity, so the plan of the 2D route fits and the layer assignment
puts one wire too many on met1 or met2 at those edges.

Effort. ``set_effort high`` and ``top`` before the route gave 61 tracks, as at normal.

Annealing after legalization. The placement stage legalizes but does not anneal, though the
router's steps list ``improve_placement`` after ``detailed_placement`` and it weighs room for
routes. With it after the legalization of the placement stage (``tr_imp_s1`` to ``s3``), the
first route left 78, 59 and 64 tracks at seeds 1 to 3, against 61, 48 and 22.

Stricter capacity as a guide. A route with every layer adjustment 0.05 or 0.10 higher, counted
afterwards against the nominal capacity by an incremental route with nothing to redo (which
rereads the capacity, since it reported 61 again after the nominal route), left 78 and 76 tracks
(``mg_tight``): the router stops on the same rule, sooner.

Guided rerouting. Each round put narrow routing obstructions (0.2 um wide) into every gcell that
an earlier round had left over capacity, covering on each layer of the edge's direction the share
of tracks that the layer's adjustment takes, so that the raw tracks there equal the adjusted
capacity and the router cannot leave those edges over it; then a full route, the obstructions
removed, and the count against the nominal capacity as above. Over eight rounds it read 53, 78,
92, 86, 118, 101, 95 and 90 tracks on ``tr_zc_s1`` (``ob_s1_a10``; the same with
``-keep_to_tracks``) and 109 to 81 on ``tr_zc_s5``; covering 1.2 times that share, 88 to 207;
covering 60% of the tracks, 222, 1,916 and 2,981 (``ob_s1_60``). The wires that leave a guided
gcell overflow its neighbours, so the rounds do not converge. None of this was kept.

Long nets on the upper layers. Since the overflow is at met1 and met2, every signal net whose
pins span more than 400, 200 or 100 um (2,264, 6,445 and 13,103 nets) was given met3 to met4 by
``set_net_routing -layers``, the way into its pins left free (``mg_long``). The first route left
103, 73 and 290 tracks against 61: the nets' vias and the pin layers near their ends take more
than the wires give back.

Margins (a probe, not a change). On the same two databases, with the layer adjustments lowered
(``mg_adj_s1``, ``mg_adj_s5``):

===========================================  ============  ============
Layer adjustments met1, met2, met3, met4     ``tr_zc_s1``  ``tr_zc_s5``
===========================================  ============  ============
0.45, 0.35, 0.15, 0.15 (the flow's)          61            91
0.45, 0.35, 0.10, 0.10                       30            46
0.40, 0.30, 0.15, 0.15                       8             7
0.40, 0.30, 0.10, 0.10                       5             1
0.35, 0.25, 0.10, 0.10                       2             1
===========================================  ============  ============

At the lowest margins the edge that is left on both is the gcell at the south-east corner of
lane 1's hit buffer (capacity 9, usage 10), whose row the macro covers by 3.4 um. So the overflow
of this layout is about one track in twenty of the margin on 50 to 90 edges, and one corner that
stays over at any of these margins. The margins were not lowered: the plan's rule is measured
against them, and a cut made only to pass it would move no wire. They stay as they are.

Moving capacity from the pin layers to the upper ones at about the same total, with the
adjustments at 0.50, 0.40, 0.05 and 0.05 and at 0.55, 0.45, 0 and 0 (``mg_shift``), left 100 and
285 tracks on ``tr_zc_s1``. This points to the ways into pins on met1 and met2, which the upper
layers cannot take, rather than to a lack of upper tracks; the nets of each edge were not traced.

Overflow check
--------------

The route stage (commit cead783) counts the router's congestion report after the first global
route and after the last incremental route (since b2dccb6, after the full route of the repaired
placement), and stops on any gcell over its adjusted capacity.
The router reports overflow over the adjusted capacity as accepted whenever raw tracks remain, so
the stage could not rely on the router to stop. The router writes the report only when some gcell
is over, so the stage deletes it before each route and takes a route that returns without one as
free of overflow. It was seen in three cases:

* On the layout of 53f482b, ``make route`` stopped after the first global route with
  "route: global routing leaves 606 tracks of overflow in 539 gcells" and a failing exit.
* With every layer adjustment at 0.8 (scratch, ``build/check_high``), it stopped with 162,476
  tracks in 20,000 gcells, the most that the report lists.
* With every layer adjustment at 0 (scratch, ``build/check_zero``), the router wrote no report,
  and the check passed with "route: global routing leaves no overflow".

The floorplan's new stop on a starting utilization over 62% was seen failing once, with the
limit set to 55% in a scratch copy (58.0% measured). The floorplan check's stripe rule, run with
the 105 um left out, fails lane 1 at 89.9% of its registers.

Stage runtimes
--------------

At 4 threads, at 53f482b with cead783's route stage (``build/layout_53f482b``), and at fe39d7e
(``build/layout``):

==========================================================  ==========  ==========
Make target                                                 53f482b     fe39d7e
==========================================================  ==========  ==========
``floorplan`` (floorplan, power grid, DEF)                  6.8 s       6.7 s
``place`` (placement, DEF, picture, congestion stage)       50.8 s      49.4 s
``cts``                                                     31.4 s      40.4 s
``route``, stopped by the check after the first route       12.7 s      12.4 s
scratch route stage up to the last incremental route        35 s        29.3 s
scratch route stage through detailed routing, no check      48.2 s      not run
==========================================================  ==========  ==========

Not checked
-----------

* Overflow is not zero: 61 tracks at the first global route and 22 at the route of the repaired
  placement on the final layout (flow files of a2c9de4), against 46 and 53 on the layout of
  b2dccb6. The route stage of cead783 stopped on every layout of this
  flow until the pending list named the overflow, so CI now passes with it listed. The router
  stops once no gcell edge is short of raw tracks, so the last tracks, one over on an edge, are
  not worked on.
* The gap fix was tuned with the clock-tree script of 53f482b. With the new tree it was run
  once, untuned, and no detailed route was made with it. The spread between the blockage trials
  shows that the figures can move by a few hundred tracks and a few tenths of a nanosecond with
  small changes.
* Until b2dccb6 the congestion was read from the router's report as tables of overflow by area.
  The congestion map of ``make congestion_map`` was drawn for the final layout only.
* The check counts the gcells that the report lists. A report with more than 20,000 of them is
  cut short, which still stops the stage, but its count is then too low.
