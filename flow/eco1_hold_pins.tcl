# SRAM input pins of the start database whose hold at SS or FF falls below the hold stage's 5 ps margin
# once the SRAM's pin checks carry their 10% guard, for the hold buffers of flow/eco1_change.tcl
set corners {slow fast}
source flow/read_kit.tcl
read_db $::env(START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)
}

set macros [get_cells -filter "ref_name == fakeram7_256x32"]
if {[llength $macros] != 16} {
  error "eco1_hold_pins: expected 16 macros, found [llength $macros]"
}
set pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] eq "clk"} { continue }
  lappend pins $pin
}
if {[llength $pins] != 16 * 42} {
  error "eco1_hold_pins: expected 672 data pins on the macros, found [llength $pins]"
}

# A BUFx2 adds about 20 ps at FF and 37 ps at SS, so a pin that takes one must have room for it
set hold_margin 5.0
set setup_room 100.0
set out [open $::env(HOLD_PINS) w]
puts $out "# Written by flow/eco1_hold_pins.tcl from [file tail $::env(START)] and [file tail $::env(START_SPEF)]"
puts $out "# SRAM pins with hold below $hold_margin ps at SS or FF under [file tail $::env(SDC)]"
puts $out "# instance\tpin\thold slack (ps)\tsetup slack (ps)"
set worst_hold 1e9
set listed 0
foreach pin $pins {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $hold] || ![string is double -strict $setup]} {
    error "eco1_hold_pins: [get_full_name $pin] is not timed"
  }
  set worst_hold [expr {min($worst_hold, $hold)}]
  if {$hold >= $hold_margin} { continue }
  if {$setup < $setup_room} {
    error [format "eco1_hold_pins: %s needs a hold buffer (hold %.1f ps) but has %.1f ps of setup" \
      [get_full_name $pin] $hold $setup]
  }
  set iterm [sta::sta_to_db_pin $pin]
  puts $out [format "%s\t%s\t%.1f\t%.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $hold $setup]
  incr listed
}
close $out
puts [format "eco1_hold_pins: %d of %d SRAM pins below %.1f ps of hold, worst %.1f ps" \
  $listed [llength $pins] $hold_margin $worst_hold]
