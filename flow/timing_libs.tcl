# Liberty of one corner for the timing sessions on the final database
# The kit's clock gates put a when condition on their CLK to GCLK fall arc. With scan_en held at 1
# in shift the timer then launches no path from the flops behind the gates, so scan_out[1] to
# scan_out[4] lost their arcs. The sequential libraries are read from copies without that
# condition, as the sign-off reads them.
proc read_timing_libs {pattern copy_dir} {
  file mkdir $copy_dir
  set arc {(sdf_cond : "\(ENA\) \| \(~ENA & SE\)";\s*\n\s*timing_sense : positive_unate;\s*\n\s*timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set conditions 0
  foreach lib [lsort [glob $pattern]] {
    if {![string match *SEQ* [file tail $lib]]} {
      read_liberty $lib
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    incr conditions [regsub -all $arc $text {\1} text]
    set copy $copy_dir/[pid]_[file tail $lib]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
    file delete $copy
  }
  if {$conditions == 0} {
    error "timing_libs: no clock-gate arc condition found in $pattern"
  }
  puts "timing_libs: $conditions clock-gate arc conditions left out"
}
