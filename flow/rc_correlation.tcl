# Env: KIT_DIR, PLATFORM_DIR, SDC, DB (global routes), ROUTED_DB, SPEF (extracted from ROUTED_DB), LAYER_RC, OUT, PATHS (default 20)
set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_256x32.lef
foreach lib [lsort [glob $kit/lib/*.lib]] {
  read_liberty $lib
}
read_db $::env(DB)
set_thread_count 2
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set out $::env(OUT)
file mkdir $out
set report [open $out/rc_correlation.txt w]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
set scene [sta::cmd_scene]
set layers {M2 M3 M4 M5 M6 M7}
set fitted_layers {M2 M3 M4 M5 M6}
set length_classes {{0 5} {5 20} {20 50} {50 100} {100 1e9}}

proc say {line} {
  puts $::report $line
  puts $line
}

# Platform values, for the fits and the tables
set platform_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_file] \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    set platform_r($layer) $r
    set platform_c($layer) $c
  } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via r]} {
    set platform_via($via) $r
  } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
    set platform_signal [list $r $c]
  }
}
close $platform_file
foreach layer $layers {
  if {![info exists platform_c($layer)]} {
    error "rc_correlation: no $layer values in setRC.tcl"
  }
}

# Nets with one driver, no port and at least one load, split into fit and check halves by a
# hash of the name. The database, the length reports and the SPEF escape names differently,
# so nets are matched with the backslashes taken out.
set count 0
foreach net [get_nets *] {
  if {[llength [get_ports -quiet -of_objects $net]] > 0} {
    continue
  }
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  if {[llength $drivers] != 1 || $loads eq {}} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  set name [$db_net getName]
  set net_of($count) $net
  set name_of($count) $name
  set driver_of($count) [lindex $drivers 0]
  set loads_of($count) $loads
  set kind_of($count) [expr {[$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set half_of($count) [expr {[zlib crc32 $name] % 2 ? "check" : "fit"}]
  set index([string map {\\ {}} $name]) $count
  incr count
}
puts "rc_correlation: $count nets"

# Lengths by layer
proc read_lengths {file prefix} {
  upvar #0 ${prefix}_length length ${prefix}_vias vias ${prefix}_layer layer_length
  set columns {M1 M2 M3 M4 M5 M6 M7}
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set name [string map {\\ {}} [lindex $fields 1]]
    if {![info exists ::index($name)]} {
      continue
    }
    set i $::index($name)
    set length($i) [lindex $fields 2]
    set vias($i) [lindex $fields 4]
    foreach layer $columns value [lrange $fields 5 11] {
      set layer_length($i,$layer) $value
    }
  }
  close $stream
}

proc dominant_layer {prefix i} {
  upvar #0 ${prefix}_layer layer_length
  set best M2
  foreach layer $::layers {
    if {$layer_length($i,$layer) > $layer_length($i,$best)} {
      set best $layer
    }
  }
  return $best
}

set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(ROUTED_DB)
set routed_block [[$routed_db getChip] getBlock]
grt::create_wl_report_file $out/routed_lengths.csv 1
utl::redirectFileBegin $out/lengths.log
for {set i 0} {$i < $count} {incr i} {
  set net [$routed_block findNet $name_of($i)]
  if {$net eq "NULL"} {
    error "rc_correlation: $name_of($i) is not in $::env(ROUTED_DB)"
  }
  grt::report_net_wire_length $net 0 1 1 $out/routed_lengths.csv
}
utl::redirectFileEnd
odb::dbDatabase_destroy $routed_db
read_lengths $out/routed_lengths.csv routed
for {set i 0} {$i < $count} {incr i} {
  if {![info exists routed_length($i)]} {
    error "rc_correlation: no routed length for $name_of($i)"
  }
  set dominant_of($i) [dominant_layer routed $i]
  foreach range $length_classes {
    if {$routed_length($i) >= [lindex $range 0] && $routed_length($i) < [lindex $range 1]} {
      set class_of($i) "[lindex $range 0]-[lindex $range 1]"
    }
  }
}

# Ground and coupling capacitance and resistance of every extracted net
set spef [open $::env(SPEF)]
set section ""
set current -1
while {[gets $spef line] >= 0} {
  switch -glob -- $line {
    {\*NAME_MAP*} { set section map; continue }
    {\*C_UNIT*} { set capacitance_unit [expr {[lindex $line 1] * [dict get {PF 1e3 FF 1.0} [lindex $line 2]]}]; continue }
    {\*R_UNIT*} { set resistance_unit [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $line 2]]}]; continue }
    {\*D_NET *} {
      set key [lindex [regexp -all -inline {\S+} $line] 1]
      if {[info exists spef_name($key)]} {
        set key $spef_name($key)
      } else {
        set key [string map {\\ {}} $key]
      }
      set current [expr {[info exists index($key)] ? $index($key) : -1}]
      if {$current >= 0} {
        set ground($current) 0.0
        set coupling($current) 0.0
        set resistance($current) 0.0
      }
      set section ""
      continue
    }
    {\*CAP*} { set section cap; continue }
    {\*RES*} { set section res; continue }
    {\*END*} { set section ""; set current -1; continue }
    {\**} {
      if {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
        set spef_name($key) [string map {\\ {}} $name]
        continue
      }
      set section ""
      continue
    }
  }
  if {$current < 0 || $section eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {$section eq "cap"} {
    if {[llength $fields] == 3} {
      set ground($current) [expr {$ground($current) + [lindex $fields 2] * $capacitance_unit}]
    } elseif {[llength $fields] == 4} {
      set coupling($current) [expr {$coupling($current) + [lindex $fields 3] * $capacitance_unit}]
    }
  } elseif {[llength $fields] == 4} {
    set resistance($current) [expr {$resistance($current) + [lindex $fields 3] * $resistance_unit}]
  }
}
close $spef
if {[array size ground] < $count} {
  error "rc_correlation: [expr {$count - [array size ground]}] nets missing from $::env(SPEF)"
}

# Figures of one parasitics view: wire capacitance (fF) and the Elmore delay (ps) to every load
proc measure {label} {
  global count net_of driver_of loads_of wire elmore scene
  set missing 0
  for {set i 0} {$i < $count} {incr i} {
    set wire($label,$i) [expr {[sta::Net_wire_capacitance $net_of($i) $scene max] * 1e15}]
    set values {}
    foreach load $loads_of($i) {
      set value [expr {[sta::find_elmore $driver_of($i) $load rise max] * 1e12}]
      if {$value <= 0.0} {
        incr missing
      }
      lappend values $value
    }
    set elmore($label,$i) $values
  }
  set ::missing($label) $missing
}

proc timing {label} {
  set ::timing($label) [list [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::endpoint_violation_count max]]
}

# Worst paths of the extracted view, timed again in every view as the worst path through the
# same pins
proc pick_paths {} {
  set ::paths {}
  set ends [find_timing_paths -path_delay max -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 [expr {$::path_count - 1}]] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
    lappend ::paths $pins
  }
}

# Endpoints within 50 ps of failing in the extracted view
proc pick_endpoints {} {
  set ::endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50] {
    lappend ::endpoints [get_property $path_end endpoint]
  }
}

proc endpoint_slacks {label} {
  set ::endpoint_slack($label) {}
  foreach pin $::endpoints {
    lappend ::endpoint_slack($label) [get_property $pin slack_max]
  }
}

# Mean and spread of the endpoint slack, estimated less extracted, on one half of the endpoints
proc endpoint_error {label half} {
  set values {}
  foreach pin $::endpoints estimate $::endpoint_slack($label) extracted $::endpoint_slack(extracted) {
    set side [expr {[zlib crc32 [get_full_name $pin]] % 2 ? "check" : "fit"}]
    if {$half eq "all" || $side eq $half} {
      lappend values [expr {$estimate - $extracted}]
    }
  }
  set n [llength $values]
  set sum 0.0
  set squares 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
    set squares [expr {$squares + $value * $value}]
  }
  set mean [expr {$sum / $n}]
  return [list $mean [expr {sqrt(max(0.0, $squares / $n - $mean * $mean))}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $n]
}

proc clock_pin {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_clock]} {
      return $other
    }
  }
  return ""
}

proc path_figures {label} {
  global scene
  set number 0
  foreach points $::paths {
    set arguments {-path_delay max}
    foreach pin [lrange $points 0 end-1] {
      lappend arguments -through $pin
    }
    lappend arguments -to [lindex $points end]
    set path_end [lindex [find_timing_paths {*}$arguments] 0]
    if {$path_end eq ""} {
      error "rc_correlation: path $number not found in view $label"
    }
    # Path ends do not outlive the next timing query, so their figures are taken first
    set slack [get_property $path_end slack]
    set capture [sta::time_sta_ui [$path_end target_clk_delay]]
    set arrivals {}
    foreach point [get_property $path_end points] {
      lappend arrivals [get_property $point arrival]
    }
    set launch_pin [clock_pin [lindex $points 0]]
    set launch [expr {$launch_pin eq "" ? 0.0 : [get_property $launch_pin arrival_max_rise]}]
    set stages {}
    for {set k 0} {$k < [llength $points] - 1} {incr k 2} {
      set driver [lindex $points $k]
      set load [lindex $points [expr {$k + 1}]]
      set net [get_nets -of_objects $driver]
      lappend stages [list [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}] \
        [expr {[sta::Net_pin_capacitance $net $scene max] * 1e15}] \
        [expr {[sta::find_elmore $driver $load rise max] * 1e12}]]
    }
    set ::path($label,$number) [list $slack $launch $capture $arrivals $stages]
    incr number
  }
}

proc view {label} {
  timing $label
  measure $label
  endpoint_slacks $label
  path_figures $label
  puts "rc_correlation: view $label, worst slack [format %.1f [lindex $::timing($label) 0]] ps"
}

# Least squares on accumulated normal equations
proc accumulate {name x y} {
  upvar #0 $name normal
  set n [llength $x]
  for {set r 0} {$r < $n} {incr r} {
    for {set c 0} {$c < $n} {incr c} {
      set normal($r,$c) [expr {$normal($r,$c) + [lindex $x $r] * [lindex $x $c]}]
    }
    set normal($r,rhs) [expr {$normal($r,rhs) + [lindex $x $r] * $y}]
  }
}

proc clear_normal {name n} {
  upvar #0 $name normal
  array unset normal
  for {set r 0} {$r < $n} {incr r} {
    for {set c 0} {$c < $n} {incr c} {
      set normal($r,$c) 0.0
    }
    set normal($r,rhs) 0.0
  }
}

proc solve {name n} {
  upvar #0 $name normal
  array set a [array get normal]
  for {set k 0} {$k < $n} {incr k} {
    set pivot $k
    for {set r [expr {$k + 1}]} {$r < $n} {incr r} {
      if {abs($a($r,$k)) > abs($a($pivot,$k))} {
        set pivot $r
      }
    }
    if {abs($a($pivot,$k)) < 1e-30} {
      error "rc_correlation: singular fit in $name"
    }
    for {set c 0} {$c < $n} {incr c} {
      set swap $a($k,$c); set a($k,$c) $a($pivot,$c); set a($pivot,$c) $swap
    }
    set swap $a($k,rhs); set a($k,rhs) $a($pivot,rhs); set a($pivot,rhs) $swap
    for {set r [expr {$k + 1}]} {$r < $n} {incr r} {
      set factor [expr {$a($r,$k) / $a($k,$k)}]
      for {set c $k} {$c < $n} {incr c} {
        set a($r,$c) [expr {$a($r,$c) - $factor * $a($k,$c)}]
      }
      set a($r,rhs) [expr {$a($r,rhs) - $factor * $a($k,rhs)}]
    }
  }
  set result {}
  for {set r [expr {$n - 1}]} {$r >= 0} {incr r -1} {
    set sum $a($r,rhs)
    for {set c [expr {$r + 1}]} {$c < $n} {incr c} {
      set sum [expr {$sum - $a($r,$c) * $x($c)}]
    }
    set x($r) [expr {$sum / $a($r,$r)}]
  }
  for {set r 0} {$r < $n} {incr r} {
    lappend result $x($r)
  }
  return $result
}

# Layer values for a fit run: the named layers at value, the others nearly zero
proc layer_values {capacitance resistance} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set c [expr {[dict exists $capacitance $layer] ? [dict get $capacitance $layer] : 1e-10}]
    set r [expr {[dict exists $resistance $layer] ? [dict get $resistance $layer] : 1e-10}]
    set_layer_rc -layer $layer -resistance $r -capacitance $c
  }
  foreach via {V1 V2 V3 V4 V5 V6 V7} {
    set r [expr {[dict exists $resistance $via] ? [dict get $resistance $via] : 1e-10}]
    set_layer_rc -via $via -resistance $r
  }
}

proc usable {i} {
  return [expr {$::kind_of($i) eq "signal"}]
}

# Extracted view
read_spef $::env(SPEF)
timing extracted
measure extracted
pick_paths
pick_endpoints
endpoint_slacks extracted
path_figures extracted
puts "rc_correlation: view extracted, worst slack [format %.1f [lindex $timing(extracted) 0]] ps"

# Global-route view with the platform values
estimate_parasitics -global_routing
grt::create_wl_report_file $out/global_route_lengths.csv 1
utl::redirectFileAppendBegin $out/lengths.log
for {set i 0} {$i < $count} {incr i} {
  grt::report_net_wire_length [sta::sta_to_db_net $net_of($i)] 1 0 1 $out/global_route_lengths.csv
}
utl::redirectFileEnd
for {set i 0} {$i < $count} {incr i} {
  set global_length($i) 0.0
  set global_vias($i) 0
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set global_layer($i,$layer) 0.0
  }
}
read_lengths $out/global_route_lengths.csv global
view grt_before

# Fit of the layer capacitances on the estimate's own layer lengths, the M7 term held at the
# platform value
set fixed_c [dict create M7 $platform_c(M7)]
layer_values $fixed_c {}
estimate_parasitics -global_routing
for {set i 0} {$i < $count} {incr i} {
  set fixed_wire($i) [expr {[sta::Net_wire_capacitance $net_of($i) $scene max] * 1e15}]
}
foreach layer $fitted_layers {
  layer_values [dict create $layer 1.0] {}
  estimate_parasitics -global_routing
  for {set i 0} {$i < $count} {incr i} {
    set estimate_length($i,$layer) [expr {[sta::Net_wire_capacitance $net_of($i) $scene max] * 1e15}]
  }
}
clear_normal cap_normal 5
for {set i 0} {$i < $count} {incr i} {
  if {[usable $i] && $half_of($i) eq "fit"} {
    set x {}
    foreach layer $fitted_layers {
      lappend x $estimate_length($i,$layer)
    }
    accumulate cap_normal $x [expr {$wire(extracted,$i) - $fixed_wire($i)}]
  }
}
set fit_c $fixed_c
foreach layer $fitted_layers value [solve cap_normal 5] {
  dict set fit_c $layer $value
}

# Fit of the layer resistances on the Elmore delays, with the fitted capacitances and the M7
# and via terms held at the platform values. The extraction uses the same cut resistances.
set fixed_r [dict create M7 $platform_r(M7)]
foreach via {V1 V2 V3 V4 V5 V6 V7} {
  dict set fixed_r $via $platform_via($via)
}
layer_values $fit_c $fixed_r
estimate_parasitics -global_routing
for {set i 0} {$i < $count} {incr i} {
  set values {}
  foreach load $loads_of($i) {
    lappend values [expr {[sta::find_elmore $driver_of($i) $load rise max] * 1e12}]
  }
  set fixed_elmore($i) $values
}
foreach layer $fitted_layers {
  layer_values $fit_c [dict create $layer 1.0]
  estimate_parasitics -global_routing
  for {set i 0} {$i < $count} {incr i} {
    set values {}
    foreach load $loads_of($i) {
      lappend values [expr {[sta::find_elmore $driver_of($i) $load rise max] * 1e12}]
    }
    set unit_elmore($i,$layer) $values
  }
}
clear_normal res_normal 5
for {set i 0} {$i < $count} {incr i} {
  if {![usable $i] || $half_of($i) ne "fit"} {
    continue
  }
  for {set k 0} {$k < [llength $loads_of($i)]} {incr k} {
    set target [lindex $elmore(extracted,$i) $k]
    if {$target <= 0.0} {
      continue
    }
    set x {}
    foreach layer $fitted_layers {
      lappend x [lindex $unit_elmore($i,$layer) $k]
    }
    accumulate res_normal $x [expr {$target - [lindex $fixed_elmore($i) $k]}]
  }
}
set fit_r $fixed_r
foreach layer $fitted_layers value [solve res_normal 5] {
  dict set fit_r $layer $value
}
array unset unit_elmore
array unset estimate_length

# Global-route view with the calibration
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_RC)
estimate_parasitics -global_routing
view grt_after

# Placement views, set up as in the clock tree and hold stages
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
view placement_before

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_RC)
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance 1e-10 -capacitance 1.0
estimate_parasitics -placement
set sum_xy 0.0
set sum_xx 0.0
for {set i 0} {$i < $count} {incr i} {
  if {[usable $i] && $half_of($i) eq "fit"} {
    set x [expr {[sta::Net_wire_capacitance $net_of($i) $scene max] * 1e15}]
    set sum_xy [expr {$sum_xy + $x * $wire(extracted,$i)}]
    set sum_xx [expr {$sum_xx + $x * $x}]
  }
}
set placement_c [expr {$sum_xy / $sum_xx}]
set_wire_rc -signal -resistance 1.0 -capacitance $placement_c
estimate_parasitics -placement
set sum_xy 0.0
set sum_xx 0.0
for {set i 0} {$i < $count} {incr i} {
  if {![usable $i] || $half_of($i) ne "fit"} {
    continue
  }
  foreach load $loads_of($i) target $elmore(extracted,$i) {
    if {$target > 0.0} {
      set x [expr {[sta::find_elmore $driver_of($i) $load rise max] * 1e12}]
      set sum_xy [expr {$sum_xy + $x * $target}]
      set sum_xx [expr {$sum_xx + $x * $x}]
    }
  }
}
set placement_r [expr {$sum_xy / $sum_xx}]

# The net fit leaves the placement estimate pessimistic near failing endpoints, so the
# capacitance is also solved for a zero mean slack error on the fit half of the endpoints,
# between the platform value and the net fit
set_wire_rc -signal -resistance $placement_r -capacitance $placement_c
estimate_parasitics -placement
timing placement_net_fit
endpoint_slacks placement_net_fit
set high [lindex [endpoint_error placement_net_fit fit] 0]
set_wire_rc -signal -resistance $placement_r -capacitance [lindex $platform_signal 1]
estimate_parasitics -placement
timing placement_platform_c
endpoint_slacks placement_platform_c
set low [lindex [endpoint_error placement_platform_c fit] 0]
set placement_timing_c [expr {[lindex $platform_signal 1] + ($placement_c - [lindex $platform_signal 1]) * $low / ($low - $high)}]

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
view placement_after

# Tables
set views {extracted grt_before grt_after placement_before placement_after}
set estimates {grt_before grt_after placement_before placement_after}
say "Parasitics correlation of [file tail $::env(DB)] against [file tail $::env(SPEF)], SS, [file tail $::env(SDC)]"
say "Calibration: [file tail $::env(LAYER_RC)]. Nets: $count with one driver and no port, fit and check halves by name."
say ""
say "Timing"
say [format "%-20s %10s %12s %9s %15s" view "wns (ps)" "tns (ps)" failing "no Elmore"]
foreach label [concat $views placement_net_fit placement_platform_c] {
  lassign $timing($label) wns tns failing
  set absent [expr {[info exists missing($label)] ? $missing($label) : "-"}]
  say [format "%-20s %10.1f %12.1f %9d %15s" $label $wns $tns $failing $absent]
}
say "placement_net_fit and placement_platform_c use the fitted placement resistance with the net-fitted and"
say "the platform capacitance, to solve for the placement capacitance."

say ""
say "Slack of the [llength $endpoints] endpoints within 50 ps of failing when extracted, estimated less extracted (ps),"
say "on all of them and on the fit and check halves by name"
say [format "%-20s %7s %7s %7s %7s | %7s %7s | %7s %7s | %9s" view mean sd lowest highest "fit" sd "check" sd "failing"]
foreach label [concat $estimates placement_net_fit placement_platform_c] {
  lassign [endpoint_error $label all] mean sd lowest highest
  set line [format "%-20s %7.1f %7.1f %7.1f %7.1f |" $label $mean $sd $lowest $highest]
  foreach half {fit check} {
    lassign [endpoint_error $label $half] mean sd
    append line [format " %7.1f %7.1f |" $mean $sd]
  }
  set failing 0
  foreach slack $endpoint_slack($label) {
    incr failing [expr {$slack < 0}]
  }
  say "$line [format %9d $failing]"
}
set failing 0
foreach slack $endpoint_slack(extracted) {
  incr failing [expr {$slack < 0}]
}
say [format "%-20s %71s" extracted $failing]

say ""
say "Worst $path_count extracted paths in every view (ps): slack, launch clock at CLK, capture clock, data path from the launch pin"
set header [format "%-3s %-44s" "#" endpoint]
foreach label $views {
  append header [format " %26s" $label]
}
say $header
for {set number 0} {$number < [llength $paths]} {incr number} {
  set endpoint [get_full_name [lindex $paths $number end]]
  set line [format "%-3d %-44s" $number [string range $endpoint end-43 end]]
  foreach label $views {
    lassign $path($label,$number) slack launch capture arrivals
    set data [expr {[lindex $arrivals end] - $launch}]
    append line [format " %6.1f %6.1f %6.1f %6.1f" $slack $launch $capture $data]
  }
  say $line
}

say ""
say "Stages of path 0: cell delay, then the driven net's wire and pin capacitance (fF), Elmore delay to the next pin and wire delay (ps)"
say [format "%-34s %-8s %6s %6s %6s | %6s %6s %6s %5s | %6s %6s %6s | %6s %6s %6s" \
  pin layer "cell x" "grt b" "grt a" "wire x" "grt b" "grt a" pins "elm x" "grt b" "grt a" "wd x" "grt b" "grt a"]
set points [lindex $paths 0]
for {set k 0} {$k < [llength $points] - 1} {incr k 2} {
  set driver [lindex $points $k]
  set name [string map {\\ {}} [[sta::sta_to_db_net [get_nets -of_objects $driver]] getName]]
  set where [expr {[info exists index($name)] ? "$dominant_of($index($name)) [format %.0f $routed_length($index($name))]" : "-"}]
  set line [format "%-34s %-8s" [string range [get_full_name $driver] end-33 end] $where]
  foreach label {extracted grt_before grt_after} {
    set arrivals [lindex $path($label,0) 3]
    set previous [expr {$k == 0 ? [lindex $path($label,0) 1] : [lindex $arrivals [expr {$k - 1}]]}]
    append line [format " %6.1f" [expr {[lindex $arrivals $k] - $previous}]]
  }
  append line " |"
  foreach label {extracted grt_before grt_after} {
    append line [format " %6.2f" [lindex $path($label,0) 4 [expr {$k / 2}] 0]]
  }
  append line [format " %5.2f |" [lindex $path(extracted,0) 4 [expr {$k / 2}] 1]]
  foreach label {extracted grt_before grt_after} {
    append line [format " %6.2f" [lindex $path($label,0) 4 [expr {$k / 2}] 2]]
  }
  append line " |"
  foreach label {extracted grt_before grt_after} {
    set arrivals [lindex $path($label,0) 3]
    append line [format " %6.1f" [expr {[lindex $arrivals [expr {$k + 1}]] - [lindex $arrivals $k]}]]
  }
  say $line
}

# Ratios extracted over estimated, wire capacitance and Elmore delay summed over a group
proc ratios {members label} {
  set wire_x 0.0
  set wire_e 0.0
  set elmore_x 0.0
  set elmore_e 0.0
  foreach i $members {
    set wire_x [expr {$wire_x + $::wire(extracted,$i)}]
    set wire_e [expr {$wire_e + $::wire($label,$i)}]
    foreach x $::elmore(extracted,$i) e $::elmore($label,$i) {
      if {$x > 0.0 && $e > 0.0} {
        set elmore_x [expr {$elmore_x + $x}]
        set elmore_e [expr {$elmore_e + $e}]
      }
    }
  }
  if {$wire_e <= 0.0 || $elmore_e <= 0.0} {
    return [list - -]
  }
  return [list [format %.3f [expr {$wire_x / $wire_e}]] [format %.3f [expr {$elmore_x / $elmore_e}]]]
}

proc group_line {title members} {
  set routed 0.0
  set global 0.0
  set routed_vias 0
  set global_vias 0
  set coupled 0.0
  set extracted 0.0
  foreach i $members {
    set routed [expr {$routed + $::routed_length($i)}]
    set global [expr {$global + $::global_length($i)}]
    incr routed_vias $::routed_vias($i)
    incr global_vias $::global_vias($i)
    set coupled [expr {$coupled + $::coupling($i)}]
    set extracted [expr {$extracted + $::ground($i) + $::coupling($i)}]
  }
  set line [format "%-16s %6d %8.0f %5.3f %5.2f %5.2f |" $title [llength $members] $routed \
    [expr {$global > 0 ? $routed / $global : 0}] [expr {$global_vias > 0 ? double($routed_vias) / $global_vias : 0}] \
    [expr {$extracted > 0 ? $coupled / $extracted : 0}]]
  foreach label $::estimates {
    append line [format " %5s %5s |" {*}[ratios $members $label]]
  }
  return $line
}

proc group_table {title half} {
  say ""
  say "$title: extracted over estimated, wire capacitance then Elmore delay"
  set header [format "%-16s %6s %8s %5s %5s %5s |" group nets "routed" detour vias coupl]
  foreach label $::estimates {
    append header [format " %-11s |" $label]
  }
  say $header
  foreach range $::length_classes {
    set class "[lindex $range 0]-[lindex $range 1]"
    set members {}
    for {set i 0} {$i < $::count} {incr i} {
      if {[usable $i] && ($half eq "all" || $::half_of($i) eq $half) && $::class_of($i) eq $class} {
        lappend members $i
      }
    }
    say [group_line "[string map {-1e9 +} $class] um" $members]
  }
  foreach layer $::layers {
    set members {}
    for {set i 0} {$i < $::count} {incr i} {
      if {[usable $i] && ($half eq "all" || $::half_of($i) eq $half) && $::dominant_of($i) eq $layer} {
        lappend members $i
      }
    }
    say [group_line "mostly $layer" $members]
  }
  set members {}
  for {set i 0} {$i < $::count} {incr i} {
    if {[usable $i] && ($half eq "all" || $::half_of($i) eq $half)} {
      lappend members $i
    }
  }
  say [group_line "all signal" $members]
  if {$half eq "all"} {
    set members {}
    for {set i 0} {$i < $::count} {incr i} {
      if {$::kind_of($i) eq "clock"} {
        lappend members $i
      }
    }
    say [group_line "clock" $members]
  }
}

say ""
say "Columns: routed length (um), routed over global-route length, routed over global-route vias, coupling share of the extracted capacitance."
group_table "Fit half (signal nets)" fit
group_table "Check half (signal nets)" check
group_table "All nets" all

# Per-unit values of the extraction on the routed lengths
clear_normal unit_c 6
clear_normal unit_r 7
foreach layer $layers {
  set global_total($layer) 0.0
  set routed_total($layer) 0.0
}
for {set i 0} {$i < $count} {incr i} {
  if {![usable $i]} {
    continue
  }
  set x {}
  foreach layer $layers {
    lappend x $routed_layer($i,$layer)
    set global_total($layer) [expr {$global_total($layer) + $global_layer($i,$layer)}]
    set routed_total($layer) [expr {$routed_total($layer) + $routed_layer($i,$layer)}]
  }
  accumulate unit_c $x $wire(extracted,$i)
  accumulate unit_r [concat $x $routed_vias($i)] $resistance($i)
}
set unit_c_values [solve unit_c 6]
set unit_r_values [solve unit_r 7]
say ""
say "Layers (signal nets): lengths in um, capacitance in fF/um, resistance in ohm/um"
say [format "%-5s %9s %9s %6s | %8s %8s %8s | %7s %7s %7s" layer "global" "routed" ratio \
  "C plat" "C extr" "C fit" "R plat" "R extr" "R fit"]
foreach layer $layers c $unit_c_values r [lrange $unit_r_values 0 5] {
  set global $global_total($layer)
  say [format "%-5s %9.0f %9.0f %6.3f | %8.4f %8.4f %8.4f | %7.1f %7.1f %7.1f" $layer $global \
    $routed_total($layer) [expr {$global > 0 ? $routed_total($layer) / $global : 0}] \
    $platform_c($layer) $c [dict get $fit_c $layer] [expr {$platform_r($layer) * 1e3}] $r \
    [expr {[dict get $fit_r $layer] * 1e3}]]
}
say [format "Extraction resistance per routed via %.1f ohm (platform cuts: V1-V3 %.1f, V4-V5 %.1f, V6-V7 %.1f ohm)" \
  [lindex $unit_r_values 6] [expr {$platform_via(V1) * 1e3}] [expr {$platform_via(V4) * 1e3}] [expr {$platform_via(V6) * 1e3}]]
say "\"extr\" is a least-squares fit of the extracted nets on their routed lengths, \"fit\" the calibration fitted on the"
say "global-route estimate's lengths and Elmore delays of the fit half (M7 and the vias held at the platform values)."
say [format "Placement fit: set_wire_rc -signal -resistance %.5f, capacitance %.5f on the nets, %.5f on the endpoint slack (platform %s %s)" \
  $placement_r $placement_c $placement_timing_c {*}$platform_signal]
close $report
