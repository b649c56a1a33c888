include tools/handoff.mk

# views for the chip's integration, from the signed-off databases and sign-off's parasitics
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_LEVELS := tl_lane usb4_tl
STRAP_LAYER_usb4_tl := M7

# the SRAMs have a typical view only, so the top's views at the other corners are estimates
TYPICAL_ONLY_usb4_tl := $(MACROS_usb4_tl)
estimate = $(if $(and $(TYPICAL_ONLY_$(1)),$(filter-out TT,$(2))),the SRAMs $(TYPICAL_ONLY_$(1)) have a typical view only \
	and it stands in at $(2) with the 10% derates of the constraints)

# what a session of the chip reads: the kit's cells, the SRAMs and the handed-over partition
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
handoff_lefs = $(KIT_LEFS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM)/lef/$(macro).lef) \
	$(if $(filter usb4_tl,$(1)),$(HANDOFF)/tl_lane/tl_lane.lef)
handoff_libraries = $(call liberty,$(2)) $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib) \
	$(if $(filter usb4_tl,$(1)),$(HANDOFF)/tl_lane/tl_lane_$(2).lib)
handoff_files = $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).$(corner).sdc)) \
	$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v
handoff_passes = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/log/load_$(mode)_$(corner).pass))

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.spef: $(call parasitics,$(1),%)
	mkdir -p $$(@D) && cp $$< $$@

# timing views, one session a corner
$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/final.odb $(call parasitics,$(1),%) flow/handoff_views.tcl flow/setup.tcl tools/handoff.tcl \
		flow/$(1)/settings.tcl $(call sdc,$(1)) $(if $(filter usb4_tl,$(1)),$(HANDOFF)/tl_lane/tl_lane_%.lib)
	mkdir -p $(HANDOFF)/$(1)/log
	$(layout_env) STAGE=handoff_views CORNER=$$* PARASITICS=$(call parasitics,$(1),$$*) OUT=$(HANDOFF)/$(1) WORK=$(HANDOFF)/$(1)/log \
		LIBERTY='$(call handoff_libraries,$(1),$$*)' ESTIMATE='$$(call estimate,$(1),$$*)' \
		$(call handoff_layout,flow/handoff_views.tcl,$(HANDOFF)/$(1)/log/views_$$*.record.json) > $(HANDOFF)/$(1)/log/views_$$*.log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/log/views_$$*.log; exit 1; }

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_sdc_rules,$(1),$(mode),$(corner)))))
handoff-$(1): $(call handoff_files,$(1)) $(call handoff_passes,$(1))
endef

# each mode's constraints with the port delays as numbers, and the load test: the handed-over file, read with
# nothing but the handed-over views, must constrain as many endpoints and hold as many exceptions as the
# sign-off file read the usual way
handoff_session = TOP=$(1) LEF='$(call handoff_lefs,$(1))' LIBERTY='$(call handoff_libraries,$(1),$(2))'
define handoff_sdc_rules
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc flow/handoff_sdc.tcl tools/handoff.tcl $(HANDOFF)/$(1)/$(1).v \
		$(HANDOFF)/$(1)/$(1)_$(3).spef $(call handoff_lefs,$(1)) $(call handoff_libraries,$(1),$(3))
	mkdir -p $(HANDOFF)/$(1)/log
	$(call handoff_session,$(1),$(3)) STAGE=handoff_sdc MODE=$(2) CORNER=$(3) SDC=$$< NETLIST=$(HANDOFF)/$(1)/$(1).v \
		PARASITICS=$(HANDOFF)/$(1)/$(1)_$(3).spef OUT=$$@ \
		$(call handoff_layout,flow/handoff_sdc.tcl,$(HANDOFF)/$(1)/log/sdc_$(2)_$(3).record.json) > $(HANDOFF)/$(1)/log/sdc_$(2)_$(3).log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/log/sdc_$(2)_$(3).log; exit 1; }

$(HANDOFF)/$(1)/log/load_$(2)_$(3).pass: $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc constraints/$(1).$(2).sdc scripts/sdc_load.tcl scripts/timing_read.tcl
	mkdir -p $(HANDOFF)/$(1)/log/reference_$(2)_$(3) $(HANDOFF)/$(1)/log/load_$(2)_$(3)
	$(call handoff_session,$(1),$(3)) PARTITION_COPIES=0 NETLISTS=$(HANDOFF)/$(1)/$(1).v PARASITICS=.=$(HANDOFF)/$(1)/$(1)_$(3).spef \
		ROLE=reference SDC=constraints/$(1).$(2).sdc COUNTS=$(HANDOFF)/$(1)/log/counts_$(2)_$(3).txt WORK=$(HANDOFF)/$(1)/log/reference_$(2)_$(3) \
		$(call check_timing,scripts/sdc_load.tcl) > $(HANDOFF)/$(1)/log/reference_$(2)_$(3).log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/log/reference_$(2)_$(3).log; exit 1; }
	$(call handoff_session,$(1),$(3)) PARTITION_COPIES=0 NETLISTS=$(HANDOFF)/$(1)/$(1).v PARASITICS=.=$(HANDOFF)/$(1)/$(1)_$(3).spef \
		ROLE=handoff SDC=$$< COUNTS=$(HANDOFF)/$(1)/log/counts_$(2)_$(3).txt WORK=$(HANDOFF)/$(1)/log/load_$(2)_$(3) \
		$(call check_timing,scripts/sdc_load.tcl) > $(HANDOFF)/$(1)/log/load_$(2)_$(3).log 2>&1 \
		|| { grep -E '^(COUNT|FAIL)' $(HANDOFF)/$(1)/log/load_$(2)_$(3).log; tail -3 $(HANDOFF)/$(1)/log/load_$(2)_$(3).log; exit 1; }
	echo "$(1) $(2) $(3): $$$$(grep -h '^COUNT' $(HANDOFF)/$(1)/log/load_$(2)_$(3).log | paste -sd ';')"
	touch $$@
endef

# the lane's abstract is the one that the top's layout reads, and the top's is written from its routed database
$(HANDOFF)/tl_lane/tl_lane.lef: $(BUILD)/tl_lane/views/tl_lane.lef
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/usb4_tl/usb4_tl.lef: $(BUILD)/usb4_tl/final.odb flow/handoff_abstract.tcl tools/handoff.tcl
	mkdir -p $(HANDOFF)/usb4_tl/log
	LEVEL=usb4_tl BUILD=$(BUILD)/usb4_tl STAGE=handoff_abstract STRAP_LAYER=$(STRAP_LAYER_usb4_tl) OUT=$@ \
		$(call handoff_layout,flow/handoff_abstract.tcl,$(HANDOFF)/usb4_tl/log/abstract.record.json) > $(HANDOFF)/usb4_tl/log/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF)/usb4_tl/log/abstract.log; exit 1; }

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# the load test must fail on a handed-over file with one exception taken out
check-handoff-fails: $(HANDOFF)/tl_lane/log/load_func_SS.pass
	mkdir -p $(HANDOFF)/bad
	sed -f tests/cases/handoff_exception_deleted.sed $(HANDOFF)/tl_lane/tl_lane.func.SS.sdc > $(HANDOFF)/bad/tl_lane.func.SS.sdc
	$(call expect_failure,$(call handoff_session,tl_lane,SS) PARTITION_COPIES=0 NETLISTS=$(HANDOFF)/tl_lane/tl_lane.v \
		PARASITICS=.=$(HANDOFF)/tl_lane/tl_lane_SS.spef ROLE=handoff SDC=$(HANDOFF)/bad/tl_lane.func.SS.sdc \
		COUNTS=$(HANDOFF)/tl_lane/log/counts_func_SS.txt WORK=$(HANDOFF)/bad $(call check_timing,scripts/sdc_load.tcl),\
		$(HANDOFF)/bad/load.log,FAIL  set_false_path)

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level)) check-handoff-fails
	cd $(HANDOFF) && find . -path '*/log' -prune -o -path ./bad -prune -o -type f -printf '%10s  %p\n' | sort -k2

.PHONY: handoff check-handoff-fails $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
