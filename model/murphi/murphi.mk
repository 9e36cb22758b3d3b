# protocol models, run outside CI

MURPHI_DIR := model/murphi
MURPHI_BUILD := $(BUILD)/murphi
RUMUR := rumur
MURPHI_THREADS := 4
MURPHI_CC := cc -std=gnu11 -O2 -mcx16

# each rule the specification does not state, turned off one at a time
OWNERSHIP_RULES := OPEN_LIMIT HINT_FAILED_DROPPED FAILURE_DROPS_SUCCESSOR BIND_AFTER_DRAIN \
	UNANNOUNCED_TAKES_SHADOW SAME_CHANNEL_NOT_SHARED CLEAR_AFTER_RESPONSE RESET_WAITS_FOR_WRITE_BACK
SCHEDULER_RULES := WRITE_BYPASS

# The whole ownership model runs past the five-minute limit, so make model runs it cut down in two
# ways: with error responses and without rst_n, and with rst_n and without error responses.
OWNERSHIP_CUTS := no-reset no-errors
OWNERSHIP_CUT_no-reset := s/^  RESET_RULE: true;/  RESET_RULE: false;/
OWNERSHIP_CUT_no-errors := s/^  ERRORS: 1;/  ERRORS: 0;/
MODEL_RUNS := $(OWNERSHIP_CUTS:%=ownership-%) scheduler
MODEL_SECONDS := 300

.PHONY: model model-counterexamples
model: $(MODEL_RUNS:%=$(MURPHI_BUILD)/%.log)

model-counterexamples: $(OWNERSHIP_RULES:%=$(MURPHI_BUILD)/ownership-without-%.log) \
	$(SCHEDULER_RULES:%=$(MURPHI_BUILD)/scheduler-without-%.log)

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	$(RUMUR) --threads $(MURPHI_THREADS) --output $@ $<

# a cut that leaves the model unchanged fails
$(OWNERSHIP_CUTS:%=$(MURPHI_BUILD)/ownership-%.m): $(MURPHI_BUILD)/ownership-%.m: $(MURPHI_DIR)/ownership.m
	mkdir -p $(MURPHI_BUILD)
	sed -e '$(OWNERSHIP_CUT_$*)' $< > $@
	! cmp -s $< $@

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -o $@ $< -lpthread

# the verifier exits non-zero on a failed invariant, assertion, deadlock or liveness property; a
# run past the time limit fails too
$(MODEL_RUNS:%=$(MURPHI_BUILD)/%.log): $(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.bin
	/usr/bin/time -f "$* %e s %M KB" timeout $(MODEL_SECONDS) $< > $@.run 2>&1 || \
	  { grep -v "^	 thread" $@.run | tail -60; echo "$*: failed, or ran past $(MODEL_SECONDS) s"; exit 1; }
	grep -v "^	 thread" $@.run > $@
	rm $@.run
	grep -A2 "Status\|State Space" $@

# the reset of a channel that is not failed is needed to reach that race
$(MURPHI_BUILD)/ownership-without-%.m: $(MURPHI_DIR)/ownership.m
	mkdir -p $(MURPHI_BUILD)
	sed -e 's/^  $*: true;/  $*: false;/' -e 's/^  RESET_FAILED_ONLY: true;/  RESET_FAILED_ONLY: false;/' $< > $@

$(MURPHI_BUILD)/scheduler-without-%.m: $(MURPHI_DIR)/scheduler.m
	mkdir -p $(MURPHI_BUILD)
	sed -e 's/^  $*: true;/  $*: false;/' $< > $@

# a variant passes when its verifier finds the counterexample
$(MURPHI_BUILD)/ownership-without-%.log: $(MURPHI_BUILD)/ownership-without-%.m
	$(RUMUR) --threads $(MURPHI_THREADS) --output $(@:.log=.c) $<
	$(MURPHI_CC) -o $(@:.log=.bin) $(@:.log=.c) -lpthread
	! timeout 300 $(@:.log=.bin) > $@.run 2>&1
	grep -v "^	 thread" $@.run > $@
	rm $@.run
	grep -A2 "error trace for the error" $@

$(MURPHI_BUILD)/scheduler-without-%.log: $(MURPHI_BUILD)/scheduler-without-%.m
	$(RUMUR) --threads $(MURPHI_THREADS) --output $(@:.log=.c) $<
	$(MURPHI_CC) -o $(@:.log=.bin) $(@:.log=.c) -lpthread
	! timeout 300 $(@:.log=.bin) > $@.run 2>&1
	grep -v "^	 thread" $@.run > $@
	rm $@.run
	grep -A2 "error trace for the error" $@
