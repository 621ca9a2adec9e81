# Flat timing of the final database at its ports, in the terms of the Liberty model
set kit $::env(KIT_DIR)
set corner_dir [dict get {slow . fast FF} $::env(CORNER)]
source flow/timing_libs.tcl
read_timing_libs $kit/lib/$corner_dir/*.lib [file dirname $::env(DB)]/timing_lib
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The SDC's derates, or none for a trial against the model as written
set derates on
if {[info exists ::env(DERATES)]} {
  set derates $::env(DERATES)
}
switch $derates {
  on {}
  off {
    unset_timing_derate
  }
  default {
    error "port_timing: DERATES is $derates, not on or off"
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Keeps the largest value of each arc, as the model does, or the smallest for the early outputs
proc keep {key value {side max}} {
  global found
  if {![dict exists $found $key]
      || ($side eq "max" && $value > [dict get $found $key])
      || ($side eq "min" && $value < [dict get $found $key])} {
    dict set found $key $value
  }
}

# Transition of a path point from its tag, which reads 'index scene ^max clock ^ ...'
proc tag_transition {path} {
  if {![regexp {^\S+ \S+ ([v^])(?:min|max) } [$path tag] -> mark]} {
    error "port_timing: no transition in the tag '[$path tag]'"
  }
  return [dict get {^ rise v fall} $mark]
}

set report [open $::env(REPORT) w]
puts $report "# corner $::env(CORNER), [file tail $::env(MODE_SDC)], [file tail $::env(SPEF)],\
  [file tail $::env(DB)], derates $derates"

# Ports
puts $report {[ports]}
set inputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    puts $report "$name $direction clock"
  } else {
    puts $report "$name $direction"
    if {$direction eq "input"} {
      lappend inputs $port
    }
  }
}

# Setup and hold of the inputs
# The model's figure for one arc is the worst over every register that the input reaches: data
# delay from the pin less the capture clock's delay plus the register's setup time, or the
# reverse for hold. Each input and each of its transitions gets a search of its own, as in
# write_timing_model, whose rise and fall constraints are those of the data. One search of all
# inputs together lost paths where inputs share a cone, as rst_n does with every input in shift.
set found [dict create]
set unclocked 0
foreach input $inputs {
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_from $input -path_delay min_max \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set endpoint [get_full_name [get_property $end endpoint]]
      if {[$end is_output_delay]} {
        error "port_timing: $start reaches the output $endpoint, and no such arc is compared"
      }
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} {
        incr unclocked
        continue
      }
      set first [lindex [get_property $end points] 0]
      if {[get_full_name [get_property $first pin]] ne $start} {
        error "port_timing: the path from $start to $endpoint does not begin at its port"
      }
      if {[tag_transition $first] ne $transition} {
        error "port_timing: the $transition search from $start found a path that starts [tag_transition $first]"
      }
      set delay [expr {[ps [$end data_arrival_time]] - [get_property $first arrival]}]
      set latency [ps [$end target_clk_delay]]
      set margin [ps [$end margin]]
      if {[$end min_max] eq "max"} {
        set kind setup
        set value [expr {$delay - $latency + $margin}]
      } else {
        set kind hold
        set value [expr {$latency - $delay + $margin}]
      }
      set clock_edge [dict get {^ rise v fall} [$edge transition]]
      foreach source [[$edge clock] sources] {
        keep [list $kind $start [get_full_name $source] $clock_edge $transition] $value
      }
    }
  }
}

# Clock to output of the outputs, late and early
# The launch edge is read from the path's tag, which names the clock and its edge. The model
# holds the late figure alone, and the early one is that which a chip's min analysis needs.
proc clock_to_output {late early} {
  global loads
  foreach {kind delay side} [list $late max max $early min min] {
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_to [all_outputs] -path_delay $delay \
        -group_path_count 100000000 -endpoint_path_count 1]
      foreach end $ends {
        set port [get_full_name [get_property $end endpoint]]
        set tag [[$end path] tag]
        if {![regexp {^\S+ \S+ ([v^])(?:min|max) (\S+) ([v^]) } $tag -> end_mark clock_name mark]} {
          error "port_timing: no launching clock in the tag '$tag' of the path to $port"
        }
        if {[dict get {^ rise v fall} $end_mark] ne $transition} {
          error "port_timing: the $transition search to $port found a path that ends [dict get {^ rise v fall} $end_mark]"
        }
        set clock [sta::find_clock $clock_name]
        set edge_time [ps [lindex [$clock waveform] [expr {$mark eq "^" ? 0 : 1}]]]
        set value [expr {[ps [$end data_arrival_time]] - $edge_time}]
        set clock_edge [dict get {^ rise v fall} $mark]
        foreach source [$clock sources] {
          keep [list $kind $port [get_full_name $source] $clock_edge $transition] $value $side
        }
        set object [get_ports $port]
        dict set loads $kind $port [sta::capacitance_sta_ui \
          [expr {[sta::port_ext_pin_cap $object max] + [sta::port_ext_wire_cap $object max]}]]
      }
    }
  }
}

# At the SDC's loads, and again with 10 fF on every output. The derate fold reads only the
# first, so the second judges the folded tables away from the load they were moved at.
set loads [dict create]
clock_to_output clock_to_output clock_to_output_min
set_load 10 [all_outputs]
clock_to_output loaded_clock_to_output loaded_clock_to_output_min

# Report
foreach kind {setup hold clock_to_output clock_to_output_min loaded_clock_to_output loaded_clock_to_output_min} {
  puts $report "\[$kind\]"
  dict for {key value} $found {
    lassign $key arc port clock clock_edge transition
    if {$arc ne $kind} {
      continue
    }
    set line [format "%s %s %s %s %.3f" $port $clock $clock_edge $transition $value]
    if {[string match *clock_to_output* $kind]} {
      append line [format " %.3f" [dict get $loads $kind $port]]
    }
    puts $report $line
  }
}
puts $report {[end]}
close $report
puts "port_timing: [dict size $found] arcs on [llength [get_ports *]] ports in $::env(REPORT), derates $derates,\
  $unclocked path ends without a capture clock left out as in the model"
