Lopper-LSU interface
====================

``lopper_lsu`` is one flat block with two clocks. The core logic runs on
``clk`` (1.25 ns) and the register port on ``reg_clk`` (10 ns), and the two
are asynchronous. This document gives what is seen at every port and
register, cycle by cycle, and the rules that the surrounding core must keep.

Conventions
-----------

Cycle ``t`` is the ``clk`` cycle in which a value is on a port. Every input is
captured at the end of its cycle, so the logic sees it in ``t+1``, and every
output leaves a flop. While an output's valid bit is low, the payload that
goes with it is driven to zero. An input's payload is ignored while its valid
bit is low. Multi-slot fields are packed vectors with slot 0 in the low
bits.

Ages are the 9-bit ROB positions of a 512-entry window. Program order between
two ages is the order of ``pos(x) = (x - ret_ptr) mod 512``, where
``ret_ptr`` is the oldest unretired age, and "older" means a smaller
``pos``. A distance is ``(load age - store age) mod 512`` and lies between 1
and 511.

The load-queue depth is the top parameter ``LQ_DEPTH``, legal from 32 to 64
and set as the plan states. The testbench never overrides it.

Ports
-----

Edges are those of the floorplan. All timing is in ``clk`` cycles unless the
clock column says ``reg_clk``.

Dispatch
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 6 18 43

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Timing
     - Meaning
   * - ``disp_valid``
     - 4
     - in
     - north
     - clk
     - cycle t
     - Slot k carries a memory op. Any slot may be empty. The ops present are
       in program order from the lowest slot.
   * - ``disp_store``
     - 4
     - in
     - north
     - clk
     - cycle t
     - 1 for a store, 0 for a load.
   * - ``disp_age``
     - 36
     - in
     - north
     - clk
     - cycle t
     - ROB position of slot k at ``[9k+8:9k]``.
   * - ``disp_pc``
     - 72
     - in
     - north
     - clk
     - cycle t
     - PC[19:2] of slot k at ``[18k+17:18k]``.
   * - ``disp_src_tag``
     - 64
     - in
     - north
     - clk
     - cycle t
     - Source j of slot k at ``[16k+8j+7:16k+8j]``.
   * - ``disp_src_ready``
     - 8
     - in
     - north
     - clk
     - cycle t
     - Bit ``2k+j`` is 1 when source j of slot k is ready. It must include
       every wake up to cycle t-2.
   * - ``disp_iq_free``
     - 6
     - out
     - north
     - clk
     - cycle c, net of ops sent up to c-2 and entries freed up to c-1
     - Free issue-queue entries, 0 to 32.
   * - ``disp_lq_free``
     - 7
     - out
     - north
     - clk
     - as ``disp_iq_free``
     - Free load-queue entries, 0 to ``LQ_DEPTH``.

Retire, squash and flush
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 6 18 43

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Timing
     - Meaning
   * - ``ret_ptr``
     - 9
     - in
     - north
     - clk
     - cycle r
     - Oldest unretired age. A load that it passes takes no part in the
       search of a store on ``st_*`` in cycle r or later, and its load-queue
       entry is counted free in ``disp_lq_free`` from cycle r+2.
   * - ``ret_flush_valid``
     - 1
     - in
     - north
     - clk
     - cycle f
     - Squash from the ROB (its answer to ``flush_valid``, or its own).
   * - ``ret_flush_age``
     - 9
     - in
     - north
     - clk
     - cycle f
     - Every op at this age or younger is removed at the end of f+1,
       including ops on ``disp_*`` in cycle f.
   * - ``flush_valid``
     - 1
     - out
     - north
     - clk
     - s+3 for a store on ``st_*`` in s
     - One-cycle request to refetch from ``flush_age``. It removes nothing in
       the block by itself.
   * - ``flush_age``
     - 9
     - out
     - north
     - clk
     - with ``flush_valid``
     - Age of the load that read too early.

Wakeup
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 6 18 43

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Timing
     - Meaning
   * - ``wake_valid``
     - 4
     - in
     - west
     - clk
     - cycle w
     - Lane i carries a result tag.
   * - ``wake_tag``
     - 32
     - in
     - west
     - clk
     - cycle w, consumers pickable in w+2
     - Tag of lane i at ``[8i+7:8i]``. Every queue source with this tag
       becomes ready, including those of ops on the dispatch port in cycles
       w and w+1. Two lanes may carry the same tag.

Issue grants
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 6 18 43

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Timing
     - Meaning
   * - ``iss_ld_valid``
     - 3
     - out
     - south
     - clk
     - p+1 for a pick in p
     - Granted loads, filled from slot 0 upward. Slot 0 is the oldest.
   * - ``iss_ld_age``
     - 27
     - out
     - south
     - clk
     - with ``iss_ld_valid``
     - Age of each granted load, 9 bits a slot.
   * - ``iss_ld_lq``
     - 18
     - out
     - south
     - clk
     - with ``iss_ld_valid``
     - Load-queue entry of each granted load, 6 bits a slot.
   * - ``iss_st_valid``
     - 2
     - out
     - south
     - clk
     - p+1 for a pick in p
     - Granted stores, filled from slot 0 upward. Slot 0 is the older.
   * - ``iss_st_age``
     - 18
     - out
     - south
     - clk
     - with ``iss_st_valid``
     - Age of each granted store, 9 bits a slot.

Load and store pipes
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 6 18 43

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Timing
     - Meaning
   * - ``ld_valid``
     - 3
     - in
     - south
     - clk
     - cycle x
     - Lane k carries an executed load.
   * - ``ld_lq``
     - 18
     - in
     - south
     - clk
     - cycle x
     - Load-queue entry of lane k, 6 bits a lane, as granted on
       ``iss_ld_lq``.
   * - ``ld_addr``
     - 135
     - in
     - south
     - clk
     - cycle x
     - PA[47:3] of lane k, 45 bits a lane.
   * - ``ld_mask``
     - 24
     - in
     - south
     - clk
     - cycle x
     - Bytes read within the 8-byte word, 8 bits a lane. The entry takes part
       in searches of stores on ``st_*`` from cycle x on.
   * - ``st_valid``
     - 2
     - in
     - south
     - clk
     - cycle s
     - Lane k carries an executed store that searches the load queue.
   * - ``st_age``
     - 18
     - in
     - south
     - clk
     - cycle s
     - Age of the store, 9 bits a lane, as granted on ``iss_st_age``.
   * - ``st_addr``
     - 90
     - in
     - south
     - clk
     - cycle s
     - PA[47:3] of the store, 45 bits a lane.
   * - ``st_mask``
     - 16
     - in
     - south
     - clk
     - cycle s
     - Bytes written, 8 bits a lane. A load overlaps when its PA[47:3] is
       equal and the masks share a byte.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 6 18 43

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Timing
     - Meaning
   * - ``reg_req``
     - 1
     - in
     - east
     - reg_clk
     - four-phase
     - Request, held high until ``reg_ack`` rises.
   * - ``reg_write``
     - 1
     - in
     - east
     - reg_clk
     - stable while ``reg_req``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - 8
     - in
     - east
     - reg_clk
     - stable while ``reg_req``
     - Register address.
   * - ``reg_wdata``
     - 32
     - in
     - east
     - reg_clk
     - stable while ``reg_req``
     - Write data.
   * - ``reg_ack``
     - 1
     - out
     - east
     - reg_clk
     - four-phase
     - Access done. It stays high until ``reg_req`` has fallen.
   * - ``reg_rdata``
     - 32
     - out
     - east
     - reg_clk
     - while ``reg_ack``
     - Read data, 0 for a write and whenever ``reg_ack`` is low.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 6 18 43

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Timing
     - Meaning
   * - ``clk``
     - 1
     - in
     - north
     - n/a
     - 1.25 ns
     - Core clock, rising edge.
   * - ``rst_n``
     - 1
     - in
     - north
     - async
     - see Resets
     - Core reset, active low, asserted asynchronously.
   * - ``reg_clk``
     - 1
     - in
     - east
     - n/a
     - 10 ns
     - Register-port clock, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - 1
     - in
     - east
     - async
     - see Resets
     - Register-port reset, active low. It must be held low for at least two
       ``reg_clk`` cycles.
   * - ``scan_en``
     - 1
     - in
     - east
     - n/a
     - static in func
     - Scan shift enable, also the test enable of every clock gate. 0 in
       functional operation.
   * - ``test_mode``
     - 1
     - in
     - east
     - n/a
     - static in func
     - Takes both internal resets straight from the reset ports. 0 in
       functional operation.
   * - ``scan_in``
     - 8
     - in
     - east
     - clk, reg_clk
     - shift mode
     - Chain inputs. Chains 0 to 6 run on ``clk``, chain 7 on ``reg_clk``.
   * - ``scan_out``
     - 8
     - out
     - east
     - clk, reg_clk
     - shift mode
     - Chain outputs. Not defined in functional operation.

Timing at the ports
-------------------

The table gives the earliest cycle of each effect when nothing else holds the
op back. An op is held back by a source that is not ready, a wait bit, a full
pick (three loads and two stores a cycle, oldest first) or a squash.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Cause
     - Effect
     - Cycle
   * - Store on ``disp_*`` in t, both sources ready
     - ``iss_st_valid``
     - t+3
   * - Load on ``disp_*`` in t, both sources ready
     - ``iss_ld_valid``
     - t+6
   * - Wake of the last missing source on ``wake_*`` in w
     - grant of the consumer
     - w+3
   * - Store granted on ``iss_st_*`` in g, with a load waiting on it alone
     - grant of that load
     - g+1
   * - Store on ``st_*`` in s that hits a younger executed load
     - ``flush_valid``, ``flush_age``
     - s+3
   * - Flush in s+3 that trains the predictor
     - new entry seen by lookups
     - loads dispatched in s+5 or later
   * - ``ret_flush_valid`` in f
     - entries removed, no grant of them
     - grants from f+2 on
   * - ``ret_flush_valid`` in f
     - removals seen in the free counts
     - f+2
   * - Issue-queue entry picked in p
     - seen in ``disp_iq_free``
     - p+1
   * - ``ret_ptr`` in r passing a load
     - seen in ``disp_lq_free``
     - r+2
   * - Ops on ``disp_*`` in t
     - taken from the free counts
     - t+2
   * - Ops on ``disp_*`` in f that the ``ret_flush`` of f drops
     - given back to the free counts (loads are not taken from
       ``disp_lq_free`` at all when that ``ret_flush`` also removes a
       load-queue entry)
     - f+3

Prediction latency is five cycles. The wait bits of a load on the port in
cycle t are in place for the pick of cycle t+5, which is the first cycle in
which that load can be picked at all, so a prediction never arrives after its
load has issued. At the ports, take a load on the port in t whose table entry
names a store in the issue queue that is older than the load. If that store is
granted in t+5 or earlier, the load is not held and can be granted in t+6. If
the store is granted in t+6 or later, the load is granted no earlier than the
cycle after the store. Lookups never stall dispatch.

Load-queue entries are given to loads in program order, circularly from entry
0 after a core reset, in slot order within a group. A ``ret_flush`` moves the
allocation point back to the first entry that it removes, which the next load
then takes. A ``ret_flush`` that removes no load-queue entry leaves the
allocation point where it is. Issue-queue entry numbers are not visible at the
ports.

A wait bit is set only on a store that is valid in the queue, older than the
load, not picked in cycle t+4 and whose age equals ``age - dist`` for a valid
field of the entry. A hit needs the tag to match, at least one valid field
and, when ``parity_check`` is 1, even parity over the 32-bit word. The table
index, tag and entry format are given in the plan.

Training
~~~~~~~~

When ``train_en`` is 1, the load flushed in a cycle trains all four copies with
its distance to the store that hit it. The request reaches the training engine
in the cycle of ``flush_valid`` (s+3). The engine reads copy 0 in s+3, builds
the new word in s+4 and writes the same bank and row of all four copies in
s+5. A lookup of that bank in copy 0 in s+3 returns no prediction, and so does
a lookup of that bank in any copy in s+5 when the word is written (loads on the
port in s+2 and s+4 respectively). The new word is:

* a fresh entry when the tag differs, parity fails (with ``parity_check`` set)
  or neither field is valid, with the distance in ``dist0``, ``valid0`` set,
  ``dist1`` and ``valid1`` clear and the FIFO bit naming ``dist1``;
* no change, and no write, when a valid field already holds the distance;
* otherwise the field named by the FIFO bit takes the distance and becomes
  valid, and the FIFO bit flips.

The word is written only when it differs from the word read, in any of its 32
bits. ``parity_check`` and ``parity_inject`` are sampled in s+4. A training
read with bad parity is not counted in ``PARITY_ERRORS``.

The engine takes one request at a time. A training request is dropped, and
counted in ``TRAIN_DROPS``, when it arrives in either of the two cycles after
an accepted request, in the cycle after the read cycle of a table read, or
while a sweep waits or runs. With ``train_en`` at 0 a request is ignored and
not counted.

The clear sweep writes zero to row r of all 16 banks in its cycle r, so it
takes 256 cycles. During a sweep every lookup returns no prediction. A sweep
asked for while a training request is in the engine, including one that
arrives in the same cycle as the sweep request, starts once the engine is
idle. A sweep request while a sweep runs, its last row included, is ignored.

Table read
~~~~~~~~~~

A ``TABLE_DATA`` read uses the engine while it is idle and no sweep waits or
runs, and a training request in the same cycle goes first. In its read cycle R
the read takes bank ``TABLE_INDEX[1:0]`` of the chosen copy from lookups, so a
lookup of that bank and copy in R (a load on the port in R-1) returns no
prediction. The word is returned
to the register port in R+2, and the engine stays busy in R+1.

Rules for the surrounding core
------------------------------

Dispatch rules
~~~~~~~~~~~~~~

* Ops are sent in program order, slot 0 oldest, with ages increasing in
  program order. Ages need not be consecutive, since they count every
  instruction. The pick order is the order of dispatch.
* The number of ops sent in cycle c must not exceed ``disp_iq_free`` of cycle
  c-1 less the ops sent in cycles c-2 and c-1, and the same holds for loads
  against ``disp_lq_free``. The counts arrive too late in a cycle to gate
  that cycle's dispatch, so the dispatcher uses the previous cycle's value.
  An op sent with no free entry is a protocol error, and the testbench
  asserts on it. The issue queue drops such an op and never overwrites a
  valid entry. The load queue's result is not defined.
* ``disp_src_ready`` includes every wake up to cycle t-2. The block adds the
  wakes of cycles t-1 and t itself.
* After a ``ret_flush`` in cycle f, the refetched path is sent from cycle f+1
  on. Ops on the port in cycle f at or younger than the squash age are
  dropped, and older ones are taken as usual.

ROB rules
~~~~~~~~~

* The ROB holds at most 512 ops, so the ages in the block are distinct.
  ``ret_ptr`` only moves forward and never passes an op that has not been
  granted and executed.
* ``ret_ptr`` may pass a store no earlier than cycle s+1 for a store on
  ``st_*`` in cycle s. Otherwise the store's position is taken against a
  retire pointer that has already passed it, and it wraps.
* ``ret_ptr`` may pass a load no earlier than cycle s+4 for every store older
  than that load that was on ``st_*`` in cycle s, because the flush for that
  store is on the port in s+3.
* A ``flush_valid`` in cycle c is answered by the first ``ret_flush_valid``
  in cycle c-1 or later at ``flush_age`` or an older age. The ROB sends one
  in cycle c or later unless its own squash of cycle c-1 already answers it.
  A ``flush_valid`` in cycle f or f+1 can name a load that the ROB's own
  ``ret_flush`` of cycle f removed. The ROB may take that ``ret_flush`` as the
  answer or answer again. A second answer removes only ops at or younger than
  its age, so the refetched ops older than it stay. From f+2 on no flush names
  such a load. Until the answer,
  the block raises no flush and no training for a load at or younger than
  ``flush_age``, though an older load still flushes, trains and becomes the
  new outstanding flush.
* ``ret_flush_age`` is an age that ``ret_ptr`` of the same cycle has not
  passed.

Pipe and wakeup rules
~~~~~~~~~~~~~~~~~~~~~

* Each granted load is sent on ``ld_*`` after its grant, and each granted
  store on ``st_*`` once, with the entry and age of its grant. Two lanes of one
  cycle never carry the same entry or age (if two load lanes name one entry,
  the highest lane wins). A load sent again on ``ld_*`` replaces the address
  of its entry.
* ``ld_*`` and ``st_*`` may carry an op that a ``ret_flush`` in cycle f
  removes in cycle f itself, and never from f+1 on. Grants in cycle f+1 can
  still name such ops, and the pipes drop them.
* A wake tag names a result that every waiting consumer may use. Tags are not
  reused while a queue entry still waits for the earlier producer.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Lookup, and the training engine, sweep or a table read, on one bank
     - The engine or sweep takes the bank. The lookup returns no prediction
       and counts in ``LOOKUPS`` and ``LOOKUPS_LOST``. The load is still
       pickable from t+5.
   * - Training request in the two cycles after an accepted one, in the cycle
       after a table read's read cycle, or while a sweep waits or runs
     - The request is dropped and counts in ``TRAIN_DROPS``. The flush is
       raised as usual.
   * - Training request and table read in one cycle
     - Training goes first, and the table read waits.
   * - Sweep request in the cycle of a training request, or while one is in
       the engine
     - The training request is taken, and the sweep starts once the engine
       is idle.
   * - Sweep request while a sweep runs, up to and including its last row
     - Ignored.
   * - Table read while a sweep runs or waits
     - The read waits for the end of the sweep.
   * - Two stores in one cycle hitting different loads
     - The older load flushes and trains with its own store's distance. The
       younger load is removed by the answering squash.
   * - Two stores in one cycle hitting the same oldest load
     - One flush. The younger store's (smaller) distance trains.
   * - Store on ``st_*`` and overlapping younger load on ``ld_*`` in the same
       cycle
     - The load counts as executed and flushes. Its new address replaces the
       old one for this search.
   * - Load on ``ld_*`` in a cycle after the store's ``st_*``
     - Not compared. The load is taken to have read the store in the store
       queue.
   * - Store search and ``ret_ptr`` passing a load in the same cycle
     - The passed load takes no part in the search and is never flushed by it.
   * - ``ret_flush`` and a ``ret_ptr`` move in the same cycle
     - Entries that ``ret_ptr`` passes retire. The squash removes only the
       entries that it has not passed.
   * - Flush decided for a load at or younger than an unanswered flush
     - Not raised, and it does not train.
   * - ``ret_flush`` and dispatch in the same cycle f
     - Ops of cycle f at or younger than the squash age are dropped, and older
       ones are written. Ops of cycle f-1 are written in f and removed by age
       at the end of f+1 like the rest.
   * - ``ret_flush`` in f and the pick
     - Removed entries are not picked in f+1. A grant in f+1 may name an op
       that this squash removes.
   * - ``ret_flush`` in f and ``flush_valid``
     - ``flush_valid`` in f or f+1 may name a load that this squash removes.
       The squash does not cancel it, but clears the outstanding flush when
       it is at that age or older. From f+2 on no flush names such a load.
   * - ``ret_flush`` and a prediction in flight
     - The prediction is cancelled. It never sets a wait bit of a later
       occupant of the same entry. A load on the port in t that a
       ``ret_flush`` of t+3 removes gets no wait bit and is not counted in
       ``WAITS_SET``.
   * - Wake in the cycle of dispatch or the cycle before
     - Taken into the source's ready bit as the entry is written.
   * - Store picked in t+4 named by a prediction of a load on the port in t
     - No wait bit. The store issues first anyway.
   * - Target age of a younger store, of a load, or of no queue entry
     - No wait bit.
   * - Counter write and events that reach the counter in the same ``clk``
       cycle
     - The write wins, and those events are lost.
   * - Register write (``CTRL``, ``SWEEP``) and traffic in flight
     - The order is free. A load in flight when ``predict_en`` changes may or
       may not get a prediction.
   * - Loads of one group with the same table index
     - No conflict. Each dispatch slot has its own copy.

Registers
---------

Registers are 32 bits wide. Unmapped addresses read 0 and ignore writes, and
bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 49 18

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x00
     - ``CTRL``
     - RW
     - [0] ``predict_en``, [1] ``train_en``, [2] ``parity_check``,
       [3] ``parity_inject`` (inverts the parity bit of training writes)
     - 0x0000_0007
   * - 0x01
     - ``SWEEP``
     - RW
     - A write with [0] = 1 starts a sweep. [0] reads 1 from the request
       until the last row is written.
     - 0x0000_0001 (the sweep after reset is running)
   * - 0x02
     - ``TABLE_INDEX``
     - RW
     - [9:0] table index (PC[11:2]), [13:12] copy
     - 0x0000_0000
   * - 0x03
     - ``TABLE_DATA``
     - RO
     - The 32-bit word at ``TABLE_INDEX``, parity and spare bits as stored.
       The read waits for the engine and for a sweep.
     - not reset
   * - 0x10
     - ``LOOKUPS``
     - RW
     - Loads looked up while ``predict_en`` is 1, lost ones included
     - 0x0000_0000
   * - 0x11
     - ``HITS``
     - RW
     - Lookups that hit
     - 0x0000_0000
   * - 0x12
     - ``WAITS_SET``
     - RW
     - Loads that got at least one wait bit
     - 0x0000_0000
   * - 0x13
     - ``FLUSHES``
     - RW
     - Cycles with ``flush_valid``
     - 0x0000_0000
   * - 0x14
     - ``TRAIN_WRITES``
     - RW
     - Training writes (one for all four copies)
     - 0x0000_0000
   * - 0x15
     - ``TRAIN_DROPS``
     - RW
     - Training requests dropped
     - 0x0000_0000
   * - 0x16
     - ``LOOKUPS_LOST``
     - RW
     - Lookups that lost their bank or fell in a sweep
     - 0x0000_0000
   * - 0x17
     - ``PARITY_ERRORS``
     - RW
     - Lookups of a word with bad parity while ``parity_check`` is 1
     - 0x0000_0000

Counters wrap at 32 bits and count up to four events a cycle. An event is
counted in the cycle in which it is decided, and a later squash does not take
it back (a hit counts in the read cycle t+2 even if its load is removed in that
cycle). Events pass one register before they reach the counters. A write to a
counter sets it to 0 whatever the data, and the events that reach the counter
in the same cycle are lost.

Handshake
~~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` rises. The block
performs the access in the ``clk`` domain and raises ``reg_ack``, with
``reg_rdata`` valid for a read. The master then lowers ``reg_req``, the block
lowers ``reg_ack``, and the master may raise the next request. Outside the
reset cases below, every request gets exactly one ``reg_ack``, and
``reg_rdata`` belongs to that request while ``reg_ack`` is high. Writes return
0 on ``reg_rdata``.

The port samples ``reg_req`` and its address and data together at a
``reg_clk`` edge. It accepts the sampled request at the next edge if it is
idle and the synchronised acknowledge of the core is 0, and its address and
data are then held for the core. The request and the acknowledge each cross a
two-flop synchroniser. ``reg_ack`` rises within five ``reg_clk`` cycles of
acceptance for every register but ``TABLE_DATA``, and falls within five
``reg_clk`` cycles after ``reg_req`` is sampled low. The core serves every
request within 300 ``clk`` cycles. The longest case, 259 cycles, is a
``TABLE_DATA`` read that waits for the sweep after a core reset. The
testbench waits for ``reg_ack`` rather than count cycles.

The handshake assumes a ``reg_clk`` period between about 3 and 15 ``clk``
periods in functional operation (10 ns against 1.25 ns is 8). The pause after
a core reset and the handling of a withdrawn request are sized for this range.
Register traffic in shift mode, where both clocks run at 10 ns, is not
supported.

``reg_clk`` may stop between and within transfers, and a transfer completes
when it runs again. It must run from the assertion of ``rst_n`` until E+64
(Core reset alone).

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchroniser. Outputs reach their reset values by the second
rising edge of their clock after the reset asserts. At the first they may still
carry a live value. ``test_mode`` at 1 takes the internal resets straight from
the ports for scan.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is asserted the queues are empty, the free counts are zero,
and ``flush_valid``, every grant valid and every payload are 0. Inputs on
``disp_*``, ``wake_*``, ``ld_*``, ``st_*`` and ``ret_*`` are ignored, and no
register request is served. ``CTRL``, ``TABLE_INDEX`` and the counters return
to their reset values. The table is cleared by the sweep that follows every
core reset.

Let E be the first rising edge of ``clk`` at which ``rst_n`` is high, and
let cycle E+n be the cycle that starts at edge E+n. Cycle E+1 is the first
cycle after the internal reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - State
   * - up to E
     - In reset. Free counts read 0.
   * - E+1
     - Out of reset. Inputs of this cycle are captured normally, and the free
       counts still read 0. The sweep starts in E+1.
   * - E+2
     - ``disp_iq_free`` reads 32 and ``disp_lq_free`` reads ``LQ_DEPTH``.
       Under the dispatch rule the first ops may be sent in E+3. The first
       load takes load-queue entry 0.
   * - E+1 to E+63
     - The core serves no register request. A request waiting at the port is
       served from E+64 on.
   * - E+256 on
     - Loads on the port are looked up normally. Earlier ones count as lost
       to the sweep, and training requests before the end of the sweep are
       dropped.

The pause of 63 cycles keeps ``read_data`` steady while the port may still be
capturing an acknowledge that the reset cut short, and lets a request that the
port has already completed leave the core's synchroniser before the core can
serve again, so no request is served twice.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

While ``reg_rst_n`` is asserted ``reg_ack`` and ``reg_rdata`` are 0, requests
are ignored and the core runs on with its registers unchanged. Let R be the
first rising edge of ``reg_clk`` at which ``reg_rst_n`` is high. ``reg_req`` is
sampled from edge R+2 on, and a sampled request is accepted at the next edge
once the synchronised acknowledge of the core is 0.

A request that the reset withdraws while the core is serving it is finished
by the core without an acknowledge, so the next request cannot take the old
acknowledge and waits until the core is idle. A request that the master holds
high through the reset is taken after it as a new request, and performed and
acknowledged a second time.

Register port cases
~~~~~~~~~~~~~~~~~~~

The phase is that of the transfer when the reset asserts. Address and data of
a request are those that the master presented, whatever the reset. A write
performed twice leaves the registers as one write does, apart from ``SWEEP``,
where it may start a second sweep.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Phase
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - Idle
     - No effect at the port.
     - ``reg_ack`` and ``reg_rdata`` 0, and the core is not affected.
   * - Request accepted by the port, not yet seen by the core
     - Served after the reset and the pause, on the reset register values.
     - ``reg_ack`` and ``reg_rdata`` stay 0. The request may still be
       performed once, with the master's address and data.
   * - Core serving the request
     - Abandoned, and served again after the reset and the pause. A
       ``TABLE_DATA`` read returns the table after the reset.
     - The core finishes the access without an acknowledge, and the next
       request waits for it.
   * - Core acknowledge raised, ``reg_ack`` still 0
     - Either the port catches the short acknowledge and completes with the
       data read before the reset, with no repeat, or it misses it and the
       request is served again after the reset, with data read after it.
     - Performed once, with no acknowledge.
   * - ``reg_ack`` high
     - The transfer completes with the data read before the reset.
       ``reg_ack`` falls once ``reg_req`` and the synchronised acknowledge
       have fallen.
     - ``reg_ack`` and ``reg_rdata`` clear at the next ``reg_clk`` edge. The
       access was performed.
   * - ``reg_req`` lowered, ``reg_ack`` still high
     - Completes normally.
     - ``reg_ack`` falls early.
   * - Access in the first cycle after the reset ends
     - Served after the pause.
     - Accepted once ``reg_req`` has been sampled and the synchronised
       acknowledge is 0.
   * - Master holds ``reg_req`` through the reset
     - As for the phase that the request is in.
     - Performed a second time and acknowledged.

With both resets asserted, every register returns to its reset value and
``reg_ack`` is 0. The first request after both resets is served after the
pause. After a core reset, ``CTRL`` reads 0x7, the counters read 0 and
``SWEEP`` reads 1 until the sweep is done. A ``TABLE_DATA`` read waits for the
sweep and then returns 0.
