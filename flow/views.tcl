# Hand-off views of one corner and mode: Liberty model, SPEF and abstract
# Each corner and mode gets a session of its own. With both corners loaded, the fast model took
# its clock-to-output delays from the slow corner.
set corner $::env(CORNER)
switch $corner {
  slow {
    set libraries lib/*.lib
    set suffix ss
  }
  fast {
    set libraries lib/FF/*.lib
    set suffix ff
  }
  default {
    error "views: CORNER is $corner, not slow or fast"
  }
}
set mode $::env(MODE)
switch $mode {
  func {
    set prefix ""
  }
  shift {
    set prefix _shift
  }
  default {
    error "views: MODE is $mode, not func or shift"
  }
}
source flow/timing_libs.tcl
read_timing_libs $::env(KIT_DIR)/$libraries $::env(OUT)/timing_lib

set database $::env(OUT)/final.odb
if {[info exists ::env(DB)]} {
  set database $::env(DB)
}
if {![file isfile $database]} {
  error "views: database $database does not exist"
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]
set views $::env(OUT)/views
file mkdir $views

# Abstract, in the slow functional session alone since it depends on neither corner nor mode.
# It is written before extraction, which drops the router's patches from the database.
if {$corner eq "slow" && $mode eq "func"} {
  # Reserved M7 tracks
  # The floorplan keeps one M7 track in three for the core's routes over the block, as full-height
  # obstructions. write_abstract_lef would cover all of M7, so its M7 obstruction is replaced
  # below by the strips between these tracks.
  set m7 [[ord::get_db_tech] findLayer M7]
  set spacing [$m7 getSpacing]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      error "views: the M7 obstruction at x [expr {[$box xMin] / $dbu}] um does not span the die"
    }
    lappend reserved [list [$box xMin] [$box xMax]]
  }
  if {[llength $reserved] == 0} {
    error "views: no reserved M7 tracks in $database"
  }
  set reserved [lsort -integer -index 0 $reserved]
  set reserved_left [lmap track $reserved {lindex $track 0}]

  # The block's own M7 metal must stay one spacing clear of every reserved track, or the strips
  # would hide it from the core
  proc check_m7 {x1 x2 owner} {
    global reserved reserved_left spacing dbu
    set index [lsearch -integer -sorted -bisect $reserved_left [expr {$x2 + $spacing - 1}]]
    if {$index < 0} {
      return
    }
    lassign [lindex $reserved $index] left right
    if {$x1 < $right + $spacing} {
      error "views: $owner has M7 metal from x [expr {$x1 / $dbu}] to [expr {$x2 / $dbu}] um,\
        within one spacing of the reserved track at [expr {$left / $dbu}] um"
    }
  }

  proc check_via {via x owner} {
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        check_m7 [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] $owner
      }
    }
  }

  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set owner "net [$net getName]"
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          check_via $via [lindex [$box getViaXY] 0] $owner
        } elseif {[[$box getTechLayer] getName] eq "M7"} {
          check_m7 [$box xMin] [$box xMax] $owner
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set piece [$shape cget -shape]
        if {[$piece isVia]} {
          set via [$piece getTechVia]
          if {$via eq "NULL"} {
            set via [$piece getVia]
          }
          check_via $via [lindex [$piece getViaXY] 0] $owner
        } elseif {[[$piece getTechLayer] getName] eq "M7"} {
          check_m7 [$piece xMin] [$piece xMax] $owner
        }
      }
    }
  }

  # Abstract
  # Every occupied layer is obstructed over the whole block, except M7, where the strips stop one
  # spacing short of each reserved track so that the core's wire on it meets the spacing rule.
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set start [lsearch -exact $lines "  OBS"]
  set layer [lsearch -exact -start [expr {max($start, 0)}] $lines "    LAYER M7 ;"]
  if {$start < 0 || $layer < 0 || ![string match "*RECT*" [lindex $lines $layer+1]]
      || [string match "*RECT*" [lindex $lines $layer+2]]} {
    error "views: $lef has no single M7 obstruction to replace"
  }
  set bottom [expr {[$die yMin] / $dbu}]
  set top [expr {[$die yMax] / $dbu}]
  set strips {}
  set left [$die xMin]
  foreach track $reserved {
    lappend strips [list $left [expr {[lindex $track 0] - $spacing}]]
    set left [expr {[lindex $track 1] + $spacing}]
  }
  lappend strips [list $left [$die xMax]]
  set rects {}
  foreach strip $strips {
    lassign $strip x1 x2
    if {$x2 > $x1} {
      lappend rects "     RECT  [expr {$x1 / $dbu}] $bottom [expr {$x2 / $dbu}] $top ;"
    }
  }
  set handle [open $lef w]
  puts -nonewline $handle [join [lreplace $lines $layer+1 $layer+1 {*}$rects] \n]
  close $handle
  puts "views: $lef, [llength $reserved] M7 tracks left to the core, [llength $rects] M7 strips"

  # LVS netlist
  # Every instance of the database with its supply pins, taps, decaps and fill among them, for
  # the chip's LVS against the GDS. The timing netlist leaves the physical cells out.
  set lvs $views/final_lvs.v
  write_verilog -include_pwr_gnd $lvs
  puts "views: $lvs, [llength [$block getInsts]] instances"
}

# Parasitics
# The functional session of each corner extracts them as the sign-off does, with the platform's
# via resistance and extraction rules, max RC at SS and min RC at FF. The shift session of the
# corner reads the same SPEF.
set spef $views/${design}_$suffix.spef
if {$mode eq "func"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  set handle [open $rules]
  set text [read $handle]
  close $handle
  if {![regexp -line {^DensityRate\s+(\d+)} $text -> rule_corners]} {
    error "views: $rules gives no DensityRate line"
  }
  # The ASAP7 rules hold one process corner, so max and min RC are the same model and both
  # SPEF files carry the same values. Rules with more corners would need an index a corner.
  if {$rule_corners != 1} {
    error "views: $rules holds $rule_corners process corners, and the session takes model 0 for both"
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  puts "views: $spef"
} elseif {![file isfile $spef]} {
  error "views: $spef does not exist, and the functional session of corner $corner writes it"
}
read_spef $spef
puts "views: parasitics from $spef"

# Constraints without drivers and loads
# The model is written from a copy of the mode's SDC without set_driving_cell and set_load. The
# clock port's driving cell would count into every arc. write_timing_model keeps the port loads in
# the input capacitances and in the arrivals that its clock-to-output tables start from, so the
# chip's own loads would count twice.
set handle [open $::env(SDC)]
set lines [split [read $handle] \n]
close $handle
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    if {[string match {*\\} [string trimright $line]]} {
      error "views: a set_driving_cell or set_load in $::env(SDC) goes on to the next line"
    }
    incr dropped
  } else {
    lappend kept $line
  }
}
set model_sdc $::env(OUT)/timing_model_${corner}_$mode.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "views: $model_sdc, $dropped set_driving_cell and set_load lines left out"

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing model
# write_timing_model sets the SDC's derates aside, so this model is kept out of the views. The
# views build folds the derates into it from the flat timing at the ports (scripts/fold_derates.py).
set models $::env(OUT)/timing_models
file mkdir $models
set model $models/$design${prefix}_$suffix.lib
write_timing_model -library_name $design${prefix}_$suffix -cell_name $design $model
puts "views: $model"
