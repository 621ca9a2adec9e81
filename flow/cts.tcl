# Clock tree: clk and reg_clk, then port budgets from the tree and setup repair at SS
source flow/read_kit.tcl
read_db $::env(OUT)/placed.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] [get_lib_cells DFFHQx4*]]
set block [ord::get_db_block]

# Clock wires run on M4 to M7 and are estimated on M5, not at the platform's average
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Macro clock pins
# With the macros on the net, the builder gives them and the 109 clock gates a tree of their own
# and splits it from the register tree at the clock port, so no clk path had a common clock path
# and the two trees' delay chains carried the full derate (run R09, -80.0 ps). The macros
# leave the net for the build and are hung on the finished tree.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clock_pins $pin
    $pin disconnect
  }
}
if {[llength $macro_clock_pins] != 16} {
  error "cts: expected 16 macro clock pins, found [llength $macro_clock_pins]"
}

# Legalisation keeps a free site each side of every cell, as in placement
set_placement_padding -global -left 1 -right 1

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Clock input buffers
# The port's BUFx2 driver otherwise drives the wire to the tree's root, 25 fF and 200 ps of slew
# at SS, and its delay differs between the early and late paths with no common pin to credit.
foreach clock_port {clk reg_clk} {
  set box [[$block findBTerm $clock_port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $clock_port -location [list $x $y] \
    -buffer_name ${clock_port}_input_buffer -net_name ${clock_port}_input
}

detailed_placement -max_displacement {100 80}
write_db $::env(OUT)/cts_tree.odb

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro taps
# Each pair of macros that faces one channel gets a BUFx8 at the channel's south end. Its input
# taps the ungated clk tree net whose arrival is nearest to 60 ps ahead of the registers' mean
# less the buffer, so the read cycle from the macro keeps some of the early clock it had on the
# macro tree, and the macros' address pins still meet their hold.
proc clock_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "cts: no clock arrival at $pin"
  }
  return $value
}

proc from_clock_port {net} {
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver getFirstInput] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

set dbu [$block getDefUnits]
set register_total 0.0
set register_count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set register_total [expr {$register_total + [clock_arrival [get_full_name $pin]]}]
  incr register_count
}
set register_mean [expr {$register_total / $register_count}]
set target [expr {$register_mean - 60.0 - 25.0}]

set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || ![from_clock_port $net]} {
    continue
  }
  set output [string map {\\ {}} "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"]
  lappend taps [list $net [clock_arrival $output] {*}[$inst getLocation]]
}
puts "cts: register mean arrival [format %.1f $register_mean] ps, macro tap target [format %.1f $target] ps, [llength $taps] candidate nets"

set pairs [dict create]
foreach pin $macro_clock_pins {
  set inst [$pin getInst]
  regexp {copy\\?\[(\d)\\?\].*bank\\?\[(\d)\\?\]} [$inst getName] -> copy bank
  dict lappend pairs "$copy [expr {$bank / 2}]" $pin
}
foreach key [lsort [dict keys $pairs]] {
  lassign $key copy pair
  set pins [dict get $pairs $key]
  set boxes [lsort -integer -index 0 [lmap pin $pins {
    set box [[$pin getInst] getBBox]
    list [$box xMin] [$box xMax] [$box yMin]
  }]]
  set x [expr {([lindex $boxes 0 1] + [lindex $boxes 1 0]) / 2}]
  set y [expr {min([lindex $boxes 0 2], [lindex $boxes 1 2]) - 3 * $dbu}]

  # Nearest in arrival among the nets within 60 um of the channel's mouth
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > 60 * $dbu} {
      continue
    }
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best $tap
    }
  }
  if {$best eq ""} {
    error "cts: no clk tree net within 60 um of macros $copy.$pair"
  }
  set net [odb::dbNet_create $block macro_clock_${copy}_$pair]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] macro_clock_buffer_${copy}_$pair]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 0]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts [format "cts: macros of copy %d pair %d on %s (%.1f ps)" $copy $pair [[lindex $best 0] getName] [lindex $best 1]]
}
global_connect
detailed_placement -max_displacement {100 80}
estimate_parasitics -placement

# Port budgets again, with the macros on the tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $::env(OUT)/reports/cts_tree_setup_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(OUT)/reports/cts_tree_setup_paths.rpt

# Setup repair at SS on the built tree
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement -max_displacement {100 80}
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $::env(OUT)/reports/cts_setup_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(OUT)/reports/cts_setup_paths.rpt
report_design_area
write_db $::env(OUT)/cts.odb
