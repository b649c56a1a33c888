include tools/checks.mk

CHECK_THREADS := 4
CHECKS := $(BUILD)/checks
CORNERS := SS TT FF
LANE_COPIES := 0 1 2 3 4 5 6 7

# databases: the routed layout by default; CHECK_FROM=placed reads the placed one
CHECK_FROM ?= final
signoff_out = $(BUILD)/signoff/$(1)
layout_netlist = $(if $(LAYOUT_NETLIST_$(1)),$(LAYOUT_NETLIST_$(1)),$(call signoff_out,$(1))/layout/final.v)
parasitics = $(if $(PARASITICS_$(1)),$(PARASITICS_$(1)),$(call signoff_out,$(1))/parasitics/$(2).spef)

# targets of the specification
SLVT_LIMIT := 32
HOLD_BUFFER_LIMIT_tl_lane := 8
HOLD_BUFFER_LIMIT_usb4_tl := 9
SCAN_CHAIN_LIMIT := 1500
# the top's chains reach their ports through its scan_en gates
SCAN_GATED_usb4_tl := --gated
CLOCK_LIMITS := CORE_CLOCK=clk_core SCAN_CLOCK=scan_clk SKEW_LIMIT=80 HIERARCHY_SKEW_LIMIT=100 LANE_INSERTION_LIMIT=350 \
	CORE_INSERTION_LIMIT=600 SRAM_LEAD_LIMIT=45 SRAM_LEAD_CORNER=FF
SPREAD_LIMIT := 300
SPREAD_CORNERS := SS TT FF
SRAMS_tl_lane := 0
SRAMS_usb4_tl := 12
POINTER_BUSES_tl_lane := 4
POINTER_BUSES_usb4_tl := 0

# control outputs that must be known once reset is released
CONTROL_OUTPUTS_tl_lane := core_rx_written core_rx_valid core_rx_first core_rx_ctrl core_tx_credit \
	lane_rx_ready lane_tx_ready lane_corrected lane_uncorrectable lane_overflow
CONTROL_OUTPUTS_usb4_tl := ad_in_credit_* ad_in_dst_ready_* ad_out_valid_* ad_out_src_ready_* reg_ack

# simulation models: the kit's cells under their RVT names, which every threshold of a cell shares, and the SRAMs
CELL_MODELS := $(addprefix -v ,$(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) $(PLATFORM)/verilog/stdcell/empty.v)
SRAM_MODELS_tl_lane :=
SRAM_MODELS_usb4_tl := $(foreach macro,$(MACROS_usb4_tl),sim/$(macro).v)
fold_thresholds = sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $(1) > $(2)
# the top's netlists hold tl_lane as a black box, so the lane's netlist of the same stage joins them
netlists = $(if $(filter usb4_tl,$(1)),$(BUILD)/tl_lane/$(2).v) $(BUILD)/$(1)/$(2).v
folded = $(foreach netlist,$(call netlists,$(1),$(2)),$(3)/$(notdir $(patsubst %/$(2).v,%,$(netlist))).v)
fold_netlists = $(foreach netlist,$(call netlists,$(1),$(2)),$(call fold_thresholds,$(netlist),$(3)/$(notdir $(patsubst %/$(2).v,%,$(netlist))).v) &&) true

# timing sessions: both levels' netlists, the top linked, each partition copy's parasitics read under its own path
timing_inputs_tl_lane = TOP=tl_lane PARTITION_COPIES=0 NETLISTS='$(call layout_netlist,tl_lane)' \
	PARASITICS='.=$(call parasitics,tl_lane,$(1))'
timing_inputs_usb4_tl = TOP=usb4_tl PARTITION_COPIES=$(words $(LANE_COPIES)) \
	NETLISTS='$(call layout_netlist,tl_lane) $(call layout_netlist,usb4_tl)' \
	PARASITICS='$(foreach copy,$(LANE_COPIES),u_lane_$(copy)=$(call parasitics,tl_lane,$(1))) .=$(call parasitics,usb4_tl,$(1))'
timing_libraries = LIBERTY='$(call liberty,$(2)) $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)'

# the top's flat sessions read each partition copy's own exceptions after the mode's constraints
session_sdc = constraints/$(1).$(2).sdc $(if $(filter usb4_tl,$(1)),constraints/$(1).$(2).flat.sdc)

# one session a corner and mode; every session runs, and the target fails if any failed
define timing_sessions
	mkdir -p $(CHECKS)/$(1)
	status=0; $(foreach mode,$(4),$(foreach corner,$(CORNERS),\
		$(call timing_inputs_$(1),$(corner)) $(call timing_libraries,$(1),$(corner)) SDC='$(call session_sdc,$(1),$(mode))' \
		MODE=$(mode) CORNER=$(corner) $(3) $(call check_timing,scripts/$(2).tcl) > $(CHECKS)/$(1)/$(2)_$(mode)_$(corner).log 2>&1 \
		|| { status=1; tail -3 $(CHECKS)/$(1)/$(2)_$(mode)_$(corner).log; }; \
		grep -h -E '^(FIGURE|FAIL)|: (PASS|FAIL)' $(CHECKS)/$(1)/$(2)_$(mode)_$(corner).log;)) exit $$status
endef

# a check must fail on its bad input, and say why
define expect_failure
	mkdir -p $(dir $(2))
	if $(1) > $(2) 2>&1; then cat $(2); echo "the check passed a bad input"; exit 1; fi
	grep -m 3 -e '$(3)' $(2)
endef

define check_rules
# threshold mix and hold buffers on the level's layout
check-vt-$(1): $(BUILD)/$(1)/$(CHECK_FROM).def
	scripts/vt_share $(1) $$< $(SLVT_LIMIT)
check-hold-buffers-$(1): $(BUILD)/$(1)/$(CHECK_FROM).def $(BUILD)/$(1)/synchronizers.txt $(PARTITION_LEF_$(1))
	mkdir -p $(CHECKS)/$(1)
	scripts/hold_buffers $(1) $$< $(HOLD_BUFFER_LIMIT_$(1)) --synchronizers $(BUILD)/$(1)/synchronizers.txt \
		$(if $(PARTITION_LEF_$(1)),--partition-lef $(PARTITION_LEF_$(1))) > $(CHECKS)/$(1)/hold_buffers.log 2>&1; \
		status=$$$$?; cat $(CHECKS)/$(1)/hold_buffers.log; exit $$$$status

# clock trees, flat from the top's ports, in func and in shift
check-clock-tree-$(1):
	$$(call timing_sessions,$(1),clock_tree,$(CLOCK_LIMITS) SRAMS=$(SRAMS_$(1)),func shift)

# gray pointers of the level and of every partition copy, one session a corner, then the table of all corners;
# old logs go first, so that a corner that did not run cannot be read from an earlier run
check-gray-$(1):
	rm -f $(CHECKS)/$(1)/gray_spread_*.log
	$$(call timing_sessions,$(1),gray_spread,SPREAD_LIMIT=$(SPREAD_LIMIT) BUSES_OWN=$(POINTER_BUSES_$(1)) \
		BUSES_PER_COPY=$(POINTER_BUSES_tl_lane),func)
	scripts/gray_table $(1) $(CHECKS)/$(1) $(SPREAD_LIMIT) $(SPREAD_CORNERS)

# scan chains and a shift through each, then the same shift with every synchronizer first stage unknown
check-scan-$(1): $(call netlists,$(1),$(CHECK_FROM))
	rm -rf $(CHECKS)/$(1)/scan && mkdir -p $(CHECKS)/$(1)/scan
	scripts/scan_chains $(SCAN_GATED_$(1)) $(1) $(CHECKS)/$(1)/scan $(SCAN_CHAIN_LIMIT) $$^
	$$(call fold_netlists,$(1),$(CHECK_FROM),$(CHECKS)/$(1)/scan)
	$$(call check_simulate,scan_shift_tb,$(CELL_MODELS) $(SRAM_MODELS_$(1)) $$(call folded,$(1),$(CHECK_FROM),$(CHECKS)/$(1)/scan) \
		$(CHECKS)/$(1)/scan/scan_shift_tb.sv) > $(CHECKS)/$(1)/scan/shift.log 2>&1 || { tail -15 $(CHECKS)/$(1)/scan/shift.log; exit 1; }
	grep -E '^(FIGURE|PASS)' $(CHECKS)/$(1)/scan/shift.log
	$$(call check_simulate,scan_shift_unknown_tb,$(CELL_MODELS) $(SRAM_MODELS_$(1)) $$(call folded,$(1),$(CHECK_FROM),$(CHECKS)/$(1)/scan) \
		$(CHECKS)/$(1)/scan/scan_shift_unknown_tb.sv) > $(CHECKS)/$(1)/scan/unknown.log 2>&1 || { tail -15 $(CHECKS)/$(1)/scan/unknown.log; exit 1; }
	grep -E '^(FIGURE|PASS)' $(CHECKS)/$(1)/scan/unknown.log

# control outputs after reset, in four states, on the rtl and on the synthesized netlist
check-reset-x-$(1): $(BUILD)/$(1)/synth.v $(call netlists,$(1),synth)
	rm -rf $(CHECKS)/$(1)/reset_rtl $(CHECKS)/$(1)/reset_netlist
	scripts/reset_x $(1) rtl designs/$(1).json $$< $(CHECKS)/$(1)/reset_rtl $(foreach output,$(CONTROL_OUTPUTS_$(1)),'$(output)')
	$$(call check_simulate,reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS_$(1)) $(FILES_$(1)) $(CHECKS)/$(1)/reset_rtl/reset_x_tb.sv) \
		> $(CHECKS)/$(1)/reset_rtl/sim.log 2>&1 || { tail -25 $(CHECKS)/$(1)/reset_rtl/sim.log; exit 1; }
	grep -E '^(FIGURE|PASS)' $(CHECKS)/$(1)/reset_rtl/sim.log
	scripts/reset_x $(1) netlist designs/$(1).json $$< $(CHECKS)/$(1)/reset_netlist $(foreach output,$(CONTROL_OUTPUTS_$(1)),'$(output)')
	$$(call fold_netlists,$(1),synth,$(CHECKS)/$(1)/reset_netlist)
	$$(call check_simulate,reset_x_tb,$(CELL_MODELS) $(SRAM_MODELS_$(1)) $$(call folded,$(1),synth,$(CHECKS)/$(1)/reset_netlist) \
		$(CHECKS)/$(1)/reset_netlist/reset_x_tb.sv) > $(CHECKS)/$(1)/reset_netlist/sim.log 2>&1 \
		|| { tail -25 $(CHECKS)/$(1)/reset_netlist/sim.log; exit 1; }
	grep -E '^(FIGURE|PASS)' $(CHECKS)/$(1)/reset_netlist/sim.log

.PHONY: check-vt-$(1) check-hold-buffers-$(1) check-clock-tree-$(1) check-gray-$(1) check-scan-$(1) check-reset-x-$(1)
endef

$(foreach level,tl_lane usb4_tl,$(eval $(call check_rules,$(level))))

# setup and hold across the hierarchy in both modes, with the phy receive inputs' hold into the partitions
check-flat-timing:
	$(call timing_sessions,usb4_tl,flat_timing,,func shift)

# egress credit testbench in both simulators. EGRESS_LINK_LATENCY is the cycle, counted from the one in which
# a link credit word is presented, from which avail_granted shows it, and EGRESS_RTL the egress under test
EGRESS_LINK_LATENCY ?= 2
EGRESS_RTL ?= rtl/tl_egress.sv
EGRESS_SEEDS := 1 2 3
EGRESS_SOURCES = $(EGRESS_RTL) -f tb/tl_egress_tb.f

# a copy of the egress under test changed by tests/cases/egress_$(1).sed must fail the $(2) test's $(3) check
define egress_case
	rm -rf $(CHECKS)/bad/egress_$(1) && mkdir -p $(CHECKS)/bad/egress_$(1)
	sed -f tests/cases/egress_$(1).sed $(EGRESS_RTL) > $(CHECKS)/bad/egress_$(1)/tl_egress.sv
	! cmp -s $(EGRESS_RTL) $(CHECKS)/bad/egress_$(1)/tl_egress.sv || { echo "tests/cases/egress_$(1).sed changed nothing"; exit 1; }
	$(call expect_failure,$(call check_unit,tl_egress_tb,$(CHECKS)/bad/egress_$(1)/tl_egress.sv -f tb/tl_egress_tb.f \
		+test=$(2) +cycle_exact=0,1),$(CHECKS)/bad/egress_$(1)/sim.log,$(3) check)

endef
check-egress:
	rm -rf $(CHECKS)/egress && mkdir -p $(CHECKS)/egress
	status=0; for seed in $(EGRESS_SEEDS); do \
		$(call check_unit,tl_egress_tb,$(EGRESS_SOURCES) +link_credit_latency=$(EGRESS_LINK_LATENCY),$$seed) \
			> $(CHECKS)/egress/seed_$$seed.log 2>&1 || { status=1; grep -m 10 -A 1 -E 'check:|BENCH FAIL' $(CHECKS)/egress/seed_$$seed.log; }; \
		echo "seed $$seed"; grep -E '^(FIGURE|BENCH)' $(CHECKS)/egress/seed_$$seed.log; \
	done; \
	$(call check_unit_verilate,tl_egress_tb,$(EGRESS_SOURCES),$(CHECKS)/egress/verilate) > $(CHECKS)/egress/verilate.log 2>&1 \
		|| { tail -20 $(CHECKS)/egress/verilate.log; exit 1; }; \
	$(call check_unit_run,$(CHECKS)/egress/verilate,tl_egress_tb,1,+link_credit_latency=$(EGRESS_LINK_LATENCY)) \
		> $(CHECKS)/egress/verilate_run.log 2>&1 || { status=1; grep -m 10 -E 'check:|BENCH FAIL' $(CHECKS)/egress/verilate_run.log; }; \
	echo "verilated, seed 1"; grep -E '^BENCH' $(CHECKS)/egress/verilate_run.log; \
	exit $$status

# the allocator's credit check against its definition, for every pair of granted and spent values
check-avail:
	rm -rf $(CHECKS)/avail && mkdir -p $(CHECKS)/avail
	$(call check_unit,tl_avail_tb,rtl/tl_avail_pkg.sv tb/tl_avail_tb.sv,1) > $(CHECKS)/avail/sim.log 2>&1 \
		|| { grep -m 10 -E 'check:|BENCH FAIL' $(CHECKS)/avail/sim.log; exit 1; }
	grep -E '^(FIGURE|BENCH)' $(CHECKS)/avail/sim.log

# realign_partner and realign_position of the top testbench with three seeds. REALIGN_RTL names another
# folder of the design's sources, such as a copy with a receiver under trial
REALIGN_RTL ?= rtl
REALIGN_SEEDS := 1 2 3
REALIGN_TASKS := realign_partner realign_position
REALIGN_SOURCES = sim/asap7_cells.v $(SRAM_MODELS_usb4_tl) $(patsubst rtl/%,$(REALIGN_RTL)/%,$(FILES_usb4_tl)) \
	model/tl_router_model.sv tb/usb4_tl_link_pkg.sv +incdir+tb tb/usb4_tl_tb.sv
check-realign:
	rm -rf $(CHECKS)/realign && mkdir -p $(CHECKS)/realign
	status=0; for task in $(REALIGN_TASKS); do for seed in $(REALIGN_SEEDS); do \
		log=$(CHECKS)/realign/$${task}_seed_$$seed.log; \
		$(call check_bench,usb4_tl_tb,$(REALIGN_SOURCES) +test=$$task +seed=$$seed,$$seed,$(CHECKS)/realign/build) > $$log 2>&1; \
		grep -q '^BENCH PASS' $$log || status=1; \
		echo "$$task, seed $$seed"; grep -E '^(BENCH|FIGURE)|false packet|resumed with|gave position' $$log; \
	done; done; \
	exit $$status

# restarts of paths, partners, lanes and the register port in the top testbench, one run a task with seed 1.
# LINK_RTL names another folder of the design's sources, such as one with a mend under trial. A run fails
# on an error of the simulator, such as a design assertion, as well as on its own checks
LINK_RTL ?= rtl
LINK_TASKS := restart_region_receiver restart_region_partner partner_sync_between_packets transmit_reset_first_frame \
	abort_syncs credit_return_contention cfg_reset_cut_command search_depth
LINK_SOURCES = sim/asap7_cells.v $(SRAM_MODELS_usb4_tl) $(patsubst rtl/%,$(LINK_RTL)/%,$(FILES_usb4_tl)) \
	model/tl_router_model.sv tb/usb4_tl_link_pkg.sv +incdir+tb tb/usb4_tl_tb.sv
check-link-restart:
	rm -rf $(CHECKS)/link && mkdir -p $(CHECKS)/link
	status=0; for task in $(LINK_TASKS); do \
		log=$(CHECKS)/link/$$task.log; \
		$(call check_bench,usb4_tl_tb,$(LINK_SOURCES) +test=$$task +seed=1,1,$(CHECKS)/link/build) > $$log 2>&1 \
			|| { status=1; echo "the simulator reported an error" >> $$log; }; \
		grep -q '^BENCH PASS' $$log || status=1; \
		echo "$$task, seed 1"; grep -E "^$$task:|^(FIGURE|BENCH (PASS|FAIL))|^the simulator" $$log; \
		grep -m 3 -E '^(BENCH ERROR|ERROR:)' $$log; \
	done; \
	exit $$status

# the adapter stream tasks of the top testbench, each in a run of its own with seeds 1 and 2. STREAMS_RTL
# names another folder of the design's sources, such as a copy with a mend under trial
STREAMS_RTL ?= rtl
STREAMS_SEEDS := 1 2
STREAMS_TASKS := adapter_credit_wide stream_down_after_packet stream_down_mid_packet output_down_adapter \
	output_down_mid_packet output_down_port header_only_rate header_only_fill header_only_fill_full refusal_free_wait \
	refusal_last_word
STREAMS_SOURCES = sim/asap7_cells.v $(SRAM_MODELS_usb4_tl) $(patsubst rtl/%,$(STREAMS_RTL)/%,$(FILES_usb4_tl)) \
	model/tl_router_model.sv tb/usb4_tl_link_pkg.sv +incdir+tb tb/usb4_tl_tb.sv
check-streams:
	rm -rf $(CHECKS)/streams && mkdir -p $(CHECKS)/streams
	status=0; for task in $(STREAMS_TASKS); do for seed in $(STREAMS_SEEDS); do \
		log=$(CHECKS)/streams/$${task}_seed_$$seed.log; \
		$(call check_bench,usb4_tl_tb,$(STREAMS_SOURCES) +test=$$task +seed=$$seed,$$seed,$(CHECKS)/streams/build) > $$log 2>&1; \
		grep -q '^BENCH PASS' $$log || status=1; \
		echo "$$task, seed $$seed"; grep -m 6 '^BENCH ERROR' $$log; grep -E "^(BENCH (PASS|FAIL)|FIGURE)|^$$task:" $$log; \
	done; done; \
	exit $$status

# bad inputs; the timing cases are hand-written netlists without wires, so their nets may go unannotated
CASE_LIBERTY = LIBERTY='$(call liberty,$(1))' UNANNOTATED_ALLOWED=1
CASE_SPEF := tests/cases/no_wires.spef

check-vt-fails: $(BUILD)/tl_lane/placed.def
	mkdir -p $(CHECKS)/bad
	sed -f tests/cases/vt_all_slvt.sed $< > $(CHECKS)/bad/all_slvt.def
	$(call expect_failure,scripts/vt_share tl_lane $(CHECKS)/bad/all_slvt.def $(SLVT_LIMIT),$(CHECKS)/bad/vt.log,FAIL  SLVT share)

# a DEF with two hold buffers among few cells, and the same with one hold buffer's output net taken away
check-hold-buffers-fails:
	$(call expect_failure,scripts/hold_buffers tl_lane tests/cases/hold_buffers_over.def $(HOLD_BUFFER_LIMIT_tl_lane),\
		$(CHECKS)/bad/hold_buffers.log,FAIL  hold buffers)
	sed -f tests/cases/hold_buffers_open.sed tests/cases/hold_buffers_over.def > $(CHECKS)/bad/hold_buffers_open.def
	$(call expect_failure,scripts/hold_buffers tl_lane $(CHECKS)/bad/hold_buffers_open.def $(HOLD_BUFFER_LIMIT_tl_lane),\
		$(CHECKS)/bad/hold_buffers_open.log,hold2 is not connected as a buffer)

check-clock-tree-fails:
	$(call expect_failure,TOP=tl_lane PARTITION_COPIES=0 NETLISTS=tests/cases/clock_skew.v PARASITICS=.=$(CASE_SPEF) \
		SDC=tests/cases/clock_skew.sdc MODE=func CORNER=SS $(call CASE_LIBERTY,SS) $(CLOCK_LIMITS) SRAMS=0 $(call check_timing,scripts/clock_tree.tcl),\
		$(CHECKS)/bad/clock_tree.log,FAIL  clk_core skew)

# a register behind a free mux of rx_clk and clk_core delayed by seven buffers, which counts under clk_core as
# well, and one behind a mux that case analysis holds on rx_clk, with clk_core behind fourteen buffers on its
# other input, which must not
check-clock-shared-fails:
	$(call expect_failure,TOP=tl_lane PARTITION_COPIES=0 NETLISTS=tests/cases/clock_shared.v PARASITICS=.=$(CASE_SPEF) \
		SDC=tests/cases/clock_shared.sdc MODE=func CORNER=SS $(call CASE_LIBERTY,SS) $(CLOCK_LIMITS) SRAMS=0 \
		$(call check_timing,scripts/clock_tree.tcl),$(CHECKS)/bad/clock_shared.log,FAIL  clk_core skew)
	grep 'clk_core: 2 register clock pins in 1 levels' $(CHECKS)/bad/clock_shared.log
	grep 'clk_core: 1 register clock pins listed under it without its arrival' $(CHECKS)/bad/clock_shared.log

# two partition copies behind seven buffers of the top's scan_clk trunk, each with one register five buffers
# further in, beside one register of the top's own at the port
check-clock-scan-fails:
	$(call expect_failure,TOP=case_top PARTITION_COPIES=2 NETLISTS=tests/cases/scan_clock_levels.v \
		PARASITICS='u_lane_0=$(CASE_SPEF) u_lane_1=$(CASE_SPEF) .=$(CASE_SPEF)' SDC=tests/cases/scan_clock_levels.sdc MODE=shift \
		CORNER=SS $(call CASE_LIBERTY,SS) $(CLOCK_LIMITS) SRAMS=0 $(call check_timing,scripts/clock_tree.tcl),\
		$(CHECKS)/bad/clock_scan.log,FAIL  scan_clk skew within u_lane_0)
	grep 'FAIL  scan_clk skew [0-9.]* ps, at most 100' $(CHECKS)/bad/clock_scan.log

# a pointer bit behind nine delay cells, then session reports with one corner missing and with a line cut short
check-gray-fails:
	$(call expect_failure,TOP=tl_lane PARTITION_COPIES=0 NETLISTS=tests/cases/gray_skewed.v PARASITICS=.=$(CASE_SPEF) \
		SDC=tests/cases/gray_skewed.sdc CORNER=SS $(call CASE_LIBERTY,SS) SPREAD_LIMIT=$(SPREAD_LIMIT) BUSES_OWN=1 BUSES_PER_COPY=0 \
		$(call check_timing,scripts/gray_spread.tcl),$(CHECKS)/bad/gray.log,FAIL  u_fifo.u_sync_write_pointer)
	$(call expect_failure,scripts/gray_table tl_lane tests/cases/gray_reports $(SPREAD_LIMIT) SS FF,\
		$(CHECKS)/bad/gray_corner.log,no report for FF)
	$(call expect_failure,scripts/gray_table tl_lane tests/cases/gray_reports $(SPREAD_LIMIT) SS TT,\
		$(CHECKS)/bad/gray_unparsed.log,unparsed line)

# the phy receive hold miss of a two-copy hierarchy, the same hierarchy with one copy's parasitics missing, and
# with its nets unannotated
FLAT_CASE = TOP=case_top PARTITION_COPIES=2 NETLISTS=tests/cases/flat_hold.v SDC=tests/cases/flat_hold.sdc MODE=func CORNER=FF
check-flat-timing-fails:
	$(call expect_failure,$(FLAT_CASE) $(call CASE_LIBERTY,FF) PARASITICS='u_lane_0=$(CASE_SPEF) u_lane_1=$(CASE_SPEF) .=$(CASE_SPEF)' \
		$(call check_timing,scripts/flat_timing.tcl),$(CHECKS)/bad/flat_timing.log,FAIL  phy receive input hold)
	$(call expect_failure,$(FLAT_CASE) $(call CASE_LIBERTY,FF) PARASITICS='u_lane_0=$(CASE_SPEF) .=$(CASE_SPEF)' \
		$(call check_timing,scripts/flat_timing.tcl),$(CHECKS)/bad/flat_timing_parasitics.log,no parasitics for u_lane_1)
	$(call expect_failure,$(FLAT_CASE) LIBERTY='$(call liberty,FF)' PARASITICS='u_lane_0=$(CASE_SPEF) u_lane_1=$(CASE_SPEF) .=$(CASE_SPEF)' \
		$(call check_timing,scripts/flat_timing.tcl),$(CHECKS)/bad/flat_timing_wires.log,loaded nets without parasitics)

# a chain that leaves the top for a partition, a top chain that reaches its port without a scan_en gate, a lane
# chain with one flop's scan enable tied off, and a lane chain that passes a synchronizer first stage, which the
# plain shift passes and the shift with first stages unknown must not
check-scan-fails: $(BUILD)/tl_lane/placed.v
	$(call expect_failure,scripts/scan_chains case_top $(CHECKS)/bad/scan_mixed $(SCAN_CHAIN_LIMIT) tests/cases/scan_mixed.v,\
		$(CHECKS)/bad/scan_mixed.log,FAIL  chain 0)
	$(call expect_failure,scripts/scan_chains --gated case_top $(CHECKS)/bad/scan_ungated $(SCAN_CHAIN_LIMIT) tests/cases/scan_ungated.v,\
		$(CHECKS)/bad/scan_ungated.log,FAIL  chain 2)
	rm -rf $(CHECKS)/bad/scan_cut && mkdir -p $(CHECKS)/bad/scan_cut
	sed -f tests/cases/scan_enable_cut.sed $< > $(CHECKS)/bad/scan_cut/cut.v
	scripts/scan_chains tl_lane $(CHECKS)/bad/scan_cut $(SCAN_CHAIN_LIMIT) $(CHECKS)/bad/scan_cut/cut.v
	$(call fold_thresholds,$(CHECKS)/bad/scan_cut/cut.v,$(CHECKS)/bad/scan_cut/tl_lane.v)
	$(call expect_failure,$(call check_simulate,scan_shift_tb,$(CELL_MODELS) $(CHECKS)/bad/scan_cut/tl_lane.v \
		$(CHECKS)/bad/scan_cut/scan_shift_tb.sv),$(CHECKS)/bad/scan_cut/shift.log,bits wrong at scan_out)
	rm -rf $(CHECKS)/bad/scan_sync && mkdir -p $(CHECKS)/bad/scan_sync
	tests/cases/scan_sync_on_chain.py $< > $(CHECKS)/bad/scan_sync/sync.v
	scripts/scan_chains tl_lane $(CHECKS)/bad/scan_sync $(SCAN_CHAIN_LIMIT) $(CHECKS)/bad/scan_sync/sync.v
	$(call fold_thresholds,$(CHECKS)/bad/scan_sync/sync.v,$(CHECKS)/bad/scan_sync/tl_lane.v)
	$(call check_simulate,scan_shift_tb,$(CELL_MODELS) $(CHECKS)/bad/scan_sync/tl_lane.v $(CHECKS)/bad/scan_sync/scan_shift_tb.sv) \
		> $(CHECKS)/bad/scan_sync/shift.log 2>&1 || { tail -15 $(CHECKS)/bad/scan_sync/shift.log; exit 1; }
	grep -E '^PASS' $(CHECKS)/bad/scan_sync/shift.log
	$(call expect_failure,$(call check_simulate,scan_shift_unknown_tb,$(CELL_MODELS) $(CHECKS)/bad/scan_sync/tl_lane.v \
		$(CHECKS)/bad/scan_sync/scan_shift_unknown_tb.sv),$(CHECKS)/bad/scan_sync/unknown.log,bits wrong at scan_out)

check-reset-x-fails:
	scripts/reset_x case_block netlist tests/cases/reset_x_case.json tests/cases/reset_x_case.v $(CHECKS)/bad/reset_x out_valid out_ready
	$(call expect_failure,$(call check_simulate,reset_x_tb,$(CELL_MODELS) tests/cases/reset_x_case.v $(CHECKS)/bad/reset_x/reset_x_tb.sv),\
		$(CHECKS)/bad/reset_x/sim.log,unknown values on)

# copies of the egress that break its path credits, each failing the testbench with the cycle checks off after
# the egress under test passes the same tests: the spent total registered for the next charge without a charge
# of its path just written, a charge that also writes the granted total, a sync that leaves bit 1 of its
# HopID out when it counts the path's words still queued, and a sync that, after the first, goes only in a data
# slot and gives way to a packet ready there. Then a copy of the allocator's credit check that
# leaves out the sign of avail
EGRESS_CASES := forward_removed:hazards:settled granted_by_charge:hazards:settled sync_hop_bit:syncs:sync \
	packet_before_sync:syncs:sync
check-egress-fails:
	rm -rf $(CHECKS)/bad/egress && mkdir -p $(CHECKS)/bad/egress
	$(call check_unit,tl_egress_tb,$(EGRESS_SOURCES) +test=hazards +cycle_exact=0,1) > $(CHECKS)/bad/egress/good.log 2>&1 \
		|| { grep -m 10 -E 'check:|BENCH FAIL' $(CHECKS)/bad/egress/good.log; echo "the hazard cases failed on $(EGRESS_RTL)"; exit 1; }
	$(call check_unit,tl_egress_tb,$(EGRESS_SOURCES) +test=syncs +cycle_exact=0,1) > $(CHECKS)/bad/egress/good_syncs.log 2>&1 \
		|| { grep -m 10 -E 'check:|BENCH FAIL' $(CHECKS)/bad/egress/good_syncs.log; echo "the sync phase failed on $(EGRESS_RTL)"; exit 1; }
	$(foreach case,$(EGRESS_CASES),$(call egress_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case)))))
	rm -rf $(CHECKS)/bad/avail && mkdir -p $(CHECKS)/bad/avail
	sed -f tests/cases/avail_sign_dropped.sed rtl/tl_avail_pkg.sv > $(CHECKS)/bad/avail/tl_avail_pkg.sv
	! cmp -s rtl/tl_avail_pkg.sv $(CHECKS)/bad/avail/tl_avail_pkg.sv || { echo "tests/cases/avail_sign_dropped.sed changed nothing"; exit 1; }
	$(call expect_failure,$(call check_unit,tl_avail_tb,$(CHECKS)/bad/avail/tl_avail_pkg.sv tb/tl_avail_tb.sv,1),\
		$(CHECKS)/bad/avail/sim.log,covers check)

CHECK_FAILURES := check-vt-fails check-hold-buffers-fails check-clock-tree-fails check-clock-shared-fails check-clock-scan-fails \
	check-gray-fails check-flat-timing-fails check-scan-fails check-reset-x-fails check-egress-fails
checks-fail: $(CHECK_FAILURES)

checks: $(foreach level,tl_lane usb4_tl,check-vt-$(level) check-hold-buffers-$(level) check-clock-tree-$(level) check-gray-$(level) \
	check-scan-$(level) check-reset-x-$(level)) check-flat-timing

.PHONY: check-flat-timing check-egress check-avail check-realign check-link-restart check-streams checks checks-fail $(CHECK_FAILURES)
