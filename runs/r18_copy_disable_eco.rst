R18: release 1.0 rebuilt, and the copy-disable ECO of release 1.1
===================================================================

R18 has two parts. The first rebuilt release 1.0's final database on a new machine with an
empty build folder, from a clean clone of commit 50af97f (``make gds``, one call). The
second is release 1.1's ECO on that database: ``make eco1-gds`` and ``make signoff
SIGNOFF_FLAGS=--record`` in the project folder, on the scripts of the commit that this
record lands with. Slack rests on the typical-only SRAM view, so it is an estimate.

Release 1.0 rebuilt
-------------------

``make gds`` took 1 h 57 min (``/usr/bin/time``), with a peak of 36.0 GB in the router.
Beside it ran, at different times, the bench and mutant runs of the patched sources (four
cores), the hand-off views (four threads) and a synthesis of the patched RTL.

==================  ========  ===========  ===========
Stage               Threads   Time         Peak memory
==================  ========  ===========  ===========
floorplan           8         9 s          0.6 GB
power grid          8         50 s         1.3 GB
global placement    8         1 min 37 s   2.0 GB
placement repair    8         12 min 56 s  1.7 GB
clock tree          8         9 min 46 s   1.3 GB
hold repair         8         1 min 55 s   1.8 GB
global routing      8         14 min 20 s  3.2 GB
detailed routing    15        1 h 5 min    36.0 GB
ECO (swaps)         15        5 min 56 s   2.7 GB
finish              15        1 min 16 s   1.9 GB
==================  ========  ===========  ===========

Setup, synthesis, extraction, final-timing and GDS took the remaining 3 min 20 s.

The router's first iteration ended with 24,607 markers, as in R15, R17 and R17's trial on
10 threads, and ``make final-timing`` gave the figures of R16 and R17: setup +2.0 ps and
hold +26.2 ps at SS in func, hold +0.4 ps at FF in both modes, and +826.7 ps and
+1,052.6 ps of setup in shift at SS and FF. R17's SHA-256 sums were not committed and went
with the old machine, so this rebuild cannot be compared with R17 byte for byte. Its own
sums are now in runs/reports/r18_sums.txt for the next rebuild. After the commits of
release 1.1, ``make`` in the project folder found every stage of release 1.0 up to date
by content, and the databases still match those sums.

The ECO
-------

``flow/eco1_change.tcl`` reads release 1.0's final database and finds every net that it
joins from the registers beside it: the ``CTRL`` flop ``parity_inject`` gives the register
file's gated clock leaf, the ``scan_en`` leaf, the ``CTRL`` write strobe and the reset term
of its next state, and the address, write, table and access flops give the read-back
select. It removes fill and decap (finish places them again), adds the 31 cells that the
specification's Core size section derives, places each at its loads, and legalises them
with every start cell locked and a free site on each side of each new cell. Each new flop
goes between two neighbours of a clk chain, chosen among all ways of giving the four flops
four chains for the least scan wire with the seven chains within one flop of each other
(1,049 to 1,050 flops after, from 1,048 to 1,049). Only the 63 touched nets lose their
wires. The global router starts from the routed wires and routes those nets, and the
detailed router routes them.

Three attempts failed first, and each gave the fix that the next one carried:

* With a full global route and the clock tree's non-default rules in place, the router's
  first iteration took 13 min 20 s and left 762 markers. 513 of them were on 231 untouched
  clock nets with a non-default rule (double spacing), mostly M1 and M2 spacing between
  their pin vias and the rails: the router read these nets afresh and reopened them across
  the die. The second iteration stood at 536 markers at 40% when the run was stopped. R13's
  ECO, which did not converge, was held by M1 and M2 spacing markers of the same count.
* An incremental global route alone changed little (306 markers at 40% of the first
  iteration, against 320). The stage now takes the non-default rules off the untouched nets
  for the router and puts them back before it writes the database. The first iteration then
  took 5 min 13 s and left 234 markers, all on the touched nets, and the run converged.
* That database met timing, but the new flops (SDFHx1, the template's drive) drove their
  QN nets, up to 100 um to the copies' ``read_q`` gates, at 570 ps of slew at SS against
  320 ps, and the ECO's flavour swaps could not mend it. The new flops are now SDFHx4.
* The sign-off's structure check could not read the next final netlist, because new cells
  and nets shared names. New nets are now named ``eco1_net_*``.

================================  ===============================  ===============================
Figure                            Release 1.0 (start)              Release 1.1 (R18 ECO)
================================  ===============================  ===============================
Cells added, removed, moved       --                               31, 0, 0
Scan flops on chains 0 to 6       1,048 to 1,049                   1,049 to 1,050
Nets routed again                 --                               63 (sign-off figure below)
Router markers by iteration       --                               208, 22, 18, 0
Setup, SS func                    +2.0 ps                          +2.0 ps
Hold, SS func / FF func           +26.2 / +0.4 ps                  +26.2 / +0.4 ps
Setup, SS shift / FF shift        +826.7 / +1,052.6 ps             +825.5 / +1,052.1 ps
Slew and capacitance misses       0                                0
ECO flavour swaps                 --                               none needed
================================  ===============================  ===============================

Setup and hold are those of ``make final-timing`` on each final database. The change
stage took 13 min on 15 threads (routing 11 min 45 s, peak 33.3 GB), the flavour-swap ECO
1 min 24 s, finish 1 min 28 s, and with final-timing and GDS the whole ECO about 20 min.

Sign-off of release 1.1
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command on
``signoff/lopper_lsu_eco1.toml`` (12 jobs) with the project's own checks beside it, in about
18 min (runs/reports/r18_eco1_signoff.txt). **SIGNOFF FAIL**: 28 checks passed, among them
frozen (pins, outline and placement unchanged), equiv and rtl on the patched RTL, bench
(16 of 16), gatesim (24 of 24), coverage, mutants (29 of 30 and 19 of 20), slack, electrical,
routing, LVS and DRC. Two failed:

* goals: ``nets_rerouted`` is 304, against the 63 nets that the change touches. The final
  DEF of each release shows why. 230 of the other 241 are the clock nets whose non-default
  rule the stage held off for the router. The router wrote their wires again with every
  shape in place, but as taper segments, so they no longer carry the rule. The other 11 are
  signal nets beside the new cells, which the router moved to clear its markers. This stands
  in signoff/pending. A trial after the sign-off run kept the rules on the nets and set
  their spacing to the layers' default for the router instead. It converged the same way
  (208, 27, 18, 0 markers), but the router still wrote all 231 rule nets again (201 of them
  with taper segments) and moved 15 neighbours. Release 1.0's own final DEF already holds
  2,367 taper lines, against 715 after the trial and 6,943 after R18's ECO, so the router
  rewrites these nets in any session, whatever their rule. Keeping them needs another way,
  for example routing the 63 nets in a scratch session in which every other net is held as
  special wiring, and splicing their wires into the database.
* faults: the fault's clean run could not synthesise, because the project, with both
  releases' databases, is over 3 GB, and the copy left out the kit view's Liberty files. The
  fault now names them (``needs``) in both configurations. ``make signoff`` then ran again
  (16 min 43 s, without ``--record``) and gave SIGNOFF OPEN: 30 checks passed, faults and
  record among them, and only the pending goal stayed open. The own checks passed again.

The own checks passed on the ECO's final database: floorplan, scan and SLVT 18 of 18 (SLVT
22.3% of 71,112 cells), scan shift 8 of 8 chains with the new chain lengths, four-state reset
12 of 12, and the clock report, where the four new flops join the 4,048 gated flops and the
gated and free means lie 9.2 ps apart. The slack items equal release 1.0's: setup +2.0 ps at
SS (``disp_lq_free[3]``) and hold +0.4 ps at FF at a write-data pin of predictor copy 3,
bank 0.

``make views views-check VIEWS_BUILD=build/eco1`` then built release 1.1's views from the same
database and passed: no model arc optimistic (at most +2.4 ps pessimistic at the pin load),
all eight worst slacks of the stand-alone SDC equal to final-timing, and 209,196 instances in
the LVS netlist as in the database (runs/reports/r18_eco1_views_check.txt).

Not run on R18: ``make signoff`` from a clean checkout, the release run, and ``signoff-1.0``
on the rebuilt database.
