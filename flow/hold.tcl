# Hold repair at FF and SS on the repaired tree
set corners {slow fast}
source flow/read_kit.tcl
read_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Hold buffers may use the delay cells, which the platform's *xp* pattern would bar
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] [get_lib_cells DFFHQx4*]]
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]

estimate_parasitics -placement
foreach corner {slow fast} {
  puts "before repair, corner $corner"
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}

# Legalisation keeps a free site each side of every cell, as in placement
set_placement_padding -global -left 1 -right 1

# The global-route stage repairs hold again at 5 ps on the routed estimates, and it is that pass
# that covers the step to extracted wires (R09: +1.2 ps there, -1.9 ps extracted). A 15 ps
# margin here took 2,689 buffers in R10, 1,406 of them in front of load-queue registers, and
# 5 ps took 1,140 on the same clock tree.
repair_timing -hold -hold_margin 5 -repair_tns 100
detailed_placement -max_displacement {100 80}
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
  puts "after repair, corner $corner"
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $::env(OUT)/reports/hold_endpoints.rpt
report_design_area
write_db $::env(OUT)/hold.odb
