R14: the flavour-swap ECO on R11's routed database
===================================================

R14 takes R11's routed database (0 router markers, wires on every net) and its extraction
through the ECO stage of commit 2c398dc with ``ECO_SCOPE=swap`` on 12 threads, then finish,
GDS, a whole ``signoff run --record`` (6 jobs) and the project's own checks, in a clean clone
of that commit. No stage before the ECO ran in R14; its synthesised netlist and routed
database are R11's. Slack rests on the typical-only SRAM view, so it is an estimate.

Why the ECO swaps on its own
----------------------------

R13's full ECO re-routed 994 nets, and its router swept the whole die in every iteration
without converging (runs/r13_full_eco.rst). A post-route ECO that leaves every wire in place
needs no router. The R, L and SL flavours of a cell differ only in their threshold implant
layers, so a flavour swap keeps pins and wires.

The resizer cannot make those swaps here. With the guides cleared and the placement as the
parasitics source, as in the full scope, ``repair_timing -setup -sequence vt_swap`` stopped
at its first move on R11's routed database::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)
   5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
   6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

So flow/eco_swap.tcl swaps with ``replace_cell``, which the global router does not watch:

* setup: every combinational cell on the failing paths at SS (up to 1,000 endpoints, 5 paths
  each) goes to SL, round by round, while hold at FF gets no worse;
* slew: the drivers of the pins over the limit at SS go to SL, for their stronger drive;
* hold: the cells on the failing paths at FF go one flavour slower while setup gets no worse.

Each batch stays only when it gains, and cells on clock nets and sequential cells keep their
flavour, since the kit has no L or SL view of the flops at SS.

ECO figures (flow timing on R11's extraction)
---------------------------------------------

=======================  ============  =============  ===========  ======================
Step                     Setup at SS   TNS at SS      Hold at FF   Slew and cap. misses
=======================  ============  =============  ===========  ======================
before                   -14.1 ps      -103.5 ps      -5.2 ps      123
setup, round 1 (81 SL)   -8.2 ps       -21.4 ps       -5.2 ps      --
setup, round 2 (7 SL)    -8.2 ps       -16.8 ps       -5.2 ps      --
slew (16 drivers to SL)  -8.2 ps       -16.8 ps       -5.2 ps      29
hold (1 cell slower)     -8.2 ps       -16.8 ps       -5.2 ps      29
=======================  ============  =============  ===========  ======================

In all 105 cells changed flavour and no wire changed. The ECO took 198 s and 2.6 GB on 12
threads, finish 179 s.

Sign-off run
------------

**SIGNOFF FAIL**: 23 checks passed; routing, lvs and parasitics failed only because their
pending rows had no miss left to cover (those rows are now removed); slack and electrical
stayed open. The sign-off took 59.5 minutes on 6 jobs beside run R15's router.

* routing and lvs: 0 of 69,860 signal nets open, no short; parasitics complete at SS, TT
  and FF. R11's 88 opens are gone, which bears out that its swap-only ECO made them.
* slack: setup in func at SS -8.2 ps, 5 of 15,626 endpoints, 16.8 ps in all, from
  ``issue_queue.g_age_row[4].g_age_column[9].older_q`` to ``disp_iq_free[4]``. Hold at FF
  -5.2 ps at 7 issue-queue scan inputs in both modes (10.4 ps in all), the worst from
  ``issue_queue.p4_target_age[26]`` to ``issue_queue.entry_age[261]/SI``. Those paths run
  from a flop's output straight to the next flop's scan input, so no cell lies on them to
  swap. The free-count path is at SL already, except its flops.
* electrical: 29 pins over the 0.32 ns slew limit at SS in both modes, worst 0.365 ns at
  ``_059692_/A``. Most lie on nets driven by SDFHx1 flops' QN or by cells at SL already.
  Capacitance is met at every corner, and slew at TT and FF.
* IR drop 1.10% on VDD and 1.14% on VSS; clock slew 51.7 ps at TT against 60 ps; clk port
  skew 29.5 ps at SS against 62.5 ps; power 71.8 mW on the workload run; DRC passes in the
  69 sampled windows (27,796 markers in the 17 rules that stock blocks break too, which it
  does not judge); bench 15 of 15, coverage 100% of lines and 99.5% of branches, mutants 29
  of 30 and 19 of 20, gatesim 22 of 22, equiv 6 of 6 and rtl 6 of 6.
* The lock check is not applicable in the clone, since it compares the lock from beside the
  repository's own folder.

Own checks on the final database
--------------------------------

* Floorplan and scan check: 18 of 18 (SLVT 15,972 of 69,370 cells, 23.0%). Its first call
  failed because the clone had no global-placement database to read the utilization from.
  With R11's copied in, it passed.
* Clock report: clk port registers -24.1 to +34.1 ps about their mean of 373.2 ps, macros
  -14.6 to +51.7 ps about the register mean, gated and free registers 8.6 ps apart.
* Scan shift through all eight chains on the final netlist: 8 of 8. Four-state reset: 12 of 12.
* ``make final-timing``: setup at SS in func -8.2 ps and hold at FF in func -5.2 ps, as the
  sign-off reads them. In shift at FF it reads -0.7 ps at a macro write-data pin, and it finds
  no path to ``issue_queue.entry_age[261]/SI``, where the sign-off reads -5.2 ps in shift as
  in func. This difference is open. The flow's hold repairs time the functional
  constraints, in which those scan inputs are timed, so they cover the path.

What R14 leaves
---------------

The misses left need sizing or buffers, which change wires. Run R15 therefore repairs them at
global routing, with margins taken from R11's figures, so that the routed database needs
only swaps.
