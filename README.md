# Lopper-LSU

Lopper-LSU is the load-ordering and memory-dependence-prediction block of a server core. It holds the
32-entry memory issue queue, the load queue and four copies of the instruction-distance predictor
("Memory dependence prediction method based on instruction distance", sections 2.1 and 2.2), each copy
on four fakeram7_256x32 banks. Dispatch delivers four memory ops a cycle, the queue issues three loads
and two stores a cycle oldest-first, and two store searches a cycle find younger loads that ran too
early. It is one flat level, `lopper_lsu`, closed on ASAP7 at 800 MHz (SS, 0.63 V, 100 C).

Release 1.0 is tag v1.0. Since then `make signoff` has run from a clean checkout in one go
(run R17, commit a19a084): it took 5 h 3 min on this machine, gave SIGNOFF PASS, and rebuilt
the final database of run R16, on which the release run was made, byte for byte (State, below).

![Layout](runs/layout.png)

The picture is the final database of run R16 (RTL of commit 7a6d045), fill left out: macros in
dark grey, issue-queue flops in red, load-queue flops in blue, predictor flops in green,
register-port flops in ochre, and all other cells in light grey.

## Targets and results

Figures come from run R17 (runs/r17_clean_checkout.rst): `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone of commit a19a084 with an empty build folder, in one call, from synthesis
through routing, the ECO, finish and GDS to a whole `signoff run --record` and the project's own
checks. The sign-off run gave **SIGNOFF PASS**: 28 checks passed, and lock, frozen, antenna,
rebuilt, levels and record had nothing to judge in the clone. The lock check passes in the
project folder. The project's own scripts pass on the same final database. Every database from
synthesis to the final one equals that of R16 (runs/r16_clock_swap_eco.rst) byte for byte, and
the SPEF and GDS differ only in their write dates, so R16's figures,
its ECO log and its release run stand for R17 too. Slack, power and IR drop rest on the
typical-only SRAM view, so they are estimates.

| Target (specification) | Limit | Measured (R17) | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | setup +2.0 ps in func at SS (disp_lq_free[3]), +297.9 ps at TT, +418.9 ps at FF; shift +826.7 ps at SS | met, estimate |
| Hold at SS and FF | 8 ps uncertainty | +0.4 ps at FF at a write-data pin of predictor copy 3, bank 0, in both modes; +26.2 ps at SS, +11.9 ps at TT | met, estimate |
| Register-port clock | 10 ns, asynchronous | reg_clk paths have 5.7 ns to spare at SS; its port registers lie within 3.9 ps of their mean of 143.2 ps | met |
| Uncertainty, port budgets, drivers, loads, derates | as specified | sdc, constrained, exceptions pass | met |
| Outline and utilization | 1.5:1, 46% at start | 1.497:1, 45.9% at global placement, core 218.32 x 145.80 um, die 220.48 x 147.96 um (32,623 um2) | met |
| Pin edges | dispatch and retire north, pipes south, wakeup west, register port east | all 737 signal pins on their edge | met |
| Signal layers | M1 to M7, one M7 track in three to the core, M8 and M9 power | 1,149 of 3,445 M7 tracks reserved; no net above M7 | met |
| SLVT share | at most 35% of cells | 22.3% of 71,081 placed cells (floorplan check on the final database) | met |
| Static IR drop | 2% per rail, 1.2 mW per macro | 1.10% on VDD, 1.14% on VSS | met |
| DRC | kit rules | no judged rule fails in the sampled windows | met in the sampled windows |
| Routing and LVS | clean, no opens or shorts | router at 0 markers; 0 of 71,571 signal nets open, no short; parasitics complete at SS, TT and FF | met |
| Slew and clock slew | Liberty and sign-off limits | slew met at every corner (worst 0.289 ns at SS against 0.32 ns), capacitance met; clock slew 50.9 ps at TT against 60 ps | met |
| Prediction latency | at most 5 cycles | 5 cycles (bench FIGURE prediction_latency) | met |
| Throughput | 4 dispatched, 5 issued, 2 searches a cycle | 4.0, peak 5, 2.0 (bench workload run) | met |
| Size | about 50,000 placed cells | 71,081 placed, 62,593 at synthesis, LQ_DEPTH 32 at the floor of its range | over; the plan's estimate is corrected from the measured counts (doc/plan.rst, Core size) |
| Bench, coverage, mutants, netlist bench | sign-off bars | bench 15 of 15 items; coverage 100% of lines and 99.5% of branches; mutants 29 of 30 and 19 of 20 caught; gatesim 22 of 22 on the final netlist | met |
| Equivalence | synthesised and final netlists against the RTL | equiv 6 of 6; rtl 6 of 6 | met |
| Scan chains | eight chains, 0 to 6 on clk and balanced, 7 on reg_clk | 1,048 to 1,049 flops on chains 0 to 6, 79 on chain 7 (floorplan check on the final database) | met |
| Scan shift (own simulation) | every chain shifts a pattern through | 8 of 8 chains pass on the final netlist of R17 | met |
| Four-state reset (Icarus) | no control output unknown after reset | 12 of 12 checks pass on the final netlist of R17 | met |
| Clock tree | designed targets (doc/plan.rst, Clock tree) | clk port registers -23.8 to +36.6 ps about their mean of 374.1 ps, macros -14.5 to +51.5 ps about the mean of all clk registers (383.1 ps), gated and free flops 9.1 ps apart (clock report on the extracted final database) | met |

## State

The last whole sign-off run is that of run R17 (above); runs/signoff.csv holds its figures. RTL
freeze is declared at commit 7a6d045 (doc/plan.rst, RTL freeze), and the outline is frozen at R09's
die. From here an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message. signoff/pending is empty.

Closed:

* Specification (doc/plan.rst, doc/interface.rst), design review table with both reviews and the
  review of the R10 grid and clock structure (doc/design_review.rst), integration notes
  (doc/integration.rst) and the note on macro placement and bank mapping (doc/macro_placement.rst).
* Murphi models of the ordering protocol and the issue pipeline, and the Python reference
  model of the predictor and the ordering rule with its generated cases.
* The RTL at full size, frozen: issue queue, load queue, four predictor copies on 16
  fakeram7_256x32, training engine and sweep, register port with its synchronisers.
* The testbench: eleven runs, the throughput and latency figures, every review finding covered.
  Coverage and mutants are in CI.
* The flow from synthesis to GDS, one script a stage, with a database after each stage, and
  `make signoff`. The floorplan, scan and SLVT check, the clock report, and the scan shift and
  four-state reset simulations, all passing on R16's final database.
* Sign-off: SIGNOFF PASS on R16's final database, with setup +2.0 ps at SS and hold +0.4 ps at
  FF. The last misses were closed by the ECO's clock-buffer step, which moved three clock
  buffers to another flavour after the data cells of the failing paths were at their limit
  (runs/r16_clock_swap_eco.rst).
* Routing, LVS and parasitics: R14, R15 and R16 have no open net and no short. R11's 88 open nets were made by
  its swap-only ECO, whose global router in incremental mode destroyed their wires; the ECO
  no longer uses that mode, and its default scope changes no wire.
* `make signoff` from a clean checkout in one go (run R17, commit a19a084): 5 h 3 min on this
  machine, with every database equal to R16's. The stages up to global routing take 1 h 42 min
  on 8 threads and the router 2 h 36 min on 15 threads (3 h 37 min on 12 in R15, beside other
  work). The router's result does not follow its thread count: R17's routed database on 15
  threads equals R15's on 12, and a first iteration on 10 threads gave the same marker counts.
* Timing correlation: the wire RC fitted to R09's extraction (flow/layer_rc.tcl) read R11's
  global routes at -6.9 ps where its extraction read -14.1 ps; `make final-timing` equals the
  sign-off's setup at SS and hold at FF on R15's and R16's final databases.
* Hand-off views: `make views` builds the abstract, SPEF at SS and FF, and Liberty models in
  func and shift, and `make views-check` compares the models with flat timing. On R16's final
  database the check passed at both corners in both modes, with the models 15.5 to 57.5 ps
  optimistic (the largest at rst_n in shift at SS). On R09 the same difference was the 5% derate
  that write_timing_model leaves out (Lopper-LSU integration notes, section Model against flat timing).
* Shift timing in the project's own sessions: the kit's clock gates carry a when condition on
  their CLK to GCLK fall arc, which with scan_en held at 1 left the 4,048 flops behind the gates
  without a launch in `make final-timing`, the views and the views check. The first shift
  models of R16 had no arc to scan_out[1] to scan_out[4], and final-timing read hold +44.1 ps
  in shift at SS where the sign-off read +26.2 ps. Those sessions now read the sequential
  libraries without that condition (flow/timing_libs.tcl), as the sign-off's timing does. On
  R16's final database final-timing then equals the sign-off in shift too (hold +26.2 ps at
  SS, +0.4 ps at FF), and the shift models hold all 1,293 arcs of the flat timing. This is the
  likely cause of R14's final-timing leaving scan inputs behind clock gates unconstrained in
  shift, which was not run again on R14.
* Release 1.0: `signoff run signoff/lopper_lsu.toml --release` on R16's final database in the
  project folder gave SIGNOFF PASS with 30 checks passed, lock and record among them
  (runs/reports/r16_release.txt). The release note stands in doc/ (Lopper-LSU release 1.0).

Open (details in the run records):

* The router takes half of `make signoff`. Its first iteration leaves 24,607 markers, most of
  them M2 end-of-line keep-outs inside the complex AND-OR and OR-AND cells (AO221x1, AO222x2,
  AO32x1, OA222x2) and M4 markers along four of the 41 power strap columns (R17 record). Both
  are causes to cut at, and both change the layout.
* The margins are thin (setup +2.0 ps, hold +0.4 ps at a macro pin), and both rest on the
  typical-only SRAM view. Any change before the ECO gives a new layout and needs a new run.
* The free-count registers stand at their north pins, about 160 um from the load-queue logic
  that drives them, so their D nets are long (R16 record). A placement that pulls them
  toward their logic would give the free-count paths real margin.
* Leaving the dense-pin cells out of synthesis (run R12, a trial to global routing) costs
  33 ps at the free counts, so it was not taken.
* The known weaknesses of the bench, the RTL and the models are listed in doc/plan.rst
  (Verification), the two surviving mutants among them.
* flow/eco_swap.tcl holds two six-line loops of the same shape (the setup and hold rounds on
  clock buffers). They stay as they are, because R16 and R17 were built with that text.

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
| signoff/ | Sign-off configuration, the locked limits of the specification, open items |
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
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants,coverage` beside the flow to global placement, then the floorplan and scan check, `signoff run --early` on the global placement and the unit tests |
| `make synth` / `make global-place` / `make place` | Synthesis; floorplan, power grid, scan swap, global placement, chain stitching and legalisation; design and timing repair (build/lopper_lsu/) |
| `make cts` / `make hold` / `make global-route` / `make route` / `make eco` / `make finish` / `make gds` | Clock tree with setup repair, hold repair at SS and FF, global routing with setup and hold repair, detailed routing to convergence, its first session stopped after iteration `DRT_CHUNK` (default 7) and continued in a new one (`DRT_PASSES=N` bounds it for trials), flavour swaps for setup, slew and hold on the extracted wires, then on clock buffers for the paths that still fail, which keep every wire (`ECO_SCOPE=full` repairs with sizing and buffers and routes the changed nets again); routing, extraction, the ECO and finish run on `ROUTE_THREADS` (default 15), the other stages on `THREADS` (default 8), fill and final views (database, DEF, netlist, SPEF) with `make final-timing` at SS and FF in both modes, GDS |
| `make ir-estimate` / `make route-markers` / `make synth-units` | Static IR drop of the placed database (an estimate with default activity), the router's markers classed by what they touch with a map, synthesis with the units kept for the cell counts by unit |
| `make signoff` | Everything above from the committed files, then the whole sign-off run and the project's own scripts on the final views |
| `signoff run signoff/lopper_lsu.toml --release -j 12 --out build/signoff/release` | The release run on the final database that `make signoff` built: every check, with nothing allowed to stay open, and the run's figures compared with runs/signoff.csv |
| `make views` / `make views-check` | Hand-off views in build/lopper_lsu/views/: the abstract LEF with the core's M7 tracks free, SPEF at SS (max RC) and FF (min RC), Liberty models at SS and FF in func and shift, and copies of the GDS, netlist and both mode SDCs; then each model against the flat timing of the final database |
| `make model` | The Murphi models of the ordering protocol and pipeline (outside CI) |
| `make bench` | The testbench through `signoff run --only lock,design,bench` |
| `make scan-sim` / `make reset-sim` / `make clock-report` | Scan shift through all eight chains and the four-state reset simulation on a netlist (default the placed one), clock arrival on the final database |

`build/` is the only output folder. Every result is rebuilt from the committed files.
