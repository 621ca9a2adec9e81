R11: repairs on the fitted wire RC
==================================

R11 takes the frozen RTL of commit 7a6d045 from a clean checkout of commit 3ca9028 with
``THREADS=8``. Against R10 it adds the wire RC fitted to R09's extraction (flow/layer_rc.tcl)
in every stage that times on estimates, a clock buffer on each of the 12 free-count output
registers, the hold stage's 5 ps margin, the split global placement stage and the ECO stage
that swaps flavours first. The run was still going when this record was written, so it
stops at the stage named below. Slack rests on the typical-only SRAM view, so it is an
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
