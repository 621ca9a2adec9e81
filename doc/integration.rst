Lopper-LSU integration notes
============================

``lopper_lsu`` is delivered as one flat hard block on ASAP7. It holds the
core's memory issue queue, its load queue and four copies of the
memory-dependence predictor on 16 ``fakeram7_256x32`` macros. The core logic
runs on ``clk`` at 800 MHz and the register port on ``reg_clk`` at 100 MHz,
asynchronous to it. The die is 220.48 x 147.96 um and is frozen at that size.
The block is fed at its M9 pins and leaves one M7 track in three to the core.
The ports, registers and their cycle-level behaviour are given in the
interface specification (Lopper-LSU interface), and the sizes and budgets
behind them in the plan (Lopper-LSU specification and plan).

Every figure below that comes from a layout is from run R16 unless it names
another run. R16 took R15's routed database through a flavour-swap ECO on 21
cells, so its placement, pins, clock-tree structure and wires are those of
R15. The sign-off run of R16 and the release run on the same database both
gave SIGNOFF PASS.

Pins
----

Signal pins sit on all four edges, on M5 to the north and south and on M4 to
the east and west, at a pitch of at least 0.096 um (two M5 tracks). The table
was read by query from the final database of run R16. Coordinates are from the
block's lower-left corner.

=====  =====  ====  ============================================  ========================
Edge   Layer  Pins  Ports                                         Position in R16 (um)
=====  =====  ====  ============================================  ========================
north  M5     232   ``disp_*`` of slots 0 to 3                    from x = 40.4, 85.7, 130.3
                                                                  and 175.6, 4.4 um each
north  M5           ``disp_iq_free``, ``disp_lq_free``,           x = 110.2 to 114.2
                    ``flush_*``, ``ret_*``, ``rst_n``
north  M5           ``clk``                                       x = 129.3
south  M5     374   ``iss_*``, ``ld_*``, ``st_*``                 x = 96.7 to 132.5
west   M4     36    ``wake_*``                                    y = 72.3 to 75.7
east   M4     95    ``reg_*``, ``reg_clk``, ``reg_rst_n``,        y = 70.8 to 77.2
                    ``scan_en``, ``test_mode``, ``scan_out``
east   M4           ``scan_in``, 20 unused ``reg_wdata`` bits     y = 0.7 to 3.3
top    M9     41    ``VDD`` (20), ``VSS`` (21)                    full-height straps
=====  =====  ====  ============================================  ========================

Slot k's dispatch pins stand over predictor copy k, and the retire, flush and
free-count pins over the central gap of the macro row (Lopper-LSU macro
placement and bank mapping). The ``reg_wdata`` bits 10, 11 and 14 to 31 have no
load inside the block and may be tied off.

Most input ports meet a hold buffer first, which hold repair at FF added in
front of the ``BUFx2_ASAP7_75t_R`` port buffer. In run R16 the first cells of
156 of the 188 north dispatch inputs sit in the central gap of the macro row,
among them 33 of slot 0's 47, about 50 um or more east of its pins, so those
input wires are long. The SS model of that run gives the input pins up to
19.0 fF (``disp_age[8]``), with a median of 3.9 fF on the north edge, 2.0 fF on
the south edge and 1.0 fF on the west edge. The constraints assume a
``BUFx2_ASAP7_75t_R`` driver and a 10 fF load on every port, so the chip's
drivers must be checked against the model's capacitances.

Rules at the ports
------------------

The block does not check these rules in hardware, and the testbench asserts
on the dispatch rules. The interface specification gives each rule
with its cycle timing (section "Rules for the surrounding core").

* Dispatch sends ops in program order, slot 0 oldest, and never more than the
  free counts allow once its own sends of the last two cycles are
  subtracted.
* ``disp_src_ready`` includes every wake up to two cycles before dispatch. The
  block adds the wakes of the last two cycles itself.
* Every ``flush_valid`` is answered with a ``ret_flush`` at that age or an
  older one. The group on the dispatch port in the cycle of a ``ret_flush`` is
  dropped, and the refetched path follows from the next cycle.
* ``ret_ptr`` moves forward only. It passes a store no earlier than the cycle
  after its ``st_*``, and a load no earlier than four cycles after the
  ``st_*`` of every older store.
* ``ret_flush_age`` is never an age that ``ret_ptr`` of the same cycle has
  passed.
* The load and store pipes send an op that a ``ret_flush`` removes at the
  latest in the cycle of that ``ret_flush``. Two lanes of one cycle never
  carry the same entry or age.
* A wake tag is not reused while a queue entry still waits for its earlier
  producer.

Every input is captured in a flop near its edge and every output leaves a
flop. The constraints give each interface an external delay counted from the
mean clock arrival at the block's registers, and the plan lists them with what
remains inside the block (section "Port budgets").

Clocks
------

``clk`` (1.25 ns) enters on the north edge and ``reg_clk`` (10 ns) on the east
edge. The two clocks are asynchronous, and only the register port's
synchronisers and its qualified hold registers cross between them.

The register port's handshake assumes a ``reg_clk`` period between about 3 and
15 ``clk`` periods in functional operation. A chip that runs ``clk`` slower,
or ``reg_clk`` faster, must keep the ratio inside this range. In shift mode
both clocks run at 10 ns, and register traffic is not supported there.

``reg_clk`` may stop between and within transfers, and a transfer completes
when it runs again. It must run from the assertion of ``rst_n`` until E+64,
where E is the first rising edge of ``clk`` at which ``rst_n`` is high.

Each clock has its own tree inside the block, so the chip sees a long
insertion delay from each clock pin. The figures are from the clock report of
run R16 on the final database with its extracted wires, at SS. They will
change with every clock-tree run.

===========  =======================  ========  =========  ========
Clock        Sinks                    Min (ps)  Mean (ps)  Max (ps)
===========  =======================  ========  =========  ========
``clk``      Port registers (639)     350.3     374.1      410.7
``clk``      Free registers (3,296)   350.3     378.1      410.7
``clk``      Gated registers (4,048)  359.1     387.2      423.3
``clk``      Clock gates (109)        246.9     281.0      305.1
``clk``      Macros (16)              368.6     384.2      434.6
``reg_clk``  Port registers (55)      139.3     143.2      146.1
``reg_clk``  All registers (81)       139.3     142.9      146.1
===========  =======================  ========  =========  ========

The port budgets count from the mean arrival at the block's registers. For
them to hold, the chip's tree must deliver ``clk`` to the block's pin about
374 ps ahead of the core registers that talk to the block, or the chip's
timing must use the block's Liberty models, whose arcs include the delay. In the
SS model of run R16, for example, ``iss_ld_valid[0]`` switches 435.3 ps after
``clk`` into 1.44 fF.

Resets
------

``rst_n`` (north) resets the core logic and ``reg_rst_n`` (east) the register
port's front end. Both are active low, asserted asynchronously and released
through a two-flop synchroniser in their own domain. Either can be applied
alone, and neither disturbs a transfer on the other side beyond the outcomes
that the interface specification lists (section "Register port cases").
``reg_rst_n`` must be held for at least two ``reg_clk`` cycles.

Every flop outside the synchronisers has a synchronous reset, because the
kit's scan flops have no asynchronous one. Each clock must therefore run while
its reset is asserted. Outputs reach their reset values by the second rising
edge of their clock after the reset asserts. At the first they may still carry
a live value. The constraints bound each reset port to
its synchroniser by one ``clk`` period and check no removal or hold on it.

After ``rst_n`` is released the core needs a short start.

* The free counts read 0 until the second cycle after the internal reset ends,
  so dispatch starts by itself under the free-count rule.
* The table is cleared by a sweep of 256 cycles. Loads dispatched during the
  sweep get no prediction, and training requests are dropped.
* The register port serves nothing for 63 ``clk`` cycles, and a
  ``TABLE_DATA`` read waits for the sweep to end.

With ``test_mode`` at 1 both internal resets follow their ports directly, so
scan controls them. The shift constraints keep the hold check from each reset
port to the flops that it then resets, and drop only the removal check at the
synchronisers, whose outputs are not selected.

Scan
----

``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` sit on the
east edge. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks
run at 10 ns, with every port held to 40% of the period. ``scan_en`` also
drives the test enable of every clock gate. In functional operation both are
0. The constraints cover functional operation and shift, and no capture mode
is timed. In the RTL ``scan_out`` is tied to 0, and the chains exist only in
the placed netlist.

Every flop except the two stages of each reset synchroniser is replaced by an
``SDFH`` scan flop after synthesis, and the flops are stitched into eight
chains after global placement. Chains 0 to 6 take the ``clk`` flops in bands
from south to north, with lengths equal within one flop, and chain 7 takes
every ``reg_clk`` flop. The lengths below are those of run R16.

=====================  ===========  =====  ===============================
Chains                 Clock        Flops  ``scan_out`` against ``scan_in``
=====================  ===========  =====  ===============================
0                      ``clk``      1,048  True
1 to 6                 ``clk``      1,049  Inverted
7                      ``reg_clk``  79     Inverted
=====================  ===========  =====  ===============================

``SDFH`` has only a QN output, so each stage drives the next one inverted, and
a chain of odd length shifts out the complement of its input. No chain crosses
a clock domain, and no chain ends on the first stage of a synchroniser. The
stitch step writes the order of every chain, with the inversion of each
stage, to ``scan_chains.txt`` beside the placed database
(``build/lopper_lsu/``). Pattern generation must take it from there, because
``make views`` does not copy it. The scan shift simulation of run R16 shifted
a pattern through all eight chains of the final netlist (2,258 shift cycles).
In that run every ``scan_in`` meets a hold buffer or a ``BUFx2_ASAP7_75t_R``
before its first flop.

Power and IR drop
-----------------

The block is fed at its M9 pins, which the core's grid joins. The pins are
1.6 um wide straps over the full core height, VDD and VSS 2.4 um apart and
each repeating every 10.8 um, so the core's M9 straps must use the same pitch
and line up with them. Inside, the grid has M1 and M2 rails on every row,
vertical M5 strap pairs every 5.4 um, horizontal M8 straps every 5.4 um and
vertical M9 straps every 10.8 um. The macros' M4 supply stripes join the M5
straps that cross them.

The specification gives 2% of 0.63 V (12.6 mV) per rail of static IR drop to
this block, measured from its M9 pins at SS, with 1.2 mW for each macro and
the logic's power at the workload run's activity. That 2% is the block's own
share. The core's grid above the block adds its own drop, and the two add at
the chip level. This is the outcome of the design review ("Design review of
the Lopper-LSU plan", section D7), which found 1.3% to 2.7% for the core's
grid on this kit and made no change to the block.

The sign-off run of R16 found 1.10% (6.93 mV) on VDD and 1.14% (7.20 mV) on
VSS, at the bank-3 macros of copies 1 and 2 beside the central gap, so the
block meets its own share. The sign-off power check of that run gives 71.9 mW
for the block on the workload run. Both figures are estimates, because the
macros' power is only what their typical-only view and the 1.2 mW per macro
give.

M7 reservation
--------------

Signals route on M1 to M7, and one M7 track in three is left to the core for
its routes over the block. M7 runs vertically at a 64 nm pitch. The floorplan
script draws a routing obstruction over the whole height of the block on each
reserved track, so the block's own wiring never uses it. The tracks are taken
in order from the west edge. A track is reserved whenever fewer than a third
of the tracks so far are reserved, unless it lies beside an M5 strap, where
the via stacks up to M8 land. The next clear track is then reserved in its
place. The reserved tracks are therefore not evenly spaced, and the core must
take their positions from the abstract rather than from a fixed period. In run
R16 the script reserved 1,149 of the 3,445 tracks, and the abstract leaves
them free between 1,036 M7 obstruction strips. Every other layer is obstructed
over the whole block.

The tracks lie on the kit's M7 grid (x = 0.016 + 0.064 n um from the block's
origin), so the block must be placed with its x origin on a multiple of 64 nm
for them to meet the core's tracks. The die width (220.482 um) is not a whole
number of M7 pitches, so a placement mirrored about the vertical axis (MY or
R180) meets the grid only with its x origin 30 nm past a multiple of 64 nm.

Instances on the die
--------------------

The chip carries one block per core, 96 on the die, all from the same views.
They hold 1,536 macros and take 3.13 mm2 of die area. At the figure of the
sign-off power check in run R16 they draw about 6.9 W, an estimate for the
same reason as the block's figure. Each instance brings its own eight chains,
768 in all, which the chip's test logic must chain or compress. The pin edges
follow the core's data flow (dispatch and retire to the north, the pipes to the
south, wakeup to the west and the register port to the east), so every
instance normally stands in the same orientation relative to its core.

Macro placement and bank mapping
--------------------------------

The 16 macros stand in one row against the north core edge, grouped by copy
under their slot's dispatch pins, with their pin channels between mirrored
pairs. Positions, orientations and the bank mapping are given in the
macro placement note (Lopper-LSU macro placement and bank mapping). The flow
scripts build the row by query. ``flow/floorplan.tcl`` finds the 16 macros by
their master, reads copy and bank from each instance name, places the row, the
channel blockages, the pins and the M7 obstructions, and stops if it finds any
other number of macros. ``flow/pdn.tcl`` builds the grid and connects each
macro's supply stripes to it.

Hand-off views
--------------

``make views`` builds every view into ``build/lopper_lsu/views/`` from the
committed files. It builds the final database and the GDS first when they are
missing or out of date, and ``make views-check`` then checks the models, the
constraints and the LVS netlist against the final database.

==============================  ================================  ==================================================
View                            File                              Made by
==============================  ================================  ==================================================
Abstract                        ``lopper_lsu.lef``                ``flow/views.tcl``, SS functional session
Extracted wires, SS (max RC)    ``lopper_lsu_ss.spef``            ``flow/views.tcl``, SS functional session
Extracted wires, FF (min RC)    ``lopper_lsu_ff.spef``            ``flow/views.tcl``, FF functional session
Timing models, functional       ``lopper_lsu_ss.lib``,            ``flow/views.tcl`` (one session a corner and
                                ``lopper_lsu_ff.lib``             mode), then ``scripts/fold_derates.py``
Timing models, shift            ``lopper_lsu_shift_ss.lib``,      as above
                                ``lopper_lsu_shift_ff.lib``
Timing models for min analysis  the same names with ``_early``    ``scripts/fold_derates.py``
Constraints                     ``lopper_lsu_ss.sdc``,            ``flow/view_sdc.tcl``, one session a corner and
                                ``lopper_lsu_ff.sdc``,            mode
                                ``lopper_lsu_shift_ss.sdc``,
                                ``lopper_lsu_shift_ff.sdc``
Layout                          ``final.gds``                     ``flow/gds.sh`` (``make gds``)
Timing netlist                  ``final.v``                       ``flow/finish.tcl`` (``make finish``)
LVS netlist                     ``final_lvs.v``                   ``flow/views.tcl``, SS functional session
==============================  ================================  ==================================================

The functional session of each corner extracts the wires of the final
database as the sign-off timing does, with ``extract_parasitics``, the
platform's extraction rules and its via resistances, taking the max RC corner
for SS and the min RC corner for FF. The ASAP7 rules hold a single process
corner, so the two files carry the same values.

Netlists
~~~~~~~~

``final.v`` is the netlist for timing and simulation. It leaves out the tap,
decap and fill cells, which have no function. ``final_lvs.v`` is written by
``write_verilog -include_pwr_gnd`` from the same database and holds every
instance with its ``VDD`` and ``VSS`` pins, so the chip's LVS can match it to
the GDS. In run R18 it holds 209,156 instances: the 71,081 placed cells, the
16 macros, 2,678 tap cells, 67,860 decap cells and 67,521 fill cells.
``make views-check`` reads the database again and fails unless the LVS netlist
holds exactly its instances, master by master, every supply pin of every
instance is on the supply net of its type, the module has both supply ports,
and every instance of ``final.v`` appears with the same signal connections.

Constraints
~~~~~~~~~~~

The constraints in ``constraints/`` count the port budgets from the mean clock
arrival at the block's registers, through a helper of the sign-off command that
picks the register nearest that mean, and they only read where that command is
installed. The views therefore hold constraints written by ``write_sdc`` from
the timing session of ``make final-timing`` on the final database. Each budget
stands there as a number with ``-reference_pin`` on the register that the
helper chose, and nothing outside is sourced. The helper judges the mean at the
session's corner, and in run R18 it chose other registers at FF than at SS, so
there is one file a corner and mode. The SS and FF files differ only in those
reference pins. The files keep the block's own drivers and loads
(``BUFx2_ASAP7_75t_R`` and 10 fF), with which its sign-off was timed, and its
derates.

``make views-check`` reads each file in a fresh ``sta`` session with only the
views (``final.v`` and the corner's SPEF) and the kit's Liberty for the corner,
``fakeram7_256x32`` among them, and fails on any warning after the libraries
are read, on any command other than SDC commands and object queries, and on a
worst slack more than 0.1 ps from that of ``make final-timing`` (both print
to 0.1 ps). On release 1.1's final database (run R21) all eight figures were
equal:

===========  ===============  ===============
Corner/mode  Setup (ps)       Hold (ps)
===========  ===============  ===============
SS, func     +2.0             +26.1
FF, func     +405.5           +0.8
SS, shift    +825.4           +26.1
FF, shift    +1052.1          +0.8
===========  ===============  ===============

Timing models
~~~~~~~~~~~~~

Each model is first written by ``write_timing_model`` in a session of its own,
one corner and one mode, from the final database, the corner's SPEF and a copy
of the mode's SDC with propagated clocks. With two corners loaded in one
session the fast model took the slow delays, so each session loads one corner.
The SDC copy leaves out ``set_driving_cell`` and ``set_load``, and the chip's
timing supplies its own drivers and loads. The stand-in ``BUFx2_ASAP7_75t_R``
on the clock port would add about 90 ps at SS to every arc, and with the
10 fF port loads in place ``write_timing_model`` counted them twice in the
input capacitances and the clock-to-output tables (run R09).

A model holds setup and hold against its clock pin with the clock tree inside,
and clock-to-output tables over the load at the pin. A timer adds the pin's own
capacitance, which is the block's wire to the pin, to the chip's load before it
reads the table. In the shift models ``scan_en`` and ``test_mode`` have no
arcs, since they are constant in that mode. ``disp_lq_free[6]`` is tied to 0
at the chosen load-queue depth, so it has no arc in any model.

``write_timing_model`` sets the SDC's derates aside (0.95 and 1.05 on cells
and nets, 0.90 and 1.10 on ``fakeram7_256x32``). A chip that times the block
by its models does not know them, so the views build folds them into the arcs.
The flat timing of the final database at the ports (below) is taken with the
derates, and ``scripts/fold_derates.py`` raises each setup and hold constraint
that lies below its flat figure to that figure. Each clock-to-output table is
moved to the flat figure at the load that the flat timing drives. Above that
load the table is scaled by the ratio of the two, so its slope carries the
derate too, and below it the table is shifted by the difference. An arc
already at or above its flat figure is left as written.

A chip's min analysis reads the same clock-to-output table, and a single table
cannot hold both the late and the early figure. Each model therefore has a
partner for min analysis (``_early``) with the same setup and hold and with
clock-to-output tables at the early derated figure: shifted below the flat load
and held at that figure above it. Above the flat load the table is not scaled,
because its slope comes from the driver's table at a lumped load, which in run
R18 rose up to three times faster than the flat timing (``iss_ld_valid[0]`` at
SS, 0 to 10 fF). The chip should read the early model for min analysis, for
example ``read_liberty -min lopper_lsu_ff_early.lib`` with
``read_liberty -max lopper_lsu_ff.lib`` in OpenSTA. A chip that reads only the
late model is optimistic at the block's outputs in its hold checks by up to
53.2 ps at SS and 28.1 ps at FF (``flush_valid``, run R18). The clock-tree
path arcs (``min_clock_tree_path`` and ``max_clock_tree_path``), which a timer
uses only with ideal clocks, keep their values as written, without derates.

Note that the kit's clock gates carry a ``when`` condition on their CLK to GCLK
fall arc. With ``scan_en`` held at 1 the timer then launches no path from the
4,048 flops behind the gates, and the first shift models of run R16 had no arc
to ``scan_out[1]`` to ``scan_out[4]``. The sessions that write and check the
models and the constraints, and ``make final-timing``, therefore read copies of
the sequential libraries without that condition, as the sign-off's timing does.
A chip team that times the block flat in shift with the kit's own libraries
must do the same.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/port_timing.tcl`` times the final database flat at each corner and in
each mode, one session each, from the same SPEF and the same SDC copy as the
model. For every input and each of its transitions it finds the setup and hold
against each clock as ``write_timing_model`` defines them, with one search for
each. Setup is the data delay from the pin less the capture clock's delay plus
the register's setup time, and hold is the reverse, each the worst over the
registers that the input reaches. For every output it finds the late and the
early delay from the clock edge of each transition, at the SDC copy's loads
(none outside the pin) and again with 10 fF on every output. The fold reads
only the first. ``scripts/check_views.py`` reads every model as a timer would
and fails when an arc is optimistic by more than 1 ps: a late figure below the
flat one, or an early clock to output above the early flat one. It also fails
when a port or an arc stands on one side only, when a report section is
missing and when a line cannot be read.

In run R18 the models as ``write_timing_model`` wrote them failed on every arc
(below, negative when optimistic, with the late model serving min analysis as
in the earlier hand-off). The per-transition figures differ a little from
R16's figures, which took the worse of the two transitions on each side.

===========  ==========================  ==========================  ===========================  ===========================
Corner/mode  Setup, model - flat         Hold, model - flat          Clock to output, late        Clock to output, early
===========  ==========================  ==========================  ===========================  ===========================
SS, func     -27.5 ps (``st_addr[73]``)  -28.0 ps (``st_addr[73]``)  -30.7 ps (``flush_valid``)   -53.2 ps (``flush_valid``)
FF, func     -15.6 ps (``st_addr[73]``)  -15.9 ps (``st_addr[73]``)  -16.7 ps (``scan_out[6]``)   -28.1 ps (``flush_valid``)
SS, shift    -57.5 ps (``rst_n``)        -29.2 ps (``rst_n``)        -30.7 ps (``flush_valid``)   -53.2 ps (``flush_valid``)
FF, shift    -33.8 ps (``rst_n``)        -17.6 ps (``rst_n``)        -16.7 ps (``scan_out[6]``)   -28.1 ps (``flush_valid``)
===========  ==========================  ==========================  ===========================  ===========================

With the derates set aside in the flat timing as well (``make views-trial``),
the same models matched it to 0.0 ps on all 2,580 functional and 2,586 shift
arcs of setup, hold and late clock to output at both corners, so the derates
were the whole difference there, as on run R09. The early clock to output was
still optimistic without derates, by up to 25.2 ps at SS and 13.8 ps at FF,
because ``write_timing_model`` writes the latest path into the one table.

After the fold no arc is optimistic. The most pessimistic arcs in run R18 are as
follows, and run R21 gave the same figures:

===========  =====  =====  ===============  ===============  ===========================  =========================
Corner/mode  Setup  Hold   Clock to output  Early, at pin    Late, 10 fF                  Early, 10 fF
===========  =====  =====  ===============  ===============  ===========================  =========================
SS           +0.0   +0.0   +0.1             +2.4             +23.6 (``iss_ld_valid[0]``)  +32.5 (``scan_out[1]``)
FF           +0.0   +0.0   +0.1             +1.0             +11.2 (``iss_ld_valid[0]``)  +13.7 (``scan_out[1]``)
===========  =====  =====  ===============  ===============  ===========================  =========================

The figures are in ps and equal in both modes. Setup and hold meet the flat
figure exactly, since the fold and the check read the same flat report. The
10 fF figures are not read by the fold, and they show the table's lumped-load
slope: it makes the late model pessimistic at larger loads and is why the
early tables are held flat above the pin's load. Nothing was timed flat at
other loads than 0 and 10 fF.

There is no TT model. The macros have an abstract only, so their cells are
empty in the GDS and the chip must merge the memory release's layout for
``fakeram7_256x32``.
