Runs
====

Each row is one run of the layout flow or of sign-off that decided something. Slack is in ns at
the slow corner (setup) and the fast corner (hold), with 5% derates and the clock uncertainty of
the specification. A figure marked GR is timed on global-route estimates, and one marked SO
comes from sign-off's own extraction (worst over both modes and three corners). Every figure through an SRAM is an estimate, because the
kit's SRAM views are typical-only abstract models. Area is standard cells and macros, without
fill.

=====================  =======  =====  ============  =========  ====  =========  ========  ========  ==========  ====================================================
Run                    Commit   Lanes  Stage         WNS        TNS   Hold       Overflow  DRC       Area (um2)  Record
=====================  =======  =====  ============  =========  ====  =========  ========  ========  ==========  ====================================================
first synthesis        08a7a26  2-4    synthesis     estimate   n/a   n/a        n/a       n/a       see record  First synthesis at two, three and four lanes
trial routing          08a7a26  4      route         +0.50 GR   0 GR  +0.13 GR   667       0         not kept    Equivalence of the first routed netlist with the RTL
three-lane trial       1a377c4  3      route         +0.36      0     +0.05      3,172     0         3,743,133   First three-lane layout
three-lane main        97d98c3  3      route         +0.247 SO  0 SO  +0.077 SO  3,061     0         3,739,171   First three-lane layout
first whole sign-off   f92d13d  3      route         +0.748 SO  0 SO  +0.123 SO  n/a       0 SO      3,749,040   First whole sign-off
ECO with hold views    40ebc42  3      eco, stopped  +0.054 GR  0 GR  -0.060 GR  n/a       15 to 85  3,757,384   ECO stage on the routed database
final route            40ebc42  3      route         +0.411 SO  0 SO  +0.117 SO  n/a       0 SO      3,757,384   Final routed database
slew closure           acb5de2  3      eco           +0.418 SO  0 SO  +0.100 SO  1,218     0         3,760,993   Slew closure on the final layout
whole sign-off 1       a1c94f1  3      eco           +0.418 SO  0 SO  +0.100 SO  1,218     0 SO      3,760,993   Whole sign-off on the final layout
B1 placement           9b103ce  3      eco           +0.589 SO  0 SO  +0.092 SO  998       0         3,762,816   B1 routed trials
whole sign-off 2       883e49c  3      eco           +0.589 SO  0 SO  +0.092 SO  998       0 SO      3,762,816   Whole sign-off on the final layout
hand-off views         08259e9  3      views         n/a        n/a   n/a        n/a       n/a       3,762,816   Hand-off views
gap fix                53f482b  3      global route  +0.335 GR  0 GR  +0.119 GR  606       0         3,759,364   Global route overflow at lane 1's gap
gap fix, new tree      fe39d7e  3      global route  +0.230 GR  0 GR  +0.102 GR  871       n/a       3,789,635   Global route overflow at lane 1's gap
B1 drivers sized       29bdfcc  3      eco, B1       +0.410 SO  0 SO  +0.092 SO  n/a       0         3,763,220   B1 sign-off configuration and margins
B1 on the final A0     55474a0  3      eco, B1       +0.103     0     +0.099     140       0         3,840,225   B1 sign-off configuration and margins
tree unbalanced        1c31d77  3      route         +0.25      0     +0.11      1,391     0         3,795,154   Clock tree and SRAM read capture
tree, gate buffers     440da5d  3      eco           +0.295 SO  0 SO  +0.082 SO  1,687     0         3,843,464   Clock tree and SRAM read capture
met4 at 400 um         5caf070  3      global route  n/a        n/a   n/a        128       n/a       not kept    Global route overflow at lane 1's gap
whole sign-off 3       5f07a48  3      eco           +0.283 SO  0 SO  +0.093 SO  140       0 SO      3,840,225   Whole sign-off on the final layout
whole sign-off 3, B1   5f07a48  3      eco, B1       +0.280 SO  0 SO  +0.093 SO  140       0 SO      3,840,225   B1 sign-off configuration and margins
straps in channels     b2dccb6  3      eco           +0.258     0     +0.020     46        0         3,842,071   Global route overflow at lane 1's gap
whole sign-off 4       bec5c56  3      eco           +0.601 SO  0 SO  +0.090 SO  46        0 SO      3,842,071   Whole sign-off on the final layout
whole sign-off 4, B1   bec5c56  3      eco, B1       +0.489 SO  0 SO  +0.090 SO  46        0 SO      3,842,071   B1 sign-off configuration and margins
whole sign-off 5       f4292a3  3      eco           +0.601 SO  0 SO  +0.090 SO  46        0 SO      3,842,071   Whole sign-off on the final layout
whole sign-off 5, B1   f4292a3  3      eco, B1       +0.489 SO  0 SO  +0.090 SO  46        0 SO      3,842,071   Whole sign-off on the final layout
channels, no zone      a2c9de4  3      eco           +0.853 SO  0 SO  +0.055 SO  22        0 SO      3,850,654   Global route overflow at lane 1's gap
channels, B1           a2c9de4  3      eco, B1       +0.752 SO  0 SO  +0.054 SO  22        0 SO      3,850,654   Global route overflow at lane 1's gap
whole sign-off 6       125050d  3      eco           +0.853 SO  0 SO  +0.055 SO  22        0 SO      3,850,654   Whole sign-off on the final layout
whole sign-off 6, B1   125050d  3      eco, B1       +0.752 SO  0 SO  +0.054 SO  22        0 SO      3,850,654   Whole sign-off on the final layout
tracks, pin edges      89bb751  3      eco           +0.339     0     +0.017     3         0         3,833,620   Global route overflow at lane 1's gap
whole sign-off 7       89bb751  3      eco           n/a        n/a   n/a        3         not run   3,833,620   Whole sign-off on the final layout
whole sign-off 8       2cb2fd0  3      eco           +0.428 SO  0 SO  +0.096 SO  3         0 SO      3,833,769   Whole sign-off on the final layout
whole sign-off 8, B1   2cb2fd0  3      eco, B1       +0.428 SO  0 SO  +0.094 SO  3         0 SO      3,833,769   Whole sign-off on the final layout
east feed, old grid    32a0b25  3      eco           n/a        n/a   n/a        3         n/a       3,833,769   Reset crossings into the APB answer and the maps
whole sign-off 9       c1bdd8c  3      eco           n/a        n/a   n/a        5         not run   3,841,822   Whole sign-off on the final layout
whole sign-off 10      f9a02c1  3      eco           +0.311 SO  0 SO  +0.090 SO  5         0 SO      3,841,822   Whole sign-off on the final layout
whole sign-off 11      3cda2b3  3      eco           +0.311 SO  0 SO  +0.090 SO  5         0 SO      3,841,822   Whole sign-off on the final layout
whole sign-off 11, B1  3cda2b3  3      eco, B1       +0.311 SO  0 SO  +0.089 SO  5         0 SO      3,841,822   Whole sign-off on the final layout
map take-in layout     38d7860  3      eco           +0.007     0     +0.018     4         0         3,834,814   Reset at the edge that takes a map access in
whole sign-off 12      b4dc583  3      eco           +0.006 SO  0 SO  +0.083 SO  4         0 SO      3,834,814   Whole sign-off on the final layout
whole sign-off 12, B1  b4dc583  3      eco, B1       +0.003 SO  0 SO  +0.083 SO  4         0 SO      3,834,814   Whole sign-off on the final layout
=====================  =======  =====  ============  =========  ====  =========  ========  ========  ==========  ====================================================

The trial routing and the three-lane trial ran on working trees over the commits named, which
held RTL and flow scripts that were committed later with small changes. Overflow is that of the
global route that detailed routing started from. Every detailed route of the route stage ended
with no violation. The ECO run with the SRAM hold views did not converge: its detailed routing
swung between 15 and 85 violations for over 20 minutes and was stopped. A second run of the same ECO
on a copy of the final route converged in three rounds (runs record "SRAM read-capture margin").
The B1 trials are not rows here, since they change no A0 figure, and their record gives
them. The rows "tree unbalanced" and "tree, gate buffers" are the scratch runs ``ck1`` and
``ck7`` on the placement of 9b103ce, and "met4 at 400 um" the scratch run ``fl8``. Nor are the random-start bench runs, which change no layout (run record "Random-start
reset runs"). The row "B1 drivers sized" is a copy of the ECO stage with the B1 drivers sized, on the
routed database of 9b103ce, and its slack figures are sign-off's slack check on the B1 layout
made from it (area is A0's). The row "B1 on the final A0" is B1 made on the final A0 of
55474a0, timed by the flow's own extraction and timer, with A0's overflow and area. Whole
sign-off 2 read the layout built from the flow files of 9b103ce, which 883e49c leaves unchanged.
CI in a fresh clone of a937369 rebuilt a byte-identical ``6_eco`` DEF, and that layout is the database that CI judges. The hand-off views read the database of whole
sign-off 2 and a B1 made again on it, and change no figure of the layout. The gap fix was judged
at global route; its DRC count comes from a scratch route stage without the overflow check, since
the route stage of cead783 stops on its overflow. The row "straps in channels" is the scratch run ``tr_t9e`` (the grid,
placement, tree, route and ECO stages of the flow files of b2dccb6 and 652df36 from main's
floorplan), timed by the flow's own extraction and timer; main's build and the clean clone of
bec5c56 gave the same ``6_eco`` DEF. Its trials at global route are listed in their record, not
here. Whole sign-off 4 of B1 read the B1 made in the same ``make signoff``. Whole sign-off 5 rebuilt byte-identical A0 and B1 DEFs in a fresh clone of f4292a3 and repeated every figure of the fourth. The rows
"channels, no zone" and "channels, B1" are the whole ``make signoff`` in a fresh clone of the
branch ``candidate-channels`` (a2c9de4), before it was merged as d9f4202; whole sign-off 6
rebuilt byte-identical A0 and B1 DEFs from 125050d and repeated every figure. The rows of
b2dccb6 to f4292a3 give the overflow of the first global route (46 tracks; the route of the
repaired placement, which detailed routing started from, left 53), and the rows from a2c9de4 on
give that of the route that detailed routing started from (22 tracks; the first left 61).
The row "tracks, pin edges" is the scratch run ``cand_t8``, the flow files of 89bb751 at 8 threads
on the synthesized netlist of whole sign-off 6, timed by the flow's own extraction and timer after
the ECO stage. Whole sign-off 7 rebuilt the same routes from 89bb751 and failed A0 on the clock
slew at tt; it was stopped while its design-rule check ran, so it recorded no slack figures (its
slack check passed) and no DRC count. Whole sign-off 8 read the layout of 2cb2fd0, whose first
global route left 3 tracks and the route that detailed routing started from 3. The row "east
feed, old grid" is sign-off's power and drop checks alone (``--only power,ir``) on the layout of
whole sign-off 8, rebuilt in a worktree of 32a0b25, with the drop fed only at the strap ends that
the chip's grid can reach. Whole sign-offs 9 to 11 read the layout of the reset repair, whose
first global route left 4 tracks and the route that detailed routing started from 5. Whole
sign-off 9 stopped in the four-state check before the sign-off command ran, and whole sign-off 10
was stopped in B1's sign-off; whole sign-off 11 rebuilt byte-identical A0 and B1 DEFs. The row "map
take-in layout" is the flow in the project's build on the RTL of 38d7860 before it was committed
(the same synthesis input), timed by the ECO stage's own extraction and timer, with the SRAM hold
views; whole sign-off 12 rebuilt the same A0 and B1 DEFs from a clean clone of b4dc583. Its first
global route left 4 tracks and the route that detailed routing started from 4.
