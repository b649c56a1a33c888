name,figure,value
tl_lane,cell_area_um2,4046.2
tl_lane,core_area_um2,6544.64
tl_lane,die_area_um2,6936.2
tl_lane,excepted_endpoints,658
tl_lane,exceptions,17
tl_lane,hold_slack_ns,0.002802
tl_lane,max_delays_ns,1.1
tl_lane,period_ns,0.941176
tl_lane,power_mw,3.28823
tl_lane,setup_slack_ns,0.050126
tl_lane,synth_cells,17355
tl_lane,timed_endpoints,28684
tl_lane,wire_length_um,155526
usb4_tl,bench_cycles,8153
usb4_tl,bench_data_share,0.6343
usb4_tl,bench_words_per_cycle,1
usb4_tl,cell_area_um2,12699
usb4_tl,core_area_um2,140678
usb4_tl,die_area_um2,142367
usb4_tl,excepted_endpoints,407
usb4_tl,exceptions,17
usb4_tl,hold_slack_ns,0.004699
usb4_tl,max_delays_ns,0.9
usb4_tl,period_ns,0.941176
usb4_tl,power_mw,127.613
usb4_tl,setup_slack_ns,0.007298
usb4_tl,synth_cells,53633
usb4_tl,timed_endpoints,71754
usb4_tl,wire_length_um,991411
