# czt_recon

`czt_recon` is the event reconstructor of a gamma-camera module SoC. Each lane takes the strip
hits of one CZT crystal, calibrates them, adds back charge shared between neighbouring strips,
pairs anode and cathode hits in a one-cycle commit loop, and corrects each pairing for
strip-pair gain and depth. An output stage merges the lanes into one 64-bit interaction stream.
Configuration, map loading and status use APB. The block is built in sky130hd for 104 MHz with
three lanes, the lane count whose synthesized size comes nearest the planned 90,000 cells, and
11 SRAM macros. The specification is doc/plan.rst and doc/interface.rst.

![Routed layout of czt_recon](runs/czt_recon.png)

**A0 and B1 are signed off.** The whole sign-off of commit 2cb2fd0 (whole sign-off 8), started from
a clean clone by `make signoff SIGNOFF_FLAGS=--record`, read the routed A0 database after the ECO
stage in both modes at three corners and ended SIGNOFF PASS with 29 checks passed, and B1, made from
A0's spare cells on that database in the same `make signoff`, ended SIGNOFF PASS with 30 checks
passed, among them the frozen check against A0. Every project check of both passed but the last, the
proof of the final netlist against the RTL: at the 8 threads of that commit's tool layer the
equivalence checker refused both of its certificates (tools/README.rst), so the `make signoff` ended
with exit 2. The same netlists of A0 and B1 were proved EQUIVALENT at 4 threads in the CI run of
9a08b37, whose tool layer runs every proof at 4 threads, and A0's again by `make equiv THREADS=4` in
the same clone, after the `make signoff` (run record "Whole sign-off on the final layout"). Release
1.0 is not declared: the global route still leaves overflow, which stands in the pending list, and a
release run allows nothing open.

## Targets and results

Each figure names the run and commit that made it (runs/README.rst lists the runs). Figures
through an SRAM rest on the kit's typical-only abstract views and are estimates. Whole sign-off 8
read the layout that a clean clone of 2cb2fd0 built: the met3 and met4 tracks at 0.62 um, every
other rail stack at the two strap pairs in the lanes' bands and each macro's pin edge on the gcell
grid (89bb751), and the leaves of `pclk` held to their span (2cb2fd0). It replaced the layout of
whole sign-off 6 (125050d). Whole sign-off 7 read the layout of 89bb751 and failed A0 on the clock
slew at tt (192.5 ps at one `pclk` leaf), which 2cb2fd0 mends. CI in a fresh clone of 9a08b37
rebuilt the same `6_eco` DEF (sha256 0fcd93bc7e69) and B1 DEF (e4ab0664b2f6). The hand-off views,
the B1 margins and the spare-cell report were made in the clone of whole sign-off 8 after its
sign-off of A0.

### A0

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns uncertainty | +0.428 ns worst setup slack, both modes, in lane 1's intake (the gain multiply into `product_low`); +0.853 ns on the layout of whole sign-off 6 | whole sign-off 8, 2cb2fd0 |
| Hold | at the fast corner too, 50 ps uncertainty | +0.096 ns worst hold slack, every corner and mode | whole sign-off 8, 2cb2fd0 |
| APB clock | 50 MHz, asynchronous to the core clock | 20 ns; crossings bounded by 9.6 ns maximum delays; crossing check passes | whole sign-off 8, 2cb2fd0 |
| Modes | `func`, and `shift` at 25 MHz | both timed at three corners, 45 of 45 slack items | whole sign-off 8, 2cb2fd0 |
| Hit inputs, interaction output, APB | 3.8, 4.8 and 9 ns budgets on the west, east and north edges | the sdc and slack checks pass; 102 pins west, 66 east, 124 north | whole sign-off 8, 2cb2fd0 |
| Outline | fixed at RTL freeze: die 2886.96 x 2227.68 um (6,431,223 um2), 58% starting utilization | goal on `die_area_um2` passes; 58.0% at the start, 58.5% placed, 60.6% after the ECO stage (3,833,769 um2 of cells and macros) | whole sign-off 8, 2cb2fd0 |
| Layers | signals met1 to met4, power met4 and met5 | no signal above met4, no strap above met5; met3 and met4 tracks at 0.62 um | whole sign-off 8, 2cb2fd0 |
| Global route | no overflow before detailed routing | 3 tracks on 3 gcell edges at the first global route, 3 on 2 at the route of the repaired placement, all at the south-west corner of lane 1's gain map (61 and 22 on the layout of whole sign-off 6, 998 at first); pending | whole sign-off 8, 2cb2fd0 (route stage) |
| Static IR drop | 3% per rail, each SRAM at 6 mW | 1.14% (20.5 mV) on VPWR, 1.24% (22.4 mV) on VGND, with met4 straps only in the macro channels and every other rail stack at the two pairs in the lanes' bands, fed at the strap ends on the block edges (0.85% with every stack in whole sign-off 6) | whole sign-off 8, 2cb2fd0 |
| Power | (estimate) | 123.2 mW, 81.1 mW of it in the SRAMs and 29.4 mW in the clock, on the workload at tt | whole sign-off 8, 2cb2fd0 |
| Throughput | one event every 16 cycles a lane | 16.000 cycles per event at `out_data` | whole sign-off 8, 2cb2fd0 |
| Commit to interaction | at most 10 cycles | 9 cycles by design, checked by two RTL assertions | whole sign-off 8, 2cb2fd0 |
| Size | about 90,000 cells, 14 SRAM macros at four lanes | 87,812 synthesized cells at three lanes (86,870 without buffers and ties), 11 SRAM macros | whole sign-off 8, 2cb2fd0 |
| Scan | full scan, 16 chains, clock gating | 16 chains of 20,903 flops; shift simulation and four-state check pass | whole sign-off 8, 2cb2fd0 |
| Clock tree | a designed tree; budgets of 3.5 ns insertion and 0.4 ns skew at ss (doc/plan.rst, section Clock structure) | 4.206 to 4.670 ns at ss (skew 0.463 ns), 1.465 to 1.623 ns at ff (0.159 ns); port registers within 0.236 ns of their mean; clock slew 104.4 ps at tt (140.6 ps in whole sign-off 6, before `pclk`'s leaves were held to their span); both budgets missed (run record "Clock tree and SRAM read capture") | whole sign-off 8, 2cb2fd0 |
| SRAM read capture | at least 0.10 ns at every corner | +0.514 ns at ss, +0.225 ns at tt, +0.117 ns at ff | whole sign-off 8, 2cb2fd0 |
| Resets | each alone and both, at their minimum length, from a random start | 12 random-start runs (three cases, seeds 1 to 4) pass, twice in the same `make signoff` | whole sign-off 8, 2cb2fd0 |
| Gate-level, proofs, crossings | sign-off's gatesim, rtl, equiv, structure, crossings | all pass; the register-level proof leaves 394 of 62,063 compare points to random cycles; the project's proof of the final netlist against the RTL, from the end of a reset, ended without an answer at 8 threads in that `make signoff` (both certificates refused) and passes at 4 threads, in the CI run of 9a08b37 on the same netlist and again in the same clone | whole sign-off 8, 2cb2fd0 |
| Bench, coverage, mutants | sign-off's bars | 16 of 16 items; 100% of lines and branches; 28 of 30 and 19 of 20 mutants caught | whole sign-off 8, 2cb2fd0 |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes, density not checked) | whole sign-off 8, 2cb2fd0 |
| Slew and capacitance | Liberty's and the SDC's limits, 150 ps clock slew at tt | 0 pins over at every corner | whole sign-off 8, 2cb2fd0 |

### B1

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Metal-only change | no cell added, removed, resized or moved; nothing changed through li1 | 87 spare cells reconnected; sign-off's frozen check finds 0 changes to base layers, ports, pins, pin order, outline and clock tree, and its goals 0 cells added, removed, resized or moved; the layer comparison finds no difference on 21 layers through li1 | whole sign-off 8 of B1, 2cb2fd0 |
| Gate count | each change within 30 gates | 24 gates in the pairing's copies of lanes 0 and 2 and 25 in lane 1 (73 in all), 12 gates and 2 flops for the hit-overflow status; 87 spare cells | whole sign-off 8 of B1, 2cb2fd0 |
| Function | the patched RTL | proved equal to the patched RTL (`make b1_equiv`) in the CI run of 9a08b37, on the same B1 (DEF sha256 e4ab0664b2f6); sign-off's equiv, gatesim and rtl checks pass; the B1 bench, its coverage and mutants run in its sign-off | whole sign-off 8 of B1, 2cb2fd0 |
| Timing | as A0 | sign-off's slack passes: +0.428 ns setup (lane 1's intake, as in A0), +0.094 ns hold; the endpoint groups that B1 changes have +0.302 ns or more at ss in the flow's timer | whole sign-off 8 of B1, 2cb2fd0 |
| Electrical | Liberty's and the SDC's limits | 0 pins over at every corner; the interrupt register's new data and the long branches to the spare cells are driven by A0 buffers (eco/README.rst) | whole sign-off 8 of B1, 2cb2fd0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, among them frozen, goals 7 of 7, DRC and LVS clean, bench, 100% coverage, mutants 29 of 30 and 19 of 20, drop 1.24% | whole sign-off 8 of B1, 2cb2fd0 |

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

CI runs `.ci/run`, which installs what the checks use and then calls `make ci`. On the final layout, `.ci/run` in a fresh clone of 9a08b37 with an empty HOME passed in 2,106 s (35 minutes), run at a lower priority beside whole sign-off 8, where it rebuilt the same `6_eco` DEF (sha256 0fcd93bc7e69) and B1 DEF (e4ab0664b2f6) as that sign-off. The run before it, in a fresh clone of 734e66c on the layout of 89bb751, failed at the equivalence checker's refusal of both of its certificates at 8 threads; the proofs now run at 4 threads (tools/README.rst). On commit 6ec07d4 CI passed in 1,751 s (29 minutes), and on the layout of whole sign-off 6 in 2,179 s and 2,028 s. CI builds B1's layout and proves it equal to the patched RTL (`make b1_layout b1_equiv`), but leaves out the layer comparison, which runs in `make b1_signoff` and so in `make signoff`: in a fresh clone of d6a1666 the two GDS merges and the comparison took 7 minutes (the comparison 390 s), which would take CI past about 35 minutes.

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
  layout leaves 3 tracks over the adjusted capacity on 3 gcell edges at the first global route and 3
  on 2 at the route of the repaired placement, all at the south-west corner of lane 1's gain map,
  where the gap west of the map opens onto lane 1's band (61 and 22 on the layout of whole sign-off
  6, 998 at first). The router stops once no edge is short of raw tracks, and detailed routing ends
  with no violation. The route stage stops on overflow unless the pending list names it, and it does
  (`global_route_overflow`), so release 1.0 cannot be declared. The run record "Global route
  overflow at lane 1's gap" lists the trials. The last change laid the met3 and met4 tracks at 0.62
  um, the pitch of a wire beside a via, after which no vertical edge was left over capacity; kept
  every other rail stack at the two strap pairs in the lanes' bands; and put each macro's pin edge
  on a line of the gcell grid. Over six placement draws (before the leaves of `pclk` were held to
  their span, which changed every route) it left 0 to 29 tracks at the first route (mean 7, against
  46 before) and 1 to 14 at the route of the repaired placement (mean 5, against 68 over three
  draws). What is left lies in lane 1's band right under its macro row, most of it where the cells
  kept out of the gap's partial blockage stand at up to 72% just east of its edge. Padding the cells
  of the overflowing gcells and rerouting their nets around obstructions did not remove the last
  tracks (run record, section "Tracks at the rules' pitch, thinned rail stacks and pin edges on the
  gcell grid"). Earlier trials that did not help (the router's rounds and effort, stricter capacity
  as a guide, long nets on met3 and met4, a second router, the scan order, a lower density, evened
  stripes) are in the earlier sections; as a probe on the layout before the last change, the
  overflow fell to 1 or 2 tracks with every layer adjustment 0.10 lower, and the margins were not
  lowered.
- Whole sign-off 8's `make signoff` ended with exit 2, since the equivalence checker refused both
  certificates of its last step, the proof of the final netlist, at 8 threads. The tool layer of
  9a08b37 runs the proofs at 4 threads, where the same netlists of A0 and B1 were proved
  EQUIVALENT in CI, but no whole `make signoff` has run with it yet.
- The clock tree misses its budgets of 3.5 ns of insertion and 0.4 ns of skew at ss: 4.206 to
  4.670 ns and 0.463 ns. The trunk from the north centre takes about 2.2 ns, three nets of 1 to
  1.7 mm at 0.7 ns a level (run record "Clock tree and SRAM read capture").
- The proofs of the final netlists against the RTL start from the end of a reset of one tick of
  each clock, since each copy of a clock gate powers up in a state of its own.
- Three mutants survive sign-off's draw, and no bench run that the specification allows can
  catch them (tb/README.rst, section Mutant survivors).
- At the ports, a drop count whose clearing write wins over a same-cycle increment cannot be
  told from a correct design whose write lands a cycle later, since the specification leaves
  that timing free (design review item DR-23).
- Sign-off's register-level proof rests 394 of 62,063 compare points on random cycles, and
  every SRAM path, power and drop figure is an estimate from typical-only views.
