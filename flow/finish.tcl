# Finish: final database, DEF, netlist and SPEF
source flow/read_kit.tcl
read_db $::env(OUT)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

# Fill and decap after routing, in all three flavours, since the placer fills each gap to
# match its neighbours. The decap cells' M1 obstructions would otherwise block pin access.
filler_placement {DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL
  FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def

# Netlist without the cells that have no function
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(OUT)/final.v

# Parasitics from the routed wires, with the platform's extraction rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/final.spef

# Extraction does not annotate the timer, and without the SPEF the report was +124.7 ps where
# the sign-off read -80.0 ps on the same layout (run R09)
read_spef $::env(OUT)/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
