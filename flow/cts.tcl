# Clock tree: clk and reg_clk, then port budgets from the tree and setup repair at SS
source flow/read_kit.tcl
read_db $::env(OUT)/placed.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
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
# Each macro gets a BUFx16f below its channel's south end, since a driver for two macros left
# their clock pins, at the top of the channel, at about 160 ps of slew at TT. Its input taps
# the ungated clk tree net whose arrival brings the macro's pin to the registers' mean: the
# address paths into the macros had 58 ps and the read paths out of them 22.9 ps at SS in run
# R09, so neither can give up a skew. The tap is picked from the nets within 60 um, measured
# with the buffer in place, and picked once more with the error taken out.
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

proc nearest_tap {taps x y target} {
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > 60 * [[ord::get_db_block] getDefUnits]} {
      continue
    }
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best $tap
    }
  }
  return $best
}

set dbu [$block getDefUnits]
set register_total 0.0
set register_count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set register_total [expr {$register_total + [clock_arrival [get_full_name $pin]]}]
  incr register_count
}
set target [expr {$register_total / $register_count}]

set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || ![from_clock_port $net]} {
    continue
  }
  set output [string map {\\ {}} "[$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]"]
  lappend taps [list $net [clock_arrival $output] {*}[$inst getLocation]]
}
puts "cts: register mean arrival [format %.1f $target] ps, [llength $taps] candidate nets"

# Buffers at the channel mouths, on a first guess of 90 ps from tap to pin
set macro_buffers {}
foreach pin $macro_clock_pins {
  set macro [$pin getInst]
  set box [$macro getBBox]
  set channel_side [expr {[$macro getOrient] eq "MY" ? [$box xMax] + 1 * $dbu : [$box xMin] - 1 * $dbu}]
  set x $channel_side
  set y [expr {[$box yMin] - 3 * $dbu}]
  set name [string map {\\ {} . _ [ _ ] {}} [$macro getName]]
  set tap [nearest_tap $taps $x $y [expr {$target - 90.0}]]
  if {$tap eq ""} {
    error "cts: no clk tree net within 60 um of [$macro getName]"
  }
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] ${name}_clock_buffer]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend macro_buffers [list $pin $buffer $x $y $tap]
}
global_connect
detailed_placement -max_displacement {100 80}
estimate_parasitics -placement

# Second pick, with each macro's error against the mean taken out of its tap's target
set second {}
foreach entry $macro_buffers {
  lassign $entry pin buffer x y tap
  set pin_name [string map {\\ {}} "[[$pin getInst] getName]/clk"]
  set error [expr {[clock_arrival $pin_name] - $target}]
  set better [nearest_tap $taps $x $y [expr {[lindex $tap 1] - $error}]]
  if {[lindex $better 0] ne [lindex $tap 0]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $better 0]
  }
  lappend second $pin_name
}
estimate_parasitics -placement
foreach pin_name $second {
  puts [format "cts: %s at %.1f ps, %+.1f ps from the register mean" $pin_name [clock_arrival $pin_name] \
    [expr {[clock_arrival $pin_name] - $target}]]
}

global_connect
detailed_placement -max_displacement {100 80}
estimate_parasitics -placement

# Free-count output registers
# Their count paths start at queue entry flops behind clock gates, which the tree reaches later
# than these free flops: on R10's global routes disp_iq_free[5] launched at 422 ps with the late
# derate and was captured at 335.5 ps with the early one (-30.0 ps). Their paths to the ports
# have most of their 530 ps to spare, so each gets a clock buffer of its own. On R10's hold-stage
# database that moved them 28 ps, to 16 to 30 ps after the port-register mean, and took the
# counts' worst slack from -48.8 to -26.1 ps.
set free_count_clocks 0
foreach inst [$block getInsts] {
  if {[regexp {^disp_(iq|lq)_free} [$inst getName]]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
      -buffer_name free_count_clock_buffer_$free_count_clocks -net_name free_count_clock_$free_count_clocks
    incr free_count_clocks
  }
}
if {$free_count_clocks != 12} {
  error "cts: expected 12 free-count output registers, found $free_count_clocks"
}
detailed_placement -max_displacement {100 80}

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
