source flow/setup.tcl
read_db $build/scan_swap.odb
read_sdc $::env(SDC)

# a quick placement by wire length alone, to stitch the chains by location
global_placement -density $place_density

write_db $build/place_initial.odb
write_def $build/place_initial.def
