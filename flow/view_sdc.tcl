# Stand-alone SDC of one mode, written from the timing session of the final database
# The session is that of make final-timing, so the port budgets keep the register that the SDC
# helper chose as reference there, now named in the file, and nothing outside is sourced.
source flow/corner_timing.tcl

set sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $sdc
set handle [open $sdc]
set text [read $handle]
close $handle
set handle [open $sdc w]
puts $handle "# Lopper-LSU, $::env(MODE) mode (ps, fF), written by write_sdc from the final database's\
  timing session at corner $::env(CORNER)"
puts -nonewline $handle $text
close $handle
puts "view_sdc: $sdc"
