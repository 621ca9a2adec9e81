# Power strap geometry, shared by the floorplan (M7 reservation) and the grid
# The offset is the first (VSS) strap's centre line from the core edge. The M2 to M5 stacks under
# the straps have M3 pads 90 nm wide, which are clean only when centred on an M3 track (pitch 36
# nm, 9 nm from the die edge). At 0.300 and 0.072 the VSS pads stood 3 nm and the VDD pads 15 nm
# off their tracks, and the router left 640 M3 spacing markers against them (run R09). An offset
# of 0.297 from the 1.080 um margin and a pair pitch of 0.216 um put both on tracks.
set m5_strap_width 0.120
set m5_strap_spacing 0.096
set m5_strap_pitch 5.400
set m5_strap_offset 0.297
set m8_strap_width 1.600
set m8_strap_spacing 0.800
# At a 10.8 um pitch the macros crossed by one M5 pair of each net dropped 12.9 mV, against 7.1
# for those crossed by two (run R09). Halving the pitch doubles the M5 to M8 stacks along every
# strap; the flow's own analysis of R09's placement then gave 6.9 mV at the macros.
set m8_strap_pitch 5.400
set m8_strap_offset 2.000
set m9_strap_width 1.600
set m9_strap_spacing 0.800
set m9_strap_pitch 10.800
set m9_strap_offset 2.000
