# Floorplan: outline, macro row, pins, M7 reservation, taps
source flow/read_kit.tcl
read_verilog $::env(NETLIST)
link_design lopper_lsu
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline, frozen at the RTL freeze: 1.5:1 at 46% of the frozen netlist's area at global placement
set site_width 0.054
set row_height 0.270
set core_width 218.322
set core_height 145.800
set margin 1.080
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# The netlist's own estimate, with plain flops at the size of their scan twin and a buffer on
# every port, is reported against the frozen core so that a grown netlist shows here first.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set cell_area [expr {$cell_area + [llength [$block getBTerms]] * $buffer_area}]
set estimate [expr {($cell_area * 1.011 + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, estimated utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $estimate}]]
if {$estimate > 0.48} {
  error "floorplan: the netlist needs more than the frozen core allows"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macro row against the north edge
# Each copy is two mirrored pairs. A pair faces one channel, where both macros have their pins.
set macro_width 8.360
set macro_height 42.000
set channel 5.400
set spacing 0.540
set group_width [expr {4 * $macro_width + 2 * $channel + $spacing}]
set core_left $margin
set core_right [expr {$margin + $core_width}]
set macro_y [expr {floor(($margin + $core_height - $macro_height) / 0.048) * 0.048}]
set gap [expr {$core_width - 4 * $group_width - 2 * $spacing}]
if {$gap < 10.0} {
  error "floorplan: core width $core_width um leaves a central gap of $gap um"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 16} {
  error "floorplan: expected 16 fakeram7_256x32, found [llength $macros]"
}

set group_pitch [expr {$group_width + $spacing}]
set group_left [list $core_left [expr {$core_left + $group_pitch}] \
  [expr {$core_right - $group_pitch - $group_width}] [expr {$core_right - $group_width - 0.1}]]
set bank_offset [list 0.0 [expr {$macro_width + $channel}] \
  [expr {2 * $macro_width + $channel + $spacing}] [expr {3 * $macro_width + 2 * $channel + $spacing}]]
set bank_orient {MY R0 MY R0}
foreach name $macros {
  set plain [string map {\\ ""} $name]
  if {![regexp {copy\[?_?(\d)\]?.*bank\[?_?(\d)\]?} $plain -> copy bank]} {
    error "floorplan: cannot read copy and bank from $name"
  }
  set x [expr {[lindex $group_left $copy] + [lindex $bank_offset $bank]}]
  set x [expr {ceil($x / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $x $macro_y] -orientation [lindex $bank_orient $bank]
}

# Rows stop 2 um below the macros, and the x halo of half a channel leaves no rows between them
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$channel / 2}] -halo_width_y 2.0

# Channels between facing pins hold routes only, since their short rows get no taps
foreach left $group_left {
  foreach offset [list $macro_width [expr {3 * $macro_width + $channel + $spacing}]] {
    set x1 [expr {$left + $offset}]
    set x2 [expr {$x1 + $channel}]
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round(($macro_y - 2.0) * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round(($margin + $core_height) * $dbu)}]]
  }
}

# Pins by edge, dispatch slots over their predictor copies
set die_top $die_height
proc pin_list {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend pins [$term getName]
      }
    }
  }
  return $pins
}

proc bus_bits {name first count} {
  set pins {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set pin "$name\[$bit\]"
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
      error "floorplan: no port $pin"
    }
    lappend pins $pin
  }
  return $pins
}

for {set slot 0} {$slot < 4} {incr slot} {
  set pins [concat [bus_bits disp_valid $slot 1] [bus_bits disp_store $slot 1] \
    [bus_bits disp_age [expr {9 * $slot}] 9] [bus_bits disp_pc [expr {18 * $slot}] 18] \
    [bus_bits disp_src_tag [expr {16 * $slot}] 16] [bus_bits disp_src_ready [expr {2 * $slot}] 2]]
  set x1 [expr {[lindex $group_left $slot] + 1.0}]
  set x2 [expr {$x1 + $group_width - 2.0}]
  set_io_pin_constraint -pin_names $pins -region top:$x1-$x2
}

set gap_left [expr {[lindex $group_left 1] + $group_width}]
set gap_right [lindex $group_left 2]
set_io_pin_constraint -pin_names [pin_list {clk rst_n ret_* flush_* disp_iq_free* disp_lq_free*}] \
  -region top:$gap_left-$gap_right

set_io_pin_constraint -pin_names [pin_list {iss_* ld_* st_*}] -region bottom:*
set_io_pin_constraint -pin_names [pin_list {wake_*}] -region left:*
set_io_pin_constraint -pin_names [pin_list {reg_* scan_* test_mode}] -region right:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# One M7 track in three stays free for the core's routes over the block
# The tracks are taken in order, skipping those next to an M5 strap pair, where the stacks up
# to M8 land. The count falls behind a third beside each pair and catches up after it, so the
# block as a whole keeps a third reserved.
source flow/grid.tcl
set m7 [[ord::get_db_tech] findLayer M7]
set track_pitch 0.064
set track_offset 0.016
set track_width 0.032
set m7_spacing 0.040
set strap_edges {}
for {set x [expr {$margin + $m5_strap_offset}]} {$x < $margin + $core_width} {set x [expr {$x + $m5_strap_pitch}]} {
  lappend strap_edges [list [expr {$x - $m5_strap_width / 2}] [expr {$x + 1.5 * $m5_strap_width + $m5_strap_spacing}]]
}
set die_top_dbu [expr {round($die_height * $dbu)}]
set track_count 0
set reserved_count 0
for {set x $track_offset} {$x < $die_width} {set x [expr {$x + $track_pitch}]} {
  incr track_count
  set clear 1
  foreach edges $strap_edges {
    if {$x + $track_width / 2 + $m7_spacing > [lindex $edges 0] && $x - $track_width / 2 - $m7_spacing < [lindex $edges 1]} {
      set clear 0
    }
  }
  if {$clear && 3 * $reserved_count < $track_count} {
    set x1 [expr {round(($x - $track_width / 2) * $dbu)}]
    set x2 [expr {round(($x + $track_width / 2) * $dbu)}]
    odb::dbObstruction_create $block $m7 [expr {max($x1, 0)}] 0 $x2 $die_top_dbu
    incr reserved_count
  }
}
puts "floorplan: $reserved_count of $track_count M7 tracks reserved"

write_db $::env(OUT)/floorplan.odb
