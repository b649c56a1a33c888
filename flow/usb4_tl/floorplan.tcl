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
require_timed_endpoints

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

# rows in the notch would take taps that no rail reaches, so those rows are cut back to its west edge;
# so are the two rows just below it, since the power grid's straps stop short of the two rails nearest the
# notch's blockage. They end notch_row_gap short of it, since a rail that ends on the notch's blockage
# breaks the M2 end-of-line keep-out at the inner corner.
set notch_left [expr {round(($notch_x - $notch_row_gap) * $dbu)}]
set notch_bottom [expr {round($bus_strip_top * $dbu)}]
set rail_limit [expr {$notch_bottom - round($notch_rail_gap * $dbu)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  if {$y + [$site getHeight] < $rail_limit} {
    continue
  }
  set sites [expr {($notch_left - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}
create_blockage -region $notch
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $notch {expr {round($value * $dbu)}}]
}

# macro corners go down to the row and site grid of the core
proc on_grid {value step} {
  global core_margin
  expr {$core_margin + floor(($value - $core_margin) / $step + 1e-6) * $step}
}

# every macro's pins lie on its own M4 and M5 tracks (0.012 um and then every 0.048 um), and they meet the
# top's tracks only where the corner is on a multiple of 0.048 um as well: every 0.432 um across the sites
# and every 2.16 um across the rows. The nearest such place inside the core is taken.
proc on_tracks {value step low high} {
  set best ""
  set start [on_grid $value $step]
  for {set count 0} {$count < 64} {incr count} {
    foreach candidate [list [expr {$start - $count * $step}] [expr {$start + $count * $step}]] {
      if {$candidate >= $low - 1e-6 && $candidate <= $high + 1e-6 && round($candidate * 1000) % 48 == 0
          && ($best eq "" || abs($candidate - $value) < abs($best - $value))} {
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    error "no place on the tracks near $value"
  }
  return $best
}

# partitions in a row along the south leg, lane 0 at the west end
set partition_width [expr {[[[[ord::get_db_block] findInst u_lane_0] getMaster] getWidth] / double($dbu)}]
for {set lane 0} {$lane < 8} {incr lane} {
  set x [on_tracks [expr {$core_margin + $lane * $partition_pitch}] $site_width $core_margin \
    [expr {$die_width - $core_margin - $partition_width}]]
  place_macro -macro_name u_lane_$lane -orientation R0 -exact -location [list $x $partition_y]
}

# ingress buffers in a band along the north edge, mirrored so that the pin edge faces east into a channel;
# each port's credit counter and path table stand below its buffer, also facing east. The taller credit
# counter goes west: the other way round, the rows under the path table form a pocket that no strap reaches.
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
proc macro_width {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set ingress_top [expr {$die_height - $core_margin - $macro_halo}]
for {set port 0} {$port < 4} {incr port} {
  set x [expr {$core_margin + $macro_halo + $port * $ingress_pitch}]
  set ingress [macro_named u_ingress_ram_$port*]
  set table [macro_named u_path_table_$port*]
  set credit [macro_named u_credit_ram_$port*]
  set ingress_y [on_tracks [expr {$ingress_top - [macro_height $ingress]}] $row_height 0 \
    [expr {$ingress_top - [macro_height $ingress]}]]
  set below [expr {$ingress_y - 2 * $macro_halo}]
  set table_x [on_grid [expr {$x + [macro_width $credit] + 2 * $macro_halo + $site_width}] $site_width]
  place_macro -macro_name [$ingress getName] -orientation MY -location [list $x $ingress_y] -exact
  place_macro -macro_name [$credit getName] -orientation MY -exact \
    -location [list $x [on_tracks [expr {$below - [macro_height $credit]}] $row_height 0 [expr {$below - [macro_height $credit]}]]]
  place_macro -macro_name [$table getName] -orientation MY -exact \
    -location [list $table_x [on_tracks [expr {$below - [macro_height $table]}] $row_height 0 [expr {$below - [macro_height $table]}]]]
}

require_legal_macros

# pins on the notch's inner edges are placed one by one: adapters 0 and 1 on the west leg's east edge,
# adapters 2 and 3 on the bus strip's north edge next to the inner corner. Each ends two tracks short of
# the notch, because the pin placer takes the notch's routing blockage for metal that a pin may not touch.
proc place_in_line {ports layer x y dx dy} {
  global adapter_pin_depth
  set size [expr {$dx == 0 ? [list $adapter_pin_depth 0.024] : [list 0.024 $adapter_pin_depth]}]
  foreach port $ports {
    place_pin -pin_name [get_full_name $port] -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}
# the pins' centres lie on the M4 and M5 tracks (0.012 um and then every 0.048 um), or their wires are off
# the grid that the router must keep
set pin_inset [expr {$adapter_pin_gap + $adapter_pin_depth / 2}]
set first_row [expr {0.012 + floor(($die_height - 2 - 0.012) / 0.048) * 0.048}]
set first_column [expr {0.012 + ceil(($notch_x + 2 - 0.012) / 0.048) * 0.048}]
place_in_line [get_ports {ad_in_*_0 ad_out_*_0 ad_in_*_1 ad_out_*_1}] $pin_layer_horizontal \
  [expr {$notch_x - $pin_inset}] $first_row 0 -0.384
place_in_line [get_ports {ad_in_*_2 ad_out_*_2 ad_in_*_3 ad_out_*_3}] $pin_layer_vertical \
  $first_column [expr {$bus_strip_top - $pin_inset}] 0.384 0

# other pins by edge; each lane's phy ports stand below its partition
set partition_width [macro_width [macro_named u_lane_0]]
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {$core_margin + $lane * $partition_pitch}]
  set middle [expr {$x + $partition_width / 2}]
  set_io_pin_constraint -pin_names [get_ports "phy_rx_data_$lane* rx_clk_$lane rx_rst_n_$lane"] \
    -region bottom:$x-$middle
  set_io_pin_constraint -pin_names [get_ports "phy_tx_data_$lane* tx_clk_$lane tx_rst_n_$lane"] \
    -region bottom:$middle-[expr {$x + $partition_width}]
}
set_io_pin_constraint -pin_names [get_ports {reg_* core_rst_n cfg_clk cfg_rst_n scan_in* scan_out* scan_en test_mode}] \
  -region top:$core_margin-[expr {$notch_x - $core_margin}]
# clk_core and scan_clk enter above the inner corner of the L, so that the trunk runs straight down to it
set_io_pin_constraint -pin_names [get_ports {clk_core scan_clk}] \
  -region top:[expr {$notch_x - $clock_port_span}]-[expr {$notch_x - $core_margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1

# rows cut around the macros and their halos, then taps and power grid
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo

# no rows in the channels between partitions: only M7 crosses the partitions, so a channel filled with
# repair buffers cannot be routed
set partition_top [expr {$partition_y + [macro_height [macro_named u_lane_0]]}]
set gaps {}
set gap_start [expr {round($core_margin * $dbu)}]
for {set lane 0} {$lane < 8} {incr lane} {
  set box [[macro_named u_lane_$lane] getBBox]
  lappend gaps [list $gap_start [$box xMin]]
  set gap_start [$box xMax]
}
lappend gaps [list $gap_start [expr {round(($die_width - $core_margin) * $dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] / double($dbu) > $partition_top + 0.01} {
    continue
  }
  foreach gap $gaps {
    if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1]} {
      odb::dbRow_destroy $row
      break
    }
  }
}
# the bus strip east of the corner carries the east lanes' buses to the west leg, and logic placed there
# adds wires across the corner, which has too few tracks for them; its rows are cut back to east_keepout_x
# but for a band along the partitions, which holds the clock taps and the repeaters. The partitions' halo
# takes the band's lowest 2.16 um, so the band is taller than that.
set band_top [expr {round(($partition_top + $east_band_height) * $dbu)}]
set keepout_left [expr {round($east_keepout_x * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_top || [$box yMin] >= $notch_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set sites [expr {($keepout_left - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
source flow/usb4_tl/power.tcl

# outputs that a partition or a logic gate drives straight, such as the scan_en gates of scan_out, get a
# buffer of their own, as every port must have one. The buffer is left unplaced, as every other cell is
# here, for placement to put it on the rows.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    set master [[$driver getInst] getMaster]
    if {[$driver isOutputSignal] && ([$master isBlock] || ![regexp {^(BUF|HB|INV)} [$master getName]])} {
      set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net]
      [$block findInst [get_full_name $buffer]] setPlacementStatus NONE
      set_dont_touch $buffer
      break
    }
  }
}
global_connect

write_db $build/floorplan.odb
write_def $build/floorplan.def
