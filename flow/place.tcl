# Placement: design and timing repair on the chained global placement, then legalisation
source flow/read_kit.tcl
read_db $::env(OUT)/global_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] [get_lib_cells DFFHQx4*]]

# Scan enable and test mode reach every scan flop and reset mux. Both are constants under case
# analysis in each mode's SDC, so repair would leave them as one net; we free them here to get
# their buffer trees.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

estimate_parasitics -placement
repair_design

# Back to the functional mode's constants, so that timing repair leaves scan paths alone
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_pin_swap -repair_tns 100
# Legalisation keeps a free site each side of every cell, as in placement
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {100 80}
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD -error_file $::env(OUT)/reports/place_grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(OUT)/reports/place_grid_vss.rpt

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::env(OUT)/reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(OUT)/reports/place_paths.rpt
report_design_area
write_db $::env(OUT)/placed.odb
write_verilog $::env(OUT)/placed.v
write_def $::env(OUT)/placed.def
