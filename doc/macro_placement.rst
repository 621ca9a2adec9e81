Lopper-LSU macro placement and bank mapping
===========================================

The predictor has four copies of its table, one for each dispatch slot, and
each copy holds 1,024 entries of 32 bits on four ``fakeram7_256x32`` banks. A
load in slot k reads copy k. Its PC picks the bank and the row, so consecutive
instructions fall in different banks, and a training write goes to the same
bank and row of all four copies.

=======  =====  =====================================
PC bits  Use    Note
=======  =====  =====================================
[3:2]    bank   One of the copy's four macros
[11:4]   row    Address within the macro (256 rows)
[19:12]  tag    Stored in the entry and compared
=======  =====  =====================================

Macro row
---------

The 16 macros stand in one row against the north core edge, copy 0 to the
west. The floorplan script finds them by their master, reads copy and bank
from each instance name, and stops if it finds any other number. The table
below was read by query from the final database of run R16. The location is
the lower-left corner of the placed macro, as in the DEF, and every macro
spans y = 104.88 to 146.88 um, which is the top of the core.

=================================================  ===============  ====  ====  ================  ======
Instance                                           Master           Copy  Bank  Location (um)     Orient
=================================================  ===============  ====  ====  ================  ======
``predictor.g_copy[0].copy.g_bank[0].bank.macro``  fakeram7_256x32  0     0     1.104, 104.880    MY
``predictor.g_copy[0].copy.g_bank[1].bank.macro``  fakeram7_256x32  0     1     14.880, 104.880   R0
``predictor.g_copy[0].copy.g_bank[2].bank.macro``  fakeram7_256x32  0     2     23.760, 104.880   MY
``predictor.g_copy[0].copy.g_bank[3].bank.macro``  fakeram7_256x32  0     3     37.536, 104.880   R0
``predictor.g_copy[1].copy.g_bank[0].bank.macro``  fakeram7_256x32  1     0     46.416, 104.880   MY
``predictor.g_copy[1].copy.g_bank[1].bank.macro``  fakeram7_256x32  1     1     60.192, 104.880   R0
``predictor.g_copy[1].copy.g_bank[2].bank.macro``  fakeram7_256x32  1     2     69.072, 104.880   MY
``predictor.g_copy[1].copy.g_bank[3].bank.macro``  fakeram7_256x32  1     3     82.848, 104.880   R0
``predictor.g_copy[2].copy.g_bank[0].bank.macro``  fakeram7_256x32  2     0     129.312, 104.880  MY
``predictor.g_copy[2].copy.g_bank[1].bank.macro``  fakeram7_256x32  2     1     143.088, 104.880  R0
``predictor.g_copy[2].copy.g_bank[2].bank.macro``  fakeram7_256x32  2     2     151.968, 104.880  MY
``predictor.g_copy[2].copy.g_bank[3].bank.macro``  fakeram7_256x32  2     3     165.744, 104.880  R0
``predictor.g_copy[3].copy.g_bank[0].bank.macro``  fakeram7_256x32  3     0     174.528, 104.880  MY
``predictor.g_copy[3].copy.g_bank[1].bank.macro``  fakeram7_256x32  3     1     188.304, 104.880  R0
``predictor.g_copy[3].copy.g_bank[2].bank.macro``  fakeram7_256x32  3     2     197.184, 104.880  MY
``predictor.g_copy[3].copy.g_bank[3].bank.macro``  fakeram7_256x32  3     3     210.960, 104.880  R0
=================================================  ===============  ====  ====  ================  ======

Copies 0 and 1 stand from the west core edge, and copies 2 and 3 reach the
east one. A copy spans 44.79 um. Copies 0 and 1 stand 0.52 um apart, copies 2 and 3
0.42 um, and copy 3 ends 0.08 um short of the east core edge. The central gap
between copies 1 and 2 is 38.10 um wide in run R16. The floorplan script stops
if it would be under 10 um.

Channels and pin escapes
------------------------

The macro has all 75 signal pins on its west side on M4, at a pitch of 0.528
um. Seen from the bottom of the macro, the read data ``rd_out`` takes the
lowest 16.4 um, the write data ``wd_in`` the middle, and the address,
``we_in``, ``ce_in`` and ``clk`` the top 7 um. Banks 0 and 2 are therefore
mirrored about the vertical axis (MY), so that each pair of a copy faces one
channel with its 150 pins. The channels are 5.42 um wide, which gives about
110 M5 and 150 M3 tracks.

The channels hold routes only. Each carries a placement blockage from 2 um
below the macros to the core edge, because its short rows would get no tap
cells, and the standard-cell rows stop 2 um short of every macro. The pins
leave on M4 and turn south in the channel. In the routed database of run R16
the eight channels hold 18.0 mm of wire, of which 13.8 mm belongs to macro
nets, mostly on M3 (5.9 mm), M5 (3.1 mm) and M6 (2.6 mm). The read data leaves
at the south end of the channel, nearest the logic that uses it.

Why the north edge
------------------

The dispatch pins are on the north edge, and each slot's PC reaches its
copy's bank address in the cycle after capture. Slot k's pins sit above copy k,
so the PC enters the block where its copy stands. In run R16 the 47 pins of
each slot lie within 4.4 um of each other, from x = 40.4, 85.7, 130.3 and
175.6 um. The macros block only M1 to M4, so the dispatch, retire and flush
wires cross the row on M5 to M7 or pass through the central gap. A row along
the edge also leaves the rest of the core as one area for the issue queue and
the load queue, whose broadcasts need M5 to M7.

Note that the placement gives the capture flops no region. In run R16 the
placer put the PC capture flops of slots 0 and 1, 17 of slot 2's 18 and 10 of
slot 3's in or just south of the central gap (x = 96 to 126 um), since they
also feed the issue queue and the load queue. The others, slot 3's eight tag
bits (PC[19:12]) and slot 2's PC[19], sit south of their own copy. Slot 0's
PC therefore runs more than 50 um east before it is captured.

Read cycle
----------

A lookup enables only the bank that PC[3:2] names, and the bank number is
registered beside the read, so the 4:1 mux select is stable when the data
arrives. Each copy's four banks converge on one mux, one tag compare and one
parity tree in the cycle after the read, the cycle that the single 256x128
macro used to have.

==============================================================  ==========
Item                                                            ps
==============================================================  ==========
Clock period                                                    1,250
Setup uncertainty                                               -40
Clock to output, 218 typical with the 10% derate                -240
Capture flop setup and OCV on the clock paths                   about -65
Left for bank wire, 4:1 mux, tag compare and parity tree        about 900
==============================================================  ==========

The macro has a typical view only, so every figure in this section is an
estimate. The table below comes from a timing run with OpenROAD on the final
database of run R16 and its extracted wires, at SS with the functional
constraints. It gives each copy's worst path from its macros to two groups of
registers, counted from the macro output. The first group is the slot's
target-valid and distance registers. The second is the registered hit and
parity-error counts, which add the four copies' results in the same cycle and
so are the tightest read paths of copies 1 to 3.

====  ================  ======================  ==========  =====================  ==========
Copy  Macro clock (ps)  Output to targets (ps)  Slack (ps)  Output to counts (ps)  Slack (ps)
====  ================  ======================  ==========  =====================  ==========
0     384 to 435        657                     +135.2      786                    +52.4
1     369 to 375        663                     +188.8      787                    +99.8
2     374 to 379        509                     +365.6      626                    +279.7
3     371 to 385        502                     +368.9      678                    +208.7
====  ================  ======================  ==========  =====================  ==========

Copy 0's tightest path from its macros in run R16 is not a count path. It
ends at the registered write enables of the training write in all four copies
(+37.8 ps at copy 2's bank 3), because the training engine reads its entry
from copy 0 before it writes all four copies. The placement gives these cells
no region. On the worst paths of run R16 the first mux stages of copies 0, 1
and 3 sit just south of their copy and those of copy 2 in the gap beside it.
The parity trees then run to the count registers south of the east end of the
gap and of copy 2's banks 0 and 1 (x = 127 to 149 um). Copy 1's path runs
about 74 um west to a cell at x = 18 um and about 53 um back east.

Each macro has a ``BUFx16f`` clock buffer of its own at the south end of its
channel, as from run R10 on, fed from the register tree at the point that
brings its clock pin to the registers' mean (Lopper-LSU specification and
plan, Clock tree). In the clock report of run R16 the 16 macro clock pins
arrive between 368.6 and 434.6 ps, with a mean of 384.2 ps, so they lie from
-14.5 to +51.5 ps about the mean of all 7,344 ``clk`` registers (383.1 ps).
The timing run above puts banks 0 and 1 of copy 0 at 434.6 and 430.6 ps and
the other 14 macros at 385.3 ps or earlier. Copy 0's count path therefore has
+52.4 ps, where copy 1's, which ends at the same register after the same delay
from the macro output, has +99.8 ps.
