R12: without the dense-pin cells (trial)
========================================

R12 asks whether the cells that crowd the M2 pin access can simply be left out. Windows of
R10's layout routed alone (runs/reports/r10_pin_access_proxy.txt) had shown that AO221,
AO222, OA222, AO32, AO33 and OA33, whose four to six M1 inputs stand at 54 nm pitch, cause
about half of the M2 end-of-line keep-out markers. R12 is a clean clone of commit 9a34c56
with those six families added to the synthesis dont-use list and to ``set_dont_use`` in every
stage that sizes cells, run with ``THREADS=3`` to global routing beside R11's router. It
times on the same fitted wire RC as R11, so the two compare stage by stage. Slack rests on
the typical-only SRAM view and is an estimate.

Result
------

=====================  ========================  ========================
Figure                 R11 (all cells)           R12 (dense-pin cells out)
=====================  ========================  ========================
cells at synthesis     62,609                    65,547
area at synthesis      13,811 um2                14,060 um2
utilization estimate   45.9%                     46.7%
placement              -61.2 ps, TNS -145.3      -105.3 ps, TNS -1,705
clock tree             -61.5 ps, TNS -136.8      -92.4 ps, TNS -780.5
hold stage             1,142 buffers, +4.6 ps    928 buffers, +5.0 ps
global route           -6.9 ps, TNS -18.9        -40.2 ps, TNS -298.2
area after hold        15,678 um2                15,893 um2
=====================  ========================  ========================

The cost falls on the paths that already bind. After the clock tree the free counts read
-92.4 ps (``disp_lq_free[1]``) against -61.5 ps, and the load grants' ages and the issue
queue's free vector join them at -20 to -35 ps. The cells are on exactly these paths: in
R11's path report after the clock tree, 24 of the 207 cells are AO221 or OA222.
The global-route stage's repair recovered 32 ps of the 72 ps it started from, against 36 of
43 ps in R11.

Decision
--------

Not taken. The markers that these cells cause would cost about 33 ps of setup at global
route on the paths that decide the clock, while the router's time fell only in the packed
windows of the proxy runs. R12 was not routed, so its router time and markers on the whole
layout are not measured. Keeping the cells out only outside the critical cones, or spacing
them apart at legalisation, is left open.

Stage times (3 threads): global placement 4 min 17 s, placement repair 37 min 22 s, clock
tree 47 min 33 s, hold 4 min 26 s, global route 29 min 47 s.
