# Post-route ECO on the extracted wires of the routed database.
# ECO_SCOPE=swap (the default) swaps cell flavours only. The R, L and SL flavours of a cell differ
# only in their threshold implant layers, so every wire stands and nothing is routed again.
# ECO_SCOPE=full repairs slew, capacitance, setup and hold with sizing and buffers and routes the
# changed nets again. On R11's database (run R13) its router swept the whole die in every
# iteration and still had 530 markers after four (2 h 41 min), so make signoff uses the swap
# scope, and the global-route stage repairs with margins so that little is left for it.
set scope swap
if {[info exists ::env(ECO_SCOPE)] && $::env(ECO_SCOPE) ne ""} {
  set scope $::env(ECO_SCOPE)
}
if {$scope ni {swap full}} {
  error "eco: ECO_SCOPE must be swap or full, not $scope"
}
set corners {slow fast}
source flow/read_kit.tcl
read_db $::env(OUT)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The nets that the repairs change are estimated with the fitted wire RC, as in the earlier stages
source flow/layer_rc.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] [get_lib_cells DFFHQx4*]]
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
set block [ord::get_db_block]

# Extracted wires at both corners, only once the database is written
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUT)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUT)/$name.spef
  }
}

proc report_corners {label} {
  foreach corner {slow fast} {
    puts "$label, corner $corner"
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set report $::env(OUT)/reports/eco_${label}_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set file [open $report]
  set violations [regexp -all {\(VIOLATED\)} [read $file]]
  close $file
  puts "$label: $violations slew and capacitance violations"
}

# Wires as routed, extracted in a session of their own, since extraction here would drop the
# router's patches from the database that this stage writes
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)/routed.spef
}
report_corners before

if {$scope eq "swap"} {
  source flow/eco_swap.tcl
  write_db $::env(OUT)/eco.odb
  exit
}

# Every cell as it stands (footprint, place and connections), so that the cells that the
# repairs add, resize, move or reconnect, and their nets, can be found afterwards. The R, L and
# SL flavours of a cell differ only in their threshold implant layers, so a swap between them
# keeps its wires.
proc cell_state {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    lappend pins [[$pin getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
proc changed_cells {block before} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The repairs run with no global routes loaded. The global router's incremental mode builds
# the routes of a net from its routed wires, and on R11 the repairs stopped there (RSZ-0074 in
# repair_design, GRT-0703 in repair_timing: no segment reaches the pin position). It also
# destroyed the wires of every net that a swap touched, which left 88 nets open after a
# swap-only ECO. Without guides the router holds no routes, and the repairs estimate the nets
# that they change from the placement until the next extraction.
foreach net [$block getNets] {
  $net clearGuides
}
est::set_parasitics_src placement

# Slew and capacitance first, then setup by swaps, sizing and buffers, then hold. Pin swaps
# would leave the routed wires on the old pins, so they are off. A trial that began with the
# swaps crashed in the global router's callback on the first swap (signal 11 in addDirtyNet),
# while after repair_design the same swaps ran.
repair_design
report_corners design
repair_timing -setup -skip_pin_swap -repair_tns 100
report_corners setup
repair_timing -hold -skip_pin_swap -hold_margin 5 -repair_tns 100
report_corners repaired

# Only new and resized cells move in legalisation, and only they get a free site each side.
# Global padding would hold the locked cells to it too, and on R09's database, placed without
# it, the check failed (DPL-0011). Without any padding the router stopped on R11 in its third
# iteration with no access point on a flop's SI pin (DRT-1231). We put that down to a new cell
# abutting the flop, since no two cells abut after the route stage.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex [cell_state $inst] 0]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement -max_displacement {40 20}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of the changed cells lose their wires and are routed again
set touched [dict create]
set changed [changed_cells $block $before]
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells added, resized or moved, [dict size $touched] nets to route again"

# With no footprint changed every wire stays, and the router would sweep the whole die for nothing
if {[dict size $touched] == 0} {
  write_db $::env(OUT)/eco.odb
  extract_and_read eco_after
  report_corners after
  exit
}

# Guides for the nets to route again, on the route stage's layer adjustments. The global router
# leaves the routed wires in place.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -allow_congestion -congestion_report_file $::env(OUT)/reports/congestion_eco.rpt
global_connect
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets without wires before detailed routing"

# DRT_PASSES bounds the router here too, for trials
set bound {}
if {[info exists ::env(DRT_PASSES)] && $::env(DRT_PASSES) ne ""} {
  set bound [list -droute_end_iter $::env(DRT_PASSES)]
}
detailed_route -output_drc $::env(OUT)/reports/eco_route_drc.rpt -save_guide_updates -verbose 1 {*}$bound
write_db $::env(OUT)/eco.odb

extract_and_read eco_after
report_corners after
