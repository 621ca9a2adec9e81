R16: clock buffers in the flavour-swap ECO
==========================================

R16 takes R15's routed database and its extraction through the ECO stage of commit 1b28b04,
then finish, GDS, a whole sign-off run and the project's own checks, all through
``make signoff SIGNOFF_FLAGS=--record`` at commit ed1e280 in the clean clone of R15. The
stages up to the extraction were not run again, since their inputs are unchanged. Slack rests on the
typical-only SRAM view, so it is an estimate.

Cause
-----

After R15's swaps every data cell on the two failing paths was at its limit. The free-count
path from ``dispatch.rp_q[0]`` to ``disp_lq_free[5]`` was SL from end to end, and the
write-data path from ``bank.wdata[1]`` to ``macro/wd_in[1]`` of predictor copy 3, bank 0 was
R from end to end. The free-count registers stand near their north output pins, so the last
net of each path is a 32 fF wire from the load-queue logic. In R15 the last gate of the path
to ``disp_lq_free[5]`` stands at (168.2, 28.4) um and the register at (111.0, 133.9) um,
which gave 66 ps of wire delay and a 0.26 ns slew at the D pin. Only a new placement or new
wires can shorten that net, so what was left to the ECO was the clock. The free-count register's clock reached it 31 ps
ahead of its launch register's, despite its own delay buffer:

.. code-block:: text

   369.9 ^ dispatch.rp_q[0]$_SDFF_PP0_/CLK                 launch
  1588.5 ^ disp_lq_free[5]$_SDFF_PP0_/CLK                  capture (338.5 after the edge)
   -11.7   slack (VIOLATED)

Fix
---

The ECO stage now ends with clock buffers, one at a time, for the paths that still fail. It
walks each failing path's capture and launch clocks up to the clock port and takes the
buffers that only one of them passes through. A capture-only buffer goes one flavour slower
for setup and one faster for hold, and a launch-only buffer the other way. A swap stays only
when its check gains and the other check does not get worse. Buffers that both clocks share
move both ends alike and are left. Like the data swaps, a clock buffer's flavour changes only
its implant layers, so no wire changes.

========================================================  ===========  ===========
Step (ECO log)                                            Setup at SS  Hold at FF
========================================================  ===========  ===========
before                                                    -11.7 ps     -7.0 ps
data cells: 17 to SL for setup, 1 one flavour slower      -11.7 ps     -3.3 ps
``free_count_clock_buffer_113739`` BUFx4, L to R          -4.4 ps      -3.3 ps
``clkbuf_5_9_0_clk_regs`` BUFx12f, L to R                 +2.0 ps      -0.9 ps
entry 29's gated-tree BUFx16f, L to SL                    +2.0 ps      +0.4 ps
========================================================  ===========  ===========

The branch buffer ``clkbuf_5_9_0_clk_regs`` serves both failing paths. It feeds the leaf of
the free-count register, so its capture comes later, and the leaf of the write-data flops of
copy 3, bank 0, so their launch comes 3.6 ps later at FF (191.7 to 195.3 ps). The ECO took
732 s on 12 threads (R15: 169 s), because each clock buffer is timed on its own.

Sign-off run
------------

``make signoff`` went on from the ECO to finish, GDS, ``make final-timing``, the whole
sign-off run on 12 jobs (25 minutes) and the project's own checks. ``signoff/pending`` was
empty for the run, since the ECO had read both checks met. The verdict is **SIGNOFF PASS**:
28 checks passed, and lock, frozen, antenna, rebuilt, levels and record had nothing to judge
(runs/reports/r16_signoff.txt). The lock check passes in the project folder.

=====================================  ==============  ==============
Figure (sign-off run)                  R15             R16
=====================================  ==============  ==============
setup, func, SS                        -11.7 ps        +2.0 ps
setup, func, TT / FF                   met / met       +297.9 / +418.9
hold, func and shift, FF               -3.3 ps         +0.4 ps
hold, func and shift, SS / TT          met / met       +26.2 / +11.9
failing endpoints                      4               0
clk port skew at SS                    28.7 ps         28.9 ps
clock slew at TT                       50.9 ps         50.9 ps
IR drop, VDD / VSS                     1.10 / 1.14%    1.10 / 1.14%
power on the workload run              71.9 mW         71.9 mW
=====================================  ==============  ==============

.. code-block:: text

   PASS  slack        42 of 42 items passed, 369 s
      setup/func/SS 0.00198 ns (at least 0), dispatch.rp_q[0]$_SDFF_PP0_/QN to disp_lq_free[3]$_SDFF_PP0_/D
      hold/func/FF 0.000415 ns (at least 0), predictor.g_copy[3].copy.g_bank[0].bank.wdata[1]$_DFF_P_/QN to predictor.g_copy[3].copy.g_bank[0].bank.macro/wd_in[1]
   SIGNOFF PASS lopper_lsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``make final-timing`` read the same worst setup at SS and hold at FF as the sign-off, in
both modes: +2.0 and +0.4 ps.

Own checks on the final database: floorplan and scan 18 of 18 (SLVT 15,866 of 71,081 cells,
22.3%), scan shift 8 of 8 chains, four-state reset 12 of 12. The clock report gives the clk
port registers -23.8 to +36.6 ps about their mean of 374.1 ps, the macros -14.5 to +51.5 ps
about the mean of all clk registers (383.1 ps), and gated and free registers 9.1 ps apart, so the tree still meets
its targets (Lopper-LSU specification and plan, section Clock tree).

Release run and views
---------------------

On the same final database, ``signoff run signoff/lopper_lsu.toml --release`` in the project
folder gave SIGNOFF PASS with 30 checks passed, the lock check and the record check against
this run's runs/signoff.csv among them (runs/reports/r16_release.txt). ``make views
views-check`` built the abstract, both SPEF files and the four timing models, and the check
passed with the models 15.5 to 57.5 ps optimistic against flat timing.

The first shift models had no clock-to-output arc to ``scan_out[1]`` to ``scan_out[4]``, and
in the check's shift session at SS the 4,048 flops behind the clock gates launched no path.
The kit's clock gates carry a ``when`` condition, ``(ENA) + (!ENA * SE)``, on their CLK to
GCLK fall arc, and with ``scan_en`` held at 1 the timer found no launch from the gated flops.
A session on copies of the sequential libraries without that condition (10 arcs a library)
timed ``load_queue.entry_age[231]`` to ``scan_out[1]`` at once (5.81 ns of slack, with no
wire parasitics loaded). The sign-off's own copies of those libraries lack the same condition.
``make final-timing``, the views and the views check now read such copies
(flow/timing_libs.tcl, commit 15ab40a). On the same final database:

==============================  ===============  ===============
Figure                          kit libraries    without the condition
==============================  ===============  ===============
final-timing, shift, SS hold    +44.1 ps         +26.2 ps (sign-off +26.2 ps)
final-timing, shift, FF hold    +0.4 ps          +0.4 ps (sign-off +0.4 ps)
shift model arcs                1,279            1,293
views check                     passed           passed
==============================  ===============  ===============

What R16 leaves
---------------

* The margins are thin: +2.0 ps of setup and +0.4 ps of hold. The hold path ends at a macro
  pin, and every path at a macro rests on the typical-only SRAM view, so both are estimates.
  A change upstream of the ECO gives a new layout and needs its own run.
* The stages before the ECO ran in three clones and were joined by their stamps: R11's up to
  hold, R15's global and detailed routing and extraction, and R16's ECO to sign-off. ``make
  signoff`` has not yet run from a clean checkout in one go (about 6 h 30 min on this
  machine, with the new ECO).
