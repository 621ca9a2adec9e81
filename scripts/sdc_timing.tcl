# Timing of the hand-off views alone: netlist, SPEF and stand-alone SDC on the kit's Liberty
set kit $::env(KIT_DIR)
set corner_dir [dict get {slow . fast FF} $::env(CORNER)]
source flow/timing_libs.tcl
read_timing_libs $kit/lib/$corner_dir/asap7sc7p5t_*.lib $::env(COPY_DIR)
read_liberty $kit/lib/$corner_dir/fakeram7_256x32.lib
puts "sdc_timing: libraries read"

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)

puts "corner $::env(CORNER), [file tail $::env(VIEW_SDC)], [file tail $::env(SPEF)], [file tail $::env(NETLIST)]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
