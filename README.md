# Lopper-LSU

Lopper-LSU is the load-ordering and memory-dependence-prediction block of a server core. It holds the
32-entry memory issue queue, the load queue and four copies of the instruction-distance predictor
("Memory dependence prediction method based on instruction distance", sections 2.1 and 2.2), each copy
on four fakeram7_256x32 banks. Dispatch delivers four memory ops a cycle, the queue issues three loads
and two stores a cycle oldest-first, and two store searches a cycle find younger loads that ran too
early. It is one flat level, `lopper_lsu`, closed on ASAP7 at 800 MHz (SS, 0.63 V, 100 C).

Release 1.0 is tag v1.0. Release 1.1 is tag v1.1: it adds `CTRL[7:4]` (`copy_disable`), one
bit to turn each predictor copy off for lookups, as an ECO on release 1.0's routed database.
The ECO is the patch `eco/copy_disable.patch` on the sources, which `make` applies to a copy
under build/eco1, and `flow/eco1_change.tcl` on the layout. The same ECO puts a hold buffer
before five SRAM pins, because release 1.0's layout was built with the SRAM's own setup and
hold checks at their typical 50 ps, and the constraints now guard them by 10% (55 ps) as they
guard its read delay.

![Layout](runs/layout.png)

The picture is release 1.1's final database of run R21, fill left out: macros in dark grey,
issue-queue flops in red, load-queue flops in blue, predictor flops in green, register-port
flops in ochre, all other cells in light grey, and the 36 cells of the ECO in magenta, drawn
1 um larger on each side so that they show.

## Targets and results

Figures come from run R21 (runs/r21_sram_check_guard.rst): `make signoff
SIGNOFF_FLAGS=--record` in a clean clone, in three calls at commits 0f12b26, cad4cc6 and
d9b74ca joined by the content stamps. It built release 1.0's database, byte for byte as in
R18, then the ECO on it, and ran the sign-off command on signoff/lopper_lsu_eco1.toml and the
project's own checks on the ECO's final database. The sign-off gave **SIGNOFF PASS**, and the
own checks passed. The release run in the project folder on the same databases gave SIGNOFF
PASS with the lock and record checks (runs/reports/r21_release.txt). Slack, power and IR drop
rest on the typical-only SRAM view, so they are estimates.

| Target (specification) | Limit | Measured (R21, release 1.1) | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | setup +2.0 ps in func at SS (disp_lq_free[3]), +297.9 ps at TT, +402.8 ps at FF; shift +825.4 ps at SS | met, estimate |
| Hold at SS and FF | 8 ps uncertainty | +0.8 ps at FF at an issue-queue register (entry_age[262]), in both modes; +26.1 ps at SS, +11.9 ps at TT; the SRAM pins' checks at 55 ps, worst SRAM pin +5.5 ps at FF | met, estimate |
| Register-port clock | 10 ns, asynchronous | its port registers lie within 3.9 ps of their mean of 143.2 ps | met |
| Uncertainty, port budgets, drivers, loads, derates | as specified, 5% OCV and 10% on the SRAM's read delay and pin checks | sdc, constrained, exceptions pass | met |
| Outline and utilization | 1.5:1, 46% at start | core 218.32 x 145.80 um and die 220.48 x 147.96 um, unchanged from release 1.0 (frozen check: pins and outline unchanged) | met |
| Pin edges | dispatch and retire north, pipes south, wakeup west, register port east | unchanged from release 1.0 (floorplan check 18 of 18) | met |
| Signal layers | M1 to M7, one M7 track in three to the core, M8 and M9 power | no net above M7 (floorplan check) | met |
| SLVT share | at most 35% of cells | 22.3% of 71,117 placed cells | met |
| Static IR drop | 2% per rail, 1.2 mW per macro | 1.14% | met |
| DRC | kit rules | no judged rule fails in the sampled windows | met in the sampled windows |
| Routing and LVS | clean, no opens or shorts | router at 0 markers, routing, parasitics and LVS pass | met |
| Slew and clock slew | Liberty and sign-off limits | electrical passes; clock slew 50.9 ps at TT against 60 ps | met |
| Prediction latency | at most 5 cycles | 5 cycles (bench FIGURE prediction_latency) | met |
| Throughput | 4 dispatched, 5 issued, 2 searches a cycle | 4.0 (two loads and two stores a cycle, each retired as early as the rules allow), peak 5, 2.0 (bench workload run). At LQ_DEPTH 32 the load queue sustains at most 2.9 loads a cycle | met |
| Size | about 50,000 placed cells | 71,117 placed, 62,594 at synthesis | over; the plan's estimate is corrected from the measured counts (doc/plan.rst, Core size) |
| Bench, coverage, mutants, netlist bench | sign-off bars | bench 16 of 16 items (twelve runs); coverage 100% of lines and 99.5% of branches; mutants 29 of 30 and 19 of 20 caught; gatesim 24 of 24 on the final netlist | met |
| Equivalence | patched synthesis and final netlist against the patched RTL | equiv 6 of 6; rtl 6 of 6 | met |
| ECO (release 1.1) | no start cell moved or removed; goals derived in the plan | frozen: pins, outline and placement unchanged; 36 cells added (31 for the change, 5 hold buffers), 0 removed, 0 moved; 73 nets rerouted | met |
| Scan chains | eight chains, 0 to 6 on clk and within one flop, 7 on reg_clk | 1,049 to 1,050 flops on chains 0 to 6, 79 on chain 7 | met |
| Scan shift (own simulation) | every chain shifts a pattern through | 8 of 8 chains pass on the ECO's final netlist | met |
| Four-state reset (Icarus) | no control output unknown after reset | 12 of 12 checks pass on the ECO's final netlist | met |
| Clock tree | designed targets (doc/plan.rst, Clock tree) | clk port registers -23.8 to +36.6 ps about their mean of 374.1 ps, gated and free flops 9.1 ps apart (clock report on the ECO's final database) | met |

## State

Release 1.1 is signed off (run R21) and tagged v1.1. runs/signoff.csv holds its figures under
`lopper_lsu_eco1`, and release 1.0's under `lopper_lsu` (run R17). RTL freeze is declared at
commit 7a6d045 (doc/plan.rst, RTL freeze), and release 1.1's only RTL change is the patch in
eco/. signoff/pending is empty.

Closed:

* Release 1.1 (tag v1.1): `make signoff` from a clean clone gave SIGNOFF PASS and the own
  checks passed (run R21), and the release run passed in the project folder. The run went in
  three calls joined by the content stamps, because the hold buffers and the goals were
  committed while it ran. The change stage took 38 min 10 s with a peak of 42.1 GB on 15
  threads, and the three calls about 2 h 55 min in all.
* The SRAM guard: both SDC files scale the macro's own setup and hold checks by 10%, as its
  read delay. Release 1.0's final database reads -4.6 ps of hold at FF with the guard
  (+0.4 ps without it; runs/reports/r21_guard_before.txt). Release 1.0's layout stages read
  its SDC as released (`build/lopper_lsu/frozen.sdc`, derived by the Makefile), so `make`
  still rebuilds its databases. The ECO buffers the five SRAM pins under 5 ps of hold, and
  the worst SRAM pin of release 1.1 has +5.5 ps.
* Release 1.0 (tag v1.0): SIGNOFF PASS on R16's final database, the release run, and `make
  signoff` from a clean checkout in one go (run R17). Its databases were rebuilt byte for byte
  in R18 and R21 (runs/reports/r18_sums.txt). Its sign-off is `make signoff-1.0`, whose
  configuration now times the SRAM's pin checks with the guard, so it would read -4.6 ps of
  hold there. It was not run again.
* Hand-off views: `make views views-check VIEWS_BUILD=build/eco1` built and checked the views
  of release 1.1 on R21's final database (runs/reports/r21_views_check.txt). The Liberty
  models carry the block's derates, so that no arc is optimistic against flat timing by more
  than 1 ps; a stand-alone SDC for each corner and mode reads to the same worst slack as
  `make final-timing` in a fresh session; and an LVS netlist holds every physical cell
  (Lopper-LSU integration notes, Hand-off views).
* Release 1.1's specification, RTL, reference model and bench: the patch in eco/ adds
  `CTRL[7:4]` to the interface specification and the plan, the RTL (one term on each copy's
  `read_q` in the lookup cycle), the model, a case file with the bits set and a twelfth run,
  `+test=disable`. The change was reviewed from the requirements and the plan (findings E1 to
  E10 in doc/design_review.rst). CI runs the patched bench through the ECO's configuration.
* The ECO's method keeps every untouched wire and places the new cells where no pin touches a
  start wire and every signal pin has a router access point clear of them (run R20). After
  routing it stops on any short between touched and untouched wires. `ECO1_HOLD=0` selects
  run R18's method.
* The first surviving mutant: the case that the review asked for (slot 3's load in entry 1
  removed in t+3 and the entry written again at once) is in `+test=disable`, and it does not
  catch the mutant, because a freed entry is offered to dispatch two cycles later and a write
  sets pending anyway. The plan names the case (Verification, Known weaknesses).
* doc/plan.rst lists the open items of the next layout, the issue-queue region first.

Open (details in the run records):

* `make signoff` has not yet run for release 1.1 in one call from a clean checkout of the
  tagged commit. R21's three calls used the committed files at each step and rebuilt
  everything from an empty build folder.
* The router takes about half of release 1.0's build. Its first iteration leaves 24,607
  markers, most of them M2 end-of-line keep-outs inside the complex AND-OR and OR-AND cells,
  and M4 markers along four of the 41 power strap columns (R17 record).
* The margins are thin (setup +2.0 ps at a free-count register, hold +0.8 ps at an
  issue-queue register), and both rest on the typical-only SRAM view.
* The free-count registers stand at their north pins, about 160 um from the load-queue logic
  that drives them.
* The known weaknesses of the bench, the RTL and the models are listed in doc/plan.rst
  (Verification), the two surviving mutants among them.
* flow/eco_swap.tcl holds two six-line loops of the same shape (the setup and hold rounds on
  clock buffers). They stay as they are, because release 1.0 was built with that text.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (top `lopper_lsu`) |
| tb/ | Top-level testbench and the behavioural model of the macro |
| model/ | Python reference model of the predictor and the ordering rule, Murphi models (`make model`) |
| tests/ | Unit tests of the reference model and the project's checks, generated bench cases in tests/cases/, netlist simulation benches, fault patches |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | Tcl flow, one file a stage: setup, synthesis, floorplan, power grid, scan, placement, clock tree, hold, global and detailed routing, finish, GDS, hand-off views |
| scripts/ | The project's own checks: floorplan, scan and SLVT targets, clock arrival, scan shift and four-state reset simulations, layout picture |
| signoff/ | Sign-off configurations of release 1.0 and of release 1.1's ECO, the locked limits of the specification, open items |
| eco/ | Release 1.1's patch on the sources of release 1.0 |
| doc/ | Specification and plan, interface, design review, integration notes |
| runs/ | Run table, run records, layout picture and report excerpts |

## Tools

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`) and its
KLayout scripts for the GDS (`$FLOW_HOME/util`), Yosys with read_slang, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest, and rumur for `make model`. Sign-off is the installed
`signoff` command, which the project needs and does not contain. Only its verdict SIGNOFF PASS counts
as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants,coverage` beside the flow to global placement, then the floorplan and scan check, `signoff run --early` on the global placement and the unit tests, and beside them release 1.1's patched bench (`make eco1-bench`: the reference model's unit tests and `signoff run --only lock,design,bench` on signoff/lopper_lsu_eco1.toml) |
| `make synth` / `make global-place` / `make place` | Synthesis; floorplan, power grid, scan swap, global placement, chain stitching and legalisation; design and timing repair (build/lopper_lsu/) |
| `make cts` / `make hold` / `make global-route` / `make route` / `make eco` / `make finish` / `make gds` | Clock tree with setup repair, hold repair at SS and FF, global routing with setup and hold repair, detailed routing to convergence, its first session stopped after iteration `DRT_CHUNK` (default 7) and continued in a new one (`DRT_PASSES=N` bounds it for trials), flavour swaps for setup, slew and hold on the extracted wires, then on clock buffers for the paths that still fail, which keep every wire (`ECO_SCOPE=full` repairs with sizing and buffers and routes the changed nets again); routing, extraction, the ECO and finish run on `ROUTE_THREADS` (default 15), the other stages on `THREADS` (default 8), fill and final views (database, DEF, netlist, SPEF) with `make final-timing` at SS and FF in both modes, GDS |
| `make ir-estimate` / `make route-markers` / `make synth-units` | Static IR drop of the placed database (an estimate with default activity), the router's markers classed by what they touch with a map, synthesis with the units kept for the cell counts by unit |
| `make signoff` | Release 1.1 from the committed files: release 1.0's database, the ECO on it (`make eco1-gds`: patched sources, patched synthesis for equivalence, the SRAM pins that need a hold buffer, the change with those buffers, flavour swaps, finish, GDS in build/eco1/), then the sign-off run on signoff/lopper_lsu_eco1.toml and the project's own scripts on the ECO's final database; the change stage keeps every untouched wire, and `ECO1_HOLD=0` selects run R18's method, in which the router may move them |
| `make signoff-1.0` | Release 1.0 alone: its sign-off run on signoff/lopper_lsu.toml and the own scripts on its final database |
| `signoff run signoff/lopper_lsu_eco1.toml --release -j 12 --out build/signoff/release11` | The release run of release 1.1 on the final database that `make signoff` built (signoff/lopper_lsu.toml for release 1.0): every check, with nothing allowed to stay open, and the run's figures compared with runs/signoff.csv |
| `make views` / `make views-check` | Hand-off views in build/lopper_lsu/views/ (`VIEWS_BUILD=build/eco1` for release 1.1): the abstract LEF with the core's M7 tracks free, SPEF at SS (max RC) and FF (min RC), Liberty models at SS and FF in func and shift with the derates folded in and an early model of each, a stand-alone SDC of each corner and mode, the GDS, the timing netlist and the LVS netlist; then the models against flat timing, the SDC in a fresh session against final-timing, and the LVS netlist against the database |
| `make model` | The Murphi models of the ordering protocol and pipeline (outside CI) |
| `make bench` | The testbench through `signoff run --only lock,design,bench` |
| `make scan-sim` / `make reset-sim` / `make clock-report` | Scan shift through all eight chains and the four-state reset simulation on a netlist (default the placed one), clock arrival on the final database |

`build/` is the only output folder. Every result is rebuilt from the committed files.
