# Global routing and repair on the global routes, at SS and FF
set corners {slow fast}
source flow/read_kit.tcl
read_db $::env(OUT)/hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] [get_lib_cells DFFHQx4*]]
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]

# Signals on M2 to M7 with pins on M1, clocks on M4 to M7. The floorplan's obstructions keep
# one M7 track in three free for the core.
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 and M3 also carry the pin access of every cell, which the global router does not see.
# With 0.5 on M2, detailed routing left most of its markers there (run R07). At 0.58 and
# 0.65 the router was still removing overflow after 9 and 14 extra iterations (run R08), so
# 0.55 is a compromise.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# The slowest nets at the first global route were high-fanout controls (the squash valid)
# spread over the issue queue on M2 and M3, so the worst tenth of the nets get first pick of
# the upper layers. The last few overflowing cells cost the router minutes an iteration, so
# after 30 iterations what is left goes to the detailed router and stands in the report.
global_route -congestion_iterations 30 -allow_congestion -critical_nets_percentage 10 \
  -congestion_report_file $::env(OUT)/reports/congestion.rpt -verbose
write_db $::env(OUT)/global_route.odb

# Legalisation keeps a free site each side of every cell, as in placement
set_placement_padding -global -left 1 -right 1

# Setup on global-route parasitics, then legalise the few moved cells
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
# Margins for what the global routes read light. Run R11 met slew and capacitance here, and
# after routing the sign-off found 123 pins up to 15.5% over the 0.32 ns slew limit at SS, so
# slew and capacitance are repaired 20% inside their limits. Setup read -6.9 ps here and
# -14.1 ps on R11's extracted wires, so the setup repair aims 10 ps above zero. R11 had 60
# failing endpoints here (1,086 in an earlier run, when a repair of all of them outlasted the
# stage), so every endpoint in the margin is repaired, not the worst path only.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -setup_margin 10 -repair_tns 100

# Hold again on the global routes. The macro clock of copy 0 read about 30 ps later here than
# on the placement estimates of the hold stage (run R09), which its 15 ps margin did not cover.
# On R11 the 5 ps margin here left 8 scan inputs of the issue queue at -5.2 ps at FF after
# routing (+5.0 ps here), so the margin is 15 ps.
repair_timing -hold -hold_margin 15 -repair_tns 100
detailed_placement -max_displacement {100 80}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(OUT)/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::env(OUT)/reports/grt_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $::env(OUT)/reports/grt_hold_endpoints.rpt
foreach corner {slow fast} {
  puts "global routes, corner $corner"
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}

# ASAP7 has no antenna rules, so this finds nothing unless the technology changes
check_antennas -report_file $::env(OUT)/reports/antenna_grt.rpt
write_db $::env(OUT)/global_route_repaired.odb
