# Lopper-LSU

Lopper-LSU is the load-ordering and memory-dependence-prediction block of a server core. It holds the
32-entry memory issue queue, the load queue and four copies of the instruction-distance predictor
("Memory dependence prediction method based on instruction distance", sections 2.1 and 2.2), each copy
on four fakeram7_256x32 banks. Dispatch delivers four memory ops a cycle, the queue issues three loads
and two stores a cycle oldest-first, and two store searches a cycle find younger loads that ran too
early. It is one flat level, `lopper_lsu`, closed on ASAP7 at 800 MHz (SS, 0.63 V, 100 C).

![Layout](runs/layout.png)

The picture is the final database of run R09 (RTL of commit 7a6d045), fill left out: macros in
dark grey, issue-queue flops in red, load-queue flops in blue, predictor flops in green,
register-port flops in ochre, and all other cells in light grey.

## Targets and results

Figures come from run R09 (runs/r09_first_signoff_run.rst): the RTL of commit 7a6d045 taken stage by
stage to GDS with the scripts of commit 0324987, then `make signoff THREADS=12 SIGNOFF_FLAGS=--record`,
whose whole sign-off run gave **SIGNOFF FAIL** (21 checks passed; rtl, ir, lvs, clocks and
electrical failed; routing, drc and slack open). The design is **not signed off**, and every miss
stands in signoff/pending. The detailed router was bounded at its second iteration, so the layout is
not clean. Slack rests on that route and on the typical-only SRAM view, so it is an estimate.

| Target (specification) | Limit | Measured (R09) | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.25 ns | setup -80.0 ps in func at SS, 71 of 15,520 endpoints, TNS -2.105 ns; met at TT, FF and in shift | missed, estimate |
| Hold at SS and FF | 8 ps uncertainty | -1.9 ps at FF on one macro address pin, func and shift; met at SS | missed, estimate |
| Register-port clock | 10 ns, asynchronous | the sign-off run gives one worst slack for all clocks; paths from reg_clk into clk have 0.84 ns to spare at SS | open |
| Uncertainty, port budgets, drivers, loads, derates | as specified | sdc, constrained, exceptions pass | met |
| Outline and utilization | 1.5:1, 46% at start | 1.497:1, 45.8% at global placement, core 218.32 x 145.80 um, die 220.48 x 147.96 um | met |
| Pin edges | dispatch and retire north, pipes south, wakeup west, register port east | all 737 signal pins on their edge | met |
| Signal layers | M1 to M7, one M7 track in three to the core, M8 and M9 power | 1,149 of 3,445 M7 tracks reserved; M7 carries 1.6% of its capacity after global routing | met |
| SLVT share | at most 35% of cells | 21.5% of placed cells (floorplan check) | met at placement |
| Static IR drop | 2% per rail, 1.2 mW per macro | 2.04% on VDD, 2.09% on VSS | missed |
| DRC, LVS | kit rules | router bounded at 5,641 markers; 244 shorts; 10 of 13 DRC rule groups fail in the sampled windows | missed |
| Slew and clock slew | Liberty and sign-off limits | 443 pins over 0.32 ns at SS; clock slew up to 125.9 ps at TT against 60 ps | missed |
| Prediction latency | at most 5 cycles | 5 cycles (bench FIGURE prediction_latency) | met |
| Throughput | 4 dispatched, 5 issued, 2 searches a cycle | 4.0, peak 5, 2.0 (bench workload run) | met |
| Size | about 50,000 placed cells | 65,644 placed, 62,888 at synthesis, LQ_DEPTH 32 at the floor of its range | over; the plan's estimate is corrected from the measured counts (doc/plan.rst, Core size) |
| Bench, coverage, mutants, netlist bench | sign-off bars | bench 15 of 15 items; coverage 100% of lines and 99.5% of branches; mutants 29 of 30 and 19 of 20 caught; gatesim 22 of 22 on the final netlist | met |
| Equivalence | synthesised and final netlists against the RTL | equiv passes; the rtl check finds 512 register next states that differ, because synthesis packed array words and merged registers (fixed in synthesis from commit ccaeb0f, 6 of 6 items on a floorplan database of the new netlist) | missed in R09 |
| Scan chains | eight chains, 0 to 6 on clk and balanced, 7 on reg_clk | 1,041 to 1,042 flops on chains 0 to 6, 79 on chain 7 (floorplan check on the final database) | met |
| Scan shift (own simulation) | every chain shifts a pattern through | 8 of 8 chains pass on the final netlist of R09 (2,244 shift cycles) | met |
| Four-state reset (Icarus) | no control output unknown after reset | 12 of 12 checks pass on the final netlist of R09 | met |
| Clock tree | built, port registers near their mean | clk port registers within 29.9 ps of their mean of 523 ps, reg_clk port registers within 3.6 ps of 154 ps, macros 454 to 633 ps (clock report on the extracted final database); the sign-off clocks check passes its port-register items and fails clock slew at TT | met for skew, slew missed |

## State

The last whole sign-off run is that of run R09 (above). RTL freeze is declared at commit 7a6d045
(doc/plan.rst, RTL freeze), and the outline is frozen at R09's die. From here an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit message.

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
* The flow from synthesis to GDS, one script a stage, with a database after each stage, a
  post-route ECO stage, `make signoff` and `make views`. The floorplan, scan and SLVT check, the
  clock report, and the scan shift and four-state reset simulations.
* Timing correlation: the flow's own timing of the final database (`make final-timing`) equals the
  sign-off's at SS and FF in both modes on R09's layout (runs/reports/r09_correlation.txt). The
  finish stage had timed without its SPEF.
* Planned size: doc/plan.rst (Core size) gives the measured counts by unit and why the estimate of
  50,000 placed cells was low.

In progress: run R10 (runs/r10_clock_grid_correlation.rst) took the frozen RTL through the
flow with the fixes that R09's reports called for: synthesis that keeps registers as written
(for the rtl check), M8 straps at 5.4 um and the M5 pairs on the M3 track grid (IR drop, M3
markers), padding in every legalisation, macros hung on the register tree with clock input
buffers at the ports, and scan port buffers. Its stages up to routing ran with the scripts of
commit 2fa6651 and reached global routing with no overflow at -30.0 ps at SS on the platform's
wire RC (TNS -53.8 ps). Its router ran twice without a bound on 12 threads and repeated itself
exactly: 25,657, 4,508, 3,210 and 66 markers after its first four iterations (47, 71, 53 and 29
minutes), then 16, 14 and 13, and 13 again in the seventh. The eighth iteration, the first of
the stubborn-tile phase, had done 30% of its work in 17 minutes when the run was stopped
at 4 h 26 min, so R10 has no routed database and no sign-off run.

Since R09, and not yet through a whole run:

* The repair stages time on wire RC fitted to R09's extraction (flow/layer_rc.tcl,
  runs/reports/r09_rc_correlation.txt): R09's global routes read -77.2 ps against the
  extracted -80.0 ps, where the platform values read -30.2 ps.
* The ECO stage repairs setup by flavour swaps first, which keep every wire: on R09's routed
  database -80.0 to -47.0 ps and TNS -2,105 to -120 ps with no routing.
* Run R11 (commit 3ca9028, runs/r11_fitted_rc.rst) started from a clean checkout with all of
  the above, the free counts' clock buffers and the 5 ps hold margin. On the fitted RC it reads
  -61.5 ps after the clock tree (TNS -136.8 ps, seven endpoints, all at the free counts) and
  hold +4.6 ps after the hold stage's 1,142 buffers, and -6.9 ps (TNS -18.9 ps) with hold
  +5.0 ps on its global routes, with no overflow. Its detailed routing has not started.
* Windows of R10's layout routed alone show that cells with four to six tightly spaced inputs
  (AO221, AO222, OA222, AO32, AO33, OA33) cause about half of the M2 end-of-line keep-out
  markers; avoiding them cut those by 55% but the router's time only in packed areas
  (runs/reports/r10_pin_access_proxy.txt). Not yet in the flow.

Open (details and figures in signoff/pending and the run records):

* Routing, DRC and LVS. R09's router was bounded; R10's converged to 13 markers (M2 end-of-line
  keep-out inside cells, M4 and M6 spacing) and then stalled, and its first three iterations
  take nearly three hours. A profile puts 61% of the router's time in setting up each worker,
  mostly costing fixed shapes, so the time follows the workers visited more than the markers.
* Setup and hold after routing: R09 missed by 80.0 ps and 1.9 ps on extracted wires. The
  worst paths are now the free counts; their 12 output registers get a clock buffer each in
  the clock-tree stage (-48.8 to -26.1 ps when tried on R10's hold-stage database).
* Slew: 443 pins over the limit and clock slew up to 125.9 ps at TT in R09. Slew and hold
  repairs after routing need new cells and so an incremental route, which costs about one
  first router iteration (45 to 75 minutes).
* IR drop 2.04% and 2.09% in R09; the new grid's estimate on R10's placement is 1.74% and 1.91%.
* The rtl check on a final netlist of the new synthesis.
* `make signoff` has not run from a clean checkout in one go. Before routing the flow takes
  about 80 minutes and the router about four hours, so one run within six hours depends on a
  faster route.
* CI stops the flow at global placement; a clean-clone dry run with an empty HOME passed in 17
  minutes.
* The known weaknesses of the bench, the RTL and the models are listed in doc/plan.rst
  (Verification).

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
| `make cts` / `make hold` / `make global-route` / `make route` / `make eco` / `make finish` / `make gds` | Clock tree with setup repair, hold repair at SS and FF, global routing with setup and hold repair, detailed routing to convergence (`DRT_PASSES=N` bounds it for trials), repair on the extracted wires (flavour swaps for setup, then slew, capacitance and hold with incremental routing; `ECO_SCOPE=swap` stops after the swaps), fill and final views (database, DEF, netlist, SPEF) with `make final-timing` at SS and FF in both modes, GDS |
| `make ir-estimate` / `make route-markers` / `make synth-units` | Static IR drop of the placed database (an estimate with default activity), the router's markers classed by what they touch with a map, synthesis with the units kept for the cell counts by unit |
| `make signoff` | Everything above from the committed files, then the whole sign-off run and the project's own scripts on the final views |
| `make views` / `make views-check` | Hand-off views in build/lopper_lsu/views/: the abstract LEF with the core's M7 tracks free, SPEF at SS (max RC) and FF (min RC), Liberty models at SS and FF in func and shift, and copies of the GDS, netlist and both mode SDCs; then each model against the flat timing of the final database |
| `make model` | The Murphi models of the ordering protocol and pipeline (outside CI) |
| `make bench` | The testbench through `signoff run --only lock,design,bench` |
| `make scan-sim` / `make reset-sim` / `make clock-report` | Scan shift through all eight chains and the four-state reset simulation on a netlist (default the placed one), clock arrival on the final database |

`build/` is the only output folder. Every result is rebuilt from the committed files.
