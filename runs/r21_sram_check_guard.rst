R21: the 10% guard on the SRAM's own pin checks, hold buffers in the ECO, and release 1.1 signed off
=====================================================================================================

The SDC gave the typical-only SRAM view its 10% derate with ``set_timing_derate -cell_delay``
only. In OpenSTA that scales the macro's clock to output and nothing else. Its 50 ps setup and
hold checks on ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` are scaled by ``-cell_check``,
which was not set. Both modes now set it, late 1.10 for setup and early 1.10 for hold, since a
hold check takes the early factor. A case of one flop and one macro at SS read 50.0 ps for both
checks with the old lines and 55.0 ps with the new ones.

Release 1.0's layout stages read ``build/lopper_lsu/frozen.sdc``, which the Makefile derives
from the functional SDC by removing the five-line block of the pin-check derate. It equals the
SDC that release 1.0 was built with, so its databases stay as they were. Every later timing
reads the guarded SDC. The derivation fails when the block is missing, and it was seen to fail
on the previous SDC.

The miss
--------

Release 1.0's final database, timed at FF in func (runs/reports/r21_guard_before.txt)::

    frozen.sdc       50.0  287.3   library hold time     0.4   slack (MET)
    lopper_lsu.sdc   55.0  292.3   library hold time    -4.6   slack (VIOLATED)

The path runs from ``predictor.g_copy[3].copy.g_bank[0].bank.wdata[1]`` to that bank's
``macro/wd_in[1]``, with nothing between the flop and the pin. Shift reads the same -4.6 ps.
Setup at SS did not move (+2.0 ps), because the worst setup path ends at a register.

Repair
------

Flavour swaps cannot delay that path, since it holds no combinational cell and the kit has no
L or SL sequential view at SS. The swap ECO alone, run on release 1.0's routed database with the
guarded SDC, reached +0.9 ps of hold at FF only by swapping seven clock buffers, three of them
near the root of the clk tree (``clkbuf_1_0_0_clk_regs``, ``clkbuf_1_1_0_clk_regs``,
``clkbuf_3_7_0_clk_regs``). That leaves no margin and moves the clock of most of the block, so
we repaired the pins instead.

``flow/eco1_hold_pins.tcl`` times release 1.0's final database on its extracted wires at SS and
FF with the guarded SDC and lists every SRAM input pin under the hold stage's 5 ps margin. It
listed five: ``wd_in[1]`` (-4.6 ps), ``wd_in[7]`` (-0.9 ps) and ``wd_in[29]`` (+2.7 ps) of copy
3's bank 0, ``wd_in[21]`` of copy 2's bank 1 (+3.8 ps) and ``addr_in[2]`` of copy 0's bank 0
(+4.6 ps), with 297.5 ps of setup or more. The change stage takes each pin off its net and drives
it from a ``BUFx2_ASAP7_75t_R`` placed beside the net's driver. The buffers go through the same
legalisation, placement rounds and held-wire routing as the change's own cells. This raises the
ECO's goals to 36 cells added and 73 nets rerouted (the plan derives them).

Run
---

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone, in three calls joined by the
content stamps:

* commit 0f12b26 (the guarded SDC): release 1.0 from an empty build folder, about 1 h 50 min
  up to its final timing. Every database equals runs/reports/r18_sums.txt byte for byte. Its
  router took 59 min 24 s on 15 threads with a peak of 35.5 GB. The change stage that followed
  was stopped in its first minutes, when the hold buffers were added to it.
* commit cad4cc6 (the hold buffers): the hold-pin list, the change stage, extraction, the swap
  ECO, finish and GDS, 46 min. No stage of release 1.0 ran again.
* commit d9b74ca (the new goals): the sign-off command and the own checks, 15 min 25 s.

Beside the first call ran a placement test of the buffer code on the hold-stage database (4
threads, during global routing) and the swap trial above (4 threads, during release 1.0's ECO
stage, which took 317 s against 76 s in R20).

The change stage needed 19 rounds of moves. Its router read 326, 1, 1 and 0 markers over four
iterations, and the stage took 38 min 10 s on 15 threads with a peak of 42.1 GB. Its end lines
read::

    eco1: 73 nets to route again
    eco1: 0 router markers at the end
    eco1: 71514 untouched nets have their start wires back
    eco1: 5643 shapes of touched nets, 0 shorts with untouched wires

The swap ECO changed one slew driver and nothing else. Final timing, with the guard: setup
+2.0 ps and hold +26.1 ps at SS in func, hold +0.8 ps at FF in func and in shift, and +825.4
ps of setup in shift at SS. The worst hold now ends at a register
(``issue_queue.entry_age[262]``). The hold-pin script on the ECO's final database lists no SRAM
pin, and the worst SRAM pin has +5.5 ps of hold.

The sign-off gave **SIGNOFF PASS** with 29 checks passed, goals among them (36 cells added, none
removed or moved, 73 nets rerouted), and frozen, routing, LVS, DRC and slack. Lock had nothing
to compare in the clone, and record wrote its figures. The own checks passed on the ECO's final
database and netlist: floorplan and scan 18 of 18, the clock report (clk port registers -23.8
to +36.6 ps about their mean of 374.1 ps), scan shift 8 of 8 and four-state reset 12 of 12.

In the project folder, on copies of the clone's databases, the release run
(``signoff run signoff/lopper_lsu_eco1.toml --release -j 12``, 12 min) gave SIGNOFF PASS with
31 checks passed, lock and record among them (runs/reports/r21_release.txt). Beside it, ``make
views views-check VIEWS_BUILD=build/eco1`` took 23 min 35 s and passed
(runs/reports/r21_views_check.txt). No model arc is optimistic against flat timing by more than
1 ps, and the most pessimistic arcs equal R18's. The stand-alone SDC gave the same worst setup
and hold as final-timing in all eight checks, and the LVS netlist holds the database's 209,209
instances.

Checks seen to fail
-------------------

* The Makefile's derivation of ``frozen.sdc`` stopped on the SDC of commit 790b36b, which has
  no pin-check block (``frozen SDC: no five-line pin-check block``).
* The change stage stopped on a hold-pin list whose line had three fields instead of four
  (``eco1: unparsed line in ...``), after adding the change's own 31 cells.
* ``flow/eco1_hold_pins.tcl`` stopped on a copy of the functional SDC with a 300 ps clock:
  ``addr_in[2] needs a hold buffer (hold 4.6 ps) but has -652.5 ps of setup``. Its check of
  the macro and pin counts was not seen to fail.

==============================  ======================  ======================
Figure                          R20 trial T6            R21
==============================  ======================  ======================
SRAM pin checks                 50 ps (no guard)        55 ps (10% guard)
Cells added, removed, moved     31, 0, 0                36, 0, 0
Nets routed again               63                      73
Router markers by iteration     229, 19, 16, 0          326, 1, 1, 0
Change stage                    31 min 56 s, 41.9 GB    38 min 10 s, 42.1 GB
Setup, SS func                  +2.0 ps                 +2.0 ps
Hold, SS func / FF func         +25.9 / +0.4 ps         +26.1 / +0.8 ps
Worst SRAM pin hold, FF         +0.4 ps (50 ps check)   +5.5 ps (55 ps check)
Sign-off                        all pass but record     SIGNOFF PASS
==============================  ======================  ======================

Release 1.0's own configuration (signoff/lopper_lsu.toml) now times with the guard too, and its
final database reads -4.6 ps of hold at FF there. Release 1.0 was not run through it again.

Slack rests on the typical-only SRAM view, so it is an estimate.
