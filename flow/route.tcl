# Detailed routing on the repaired global routes, to convergence
source flow/read_kit.tcl
read_db $::env(OUT)/global_route_repaired.odb
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# DRT_PASSES, when set, bounds the router at that iteration for trials. What is left then
# stands in the marker report and fails the routing check.
set bound {}
if {[info exists ::env(DRT_PASSES)] && $::env(DRT_PASSES) ne ""} {
  set bound [list -droute_end_iter $::env(DRT_PASSES)]
}
detailed_route -output_drc $::env(OUT)/reports/route_drc.rpt -save_guide_updates -verbose 1 {*}$bound
check_antennas -report_file $::env(OUT)/reports/antenna.rpt
write_db $::env(OUT)/routed.odb
