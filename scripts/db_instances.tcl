# Instances of the final database by master with their supply pins, and its supply nets
read_db $::env(DB)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "# [file tail $::env(DB)]"

puts $report {[supply_nets]}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    puts $report "[$net getName] [$net getSigType]"
  }
}

set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
puts $report {[masters]}
foreach name [lsort [dict keys $counts]] {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend pins [$mterm getName]:[$mterm getSigType]
    }
  }
  puts $report "$name [dict get $counts $name] [join $pins]"
}

puts $report {[instances]}
puts $report [llength [$block getInsts]]
puts $report {[end]}
close $report
puts "db_instances: [llength [$block getInsts]] instances of [dict size $counts] masters in $::env(REPORT)"
