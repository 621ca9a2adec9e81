R19: keeping every untouched wire in the copy-disable ECO, and release 1.1 from a clean checkout
================================================================================================

R19 has two parts. Three trials of the change stage ran in the project folder on R18's
rebuild of release 1.0's final database, whose stages match R18's sums. The aim was to route
again only the 63 nets that the change touches. Then ``make signoff SIGNOFF_FLAGS=--record``
ran in a fresh clone with an empty build folder: one call that builds release 1.0, the ECO
on it, and the ECO's whole sign-off with the own checks (below). Slack rests on the
typical-only SRAM view, so it is an estimate.

Why R18 did not keep the wires
------------------------------

R18's sign-off read 304 nets routed again, against the 63 that the change touches. The final
DEF of each release, compared net by net, gave the cause:

* 230 were the clock nets whose non-default rule the stage held off for the router. The
  router wrote their wires back with every shape in place, but as taper segments.
* 11 were signal nets beside the new cells, which the router had moved.

The router reads a net as fixed when the first path of its wire is FIXED, and it then
neither rips the net up nor moves it. The trial mode ``ECO1_HOLD=1`` of
``flow/eco1_change.tcl`` uses this during detailed routing. For each untouched net it keeps
a byte copy of the start wire (``dbWire`` append) and puts a one-point FIXED path in front
of the net's wire. After routing it attaches the copy again. A round trip of all 71,551
wires of release 1.0, through the hold and the copy, wrote a DEF identical to the start's,
byte for byte. After routing, the stage compares every held net's segments and vias with its
copy. If the router moved one, the stage stops, since the start wire could then short the
new routes.

Trials
------

Each trial ran the change stage on 15 threads with ``OUT`` under /var/cache. It then ran
extraction, the flavour-swap ECO, finish and GDS through make, with ``ECO1_DIR`` pointed at
the trial and on four threads for T2. Last came ``signoff run --only`` on a copy of the
ECO's configuration that named the trial's files.

T1 (commit 4e3fdbe) held every untouched net as fixed wiring, and still held the clock rules
off as in R18. The router converged in 16 iterations: 201, 18, 11, then one marker for 12
iterations, then 0. The stage took 14 min 29 s with a peak of 36.1 GB. For its first minutes
a clean clone's ``make signoff`` ran beside it; that clone was stopped later. The routed DEF
differed from the start only in the 63 touched nets. The sign-off's frozen check passed, but
the routing check failed with two shorts and six M2 items, all at the new scan flops. The
flop's ``SE`` pin is a bar on M2. The flops sat under untouched M2 wires (``_039226_``,
``_012558_``, ``net5380``, ``regs.g_counter[0].counter_enable``), which R18's router had
moved aside. The router does not judge a fixed net against a cell. The stage's own
comparison passed, because no held wire had moved.

T2 (commit a216323) also keeps the new cells clear of the start wires. The stage bins the
M1, V1 and M2 shapes of the untouched wires within 20 um of the new cells: 345,557 shapes. A
new cell whose pins or obstructions come within the kit's spacing of any of them gets a
blockage over its place and is legalised again. The bloat is 17 nm across a layer's
direction and, along it, the end-of-line keep-out: 35 nm on M1 and 40 nm on M2. Round 1
named the nets that T1's routing check had found. After four rounds no new cell was in
conflict. A first try with 100 nm along M1 and M2 still had three flops in conflict after
ten rounds.

T2 also keeps the clock rules on for the router: it cannot reopen the held clock nets, and
with the rules on it sees their true widths. The router converged in 17 iterations: 229, 13,
11, 2, then one marker for 12 iterations, then 0. The stage now also fails if the router's
marker report is missing or holds a marker. It took 36 min 8 s, with a peak of 42.7 GB,
because the first two iterations cover the whole die and took far longer with the rules on.
The routed DEF again differed from the start only in the 63 touched nets. Final-timing gave
setup +2.0 ps and hold +26.1 ps at SS in func, hold +0.4 ps at FF, and shift +825.9 ps at
SS.

The sign-off on T2 (``--only frozen,goals,routing,lvs,electrical``):

* frozen passed: pins, outline and placement were unchanged.
* electrical passed.
* routing and LVS failed on one short, between ``_001198_`` (untouched) and
  ``eco1_net_disable3_n`` on M2 at 171.29, 92.93 um. That new net leaves the ``QN`` pin of
  copy 3's new flop. The router's preferred access point for that pin was on the bottom
  track of the pin's lower strip, and an untouched M2 wire runs along that track. Another
  runs along the top strip. The router's end report held no marker, so the stage's new
  check passed as well. The last marker of the plateau above may have been this one; the
  router's logs of those iterations were not read marker by marker.
* goals gave errors, as expected with ``--only``, for the bench figures that it did not
  measure.

Three ways to place the new cells so that the router can reach every pin were tried on T2's
placement with a scratch script. None went into a routed trial:

* A pin counts as reachable if one M2 track over its M1 shapes is clear. This did not flag
  the QN pin: a track on its side bar was clear, and the router did not use it.
* The preferred access points (``pin_access``) must be clear. This flagged 25 of the 31
  cells, most of which the router had reached anyway by other access points. In a
  placement-only run it had not settled after 20 rounds.
* Only tracks at least 40 nm inside the cell's sides count. This flagged every small gate,
  since their pins sit 27 nm from the side, and the router reaches such pins.

So a check of clear tracks alone does not predict where the router fails.

The stage's own checks were each seen to fail on a bad input:

* The marker-report check was lifted out of the stage and run in tclsh on four reports. It
  passed an empty report. It stopped the stage on a report with one marker, and raised an
  error on a report with other text and on a missing report.
* The held-wire comparison (trial mode) gave different shapes for two different nets.
* The placement check named, in its first round, the nets that T1's routing check had found.

A scratch check for shorts between the touched nets' shapes and the untouched ones, on all
routing and cut layers near the new cells, found T2's short (M2 at 171.28, 92.92 um) in 59
s. It found none on the default method's routed database (T3, below). It is not in the flow
yet.

The default stays R18's
-----------------------

Without a clean layout from the trial mode, the default of ``flow/eco1_change.tcl`` is R18's
method again. The router may move untouched wires next to the new cells, and the clock rules
are held off for it. ``ECO1_HOLD=1`` selects T2's method. A run of the default at commit
0e1079a (T3) took 11 min 34 s with a peak of 32.9 GB. Its router markers were 208, 22, 18,
0, and it wrote a routed database with the same SHA-256 as R18's, with the same scan chains.
The change stage's stamp now holds the mode, so that make runs the stage again when the mode
changes.

The next step for the trial mode is a repair stage on the routed database, in a session of
its own. It would find shorts between touched and untouched shapes, move the cell behind the
short, and route its nets again with everything else still held. Another option is to read
the router's access points for the new pins, which neither the Tcl nor the Python bindings
return (the containers come back as opaque pointers).

The clean checkout
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 0e1079a with an empty
build folder, as one call. It ended with exit status 0 after 2 h 39 min 13 s, with a peak of
35.1 GB in release 1.0's router. Beside it ran only a CI dry run of the same commit (7 min 42 s,
early on, during synthesis and placement) and two scratch checks of about a minute each.

==================  ========  ===========  ===========
Stage               Threads   Time         Peak memory
==================  ========  ===========  ===========
placement repair    8         14 min 4 s   1.7 GB
clock tree          8         12 min 34 s  1.3 GB
global routing      8         19 min 49 s  3.2 GB
detailed routing    15        1 h 7 min    35.1 GB
ECO (swaps), 1.0    15        5 min 30 s   2.7 GB
ECO change, 1.1     15        11 min 36 s  33.1 GB
sign-off and own    12        about 15 min --
==================  ========  ===========  ===========

The other stages (setup, synthesis, floorplan, power grid, global placement, hold repair,
finish, the ECO's swaps and finish, extraction, final-timing and GDS) took the rest. Every
database of release 1.0, from the netlist to the final DEF, matches R18's SHA-256 sums. The
ECO's routed and final databases and its final DEF match those of R18's ECO byte for byte.
The router's first iteration again gave 24,607 markers in release 1.0, and 208, 22, 18, 0 in
the ECO.

The sign-off gave **SIGNOFF OPEN** (runs/reports/r19_eco1_signoff.txt):

    OPEN  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 304 (at most 63) [open: ...]
    SIGNOFF OPEN lopper_lsu_eco1 (not signed off): 28 passed; open: goals; not applicable:
    lock, antenna, rebuilt, levels, record

Lock was not applicable because the clone has no lock folder beside it. The lock check
passes in the project folder. The record check wrote its 18 figures, which equal R18's
rows in runs/signoff.csv, so the file did not change. The own checks passed: floorplan, scan
and SLVT 18 of 18, the clock report, scan shift 8 of 8 and four-state reset 12 of 12.

So one call of ``make signoff`` fits well within six hours on this machine. The release run
(``--release``) was not run, because a run with an open item cannot pass it, and release 1.1
is not tagged.

================================  ====================  ====================  ====================
Figure                            R18 ECO               T2 (trial mode)       R19 (default)
================================  ====================  ====================  ====================
Cells added, removed, moved       31, 0, 0              31, 0, 0              31, 0, 0
Nets routed again                 304                   63 (routed DEF)       304
Router markers by iteration       208, 22, 18, 0        229, 13, 11, 2,       208, 22, 18, 0
                                                        1 (x12), 0
Shorts (routing check)            0                     1                     0
Setup, SS func                    +2.0 ps               +2.0 ps               +2.0 ps
Hold, SS func / FF func           +26.2 / +0.4 ps       +26.1 / +0.4 ps       +26.2 / +0.4 ps
Setup, SS shift                   +825.5 ps             +825.9 ps             +825.5 ps
Change stage                      13 min, 33.3 GB       36 min, 42.7 GB       11 min 36 s, 33.1 GB
================================  ====================  ====================  ====================
