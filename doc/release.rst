Lopper-LSU releases
===================

Release 1.1
-----------

Release 1.1 adds one register field to release 1.0 as an ECO on its routed layout.
``CTRL[7:4]`` (``copy_disable``) turns each predictor copy off for lookups, one bit a
copy, and resets to 0, so that after a core reset the block behaves as release 1.0. The
interface specification (Registers, Copy disable) gives the rules. Software that wrote
ones into the reserved bits of ``CTRL`` under release 1.0 now disables copies, so
reserved bits must be written as 0. The release commit is tagged v1.1.

Release 1.1 also times the SRAM's own setup and hold checks with the 10% guard that its
read delay already had, in both modes, so the 50 ps checks on the macro's input pins are
timed at 55 ps. Release 1.0's final database misses hold by 4.6 ps at FF under that guard
at a write-data pin of copy 3's bank 0. The ECO puts a ``BUFx2`` before each of the five
SRAM pins left under 5 ps of hold, and the worst SRAM pin then has +5.5 ps.

The change is ``eco/copy_disable.patch`` on the sources of release 1.0 (RTL, reference
model, case files, bench and specification), which ``make`` applies to a copy under
``build/eco1/src``, and ``flow/eco1_change.tcl`` on release 1.0's final database. The
RTL, bench and flow scripts of release 1.0 are unchanged, and its layout stages read its
SDC as released, so ``make`` still rebuilds its databases. The ECO adds four scan flops, 27
gates and the five hold buffers, keeps every other cell in place and routes the 73 nets that
they touch, with every other wire held as it was. ``signoff/lopper_lsu_eco1.toml`` signs it
off with the same locked limits, a ``[frozen]`` table on release 1.0's final database, and
goals on the cells added, removed and moved and the nets rerouted.

Run R21 built release 1.1 with ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, in
three calls joined by the content stamps, and gave SIGNOFF PASS with the own scripts passing.
Setup is +2.0 ps at SS and hold +0.8 ps at FF. The release run,
``signoff run signoff/lopper_lsu_eco1.toml --release``, gave SIGNOFF PASS in the project
folder on the same databases, with the lock and record checks among its passes. Slack, power
and IR drop rest on the typical-only timing view of the macro, so they are estimates.

The hand-off views of release 1.1 are built by ``make views views-check
VIEWS_BUILD=build/eco1``, and the check passed on R21's final database. The block's derates,
the SRAM's guard among them, are folded into the Liberty models, with an early model for min
analysis; each corner and mode has a stand-alone SDC; and an LVS netlist with every physical
cell and the supply pins stands beside the timing netlist (Lopper-LSU integration notes,
Hand-off views).

Known misses of release 1.1: the margins stay thin (+2.0 ps of setup at a free-count register,
+0.8 ps of hold at an issue-queue register), and R21 ran ``make signoff`` in three calls rather
than one. The weaknesses listed under release 1.0 below still apply.

Release 1.0
-----------

Release 1.0 is the frozen ``lopper_lsu`` block (RTL of commit 7a6d045) closed on ASAP7 at
800 MHz, SS, 0.63 V, 100 C, with its 16 ``fakeram7_256x32`` macros. Its layout is the final
database of run R16, and the release commit is tagged v1.0.

Contents
~~~~~~~~

=====================================  ========================================================
Item                                   Where
=====================================  ========================================================
RTL, one module per file               rtl/ (top ``lopper_lsu``)
Testbench and macro model              tb/
Reference model and Murphi models      model/
Constraints, functional and shift      constraints/
Flow, synthesis to GDS and ECO         flow/, driven by the Makefile
Sign-off configuration and limits      signoff/
Specification, interface, review       doc/ (Lopper-LSU specification and plan, interface,
                                       design review)
Integration and macro notes            doc/ (integration notes, macro placement and bank
                                       mapping)
Run records                            runs/
=====================================  ========================================================

The hand-off views (GDS, abstract LEF, Liberty models at SS and FF in both modes, the netlist,
SPEF at SS and FF, and the SDC of each mode) are built by ``make views`` into
``build/lopper_lsu/views/`` and are not committed.

Acceptance
~~~~~~~~~~

========================================================  ==========================================
Criterion (specification)                                  Shown by
========================================================  ==========================================
Sign-off passes with the new macros                        R16's sign-off run, SIGNOFF PASS (its
                                                           record in runs/), and the release run
                                                           (below)
Prediction latency at five cycles or fewer                 bench run ``+test=predict``, 5 cycles
                                                           (goal ``bench_max_prediction_latency``)
Predictions match the reference model entry for entry      ``+test=predict`` on the RTL (bench
                                                           check) and on the synthesised and final
                                                           netlists (gatesim check, 22 of 22)
========================================================  ==========================================

Sign-off
~~~~~~~~

``make signoff`` ran the ECO, finish, GDS, the whole sign-off run and the project's own scripts
on R15's routed database (run R16). The sign-off command gave SIGNOFF PASS with 28 checks
passed. The floorplan and scan check (18 of 18), the clock report, the scan shift simulation
(8 of 8 chains) and the four-state reset simulation (12 of 12) passed on the same final
database. The release run, ``signoff run signoff/lopper_lsu.toml --release``, gave SIGNOFF PASS
in the project folder on the same database, with 30 checks passed, the lock and record checks
among them. Frozen, antenna, rebuilt and levels had nothing to judge.

``make views views-check`` built every hand-off view from the same final database, and the
check compared each of the four models with flat timing without a failure (1,291 arcs in func
and 1,293 in shift).

Slack, power and IR drop rest on the typical-only timing view of the macro, so they are
estimates.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The final database was first built by ``make`` in three clean clones, joined by their
  content stamps: R11's stages up to hold, R15's global and detailed routing, and R16's ECO
  to sign-off. Since then ``make signoff`` has run from a clean checkout in one go (run
  R17, commit a19a084, 5 h 3 min with other work beside it). It gave SIGNOFF PASS, the
  own scripts passed, and every database equalled R16's byte for byte, the SPEF and GDS
  apart from their write dates.
* The margins are thin, with +2.0 ps of setup at SS and +0.4 ps of hold at FF. The hold path
  ends at a macro write-data pin, and with release 1.1's guard on the SRAM's pin checks it
  reads -4.6 ps.
* The free-count registers stand at their north pins, far from the load-queue logic that
  drives them, and their paths have the least setup margin in the block.
* The timing models read 15.5 to 57.5 ps optimistic against flat timing on R16's final
  database, because ``write_timing_model`` leaves out the block's derates. The SDC copies in
  the views sourced a helper of the sign-off command, and the netlist left out the physical
  cells that the chip's LVS needs. The views of the current sources correct all three, on
  release 1.0's database as on release 1.1's (Lopper-LSU integration notes, Hand-off views).
* The kit's clock gates carry a ``when`` condition on their CLK to GCLK fall arc that hides
  the flops behind the gates from a timer in shift. The project's timing sessions read the
  sequential libraries without it, and a chip team that times the block flat in shift must do
  the same (Lopper-LSU integration notes, section Hand-off views).
* The macros have an abstract only, so their cells are empty in the GDS.
* The bench, RTL and model weaknesses are listed in the specification (section Verification).

Rebuilding
~~~~~~~~~~

From a clean checkout, with the tools that the README lists:

.. code-block:: sh

   git checkout v1.0
   make ci
   make signoff
   make views views-check

At tag v1.0, ``make signoff`` builds every stage from the committed files and ends with the
sign-off run and the project's own scripts. In later commits the same run of release 1.0 is
``make signoff-1.0``, and ``make signoff`` goes on to release 1.1. At tag v1.1 the same four
commands build and sign off release 1.1, with ``VIEWS_BUILD=build/eco1`` for its views.
