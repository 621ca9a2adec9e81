# Release 1.1: CTRL[7:4] copy_disable on release 1.0's final database
# The new flops and gates are joined to existing nets found from the registers that they sit
# beside, placed next to their loads with every start cell locked, and only the nets that they
# touch are routed again.
# Every untouched wire is kept as it was (run R20). ECO1_HOLD=0 selects run R18's method, in which
# the router may move untouched wires next to the new cells and rewrites the clock nets.
set corners {slow fast}
source flow/read_kit.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set eco_out $::env(OUT)
set keep_wires [expr {![info exists ::env(ECO1_HOLD)] || $::env(ECO1_HOLD) ne "0"}]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco1: net [$net getName] has no cell driver"
}

# Walks back from a pin through buffers to the first cell that is not one
proc logic_driver {inst pin} {
  set cell [driver [pin_net $inst $pin]]
  while {[regexp {^BUFx} [[$cell getMaster] getName]]} {
    set cell [driver [pin_net $cell A]]
  }
  return $cell
}

proc master {name} {
  set cell [$::db findMaster $name]
  if {$cell eq "NULL"} {
    error "eco1: no master $name"
  }
  return $cell
}

set added {}
set touched [dict create]

proc touch {net} {
  if {![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "eco1: could not create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# A net may not share its name with a cell in the written netlist
proc new_net {name} {
  regsub {^eco1_} $name eco1_net_ name
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco1: could not create net $name"
  }
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Fill and decap leave room for the new cells; finish places them again
set fill_removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco1: $fill_removed fill and decap cells removed"

# The global router starts from the routed wires, on the route stage's layer adjustments
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental -allow_congestion

# Nets of the register file
# parity_inject is the CTRL bit whose next state (reset 0, load on a CTRL write) the new bits
# repeat, so its flop gives the clock leaf, scan_en leaf, CTRL write strobe and reset term.
set template [find_inst {parity_inject$_SDFFE_PP0P_}]
set template_gate [logic_driver $template D]
if {![regexp {^OA211x} [[$template_gate getMaster] getName]]} {
  error "eco1: parity_inject's next state is not an OA211 ([[$template_gate getMaster] getName])"
}
set regfile_clock [pin_net $template CLK]
set scan_enable [pin_net $template SE]
set write_ctrl [pin_net $template_gate A2]
set reset_term [pin_net $template_gate C]
# Each new flop drives its copy's read_q gate up to 100 um away, the read-back and a scan link,
# and at the template's drive (SDFHx1) that net's slew was 570 ps at SS against the limit of
# 320 ps, so the new flops take the largest drive of the template's scan flop.
regsub {^SDFHx\d} [[$template getMaster] getName] SDFHx4 flop_master
puts "eco1: template $flop_master, write strobe [$write_ctrl getName], reset term [$reset_term getName]"

proc flop_qn {name} {
  return [pin_net [find_inst $name] QN]
}

# Read-back select: address 0, an access that is not a write, a table read or a table wait
set address_qn {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_qn [flop_qn "regs.addr_q\\\[$bit\\\]\$_DFFE_PP_"]
}
set table_select_qn [flop_qn {regs.table_data_select_q$_DFFE_PP_}]
set write_qn [flop_qn {regs.write_q$_DFFE_PP_}]
set table_wait_qn [flop_qn {regs.table_wait_q$_SDFF_PP0_}]
set access_qn [flop_qn {regs.access_q$_SDFF_PP0_}]

set address_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend address_flops [find_inst "regs.addr_q\\\[$bit\\\]\$_DFFE_PP_"]
}
lassign [mean_centre $address_flops] sx sy
set select_low [add_cell AND5x1_ASAP7_75t_R eco1_ctrl_select_low $sx $sy]
set select_high [add_cell AND5x1_ASAP7_75t_R eco1_ctrl_select_high $sx $sy]
set select_n [add_cell NAND3x1_ASAP7_75t_R eco1_ctrl_select_n $sx $sy]
set select_low_net [new_net eco1_ctrl_select_low]
set select_high_net [new_net eco1_ctrl_select_high]
set select_n_net [new_net eco1_ctrl_select_n]
foreach pin {A B C D} net [lrange $address_qn 0 3] {
  join_pin $select_low $pin $net
}
join_pin $select_low E $table_select_qn
join_pin $select_low Y $select_low_net
foreach pin {A B C D} net [lrange $address_qn 4 7] {
  join_pin $select_high $pin $net
}
join_pin $select_high E $write_qn
join_pin $select_high Y $select_high_net
join_pin $select_n A $select_low_net
join_pin $select_n B $select_high_net
join_pin $select_n C $table_wait_qn
join_pin $select_n Y $select_n_net

# Per copy: the CTRL bit, its next state, the read_q gate and the read-back term
lassign [centre $template] tx ty
set new_flops {}
for {set copy 0} {$copy < 4} {incr copy} {
  set bit [expr {4 + $copy}]

  # Flop and next state, as parity_inject's
  set flop [add_cell $flop_master "predictor.g_copy\\\[$copy\\\].copy.lookup_disable\$_SDFFE_PP0P_" $tx $ty]
  lappend new_flops $flop
  set state_n [new_net eco1_disable${copy}_n]
  set state [new_net eco1_disable${copy}]
  set load_n [new_net eco1_disable${copy}_load_n]
  set next [new_net eco1_disable${copy}_next]
  set invert [add_cell INVx1_ASAP7_75t_R eco1_disable${copy}_inv $tx $ty]
  set load [add_cell NAND2x1_ASAP7_75t_R eco1_disable${copy}_load $tx $ty]
  set hold [add_cell OA211x2_ASAP7_75t_R eco1_disable${copy}_next $tx $ty]
  join_pin $flop CLK $regfile_clock
  join_pin $flop SE $scan_enable
  join_pin $flop D $next
  join_pin $flop QN $state_n
  join_pin $invert A $state_n
  join_pin $invert Y $state
  join_pin $load A [flop_qn "regs.wdata_q\\\[$bit\\\]\$_DFFE_PP_"]
  join_pin $load B $write_ctrl
  join_pin $load Y $load_n
  join_pin $hold A1 $state
  join_pin $hold A2 $write_ctrl
  join_pin $hold B $load_n
  join_pin $hold C $reset_term
  join_pin $hold Y $next

  # read_q of the copy's read cycle
  set read_flop [find_inst "predictor.g_copy\\\[$copy\\\].copy.read_q\$_SDFF_PP0_"]
  set read_next [pin_net $read_flop D]
  lassign [centre $read_flop] rx ry
  set gate [add_cell AND2x2_ASAP7_75t_R eco1_read_enable$copy $rx $ry]
  set gated [new_net eco1_read_enable$copy]
  join_pin $gate A $read_next
  join_pin $gate B $state_n
  join_pin $gate Y $gated
  join_pin $read_flop D $gated

  # Read-back into read_data[bit] while an access to CTRL completes
  set data_flop [find_inst "read_data\\\[$bit\\\]\$_SDFFCE_PP0P_"]
  set data_next [pin_net $data_flop D]
  lassign [centre $data_flop] dx dy
  set term [add_cell NOR3x1_ASAP7_75t_R eco1_read_ctrl$bit $dx $dy]
  set merge [add_cell OR2x2_ASAP7_75t_R eco1_read_merge$bit $dx $dy]
  set term_net [new_net eco1_read_ctrl$bit]
  set merged [new_net eco1_read_merge$bit]
  join_pin $term A $select_n_net
  join_pin $term B $access_qn
  join_pin $term C $state_n
  join_pin $term Y $term_net
  join_pin $merge A $data_next
  join_pin $merge B $term_net
  join_pin $merge Y $merged
  join_pin $data_flop D $merged
}
puts "eco1: [llength $added] cells added, flops $flop_master"

# Hold buffers at the SRAM pins that flow/eco1_hold_pins.tcl lists. Each takes the pin off its
# net and drives it from a BUFx2 placed beside the net's driver.
set hold_file [open $::env(HOLD_PINS)]
set hold_lines [split [string trim [read $hold_file]] \n]
close $hold_file
set hold_buffers 0
foreach line $hold_lines {
  if {[string index $line 0] eq "#"} { continue }
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    error "eco1: unparsed line in $::env(HOLD_PINS): $line"
  }
  lassign $fields macro_name pin_name
  set macro [find_inst $macro_name]
  set data_net [pin_net $macro $pin_name]
  lassign [centre [driver $data_net]] bx by
  set buffer [add_cell BUFx2_ASAP7_75t_R eco1_hold$hold_buffers $bx $by]
  set buffered [new_net eco1_hold$hold_buffers]
  join_pin $buffer A $data_net
  join_pin $buffer Y $buffered
  join_pin $macro $pin_name $buffered
  incr hold_buffers
}
puts "eco1: $hold_buffers hold buffers at SRAM pins"

# Supplies of the new cells
global_connect

# Legalisation moves only the new cells, each with a free site on either side as in the
# placement stages. Every start cell is locked for it and gets its status back after.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} {
    dpl::set_padding_inst $inst 1 1
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {40 20}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# New cells clear of the start wires
if {$keep_wires} {
  # The start wires stay where they are, so a new cell may not sit where a pin of it would touch
  # one. In R19's first trial the flops' SE pins, a bar on M2, shorted untouched M2 wires across
  # their sites. A new cell with a pin or obstruction within the bloat of a start wire's shape
  # gets a blockage over its place and is legalised again. The bloat is the kit's spacing across
  # a layer's direction (17 nm, under its 18 nm) and the end-of-line keep-out along it.
  set dbu [$block getDbUnitsPerMicron]
  set layer_bloat [dict create M1 {17 35} V1 {17 17} M2 {40 17} V2 {17 17} M3 {17 40}]
  proc rect_bins {rect} {
    lassign $rect xl yl xh yh
    set bins {}
    for {set i [expr {$xl / $::dbu}]} {$i <= $xh / $::dbu} {incr i} {
      for {set j [expr {$yl / $::dbu}]} {$j <= $yh / $::dbu} {incr j} {
        lappend bins $i,$j
      }
    }
    return $bins
  }
  proc via_rects {via x y} {
    set rects {}
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[dict exists $::layer_bloat $layer]} {
        lappend rects [list $layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
    return $rects
  }
  # Segments with the layer's or the rule's width and a half-width extension; vias with their
  # boxes. Patch rectangles are not read (their offsets are not available from Tcl).
  proc wire_rects {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set rects {}
    set layer NULL
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set last {}
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last] && [dict exists $::layer_bloat [$layer getName]]} {
          lassign $last x1 y1
          lassign $point x2 y2
          lappend rects [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend rects {*}[via_rects $via {*}$last]
        set bottom [$via getBottomLayer]
        set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        set half [expr {[$layer getWidth] / 2}]
      }
    }
    return $rects
  }
  # Pin and obstruction shapes of a placed cell, supply pins left out
  proc cell_rects {inst} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set rects {}
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $::layer_bloat $layer]} {
        continue
      }
      set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
      switch $orient {
        R0 {}
        MX { lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh }
        MY { lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh }
        R180 {
          lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
          lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
        }
        default { error "eco1: [$inst getName] has orientation $orient" }
      }
      lappend rects [list $layer [expr {$xl + $x}] [expr {$yl + $y}] [expr {$xh + $x}] [expr {$yh + $y}]]
    }
    return $rects
  }
  # The region: the new cells' box, 20 um larger on each side
  set region_box {}
  foreach inst $added {
    set box [$inst getBBox]
    if {$region_box eq {}} {
      set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region_box rx1 ry1 rx2 ry2
      set region_box [list [expr {min($rx1, [$box xMin])}] [expr {min($ry1, [$box yMin])}] \
        [expr {max($rx2, [$box xMax])}] [expr {max($ry2, [$box yMax])}]]
    }
  }
  lassign $region_box rx1 ry1 rx2 ry2
  set margin [expr {20 * $dbu}]
  set rx1 [expr {$rx1 - $margin}]; set ry1 [expr {$ry1 - $margin}]
  set rx2 [expr {$rx2 + $margin}]; set ry2 [expr {$ry2 + $margin}]
  set wire_bins [dict create]
  set wire_rect_count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    foreach rect [wire_rects $wire] {
      lassign $rect layer xl yl xh yh
      if {$xh < $rx1 || $xl > $rx2 || $yh < $ry1 || $yl > $ry2} {
        continue
      }
      incr wire_rect_count
      foreach bin [rect_bins [lrange $rect 1 4]] {
        dict lappend wire_bins $layer,$bin [list [$net getName] $xl $yl $xh $yh]
      }
    }
  }
  puts "eco1: $wire_rect_count shapes of untouched wires on M1 to M3 near the new cells"
  proc rect_conflicts {rect} {
    lassign $rect layer xl yl xh yh
    lassign [dict get $::layer_bloat $layer] bx by
    set xl [expr {$xl - $bx}]; set xh [expr {$xh + $bx}]
    set yl [expr {$yl - $by}]; set yh [expr {$yh + $by}]
    set found {}
    foreach bin [rect_bins [list $xl $yl $xh $yh]] {
      if {![dict exists $::wire_bins $layer,$bin]} {
        continue
      }
      foreach shape [dict get $::wire_bins $layer,$bin] {
        lassign $shape name wxl wyl wxh wyh
        if {$wxl < $xh && $wxh > $xl && $wyl < $yh && $wyh > $yl} {
          lappend found "$name on $layer"
        }
      }
    }
    return $found
  }
  proc cell_conflicts {inst} {
    set found {}
    foreach rect [cell_rects $inst] {
      lappend found {*}[rect_conflicts $rect]
    }
    return [lsort -unique $found]
  }

  # The router only reaches a pin through its own access points, which it finds from the cells
  # alone. In R19's second trial every access point of the QN pin of copy 3's flop lay under an
  # untouched M2 wire, and the router left a short there with no marker in its report. So each
  # signal pin of a new cell needs one access point whose via is clear of the start wires.
  set access_vias [dict create]
  foreach via [[ord::get_db_tech] getVias] {
    if {[$via isDefault]} {
      dict set access_vias [[$via getBottomLayer] getName] $via
    }
  }
  proc blocked_pins {inst} {
    set blocked {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $::access_candidates $pin_name]} {
        error "eco1: no access points read for $pin_name"
      }
      set candidates [dict get $::access_candidates $pin_name]
      set clear 0
      foreach candidate $candidates {
        lassign $candidate layer x y
        set hits {}
        foreach rect [via_rects [dict get $::access_vias $layer] $x $y] {
          lappend hits {*}[rect_conflicts $rect]
        }
        if {![llength $hits]} {
          set clear 1
          break
        }
      }
      if {!$clear} {
        lappend blocked "$pin_name ([llength $candidates] access points)"
      }
    }
    return $blocked
  }
  set access_cells [open $eco_out/reports/eco1_access_cells.txt w]
  foreach inst $added {
    puts $access_cells [$inst getName]
  }
  close $access_cells
  set blockages {}
  for {set round 1} {1} {incr round} {
    # Pin access runs in a session of its own. In this one it marks every net as changed for the
    # incremental global route, whose end then took every wire off (run R20's first trial).
    write_db $eco_out/access.odb
    set ::env(ACCESS_DB) $eco_out/access.odb
    set ::env(ACCESS_CELLS) $eco_out/reports/eco1_access_cells.txt
    set ::env(ACCESS_OUT) $eco_out/reports/eco1_access_points.txt
    exec openroad -exit -no_init -threads $::env(THREADS) flow/eco1_access.tcl >> $eco_out/logs/access.log 2>@1
    set access_candidates [dict create]
    set access_file [open $eco_out/reports/eco1_access_points.txt]
    while {[gets $access_file line] >= 0} {
      set fields [split $line \t]
      dict set access_candidates [lindex $fields 0] [lrange $fields 1 end]
    }
    close $access_file
    set moving {}
    foreach inst $added {
      set found [cell_conflicts $inst]
      if {[llength $found]} {
        puts "eco1: round $round, [$inst getName] touches [join $found {, }]"
        lappend moving $inst
        continue
      }
      set blocked [blocked_pins $inst]
      if {[llength $blocked]} {
        puts "eco1: round $round, no clear access point on [join $blocked {, }]"
        lappend moving $inst
      }
    }
    if {![llength $moving]} {
      break
    }
    if {$round > 20} {
      error "eco1: [llength $moving] new cells still touch start wires after 20 rounds"
    }
    foreach inst $moving {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set statuses [dict create]
    foreach inst [$block getInsts] {
      if {[lsearch -exact $moving $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        dict set statuses [$inst getName] PLACED
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement -max_displacement {40 20}
    dict for {name status} $statuses {
      [$block findInst $name] setPlacementStatus $status
    }
  }
  puts "eco1: new cells clear of the start wires after [expr {$round - 1}] rounds of moves"
  file delete $eco_out/access.odb
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
check_placement -verbose
foreach inst $added {
  set location [$inst getLocation]
  puts "eco1: [$inst getName] [[$inst getMaster] getName] at [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] um"
}

# Scan: each new flop goes between two neighbours of one of the clk chains 0 to 6, after
# legalisation, where it adds the least wire.
set chain_file [open $::env(CHAINS)]
set chains [dict create]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  # Names hold escaped brackets, so the fields are split as text, not read as a Tcl list
  lassign [regexp -all -inline {\S+} $line] chain position name inverting
  dict lappend chains $chain [list $name $inverting]
}
close $chain_file

proc insertion_cost {flop chain_flops position} {
  lassign [centre $flop] fx fy
  lassign [centre [find_inst [lindex $chain_flops $position 0]]] ax ay
  lassign [centre [find_inst [lindex $chain_flops [expr {$position + 1}] 0]]] bx by
  set to_a [expr {abs($fx - $ax) + abs($fy - $ay)}]
  set to_b [expr {abs($fx - $bx) + abs($fy - $by)}]
  set a_b [expr {abs($ax - $bx) + abs($ay - $by)}]
  return [expr {$to_a + $to_b - $a_b}]
}

proc best_position {flop chain_flops} {
  set best {}
  for {set position 0} {$position < [llength $chain_flops] - 1} {incr position} {
    set cost [insertion_cost $flop $chain_flops $position]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $position $cost]
    }
  }
  return $best
}

set lengths {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend lengths [llength [dict get $chains $chain]]
}
puts "eco1: clk chain lengths before [join $lengths { }]"

# Every way of giving the four flops four different chains, kept when the chains end within one
# flop of each other, and the one with the least added scan wire taken
set options [dict create]
foreach flop $new_flops {
  for {set chain 0} {$chain < 7} {incr chain} {
    dict set options [$flop getName] $chain [best_position $flop [dict get $chains $chain]]
  }
}
set best {}
foreach c0 {0 1 2 3 4 5 6} {
  foreach c1 {0 1 2 3 4 5 6} {
    foreach c2 {0 1 2 3 4 5 6} {
      foreach c3 {0 1 2 3 4 5 6} {
        set choice [list $c0 $c1 $c2 $c3]
        if {[llength [lsort -unique $choice]] < 4} {
          continue
        }
        set after $lengths
        set cost 0
        foreach flop $new_flops chain $choice {
          lset after $chain [expr {[lindex $after $chain] + 1}]
          set cost [expr {$cost + [lindex [dict get $options [$flop getName] $chain] 1]}]
        }
        if {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after] > 1} {
          continue
        }
        if {$best eq "" || $cost < [lindex $best 1]} {
          set best [list $choice $cost $after]
        }
      }
    }
  }
}
if {$best eq ""} {
  error "eco1: no way to add four flops to the clk chains within one flop of each other"
}
lassign $best choice cost lengths
puts "eco1: clk chain lengths after [join $lengths { }], [expr {$cost / 1000.0}] um of scan wire added"
set placed_in {}
foreach flop $new_flops chain $choice {
  lappend placed_in [list $flop $chain [lindex [dict get $options [$flop getName] $chain] 0]]
}

foreach entry $placed_in {
  lassign $entry flop chain position
  set chain_flops [dict get $chains $chain]
  set after [find_inst [lindex $chain_flops [expr {$position + 1}] 0]]
  # The link may hold the hold stage's buffers, which then sit ahead of the new flop
  set link [pin_net $after SI]
  join_pin $flop SI $link
  join_pin $after SI [pin_net $flop QN]
  dict set chains $chain [linsert $chain_flops [expr {$position + 1}] [list [$flop getName] yes]]
  puts "eco1: [$flop getName] on chain $chain between positions $position and [expr {$position + 1}]"
}

set chain_out [open $eco_out/scan_chains.txt w]
puts $chain_out "# Written by flow/eco1_change.tcl from the chains of the start database and the new flops."
puts $chain_out "# Position 0 takes scan_in, the last drives scan_out."
puts $chain_out "# An inverting flop drives the next stage from QN, so it shifts out the complement of its state."
puts $chain_out "# chain position instance inverting"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach entry [dict get $chains $chain] {
    puts $chain_out "$chain $position [lindex $entry 0] [lindex $entry 1]"
    incr position
  }
}
close $chain_out

# Only the touched nets lose their wires
puts "eco1: [dict size $touched] nets to route again"
set touched_file [open $eco_out/reports/eco1_nets.txt w]
dict for {name net} $touched {
  puts $touched_file $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $touched_file

# Guides for the touched nets from the incremental global route, which takes every other net's
# route from its wires. A full global route here gave every net new guides, and the router
# then reopened untouched clock nets across the die (762 markers after its first iteration).
global_route -end_incremental -congestion_report_file $eco_out/reports/congestion_eco1.rpt
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco1: $unrouted nets without wires before detailed routing"
if {$unrouted > [dict size $touched]} {
  error "eco1: $unrouted nets without wires, more than the [dict size $touched] touched nets"
}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    error "eco1: touched net $name has no global route"
  }
}

if {!$keep_wires} {
  # The clock tree's non-default rules come off every untouched net for the router and go back
  # after it. With them in place the router read the pin vias of 231 untouched clock nets next to
  # the rails as spacing errors (513 of its 762 markers after the first iteration) and reopened
  # those nets across the die. R13's ECO, which did not converge, was held by M1 and M2 spacing
  # markers of the same count.
  set held_rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $touched [$net getName]]} {
      dict set held_rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "eco1: non-default rules held off [dict size $held_rules] untouched nets for routing"
} else {
  # The clock tree's non-default rules stay on. In R18 they came off every untouched net for the
  # router, because with them in place the router reopened 231 untouched clock nets (513 of its 762
  # markers after the first iteration were their pin vias next to the rails). Held as fixed wiring,
  # those nets are no longer the router's to reopen, and it sees their true widths.
  # Every untouched net is held as fixed wiring for the router and gets its own wire back after it.
  # The router takes a net as fixed when the first path of its wire is FIXED, and then neither rips
  # it up nor moves it. In R18 it moved 11 untouched neighbours of the new cells and wrote the 230
  # clock nets whose rules were held off back as taper segments, so that 304 nets read as routed
  # again against the 63 that the change touches. The held wire is an exact copy of the start
  # wire, and it goes back unchanged after routing.
  proc first_point {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH && $layer eq "NULL"} {
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_POINT && $layer ne "NULL"} {
        return [list $layer {*}[$decoder getPoint]]
      }
    }
    error "eco1: wire of net [[$wire getNet] getName] has no path with a point"
  }
  set held_wires [dict create]
  set held_sizes [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lassign [first_point $wire] layer x y
    odb::dbWire_destroy $wire
    set held [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $held
    $encoder newPath $layer FIXED
    $encoder addPoint $x $y
    $encoder end
    $held append $copy
    dict set held_wires [$net getName] $copy
    dict set held_sizes [$net getName] [$held length]
  }
  puts "eco1: [dict size $held_wires] untouched nets held as fixed wiring for routing"

}

# DRT_PASSES bounds the router for trials
set bound {}
if {[info exists ::env(DRT_PASSES)] && $::env(DRT_PASSES) ne ""} {
  set bound [list -droute_end_iter $::env(DRT_PASSES)]
}
detailed_route -output_drc $eco_out/reports/eco1_route_drc.rpt -save_guide_updates -verbose 1 {*}$bound
# The router's markers at its end: the report must exist and hold none
set drc_report $eco_out/reports/eco1_route_drc.rpt
if {![file exists $drc_report]} {
  error "eco1: the router wrote no marker report"
}
set drc_file [open $drc_report]
set drc_text [read $drc_file]
close $drc_file
set markers [regexp -all -line {^\s*violation type} $drc_text]
if {!$markers && [string trim $drc_text] ne ""} {
  error "eco1: the router's marker report holds lines that are not markers"
}
puts "eco1: $markers router markers at the end"
if {$markers} {
  exit 1
}
if {!$keep_wires} {
  dict for {name rule} $held_rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
} else {
  # The shapes of a wire as a sorted list: segments by layer and end points, vias by name and
  # place, and the count of patch rectangles (their offsets are not read from Tcl).
  proc wire_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set rects 0
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last] && $last ne $point} {
          lappend shapes [list $layer {*}[lsort -integer -index 0 [lsort -integer -index 1 [list $last $point]]]]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes [list [$via getName] {*}$last]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        incr rects
      }
    }
    return [list $rects [lsort -unique $shapes]]
  }

  # An untouched net whose wire the router wrote with other shapes was moved, and its start wire
  # could then short the new routes: the stage stops and keeps the database for a look. A net
  # written again with the same shapes (the clock nets with their rules held off) only changes
  # its encoding.
  set rewritten 0
  set moved {}
  dict for {name copy} $held_wires {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      lappend moved $name
    } elseif {[wire_shapes $wire] ne [wire_shapes $copy]} {
      lappend moved $name
    } elseif {[$wire length] != [dict get $held_sizes $name]} {
      incr rewritten
    }
  }
  puts "eco1: the router wrote $rewritten held nets again (other opcode count) with the same shapes"
  if {[llength $moved]} {
    puts "eco1: the router moved [llength $moved] held nets: [lrange $moved 0 19]"
    write_db $eco_out/routed_moved.odb
    exit 1
  }
  dict for {name copy} $held_wires {
    $copy attach [$block findNet $name]
  }
  puts "eco1: [dict size $held_wires] untouched nets have their start wires back"

  # The router's end report missed the short of R19's second trial, so every shape of the
  # touched nets is checked against the untouched wires around it on all routing and cut
  # layers. A bloat of 1 nm catches shapes that only abut.
  set layer_bloat [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      dict set layer_bloat [$layer getName] {1 1}
    }
  }
  set touched_rects {}
  dict for {name value} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      foreach rect [wire_rects $wire] {
        lappend touched_rects [list $name {*}$rect]
      }
    }
  }
  lassign [lrange [lindex $touched_rects 0] 2 end] rx1 ry1 rx2 ry2
  foreach rect $touched_rects {
    lassign $rect name layer xl yl xh yh
    set rx1 [expr {min($rx1, $xl)}]; set ry1 [expr {min($ry1, $yl)}]
    set rx2 [expr {max($rx2, $xh)}]; set ry2 [expr {max($ry2, $yh)}]
  }
  set wire_bins [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    foreach rect [wire_rects $wire] {
      lassign $rect layer xl yl xh yh
      if {$xh < $rx1 || $xl > $rx2 || $yh < $ry1 || $yl > $ry2} {
        continue
      }
      foreach bin [rect_bins [lrange $rect 1 4]] {
        dict lappend wire_bins $layer,$bin [list [$net getName] $xl $yl $xh $yh]
      }
    }
  }
  set shorts {}
  foreach rect $touched_rects {
    foreach found [rect_conflicts [lrange $rect 1 end]] {
      lappend shorts "[lindex $rect 0] with $found at [expr {[lindex $rect 2] / double($dbu)}] [expr {[lindex $rect 3] / double($dbu)}] um"
    }
  }
  set shorts [lsort -unique $shorts]
  puts "eco1: [llength $touched_rects] shapes of touched nets, [llength $shorts] shorts with untouched wires"
  if {[llength $shorts]} {
    foreach short [lrange $shorts 0 19] {
      puts "eco1: short $short"
    }
    write_db $eco_out/routed_short.odb
    exit 1
  }
}
write_db $eco_out/routed.odb
