# Static IR drop of the placed database at SS, to judge the grid before routing. Cells take the
# timer's default activity rather than the bench's, so the figure is an estimate.
source flow/read_kit.tcl
read_db $::env(DB)
read_sdc $::env(SDC)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Ohms per square and per cut: the platform's layer resistance at each layer's default width.
# M8 and M9, which the platform leaves without, take M7's.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] 1.2e-3
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(OUT)/reports/ir_$net.csv
}
