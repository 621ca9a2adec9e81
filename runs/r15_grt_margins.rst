R15: repairs with margins at global routing
===========================================

R15 runs the global-route stage of commit 3cd696f on R11's hold-stage database, then the route,
extraction, ECO (flavour swaps), finish and GDS stages of commit 2c398dc and a whole sign-off
run, all through ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone. The stages before
global routing were not run again: their scripts are those of R11, and a clean checkout
rebuilt R11's databases byte for byte up to global placement (runs/r13_full_eco.rst), so
R11's databases up to the hold stage were copied in with their stamps written afresh. Slack
rests on the typical-only SRAM view, so it is an estimate.

Margins
-------

R11 met slew, capacitance and setup on its global routes except for the free counts (-6.9
ps), and its hold with a 5 ps margin (+5.0 ps). After routing, its extraction read setup
-14.1 ps, 123 slew misses up to 15.5% over the limit at SS, and hold -5.2 ps at FF at scan
inputs that had read +5.0 ps. The global-route stage now repairs slew and capacitance 20%
inside their limits, setup 10 ps above zero on every endpoint in the margin (not the worst
path only) and hold with 15 ps of margin.

=============================  ==============  ==============  ============================
Global-route stage             R11             R15             R15 repair
=============================  ==============  ==============  ============================
slew and capacitance           47 found        249 and 2       389 buffers in 198 nets,
                                                               73 resized
setup at SS before / after     -42.9 / -6.9    -42.9 / +2.6    56 buffers, 299 resized
                                                               (150 up, 149 flavour), 5
                                                               removed, 1 cloned
hold at FF after               +5.0            +4.3            678 buffers (1,598 endpoints
                                                               inside the margin)
overflow                       0               0
stage time (8 threads)         15 min          39 min
=============================  ==============  ==============  ============================

Hold read +15.0 ps when its repair ended and +4.3 ps after the last legalisation and
incremental global route, at a macro write-data pin of predictor copy 3.

Routing
-------

The router converged to 0 markers in eight iterations, inside the route stage's first session
(``DRT_CHUNK`` 7), on 12 threads in 3 h 37 min with a peak of 33.5 GB, as R11's did:

=========  ============  ==========  =================
Iteration  Flow          Markers     Time
=========  ============  ==========  =================
0          optimization  24,607      54 min
1          optimization  4,427       68 min
2          optimization  3,263       50 min
3          optimization  83          27 min
4          guide tiles   8           14 min
5          guide tiles   4           1 min
6          guide tiles   4           0.2 min
7          stubborn      0           1.4 min
=========  ============  ==========  =================

Its first iteration ran beside R14's sign-off run and this run's CI dry run, which may have
cost it some of the ten minutes that it took over R11's.

ECO
---

On the extracted wires the flow read no slew or capacitance miss, so the 20% margin at global
routing covered the extraction. Setup read -11.7 ps at a single endpoint,
``disp_lq_free[5]``, which had read +2.6 ps on the global routes. Hold read -7.0 ps at FF at a
write-data pin of predictor copy 3, bank 0 (``wd_in[1]``), which had read +4.3 ps there.

=========================  ============  =============  ===========  ======================
Step                       Setup at SS   TNS at SS      Hold at FF   Slew and cap. misses
=========================  ============  =============  ===========  ======================
before                     -11.7 ps      -34.4 ps       -7.0 ps      0
setup, round 1 (16 SL)     -11.7 ps      -12.6 ps       -7.0 ps      --
setup, round 2 (1 SL)      -11.7 ps      -11.7 ps       -7.0 ps      --
hold (1 cell slower)       -11.7 ps      -11.7 ps       -3.3 ps      0
=========================  ============  =============  ===========  ======================

The ECO took 169 s on 12 threads. The finish stage ran on 8 threads, not 12, because its
recipe was reached through the final DEF, which did not carry the route threads; the
Makefile now gives them to all three of its outputs.

Sign-off run
------------

``make signoff`` went on from the ECO to finish, GDS and the whole sign-off run on 12 jobs
(29 minutes), then the project's own checks. **SIGNOFF FAIL**: 23 checks passed; routing,
lvs, parasitics and electrical failed only because the pending rows of commit 2c398dc had no
miss left to cover (they are now removed); slack stayed open.

* slack: setup in func at SS -11.7 ps at one of 15,626 endpoints, ``disp_lq_free[5]`` from
  ``dispatch.rp_q[0]``. Hold at FF -3.3 ps in both modes at 3 write-data pins of predictor
  copy 3, bank 0 (4.8 ps in all), from ``bank.wdata[1]`` to ``macro/wd_in[1]``. The scan-input
  hold misses of R11 and R14 are gone. Setup and hold are met at TT, and setup at FF.
* electrical: slew met at SS, worst 0.289 ns against 0.32 ns; capacitance met, worst 18.2 fF
  against 23.0 fF. R14 had 29 slew misses at SS.
* routing and lvs: 0 of 71,571 signal nets open, no short; parasitics complete at SS, TT and FF.
* IR drop 1.10% on VDD and 1.14% on VSS; clock slew 50.9 ps at TT against 60 ps; clk port skew
  28.7 ps at SS against 62.5 ps; power 71.9 mW on the workload run; DRC passes in the sampled
  windows; bench 15 of 15, coverage 100% of lines and 99.5% of branches, mutants 29 of 30 and
  19 of 20, gatesim 22 of 22, equiv 6 of 6, rtl 6 of 6.
* 71,081 placed cells (R11 69,370), stock-cell area 10,190 um2 and macros 5,618 um2.
* The lock check is not applicable in the clone, as in R14.

``make final-timing`` read the same setup at SS and hold at FF as the sign-off, in func and in
shift: -11.7 and -3.3 ps.

Own checks on the final database
--------------------------------

``make signoff`` ran them after the sign-off run:

* Floorplan and scan check: 18 of 18 (utilization 45.9% at global placement, SLVT 15,865 of
  71,081 cells, 22.3%).
* Clock report: clk port registers -23.1 to +34.0 ps about their mean of 373.5 ps, macros
  -15.6 to +50.4 ps about the register mean, gated and free registers 9.5 ps apart.
* Scan shift through all eight chains on the final netlist: 8 of 8. Four-state reset: 12 of 12.

What R15 leaves
---------------

* The free counts. ``disp_lq_free[5]`` read +2.6 ps on the global routes and -11.7 ps on the
  extraction, so the global routes read its path about 14 ps light, and the ECO found its cells
  at SL already. This is the third attempt at the free counts that has missed, after their own
  clock buffers (R10) and synthesis without the dense-pin cells (R12). Their paths to the
  ports have most of their budget to spare (R10), so a later capture clock on the free-count
  registers is the next step, in the clock-tree stage.
* The macro write-data hold. It read +4.3 ps on the global routes and -7.0 ps after routing;
  one swap brought it to -3.3 ps. The SRAM view is typical only, with a 50 ps hold time, so
  the figure is an estimate. A larger hold margin on the macro inputs, at the
  hold stage or at global routing, is the next step.
* Runtime: the global-route stage took 39 minutes (R11 15), and the router 3 h 37 min.
