R11: repairs on the fitted wire RC
==================================

R11 takes the frozen RTL of commit 7a6d045 from a clean checkout of commit 3ca9028 with
``THREADS=8``. Against R10 it adds the wire RC fitted to R09's extraction (flow/layer_rc.tcl)
in every stage that times on estimates, a clock buffer on each of the 12 free-count output
registers, the hold stage's 5 ps margin, the split global placement stage and the ECO stage
that swaps flavours first. Its stages up to global routing ran with the scripts of that
commit; detailed routing, the ECO and finish ran with the route, extraction and ECO scripts
of commit 0c0a0fc, as told below. Slack rests on the typical-only SRAM view, so it is an
estimate.

Figures so far
--------------

The fitted RC reads the paths heavier than the platform's values did, as intended, so R11's
slack is lower than R10's at the same stage and closer to what the extraction will read.

================  =====================  =====================
Stage             R10 (platform RC)      R11 (fitted RC)
================  =====================  =====================
placement         -44.7 ps, TNS -187.0   -61.2 ps, TNS -145.3
clock tree        -48.4 ps, TNS -199.7   -61.5 ps, TNS -136.8
hold              --                     -61.7 ps, hold +4.6
global route      -30.0 ps, TNS -53.8    -6.9 ps, TNS -18.9
================  =====================  =====================

Placement inserted 2,613 buffers for slew and 344 for setup and resized 2,374 cells (1,239 of
them flavour swaps). The clock-tree stage's setup repair took the worst path from -77.4 to
-61.1 ps and its failing endpoints from 129 to 7, all at the free counts
(``disp_lq_free[3]`` worst). The macros' clock pins stand from -15.6 to +49.1 ps about the
register mean of about 380 ps, copy 0's banks 0 and 1 latest. Area after the tree is
15,562 um2.

On the global routes (no overflow, M2 61%, M4 54%, M7 1.3%) the fitted RC first read -42.9 ps
and TNS -942.8 ps over 60 endpoints (worst ``parity_count[0]``). The stage's setup pass, which
repairs the worst path and the slews, took it to -6.9 ps at ``disp_lq_free[5]`` (TNS -18.9 ps,
220 cells resized, 149 of them flavour swaps), and its hold pass inserted 199 buffers for hold
+5.0 ps at FF. R10's -30.0 ps on the platform's values is not comparable, since those read
R09's worst path 80 ps light. The global-route stage took 15 min 9 s.

The hold stage found 1,185 endpoints under its 5 ps margin and inserted 1,142 buffers (R10 at
15 ps: 2,689), leaving hold at +4.6 ps and area at 15,678 um2.

Stage times (logs/stage_times.txt of the run, 8 threads): floorplan 23 s, pdn 2 min 4 s,
global placement 6 min 14 s, placement repair 29 min 50 s, clock tree 24 min 11 s, hold
4 min 45 s.

Pin access
----------

Windows of R10's layout routed alone (runs/reports/r10_pin_access_proxy.txt) show that the
cells with four to six M1 inputs at 54 nm pitch (AO221, AO222, OA222, AO32, AO33, OA33) cause
about half of the M2 end-of-line keep-out markers. Keeping them out of synthesis and the
resizer cut those markers by about 55% after the first iteration and all markers by about 25%,
but the router's time fell only where such cells are packed (20% in the second iteration of a
hotspot window). Padding, a different seed and the router's pin-access options did not help.
R11 was synthesised before these trials and still uses those cells.

Checks on the new global placement: the floorplan and scan check passes 18 of 18 (SLVT 23.0%
of 63,297 cells), and ``signoff run --early`` passes placement, exceptions, constrained and
sdc.

Detailed routing
----------------

The router ran on 12 threads from the repaired global routes, with the route stage's first
session bounded at iteration 7 (flow/route.tcl, chunks). No second session was needed:
iteration 7, the first stubborn-tile pass, cleared the last five markers, and the stage
wrote the routed database after 3 h 38 min (peak 33.7 GB) with no antenna violation.

=========  ==============  ========  =========
Iteration  Kind            Markers   Time
=========  ==============  ========  =========
0          optimization    24,951    43.9 min
1          optimization    4,521     69.1 min
2          optimization    3,266     45.6 min
3          optimization    73        22.7 min
4          guide tiles     10        11.5 min
5          guide tiles     5         5.4 min
6          guide tiles     5         5.5 min
7          stubborn tiles  0         14.2 min
=========  ==============  ========  =========

R10 had followed nearly the same counts down to 13 markers, and its stubborn-tile pass came
one iteration later and stalled. Why R11 converged where R10 did not has not been traced.
A chunk goes on in a new session, because on a small block a second ``detailed_route`` in
the same session left all 63 markers in place through 60 iterations, while a new session
from the saved wires reached zero in four.

ECO and the first sign-off run
------------------------------

On the extracted wires the routed database read -14.1 ps at SS (TNS -103.5 ps, 19
endpoints, worst ``disp_iq_free[4]``), hold -5.2 ps at FF on a scan input
(``issue_queue.entry_age[261]``), and 123 pins over the slew limit. The flow's estimate at
global route had been -6.9 ps, so the fitted RC now reads within about 7 ps of the
extraction, where R09's platform values were 50 ps light.

The full ECO stopped in ``repair_design`` with RSZ-0074 at a net whose saved guide updates
reach one of its two pins, also with the placement as the parasitics source. A trial session
showed that the global router's incremental mode works once it starts from the guides that
the route stage started from, so the route stage now writes them and the ECO reads them. The
full ECO has not yet run with that fix. R11 therefore went on with the swaps alone
(``ECO_SCOPE=swap``), which took setup to -8.3 ps in its two-corner session (-5.9 ps in
the second ECO run below, -5.3 ps in the finish stage and at sign-off).

The first sign-off run on that database failed routing and lvs with 88 open nets, and drc
with 18,012 V1 enclosure errors (V1.M2.EN.2) and corner-spacing errors on M2 and M3 in the
sampled windows, none of which the router had reported. The sign-off's own note gives the
cause: ``extract_parasitics`` drops the router's patches from the database that it reads,
and the ECO had extracted before it wrote its database. The routed wires are now extracted
in a session of their own (flow/extract.tcl), and the ECO reads that SPEF. That run's
figures are left out of the table below, apart from these lines.

The second sign-off run
-----------------------

With the patches kept, the whole sign-off run (runs/reports/r11_signoff.txt, figures in
runs/signoff.csv) gave SIGNOFF FAIL with 19 checks passed. DRC has no judged rule failing in
its 69 sampled windows, the routing rules pass, IR drop is 1.10% on VDD and 1.14% on VSS, the
clock slew at TT is 51.7 ps, and the rtl check finds no miss on the final netlist, so the
pending rows of rtl, ir, drc and clocks were removed. What is left:

======================  ==========================================================
Check                   R11
======================  ==========================================================
slack                   setup -5.3 ps in func at SS (4 endpoints, ``disp_iq_free[4]``),
                        hold -5.2 ps at FF (8 issue-queue scan inputs), removal -5.3 ps
                        at ``port_reset.stage2_q`` in shift
electrical              123 pins over the 0.32 ns slew limit at SS (worst 0.370 ns)
routing, lvs,           88 open nets, each with one pin that its wires do not reach
parasitics              (``_069962_/Y`` to ``_069963_/A``, for example); no short
======================  ==========================================================

The same 88 nets were open in the first run, so the patches are not their cause, and the
router reported no marker on them. Whether they are open in the routed database already, and
why, has not been traced. The flow's own ``make final-timing`` gives -5.3 ps of setup at SS
and -5.2 ps of hold at FF in func, equal to the sign-off's. The floorplan and scan check
(18 of 18), the scan shift simulation (8 of 8 chains) and the four-state reset simulation
(12 of 12) pass on the final database and netlist (runs/reports/r11_own_scripts.txt).

Not run: the full ECO with its guide fix, and any second routing session.
