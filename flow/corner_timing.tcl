# Timing of the final database at one corner and in one mode, as the sign-off times it:
# one corner a session, the extracted SPEF, propagated clocks and the mode's SDC
set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x32.lef
set corner_dir [dict get {slow . fast FF} $::env(CORNER)]
source flow/timing_libs.tcl
read_timing_libs $kit/lib/$corner_dir/*.lib [file dirname $::env(DB)]/timing_lib
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

puts "corner $::env(CORNER), [file tail $::env(MODE_SDC)]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
