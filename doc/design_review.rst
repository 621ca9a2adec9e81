Design review
=============

The plan was reviewed before any design work, and each finding below was shown
with a failing case. The numbers are those of the review ("Design review of the
Lopper-LSU plan", sections D1 to D8). The testbench runs are selected by
plusarg, and the Murphi models run with ``make model``, outside CI.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 31 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - With 4 entries free and nothing issuing, the count still shows 4 for
       two cycles after dispatch sends 4 ops, so 12 ops go to 4 entries.
     - serious
     - The count of cycle c is net of ops sent up to c-2 and entries freed up
       to c-1. Dispatch subtracts its own sends of the last two cycles, and an
       op with no free entry is a protocol error that the testbench asserts
       on.
     - ``+test=workload`` (free-count dispatch model, overflow assertion),
       ``+test=queues`` (full queues), ``model/pipeline.m``
   * - D2
     - A load waits for tag 0x2A and is on the dispatch port in cycle 10 with
       wake 0x2A. The wake is compared before the entry exists, so the load
       never issues.
     - serious
     - Entries being written take the wakes of port cycles t-1 and t, and
       ``disp_src_ready`` need only include wakes up to t-2.
     - ``+test=queues`` (wakes in t-2, t-1, t and t+1, both sources),
       ``model/pipeline.m``
   * - D3
     - A store searched in cycle 60 flushes load 200 in 62. Groups dispatched
       in 61 to 63 are written after the removal and later issue under reused
       ages.
     - serious
     - The block's flush removes nothing. The ROB answers it with
       ``ret_flush`` at that age or older, which removes queue entries, the
       capture stage, the port group and predictions in flight. No flush is
       raised for a younger load until the answer.
     - ``+test=squash`` (dispatch through a flush, a squash in the cycle of a
       flush, predictions in flight), ``+test=workload`` (flush answering),
       ``model/ordering.m`` and ``model/pipeline.m``
   * - D4
     - A load retires one cycle after an overlapping store's search and its
       flush comes too late. Or ``ret_ptr`` passes load 101 while store 110
       searches, and 101 looks youngest and trains a distance of 503.
     - serious
     - ``ret_ptr`` may pass a load no earlier than s+4 for every older store on
       ``st_*`` in s. Loads passed by the captured ``ret_ptr`` take no part in
       a search from that cycle on.
     - ``+test=workload`` (earliest legal retirement), ``+test=violations``
       (retirement during a search), ``model/ordering.m``
   * - D5
     - A core reset during an acknowledged read clears the read data, so the
       master sees data 0. A register reset clears the address and data of a
       write waiting on a core in reset, which then writes 0 to address 0.
     - serious
     - Each side's handshake state has only its own reset. Address and data
       holds load from the sampled request when it is accepted and have no
       reset, read data is captured on the ``reg_clk`` side, and the core
       pauses after its reset. The outcome of each case is given in the
       interface specification.
     - ``+test=regport`` (each reset alone at each handshake phase of a read
       and a write, in mid-traffic, an access right after each reset)
   * - D6
     - Training reads bank 2 row 7 in cycle 201 and writes in 202. A sweep
       started in 201 also writes bank 2 in 202, so an entry survives the
       clear or training is lost uncounted.
     - moderate
     - A sweep asked for while training is in the engine starts once the
       engine is idle. Training during a sweep is dropped and counted.
     - ``+test=parity`` (sweep around a violation, then readback against the
       model, training drops), ``model/pipeline.m``
   * - D7
     - The core's grid above the block drops 1.3% to 2.7% on this kit, and
       the block's drop adds to it.
     - moderate
     - No change. The specification gives 2% per rail to this block, which is
       fed at its M9 pins. The drop of the core's own grid is the core's
       share, as the integration notes state (Lopper-LSU integration notes).
     - signoff ir check at SS with 1.2 mW per macro, not run yet
   * - D8
     - A new entry whose FIFO bit names ``dist0`` loses its first distance to
       the second. Two stores of one cycle hitting one load need a rule for
       the distance.
     - minor
     - A new entry's FIFO bit names ``dist1``. The younger store's distance
       trains.
     - ``+test=predict`` (entry for entry against the reference model),
       ``+test=violations`` (two stores, one load)

The review found the rest of the plan sound, including the five-cycle
prediction pipeline, the entry layout and index split, the port widths and
budgets, the SRAM read cycle, the issue loop, the area and outline estimate,
the macro row, the M7 reservation and the scan split by clock domain.

Second review
-------------

A second review of the plan against the requirements worked three more cases
through it. Each held for the plan as it stood, and each is now covered.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 31 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A store in s hits load 100 and the ROB squashes at 41 in s+2, so our
       flush for 100 still comes out in s+3 while the refetched ops 41 to 48
       are on the port. If the ROB answers it again in s+4, that squash
       dropped the whole port group of s+4, and ops older than 100 were lost.
     - serious
     - A squash drops only the port ops at or younger than its age (fixed in
       the dispatch capture and the load queue's tail). A ``ret_flush`` on
       the port in the cycle before a ``flush_valid`` or later answers it,
       and a second answer is harmless. Stated in the plan, the interface
       specification and the reference model.
     - ``+test=squash`` (squash crossing our own flush, answered once and
       twice), ``tests/test_reference.py``, ``model/pipeline.m``
   * - S2
     - A squashed load still in the pipe returns its address after the
       refetched load has taken its load-queue entry, and overwrites it.
     - serious
     - No change in the block, which cannot tell these ops apart. The pipes
       drop every op that a squash in cycle f removes, and carry none on
       ``ld_*`` or ``st_*`` after f. Grants in f+1 can still name one and
       the pipes drop them, and the block grants none from f+2 on. Stated in
       the plan and the interface specification.
     - ``+test=squash`` (pipe rule assertion, no grant of a removed op from
       f+2, a squashed load on ``ld_*`` in the squash cycle itself)
   * - S3
     - A core reset clears the acknowledge of a served register write before
       ``reg_clk`` samples it. After the reset the core no longer knows that
       the request was served.
     - moderate
     - No change. The port still holds its request, and the core performs it
       again after the pause, so the write lands over the reset values. A
       request whose acknowledge the port did see is not repeated, and read
       data does not change during the pause, so no mixed word is captured.
       Stated in the plan and the interface specification.
     - ``+test=regport`` (write cut by a core reset, short core resets
       around a read acknowledge)

Power grid and clock structure of run R10
-----------------------------------------

The grid and clock changes made for run R10 got the same review. The cases
were worked on run R09's databases (placement, clock tree and grid) with the
R10 scripts' rules applied in a scratch session, and on R10's own floorplan
and grid. Timing figures come from placement estimates and the typical-only
SRAM view, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 31 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - None found. With R09's placement, the R10 grid drops 10.5 mV on VDD
       and 9.9 mV on VSS in the flow's estimate at 1.2 mW a macro. Sign-off
       as configured takes 3.48 mW a macro (55.7 of 71.8 mW in R09's power
       check), and at that figure the same estimate gives 11.5 and 11.9 mV
       (1.82% and 1.89% against 2%), at bank 3 of copies 1 and 2. On R09's
       grid the estimate at 3.48 mW read 21.3 mV on VDD where sign-off read
       12.9 mV, and the new grid cuts the macro drop to 0.55 of R09's at
       either macro power.
     - none
     - No change, because the grid holds at both macro powers. We recommend
       that the estimate take sign-off's macro power, and that the difference
       between sign-off's 3.48 mW and the specification's 1.2 mW a macro be
       written down, so that the two figures can be compared.
     - Run R10: ``make ir-estimate`` and the sign-off ir check on both rails
   * - G2
     - In R10's grid all 16,476 M3 pads of the M2 to M5 stacks are centred on
       M3 tracks, and the nearest M7 pad of an M5 to M8 stack is 87 nm from a
       reserved track (the rule is 40 nm). 1,149 of 3,445 M7 tracks are
       reserved. Beside each strap pair, though, 8 to 10 tracks pass
       unreserved, and at track 1,545 the tracks so far are 2.33 short of a
       third, where the floorplan script's comment says every prefix keeps
       a third. The doubled M8 straps also double the stacks' 288 nm M6 pads,
       so the M6 tracks cut every 5.4 um rise from 196 to 384 of 2,312 (8.5%
       to 16.6%). R09's global route used 44.3% of M6.
     - minor
     - No change to the grid. The comment should say that the reservation
       reaches a third over the block and catches up after each strap pair.
     - Run R10: ``make check-floorplan``, M6 usage and overflow at global
       route
   * - C1
     - The BUFx8 stage is allowed 25 ps but takes far more. With the tap rule
       applied to R09's clock tree at SS, the taps arrive at 447 to 474 ps
       against a target of 451 ps, and the macro clock pins at 564 to 591 ps,
       29 to 55 ps after the register mean of 536 ps instead of 60 ps before
       it. The buffer takes 35 to 45 ps and its wire 67 to 74 ps, because the
       macro's clk pin is at its top edge (41.4 um up) while the buffer stands
       at the channel's south end, with two 25 fF pins to drive. At FF the
       macros are 42 to 61 ps after the mean of 305 ps, and 622 macro input
       pins miss hold before repair, worst -94.4 ps
       (copy 1 bank 3, ``wd_in[26]``). At SS the read path to
       ``parity_count[1]`` keeps +18.7 ps only because its capture flop is
       early.
     - serious
     - Fixed for R10 (commit 2fa6651). Each macro's clock pin is measured
       with its buffer in place and the tap is picked again with the error
       taken out. The target is now the register mean itself, because R09's
       address paths into the macros (58 ps) had no skew to give either.
     - Run R10: tap per pair in the clock tree log, clock report (macros
       against the register mean), hold buffer count, sign-off hold at FF and
       setup at SS
   * - C2
     - In the same case the macro clk pins see 161 to 163 ps of slew at TT
       (177 ps at SS) against the 60 ps clock pin limit, since one BUFx8
       drives two 25 fF pins over about 47 um. R09's sign-off slew item
       counted 7,372 pins, the tree's 7,388 clock pins less the 16 macros, so
       sign-off may not show it. The electrical limit of 320 ps is met.
     - moderate
     - In part, for R10 (commit 2fa6651): one ``BUFx16f`` per macro at its
       channel's mouth. The channel has no rows, so no driver can stand
       beside the pin. R10's figure decides whether the wire needs a wider
       rule.
     - Run R10: clock report (macro clk slew at TT), sign-off clocks and
       electrical at TT
   * - C3
     - The rule takes the nearest arrival however far it is from the target,
       and reports no error. At copy 0 pair 0 (mouth at x = 12.2 um) only 18
       tree nets lie within 60 um in R09's tree. Without R09's own macro leaf,
       which R10 will not have, the nearest is at 496.7 ps, 45 ps after the
       target of 451.2 ps, on top of the error of C1. Four pairs (copies 2
       and 3) also share one tap net, ``delaynet_13_clk``, with buffer inputs
       spread over 68 um.
     - moderate
     - In part, for R10 (commit 2fa6651): the clock tree log prints every
       macro's arrival and its error against the register mean after the
       second pick. The stage does not stop on a large error, and the clock
       report judges it.
     - Run R10: tap per pair in the clock tree log, clock report
   * - C4
     - None found. The walk from a buffer stops at any cell that is not a
       buffer, so nets below the 109 clock gates are never taken, and
       ``reg_clk`` nets fail the port name test. In R09's tree every pair had
       18 to 181 candidates within 60 um, so the script did not stop. The
       input buffers are inserted before the SDC is read again, so port
       budgets count from a mean that includes them, in shift as in func.
       ``reg_clk`` enters at y = 73.4 um, below the macro row, so its buffer
       is placed beside the pin.
     - none
     - No change.
     - Run R10: sign-off port skew in both modes at every corner

Copy disable (release 1.1)
--------------------------

The change of release 1.1 (``CTRL[7:4]``, one disable bit for each predictor copy) got the
same review, from the requirements and the plan and interface text of the change alone.
The review worked writes with loads in each cycle from t+1 to t+4, lost lookups, resets
and the counter definitions through the text, and found no wrong prediction, hang or
double count. It found ten places where the text was unclear or incomplete.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 31 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A write of 0x17 is performed, and a core reset asserts before ``reg_clk``
       samples the acknowledge. The port catches the short acknowledge, so the write is
       not repeated, but ``CTRL`` is 0x07 again, while the text said that every load
       after ``reg_ack`` uses the new value.
     - moderate
     - The interface names the case and says that software writes ``CTRL`` again after
       a core reset.
     - ``+test=disable`` (core reset with the bits set: they read 0 after the pause),
       ``+test=regport`` (a write whose acknowledge a core reset cuts off, without the
       bits)
   * - E2
     - A squash and a slot-1 load are on the port in the same cycle. The plan counted
       ``LOOKUPS`` "from the lookup", so the dropped load might be counted.
     - moderate
     - The interface says that such a load is not counted and gets no prediction, as in
       release 1.0.
     - No counter check at the top. Listed in the specification (Known weaknesses).
   * - E3
     - A write takes ``CTRL`` from 0x07 to 0x13 while a slot-0 load is in flight.
       ``parity_check`` is read in t+2 and the copy bit in t+1, so the load can see the
       old copy bit and the new parity check.
     - moderate
     - No RTL change, since release 1.0 reads ``predict_en`` and ``parity_check`` in the
       same two cycles. The interface now states which cycle reads which field.
     - Not tested: in traffic the bench changes only the disable bits. Listed in the
       specification (Known weaknesses).
   * - E4
     - Bits not listed read 0, but nothing said they must be written 0, so software of
       release 1.0 that wrote 1s in bits 7:4 now disables copies.
     - moderate
     - Bits not listed are reserved and written 0. The release note of 1.1 names the
       new bits.
     - ``+test=disable`` (read-back of values with bits above 7 set)
   * - E5
     - No run set bits 7:4, and ``CTRL`` changed only while the core was quiet.
     - moderate
     - New run ``+test=disable``.
     - ``+test=disable``
   * - E6
     - "The bits reset to 0" was false for a register-port reset alone, and for a write
       that a core reset cuts off and the core serves again after the pause.
     - low
     - The interface names the reset that clears the bits and the repeated write.
     - ``+test=disable`` (each reset alone with the bits set, a write in the first cycle
       after each)
   * - E7
     - A write enables copy 0 in the cycle of a lookup that hits. The rows of ``HITS``,
       ``PARITY_ERRORS``, ``LOOKUPS`` and ``LOOKUPS_LOST`` did not say in which cycle a
       copy counts as disabled, nor that lookups of a disabled copy count.
     - low
     - The rows judge the copy in the lookup cycle, and ``LOOKUPS`` names disabled
       lookups.
     - ``+test=disable`` (all four disabled: ``LOOKUPS`` rises by the lookups, the other
       three counters stay)
   * - E8
     - The window in which the order is free had no start in port terms, so a bench
       could not tell which loads must use the old value.
     - low
     - Loads on the port before ``reg_req`` rises use the old value, those after
       ``reg_ack`` rises the new one.
     - ``+test=disable`` (each load held to the value at its lookup outside that window)
   * - E9
     - "Read cycle" named t+1 in one place and t+2 in another.
     - low
     - t+1 is the lookup cycle and t+2 the read cycle throughout.
     - Wording only.
   * - E10
     - With copy 0 disabled, training still reads copy 0 and writes the word built from
       it into copies 1 to 3.
     - low
     - Intended: the bits act on lookups only, and the four copies stay equal. The
       interface says so.
     - ``+test=disable`` (training and table read-back with copies disabled)
