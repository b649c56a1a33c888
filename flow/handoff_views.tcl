source flow/setup.tcl
read_db $build/final.odb
read_spef $::env(PARASITICS)
set corner $::env(CORNER)

# the views are written without the inputs' driving cell, which write_timing_model would count into every arc
set ::env(TIMING_VIEWS) 1
set file [open $::env(SDC)]
regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] {} constraints
close $file
set sdc $::env(WORK)/views_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set liberty $::env(OUT)/$::env(LEVEL)_$corner.lib
write_timing_model -library_name $::env(LEVEL)_$corner $liberty

# a view that rests on the SRAMs' typical model at another corner says so in its comment
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne ""} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regsub {\n  comment : "";} $text "\n  /* estimate: $::env(ESTIMATE) */\n  comment : \"estimate: $::env(ESTIMATE)\";" text]} {
    error "no comment attribute in $liberty"
  }
  set file [open $liberty w]
  puts -nonewline $file $text
  close $file
}
