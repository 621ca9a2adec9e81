R20: new cells placed where the router can reach every pin, and the wire-keeping ECO made the default
=====================================================================================================

R20 is the fourth attempt at the ECO's goal on rerouted nets, after R18 (clock rules held off),
R18's trial (rules at default spacing) and R19 (held wires, one short). It ran in the project
folder on R18's rebuild of release 1.0's final database, whose stages match
runs/reports/r18_sums.txt. Its last trial, T6, routed exactly the 63 touched nets with no short,
and a whole sign-off run on a copy of the ECO's configuration passed every check but the
record (below). ``make signoff`` of commit 451773b from a clean checkout has not run, so release
1.1 is still not signed off. Slack rests on the typical-only SRAM view, so it is an estimate.

Cause of R19's short
--------------------

R19's trial T2 left one short between the new net ``eco1_net_disable3_n`` and the untouched
``_001198_``, on M2 at 171.283, 92.916 um. The router put its V1 via on the ``QN`` pin of copy
3's new flop on the M2 track that ``_001198_`` runs along (from 169.200 to 171.918 um). Its
report held one M2 short for 12 iterations and then none, while the short stayed.

R19 said that the router's access points cannot be read from Tcl. They can: after pin access,
``[$block getAccessPoints]`` lists every point with its master pin, layer and offset, and
``[$iterm getPrefAccessPoints]`` gives a pin's preferred one. The points of one pin follow each
other in that list. The offset is from the placed cell's origin, in its orientation. In T2's
routed database the flop's ``QN`` pin had 11 points, all on the bottom and top tracks of its
two strips, and none on its side bar. Untouched M2 wires ran along both tracks, so every point
was blocked.

The fix
-------

``flow/eco1_change.tcl`` now places the new cells in rounds until each one passes two tests.
The first is R19's: no pin or obstruction within the kit's spacing of an untouched wire on M1
to M3. The second is new: every signal pin has at least one access point whose default via
(V1 on an M1 pin, V2 on an M2 pin) is clear of the untouched wires on its layers. A cell that
fails gets a blockage over its place and is legalised again.

Pin access runs in a session of its own (``flow/eco1_access.tcl``) on a copy of the database,
written each round. Run in the change stage's own session, it was the only new step before the
end of the incremental global route, and that end took all 71,582 wires off (T4a below), so we
take it that pin access marks every net as changed for that route.

After routing, and after the held wires are back, the stage checks every shape of the touched
nets against the untouched wires on all routing and cut layers, with a bloat of 1 nm, and
stops on any overlap. It also stops if more nets than the touched ones lack wires before
detailed routing, or if a touched net has no global route. ``ECO1_HOLD=1``, the held-wire
method, is now the default, and ``ECO1_HOLD=0`` selects R18's method.

Trials
------

All trials ran the change stage alone, on release 1.0's final database, with nothing else
beside them unless noted.

* T4a (commit 54c250c) ran pin access in the stage's session, on 8 threads. The log read
  ``eco1: 71582 nets without wires before detailed routing`` and ``0 untouched nets held``:
  the router was about to route the whole design again. It was stopped. A clean-checkout run
  of that commit was stopped in its placement stage too.
* T4b (commit 0440827) replaced the incremental global route with a full one in the held
  mode. All 63 touched nets then had guides and no other net lost its wire, but the router on
  8 threads read 723 markers after its first iteration (T2: 229) and 519 after its second, and
  stopped in its third with ``[ERROR DRT-1231] Pin load_queue.entry_addr\[758\]$_DFF_P_/SI
  does not have access point``. That flop is on chain 1 and its net is untouched. The stage
  took 53 min 43 s, with a peak of 34.1 GB. We did not dig further, because the full route
  gives every net new guides and moves away from T2's state. A clean-checkout run of commit
  5b86ca3 ran beside T4b and was stopped in release 1.0's router when T4b failed. Its router
  had been paused for 6.5 min so that the two would not run out of memory together, so its
  stage times are not used.
* A variant that started the incremental global route after placement and joined one pin of
  each touched net again, so that the route would count it as changed, left 31 touched nets
  without guides. The new guide check stopped it (``touched net eco1_net_ctrl_select_low has
  no global route``).
* T6 ran the stage of commit 451773b, with ``ECO1_HOLD=1`` set before that became the
  default, on 15 threads. It ran pin access in its own session and kept T2's incremental
  global route.

T6 needed 19 rounds of moves. Three flops moved by 6 to 13 um from T2's places, and the flop of
copy 1 kept its place. The router's markers were 229, 19, 16 and 0 over four iterations. The
stage took 31 min 56 s with a peak of 41.9 GB, and its end lines read::

    eco1: 0 router markers at the end
    eco1: the router wrote 0 held nets again (other opcode count) with the same shapes
    eco1: 71519 untouched nets have their start wires back
    eco1: 4999 shapes of touched nets, 0 shorts with untouched wires

Extraction, the flavour-swap ECO (76 s), finish (75 s) and GDS then ran through make with
``ECO1_DIR`` pointed at the trial's folder. Final-timing gave setup +2.0 ps and hold +25.9 ps
at SS in func, hold +0.4 ps at FF, and +825.6 ps of setup in shift at SS.

The sign-off command ran on a copy of signoff/lopper_lsu_eco1.toml named ``eco1_trial``, whose
``odb`` and ``gds`` name the trial's files (runs/reports/r20_trial_signoff.txt). It took 16
min. 30 checks passed, among them frozen (pins, outline and placement unchanged), goals
(31 cells added, none removed or moved, 63 nets rerouted), routing (no short, no open), LVS,
DRC, slack, electrical, bench, gate simulation, mutants and coverage. Record failed only
because runs/signoff.csv has no rows under the copy's name. The own checks passed on the
trial's final database and netlist: floorplan and scan 18 of 18, the clock report (clk port
registers -23.8 to +36.6 ps about their mean of 374.1 ps), scan shift 8 of 8 and four-state
reset 12 of 12.

One mishap: while the sign-off ran, the own checks' clock-report target started the change
stage again in the trial's folder, since the script had been edited after T6 (the default
and the removal of the scratch copy). It was stopped after 8 min in its placement rounds.
The trial's databases were not touched (its routed database equals a copy taken before), but
its change log was overwritten, so T6's figures above come from the lines that the stage
printed during the run.

R18's method and the views
--------------------------

R18's method (``ECO1_HOLD=0``) ran once more at commit 451773b, on 15 threads beside the
views below: 14 min 30 s, peak 32.8 GB, router markers down to 0. Its routed database has the
same SHA-256 as R18's and R19's (646d1486...), so the new checks leave that path as it was.

``make views views-check VIEWS_BUILD=build/eco1_trial`` built and checked the hand-off views of
T6's final database in 32 min (runs/reports/r20_trial_views_check.txt). No model arc is
optimistic against flat timing by more than 1 ps in any of the four corner and mode pairs.
The stand-alone SDC gave the same worst setup and hold as final-timing in all eight checks,
and the LVS netlist holds the database's 209,203 instances with the supply nets.

Checks seen to fail
-------------------

* The access-point test, run on T2's routed database with pin access in its own session, named
  the ``QN`` pin of copy 3's flop (four points, all blocked), and nine pins of five other cells
  that the router had reached by other means.
* The short check, lifted out of the stage, found T2's short on its routed and final databases,
  and none on R18's routed database or on T6's.
* The check on nets without wires stopped on a copy of release 1.0's database with 100 wires
  taken off and 63 nets named as touched.
* The guide check stopped the variant above.

=============================  ====================  ====================  ====================
Figure                         R19 (default, R18's)  T2 (R19 trial)        T6 (451773b)
=============================  ====================  ====================  ====================
Cells added, removed, moved    31, 0, 0              31, 0, 0              31, 0, 0
Nets routed again              304                   63                    63
Router markers by iteration    208, 22, 18, 0        229, 13, 11, 2,       229, 19, 16, 0
                                                     1 (x12), 0
Shorts (routing check)         0                     1                     0
Setup, SS func                 +2.0 ps               +2.0 ps               +2.0 ps
Hold, SS func / FF func        +26.2 / +0.4 ps       +26.1 / +0.4 ps       +25.9 / +0.4 ps
Setup, SS shift                +825.5 ps             +825.9 ps             +825.6 ps
Change stage                   11 min 36 s, 33.1 GB  36 min 8 s, 42.7 GB   31 min 56 s, 41.9 GB
Sign-off                       OPEN (goals)          routing, LVS fail     all pass but record
=============================  ====================  ====================  ====================

Not run
-------

* ``make signoff`` from a clean checkout of commit 451773b, the release run and the tag. After
  the trials there was no time left for a run of about 3 h (R19's 2 h 39 min plus the slower
  change stage).
