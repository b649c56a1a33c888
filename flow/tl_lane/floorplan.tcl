set platform $::env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/setup.tcl
read_verilog $build/synth.v
link_design tl_lane
read_sdc $::env(SDC)
require_timed_endpoints

# outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# pins: phy at the south edge, receive west and transmit east, everything core-side at the north edge
foreach rule $pin_sides {
  lassign $rule ports edge start end
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  set_io_pin_constraint -pin_names [get_ports $ports] -region $edge:[expr {$start * $length}]-[expr {$end * $length}]
}
foreach bus $ordered_buses {
  set bits {}
  for {set i 0} {$i < [llength [get_ports $bus*]]} {incr i} {
    lappend bits "$bus\[$i\]"
  }
  set_io_pin_constraint -pin_names $bits -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1

# taps and power grid
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
source flow/tl_lane/power.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
