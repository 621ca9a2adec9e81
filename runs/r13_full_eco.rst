R13: the full ECO on R11's routed database
==========================================

R13 starts from R11's routed database (0 router markers) and its own extraction, and runs the
ECO stage of this run's commit with ``ECO_SCOPE=full`` on 12 threads, then finish, GDS and a
whole sign-off run. Slack rests on the typical-only SRAM view, so it is an estimate.

The 88 open nets of R11
-----------------------

R11's routed database has wires on all 88 nets that its sign-off runs found open, and its ECO
database has none on any of them. R11's ECO put the global router into its incremental mode
and then made flavour swaps. The resizer's log shows the nets that it touched being estimated
without their routes::

  [WARNING EST-0026] Missing route to pin _078926_/Y in net _026899_.
  [WARNING EST-0026] Missing route to pin issue_queue.entry_age\[147\]$_DFF_P_/QN in net _005366_.

In that mode the global router destroys the wires of every net whose cell changes, a flavour
swap included, and leaves them to the detailed router. The swap-only scope wrote its database
without routing, so those nets stayed open. The routing, lvs and parasitics misses of R11 were
therefore made by the ECO and not by the router.

The global router's incremental mode
------------------------------------

With the route stage's guides loaded and the incremental mode started, ``repair_design``
passed, but ``repair_timing`` stopped at its first move. A fresh global route before the
incremental mode gave the same error. The resizer asks the global router for the routes of
the nets that it changes, and the router builds them from the routed wires::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The ECO therefore clears the guides before it repairs, so the global router holds no routes.
The repairs then estimate the nets that they change from the placement, and every other net
keeps its extracted wires. After legalisation the nets of the new, resized and moved cells
lose their wires, a full global route gives them guides (the routed wires stay in place) and
the detailed router routes them.

Repairs
-------

=========================  ==============  ==============  =====================
Step                       Setup at SS     Hold at FF      Slew and cap. misses
=========================  ==============  ==============  =====================
extracted, before          -14.1 ps        -5.2 ps         123
after repair_design        -14.1 ps        -5.2 ps         0
after setup repair         +0.1 ps         -5.2 ps         0
after hold repair (5 ps)   +0.1 ps         +5.0 ps         0
=========================  ==============  ==============  =====================

``repair_design`` inserted 28 buffers and resized 3 cells, and setup repair removed 4 buffers,
inserted 3 and resized 21 cells (7 of them flavour swaps). Hold repair inserted 98 buffers.
In all, 360 cells were added, resized or moved, and 994 nets were routed again. Figures after
the repairs are the resizer's, with the changed nets on placement estimates. Those estimates
used the platform's wire RC, which R09's extraction showed to be light. The stage has sourced
the fitted wire RC of the earlier stages since then, and that has not yet run.

First routing attempt
---------------------

The first attempt legalised the new cells without padding. The detailed router's first
iteration swept the whole die in 49 min and left 6,360 markers (shorts on M2 to M6 the largest
class), its second left 828 in 50 min, and its third stopped::

  [ERROR DRT-1231] Pin issue_queue.g_entry\[30\].wait_row_q\[13\]$_DFF_P_/SI does not have access point

The ECO's legalisation had no padding, while every cell of the route stage keeps a free site
each side. We take a new cell abutting that flop to be the cause, because the router builds
its access patterns for cells in a row together and had met no abutting cells before. The
flop's neighbours were not inspected, since the stage wrote no database. The ECO now gives
each new or resized cell a free site each side in legalisation, while the locked cells keep
none.

Second routing attempt
----------------------

The second attempt repeated the repairs exactly (the same 360 cells and 994 nets), and
legalisation with the padding passed its placement check. The router's counts came out close
to the first attempt's, so the padding did not change how much work the routing is:

=========  ==============  ==============
Iteration  First attempt   Second attempt
=========  ==============  ==============
0          6,360, 49 min   6,265, 57 min
1          828, 50 min     852, 51 min
2          stopped         676, 27 min
3          --              530, 26 min
=========  ==============  ==============

The second attempt's iteration 0 ran partly beside a clean-checkout trial (below), which
accounts for some of its extra time. After iteration 2 the markers are mostly metal spacing on
M1 and M2 (173 and 343) and M2 end-of-line keep-out (51), with 41 shorts. Iteration 3 left
530, of which 512 are metal spacing on M1 (173) and M2 (339), nearly the same as before. The
router is not removing these. The route stage had M1 spacing markers too (54 in one early
iteration), and its later iterations cleared them, so we suspect the new cells' placement
rather than the routing, but the markers have not been located yet. The attempt was in
iteration 4 when this record was committed and was stopped there, so finish, GDS and the
sign-off run on R13 are not yet done.

The swap-only scope is gone
---------------------------

A trial of the reworked stage with flavour swaps alone (``ECO_SCOPE=swap``, guides cleared)
crashed on its first swap, in the global router's callback (signal 11 in
``grt::GlobalRouter::addDirtyNet``, called from ``odb::dbInst::swapMaster``). In the full
scope the same kind of swap (seven of them in setup repair) ran after ``repair_design``. The
scope served only for trials, so it was removed, and the stage now skips routing when no
footprint changed. R13's second attempt ran the commands that the stage keeps.

Stage times
-----------

Elapsed time and peak memory from the stage timer (logs/stage_times.txt), with R11's stages
and R13's ECO:

===================  =======  ===========  ============
Stage                Threads  Time         Peak memory
===================  =======  ===========  ============
floorplan            8        23 s         0.6 GB
power grid           8        2 min 4 s    1.3 GB
global placement     8        6 min 14 s   2.0 GB
placement repair     8        29 min 50 s  1.7 GB
clock tree           8        24 min 11 s  1.3 GB
hold                 8        4 min 45 s   1.8 GB
global route         8        15 min 9 s   3.2 GB
detailed route       12       3 h 38 min   33.7 GB
ECO, to routing      12       9 min        4 GB
ECO, routing         12       unfinished   36 GB
finish               12       2 to 3 min   1.9 GB
sign-off run         12       37 min       --
===================  =======  ===========  ============

A clean checkout of commit c96fa51 on 8 threads, run at low priority beside the ECO, took
3 min 40 s for synthesis and rebuilt R11's netlist and its floorplan, power-grid and
global-placement databases byte for byte. It was stopped in placement repair to give the ECO
the cores. The stages before routing add up to about 85 minutes, so with the router and the ECO's routing (more than 2 h 40 min in R13, unfinished) a clean
``make signoff`` takes more than eight hours. The ECO's router swept the whole die in its first
iteration (49 min in the first attempt) although 994 of 69,985 nets had changed, which is
about as long as the route stage's first iteration with every net to route.
