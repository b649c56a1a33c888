# synthesis: gatesyn, by tools/synth.tcl. The top's header checks are XOR networks that it otherwise
# leaves as long shared chains, 12 to 20 gates deep, so it builds them again as trees there.
SYNTH_REBUILD_usb4_tl := parities
# The top builds at effort high, which keeps the better of it and the default build: the allocator's grant path
# runs through the credit check of a port output, and the default build left it short by about 20 ps at placement.
SYNTH_EFFORT_usb4_tl := high
# The slack of the allocator's grant path through that check varies by about 50 ps between draws of the same RTL
# (the order in which the build meets the gates). At 49b77af the first draw (seed 0) kept its effort 2 build and
# routed 15.5 ps short on u_adapter_in_3.count; draws 1 and 2 of both levels kept effort 3 at the top and routed
# with +9.4 and +10.8 ps. The lane takes draw 2, which gives it 17,347 cells (17,322 at draw 0). At 4bf9b42 the
# top's draws 1, 2 and 3 routed 19.2, 15.9 and 3.2 ps short in the flow's final report (53,557, 53,351 and
# 53,653 cells), so the top takes draw 3.
SYNTH_SEED_tl_lane := 2
SYNTH_SEED_usb4_tl := 3
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES='$(3)' SYNTH_SDC=$(4) \
	SYNTH_BLACKBOX='$(5)' SYNTH_MACROS='$(6)' SYNTH_KEEP='$(7)' \
	SYNTH_LIBERTY='$(LIBERTY_SS) $(foreach macro,$(6),$(LIB_DIR)/$(macro).lib)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=$(THREADS) SYNTH_REBUILD='$(SYNTH_REBUILD_$(1))' \
	SYNTH_EFFORT='$(SYNTH_EFFORT_$(1))' SYNTH_SEED='$(SYNTH_SEED_$(1))' \
	gatesyn --run-record $(2)/synth.record.json tools/synth.tcl

# layout: laypnr takes OpenROAD's Tcl. --no-guess stops at a constraint that matches nothing, and the run
# record ends the run with an error where its checks fail (tools/layout.tcl names them)
layout = LAYOUT_SCRIPT=$(1) laypnr --no-guess --run-record $(2) -exit tools/layout.tcl

# equivalence: gatesyn writes the reference, eqcheck proves the netlist
reference = gatesyn ref --top $(1) $(foreach lib,$(2),--lib $(lib)) --threads $(THREADS) \
	$(foreach port,$(3),--remove-port $(port)) -o $(4) --findings $(4).findings $(5)
equivalence = eqcheck --config $(1)
equivalence_job = tools/equivalence.yaml
