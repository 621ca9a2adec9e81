Runs
====

One row a run that decided something. Slack is at SS with the specification's
uncertainty and derates. Area is standard cells and macros at the last stage reached.

====  ========  ===============  ==========  ==========  ==========  =========  =======  ===========  =============================
Run   Commit    Stage reached    WNS (ps)    TNS (ps)    Hold (ps)   Overflow   DRC      Area (um2)   Record
====  ========  ===============  ==========  ==========  ==========  =========  =======  ===========  =============================
R01   0754b84   detailed place   not timed   not timed   --          --         --       --           r01_stand_in_placement.rst
R02   e2a916b   global place     -777        -444,201    --          --         --       15,957       r02_first_real_placement.rst
R03   13ba4d0   detailed place   -1.6        -1.6        --          --         --       14,693       r03_placement_lq32.rst
R04   13ba4d0   clock tree       -85.7       -6,149      -79.5       --         --       --           r04_clock_tree_probe.rst
R05   d85d767   clock tree       -23.1       -45.5       -34.4       --         --       15,025       r05_clock_tree_lvt.rst
R06   d85d767   global route     -217.0      -86,000     +11.8       0          --       15,294       r06_first_route.rst
R07   216cc8f   detailed route   -117.8      -1,508      -235.3      0          6,375    15,601       r07_first_full_pass.rst
R08   75df9d8   detailed place   -62.8       -604.5      --          4          --       15,173       r08_free_count_and_routing_layers.rst
R09   0324987   sign-off run     -80.0       -2,105      -1.9        0          5,641    15,639       r09_first_signoff_run.rst
R10   2fa6651   global route     -30.0       -53.8       +5.2        0          13       15,724       r10_clock_grid_correlation.rst
R11   0c0a0fc   sign-off run     -5.3        -10.8       -5.2        0          0        15,633       r11_fitted_rc.rst
R12   9a34c56   global route     -40.2       -298.2      +5.0        0          --       15,893       r12_dense_pin_trial.rst
R13   c96fa51   ECO routing      +0.1        0.0         +5.0        --         530      --           r13_full_eco.rst
R14   2c398dc   sign-off run     -8.2        -16.8       -5.2        0          0        15,633       r14_swap_eco.rst
R15   2c398dc   sign-off run     -11.7       -11.7       -3.3        0          0        15,808       r15_grt_margins.rst
R16   ed1e280   sign-off run     +2.0        0.0         +0.4        0          0        15,808       r16_clock_swap_eco.rst
R17   a19a084   sign-off run     +2.0        0.0         +0.4        0          0        15,808       r17_clean_checkout.rst
R18   755462f   sign-off run     +2.0        0.0         +0.4        0          0        15,812       r18_copy_disable_eco.rst
R19   0e1079a   sign-off run     +2.0        0.0         +0.4        0          0        15,812       r19_held_wire_eco.rst
R20   451773b   sign-off run     +2.0        0.0         +0.4        --         0        15,812       r20_access_point_eco.rst
R21   d9b74ca   sign-off run     +2.0        0.0         +0.8        --         0        15,812       r21_sram_check_guard.rst
====  ========  ===============  ==========  ==========  ==========  =========  =======  ===========  =============================

R01 used a stand-in netlist, R02 the RTL at LQ_DEPTH 48 (timed at global placement,
no repair), R03 the RTL at LQ_DEPTH 32, and R04 a clock tree on R03 without repair (hold
there is at the slow corner). R05 and R06 ran the new clock, hold and routing stages on
the netlist of R03: R05's slack is after setup repair on the tree, with hold at SS before
hold repair, and R06's is on the global routes after slew repair, with hold at FF after
hold repair. R07 is the first full pass of the current netlist: setup and hold are at SS
on the global routes, and the DRC figure is the router's markers after its third pass.
The router was stopped there, far from converging. R08 is a placement with the cells
spread, whose tree served only for global-route trials (its overflow is that of the
trial with 0.5 on M2 and three iterations). R09 is the first full pass to GDS and a whole
sign-off run: its slack, hold and TNS are the sign-off command's (setup at SS, hold at FF),
and its DRC figure is the router's markers after its second iteration. R10 is recorded
up to global routing, with setup and hold at SS and FF on the global routes after their
repair; its area is that of the hold stage, and its DRC figure is the router's markers when
it stalled in its seventh iteration. R11 times on the wire RC fitted to R09's extraction,
so its slack reads heavier than R10's at the same stage. It reached a whole sign-off run, whose setup at SS, hold at FF and router markers stand in its row, with the stock-cell and macro area of the final database (its stages to global routing ran at commit 3ca9028). R12 is a trial without the dense-pin cells, on R11's settings otherwise, recorded up to global routing, with setup and hold after that stage's repair and the area of the hold stage. R13 is the full ECO on R11's routed database. Its slack and hold are the resizer's, with the changed nets on placement estimates, and its DRC figure is the ECO router's markers after its fourth iteration, the last one finished before the commit that records it. R14 is R11's routed database through the flavour-swap ECO and a whole sign-off run, whose setup at SS and hold at FF stand in its row; its area and router figures are R11's, since swaps change neither. R15 repairs at global routing with margins (global-route stage at commit 3cd696f, on R11's hold-stage database) and runs make signoff from there; its row holds the sign-off's setup at SS and hold at FF, the router's markers and the stock-cell and macro area of the final database. R16 is R15's routed database through the ECO with clock-buffer swaps and a whole sign-off run, which passed; its row holds the sign-off's setup at SS and hold at FF, and its router and area figures are R15's, since swaps change neither. R17 is ``make signoff`` from a clean checkout in one call, which rebuilt R16's databases byte for byte in 5 h 3 min; its row holds its own sign-off's setup at SS and hold at FF, its router's markers and the area of its final database. R18 rebuilt R17's release 1.0 database on a new machine and ran release 1.1's copy-disable ECO on it with a whole sign-off run of the ECO's configuration; its row holds that run's setup at SS and hold at FF, the ECO router's markers and the area of the ECO's final database. R19 is ``make signoff`` of release 1.1 from a clean checkout in one call, which rebuilt R18's databases of both releases byte for byte; its row holds that run's figures, which equal R18's. Its trials of the wire-keeping ECO mode are in its record. R20's row is its trial T6 in the project folder: the wire-keeping ECO with its new placement test on R18's rebuild of release 1.0, and a whole sign-off run on a copy of the ECO's configuration that names the trial's files. The row holds that run's setup at SS and hold at FF, the router's markers and the area of the trial's final database. Its global route was not recorded, so its overflow is left blank. R21 is ``make signoff`` of release 1.1 from a clean clone with the SRAM's pin checks guarded and five hold buffers added to the ECO, in three calls joined by the content stamps; its row holds that run's setup at SS and hold at FF, the ECO router's markers and the area of the ECO's final database, and its overflow is left blank for the same reason.
