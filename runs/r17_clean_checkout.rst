R17: make signoff from a clean checkout
========================================

R17 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit a19a084, with an
empty build folder, in one call. The stages before routing ran on 8 threads, routing,
extraction, the ECO and finish on 15 (``ROUTE_THREADS``, 12 in R11 to R16), and the sign-off
run on 12 jobs with the project's own checks beside it. Slack rests on the typical-only SRAM
view, so it is an estimate.

Same databases as R16
---------------------

Every stage's database was compared with the one that R16's sign-off stands on (R11's stages
up to hold, R15's global routing and routing, R16's ECO and finish) by its SHA-256 sum.

=====================  ========  ============  ===========  ==========================
Stage                  Threads   Time          Peak memory  Database against R16's
=====================  ========  ============  ===========  ==========================
kit view               --        7 s           --           --
synthesis              1         4 min 8 s     --           synth.v equal
floorplan              8         21 s          0.5 GB       equal
power grid             8         2 min 0 s     1.3 GB       equal
global placement       8         4 min 42 s    1.9 GB       equal
placement repair       8         28 min 9 s    1.7 GB       equal
clock tree             8         22 min 49 s   1.2 GB       equal
hold repair            8         5 min 7 s     1.8 GB       equal
global routing         8         35 min 5 s    3.1 GB       equal
detailed routing       15        2 h 35 min    34.4 GB      equal
extraction             15        about 1 min   --           SPEF equal but its date line
ECO (flavour swaps)    15        9 min 55 s    2.6 GB       equal
finish, final-timing   15        4 min 28 s    1.8 GB       odb, DEF, netlist equal, SPEF
                                                            equal but its date line
GDS                    --        about 2 min   --           no difference (strmcmp)
sign-off, own checks   12 jobs   28 min 58 s   --           --
total                            5 h 3 min
=====================  ========  ============  ===========  ==========================

Times are the stage timer's (logs/stage_times.txt) where it has them, else from the files'
times. The GDS files differ in their bytes only where GDS keeps its write dates, and KLayout's
strmcmp found no difference in content. Since R17 rebuilt R16's final database, R16's ECO log
and figures hold for it: the ECO again moved 17 cells to SL and one slower for the data paths,
then the free count's BUFx4 and its branch BUFx12f to R and a BUFx16f of issue-queue entry 29's
gated tree to SL, setup -11.7 to +2.0 ps and hold -7.0 to +0.4 ps.

Router threads
--------------

Before R17 reached the router, the router's first iteration was run on R15's global routes on
10 threads (R15 had 12), beside R17's first stages and a CI dry run, with its markers written
at the end of the iteration. It reported
the same violation count at every tenth of the iteration as R15, and 24,607 at its end, as
R15 did:

=========  ============================  ============================
Progress   R15, 12 threads               10 threads
=========  ============================  ============================
30%        6,581 after 7 min 4 s         6,581 after 6 min 36 s
60%        12,757 after 24 min 6 s       12,757 after 22 min 32 s
100%       19,566 after 53 min 50 s      19,566 after 48 min 49 s
end        24,607, 8 h 30 min CPU        24,607, 7 h 35 min CPU
=========  ============================  ============================

So the router's result does not follow its thread count, while its speed depends much on what
runs beside it. R17's router on 15 threads, with nothing else running, took 31 min 23 s and
6 h 48 min of CPU for the first iteration (13 times its elapsed time), less CPU than either run
above, and 2 h 35 min for all eight iterations. Its routed database equals R15's from 12
threads. The router is pinned at 15 threads from this run on, and nothing else should run
beside it.

Markers after the first iteration
---------------------------------

The first iteration's 23,772 reported markers (runs/reports/r17_iter0_markers.txt, map in
runs/r17_iter0_markers.png) are what the next three iterations spend 1 h 50 min of R17's
2 h 35 min removing:

* 65.5% are at cell pins, most of them M2 end-of-line keep-out (7,691) between two nets that
  both reach pins of one cell. The complex AND-OR and OR-AND cells carry most of them:
  AO221x1 has about 2 markers a placed cell, AO222x2, AO32x1 and OA222x2 about one, OA22x2
  and OA211x2 about 0.4, against 0.06 for the scan flop and 0.01 for XOR2. They sit inside
  the cells, off their side edges, so the one-site padding that placement keeps does not
  reach them.
* 14.2% touch the power grid, most of them M4 shorts and spacing against the M2 to M5
  stacks. Four of the 41 strap columns, at about 72, 88, 164 and 180 um from the west edge,
  carry 1,284 of the 3,365 over the whole core height. What sets these four apart was not
  found.
* 20.1% lie between signal wires away from pins, mostly on M3 and M4.

These point at the next cut of the routing time: fewer dense-pin cells where the free counts
do not need them (R12 took them all out and lost 33 ps at the free counts), and the four
strap columns. Both change the layout, so both need a new run to be judged.

Sign-off run
------------

The sign-off run took 28 min 16 s on 12 jobs, and the project's own checks ran beside it on
three cores (runs/reports/r17_signoff.txt). **SIGNOFF PASS**: 28 checks passed, and lock,
frozen, antenna, rebuilt, levels and record had nothing to judge in the clone. The 18 figures
that it wrote to runs/signoff.csv equal R16's, and so do its slack items at SS, TT and FF in
both modes: setup +2.0 ps in func at SS (``disp_lq_free[3]``), hold +0.4 ps at FF at a
write-data pin of predictor copy 3, bank 0. The own checks passed on the same final database:
floorplan and scan 18 of 18, scan shift 8 of 8 chains, four-state reset 12 of 12, and the
clock report within its targets. ``make signoff`` ended with exit status 0 after 5 h 3 min
(``/usr/bin/time``), inside six hours.

Not run on R17: the release run and the views, since its final database equals the one that
they were made on (runs/reports/r16_release.txt). The lock check passes in the project
folder.

