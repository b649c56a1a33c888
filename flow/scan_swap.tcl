source flow/setup.tcl
read_db $build/floorplan.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# synchronizer and reset synchronizer flops stay plain and off the chains
set synchronizers {}
set listing [open $build/synchronizers.txt]
foreach line [split [read $listing] \n] {
  if {$line ne ""} {
    lappend synchronizers "[lindex $line 0]."
  }
}
close $listing

# each plain rising-edge flop becomes the scan flop of its drive and threshold, under its own name
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  foreach prefix $synchronizers {
    if {[string first $prefix $name] == 0} {
      incr kept
      set name ""
      break
    }
  }
  if {$name eq ""} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops $swapped, synchronizer flops left plain $kept"

write_db $build/scan_swap.odb
write_def $build/scan_swap.def
