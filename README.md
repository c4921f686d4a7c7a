# czt_recon

`czt_recon` is the event reconstructor of a gamma-camera module SoC. Each lane takes the strip
hits of one CZT crystal, calibrates them, adds back charge shared between neighbouring strips,
pairs anode and cathode hits in a one-cycle commit loop, and corrects each pairing for
strip-pair gain and depth. An output stage merges the lanes into one 64-bit interaction stream.
Configuration, map loading and status use APB. The block is built in sky130hd for 104 MHz with
three lanes, the lane count whose synthesized size comes nearest the planned 90,000 cells, and
11 SRAM macros. The specification is doc/plan.rst and doc/interface.rst.

![Routed layout of czt_recon](runs/czt_recon.png)

**The design is not yet signed off.** The requirements count a design as signed off when one `make
signoff` ends with SIGNOFF PASS at every level and every project script passing, with nothing left
in `signoff/pending`. The pending list still holds the global-route overflow (4 tracks at the first
global route and 4 at the last), so that definition is not met and release 1.0 is not declared.
Whole sign-off 12 (commit b4dc583), started from a clean clone by `make signoff
SIGNOFF_FLAGS=--record`, read the routed A0 database after the ECO stage in both modes at three
corners and ended SIGNOFF PASS with 29 checks passed; B1, made from A0's spare cells on that
database in the same `make signoff`, ended SIGNOFF PASS with 30 checks passed, among them the frozen
check against A0. Every project check of both passed, the layer comparison and the proof of the
final netlist against the RTL among them, and the `make signoff` exited 0 after 124 minutes (run
record "Whole sign-off on the final layout", section Twelfth run). Setup holds at ss, but with only
+0.006 ns on one input path of A0 and +0.003 ns on the same path of B1 (section Open items).

## Targets and results

Each figure names the run and commit that made it (runs/README.rst lists the runs). Figures
through an SRAM rest on the kit's typical-only abstract views and are estimates. Whole sign-off 12
read the layout that a clean clone of b4dc583 built: the RTL of the repair at the edge that takes a
map access in (38d7860, run record "Reset at the edge that takes a map access in"), on the reset
repair, the power grid and the B1 edit script of whole sign-off 11. It replaced the layout of
whole sign-off 11 (3cda2b3). The project's build of the same RTL and flow files (before 38d7860
was committed, with the same synthesis input) and the CI runs of b4dc583 and ceba357 built the
same A0 and B1 DEFs byte for byte (sha256 4e8dca13b1a8 and 5ff1485a858d); the hand-off views were
made in the clone of whole sign-off 12, and the B1 margins, the spare-cell report and the pictures
in the project's build.

### A0

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns uncertainty | +0.006 ns worst setup slack, both modes, on the input `out_ready` into the output stage's `buffer_entry[0][47]` under the east edge's 4.8 ns budget, through two hold buffers; the next paths, all from `out_ready`, have +0.209 ns or more, and every register-to-register path +0.223 ns or more (+0.311 ns in lane 1's ranking stage on the layout of whole sign-off 11) | whole sign-off 12, b4dc583 |
| Hold | at the fast corner too, 50 ps uncertainty | +0.083 ns worst hold slack, every corner and mode (+0.090 ns in whole sign-off 11) | whole sign-off 12, b4dc583 |
| APB clock | 50 MHz, asynchronous to the core clock | 20 ns; crossings bounded by 9.6 ns maximum delays; the crossings check passes with the reset scheme limited to the four reset synchronizer stages | whole sign-off 12, b4dc583 |
| Resets into other domains | each reset asserted at once, released through a synchronizer; an answer whole or refused; map words kept but the one being written | the core's reset reaches the APB bridge only as data; the registers that drive a map's port 0 are cleared at a clock edge, and so are the register file's `cfg_valid` and `cfg_open`, which load the lane's access registers and keep its configuration clock running, so a write cut by the reset lands whole on its own word or not at all; RTL assertions check those pins and the access registers' inputs at every change, and `+test=reset_instant` drives them (run records "Reset crossings into the APB answer and the maps" and "Reset at the edge that takes a map access in") | whole sign-off 12, b4dc583 |
| Modes | `func`, and `shift` at 25 MHz | both timed at three corners, 45 of 45 slack items | whole sign-off 12, b4dc583 |
| Hit inputs, interaction output, APB | 3.8, 4.8 and 9 ns budgets on the west, east and north edges | the sdc and slack checks pass; 102 pins west, 66 east, 124 north | whole sign-off 12, b4dc583 |
| Outline | fixed at RTL freeze: die 2886.96 x 2227.68 um (6,431,223 um2), 58% starting utilization | goal on `die_area_um2` passes; 57.9% at the start, 58.4% placed, 60.6% after the ECO stage (3,834,814 um2 of cells and macros) | whole sign-off 12, b4dc583 |
| Layers | signals met1 to met4, power met4 and met5 | no signal above met4, no strap above met5; met3 and met4 tracks at 0.62 um | whole sign-off 12, b4dc583 |
| Global route | no overflow before detailed routing | 4 tracks on 4 gcell edges at the first global route, 4 on 4 at the route of the repaired placement, two at the south-west corner of lane 1's gain map and two at the north-west corner of the lower output FIFO (4 and 5 on the layout of whole sign-off 11, 3 and 3 on that of whole sign-off 8, 998 at first); pending | whole sign-off 12, b4dc583 (route stage) |
| Static IR drop | 3% per rail, each SRAM at 6 mW, shared with the chip's grid | 1.27% (22.8 mV) on VPWR, 1.24% (22.3 mV) on VGND, fed only at the strap ends that the chip's grid can reach (met5 at the east, met4 at the north and south; the digitizer interface abuts the west edge), with met5 straps of 30.6 um; the chip's grid keeps 1.73%. Whole sign-off 11 read 1.43% and 1.17% on the layout of the reset repair | whole sign-off 12, b4dc583 |
| Power | (estimate) | 123.3 mW, 81.1 mW of it in the SRAMs and 29.4 mW in the clock, on the workload at tt | whole sign-off 12, b4dc583 |
| Throughput | one event every 16 cycles a lane | 16.000 cycles per event at `out_data` | whole sign-off 12, b4dc583 |
| Commit to interaction | at most 10 cycles | 9 cycles by design, checked by two RTL assertions | whole sign-off 12, b4dc583 |
| Size | about 90,000 cells, 14 SRAM macros at four lanes | 87,660 synthesized cells at three lanes (86,830 without buffers and ties), 11 SRAM macros | whole sign-off 12, b4dc583 |
| Scan | full scan, 16 chains, clock gating | 16 chains of 20,903 flops; shift simulation and four-state check pass | whole sign-off 12, b4dc583 |
| Clock tree | a designed tree; budgets of 3.5 ns insertion and 0.4 ns skew at ss (doc/plan.rst, section Clock structure) | 4.316 to 4.724 ns at ss (skew 0.408 ns), 1.499 to 1.651 ns at ff (0.152 ns); port registers within 0.229 ns of their mean; clock slew 110.9 ps at tt; both budgets missed, skew by 8 ps (4.333 to 4.861 ns and 0.529 ns on the layout of whole sign-off 11) | whole sign-off 12, b4dc583 |
| SRAM read capture | at least 0.10 ns at every corner | +0.531 ns at ss, +0.234 ns at tt, +0.118 ns at ff | whole sign-off 12, b4dc583 |
| Resets | each alone and both, at their minimum length, from a random start | 12 random-start runs (three cases, seeds 1 to 4) pass, twice in the same `make signoff` | whole sign-off 12, b4dc583 |
| Gate-level, proofs, crossings | sign-off's gatesim, rtl, equiv, structure, crossings | all pass; the register-level proof leaves 393 of 62,063 compare points to random cycles; the project's proof of the final netlist against the RTL, from the end of a reset, EQUIVALENT at 4 threads in that `make signoff`, the checker's first certificate refused and the second accepted; EQUIVALENT at 2 threads in the project's build and in the CI run of ceba357 | whole sign-off 12, b4dc583 |
| Bench, coverage, mutants | sign-off's bars | 16 of 16 items; 100% of lines and branches; 28 of 30 and 18 of 20 mutants caught; the four that survive are argued (Testbench, section Mutant survivors) | whole sign-off 12, b4dc583 |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes, density not checked) | whole sign-off 12, b4dc583 |
| Slew and capacitance | Liberty's and the SDC's limits, 150 ps clock slew at tt | 0 pins over at every corner | whole sign-off 12, b4dc583 |

### B1

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Metal-only change | no cell added, removed, resized or moved; nothing changed through li1 | 86 spare cells reconnected; 211 A0 nets rewired and 84 new nets routed; sign-off's frozen check finds 0 changes to base layers, ports, pins, pin order, outline and clock tree, and its goals 0 cells added, removed, resized or moved; the layer comparison finds no difference on 21 layers through li1 | whole sign-off 12 of B1, b4dc583 |
| Gate count | each change within 30 gates | 24 gates in the pairing's copy of each lane (72 in all), 12 gates and 2 flops for the hit-overflow status; 86 spare cells | whole sign-off 12 of B1, b4dc583 |
| Function | the patched RTL | proved equal to the patched RTL (`make b1_equiv`) in the CI runs of b4dc583 and ceba357 and twice at 2 threads in the project's build, on the same B1 (DEF sha256 5ff1485a858d); sign-off's equiv, gatesim and rtl checks pass; the B1 bench, its coverage and mutants run in its sign-off | whole sign-off 12 of B1, b4dc583 |
| Timing | as A0 | sign-off's slack passes: +0.003 ns setup (the input `out_ready`, as in A0, 3 ps less), +0.083 ns hold; the endpoint groups that B1 changes have +0.291 ns or more at ss (lane 2's last-of-event flags, +0.835 ns in A0) and +0.175 ns or more at ff in the flow's timer | whole sign-off 12 of B1, b4dc583; margins in the project's build of the same layouts |
| Electrical | Liberty's and the SDC's limits | 0 pins over at every corner; the long branches of lane 1's rank inputs and of write-data bit 8 are driven by A0 buffers (Spare cells, section A0 cells for B1's long wires) | whole sign-off 12 of B1, b4dc583 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, among them frozen, goals 7 of 7, DRC and LVS clean, bench, 100% coverage, mutants 29 of 30 and 18 of 20, drop 1.27% | whole sign-off 12 of B1, b4dc583 |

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

CI runs `.ci/run`, which installs what the checks use and then calls `make ci`. On ceba357, after whole sign-off 12, `.ci/run` in a fresh clone with an empty HOME passed in 1,755 s (29 minutes), with the same `6_eco` DEF (sha256 4e8dca13b1a8) and B1 DEF (5ff1485a858d) as whole sign-off 12 and both proofs EQUIVALENT at 2 threads; on b4dc583 it had passed in 1,782 s with both proofs EQUIVALENT at 4 threads, run at a lower priority beside whole sign-off 12. The proofs run at 2 threads since ceba357, after the checker refused certificates of the B1 netlist at 4 threads (tools/README.rst). On 43f1d40, after whole sign-off 11, `.ci/run` in a fresh clone with an empty HOME passed in 1,359 s (23 minutes), with the same `6_eco` and B1 DEFs and both proofs EQUIVALENT. On the layout of the reset repair, `.ci/run` in a fresh clone of a284181 with an empty HOME passed in 1,701 s (28 minutes), run at a lower priority beside whole sign-off 10, where it rebuilt the same `6_eco` DEF (sha256 f7465ae251e4) and B1 DEF (b7be69e5a830) as whole sign-offs 10 and 11 and proved both netlists EQUIVALENT; 3cda2b3 adds only a bench check after it. On the layout of whole sign-off 8, `.ci/run` in a fresh clone of 9a08b37 passed in 2,106 s (35 minutes). The run before it, in a fresh clone of 734e66c on the layout of 89bb751, failed at the equivalence checker's refusal of both of its certificates at 8 threads; the proofs then ran at 4 threads (tools/README.rst). On commit 6ec07d4 CI passed in 1,751 s (29 minutes), and on the layout of whole sign-off 6 in 2,179 s and 2,028 s. CI builds B1's layout and proves it equal to the patched RTL (`make b1_layout b1_equiv`), but leaves out the layer comparison, which runs in `make b1_signoff` and so in `make signoff`: in a fresh clone of d6a1666 the two GDS merges and the comparison took 7 minutes (the comparison 390 s; 419 s in whole sign-off 12), which would take CI past about 35 minutes.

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

- Global routing does not end without overflow, as the plan asks before detailed routing. The final
  layout leaves 4 tracks over the adjusted capacity on 4 gcell edges at the first global route and 4
  on 4 at the route of the repaired placement, two at the south-west corner of lane 1's gain map,
  where the gap west of the map opens onto lane 1's band, and two at the north-west corner of the
  lower output FIFO (4 and 5 on the layout of whole sign-off 11, 3 and 3 on that of whole sign-off
  8, 61 and 22 on that of whole sign-off 6, 998 at first). No overflow work was done with the reset
  repairs. The router stops once no edge is short of raw tracks, and detailed routing ends
  with no violation. The route stage stops on overflow unless the pending list names it, and it does
  (`global_route_overflow`), so release 1.0 cannot be declared. The run record "Global route
  overflow at lane 1's gap" lists the trials. The last change laid the met3 and met4 tracks at 0.62
  um, the pitch of a wire beside a via, after which no vertical edge was left over capacity; kept
  every other rail stack at the two strap pairs in the lanes' bands; and put each macro's pin edge
  on a line of the gcell grid. Over six placement draws (before the leaves of `pclk` were held to
  their span, which changed every route) it left 0 to 29 tracks at the first route (mean 7, against
  46 before) and 1 to 14 at the route of the repaired placement (mean 5, against 68 over three
  draws). What was left then lay in lane 1's band right under its macro row, most of it where the cells
  kept out of the gap's partial blockage stand at up to 72% just east of its edge. Padding the cells
  of the overflowing gcells and rerouting their nets around obstructions did not remove the last
  tracks (run record, section "Tracks at the rules' pitch, thinned rail stacks and pin edges on the
  gcell grid"). Earlier trials that did not help (the router's rounds and effort, stricter capacity
  as a guide, long nets on met3 and met4, a second router, the scan order, a lower density, evened
  stripes) are in the earlier sections; as a probe on the layout before the last change, the
  overflow fell to 1 or 2 tracks with every layer adjustment 0.10 lower, and the margins were not
  lowered.
- The clock tree misses its budgets of 3.5 ns of insertion and 0.4 ns of skew at ss: 4.316 to
  4.724 ns and 0.408 ns (4.333 to 4.861 ns and 0.529 ns on the layout of whole sign-off 11). The
  trunk from the north centre takes about 2.2 ns, three nets of 1 to 1.7 mm at 0.7 ns a level (run
  record "Clock tree and SRAM read capture").
- Setup at ss holds with +0.006 ns on the input `out_ready` into the output stage's
  `buffer_entry[0][47]`, whose path carries two hold buffers (0.84 ns) that repair put in for the
  fast corner; sign-off passes, but that path has almost no margin. Every other path has +0.209 ns
  or more.
- The proofs of the final netlists against the RTL start from the end of a reset of one tick of
  each clock, since each copy of a clock gate powers up in a state of its own.
- Four mutants survive sign-off's draw, and no bench run that the specification allows can
  catch them (tb/README.rst, section Mutant survivors). The simulations behind the arguments for
  13, 30 and 104 ran on the RTL before the reset repair and were not repeated; that for 91 ran on
  the RTL of the map take-in repair.
- The bound of four `pclk` cycles within which an access open at the assertion of `rst_n` ends
  (interface specification, section Resets) is derived from the RTL, and no bench run measures it.
- At the ports, a drop count whose clearing write wins over a same-cycle increment cannot be
  told from a correct design whose write lands a cycle later, since the specification leaves
  that timing free (design review item DR-23).
- Sign-off's register-level proof rests 393 of 62,063 compare points on random cycles, and
  every SRAM path, power and drop figure is an estimate from typical-only views.
