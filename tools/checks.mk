# own checks: the simulator runs the shift and reset testbenches in four states, and the layout tool's timer reads
# the levels flat; the scripts in scripts/ use OpenROAD's Tcl only
check_simulate = poppy sim -nospecify --threads $(CHECK_THREADS) --seed 1 --top $(1) $(2)
check_timing = laypnr -exit $(1)

# the top testbench's tasks in the simulator on one thread, its registers starting at zero as in the Verilator build
check_bench = poppy sim --x-initial 0 --threads 1 --build-threads 1 --seed $(3) --top $(1) $(2)

# unit testbenches: the simulator in two threads, and the same bench built by its Verilator front end
check_unit = poppy sim --threads 2 --seed $(3) --top $(1) $(2)
check_unit_verilate = poppy verilate --binary --timing -Wno-fatal -j 2 --top-module $(1) -Mdir $(3) $(2)
check_unit_run = $(1)/V$(2) +verilator+seed+$(3) +verilator+error+limit+1000 $(4)
