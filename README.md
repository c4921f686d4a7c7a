# czt_recon

`czt_recon` is the event reconstructor of a gamma-camera module SoC. Each lane takes the strip
hits of one CZT crystal, calibrates them, adds back charge shared between neighbouring strips,
pairs anode and cathode hits in a one-cycle commit loop, and corrects each pairing for
strip-pair gain and depth. An output stage merges the lanes into one 64-bit interaction stream.
Configuration, map loading and status use APB. The block is built in sky130hd for 104 MHz with
three lanes, the lane count whose synthesized size comes nearest the planned 90,000 cells, and
11 SRAM macros. The specification is doc/plan.rst and doc/interface.rst.

![Routed layout of czt_recon](runs/czt_recon.png)

**The design is not signed off.** The last whole sign-off run, its open items and the B1
stepping's state are listed below and in signoff/pending.

## Targets and results

Each figure names the run and commit that made it (runs/README.rst lists the runs). Figures
through an SRAM rest on the kit's typical-only abstract views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 104 MHz (9.615 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.3 ns uncertainty | +0.411 ns worst setup slack, both modes | final route, 40ebc42 |
| Hold | at the fast corner too, 50 ps uncertainty | +0.117 ns worst hold slack, every corner and mode | final route, 40ebc42 |
| APB clock | 50 MHz, asynchronous to the core clock | 20 ns; crossings bounded by 9.6 ns maximum delays; crossing check passed on the synthesized netlist | early synthesis, d20c206 |
| Modes | `func`, and `shift` at 25 MHz | both timed at three corners, 45 of 45 slack items | final route, 40ebc42 |
| Hit inputs | 3.8 ns, west edge | budgets pass the sdc check; 102 pins on the west edge | first whole sign-off, f92d13d; final route |
| Interaction output | 4.8 ns, east edge | budgets pass; 66 pins at the east edge's centre | same |
| APB | 9 ns in and out, north edge, with the scan pins | budgets pass; 124 pins on the north edge | same |
| Outline | about 1.3:1 at 58% starting utilization | core 2866.72 x 2205.92 um (1.30), 58.0% at the start, 59% routed | final route, 40ebc42 |
| Layers | signals met1 to met4, power met4 and met5 | no signal above met4, no strap above met5 | final route, 40ebc42 |
| Static IR drop | 3% per rail, each SRAM at 6 mW | 0.34% (6.0 mV), fed at the strap ends on the block edges, at 103.3 mW on the workload | final route, 40ebc42 (sign-off subset) |
| Throughput | one event every 16 cycles a lane | 16.000 cycles per event at `out_data` | bench workload run, 40ebc42 |
| Commit to interaction | at most 10 cycles | 9 cycles by design, checked by two RTL assertions | bench, 40ebc42 |
| Size | about 90,000 cells, 14 SRAM macros at four lanes | 87,823 synthesized cells at three lanes, 11 SRAM macros | final route, 40ebc42 |
| Scan | full scan, 16 chains, clock gating | 16 chains, 20,887 flops, shift simulation passes | final route, 40ebc42 |
| Clock tree | a designed tree; port registers near the mean arrival | 5.36 ns insertion at ss, 0.63 ns skew, port registers within 0.27 ns of the mean, 134.6 ps clock slew at tt | final route, 40ebc42 (sign-off subset) |
| Gate-level, proofs, crossings | sign-off's gatesim, rtl, equiv, structure, crossings | all pass | final route, 40ebc42 (sign-off subset) |
| DRC, LVS | clean | clean | first whole sign-off, f92d13d |
| Slew and capacitance | Liberty's and the SDC's limits | 39 slew misses at ss (worst 2.325 ns against 1.5 ns), 2 at tt, 2 capacitance misses | final route, 40ebc42 (sign-off subset) |
| B1 stepping | metal-only, each change within 30 gates, signed off | RTL patches and a trial on the synthesized netlist (24 gates a lane and 14 gates with 2 flops, no new flop for pairing); no routed ECO yet | B1 trial, 40ebc42 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage in sign-off, the layout through the ECO stage, the floorplan check, early sign-off on the placed layout, sign-off's routed checks on the database after the ECO stage, the SRAM read-capture margin, the scan and four-state checks, and equivalence of the final netlist with the RTL |
| `make bench` | every testbench run in Verilator, and one in the four-state simulator |
| `make synth` | synthesis at `LANES=3` |
| `make floorplan place cts route eco gds` | the layout flow, stage by stage; each stage restarts from the saved database of the one before |
| `make signoff` | rebuilds everything to the GDS, runs the whole sign-off and then the project's own checks |
| `make sram_capture clock_report` | the SRAM read-capture margin and the clock tree's insertion delay and skew at each corner |
| `make model` | regenerates the test cases from the reference model |
| `make b1_synth b1_bench` | applies the B1 patches to a copy of the RTL, then synthesizes or simulates it |

CI runs `.ci/run`, which installs what the checks use and then calls `make ci`.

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
| eco/ | the B1 stepping's RTL, model and bench patches |
| doc/ | the plan, the interface specification and the design review |
| runs/ | the table of runs, run records, the layout picture and sign-off excerpts |

## RTL freeze

The RTL is frozen with three lanes. The outline is fixed at a die of 2886.96 x 2227.68 um
(6,431,263 um2) around a core of 2866.72 x 2205.92 um (doc/plan.rst, section Floorplan). A
later RTL change needs a reason from a report, a review or a failing test. The B1 changes are
patches in eco/ that make applies to a copy.

## Open items

- The design is not signed off. The last whole sign-off run (runs/first_signoff.rst) read an
  earlier layout whose netlist stopped power, the drop, gate-level simulation and the
  register-level proofs. On the final route those checks, the placement, clocks, routing,
  antenna, macros, grid and slack checks were run as subsets and pass, and electrical fails;
  DRC and LVS passed only on the earlier layout. A whole run on the final database is the next
  work.
- The ECO stage on the routed database cleared slew and capacitance in one round on the earlier
  layouts; on the final one it takes three rounds and still leaves the misses above.
- The SRAM read-capture margin (`make sram_capture`) fails on the routed database at the fast
  corner by 0.060 ns on lane 1's gain-and-offset RAM. The ECO stage with SRAM hold views mends
  it (+0.036 ns, runs/sram_capture.rst) but leaves 6 slow-corner slew misses and one
  capacitance miss on its own buffers.
- The clock tree's insertion delay is about 5 ns at the slow corner, because each lane's
  datapath clock gate drives about 6,500 registers.
- B1: the routed ECO from spare cells, its sign-off configuration with a `[frozen]` table and
  the GDS layer comparison are not done.
- `runs/signoff.csv` has no row yet, so sign-off's record check fails until a whole run is made
  with `--record`.
