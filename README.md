# Lopper-LSU

Lopper-LSU is the load-ordering and memory-dependence-prediction block of a server core. It holds the
32-entry memory issue queue, the load queue and four copies of the instruction-distance predictor
("Memory dependence prediction method based on instruction distance", sections 2.1 and 2.2), each copy
on four fakeram7_256x32 banks. Dispatch delivers four memory ops a cycle, the queue issues three loads
and two stores a cycle oldest-first, and two store searches a cycle find younger loads that ran too
early. It is one flat level, `lopper_lsu`, closed on ASAP7 at 800 MHz (SS, 0.63 V, 100 C).

Release 1.0 is tag v1.0. Release 1.1 adds `CTRL[7:4]` (`copy_disable`), one bit to turn
each predictor copy off for lookups, as an ECO on release 1.0's routed database: the patch
`eco/copy_disable.patch` on the sources, which `make` applies to a copy under build/eco1, and
`flow/eco1_change.tcl` on the layout. Release 1.1 is not tagged yet (State, below).

![Layout](runs/layout.png)

The picture is release 1.1's final database of run R18 (R19 rebuilt it byte for byte), fill
left out: macros in dark grey, issue-queue flops in red, load-queue flops in blue, predictor
flops in green, register-port flops in ochre, all other cells in light grey, and the 31 cells
of the ECO in magenta, drawn 1 um larger on each side so that they show.

## Targets and results

Figures come from run R19 (runs/r19_held_wire_eco.rst): `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone of commit 0e1079a with an empty build folder, one call of 2 h 39 min. It
built release 1.0's database, byte for byte as in R18, then the ECO on it, also byte for byte
as in R18, and it ran the sign-off command on signoff/lopper_lsu_eco1.toml and the project's
own checks on the ECO's final database. The sign-off gave **SIGNOFF OPEN**. 28 checks passed,
and only the goal `nets_rerouted` (304 against 63) was open. So release 1.1 is not signed off.
The own checks passed. Slack, power and IR drop rest on the typical-only SRAM view, so they
are estimates.

Run R20 (runs/r20_access_point_eco.rst) made the ECO method that keeps every untouched wire
the default. Its trial T6 ran the change stage of this method in the project folder on R18's
rebuild of release 1.0, and a whole sign-off run on a copy of the ECO's configuration that
names the trial's files. That run read 63 nets rerouted, and every check but the record
passed (the record failed only because the copy's name has no rows in runs/signoff.csv). The
ECO row of the table gives both figures. `make signoff` of the new method from a clean
checkout has not run yet.

| Target (specification) | Limit | Measured (R19, release 1.1) | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | setup +2.0 ps in func at SS (disp_lq_free[3]), +297.6 ps at TT, +403.7 ps at FF; shift +825.5 ps at SS | met, estimate |
| Hold at SS and FF | 8 ps uncertainty | +0.4 ps at FF at a write-data pin of predictor copy 3, bank 0, in both modes; +26.2 ps at SS, +11.8 ps at TT | met, estimate |
| Register-port clock | 10 ns, asynchronous | its port registers lie within 3.9 ps of their mean of 143.2 ps | met |
| Uncertainty, port budgets, drivers, loads, derates | as specified | sdc, constrained, exceptions pass | met |
| Outline and utilization | 1.5:1, 46% at start | core 218.32 x 145.80 um and die 220.48 x 147.96 um, unchanged from release 1.0 (frozen check: pins and outline unchanged) | met |
| Pin edges | dispatch and retire north, pipes south, wakeup west, register port east | unchanged from release 1.0 (floorplan check 18 of 18) | met |
| Signal layers | M1 to M7, one M7 track in three to the core, M8 and M9 power | no net above M7 (floorplan check) | met |
| SLVT share | at most 35% of cells | 22.3% of 71,112 placed cells | met |
| Static IR drop | 2% per rail, 1.2 mW per macro | 1.14% | met |
| DRC | kit rules | no judged rule fails in the sampled windows | met in the sampled windows |
| Routing and LVS | clean, no opens or shorts | router at 0 markers, routing, parasitics and LVS pass | met |
| Slew and clock slew | Liberty and sign-off limits | electrical passes; clock slew 50.9 ps at TT against 60 ps | met |
| Prediction latency | at most 5 cycles | 5 cycles (bench FIGURE prediction_latency) | met |
| Throughput | 4 dispatched, 5 issued, 2 searches a cycle | 4.0 (two loads and two stores a cycle, each retired as early as the rules allow), peak 5, 2.0 (bench workload run). At LQ_DEPTH 32 the load queue sustains at most 2.9 loads a cycle | met |
| Size | about 50,000 placed cells | 71,112 placed, 62,594 at synthesis | over; the plan's estimate is corrected from the measured counts (doc/plan.rst, Core size) |
| Bench, coverage, mutants, netlist bench | sign-off bars | bench 16 of 16 items (twelve runs); coverage 100% of lines and 99.5% of branches; mutants 29 of 30 and 19 of 20 caught; gatesim 24 of 24 on the final netlist | met |
| Equivalence | patched synthesis and final netlist against the patched RTL | equiv 6 of 6; rtl 6 of 6 | met |
| ECO (release 1.1) | no start cell moved or removed; goals derived in the plan | frozen: pins, outline and placement unchanged; 31 cells added, 0 removed, 0 moved; 304 nets rerouted against 63 (R19); 63 rerouted, with setup +2.0 ps and hold +0.4 ps as above, in R20's trial T6 | not met in R19; met in R20's trial, not yet from a clean checkout |
| Scan chains | eight chains, 0 to 6 on clk and within one flop, 7 on reg_clk | 1,049 to 1,050 flops on chains 0 to 6, 79 on chain 7 | met |
| Scan shift (own simulation) | every chain shifts a pattern through | 8 of 8 chains pass on the ECO's final netlist | met |
| Four-state reset (Icarus) | no control output unknown after reset | 12 of 12 checks pass on the ECO's final netlist | met |
| Clock tree | designed targets (doc/plan.rst, Clock tree) | clk port registers -23.8 to +36.6 ps about their mean of 374.2 ps, gated and free flops 9.2 ps apart (clock report on the ECO's final database) | met |

## State

The last whole sign-off run from a clean checkout is that of release 1.1 in run R19 (above).
runs/signoff.csv holds its figures under `lopper_lsu_eco1`, which equal R18's, and release
1.0's under `lopper_lsu` (run R17). RTL freeze is declared at commit 7a6d045 (doc/plan.rst,
RTL freeze), and release 1.1's only RTL change is the patch in eco/. signoff/pending is
empty, because the ECO's method is now the one that met the rerouted-net goal in R20's trial.

Closed:

* Release 1.0 (tag v1.0): SIGNOFF PASS on R16's final database, the release run, and `make
  signoff` from a clean checkout in one go (run R17). On a new machine, `make gds` in a clean
  clone of 50af97f rebuilt its final database in 1 h 57 min (run R18) with the same router
  markers and the same slack as R17. R17's byte sums went with the old machine, so R18's sums
  are now committed (runs/reports/r18_sums.txt). Its sign-off is now `make signoff-1.0`.
* Hand-off views (both releases): `make views views-check` folds the block's derates into the
  Liberty models, with an early model for min analysis, so that no arc is optimistic against
  flat timing by more than 1 ps (the models as written were up to 57.5 ps optimistic, and the
  check fails on them); writes a stand-alone SDC for each corner and mode that a fresh session
  with only the views reads to the same worst slack as `make final-timing`; and adds an LVS
  netlist with every physical cell (runs/reports/r18_views_check.txt, Lopper-LSU integration
  notes, Hand-off views). `VIEWS_BUILD=build/eco1` gives the views of release 1.1.
* Release 1.1's specification, RTL, reference model and bench: the patch in eco/ adds
  `CTRL[7:4]` to the interface specification and the plan, the RTL (one term on each copy's
  `read_q` in the lookup cycle), the model, a case file with the bits set and a twelfth run,
  `+test=disable`. The change was reviewed from the requirements and the plan (findings E1 to
  E10 in doc/design_review.rst). CI runs the patched bench through the ECO's configuration.
* `make signoff` of release 1.1 from a clean checkout in one call (run R19): 2 h 39 min, with
  every database of both releases equal byte for byte to R18's, and SIGNOFF OPEN with only the
  pending goal open.
* Release 1.1's ECO (run R18): 31 cells added, none moved or removed, the clk chains within
  one flop, the router converged in four iterations (208, 22, 18, 0 markers), and timing,
  slew, LVS, DRC, equivalence, gate simulation, mutants and coverage pass. The router now
  converges because the ECO holds the clock tree's non-default rules off the untouched nets
  (R13 stopped on the same kind of markers).
* The first surviving mutant: the case that the review asked for (slot 3's load in entry 1
  removed in t+3 and the entry written again at once) is in `+test=disable`, and it does not
  catch the mutant, because a freed entry is offered to dispatch two cycles later and a write
  sets pending anyway. The plan names the case (Verification, Known weaknesses).
* doc/plan.rst lists the open items of the next layout, the issue-queue region first.

Open (details in the run records):

* Release 1.1 is not signed off, and not tagged. `make signoff` from a clean checkout of the
  new ECO method, then the release run (`signoff run signoff/lopper_lsu_eco1.toml --release`)
  on its database and the tag, are the next work. The method holds every untouched net as
  fixed wiring for the router and places the new cells where no pin touches a start wire and
  every signal pin has one of the router's access points clear of them. In R20's trial it
  routed exactly the 63 touched nets to zero markers, with no short, and every check of the
  trial's sign-off passed but the record (above). R19's short came from a flop pin whose access points all
  lay under untouched M2 wires. The stage now also stops on any short between touched and
  untouched wires, which the router's own report had missed. The change stage takes about 32
  min with a peak of 41.9 GB on 15 threads, against 12 min for R18's method
  (`ECO1_HOLD=0`), which R19's clean-checkout run used.
* The views of 1.1 were built and checked on R18's ECO database, which R19 rebuilt byte for byte
  (`make views views-check VIEWS_BUILD=build/eco1`: no model arc optimistic, the eight
  stand-alone slacks equal to final-timing, the LVS netlist's 209,196 instances equal to the
  database's; runs/reports/r18_eco1_views_check.txt), and on the database of R20's trial T6
  with the same results (209,203 instances; runs/reports/r20_trial_views_check.txt). They
  have to be built again on the database of the clean-checkout run.
* The router takes about half of release 1.0's build. Its first iteration leaves 24,607
  markers, most of them M2 end-of-line keep-outs inside the complex AND-OR and OR-AND cells,
  and M4 markers along four of the 41 power strap columns (R17 record).
* The margins are thin (setup +2.0 ps, hold +0.4 ps at a macro pin), and both rest on the
  typical-only SRAM view.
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
| `make signoff` | Release 1.1 from the committed files: release 1.0's database, the ECO on it (`make eco1-gds`: patched sources, patched synthesis for equivalence, the change, flavour swaps, finish, GDS in build/eco1/), then the sign-off run on signoff/lopper_lsu_eco1.toml and the project's own scripts on the ECO's final database; the change stage keeps every untouched wire, and `ECO1_HOLD=0` selects run R18's method, in which the router may move them |
| `make signoff-1.0` | Release 1.0 alone: its sign-off run on signoff/lopper_lsu.toml and the own scripts on its final database |
| `signoff run signoff/lopper_lsu.toml --release -j 12 --out build/signoff/release` | The release run on the final database that `make signoff` built: every check, with nothing allowed to stay open, and the run's figures compared with runs/signoff.csv |
| `make views` / `make views-check` | Hand-off views in build/lopper_lsu/views/ (`VIEWS_BUILD=build/eco1` for release 1.1): the abstract LEF with the core's M7 tracks free, SPEF at SS (max RC) and FF (min RC), Liberty models at SS and FF in func and shift with the derates folded in and an early model of each, a stand-alone SDC of each corner and mode, the GDS, the timing netlist and the LVS netlist; then the models against flat timing, the SDC in a fresh session against final-timing, and the LVS netlist against the database |
| `make model` | The Murphi models of the ordering protocol and pipeline (outside CI) |
| `make bench` | The testbench through `signoff run --only lock,design,bench` |
| `make scan-sim` / `make reset-sim` / `make clock-report` | Scan shift through all eight chains and the four-state reset simulation on a netlist (default the placed one), clock arrival on the final database |

`build/` is the only output folder. Every result is rebuilt from the committed files.
