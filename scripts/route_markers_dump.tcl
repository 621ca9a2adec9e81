# Geometry around the detailed router's markers, for route_markers.py
source flow/read_kit.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(DUMP) w]

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out "dbu $dbu"
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"

# Instances, macro pins, port pins
set bin 2000
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [box_text $box]"
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        puts $out "macro_pin [$inst getName] [[$iterm getMTerm] getName] [$layer getName] [box_text $rect]"
      }
    }
    continue
  }
  puts $out "cell [$inst getName] [$master getName] [box_text $box]"
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend bins "$x,$y" $inst
    }
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "port [$term getName] [[$box getTechLayer] getName] [box_text $box]"
    }
  }
}

# Channel blockages and the M7 reservation
foreach blockage [$block getBlockages] {
  puts $out "blockage [box_text [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "obstruction [[$box getTechLayer] getName] [box_text $box]"
}

# Supply shapes
# The followpin rails and their rail-long M1-M2 vias are kept apart from the straps and
# stacks, since on M2 nearly every shape lies within 0.1 um of a rail.
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        switch -- $layer {
          M1 - M2 {set kind rail}
          M3 - M6 {set kind stack}
          default {set kind strap}
        }
        puts $out "power $name $kind $layer [box_text $sbox]"
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] x y
      if {[string match via1_2_* [$via getName]]} {
        puts $out "power $name rail V1 [box_text $sbox]"
        continue
      }

      # Cut arrays are written as one box a layer, which is close enough at 0.1 um
      set extents [dict create]
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        set corners [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        if {[dict exists $extents $layer]} {
          lassign [dict get $extents $layer] x1 y1 x2 y2
          set corners [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
            [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
        }
        dict set extents $layer $corners
      }
      dict for {layer corners} $extents {
        puts $out "power $name stack $layer $corners"
      }
    }
  }
}

# Markers with the cells within one site of them, their nets and the pin shapes they touch
set site 54
set report [open $::env(REPORT)]
set index 0
while {[gets $report line] >= 0} {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    continue
  }
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  puts $out "marker $index $layer $x1 $y1 $x2 $y2"
  set seen [dict create]
  for {set x [expr {($x1 - $site) / $bin}]} {$x <= ($x2 + $site) / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {![dict exists $bins "$x,$y"]} {
        continue
      }
      foreach inst [dict get $bins "$x,$y"] {
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        set box [$inst getBBox]
        if {[$box xMin] > $x2 + $site || [$box xMax] < $x1 - $site || [$box yMin] > $y2 || [$box yMax] < $y1} {
          continue
        }
        puts $out "hit $index [$inst getName]"
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            puts $out "term $index [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
          }
          foreach shape [$iterm getGeometries] {
            lassign $shape pin_layer rect
            if {[$rect xMin] <= $x2 && [$rect xMax] >= $x1 && [$rect yMin] <= $y2 && [$rect yMax] >= $y1} {
              puts $out "pin $index [$inst getName] [[$iterm getMTerm] getName] [$pin_layer getName] [box_text $rect]"
            }
          }
        }
      }
    }
  }
  incr index
}
close $report
puts $out "end $index"
close $out
puts "route_markers_dump: $index markers"
