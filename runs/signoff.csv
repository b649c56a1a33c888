name,figure,value
tl_lane,cell_area_um2,4050.56
tl_lane,core_area_um2,6544.64
tl_lane,die_area_um2,6936.2
tl_lane,excepted_endpoints,658
tl_lane,exceptions,17
tl_lane,hold_slack_ns,0.001216
tl_lane,max_delays_ns,1.1
tl_lane,period_ns,0.941176
tl_lane,power_mw,3.32691
tl_lane,setup_slack_ns,0.068427
tl_lane,synth_cells,17328
tl_lane,timed_endpoints,28676
tl_lane,wire_length_um,160111
