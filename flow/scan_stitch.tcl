# Scan chains by placement: clk flops in chains 0 to 6, reg_clk flops in chain 7
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_chains 7

# Clock root of a net, back through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set root [$port getName]
    }
  }
  if {$root eq ""} {
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs $input
        }
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm CLK]]
      }
      if {[llength $inputs] == 1} {
        set root [clock_root [[lindex $inputs 0] getNet]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Serpentine through rows of equal count, an even number of them, so that a chain
# starts and ends at the east edge beside its ports
proc serpentine {flops} {
  set dbu [[ord::get_db_block] getDefUnits]
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend points [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 2 $points]
  set count [llength $points]
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], $dbu) / double($dbu)}]
  set height [expr {max([lindex $points end 2] - [lindex $points 0 2], $dbu) / double($dbu)}]

  # Rows as tall as the mean step along them, which keeps the mean link short
  set row_height [expr {sqrt(3.0 * $width * $height / $count)}]
  set rows [expr {max(2, 2 * round($height / $row_height / 2.0))}]
  set rows [expr {min($rows, $count - $count % 2)}]
  set rows [expr {max($rows, 1)}]

  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $count / $rows}]
    set last [expr {($row + 1) * $count / $rows - 1}]
    set direction [expr {$row % 2 ? "-increasing" : "-decreasing"}]
    foreach point [lsort -integer $direction -index 1 [lrange $points $first $last]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# Net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] ""} $name]]
    $port connect $net
  }
  return $net
}

# Centre of a port's pin, in um
proc port_location {name} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $name] getBBox]
  set dbu [$block getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Instance pins on a net, by direction
proc net_pins {net direction} {
  set pins {}
  foreach pin [$net getITerms] {
    if {($direction eq "output" && [$pin isOutputSignal]) || ($direction eq "input" && [$pin isInputSignal])} {
      lappend pins $pin
    }
  }
  return $pins
}

proc is_buffer {pins} {
  return [expr {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]}]
}

# Synchroniser first stages, which must not end a chain
proc sync_first_stage {flop} {
  return [regexp {(^|\.)stage1_q(\[\d+\])?($|\$)} [string map {\\ ""} [$flop getName]]]
}

# Scan flops by domain
set domains [dict create clk {} reg_clk {}]
set foreign {}
foreach cell [all_registers -edge_triggered -cells] {
  set flop [sta::sta_to_db_inst $cell]
  if {![regexp {^SDF[HL]x} [[$flop getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    lappend foreign "[$flop getName] ($root)"
    continue
  }
  dict lappend domains $root $flop
}
if {[llength $foreign] > 0} {
  error "scan_stitch: [llength $foreign] scan flops are clocked from neither clk nor reg_clk: [lrange $foreign 0 9]"
}
set core_flops [dict get $domains clk]
set port_flops [dict get $domains reg_clk]
if {[llength $core_flops] < $core_chains || [llength $port_flops] < 1} {
  error "scan_stitch: [llength $core_flops] clk and [llength $port_flops] reg_clk scan flops are too few for the chains"
}

# Chains 0 to 6 are bands of equal count from south to north
set points {}
foreach flop $core_flops {
  set box [$flop getBBox]
  lappend points [list $flop [expr {[$box yMin] + [$box yMax]}]]
}
set core_flops [lmap point [lsort -integer -index 1 $points] {lindex $point 0}]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine $port_flops]

# A synchroniser's first stage at the end of a chain trades places with the last other flop
set reordered 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  if {![sync_first_stage [lindex $order end]]} {
    continue
  }
  set position [expr {[llength $order] - 2}]
  while {$position >= 0 && [sync_first_stage [lindex $order $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan_stitch: chain $chain holds only synchroniser first stages"
  }
  set end [lindex $order end]
  lset order end [lindex $order $position]
  lset order $position $end
  lset chains $chain $order
  incr reordered
}

# Stitch
set report [open $::env(OUT)/scan_chains.txt w]
puts $report "# Written by flow/scan_stitch.tcl. Position 0 takes scan_in, the last drives scan_out."
puts $report "# An inverting flop drives the next stage from QN, so it shifts out the complement of its state."
puts $report "# chain position instance inverting"
set lengths {}
set wire_length 0.0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]

  # Source: the scan_in net, past a port buffer that feeds nothing else
  set net [port_net "scan_in\[$chain\]"]
  while {[is_buffer [net_pins $net input]]} {
    set net [[[[lindex [net_pins $net input] 0] getInst] getFirstOutput] getNet]
  }

  set previous ""
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set inverting yes
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
      set inverting no
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    if {$previous ne ""} {
      set wire_length [expr {$wire_length + abs([lindex [$flop getLocation] 0] - [lindex [$previous getLocation] 0]) \
        + abs([lindex [$flop getLocation] 1] - [lindex [$previous getLocation] 1])}]
    }
    puts $report "$chain $position [$flop getName] $inverting"
    set previous $flop
    incr position
  }

  # Sink: the first of the buffers that drive scan_out alone, or else the port itself
  set port_net [port_net "scan_out\[$chain\]"]
  set driver [net_pins $port_net output]
  if {[is_buffer $driver]} {
    set driver [lindex $driver 0]
    set old_net [[[$driver getInst] getFirstInput] getNet]
    while {[llength [$old_net getITerms]] == 2 && [$old_net getBTerms] eq "" && [is_buffer [net_pins $old_net output]]} {
      set driver [lindex [net_pins $old_net output] 0]
      set old_net [[[$driver getInst] getFirstInput] getNet]
    }
    set input [[$driver getInst] getFirstInput]
    $input disconnect
    $input connect $net
  } else {
    set old_net $port_net
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $net
  }

  # A tie cell or net left without loads goes
  set tie [net_pins $old_net output]
  if {[llength [net_pins $old_net input]] == 0 && [$old_net getBTerms] eq "" && [llength $tie] == 1 \
      && [string match TIE* [[[[lindex $tie 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $tie 0] getInst]
  }
  if {[$old_net getITerms] eq "" && [$old_net getBTerms] eq ""} {
    odb::dbNet_destroy $old_net
  }

  lappend lengths [llength $order]
  puts "scan_stitch: chain $chain, [llength $order] flops, [expr {$chain < $core_chains ? "clk" : "reg_clk"}]"
}
close $report

# Port buffers were inserted before the chains existed, so a scan port that only now meets a
# flop gets its BUFx2 here, as every other port has one
set port_buffers 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  if {![is_buffer [net_pins $net input]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name scan_in_buffer_$chain \
      -location [port_location "scan_in\[$chain\]"]
    incr port_buffers
  }
  set net [port_net "scan_out\[$chain\]"]
  if {![is_buffer [net_pins $net output]]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name scan_out_buffer_$chain -location [port_location "scan_out\[$chain\]"]
    incr port_buffers
  }
}
puts "scan_stitch: $port_buffers scan port buffers added"

puts [format "scan_stitch: %d chains, %d clk and %d reg_clk flops, %d end swaps, %.0f um between flops" \
  [llength $chains] $core_count [llength $port_flops] $reordered [expr {$wire_length / $dbu}]]
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  error "scan_stitch: clk chains are unbalanced: $core_lengths"
}
