set platform $::env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source flow/setup.tcl
read_verilog $build/synth.v
link_design usb4_tl
read_sdc $::env(SDC)

# outline: the bounding box of the L, rows everywhere, then the notch over lanes 4 to 7 taken out
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# the notch belongs to the display engine: no cell, wire or strap of this block may enter it
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set notch [list $notch_x $bus_strip_top $die_width $die_height]
create_blockage -region $notch
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $notch {expr {round($value * $dbu)}}]
}

# partitions in a row along the south leg, lane 0 at the west end
for {set lane 0} {$lane < 8} {incr lane} {
  place_macro -macro_name u_lane_$lane -orientation R0 \
    -location [list [expr {$core_margin + $lane * $partition_pitch}] $partition_y]
}

# ingress buffers in a band along the north edge, mirrored so that the pin edge faces east into a channel;
# each port's path table and credit counter stand below its buffer, also facing east
proc macro_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro $pattern"
}
proc macro_height {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set ingress_top [expr {$die_height - $core_margin - $macro_halo}]
for {set port 0} {$port < 4} {incr port} {
  set x [expr {$core_margin + $macro_halo + $port * $ingress_pitch}]
  set ingress [macro_named u_ingress_ram_$port*]
  set table [macro_named u_path_table_$port*]
  set credit [macro_named u_credit_ram_$port*]
  set ingress_y [expr {$ingress_top - [macro_height $ingress]}]
  set below [expr {$ingress_y - 2 * $macro_halo}]
  place_macro -macro_name [$ingress getName] -orientation MY -location [list $x $ingress_y]
  place_macro -macro_name [$table getName] -orientation MY -location [list $x [expr {$below - [macro_height $table]}]]
  place_macro -macro_name [$credit getName] -orientation MY \
    -location [list [expr {$x + 6.08 + 2 * $macro_halo}] [expr {$below - [macro_height $credit]}]]
}

# pins on the notch's inner edges are placed one by one: adapters 0 and 1 on the west leg's east edge,
# adapters 2 and 3 on the bus strip's north edge next to the inner corner
proc place_in_line {ports layer x y dx dy} {
  foreach port $ports {
    place_pin -pin_name [get_full_name $port] -layer $layer -location [list $x $y]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}
place_in_line [get_ports {ad_in_*_0 ad_out_*_0 ad_in_*_1 ad_out_*_1}] $pin_layer_horizontal \
  $notch_x [expr {$die_height - 2}] 0 -0.384
place_in_line [get_ports {ad_in_*_2 ad_out_*_2 ad_in_*_3 ad_out_*_3}] $pin_layer_vertical \
  [expr {$notch_x + 2}] $bus_strip_top 0.384 0

# other pins by edge; each lane's phy ports stand below its partition
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {$core_margin + $lane * $partition_pitch}]
  set_io_pin_constraint -pin_names [get_ports "phy_rx_data_$lane* rx_clk_$lane rx_rst_n_$lane"] \
    -region bottom:$x-[expr {$x + $partition_pitch / 2}]
  set_io_pin_constraint -pin_names [get_ports "phy_tx_data_$lane* tx_clk_$lane tx_rst_n_$lane"] \
    -region bottom:[expr {$x + $partition_pitch / 2}]-[expr {$x + $partition_pitch}]
}
set_io_pin_constraint -pin_names [get_ports {reg_* clk_core core_rst_n cfg_clk cfg_rst_n scan_* test_mode}] \
  -region top:$core_margin-[expr {$notch_x - $core_margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1

# taps and power grid
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/usb4_tl/power.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
