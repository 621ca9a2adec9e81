# Detailed routing on the repaired global routes, to convergence
source flow/read_kit.tcl

proc env_or_empty {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

proc read_text {path} {
  set f [open $path r]
  set text [read $f]
  close $f
  return $text
}

# Markers in a router report, one "violation type" line each
proc count_markers {report} {
  set n 0
  foreach line [split [read_text $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr n }
  }
  return $n
}

# Chunks
# The router writes its database only at its end, and on this layout the stubborn-tile
# iterations can outlast a session. With DRT_CHUNK set, the first session stops the router
# after that iteration and saves its wires with a copy of the stage's input checksums. A
# second session finds the chunk, checks the checksums and routes on from it. It must be a
# new session: a second detailed_route in the same one left every marker in place.
set out $::env(OUT)
set stamp $out/stamps/route.sum
set chunk_db $out/route_chunk1.odb
set chunk_stamp $out/stamps/route_chunk1.sum
set chunk [env_or_empty DRT_CHUNK]
file delete -force $out/routed.odb
set resume [expr {$chunk ne "" && [file exists $chunk_db] && [file exists $chunk_stamp]
  && [file exists $stamp] && [read_text $chunk_stamp] eq [read_text $stamp]}]

if {$resume} {
  puts "route: continuing from $chunk_db"
  read_db $chunk_db
} else {
  file delete -force $chunk_db $chunk_stamp
  read_db $out/global_route_repaired.odb
}
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# First chunk
if {$chunk ne "" && !$resume} {
  detailed_route -output_drc $out/reports/route_drc_chunk1.rpt -save_guide_updates \
    -verbose 1 -droute_end_iter $chunk
  write_db $chunk_db
  file copy -force $stamp $chunk_stamp
  set left [count_markers $out/reports/route_drc_chunk1.rpt]
  puts "route: $left markers after iteration $chunk"
  if {$left > 0} {
    puts "route: chunk saved, to be continued in a new session"
    exit 0
  }
  file copy -force $out/reports/route_drc_chunk1.rpt $out/reports/route_drc.rpt
} else {
  # DRT_PASSES bounds the router for trials. What is left then stands in the marker report
  # and fails the routing check.
  set bound {}
  set passes [env_or_empty DRT_PASSES]
  if {$passes ne ""} { set bound [list -droute_end_iter $passes] }
  detailed_route -output_drc $out/reports/route_drc.rpt -save_guide_updates -verbose 1 {*}$bound
  puts "route: [count_markers $out/reports/route_drc.rpt] markers at the end"
}

check_antennas -report_file $out/reports/antenna.rpt
write_db $out/routed.odb
