# Protocol models, run outside CI by `make model`

MODEL_DIR := model
MODEL_BUILD := build/model
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

# Each fault variant turns one fix of the plan off and must fail
MESSAGE_VARIANTS := lost_retry link_reset_ackid width_once
PIPELINE_VARIANTS := base_at_sop header_early

lost_retry_SOURCE := messages
lost_retry_EDIT := s/^  LREQ_ENDS_STOP : true;/  LREQ_ENDS_STOP : false;/; s/^  EVENTS : true;/  EVENTS : false;/
link_reset_ackid_SOURCE := messages
link_reset_ackid_EDIT := s/^  LINK_RESET_KEEPS_ACKID : true;/  LINK_RESET_KEEPS_ACKID : false;/
width_once_SOURCE := messages
width_once_EDIT := s/^  WIDTH_REPEATED : true;/  WIDTH_REPEATED : false;/
base_at_sop_SOURCE := pipeline
base_at_sop_EDIT := s/^  BASE_AT_SOP : false;/  BASE_AT_SOP : true;/
header_early_SOURCE := pipeline
header_early_EDIT := s/^  HEADER_EARLY : false;/  HEADER_EARLY : true;/

MODEL_PASS := messages pipeline
MODEL_FAIL := $(MESSAGE_VARIANTS) $(PIPELINE_VARIANTS)

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/%.log
model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)
	@cat $^

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

define model_variant
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$($(1)_SOURCE).m
	@mkdir -p $(MODEL_BUILD)
	sed '$($(1)_EDIT)' $$< > $$@
	! cmp -s $$< $$@
endef
$(foreach variant,$(MODEL_FAIL),$(eval $(call model_variant,$(variant))))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	/usr/bin/time -f "elapsed %e s, peak memory %M KB" -o $@.time \
	  timeout $(MODEL_TIMEOUT) $< > $@ 2>&1; echo "exit $$?" >> $@.time

# A pass needs the verifier's own "No error found"; a time-out or crash is a failure
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.log
	grep -q "^exit 0$$" $<.time
	grep -q "No error found" $<
	{ echo "$* passed ($$(grep elapsed $<.time))"; python3 $(MODEL_DIR)/trace_summary.py $<; } > $@

# A fault variant must end in a reported error with a trace, not a time-out
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.log
	grep -q "^exit 1$$" $<.time
	grep -q "error(s) found" $<
	{ echo "$* failed as intended ($$(grep elapsed $<.time))"; python3 $(MODEL_DIR)/trace_summary.py $<; } > $@
