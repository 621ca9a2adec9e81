# Wire RC fitted to R09's extraction at SS by flow/rc_correlation.tcl and rounded, sourced after setRC.tcl

# In a session with both corners the fit applies at SS only. The fast corner's hold keeps the
# platform values, which read the long nets' wire delay low, the safe side for hold.
set rc_corner {}
if {[info exists corners] && $corners eq {slow fast}} {
  set rc_corner {-corner slow}
}

# Global-route estimate, per layer (kohm/um, fF/um)
# M2: routed M2 is 0.71 of the global-route M2, as short nets end inside a gcell, so C falls
set_layer_rc {*}$rc_corner -layer M2 -resistance 0.0471 -capacitance 0.159
# M3: extraction reads 0.168 fF per routed um, and the Elmore fit raises R for the 1.7x vias
set_layer_rc {*}$rc_corner -layer M3 -resistance 0.0411 -capacitance 0.165
# M4: extraction reads 0.215 fF per routed um (66% coupling), and M4 nets' Elmore delays were 1.20x
set_layer_rc {*}$rc_corner -layer M4 -resistance 0.0250 -capacitance 0.216
# M5: extraction reads 0.167 fF per routed um, and the Elmore fit lands on the platform R
set_layer_rc {*}$rc_corner -layer M5 -resistance 0.0193 -capacitance 0.165
# M6: extraction reads 0.217 fF per routed um, and M6 nets' Elmore delays were 1.25x
set_layer_rc {*}$rc_corner -layer M6 -resistance 0.0143 -capacitance 0.216
# M7 and the vias keep the platform values: R09 routes too little M7 to fit, and the
# extraction uses the same resistance per cut

# Placement estimate, signal nets. The net fit gives 0.209 fF/um, but its Steiner trees keep the
# Elmore delays low, so the drivers see more of the load and the slack read 22 ps pessimistic
# near failing endpoints. 0.197 reads neutral there.
set_wire_rc {*}$rc_corner -signal -resistance 0.0306 -capacitance 0.197
