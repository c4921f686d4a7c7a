# czt_recon

`czt_recon` is the event reconstructor of a gamma-camera module SoC. Each lane takes the strip
hits of one CZT crystal, calibrates them, adds back charge shared between neighbouring strips,
pairs anode and cathode hits in a one-cycle commit loop, and corrects each pairing for
strip-pair gain and depth. An output stage merges the lanes into one 64-bit interaction stream.
Configuration, map loading and status use APB. The block is built in sky130hd for 104 MHz with
three lanes, the lane count whose synthesized size comes nearest the planned 90,000 cells, and
11 SRAM macros. The specification is doc/plan.rst and doc/interface.rst.

![Routed layout of czt_recon](runs/czt_recon.png)

**A0 and B1 are signed off.** The whole sign-off of commit 125050d (whole sign-off 6), started
from a clean clone by `make signoff SIGNOFF_FLAGS=--record`, read the routed A0 database after the
ECO stage in both modes at three corners and ended SIGNOFF PASS with 29 checks passed, and B1,
made from A0's spare cells on that database in the same `make signoff`, ended SIGNOFF PASS with
30 checks passed, among them the frozen check against A0. Every project check of both passed, and
the `make signoff` ended with exit 0 (run record "Whole sign-off on the final layout"). Release
1.0 is not declared: the global route still leaves overflow, which stands in the pending list, and
a release run allows nothing open.

## Targets and results

Each figure names the run and commit that made it (runs/README.rst lists the runs). Figures
through an SRAM rest on the kit's typical-only abstract views and are estimates. Whole sign-off 6
read the layout that a clean clone of 125050d built. Its flow files are those of a2c9de4, the
layout with the east column's pin-side channels blocked and no register zone (merged as d9f4202),
which replaced the layout of b2dccb6 (whole sign-off 5, f4292a3). A clean clone of a2c9de4 gave
the same `6_eco` DEF (sha256 22336996b68e) and B1 DEF (8efc04b56177) and the same figures; the hand-off
views, the B1 margins and B1's proof were made in that clone.

### A0

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns uncertainty | +0.853 ns worst setup slack, both modes, in lane 0's ranking stage (+0.601 ns on the layout of b2dccb6) | whole sign-off 6, 125050d |
| Hold | at the fast corner too, 50 ps uncertainty | +0.055 ns worst hold slack, every corner and mode | whole sign-off 6, 125050d |
| APB clock | 50 MHz, asynchronous to the core clock | 20 ns; crossings bounded by 9.6 ns maximum delays; crossing check passes | whole sign-off 6, 125050d |
| Modes | `func`, and `shift` at 25 MHz | both timed at three corners, 45 of 45 slack items | whole sign-off 6, 125050d |
| Hit inputs, interaction output, APB | 3.8, 4.8 and 9 ns budgets on the west, east and north edges | the sdc and slack checks pass; 102 pins west, 66 east, 124 north | whole sign-off 6, 125050d |
| Outline | fixed at RTL freeze: die 2886.96 x 2227.68 um (6,431,223 um2), 58% starting utilization | goal on `die_area_um2` passes; 58.0% at the start, 58.5% placed, 60.9% after the ECO stage (3,850,654 um2 of cells and macros) | whole sign-off 6, 125050d |
| Layers | signals met1 to met4, power met4 and met5 | no signal above met4, no strap above met5 | whole sign-off 6, 125050d |
| Global route | no overflow before detailed routing | 61 tracks on 58 gcell edges at the first global route, 22 on 21 at the route of the repaired placement (46 and 53 on the layout of b2dccb6, 998 at first); all but four a single track on one edge; pending | whole sign-off 6, 125050d (route stage) |
| Static IR drop | 3% per rail, each SRAM at 6 mW | 0.84% (15.2 mV) on VPWR, 0.85% (15.2 mV) on VGND, with met4 straps only in the macro channels, fed at the strap ends on the block edges | whole sign-off 6, 125050d |
| Power | (estimate) | 123.1 mW, 81.1 mW of it in the SRAMs and 29.2 mW in the clock, on the workload at tt | whole sign-off 6, 125050d |
| Throughput | one event every 16 cycles a lane | 16.000 cycles per event at `out_data` | whole sign-off 6, 125050d |
| Commit to interaction | at most 10 cycles | 9 cycles by design, checked by two RTL assertions | whole sign-off 6, 125050d |
| Size | about 90,000 cells, 14 SRAM macros at four lanes | 87,812 synthesized cells at three lanes (86,870 without buffers and ties), 11 SRAM macros | whole sign-off 6, 125050d |
| Scan | full scan, 16 chains, clock gating | 16 chains of 20,903 flops; shift simulation and four-state check pass | whole sign-off 6, 125050d |
| Clock tree | a designed tree; budgets of 3.5 ns insertion and 0.4 ns skew at ss (doc/plan.rst, section Clock structure) | 4.295 to 4.746 ns at ss (skew 0.451 ns), 1.505 to 1.687 ns at ff (0.182 ns); port registers within 0.173 ns of their mean; clock slew 140.6 ps at tt; both budgets missed (run record "Clock tree and SRAM read capture") | whole sign-off 6, 125050d |
| SRAM read capture | at least 0.10 ns at every corner | +0.517 ns at ss, +0.226 ns at tt, +0.117 ns at ff | whole sign-off 6, 125050d |
| Resets | each alone and both, at their minimum length, from a random start | 12 random-start runs (three cases, seeds 1 to 4) pass, twice in the same `make signoff` | whole sign-off 6, 125050d |
| Gate-level, proofs, crossings | sign-off's gatesim, rtl, equiv, structure, crossings | all pass; the register-level proof leaves 389 of 62,063 compare points to random cycles; the project's proof of the final netlist against the RTL passes from the end of a reset, last in the same `make signoff` | whole sign-off 6, 125050d |
| Bench, coverage, mutants | sign-off's bars | 16 of 16 items; 100% of lines and branches; 28 of 30 and 19 of 20 mutants caught | whole sign-off 6, 125050d |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes, density not checked) | whole sign-off 6, 125050d |
| Slew and capacitance | Liberty's and the SDC's limits, 150 ps clock slew at tt | 0 pins over at every corner | whole sign-off 6, 125050d |

### B1

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Metal-only change | no cell added, removed, resized or moved; nothing changed through li1 | 86 spare cells reconnected; sign-off's frozen check finds 0 changes to base layers, ports, pins, pin order, outline and clock tree, and its goals 0 cells added, removed, resized or moved; the layer comparison finds no difference on 21 layers through li1 | whole sign-off 6 of B1, 125050d |
| Gate count | each change within 30 gates | 24 gates in each lane's copy of the pairing (72 in all), 12 gates and 2 flops for the hit-overflow status; 86 spare cells | whole sign-off 6 of B1, 125050d |
| Function | the patched RTL | proved equal to the patched RTL (`make b1_equiv`) in the clean clone of a2c9de4, on the same B1 (DEF sha256 8efc04b56177); sign-off's equiv, gatesim and rtl checks pass; the B1 bench, its coverage and mutants run in its sign-off | whole sign-off 6 of B1, 125050d |
| Timing | as A0 | sign-off's slack passes: +0.752 ns setup (lane 0's loop candidates into its last-of-event register, which B1 rewires), +0.054 ns hold | whole sign-off 6 of B1, 125050d |
| Electrical | Liberty's and the SDC's limits | 0 pins over at every corner; the interrupt register's new data and the long branches to the spare cells are driven by A0 buffers (eco/README.rst) | whole sign-off 6 of B1, 125050d |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, among them frozen, goals 7 of 7, DRC and LVS clean, bench, 100% coverage, mutants 29 of 30 and 19 of 20, drop 0.85% | whole sign-off 6 of B1, 125050d |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage in sign-off, the random-start runs, the layout through the ECO stage, the floorplan check, early sign-off on the placed layout, sign-off's routed checks on the database after the ECO stage, the SRAM read-capture margin, the scan and four-state checks, equivalence of the final netlist with the RTL, and B1 made on that database and proved equal to the patched RTL |
| `make bench` | every testbench run in Verilator, and one in the four-state simulator |
| `make reset_random` | the random-start runs: the bench in the simulator from a random state of every register, with each reset at its minimum length, alone and together, for seeds 1 to 4 |
| `make synth` | synthesis at `LANES=3` |
| `make floorplan place cts route eco gds` | the layout flow, stage by stage; each stage restarts from the saved database of the one before |
| `make signoff` | rebuilds everything to the GDS, runs the whole sign-off of A0 and then the project's own checks (floorplan and utilization, scan shift, four-state, random-start runs, SRAM read capture, clock insertion delay and skew), then `make b1_signoff`, and last the proof of the final netlist against the RTL |
| `make sram_capture clock_report` | the SRAM read-capture margin and the clock tree's insertion delay and skew at each corner |
| `make model` | regenerates the test cases from the reference model |
| `make b1_synth b1_bench` | applies the B1 patches to a copy of the RTL, then synthesizes or simulates it |
| `make b1_layout b1_equiv b1_timing` | makes both B1 changes from spare cells on a copy of the routed A0 database, proves the result equal to the patched RTL, and times it |
| `make b1_gds` | merges the B1 layout into its GDS |
| `make views` | writes the hand-off views of A0 and B1 into `build/handoff` (GDS, abstract LEF, netlists, and Liberty, SPEF and integration SDC at ss, tt and ff), from the layouts as they stand, and checks each timing model against flat timing (doc/integration.rst) |
| `make macro_views` | the run-time copies of the SRAM views that the flow reads |
| `make b1_signoff` | the whole sign-off of B1 (`signoff/czt_recon_b1.toml`), then the layer comparison with A0 through li1, the scan shift of the B1 netlist and B1's other own checks; `make signoff` runs it after A0 |
| `make layer_compare b1_margins b1_spares` | the layer comparison alone, the worst slack of each endpoint group that B1 changes, and the spare cells used and left |

CI runs `.ci/run`, which installs what the checks use and then calls `make ci`. On commit 6ec07d4 it passed in 1,751 s (29 minutes), and `.ci/run` in a fresh clone of d6a1666 with an empty HOME passed in 28 minutes. On the final layout, `.ci/run` in a fresh clone of 125050d with an empty HOME passed in 2,179 s (36 minutes), run at a lower priority beside whole sign-off 6, and again in a fresh clone of a2f9fcf, alone, in 2,028 s (34 minutes), where it rebuilt the same `6_eco` DEF (sha256 22336996b68e) and B1 DEF (8efc04b56177). CI builds B1's layout and proves it equal to the patched RTL (`make b1_layout b1_equiv`), but leaves out the layer comparison, which runs in `make b1_signoff` and so in `make signoff`: in a fresh clone of d6a1666 the two GDS merges and the comparison took 7 minutes (the comparison 390 s), which would take CI past about 35 minutes. On b0d3a03 it had failed at the equivalence checker's refusal of its own certificate, which the runner now meets with a second proof (tools/README.rst).

## Tools

The project needs the `signoff` command, which is its sign-off, and synthesis, place-and-route,
simulation and equivalence tools, Verilator, OpenROAD, KLayout, Python 3 with pytest and
docutils, and the sky130A kit with its SRAM macros under `$PDK_ROOT`. tools/README.rst names the
tool that runs each step and its version. Everything that names those four team tools is kept in
tools/.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/, tests/scan/ | generated test cases, and the benches of the scan and four-state checks |
| constraints/ | SDC by mode (`func`, `shift`) and for the layout flow |
| flow/ | the layout flow in OpenROAD's Tcl, and its make include |
| scripts/ | the project's own checks |
| tools/ | the tool layer |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| eco/ | the B1 stepping's RTL, model and bench patches, and its layout scripts |
| doc/ | the plan, the interface specification, the design review and the integration notes |
| runs/ | the table of runs, run records, the layout picture and sign-off excerpts |

## RTL freeze

The RTL is frozen with three lanes. The outline is fixed at a die of 2886.96 x 2227.68 um
(6,431,223 um2) around a core of 2866.72 x 2205.92 um (doc/plan.rst, section Floorplan). A
later RTL change needs a reason from a report, a review or a failing test. The B1 changes are
patches in eco/ that make applies to a copy.

## Open items

- Global routing does not end without overflow, as the plan asks before detailed routing. The
  final layout leaves 61 tracks over the adjusted capacity on 58 gcell edges at the first global
  route and 22 on 21 at the route of the repaired placement, all but four a single track over on
  one edge, mostly in lane 1: at the south-east corner of its hit buffer, at the strap pair west
  of its steering unit and in its ranking stage (46 and 53 on the layout of b2dccb6, 998 at
  first). The router stops once no edge is short of raw tracks, and detailed routing ends with no
  violation. The route stage stops on overflow unless the pending list names it, and it does
  (`global_route_overflow`), so release 1.0 cannot be declared. The run record "Global route
  overflow at lane 1's gap" lists the trials. Blocking the east column's pin-side channels and
  dropping the register file's zone (now in the flow) halved the overflow over six placement seeds
  (19 to 91 tracks against 19 to 238), but no seed reached zero. The router ends 10 to 26 rounds
  into its 50 while the count still falls. Each edge left is over the capacity of both layers of
  its direction, which the router's table splits mostly onto met1 and met2. Annealing after
  legalization, a higher effort, stricter capacity as a guide, long nets held to met3 and met4,
  and rounds of routing obstructions at the overflowing gcells did not clear it (53 to 2,981
  tracks, against 61 and 91 without). As a probe, the overflow falls to 1 or 2 tracks with every
  layer adjustment 0.10 lower, the edge left being the corner of lane 1's hit buffer; the margins
  were not lowered (run record, section "The router's stop, its margins and guided rerouting").
  Setting the two straps of each pair apart, so that they fall into different gcell edges, and
  giving lane 1 more of the band that it shares with lane 2 lowered the mean of three placement
  draws by about a third (the strap spacing took the mean of the last route from 68 to 39 tracks),
  but no draw reached zero, and with the straps apart the last route of the flow's own draw got
  worse (28 tracks against 22), so the strap spacing stays a candidate and was not merged.
  OpenROAD's global router left 180 and 189 tracks on the same placements as the first and last
  routes (run record, section "Strap spacing, room for lane 1 and a second router"). Moving the
  boundary of lane 1's stripe 50 um north, which evens the fill of the lane regions (about 40% for
  lanes 0 and 1, against 36% and 45%), alone or with a placement density of 0.45, with the straps
  on the gcell grid, with the clock-tree stage's repairs changed or with lane 1's map moved east,
  gave means of 18 to 54 tracks over three draws at the first route (23 at best at the last route,
  against 68), and no draw reached zero at either route (run record, section "Lane stripes evened,
  a lower density and straps on the gcell grid"). The scan chains add 4.9% of all nets'
  half-perimeter; ordering each chain by nearest neighbour cut its hops by 28% and left 28, 18 and
  67 tracks at the first route, and rerouting only the nets of the overflowing gcells, held off
  them by obstructions kept from round to round, grew the overflow to 568 tracks after ten rounds
  (run record, section "The last route's overflow, the scan chains, the gates' enables and
  incremental rerouting"). Nine of the 22 tracks of the last route lie at the south mouth of lane
  1's gap.
- The clock tree misses its budgets of 3.5 ns of insertion and 0.4 ns of skew at ss: 4.295 to
  4.746 ns and 0.451 ns. The trunk from the north centre takes about 2.2 ns, three nets of 1 to
  1.7 mm at 0.7 ns a level (run record "Clock tree and SRAM read capture").
- The clock slew at tt is 140.6 ps against the limit of 150 ps, at
  `u_bridge.request_wdata[28]`.
- The proofs of the final netlists against the RTL start from the end of a reset of one tick of
  each clock, since each copy of a clock gate powers up in a state of its own.
- Three mutants survive sign-off's draw, and no bench run that the specification allows can
  catch them (tb/README.rst, section Mutant survivors).
- At the ports, a drop count whose clearing write wins over a same-cycle increment cannot be
  told from a correct design whose write lands a cycle later, since the specification leaves
  that timing free (design review item DR-23).
- Sign-off's register-level proof rests 389 of 62,063 compare points on random cycles, and
  every SRAM path, power and drop figure is an estimate from typical-only views.
