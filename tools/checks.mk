# own checks: the simulator runs the shift and reset testbenches in four states, and the layout tool's timer reads
# the levels flat; the scripts in scripts/ use OpenROAD's Tcl only
check_simulate = poppy sim -nospecify --threads $(CHECK_THREADS) --seed 1 --top $(1) $(2)
check_timing = laypnr -exit $(1)
