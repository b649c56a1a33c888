MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 4

# the message model is too large with every event at once, so it runs five
# times, each run switching off the events named here. The runs with a restart
# at one end alone send packets on path 0 only.
MESSAGE_RUNS := losses resets path_restart partner_reset framing
messages_off_restarts := WITH_PATH_RESTART WITH_PARTNER_RESET
messages_off_losses := WITH_RESET WITH_REVERSE $(messages_off_restarts)
messages_off_resets := WITH_LOSS WITH_BLOCK WITH_REVERSE $(messages_off_restarts)
messages_off_path_restart := WITH_LOSS WITH_BLOCK WITH_REVERSE WITH_RESET WITH_PARTNER_RESET WITH_PATH_1_TRAFFIC
messages_off_partner_reset := WITH_LOSS WITH_BLOCK WITH_REVERSE WITH_RESET WITH_PATH_RESTART WITH_PATH_1_TRAFFIC
messages_off_framing := WITH_LOSS WITH_RESET $(messages_off_restarts)

MODEL_RESULTS := $(foreach run,$(MESSAGE_RUNS),$(MODEL_BUILD)/credit_messages_$(run).result) \
	$(MODEL_BUILD)/credit_pipeline.result
MODEL_TARGETS += $(MODEL_RESULTS)

# counterexamples: each rule of the specification switched off in turn must
# make its run fail with the message given. A path of one credit is needed
# for the half row, because only a packet that holds all its path's credits
# can wait on its own last word.
COUNTEREXAMPLES := sync_answer sync_count sync_boundary return_threshold row_credit \
	half_row abort_count credit_block restart_abort restart_ends room_check room_check_reset \
	forward_near forward_far merge_waiting reissue_pending hold_free
counterexample_sync_answer := credit_messages losses SYNC_ANSWERED=false
counterexample_sync_count := credit_messages losses SYNC_FROM_LEFT=false
counterexample_sync_boundary := credit_messages losses SYNC_AT_BOUNDARY=false
counterexample_return_threshold := credit_messages losses RETURN_THRESHOLD=2
counterexample_row_credit := credit_messages losses ROWS=1
counterexample_half_row := credit_messages losses WRITE_AT_PACKET_END=false CREDITS=1 ROWS=1 MAX_WORDS=1
counterexample_abort_count := credit_messages losses ABORT_COUNTS_PACKET=false
counterexample_credit_block := credit_messages framing CREDIT_IN_CONTROL_BLOCK=false
counterexample_restart_abort := credit_messages resets RESTART_ABORT=false
counterexample_restart_ends := credit_messages resets RESTART_BOTH_ENDS=false
counterexample_room_check := credit_messages path_restart ROOM_CHECK=false
counterexample_room_check_reset := credit_messages partner_reset ROOM_CHECK=false
counterexample_forward_near := credit_pipeline - FORWARD_NEAR=false
counterexample_forward_far := credit_pipeline - FORWARD_FAR=false
counterexample_merge_waiting := credit_pipeline - MERGE_WAITING=false
counterexample_reissue_pending := credit_pipeline - REISSUE_PENDING=false
counterexample_hold_free := credit_pipeline - HOLD_FREE_AT_CHECK=false
expect_sync_answer := credits come home
expect_sync_count := more credit than the region
expect_sync_boundary := more credit than the region
expect_return_threshold := freed credit is on its way back
expect_row_credit := out of rows
expect_half_row := credits come home
expect_abort_count := credits come home
expect_credit_block := credit word inside a packet
expect_restart_abort := inside a packet
expect_restart_ends := freed credit is on its way back
expect_room_check := ingress region overflow
expect_room_check_reset := ingress region overflow
expect_forward_near := RAM holds every count
expect_forward_far := read met a write
expect_merge_waiting := carries the latest total
expect_reissue_pending := pipeline drains
expect_hold_free := RAM holds every count

counterexample_model = $(word 1,$(counterexample_$(1)))
counterexample_run = $(word 2,$(counterexample_$(1)))
counterexample_settings = $(wordlist 3,$(words $(counterexample_$(1))),$(counterexample_$(1)))
setting_name = $(word 1,$(subst =, ,$(1)))
setting_value = $(word 2,$(subst =, ,$(1)))

model-counterexamples: $(foreach name,$(COUNTEREXAMPLES),$(MODEL_BUILD)/counterexample_$(name).result)

.PHONY: model-counterexamples rumur-present

rumur-present:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }

# sources of each run

$(MODEL_BUILD)/credit_messages_%.m: model/credit_messages.m
	@mkdir -p $(@D)
	sed $(foreach switch,$(messages_off_$*),-e 's/^  $(switch): true;/  $(switch): false;/') $< > $@

$(MODEL_BUILD)/credit_pipeline.m: model/credit_pipeline.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/counterexample_%.m: model/credit_messages.m model/credit_pipeline.m
	@mkdir -p $(@D)
	sed $(foreach switch,$(messages_off_$(call counterexample_run,$*)),-e 's/^  $(switch): true;/  $(switch): false;/') \
		$(foreach setting,$(call counterexample_settings,$*),-e 's/^  $(call setting_name,$(setting)): [a-z0-9]*;/  $(call setting_name,$(setting)): $(call setting_value,$(setting));/') \
		model/$(call counterexample_model,$*).m > $@
	$(foreach setting,$(call counterexample_settings,$*),grep -q '^  $(call setting_name,$(setting)): $(call setting_value,$(setting));' $@ &&) true

# verifiers

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | rumur-present
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -std=c11 -o $@ $< -lpthread

# a run passes when the verifier exits 0 and reports no error; its progress
# lines stay in the log

$(MODEL_BUILD)/credit_%.result: $(MODEL_BUILD)/credit_%.verifier
	@start=$$(date +%s); ./$< > $(@:.result=.log) 2>&1; status=$$?; end=$$(date +%s); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(@:.result=.log) | tail -1); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(@:.result=.log); then \
		echo "$*: pass, $$states, $$((end - start)) s" | tee $@; \
	else \
		grep -v 'states explored in\|liveness constraints' $(@:.result=.log) | tail -40; \
		echo "$*: FAIL, see $(@:.result=.log)"; exit 1; \
	fi

$(MODEL_BUILD)/counterexample_%.result: $(MODEL_BUILD)/counterexample_%.verifier
	@./$< > $(@:.result=.log) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(expect_$*)' $(@:.result=.log); then \
		echo "$*: found ($(expect_$*)), $$(grep -c ' fired\.$$' $(@:.result=.log)) steps" | tee $@; \
	else \
		echo "$*: counterexample not found, see $(@:.result=.log)"; exit 1; \
	fi

.SECONDARY: $(foreach run,$(MESSAGE_RUNS),$(MODEL_BUILD)/credit_messages_$(run).m) \
	$(foreach name,$(COUNTEREXAMPLES),$(MODEL_BUILD)/counterexample_$(name).m)
