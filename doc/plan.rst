Lopper-LSU specification and plan
=================================

Lopper-LSU orders the core's loads against its stores and predicts which
loads must wait for an older store. It holds the 32-entry memory issue queue,
the load queue and four copies of the instruction-distance predictor described
in "Memory dependence prediction method based on instruction distance"
(sections 2.1 and 2.2). The block is one flat level, ``lopper_lsu``, closed on
ASAP7 at 800 MHz (SS, 0.63 V, 100 C) with about 66,000 placed cells and 16
``fakeram7_256x32`` macros. Its ports, registers and cycle-level behaviour are
given in the interface specification (Lopper-LSU interface).

The earlier design used one 256x128 macro per predictor copy. That shape is
withdrawn in the new memory release, so each copy now sits on four 256x32
banks with the same capacity and the same lookup latency. We chose 256x32
over 128x64 because the macro has no write mask, and a 64-bit word holding two
entries would need a read-modify-write for every training write.

Data flow
---------

Dispatch sends up to four memory ops a cycle from the north edge. Each op
takes an issue-queue entry, and each load also takes the next load-queue entry
in program order. Slot k's PC reads predictor copy k. A hit gives up to two
instruction distances, and the load's age minus each distance names a store.
If that store is still in the issue queue, older than the load and not yet
granted, the load gets a wait bit on it.

The queue wakes source operands on four 8-bit tags from the west edge and
grants the oldest ready ops, up to three loads and two stores a cycle, to the
pipes on the south edge. The pipes return each load's and each store's
physical address and byte mask. A load's address marks its load-queue entry
executed. A store's address searches the load queue for younger executed loads
that overlap it. The oldest such load is flushed through the ROB, and its
distance to the store trains all four copies. The register port on the east
edge carries the enables, the clear sweep, table readback and event counters.
Store data and forwarding stay in the neighbouring store queue.

::

    disp_* --> capture --+--> predictor copy k --> target ages --+
                         |                                       |
                         +--> issue queue <-- wake_*   <---------+ wait bits
                         |        |
                         |        +--> iss_* --> pipes --> ld_*, st_*
                         |                                    |
                         +--> load queue <--------------------+
                                  |
                                  +--> flush_* to the ROB
                                  +--> training of all four copies

Ages are the 9-bit ROB positions of a 512-entry window, and program order is
taken relative to the retire pointer, so the window can wrap freely. As an
example, with ``ret_ptr`` at 500 a load at age 3 is younger than a store at
age 505, and their distance is 10.

Prediction
----------

The bound in the specification is five cycles from the PC at the port to the
wait bit in the queue, and rebanking must not add a stage.

=====  =========================================  =========================================
Cycle  Predictor                                  Issue queue
=====  =========================================  =========================================
t      PC, age and kind on the port
t+1    Captured, bank and row decoded, enable     Entry written, load pending, wakes of
       and address driven to the one bank needed  port cycles t-1 and t applied
t+2    SRAM read, 4:1 bank mux, tag compare,      Stores may be picked
       parity check
t+3    Target ages (age - dist0, age - dist1)
t+4    Targets sent with the queue entry number   Targets compared with every valid store
                                                  older than the load and not picked in
                                                  t+4, wait bits written, pending cleared
t+5                                               Load may be picked
=====  =========================================  =========================================

A pending load is never picked, so the prediction always lands before the
load can issue. A store picked in t+4 is masked out, because a wait bit on a
store that has already left would hold the load for ever. The older-than test
removes target ages that alias a younger store. An entry's wait row and
column are cleared when it is written and when it leaves the queue. Each
prediction in flight carries its queue entry number and is dropped when that
entry leaves, so it can never write the wait row of a later occupant. Loads
still travel the pipeline when ``predict_en`` is 0, with no targets, so the
pending bit clears at the same time.

Entry format
~~~~~~~~~~~~

Each copy holds 1,024 entries of 32 bits.

=======  ===========  ==============================================
Bits     Field        Meaning
=======  ===========  ==============================================
[8:0]    ``dist0``    First instruction distance
[9]      ``valid0``   ``dist0`` holds a distance
[18:10]  ``dist1``    Second instruction distance
[19]     ``valid1``   ``dist1`` holds a distance
[20]     ``fifo``     Field replaced next (0 ``dist0``, 1 ``dist1``)
[28:21]  ``tag``      PC[19:12]
[30:29]  spare        Written as zero
[31]     ``parity``   Even parity over the whole word
=======  ===========  ==============================================

The all-zero word is a legal empty entry, which is what the sweep writes. Two
distances per entry follow the paper (section 2.1), which found that almost
every conflicting load meets no more than two distances.

Index and bank mapping
~~~~~~~~~~~~~~~~~~~~~~

Dispatch sends PC[19:2]. The table index is PC[11:2], split as below, so
consecutive instructions spread over the four banks.

=======  =====  ======================================
PC bits  Use    Note
=======  =====  ======================================
[3:2]    bank   One of the copy's four macros
[11:4]   row    Address within the macro (256 rows)
[19:12]  tag    Compared with the entry's tag
=======  =====  ======================================

Only the bank that a lookup needs is enabled. The macro's output is used only
in the cycle after a read, and the bank number is registered alongside, so the
mux select is stable when the data arrives.

Training and sweep
~~~~~~~~~~~~~~~~~~

A flush raises one training request in the cycle of ``flush_valid``, carrying
the load's PC and the distance. The engine handles one request at a time. It
reads the entry from copy 0, computes the new word in the next cycle, and
writes it to the same bank and row of all four copies one cycle later, so the
copies never differ. The update rules (fresh entry, no change, or FIFO
replacement) follow the paper (section 2.2) and are given exactly in the
interface specification. When both stores of a cycle hit the same oldest load,
the younger store's distance, the smaller one, trains.

The engine and the sweep have priority over lookups on a bank, so lookups
never stall dispatch. A lookup that loses its bank returns no prediction, and
a training request that finds the engine or the sweep busy is dropped. Both
are counted, and the flush itself is never dropped.

The clear sweep writes zero to row r of all 16 banks in its cycle r, so it
takes 256 cycles. It runs after every core reset and on a write to ``SWEEP``.
A sweep asked for while a training request is in the engine, or in the cycle
that one arrives, starts once the engine is idle, to avoid two writes to one
bank in a cycle. Table readback through the register port uses the engine
when it is idle and no sweep waits or runs.

Issue queue
-----------

The queue has 32 entries. Each holds valid, kind, age, load-queue index, two
source tags with ready bits, the pending bit and its row of the 32x32 wait
matrix (row = load, column = store). A 32x32 age matrix gives the oldest-first
order. It is set when an entry is written (older than every valid entry, and
within a group the lower slot is older), so the pick order is dispatch order.

An entry is ready when both sources are ready, it is not pending, and its
wait row is all zero. In each cycle the three oldest ready loads and the two
oldest ready stores are picked. Picked entries leave at the end of the cycle,
and their grants appear on the south edge in the next cycle. A picked store
clears its wait column in the same cycle, so a load that waited only on it is
picked in the next cycle. This is the issue loop, and it is one cycle.

A wake tag on the port in cycle w makes its consumers ready for the pick in
w+2. The queue keeps the last two captured wake groups and applies them to
entries as they are written, so an op on the dispatch port in cycle t takes
the wakes of cycles t-1 and t. ``disp_src_ready`` need only include wakes up to
t-2.

The free counts are registers, so the dispatcher subtracts its own sends of
the last two cycles, as the interface specification states. Both counts are
zero through a core reset and in the first cycle after it, and full from the
second. A write takes an entry that is free at the start of its cycle, never
one that a pick frees in the same cycle, and an op beyond the free count is
dropped rather than overwrite a valid entry.

The block's own flush removes nothing, because ops still in flight from
dispatch could not be told from the refetched path by age. The ROB answers
every flush with a ``ret_flush`` at that age or an older one. A ``ret_flush``
on the port in cycle f removes, at the end of f+1, every entry at or younger
than its age, the ops of the dispatch group of cycle f at or younger than its
age, and every prediction in flight for the removed ops. Removed entries are
not picked in f+1.

The ops on the port are judged by age too, because they can be live and older
than the squash. That age compare ends late in the capture cycle, so it only
decides which written entries become valid. The free counts take every op of
the group and give the dropped ones back one cycle later, in f+3, which is
safe for the dispatcher because it only sees fewer free entries for a cycle. Take a store on ``st_*`` in cycle s that hits load 100, and a
ROB squash at age 41 in s+2. Our flush for load 100 is already on its way and
appears in s+3, while the refetched ops 41 to 44 are on the port in s+3 and 45
to 48 in s+4. The squash of s+2 answers that flush, since it is older and
comes no earlier than the cycle before the flush. If the ROB answers again
with a ``ret_flush`` at 100 in s+4, that squash removes nothing of 41 to 48.
A ``ret_flush`` on the port in the cycle before a ``flush_valid`` or later
answers it, and one two or more cycles earlier keeps that flush from being
raised at all.

The load and store pipes drop every op that a ``ret_flush`` in cycle f
removes. They may still carry such an op on ``ld_*`` or ``st_*`` in cycle f,
never from f+1 on, and a grant in f+1 (picked in f) can still name one. The
block cannot tell these ops apart itself, since ``ld_lq`` and ``st_age`` are
reused by the refetched path.

Load queue
----------

The load queue has ``LQ_DEPTH`` entries, allocated circularly at dispatch in
program order, from entry 0 after a core reset, and freed when the retire
pointer passes them. An entry holds
valid, executed, age, PC[19:2], PA[47:3] and the byte mask. Three load
addresses and two store searches arrive each cycle.

=====  ====================================================================
Cycle  Store search
=====  ====================================================================
s      ``st_*`` on the port, captured at the south edge
s+1    Every valid entry that the captured ``ret_ptr`` has not passed is
       compared with both stores: address, mask overlap, age and executed
       state. Loads whose address was on ``ld_*`` in cycle s count as
       executed
s+2    The oldest younger hit of each store, then the older of the two,
       gives the flush and the training request
s+3    ``flush_valid`` and ``flush_age`` on the north edge, training
       request to the engine
=====  ====================================================================

A load whose address arrives in the same cycle as an overlapping older store
has missed that store in the store queue, so it must flush. An entry that the
captured ``ret_ptr`` has passed takes no part in a search from that cycle on
and is freed at its end, so a retired load never looks younger than a store.
The ROB may let ``ret_ptr`` pass a load no earlier than s+4 for every older
store that was on ``st_*`` in cycle s, because the flush for that store is on
the port in s+3.

Until its flush is answered, the block raises no flush for a load at or
younger than the flushed one, though an older load still flushes and trains.
A ``ret_flush`` moves the allocation tail back to the first removed entry and
cancels any search result in flight for a removed load. When ``ret_ptr``
moves in the same cycle, the entries that it passes retire and the squash
removes only the rest. A ``ret_flush`` captured in s+3 cannot take back the
flush already on the port, but clears the outstanding flush when it is at
that age or older.

Depth
~~~~~

Load-queue depth moves the size of the block most. Each entry holds 82 flops
and its share of two 45-bit address compares, so 16 entries move the count by
about 1,300 flops and the compare and select logic with them. The plan is 48
entries. Any depth from 32 to 64 is accepted, and the depth is fixed after the
first synthesis as the one that comes nearest 50,000 placed cells. At 32, the
floor of the range, the block came to 65,644 placed cells (Core size).

The measured count is given in the README.

Register port and resets
------------------------

The register port runs on ``reg_clk``, asynchronous to ``clk``, with a
four-phase request and acknowledge. The port samples ``reg_req`` with its
address and data in one ``reg_clk`` stage. The request crosses into the
``clk`` domain through a two-flop synchroniser, is served there, and the
acknowledge crosses back through a second one. Address and write data are
held in ``reg_clk`` registers that load from the sampling stage when a request
is accepted and carry no reset, so a request withdrawn by a port reset still
carries the master's own address and data. The core copies them when it sees
the synchronised request rise. Read data is held in a ``clk`` register that
has no reset and changes only when an access completes, and it is captured
into a ``reg_clk`` register when the synchronised acknowledge rises.

The core side is idle, spends one cycle on the access (a ``TABLE_DATA`` read
then waits for the predictor), and holds its acknowledge until the request
falls. A request that falls before it is served can only have been withdrawn
by a port reset, and the core finishes it without raising the acknowledge, so
the port's next request cannot take it. After a core reset the core serves no
request for a short pause, because the reset may have cut off an acknowledge
that the port is still capturing. The length of the pause, and the clock ratio
that it assumes, are given in the interface specification.

A request counts as served once its acknowledge has reached the port, and
only the port knows that. If a core reset clears the acknowledge before the
port samples it, the port still holds its request, and the core performs it
again after the pause. A write then lands over the reset values, so a write of
``CTRL`` that turns the predictor off before such a reset leaves it off after
it. If the port did sample the acknowledge, its request falls, and the pause
is long enough for that to reach the core, so the request is not performed
again. Read data does not change during the pause, so the port never captures
a word that a repeated read is still writing.

Event inputs are registered once before they reach the counters, and each
counter and the register file have their own clock gate.

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchroniser. Each side's handshake state is
reset only by its own reset, and neither reset changes data that the other
side may be sampling. The outcome of each reset at each phase of a transfer is
given in the interface specification. Every other flop that needs a reset has
a synchronous one, because the ASAP7 scan flops have no asynchronous reset.
Payload flops, which are only read with a valid bit, carry no reset.

Clocks, modes and test
----------------------

=============  =======  =======  ===============================================
Clock          func     shift    Sinks
=============  =======  =======  ===============================================
``clk``        1.25 ns  10 ns    All core logic and the 16 macros, from the north
``reg_clk``    10 ns    10 ns    Register-port front end, from the east
=============  =======  =======  ===============================================

The modes are ``func`` and ``shift``. In shift both clocks run at 10 ns,
``scan_en`` and ``test_mode`` are 1, and every port is held to 40% of the
period. Setup uncertainty is 40 ps and hold uncertainty 8 ps, with 5% OCV and
a 10% derate on the typical-only SRAM timing view. The 10% applies to the
macro's clock to output and to its own setup and hold checks alike, so the
50 ps checks on its input pins are timed at 55 ps. Hold is also checked at FF.
The paths between the two clocks go only through the synchronisers and the
qualified hold registers, and they are bounded at one ``clk`` period.

Every flop except the two stages of each reset synchroniser is replaced by a
scan flop (``SDFH``) after synthesis and stitched after placement into eight
chains. Chains 0 to 6 hold the ``clk`` flops and are balanced, and chain 7
holds the ``reg_clk`` flops, so no chain crosses a clock domain. No chain ends
on the first stage of a synchroniser. With ``test_mode`` at 1 the reset
synchronisers are bypassed, so scan controls the internal resets. The
synchronisers' own flops then drive no other register, so shift drops their
removal check, as the functional mode does.

Clock gates (``ICGx1`` or larger, test enable on ``scan_en``) gate each
issue-queue entry, each load-queue entry, the counters and the register file.
SRAMs, clock gates and synchronisers each sit behind their own wrapper module.
SLVT cells are limited to 35% of the cell count.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the north edge and ``reg_clk`` on the east edge.
Each gets a tree built from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``, with
a ``BUFx16f`` root). Its wires are estimated on M5 and routed on M4 to M7, so the
tree stays clear of the M2 and M3 pin traffic. No non-default rule is applied
yet.

The tree has three kinds of ``clk`` sink. About 3,300 flops run free, about 4,050
sit behind the 109 clock gates, and the 16 macros form the third kind. A
``BUFx16f`` stands at each clock port, so that the port's ``BUFx2`` driver sees a
short net and the wire to the tree's root is driven strongly. The builder puts
the clock gates on one tree off that buffer and the free flops on a second one,
and delays the first so that the gated flops meet the free ones.

The macros are not given to the builder. Their clock pins leave the net for the
build, and each macro then gets a ``BUFx16f`` at its channel's south end, fed
from the ungated tree net within 60 um whose arrival brings the macro's pin to
the registers' mean. The pin is measured with its buffer in place and the tap
picked once more. The macros are balanced with the registers rather than early
or late, because in run R09 neither the address paths into them (58 ps) nor the
read paths out of them (22.9 ps) had a skew to give.

The targets, on placement estimates at SS and then on the extracted final
database, are:

==========================================  ==================  ====================  ====================
Figure                                      Target              Run R10, estimate     Run R11, extracted
==========================================  ==================  ====================  ====================
Mean ``clk`` arrival at the port registers   420 ps at most      384 ps                373.2 ps
Port registers about their mean              within 50 ps        -44.4 to +39.0 ps     -24.1 to +34.1 ps
Gated against free flops, mean               within 10 ps        385.8 and 385.2 ps    386.3 and 377.7 ps
Macro clock pins about the register mean     within 60 ps        -47.5 to +54.7 ps     -14.2 to +52.0 ps
Clock slew at register and macro pins, TT    60 ps at most       not measured yet      51.7 ps
==========================================  ==================  ====================  ====================

R11's figures come from the clock report on its final database with the extracted
wires at SS, and the slew from its sign-off run at TT. Every target is met there.

After routing, the ECO stage can move a clock buffer to another flavour where a
path still fails once its data cells are at SL. A buffer that only the capture
register's clock passes through is made slower for setup and faster for hold,
and one that only the launch register's clock passes through is moved the other
way. A swap stays only when its check gains and the other check does not get
worse. In run R16 this moved three buffers. The free count
``disp_lq_free[5]``'s own ``BUFx4`` and its branch's ``BUFx12f``, which also
clocks the write-data flops of predictor copy 3, bank 0, went to R, and one
``BUFx16f`` of issue-queue entry 29's gated tree went to SL. From then on the
tree is not LVT only, and the clock report holds it to the same targets.

The sign-off command holds the port registers to 5% of the period (62.5 ps)
around their mean and the clock pins to 60 ps of slew at TT, so the targets
leave a margin for the step from estimates to extracted wires. A shorter tree
also shrinks the derate that paths between branches carry, since the two trees
share only the input buffer. R09's tree, with the macros on the gates' tree,
reached the free flops at about 540 ps on placement estimates.

The project's own clock report (scripts/clock_report.tcl) gives the arrival at
the port registers, the macros, the clock gates and the gated and free flops of
each clock. The sign-off command holds the port registers to 5% of the period
around their mean.

Floorplan
---------

Core size
~~~~~~~~~

Utilization counts standard cells with taps plus macros over the core area at
global placement, and it starts at 46%, to leave the routing room that the
two store-address broadcasts and the wait matrix need on M5 to M7.

The first estimate was about 50,000 placed cells (8,000 scan flops and 42,000
other cells) with 48 load-queue entries. Run R09 (RTL of commit 7a6d045) has
32 entries, the fewest that the specification accepts, and measured 62,888
cells at synthesis, 16 of them macros, and 65,644 placed standard cells, 31%
over the estimate. The flops came out close to it, and the other cells did
not.

The split by unit comes from ``make synth-units``, the flow's synthesis script
with each unit kept as a module of its own, on the RTL of the freeze with the
synthesis script of commit ccaeb0f. Flops are counted before the scan swap.
Clock gates and buffers count as other cells, and the macros are left out.
Area is the Liberty area at synthesis.

=======================================================  =====  ===========  ==========
Unit                                                     Flops  Other cells  Area (um2)
=======================================================  =====  ===========  ==========
Issue queue, with wait and age matrices and pickers      2,968  32,847       4,473
Load queue, 32 entries with the store search             3,137  18,215       3,061
Predictor copies, four, with bank muxes and tag compare  220    2,720        322
Prediction pipeline, target ages and lookup counts       316    1,232        207
Training engine and sweep                                125    603          98
Register port and counters, with synchronisers           488    1,843        323
Top-level capture and reset synchronisers                211    401          94
Sum of the units                                         7,465  57,861       8,579
Flat synthesis of the same commit                        7,421  55,172       8,308
Flat less the sum                                        -44    -2,689       -272
=======================================================  =====  ===========  ==========

Both add the 16 macros (5,503 um2 in Liberty), so the flat netlist has 62,609
cells and 13,811 um2. The flat synthesis is 2,733 cells (4.2%) and 272 um2
smaller than the sum of the units, because it optimises across the unit ports,
which the synthesis by unit cannot do. We have not traced the difference cell
by cell.

Placement adds 2,772 cells to the 62,872 standard cells of the netlist in run
R09: 696 port buffers, 1,999 buffers from design repair (slew, capacitance and
the ``scan_en`` and ``test_mode`` trees) and 77 from timing repair (109 added,
32 removed). That gives the 65,644 placed cells.

The estimate was low for three reasons. The issue queue alone has about 36,300
cells, close to the 42,000 that the estimate allowed for all the logic,
because most of its cost is per entry and per pair of entries. Its 32x32
wait matrix holds 1,024 flops and its age matrix a triangle of 496, and every entry compares its age with the eight
target ages of a dispatch group (256 compares of 9 bits), its two source tags
with the four wake tags (256 compares of 8 bits) and its age with the squash
age, in every cycle. The oldest-first pick of three loads and two stores and
the column clears add AND-OR trees across all 32 entries. In the load queue
every entry compares its 45-bit address and byte mask with both store addresses
in every cycle, 64 address compares in all, and each entry takes its address
from any of the three load pipes. Finally the estimate had no buffers. The
flat netlist holds 7,451 buffers, and placement adds 2,772 more. The other
cells also average 0.11 um2 rather than the 0.08 um2 assumed.

========================================  ========================  =============================
Item                                      Estimate                  Run R09
========================================  ========================  =============================
Scan flops                                8,000 at 0.36 um2         7,368, and 4 reset
                                                                    synchroniser flops
Other placed cells                        42,000 at 0.08 um2        58,272
Standard cells with taps                  about 6,300 um2           8,971 um2 at global placement
16 macros of 8.36 x 42 um (351 um2)       5,620 um2                 5,618 um2
Utilization                               46%                       45.8% at global placement
Core area                                 about 25,900 um2          31,831 um2
Core, 1.5:1, wide side north and south    197 x 131 um              218.32 x 145.80 um (1.497:1)
Die                                                                 220.48 x 147.96 um
========================================  ========================  =============================

The outline is frozen at the core and die of run R09, 218.32 x 145.80 um and
220.48 x 147.96 um with a margin of 1.08 um on every side. The floorplan
script still reports the netlist's own estimate (every flop at the size of its
scan flop, one buffer per port) against that core, and stops above 48%. The
unit table is made by ``make synth-units``.

Macro row
~~~~~~~~~

The 16 macros stand in one row against the north core edge, grouped by copy
under their dispatch slot's pins, copy 0 to the west. Each macro has all its
signal pins on its west side on M4, so each copy is two pairs, and in each
pair the west macro (banks 0 and 2) is mirrored about the vertical axis (MY)
so that both face a 5.4 um channel between them. The channel holds only the
macros' pin escapes (about 150 pins, with about 110 M5 and 150 M3 tracks). It
carries a placement blockage, because its short rows get no tap cells.

::

    | B0> ch <B1 B2> ch <B3 | ... copy 1 ... |  gap  | ... copy 2 ... | ... copy 3 ... |
      copy 0 (slot 0)                         >= 10 um

Per copy the row takes 4 x 8.36 + 2 x 5.4 + 0.54 = 44.8 um with the space
between its pairs, so the four copies take about 180 um. Copies 0 and 3 stand
at the west and east core edges, and the central gap between copies 1 and 2
takes the rest of the core width, 38.1 um in the frozen 218.32 um core. The
floorplan script stops when the gap would be under 10 um. The dispatch pins
sit on M5 above their copy, and the retire, flush and free-count pins above
the gap. Their wires cross the row on M5 to M7 over the macros, which block
only M1 to M4, or through the gap. The bank mux, tag compare and
target-age logic of each copy sit just south of that copy, and the training
engine sits south of the gap.

Below the macro row, the issue queue with its wait and age matrices and
pickers takes the middle of the core, the wakeup capture sits on the west
side, and the register port with its synchronisers sits at the east edge. The
load queue lies along the south edge beside the pins of the load and store
pipes, so each store-address broadcast runs east to west across it.

Pins
~~~~

=====  ====  =====  ================================================================
Edge   Pins  Layer  Ports
=====  ====  =====  ================================================================
north  232   M5     ``disp_*``, ``ret_*``, ``flush_*``, ``clk``, ``rst_n``
south  374   M5     ``iss_*``, ``ld_*``, ``st_*``
west   36    M4     ``wake_*``
east   95    M4     ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*``, ``test_mode``
=====  ====  =====  ================================================================

The south edge is the densest. The pin placer packs its 374 pins at two M5
tracks (96 nm) near the middle of the edge, x = 96.7 to 132.5 um in run R09,
where the load queue's capture flops and broadcasts start.
Slot k's PC pins sit over copy k. Every input is captured in a flop within
reach of its edge and every output leaves a flop, so no port path holds logic.
Every port has a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load in the
constraints.

Layers and power
~~~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry power, and the block is fed at its
M9 pins. The core keeps one M7 track in three for its own routes over us. M7
runs vertically at a 64 nm pitch, and the floorplan script draws a routing
obstruction over the whole block height on one track in three. It takes the
tracks in order from the west edge and skips those beside an M5 strap, where
the via stacks up to M8 land, so the next free track is reserved instead.

The grid has M1 and M2 rails on every row, vertical M5 straps that tie the
rails together, horizontal M8 straps and vertical M9 straps. The via stacks
from M5 to M8 land on M7 clear of the reserved tracks. Each macro's horizontal
M4 power stripes are joined to the M5 strap pairs that cross it, at least one
pair over every macro at the 5.4 um pitch, and so taken up to M8. The M5 strap
pairs (two 0.12 um straps every 5.4 um) take about 6% of the M5 width, which
the broadcasts can afford.

Static IR drop is held to 2% of 0.63 V (12.6 mV) per rail at SS. The 16 macros
add 1.2 mW each, 19.2 mW in all, or about 30 mA drawn through the north part of
the grid, on top of the logic's power from the workload run's activity. The
limit is the specification's for this block, measured from its M9 pins. The
drop of the core's own grid above us is the core's share, as the integration
notes for the chip team state (Lopper-LSU integration notes, section "Power
and IR drop").

Sizes and margins
-----------------

SRAM read cycle
~~~~~~~~~~~~~~~

Each copy's four banks must converge on one mux and tag compare in the read
cycle that the single macro used to have.

==============================================================  ==========
Item                                                            ps
==============================================================  ==========
Clock period                                                    1,250
Setup uncertainty                                               -40
Clock to output, 218 typical with the 10% derate                -240
Capture flop setup and OCV on the clock paths                   about -65
Left for bank wire, 4:1 mux, tag compare and parity tree        about 900
==============================================================  ==========

Issue loop
~~~~~~~~~~

The issue loop runs from the store grant through the wait-column clear, the
32-input OR of the wait row, the ready bit and the oldest-first pick back into
the grant flops. After 40 ps of uncertainty, the flop's clock to output and
its setup, about 1,130 ps remain. The design review of the plan ("Design
review of the Lopper-LSU plan", section "Cases found sound") estimates the
loop at about 850 to 900 ps at SS, which leaves more than 200 ps.

Port budgets
~~~~~~~~~~~~

What remains in the block is the period less the external delay and the 40 ps
uncertainty.

=======================================  ==============  ==================================
Interface                                External        Left in the block
=======================================  ==============  ==================================
Dispatch inputs                          560 ps          650 ps for wire and capture flop
Wakeup tags                              625 ps          585 ps
Load and store addresses                 500 ps          710 ps
Retire pointer and squash                440 ps          770 ps
Issue grants and free counts             680 ps          530 ps from clock to pin
Flush                                    500 ps          710 ps from clock to pin
Register port, and every port in shift   40% of 10 ns    5,960 ps
=======================================  ==============  ==================================

The tightest are the grants and free counts, so their output flops are placed
at the south and north edges respectively, and the dispatch capture flops sit
just south of the macro row.

Verification
------------

The specification and the testbench's reference model come before the RTL.
The self-checking top-level testbench is written from this specification and
the interface specification, independently of the RTL. Its reference model
holds the four table copies, the issue queue and the load queue. Each run is
selected by a plusarg.

=======================  ==========================================================
Run                      Checks
=======================  ==========================================================
``+test=workload``       Sustained traffic with the free-count dispatch model and
                         its overflow assertion, earliest legal retirement and
                         flush answering. It measures throughput with two loads
                         and two stores a cycle and gives the activity for power.
                         A load's entry is out of the dispatcher's reach for at
                         least 11 cycles, so at ``LQ_DEPTH`` 32 the load queue
                         sustains at most 2.9 loads a cycle.
``+test=predict``        Training, table readback against the reference model
                         entry for entry, prediction latency
``+test=violations``     Two stores in a cycle, two stores hitting one load, a
                         load address in the cycle of the store search,
                         retirement during a search
``+test=squash``         A squash in each cycle of a prediction in flight with
                         the refetch reusing its ages, a squash in the cycle of
                         a flush, dispatch continuing through a flush, a ROB
                         squash that crosses our own flush (taken as the answer,
                         and answered again with the refetched ops on the
                         port), squashed ops in the pipes and reused load-queue
                         entries
``+test=queues``         Full issue and load queues, age wrap with a violation
                         and a squash, wakes at t-2 to t+1 for each source
``+test=parity``         Parity check and injection, the counters, training
                         drops and lookups lost to the engine's banks, a sweep
                         requested in the cycles around a violation followed by
                         a readback
``+test=regport``        Register port, a register reset and a core reset in
                         traffic, each reset alone at each handshake phase of a
                         read and a write, an access right after each reset, a
                         write whose acknowledge a core reset cuts off, and
                         short core resets swept across a read's acknowledge
``+test=entries``        Every load-queue entry flushed by its own store, squashes
                         on both sides of the age wrap, a lone op from each slot
                         over every load-queue index
``+test=bypass``         The same-cycle load-address bypass for every store lane,
                         load pipe and byte
``+test=waits``          Wait bits from every slot on every store entry, with both
                         table fields
``+test=oldest``         The oldest of two hits for every pair of load-queue entries
                         on either side of the head, with unanswered flushes
=======================  ==========================================================

The bench prints the figures ``dispatch_per_cycle``, ``issue_peak``,
``search_per_cycle`` and ``prediction_latency``, which are held to four ops
dispatched, five issued and two searches a cycle, and to five cycles of
prediction latency. It asserts on every dispatch rule of the interface
specification, so a dispatch model that breaks one fails the run.

The same runs are repeated on the synthesized and final netlists, and they
must reach the coverage and mutant bars. Our own scripts add a scan shift
simulation through every chain, a short four-state simulation (Icarus) in
which no control output is unknown after reset, and a check of the placed
design against the floorplan and scan targets (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers).

Sign-off adds equivalence, clock-domain crossings, setup and hold in both
modes at SS and FF, the power grid and static IR drop, DRC and LVS.

Known weaknesses
~~~~~~~~~~~~~~~~

These were found while writing and probing the bench, the RTL and the models, and
stay listed until a test or a change removes them.

* The sweep after a core reset is checked only by its outcome: lookups are expected
  to be lost up to about 250 cycles after reset, and the six cycles on either side
  of the sweep's end are not judged. A sweep started by a register write is likewise
  judged by its result (zero entries, writes plus drops), not cycle by cycle.
* Table reads and CTRL changes are made only while the core is quiet, so lookups lost
  to a table read and training dropped during a table read are not tested at the top.
* ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0 in the bench and
  ``scan_out`` is not checked. The scan shift simulation of the netlist covers the chains.
* A held load whose distance is 500 or more has no younger control load, so its
  latency is not measured, only that it waits for its store.
* The check that a core reset swallows an acknowledge depends on the port's capture
  flop and on a service time of about five clk cycles.
* The wait-bit sweep uses random store ages, so a stuck age bit of one entry in one
  slot's compare is caught only when the targeted store's age has the other value.
  Byte masks are swept exhaustively on the same-cycle bypass, and only randomly on the
  per-entry compare.
* Two drawn mutants survive, and from the RTL we find that neither can change an output,
  so no test at the ports can catch them. The sign-off's proof did not finish within its
  time on either.

  * Slot 3's decode of issue-queue entry 1 without its stage-4 valid. The stage-4 entry
    number is zero unless stage 3 held a load, so the mutant acts only when slot 3's load
    in entry 1 was removed in t+3. It then marks that entry's prediction done, which
    clears the pending bit of an entry that is already free. The targets carry the valid,
    so no wait bit is written, and the next write of the entry sets pending again.
  * The core side's capture of the held write flag in every cycle except the start of an
    access. The flag is read only when an access completes, to return zero for a write.
    The hold registers load only while the port is idle, so at a start the flag equals
    that of the cycle before. They can change during an access only after a port reset
    has withdrawn the request, and the core then completes it without an acknowledge.
    The next access rewrites the read data before its own acknowledge.

* The load queue has no guard against a load sent beyond the free count, and the
  issue queue drops such an op without a flag. Both are protocol errors that the
  bench asserts on, and the running free counts assume legal traffic.
* ``ld_*`` carries no age, so a load address for an entry that was squashed and
  reallocated would mark the new load executed. The core rules forbid it, and the
  bench's pipes send a removed op only in its squash cycle. That check sits in the
  bench's own pipe agents, so it guards the bench, not the block.
* The bench's agents act on the reference model's grants. When the block differs,
  the mismatch is reported, but the ROB and the pipes go on as the model says.
* The grant check after a squash cannot tell a removed op from its refetched twin
  (same age and entry) once the twin has been sent, and then rests on the model's
  grant compare. The model also expects a grant in f+1 of an op that the squash of f
  removes, where the interface specification allows either.
* Random traffic seldom keeps older ops in a squash cycle or takes the ROB's own
  squash as the answer to a flush. The directed squash cases carry those rules.
* The register-port case "acknowledge raised, ``reg_ack`` still 0" rests on timing
  arithmetic. A write cut before the core serves it gives the same result at the
  ports, so the bench sweeps the reset across the boundary and requires both
  outcomes.
* The register port assumes a ``reg_clk`` period of about 3 to 15 ``clk`` periods.
  Register traffic in scan shift, where both clocks run at 10 ns, is not supported.
* The predictor's macro address and enable pass a small mux after their flops (the
  lookup row from the dispatch stage, the engine's read and the table read).
* The pipeline model has no load queue and checks progress by invariants only. The
  message model has no cycle timing.

Ordering models
---------------

The flush, squash and retire ordering is model-checked with Murphi. ``make model`` runs both models with rumur on four threads,
outside CI. ``make model-findings`` sets each model back to the plan as it
stood before a design-review fix and expects the check to fail.

``ordering.m`` holds the protocol at message level. The ROB sends dispatch,
retire and ``ret_flush`` in order, the block sends its flushes back, and the
pipes deliver load addresses and store searches in any order. A message that
the receiving state does not expect is an error. ``pipeline.m`` holds the issue
queue, the prediction pipeline, the free counts, the wakeup capture, the
``ret_flush`` removal and the training engine with the sweep, cycle by cycle
with the timing of this plan. Its predictor may answer with any age or none,
so aliasing and predictions of granted or younger stores are covered.

===============  ===============================================================
Model            Size
===============  ===============================================================
``ordering.m``   Ages modulo 5, at most 4 ops in the ROB, 2 addresses, 2
                 messages in flight each way
``pipeline.m``   Ages modulo 4, at most 3 ops, 2 issue-queue entries, 1
                 dispatch slot, 1 load pick and 2 store picks a cycle, 1 tag,
                 1 table row
===============  ===============================================================

The models check ownership (no queue overflow, one entry per age, the block
holds only ops that the ROB holds, a prediction lands only on its own load,
one access per bank and cycle), data (a load that read before an older
overlapping store never retires unflushed, no retired load is flushed, the
trained distance lies in the window, no row is left set by a sweep), order
(oldest-first grants, a wait bit names a valid older store) and progress.
``ordering.m`` proves progress as liveness (every flush is answered, every
load issues). ``pipeline.m`` checks it by invariants instead, because its
liveness check took 335 s on top of the search.

``ordering.m`` has no cycle timing, so the s+4 retire rule appears as "no flush
in flight when a load retires". It allows one squash in flight at a time, and
masks are folded into address equality. ``pipeline.m`` has no load queue or
store search, which the message model covers, and only one dispatch slot, one
source per op, one tag, one distance field, one copy and one row.

=======================  ===========  ============  ==========  ==================================
Model                    States       Rules fired   Time        Result
=======================  ===========  ============  ==========  ==================================
``ordering.m``           3,137,710    11,025,210    74 s        No error, every cover reached,
                                                                liveness proved
``pipeline.m``           6,717,792    34,670,784    126 s       No error, every cover reached
Seven findings runs                                 45 s        Each fails as expected
=======================  ===========  ============  ==========  ==================================

With each review fix taken back, the models give these counterexamples, and
each became a testbench case.

======  ================================================  ==================================================
Review  Counterexample                                    Testbench case
======  ================================================  ==================================================
D1      Issue queue overflow when dispatch trusts the     ``+test=queues`` (issue queue full),
        raw free count                                    ``+test=workload`` (overflow assertion)
D2      A wake in the cycle of dispatch is lost, so the   ``+test=queues`` (wakes at t-2 to t+1 of the
        op waits for ever                                 dispatch)
D3      The block's own flush leaves a stale dispatch     ``+test=squash`` (dispatch continuing through a
                                                          flush)
D3      A prediction lands on a new occupant of its       ``+test=squash`` (squash of a load with its
        entry                                             prediction in flight, refetch into the same ages)
D4      Case A, a load retires with stale data            ``+test=workload`` (earliest legal retirement)
D4      Case B, a retired load is flushed                 ``+test=violations`` (retirement during a search)
D6      A sweep write and a training read on one bank     ``+test=parity`` (sweep around a violation)
        in one cycle
======  ================================================  ==================================================

Writing the models together with the interface specification fixed these
rules for the surrounding core, which that specification gives with their
timing:

* The pipes never present an op that a ``ret_flush`` of an earlier cycle
  removes.
* A flush just after a ``ret_flush`` can name a load that the squash removed,
  and the ROB may take the squash as its answer.
* ``ret_ptr`` passes a store no earlier than the cycle after its ``st_*``,
  and a load no earlier than the cycle after the flush of every older store
  could be on the port.
* ``ret_flush_age`` is never an age that ``ret_ptr`` of the same cycle has
  passed.
* Two lanes of one cycle never carry the same entry or age.

RTL freeze
----------

The RTL is frozen at commit 7a6d045, the carry-save free count, after the first full
pass to GDS and a whole sign-off run of that RTL (run R09). From here an RTL change
needs a reason from a report, a review finding or a failing test, and its commit
message names it.

Open items for the next layout
------------------------------

Release 1.1 is an ECO on the layout of release 1.0, so these wait for the next layout
change, in this order.

1. The issue queue's flops span about nine tenths of the core width in the final
   placement. Run R10 tried a region of 120 x 70 um for them, but global placement gave
   the same placement to the last digit and ``write_verilog`` then failed in that
   session, so the region never took effect and the trial says nothing about whether a
   region helps. A region that is shown to take effect (a moved flop, a changed
   wirelength) is the first thing to try.
2. The free-count registers stand at their north pins, about 160 um from the
   load-queue logic that drives them, and their paths carry the least setup margin.
3. The router takes about half of ``make signoff``. Most of its first-iteration markers
   lie at the pins of dense AND-OR cells, and 1,284 lie along four M5 strap columns
   whose cause is not known (run R17).
