# Global placement: scan swap, port buffers, global placement, chains, legalisation and the
# checks that CI runs on every landing
source flow/read_kit.tcl
read_db $::env(OUT)/pdn.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Scan flops before placement, so that their area is spread
source flow/scan_replace.tcl

# Port buffers, so that every port sees one BUFx2 of its own
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] [get_lib_cells DFFHQx4*]]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# A target density of 0.62 packed the issue queue so tightly that detailed routing did not
# converge on M2 (run R07), so the cells spread further
global_placement -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# Chains by location
source flow/scan_stitch.tcl

# One free site each side of every cell in legalisation, as in global placement, to give the
# pins on M1 room for their M2 access. The largest class of the router's markers was M2
# end-of-line keep-out among cell pins (run R09).
set_placement_padding -global -left 1 -right 1
# Port buffers of the north pins start above the macro row, 42 um from the nearest row
detailed_placement -max_displacement {100 80}
check_placement -verbose
global_connect
check_power_grid -net VDD -error_file $::env(OUT)/reports/place_grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(OUT)/reports/place_grid_vss.rpt

# No endpoint may go untimed
sta::with_output_to_variable setup_problems {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_problems] ne ""} {
  puts $setup_problems
  error "global_place: timing setup is incomplete"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $::env(OUT)/global_place.odb
write_verilog $::env(OUT)/global_place.v
