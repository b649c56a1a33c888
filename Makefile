SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
export THREADS PLATFORM FLOW_HOME

all: layout gds views pictures

include tools/tools.mk
-include model/model.mk

# cell libraries
VTS := LVT RVT SLVT
# the kit's releases of each family as its stock flow takes them; a later SIMPLE release at FF repeats its cells
LIB_RELEASES := AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SEQ:220123.lib SIMPLE:211120.lib.gz
liberty = $(foreach vt,$(VTS),$(foreach release,$(LIB_RELEASES),$(LIB_DIR)/asap7sc7p5t_$(subst :,_$(vt)_$(1)_nldm_,$(release))))
LIBERTY_SS := $(call liberty,SS)
MACROS_usb4_tl := fakeram_256x128 fakeram_32x46 fakeregfile_32x46
MACROS_tl_lane :=
PARTITION_LEF_usb4_tl = $(BUILD)/tl_lane/views/tl_lane.lef
PARTITION_GDS_usb4_tl = $(BUILD)/tl_lane/final.gds
SYNCHRONIZERS := tl_sync tl_reset_sync
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*

# design sources and constraints
design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
FILES_tl_lane := $(call design_files,tl_lane)
FILES_usb4_tl := $(call design_files,usb4_tl)
BLACKBOX_tl_lane :=
BLACKBOX_usb4_tl := tl_lane
sdc = constraints/$(1).flow.sdc

# signoff --early reads the placed lane, and the top's netlist until CI places the top
EARLY_FROM_tl_lane := placed
EARLY_FROM_usb4_tl := synth

# content stamps: a stage is redone when the hash of its inputs changes
FORCE:
.PHONY: FORCE
# the scratch file is named by the shell's pid and renamed in one step, so that makes which stamp the same
# stage at once each leave a whole stamp
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.$$$$.new && \
		if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

# environment of every layout stage
layout_env = LEVEL=$(1) BUILD=$(BUILD)/$(1) SDC=$(call sdc,$(1)) DONT_USE='$(DONT_USE)' \
	LIBERTY='$(LIBERTY_SS) $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib) $(if $(filter usb4_tl,$(1)),$(BUILD)/tl_lane/views/tl_lane_SS.lib)' \
	MACRO_LEFS='$(foreach m,$(MACROS_$(1)),$(PLATFORM)/lef/$(m).lef) $(if $(filter usb4_tl,$(1)),$(BUILD)/tl_lane/views/tl_lane.lef)'

STAGES := floorplan scan_swap place_initial scan_stitch placed
# the top's routed database passes an ECO stage (flow/eco.tcl) before its final stage
ROUTE_STAGES := cts global_route detailed_route eco final
STAGES_tl_lane := $(STAGES) cts global_route detailed_route final
STAGES_usb4_tl := $(STAGES) $(ROUTE_STAGES)
LAST_STAGE_tl_lane := final
LAST_STAGE_usb4_tl := final
PICTURES_tl_lane := placed final
PICTURES_usb4_tl := placed final
FLOW_COMMON := flow/setup.tcl tools/layout.tcl
floorplan_script = flow/$(1)/floorplan.tcl
scan_swap_script = flow/scan_swap.tcl
place_initial_script = flow/place_initial.tcl
scan_stitch_script = flow/scan_stitch.tcl
placed_script = flow/place.tcl
# the top builds its clock structure by a script of its own
cts_script = $(if $(wildcard flow/$(1)/clock_tree.tcl),flow/$(1)/clock_tree.tcl,flow/cts.tcl)
global_route_script = flow/global_route.tcl
detailed_route_script = flow/detailed_route.tcl
eco_script = flow/eco.tcl
final_script = flow/final.tcl
floorplan_inputs = $(BUILD)/$(1)/synth.v flow/$(1)/power.tcl $(if $(filter usb4_tl,$(1)),$(BUILD)/tl_lane/views/tl_lane.lef $(BUILD)/tl_lane/views/tl_lane_SS.lib)
scan_swap_inputs = $(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/synchronizers.txt
place_initial_inputs = $(BUILD)/$(1)/scan_swap.odb
scan_stitch_inputs = $(BUILD)/$(1)/place_initial.odb
placed_inputs = $(BUILD)/$(1)/scan_stitch.odb
cts_inputs = $(BUILD)/$(1)/placed.odb
global_route_inputs = $(BUILD)/$(1)/cts.odb
detailed_route_inputs = $(BUILD)/$(1)/global_route.odb
eco_inputs = $(BUILD)/$(1)/detailed_route.odb
final_from = $(if $(filter usb4_tl,$(1)),eco,detailed_route)
final_inputs = $(BUILD)/$(1)/$(call final_from,$(1)).odb
final_env = FINAL_FROM=$(call final_from,$(1))

# behind the clock tree, hold is repaired and judged at the fast corner too
fast_liberty = LIBERTY_FAST='$(call liberty,FF) $(foreach m,$(MACROS_$(1)),$(LIB_DIR)/$(m).lib) $(if $(filter usb4_tl,$(1)),$(BUILD)/tl_lane/views/tl_lane_FF.lib)'

define level_rules
# synthesis
$(BUILD)/$(1)/synth.sha: $(FILES_$(1)) $(call sdc,$(1)) tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$(BLACKBOX_$(1)) $(MACROS_$(1)) $(SYNCHRONIZERS) $(DONT_USE) $(SYNTH_REBUILD_$(1)) $(SYNTH_EFFORT_$(1)) $(SYNTH_SEED_$(1)) $(LIBERTY_SS))
$(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synchronizers.txt &: $(BUILD)/$(1)/synth.sha
	rm -rf $(BUILD)/$(1)/stages
	$$(call synthesize,$(1),$(BUILD)/$(1),$(FILES_$(1)),$(call sdc,$(1)),$(BLACKBOX_$(1)),$(MACROS_$(1)),$(SYNCHRONIZERS)) > $(BUILD)/$(1)/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack|threshold)' $(BUILD)/$(1)/synth.log
synth-$(1): $(BUILD)/$(1)/synth.v

# layout stages, each from the database of the one before
$(foreach stage,$(STAGES_$(1)),$(eval $(call stage_rules,$(1),$(stage))))
layout-$(1): $(BUILD)/$(1)/$(LAST_STAGE_$(1)).odb

# stream out: the kit's drawn cells, and at the top the partition's GDS, merged under the routed DEF
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def flow/gds.py $(PARTITION_GDS_$(1))
	LEVEL=$(1) BUILD=$(BUILD)/$(1) PLATFORM=$(PLATFORM) MACRO_LEFS='$(foreach m,$(MACROS_$(1)),$(PLATFORM)/lef/$(m).lef) $(PARTITION_LEF_$(1))' \
		MACRO_GDS='$(PARTITION_GDS_$(1))' python3 flow/gds.py > $(BUILD)/$(1)/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
gds-$(1): $(BUILD)/$(1)/final.gds

# pictures
$(foreach stage,$(PICTURES_$(1)),$(eval $(call picture_rules,$(1),$(stage))))
picture-$(1): $(foreach stage,$(PICTURES_$(1)),$(BUILD)/$(1)/$(stage).png)

# floorplan and scan targets
check-floorplan-$(1): $(BUILD)/$(1)/placed.def
	python3 scripts/check_floorplan $(1) $(BUILD)/$(1)

# constraints and taps on the placed design, or the netlist where the level is not placed
early-$(1): $(if $(filter placed,$(EARLY_FROM_$(1))),$(BUILD)/$(1)/placed.def,$(BUILD)/$(1)/synth.v)
	signoff run signoff/$(1).toml --early $$<
endef

define picture_rules
$(BUILD)/$(1)/$(2).png: $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def flow/picture.tcl flow/$(1)/settings.tcl
	LEVEL=$(1) BUILD=$(BUILD)/$(1) PICTURE=$(2) MACRO_LEFS='$(foreach m,$(MACROS_$(1)),$(PLATFORM)/lef/$(m).lef) $(if $(filter usb4_tl,$(1)),$(BUILD)/tl_lane/views/tl_lane.lef)' \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture_$(2).log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/picture_$(2).log; exit 1; }
endef

define stage_rules
$(BUILD)/$(1)/$(2).sha: $(call $(2)_script,$(1)) $(call $(2)_inputs,$(1)) $(FLOW_COMMON) flow/$(1)/settings.tcl $(call sdc,$(1)) tools/tools.mk FORCE
	$$(call stamp,$(DONT_USE) $(LIBERTY_SS)$(if $(filter $(ROUTE_STAGES),$(2)), $(call liberty,FF)))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	$(layout_env) $(if $(filter $(ROUTE_STAGES),$(2)),$(call fast_liberty,$(1))) $(call $(2)_env,$(1)) STAGE=$(2) \
		$$(call layout,$(call $(2)_script,$(1)),$(BUILD)/$(1)/$(2).record.json) > $(BUILD)/$(1)/$(2).log 2>&1 \
		|| { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
$(BUILD)/$(1)/$(2).def $(if $(filter placed final,$(2)),$(BUILD)/$(1)/$(2).v): $(BUILD)/$(1)/$(2).odb
$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,tl_lane usb4_tl,$(eval $(call level_rules,$(level))))

include mk/checks.mk
include mk/handoff.mk

# partition views for the top from the routed lane, one session a corner
$(BUILD)/tl_lane/views.sha: flow/views.tcl $(FLOW_COMMON) $(BUILD)/tl_lane/final.odb $(call sdc,tl_lane) FORCE
	$(call stamp,)
$(BUILD)/tl_lane/views/tl_lane.lef $(BUILD)/tl_lane/views/tl_lane_SS.lib $(BUILD)/tl_lane/views/tl_lane_TT.lib $(BUILD)/tl_lane/views/tl_lane_FF.lib &: $(BUILD)/tl_lane/views.sha
	mkdir -p $(BUILD)/tl_lane/views
	$(foreach corner,SS TT FF,$(call layout_env,tl_lane) STAGE=views CORNER=$(corner) LIBERTY='$(call liberty,$(corner))' \
		$(call layout,flow/views.tcl,$(BUILD)/tl_lane/views/$(corner).record.json) > $(BUILD)/tl_lane/views/$(corner).log 2>&1 \
		|| { tail -30 $(BUILD)/tl_lane/views/$(corner).log; exit 1; }$(newline))
views: $(BUILD)/tl_lane/views/tl_lane.lef

# equivalence of the placed lane partition against its rtl, with scan held off
EQUIVALENCE_DIR = $(realpath $(BUILD))/tl_lane/equivalence
SCAN_OUTPUTS := scan_out
$(BUILD)/tl_lane/equivalence.sha: $(BUILD)/tl_lane/placed.v $(FILES_tl_lane) flow/equivalence_netlist.tcl $(FLOW_COMMON) $(equivalence_job) tools/tools.mk FORCE
	$(call stamp,$(LIBERTY_SS))
$(BUILD)/tl_lane/equivalence.pass: $(BUILD)/tl_lane/equivalence.sha
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(call layout_env,tl_lane) STAGE=equivalence NETLIST=$(EQUIVALENCE_DIR)/in/netlist.v \
		$(call layout,flow/equivalence_netlist.tcl,$(EQUIVALENCE_DIR)/netlist.record.json) > $(EQUIVALENCE_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(EQUIVALENCE_DIR)/netlist.log; exit 1; }
	$(call reference,tl_lane,$(LIBERTY_SS),$(SCAN_OUTPUTS),$(EQUIVALENCE_DIR)/in/reference.v,$(FILES_tl_lane)) \
		> $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(LIBERTY_SS))|' -e 's|@HINTS@|$(realpath $(BUILD))/tl_lane/stages|' \
		-e 's|@THREADS@|$(THREADS)|' $(equivalence_job) > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(call equivalence,job.yaml) > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	tail -3 $(EQUIVALENCE_DIR)/equivalence.log
	touch $@
equivalence: $(BUILD)/tl_lane/equivalence.pass

# the floorplan check must catch a bad input: the placed lane with one receive pin moved to the north edge
check-floorplan-fails: $(BUILD)/tl_lane/placed.def
	mkdir -p $(BUILD)/check_floorplan_bad
	sed -f tests/cases/floorplan_pin_north.sed $< > $(BUILD)/check_floorplan_bad/placed.def
	if python3 scripts/check_floorplan tl_lane $(BUILD)/check_floorplan_bad > $(BUILD)/check_floorplan_bad/check.log 2>&1; then \
		cat $(BUILD)/check_floorplan_bad/check.log; echo "the floorplan check passed a moved pin"; exit 1; fi
	grep 'FAIL  1 pins off their edge' $(BUILD)/check_floorplan_bad/check.log

# the layout stages must stop on a constraint that matches nothing, an unconstrained endpoint, an illegal
# macro and an unconnected supply pin; each case names the text that the stop must show
FLOW_CASES := $(wildcard tests/cases/flow_*.tcl)
check-flow-fails: $(BUILD)/tl_lane/placed.odb
	rm -rf $(BUILD)/check_flow_bad && mkdir -p $(BUILD)/check_flow_bad
	for case in $(FLOW_CASES); do \
		name=$$(basename $$case .tcl); \
		expected=$$(sed -n 's/^# expect: //p' $$case); \
		if $(call layout_env,tl_lane) STAGE=test $(call layout,$$case,$(BUILD)/check_flow_bad/$$name.record.json) \
			> $(BUILD)/check_flow_bad/$$name.log 2>&1; then \
			echo "$$name: the flow went on"; exit 1; fi; \
		grep -q "$$expected" $(BUILD)/check_flow_bad/$$name.log \
			|| { tail -5 $(BUILD)/check_flow_bad/$$name.log; echo "$$name: stopped, but not on '$$expected'"; exit 1; }; \
		echo "$$name: stopped on '$$expected'"; \
	done

layout: layout-tl_lane layout-usb4_tl
gds: gds-tl_lane gds-usb4_tl
pictures: picture-tl_lane picture-usb4_tl

# a sign-off run lets CI go on at PASS, at OPEN (every failure stands in signoff/pending) and at PARTIAL (a
# run with --only or --early in which nothing failed that is not pending). FAIL, ERROR and a run that ends
# without a verdict stop it.
define signoff_gate
	signoff run $(1) $(SIGNOFF_FLAGS) $(3) > $(BUILD)/$(2).log 2>&1; status=$$?; tail -30 $(BUILD)/$(2).log; \
		verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(BUILD)/$(2).log | tail -1); \
		[ $$status -eq 0 ] && [[ "$$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
endef

# function checks of each level, a sign-off run with its own log
FUNCTION_CHECKS = lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants
function-tl_lane function-usb4_tl: function-%:
	$(call signoff_gate,signoff/$*.toml --only $(FUNCTION_CHECKS),test_$*)

# the lane's flow through placement and every check on it, and both early runs, in one make so that each
# step starts once its inputs are built
TEST_JOBS := 8
TEST_MAKE = $(MAKE) -k -j $(TEST_JOBS) --output-sync=target --no-print-directory CHECK_FROM=placed
TEST_FLOW := placed-tl_lane check-flow-fails equivalence early-tl_lane early-usb4_tl check-floorplan-tl_lane \
	check-floorplan-fails checks-fail check-scan-tl_lane check-reset-x-tl_lane check-egress check-avail check-streams \
	check-link-restart
test-flow:
	$(TEST_MAKE) $(TEST_FLOW)

# the locked limits must be compared: a checkout without the lock beside it fails here, where the
# lock check of a run would only be not applicable.
# The top's function checks are the longest step, so the rest runs beside them at a lower priority. Their
# make builds nothing, so it cannot race the other on the stage stamps.
test:
	mkdir -p $(BUILD)
	signoff lock > $(BUILD)/lock.log; cat $(BUILD)/lock.log; grep -q '^LOCK PASS' $(BUILD)/lock.log
	status=0; \
	$(MAKE) --no-print-directory function-usb4_tl > $(BUILD)/test_usb4_tl.out 2>&1 & top=$$!; \
	nice -n 5 $(TEST_MAKE) function-tl_lane $(TEST_FLOW) || status=1; \
	wait $$top || status=1; \
	cat $(BUILD)/test_usb4_tl.out; \
	exit $$status

# whole runs: the partition's runs beside the top's layout, on LANE_SIGNOFF_JOBS jobs next to the layout's
# THREADS, and the top's run follows alone, since its timing audits are single sessions of two hours or more
# that slow down beside other work. The top's run reads the partition's verdict in its last check. The own
# checks follow, and every one of them runs whatever the verdicts, so that each miss is seen. SIGNOFF_FLAGS
# passes options to every run: --record renews runs/signoff.csv, and --release, in a run of its own, applies
# the release bars
LANE_SIGNOFF_JOBS := 6
signoff-tl_lane: $(BUILD)/tl_lane/final.gds
	$(call signoff_gate,signoff/tl_lane.toml,signoff_tl_lane)
signoff-usb4_tl: $(BUILD)/usb4_tl/final.gds $(BUILD)/tl_lane/views/tl_lane.lef
	$(call signoff_gate,signoff/usb4_tl.toml,signoff_usb4_tl)
signoff:
	status=0; \
	$(MAKE) gds-tl_lane views || status=1; \
	( $(call signoff_gate,signoff/tl_lane.toml,signoff_tl_lane,-j $(LANE_SIGNOFF_JOBS)) ) > $(BUILD)/signoff_tl_lane.out 2>&1 & lane=$$!; \
	$(MAKE) gds-usb4_tl || status=1; \
	wait $$lane || status=1; \
	( $(call signoff_gate,signoff/usb4_tl.toml,signoff_usb4_tl) ) || status=1; \
	cat $(BUILD)/signoff_tl_lane.out; \
	$(MAKE) -k -j 4 checks checks-fail check-floorplan-tl_lane check-floorplan-usb4_tl || status=1; \
	$(MAKE) -j 4 handoff || status=1; \
	exit $$status

model: $(MODEL_TARGETS)

clean:
	rm -rf $(BUILD)/tl_lane $(BUILD)/usb4_tl $(BUILD)/check_floorplan_bad $(BUILD)/check_flow_bad $(BUILD)/checks $(BUILD)/handoff

.PHONY: all layout gds views pictures equivalence test test-flow function-tl_lane function-usb4_tl signoff signoff-tl_lane signoff-usb4_tl model clean check-floorplan-fails \
	check-flow-fails $(foreach level,tl_lane usb4_tl,synth-$(level) layout-$(level) gds-$(level) picture-$(level) \
		check-floorplan-$(level) early-$(level) $(foreach stage,$(STAGES_$(level)),$(stage)-$(level)))

comma := ,
space := $(subst ,, )
define newline


endef
