R10: timing correlation, clock tree from the sinks, grid on the track grid
==========================================================================

R10 takes the frozen RTL of commit 7a6d045 through the flow with the changes that R09's
reports called for. It ran stage by stage in a second checkout: synthesis to global routing
with ``THREADS=6`` at commit 2fa6651, then detailed routing with ``THREADS=12``. Placement
and everything after it use the synthesis of commit ccaeb0f, which keeps registers as
written. This record covers the stages up to detailed routing and the trials run beside
them. Slack on placement and global-route estimates rests on the typical-only SRAM view, so
it is an estimate.

Timing correlation
------------------

On R09's final database the finish stage had reported +124.7 ps of setup at SS where the
sign-off read -80.0 ps. The stage extracted with OpenRCX and wrote the SPEF but never read it
back, so its timer ran without wire parasitics. With the SPEF read (``make final-timing``,
one corner a session, ``flow/corner_timing.tcl``) the flow gives exactly the sign-off's
figures::

    mode   corner  check   flow (ps)   sign-off (ps)
    func   SS      setup   -80.0       -80.0     (TNS -2,105.1 both)
    func   FF      hold    -1.9        -1.9
    shift  FF      hold    -1.9        -1.9

The ECO stage reads the same extraction at both corners and starts from the same figures
(-80.0 ps, -1.9 ps, 443 slew and capacitance violations, against 443 in the sign-off run).

The global-route estimate is optimistic against extraction. On R09's worst path it read
+2.7 ps where the extraction reads -80.0 ps: the data path's wires are 10 to 30% heavier
extracted, and the clock paths about 27 ps shorter, which partly cancels
(reports/r09_correlation.txt). The repair stages before routing therefore aim short, and
the post-route ECO stage repairs on the extraction.

Changes
-------

======================================  ===============================================
Change                                  Reason in R09's reports
======================================  ===============================================
Outline fixed in the floorplan script   The outline joined the limits at RTL freeze
M8 straps at 5.4 um (was 10.8)          Macros crossed by one M5 pair of each net dropped
                                        12.9 mV against 7.1 mV for two (sign-off 2.04%
                                        and 2.09%); flow estimate 2.05% to 1.66%
M5 pairs at offset 0.297, spacing       The stacks' 90 nm M3 pads stood 3 and 15 nm off
0.096 um (was 0.300 and 0.072)          the M3 tracks: 640 M3 spacing markers at them
One free site each side in every        Cell pin access was 58% of the markers
legalisation
Macro clock pins off the net during     The builder put macros and clock gates on one
the build, one BUFx16f per macro on a   tree split from the register tree at the port,
measured tap; BUFx16f at the clock      with no common clock path and 26 ps of port delay
ports                                   that no pin could credit
Scan port buffers after stitching       scan_in[7] met its flop with no buffer
Synthesis keeps registers as written    rtl check: 512 next states differ, 95 registers
                                        without a partner (memory packing and merged
                                        registers)
ECO stage after routing                 No repair ran on extracted wires
======================================  ===============================================

The grid and clock changes were reviewed (doc/design_review.rst, G1, G2, C1 to C4). The
review showed that a tap rule with a fixed allowance for the macro buffer left the macros
29 to 55 ps late and one buffer for two macros gave 160 ps of clock slew, so the stage now
measures each macro pin with its buffer in place and picks its tap again.

Synthesis to global routing
---------------------------

=================================  ==================================  ==================================
Figure                             R09                                 R10
=================================  ==================================  ==================================
Cells at synthesis                 62,888                              62,609 (7,421 flops)
Utilization at global placement    45.8%                               45.9% (frozen core)
Placement, SS                      -6.0 ps, TNS -23.2 ps               -44.7 ps, TNS -187.0 ps
Clock tree, SS (after repair)      -27.1 ps, TNS -28.0 ps              -48.4 ps, TNS -199.7 ps
clk register mean (estimate)       about 540 ps                        384 ps
Hold buffers at the hold stage     31                                  2,689
Global routing                     8 min 53 s, no overflow             no overflow, M2 60.6%, M6 37.3%
Global routes after repair, SS     -30.2 ps, TNS -59.4 ps              -30.0 ps, TNS -53.8 ps
Hold on the global routes          +1.2 ps                             +5.2 ps
=================================  ==================================  ==================================

The free counts (``disp_iq_free``, ``disp_lq_free``) are now the worst paths from placement
on. Synthesis no longer merges ``free_q`` into ``iq_free``, so the count is built twice. The
issue loop's ready paths, R09's worst, meet on the global routes (+0.7 ps at
``issue_queue.ready_q[21]``).

The tree is shorter. On placement estimates the clk port registers sit at 384 ps (340 to
423 ps), the gated registers at 386 ps and the free ones at 385 ps, and the macros at 341
to 444 ps. The builder still puts the 109 clock gates on a tree of their own
("Clock net clk for macros has 109 sinks"), so the split at the root remains, now behind the
input buffer. The port registers spread by 83 ps against 45 ps in R09, and hold repair
at SS and FF took 2,689 buffers for 2,776 endpoints. The worst before repair was -51.3 ps
at FF at an input port register (``issue_queue.wake_tag_q[24]``). Where the rest stand has
not been read yet.

Trials beside the run
---------------------

Router restart on R09's routed database (8 threads). A second ``detailed_route`` on a routed
database runs its first iteration over the whole design again: 75 minutes, 5,641 markers in
and 5,707 out. A stage that restarts the router gains nothing, so routing runs as one call.

Issue-queue region. A region of 120 x 70 um in the middle of the core, INCLUSIVE, with the
queue's 3,018 flops in its group, was read by global placement ("Initialize Region:
issue_queue") but gave the same placement as R10 to the last digit (-44.7 ps, max
displacement 45.3 um), and ``write_verilog`` then failed in that session. It was not taken.
The issue loop meets on the global routes without it.

IR estimate
-----------

``make ir-estimate`` on R10's placed database (1.2 mW a macro, the timer's default activity for
the cells, so an estimate) gives 1.74% on VDD and 1.91% on VSS. The macros drop 7.1 and 7.2 mV
at most, against 12.9 mV on R09's grid, and the worst points are now cells in the top rows
below the macro row at x = 90 to 95 um (11.0 and 12.0 mV). On R09 the same estimate read
cells about 2 mV higher than the sign-off's bench activity did.

Detailed routing
----------------

The router runs without an iteration bound on 12 threads. Pin access and the first
iteration took 46 min 44 s and left 25,657 markers (R09: 28,494 after 50 min 47 s on 14
threads), at a peak of 29.2 GB. M2's end-of-line keep-out is again the largest class::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    505      0    335      0     70      0     18      0
    EOL                  0   1373      0    243      0    304      0     30      0     12      0      0
    Metal Spacing      111    511      0    469      0   1202      0    131      0    312      0      2
    Recheck             13   2528      0   1865      0    791      0    191      0     12      0      0
    Short                0   1333     32    211     20   1206     47    265      0    137     12     15
    eolKeepOut           0   8964      0    792      0   1362      0    156      0     51      0     26

The second iteration took 71 minutes and left 4,508 markers (R09: 5,641 after 75 minutes
on 14 threads). M3 spacing fell to 155 markers from R09's 744, as the stacks' M3 pads now
stand on their tracks, while M6 spacing rose to 181 from 72, where the doubled M5 to M8
stacks land their M6 pads (review G2)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    153      0     51      0     13      0      4      0
    EOL                  0    364      0     64      0     78      0      6      0      1      0      1
    Metal Spacing       61    102      0    155      0    153      0     17      0    181      0      1
    Recheck              7    207      0    153      0     20      0      0      0      0      0      0
    Short                0    197      3     44      1    150      0      2      0     22      0      0
    eolKeepOut           0   1686      0    228      0    347      0     27      0      4      0      5

The third iteration took 53 minutes and left 3,210 markers, 1,212 of them M2 end-of-line
keep-out and 145 M6 spacing. The fourth then took 29 minutes and left 66, the fifth and sixth
left 16 and 14, and the seventh was at 13 markers when the session had to land. The router
converges, slowly at the end, but its first three iterations take nearly three hours. Each of them reworks most of the
core, because the pin-access markers lie everywhere (runs/r09_route_markers.png), so fewer
markers after the first iteration, not more threads, decides the time. The stop ended the
run, so R10 has no routed database.

Stage times of R10 (``/usr/bin/time``, logs/stage_times.txt of the run):

==============  =======  ==========  ===========
Stage           Threads  Time        Peak memory
==============  =======  ==========  ===========
floorplan       6        17 s        0.6 GB
pdn             6        1 min 54 s  1.3 GB
place           6        29 min      2.1 GB
cts             6        19 min 39 s 1.3 GB
hold            6        7 min 38 s  1.8 GB
global_route    6        14 min 21 s 3.2 GB
route           12       stopped     34.1 GB
==============  =======  ==========  ===========

Synthesis took about 4 minutes on one thread. The global placement stage of the split flow
(CI's) took 239 s on 4 threads.

Findings for the next run
-------------------------

* The free counts' worst path on the global routes (``disp_iq_free[5]``, -30.0 ps) starts at
  an issue-queue entry flop behind its clock gate, reached at 422 ps with the late derate,
  and ends at the output flop on the register tree, reached at 335.5 ps after the period with
  the early derate. The port's own budget leaves that output flop most of its 530 ps, so each
  of the 12 free-count output flops now gets a clock buffer of its own in the clock-tree stage
  (commit after this record). Tried on R10's hold-stage database, the buffers moved them
  28 ps and took the counts' worst slack from -48.8 to -26.1 ps.
* The clock input buffer is credited as a common path (10.9 ps of reconvergence credit on that
  path), but the ``clk`` pin sits at the east end of the central gap, above copy 2's first
  macro, so the buffer stands several microns from it and the port net still carries 13 fF.
* Hold repair at the hold stage took 2,689 buffers at its 15 ps margin, 1,406 of them in front
  of load-queue registers, where the global-route stage at 5 ps found 11 endpoints left. The
  same repair at 5 ps on R10's clock-tree database found 1,185 endpoints and took 1,140
  buffers (hold +4.7 ps, area 15,566 against 15,724 um2), so the hold stage now uses 5 ps.

Routing again, and what stopped it
----------------------------------

The router was started once more on R10's repaired global routes with the same script and 12
threads. It repeated the first run marker for marker (25,657, 4,508, 3,210, 66, 16, 14, 13
after iterations 0 to 6, in 46, 71, 53, 29, 15, 4 and 6 minutes), so a route at a fixed thread
count is reproducible. The last 13 markers did not move in iterations 6 and 7::

    Viol/Layer          M2     M4     M6
    EOL                  1      0      0
    Metal Spacing        1      2      3
    eolKeepOut           6      0      0

The eighth iteration, the first of the stubborn-tile phase, had done 30% of its work after 17
minutes. At that pace the remaining 56 iterations could not end in the time available, so the run
was stopped at 4 h 26 min, before any database was written. R10 therefore still has no routed
database, and no sign-off run.

Where the router's time goes. A profile of the running router (``perf``, 30 s in the first
iteration) put 61% of its time in setting up each worker and 38% in routing. Of the set-up,
34% went to costing the fixed shapes around the worker (cell pins and obstructions, power
rails and their vias) and 21% to the shapes of already routed nets. The router's time is
therefore set by the number of workers it visits and the shapes in each, more than by the
markers.

Trials beside the run
---------------------

Flavour swaps after routing. On R09's routed database the ECO stage's setup repair restricted
to threshold-voltage swaps (``repair_timing -sequence vt_swap``), with a R09 extraction read at
both corners, took setup at SS from -80.0 to -47.0 ps and TNS from -2,105.1 to -120.0 ps with
483 flavour swaps, leaving 7 failing endpoints, all at the free counts. The R, L and SL cells
have the same geometry, so the wires stay valid and no routing is needed. That trial still let
the repair's last pass size up 19 cells and swap pins on 6; pin swaps leave the routed wires
on the old pins. The stage now turns both off after routing, and finds changed cells by
footprint, place and connections (a size-up is found, checked on a small routed database).
Slew and capacitance violations fell only from 443 to 418, and hold at FF stayed at -1.9 ps,
since both need new or resized cells and so routing.

Routing after an ECO. On a small routed design, ``detailed_route`` started again in a new
session kept every untouched net's wires and routed only the nets whose wires the ECO had
removed, but it still visited every worker, taking about as long as a first iteration. The
same call in the session that routed the design did the same. The router's single-step
commands can run one iteration in a chosen rip-up mode, but after loading a database they know
no markers, so a marker-driven step does nothing. Incremental routing after an ECO therefore
costs about one first iteration (45 to 75 minutes here), which the flavour swaps avoid.

Fewer power vias. A grid whose M1 to M2 vias stand every 0.54 um instead of every 46 nm
(2.55 million cuts) was tried on R10's placement, to cut the router's fixed shapes. The IR
estimate rose from 1.74 to 2.09% on VDD and from 1.91 to 2.37% on VSS, so it was not taken. On a
small design the same change cut the router's iteration time by about 15%.

Wire RC. flow/rc_correlation.tcl compares the placement and global-route estimates with R09's
extraction net by net (runs/reports/r09_rc_correlation.txt). Long nets read 10 to 20% low in
capacitance and Elmore delay, short nets 1.6 times high, and the two cancel in the design's
total, so only the critical paths showed it. The fit in flow/layer_rc.tcl, now sourced by every
stage that times on estimates, reads R09's global routes at -77.2 ps against the extracted
-80.0 ps (platform values -30.2 ps). It is not yet checked at FF, and no run has used it through
the repairs.
