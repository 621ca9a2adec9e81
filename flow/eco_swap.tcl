# Flavour-swap ECO, sourced by flow/eco.tcl with the routed database and its extracted wires
# loaded at SS (slow) and FF (fast). Only the threshold flavour of combinational cells changes
# (R, L, SL), so the wires, pins and placement stay as routed. Sequential cells have no L or SL
# view at SS in the kit. Setup, then slew, then hold swap data cells only; each batch is kept
# only when it gains and does not make the other check worse, and undone otherwise. Clock
# buffers come last, one at a time, for the paths that still fail.

proc swap_target {inst flavour} {
  set master [$inst getMaster]
  if {[$master isSequential]} { return "" }
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base current]} { return "" }
  if {$current eq $flavour} { return "" }
  set target ${base}_ASAP7_75t_$flavour
  if {[llength [get_lib_cells -quiet $target]] == 0} { return "" }
  return $target
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Cells on the data paths of the given path ends, by name
proc path_insts {path_ends} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 0} { continue }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL"} { dict set insts [$inst getName] $inst }
    }
  }
  return $insts
}

# The same cell in both corners' libraries; the slow one names it
proc set_cell {inst master_name} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $master_name] 0]
}

# Swaps each cell of insts to the flavour that pick_flavour gives it; returns {inst old_master}
proc swap_batch {insts pick_flavour} {
  set batch {}
  dict for {name inst} $insts {
    if {[on_clock_net $inst]} { continue }
    set target [swap_target $inst [{*}$pick_flavour $inst]]
    if {$target eq ""} { continue }
    set old [[$inst getMaster] getName]
    set_cell $inst $target
    lappend batch [list $inst $old]
  }
  return $batch
}

proc undo_batch {batch} {
  foreach item $batch {
    lassign $item inst old
    set_cell $inst $old
  }
}

proc setup_state {} { list [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] }
proc hold_state {} { list [worst_slack -min -scene fast] [total_negative_slack -min -scene fast] }
# Pins over the slew limit, from a report of the check
proc slew_report {} {
  set path $::env(OUT)/reports/eco_swap_slew.rpt
  report_check_types -max_slew -violators -digits 3 > $path
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
proc slew_violators {} { regexp -all {\(VIOLATED\)} [slew_report] }

proc fastest {inst} { return SL }
# One step slower: SL to L, L to R
proc slower {inst} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
  return [dict get {SL L L R R R} $flavour]
}

set swaps_setup 0
set swaps_slew 0
set swaps_hold 0

# Setup: cells of the failing paths at SS to SL, while hold at FF does not get worse
for {set round 1} {$round <= 10} {incr round} {
  lassign [setup_state] wns tns
  lassign [hold_state] whs ths
  if {$wns >= 0} { break }
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 5 -slack_max 0.0]
  set batch [swap_batch [path_insts $ends] fastest]
  if {[llength $batch] == 0} {
    puts "eco swap: setup round $round, no cell left to swap"
    break
  }
  # Cells of this batch on hold paths that now fail go back
  lassign [hold_state] whs2 ths2
  if {$whs2 < min($whs, 0.0)} {
    set failing [path_insts [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
      -endpoint_path_count 5 -slack_max 0.0]]
    set keep {}
    set back {}
    foreach item $batch {
      if {[dict exists $failing [[lindex $item 0] getName]]} { lappend back $item } else { lappend keep $item }
    }
    undo_batch $back
    set batch $keep
  }
  lassign [setup_state] wns2 tns2
  lassign [hold_state] whs2 ths2
  puts [format "eco swap: setup round %d, %d cells to SL, setup %.1f -> %.1f ps (TNS %.1f -> %.1f), hold %.1f -> %.1f ps" \
    $round [llength $batch] $wns $wns2 $tns $tns2 $whs $whs2]
  if {$tns2 <= $tns || $whs2 < min($whs, 0.0)} {
    undo_batch $batch
    puts "eco swap: setup round $round gained nothing and is undone"
    break
  }
  incr swaps_setup [llength $batch]
}

# Slew at SS: drivers of the nets over the limit to SL, for their stronger drive
foreach pass {1 2} {
  set over [slew_violators]
  if {$over == 0} { break }
  lassign [setup_state] wns tns
  lassign [hold_state] whs ths
  set drivers [dict create]
  foreach line [split [slew_report] "\n"] {
    if {![regexp {^\s*(\S+)/([^/\s]+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} { continue }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { continue }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [$other getInst] }
    }
  }
  set batch [swap_batch $drivers fastest]
  set over2 [slew_violators]
  lassign [setup_state] wns2 tns2
  lassign [hold_state] whs2 ths2
  puts [format "eco swap: slew pass %d, %d drivers to SL, %d -> %d pins over, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
    $pass [llength $batch] $over $over2 $wns $wns2 $whs $whs2]
  if {[llength $batch] == 0} { break }
  if {$over2 >= $over || $whs2 < min($whs, 0.0) || $wns2 < min($wns, 0.0)} {
    undo_batch $batch
    puts "eco swap: slew pass $pass undone"
    break
  }
  incr swaps_slew [llength $batch]
}

# Hold at FF: cells of the failing paths one flavour slower, while setup at SS does not get worse
for {set round 1} {$round <= 5} {incr round} {
  lassign [hold_state] whs ths
  if {$whs >= 0} { break }
  lassign [setup_state] wns tns
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 5 -slack_max 0.0]
  set batch [swap_batch [path_insts $ends] slower]
  lassign [hold_state] whs2 ths2
  lassign [setup_state] wns2 tns2
  puts [format "eco swap: hold round %d, %d cells slower, hold %.1f -> %.1f ps (TNS %.1f -> %.1f), setup %.1f -> %.1f ps" \
    $round [llength $batch] $whs $whs2 $ths $ths2 $wns $wns2]
  if {[llength $batch] == 0} { break }
  if {$ths2 <= $ths || $wns2 < min($wns, 0.0)} {
    undo_batch $batch
    puts "eco swap: hold round $round gained nothing or cost setup, undone"
    break
  }
  incr swaps_hold [llength $batch]
}

# Clock arrival by flavour, for paths that still fail once their data cells are swapped. A clock
# buffer that only the capture register's clock passes through is made slower for setup and
# faster for hold, and one that only the launch register's clock passes through the other way.
# Buffers that both clocks share move both ends alike, so they are left as they are.
proc faster {inst} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
  return [dict get {R L L SL SL SL} $flavour]
}

# Buffers and inverters from a clock pin up to the clock port, nearest first, through clock gates
proc clock_buffers {iterm} {
  set chain {}
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend chain $inst
      set iterm [$inst findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $chain
}

# The clock pin of the register or macro that holds an STA pin, or NULL for a port
proc clock_iterm {pin} {
  if {[get_property $pin is_port]} { return NULL }
  set cell [get_cells -of_objects $pin]
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} { return NULL }
  return [sta::sta_to_db_pin [lindex $clock_pins 0]]
}

# Candidates as {inst direction}: capture-only buffers get capture_direction, launch-only ones
# the other direction
proc skew_candidates {path_ends capture_direction launch_direction} {
  set candidates {}
  set seen [dict create]
  foreach path_end $path_ends {
    set capture [clock_buffers [clock_iterm [get_property $path_end endpoint]]]
    set launch [clock_buffers [clock_iterm [get_property $path_end startpoint]]]
    set capture_names [lmap inst $capture { $inst getName }]
    set launch_names [lmap inst $launch { $inst getName }]
    foreach inst $capture {
      set name [$inst getName]
      if {$name in $launch_names || [dict exists $seen $name]} { continue }
      dict set seen $name 1
      lappend candidates $inst $capture_direction
    }
    foreach inst $launch {
      set name [$inst getName]
      if {$name in $capture_names || [dict exists $seen $name]} { continue }
      dict set seen $name 1
      lappend candidates $inst $launch_direction
    }
  }
  return $candidates
}

# One buffer at a time, kept only when the check gains and the other one does not get worse
proc skew_round {check path_ends capture_direction launch_direction} {
  set kept 0
  foreach {inst direction} [skew_candidates $path_ends $capture_direction $launch_direction] {
    set target [swap_target $inst [$direction $inst]]
    if {$target eq ""} { continue }
    lassign [setup_state] wns tns
    lassign [hold_state] whs ths
    set old [[$inst getMaster] getName]
    set_cell $inst $target
    lassign [setup_state] wns2 tns2
    lassign [hold_state] whs2 ths2
    if {$check eq "setup"} {
      set gain [expr {$tns2 > $tns && $wns2 >= $wns && $whs2 >= min($whs, 0.0)}]
    } else {
      set gain [expr {$ths2 > $ths && $whs2 >= $whs && $wns2 >= min($wns, 0.0)}]
    }
    if {!$gain} {
      set_cell $inst $old
      continue
    }
    puts [format "eco swap: %s clock, %s %s -> %s, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
      $check [$inst getName] $old $target $wns $wns2 $whs $whs2]
    incr kept
  }
  return $kept
}

set swaps_clock 0
for {set round 1} {$round <= 3} {incr round} {
  if {[worst_slack -max -scene slow] >= 0} { break }
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -slack_max 0.0]
  set kept [skew_round setup $ends slower faster]
  incr swaps_clock $kept
  if {$kept == 0} { break }
}
for {set round 1} {$round <= 3} {incr round} {
  if {[worst_slack -min -scene fast] >= 0} { break }
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -slack_max 0.0]
  set kept [skew_round hold $ends faster slower]
  incr swaps_clock $kept
  if {$kept == 0} { break }
}

puts "eco swap: $swaps_setup swaps for setup, $swaps_slew for slew, $swaps_hold for hold, $swaps_clock clock buffers"
report_corners swapped
