foreach name {ROLE COUNTS LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# a handed-over file must stand alone: no file read from it and no helper of the sign-off installation
if {$::env(ROLE) eq "handoff"} {
  foreach path $::env(SDC) {
    set file [open $path]
    set text [read $file]
    close $file
    foreach pattern {{(?n)^\s*source\s} {/opt/signoff} {at_mean_arrival} {mean_clock_arrival}} {
      if {[regexp -- $pattern $text found]} {
        error "$path is not plain: it holds '$found'"
      }
    }
  }
}

foreach path $::env(LEF) {
  read_lef $path
}
source [file join [file dirname [info script]] timing_read.tcl]

# constrained endpoints: a finite setup or hold slack, whatever the constraint
set counts {}
foreach key {setup_endpoints hold_endpoints} {
  dict set counts $key 0
}
foreach pin [sta::endpoints] {
  foreach {key delay} {setup_endpoints max hold_endpoints min} {
    if {abs([sta::endpoint_slack $pin "" $delay]) < 1e20} {
      dict incr counts $key
    }
  }
}
set total [llength [sta::endpoints]]

# exceptions as the timer holds them, by kind. The timer merges path exceptions that share an end, so each one
# counts once for every pair of start and end that it names, and a command left out changes the count.
set written [file join $::env(WORK) constraints.sdc]
write_sdc -no_timestamp $written
set kinds {set_false_path set_multicycle_path set_max_delay set_min_delay set_case_analysis set_disable_timing
  set_clock_groups set_sense set_clock_sense set_logic_zero set_logic_one set_logic_dc}
foreach kind $kinds {
  dict set counts $kind 0
}
set file [open $written]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text \n] {
  set kind [lindex [regexp -inline {^\w+} $line] 0]
  if {$kind ni $kinds} {
    continue
  }
  set pairs 1
  if {$kind in {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
    foreach part [regexp -all -inline -- {-(?:from|to|through|rise_from|fall_from|rise_to|fall_to|rise_through|fall_through)\s[^-]*} $line] {
      set objects [regexp -all -- {\[get_\w+ } $part]
      set pairs [expr {$pairs * max(1, $objects)}]
    }
  }
  dict incr counts $kind $pairs
}
set exceptions 0
foreach kind $kinds {
  incr exceptions [dict get $counts $kind]
}
dict set counts exceptions $exceptions

puts [format "COUNT endpoints %d, constrained for setup %d, for hold %d" $total [dict get $counts setup_endpoints] \
  [dict get $counts hold_endpoints]]
puts "COUNT exceptions $exceptions: [join [lmap kind $kinds {expr {[dict get $counts $kind] ? "$kind [dict get $counts $kind]" : [continue]}}] {, }]"
foreach {check delay} {setup max hold min} {
  puts [format "FIGURE %s worst slack %.1f ps" $check [sta::worst_slack -$delay]]
}

if {$::env(ROLE) eq "reference"} {
  set file [open $::env(COUNTS) w]
  puts $file $counts
  close $file
  exit
}

# the handed-over file against the sign-off constraints' counts
set file [open $::env(COUNTS)]
set reference [read $file]
close $file
set failures 0
dict for {key value} $reference {
  set own [dict get $counts $key]
  if {$own == $value} {
    puts "PASS  $key $own"
  } else {
    puts "FAIL  $key $own, against $value with the sign-off constraints"
    incr failures
  }
}
if {$failures} {
  error "$failures counts differ from the sign-off constraints'"
}
