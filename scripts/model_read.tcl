# Each hand-off timing model read by the timer on its own
foreach model $::env(MODELS) {
  read_liberty $model
  set name [file rootname [file tail $model]]
  set pins [get_lib_pins $name/$::env(DESIGN)/*]
  if {[llength $pins] == 0} {
    error "model_read: $model holds no cell $::env(DESIGN) with pins"
  }
  puts "model_read: $model, cell $::env(DESIGN) with [llength $pins] pins"
}
