# Router access points of the ECO's new cells, for the placement rounds of flow/eco1_change.tcl
read_db $::env(ACCESS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access

# The via of an access point on M1 sits on an M2 track, and one on M2 on an M3 track
set via_tracks [dict create]
foreach {pin_layer track_layer} {M1 M2 M2 M3} {
  set grid [$block findTrackGrid [$tech findLayer $track_layer]]
  set tracks [dict create]
  foreach coordinate [expr {$pin_layer eq "M1" ? [$grid getGridY] : [$grid getGridX]}] {
    dict set tracks $coordinate 1
  }
  dict set via_tracks $pin_layer $tracks
}

set access_points [dict create]
foreach point [$block getAccessPoints] {
  dict set access_points [$point getId] $point
}

# The access points of one pin follow each other in the block's list, so the run of the
# preferred point's master pin is taken, with points off the pin or off the via's tracks left
# out. A point is kept relative to the placed cell's origin, in its orientation.
set cells_file [open $::env(ACCESS_CELLS)]
set names [split [string trim [read $cells_file]] \n]
close $cells_file
set out [open $::env(ACCESS_OUT) w]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1_access: no instance $name"
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name "$name/[[$iterm getMTerm] getName]"
    set preferred [lindex [$iterm getPrefAccessPoints] 0]
    if {$preferred eq ""} {
      error "eco1_access: $pin_name has no access point"
    }
    set box [$iterm getBBox]
    lassign [$preferred getPoint] x y
    set x [expr {$x + $origin_x}]
    set y [expr {$y + $origin_y}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      error "eco1_access: the preferred access point of $pin_name lies off the pin"
    }
    set mpin [$preferred getMPin]
    set run [list $preferred]
    foreach step {-1 1} {
      for {set id [expr {[$preferred getId] + $step}]} {[dict exists $access_points $id]} {incr id $step} {
        set point [dict get $access_points $id]
        if {[$point getMPin] ne $mpin} {
          break
        }
        lappend run $point
      }
    }
    set candidates {}
    foreach point $run {
      lassign [$point getPoint] x y
      set x [expr {$x + $origin_x}]
      set y [expr {$y + $origin_y}]
      set layer [[$point getLayer] getName]
      set track [expr {$layer eq "M1" ? $y : $x}]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]
          || ![dict exists $via_tracks $layer] || ![dict exists $via_tracks $layer $track]} {
        continue
      }
      lappend candidates "$layer $x $y"
    }
    puts $out "$pin_name\t[join [lsort -unique $candidates] \t]"
  }
}
close $out
