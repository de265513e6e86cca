MODEL_BUILD ?= build/model
MODEL_THREADS ?= 8
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

CROSSING_RUNS := crossing crossing_mirror crossing_status crossing_power_up_source \
                 crossing_power_up_destination crossing_mirror_power_up_source \
                 crossing_mirror_power_up_destination crossing_traces crossing_status_bit \
                 crossing_status_upset
CROSSING_FAILS := crossing_unit_reset crossing_no_echo_block crossing_single_echo_block \
                  crossing_held_cleared crossing_single_upset crossing_status_pclk_end \
                  crossing_status_early_rise

.PHONY: model

model: $(MODEL_BUILD)/lane.log $(MODEL_BUILD)/lane_two_bits.log \
       $(foreach run,$(CROSSING_RUNS) $(CROSSING_FAILS),$(MODEL_BUILD)/$(run).log)

$(MODEL_BUILD)/lane_two_bits.m: model/lane.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  SPAN_BITS: 1;/  SPAN_BITS: 2;/' $< > $@

# crossing variants, each a set of constants of model/crossing.m
CONSTANTS_crossing_mirror := MIRROR=true SOURCE_STAGES=3
CONSTANTS_crossing_status := MIRROR=true SOURCE_STAGES=8 DESTINATION_STAGES=3
CONSTANTS_crossing_power_up_source := POWER_UP_FREE=true SCHEDULES=1
CONSTANTS_crossing_power_up_destination := POWER_UP_FREE=true POWER_UP_SIDE=1 SCHEDULES=1
CONSTANTS_crossing_mirror_power_up_source := MIRROR=true SOURCE_STAGES=3 POWER_UP_FREE=true SCHEDULES=1
CONSTANTS_crossing_mirror_power_up_destination := MIRROR=true SOURCE_STAGES=3 POWER_UP_FREE=true POWER_UP_SIDE=1 SCHEDULES=1
CONSTANTS_crossing_traces := TRACES=true
CONSTANTS_crossing_unit_reset := UNIT_RESET=true
CONSTANTS_crossing_no_echo_block := ECHO_BLOCK=false
CONSTANTS_crossing_single_echo_block := ECHO_BLOCK_LATE=false
CONSTANTS_crossing_held_cleared := MIRROR=true SOURCE_STAGES=3 HELD_KEPT=false
CONSTANTS_crossing_single_upset := UPSET=true
CONSTANTS_crossing_status_bit := MIRROR=true SOURCE_STAGES=5 DESTINATION_STAGES=3 STATUS=true \
  STATUS_SIDE=1 SCHEDULES=1
CONSTANTS_crossing_status_upset := $(CONSTANTS_crossing_status_bit) UPSET=true UPSET_SIDE=0
CONSTANTS_crossing_status_pclk_end := $(CONSTANTS_crossing_status_upset) STATUS_ENDS=false
CONSTANTS_crossing_status_early_rise := $(CONSTANTS_crossing_status_bit) STATUS_CLEAR_RISE=false

# a variant without constants, or with one that is not found, fails
$(MODEL_BUILD)/crossing_%.m: model/crossing.m
	mkdir -p $(MODEL_BUILD)
	test -n "$(CONSTANTS_crossing_$*)"
	cp $< $@.tmp
	for constant in $(CONSTANTS_crossing_$*); do \
	  name=$${constant%%=*}; value=$${constant#*=}; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$$name not set in $@"; exit 1; }; \
	done
	mv $@.tmp $@

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# After the resets end, the crossing model settles within one rule, so a
# state with no enabled rule is expected there. Liveness covers a deadlock.
$(foreach run,$(CROSSING_RUNS) $(CROSSING_FAILS),$(MODEL_BUILD)/$(run).c): \
  RUMUR_FLAGS = --deadlock-detection off

# the runs that must fail search on one thread, so that they find the same trace
RUMUR_THREADS = $(MODEL_THREADS)
$(foreach run,$(CROSSING_FAILS),$(MODEL_BUILD)/$(run).c): RUMUR_THREADS = 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(RUMUR_THREADS) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a failing run keeps only the .tmp log, so the next make runs it again
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep "states, " $@

# runs that must fail with the named error, and write its trace
ERROR_crossing_unit_reset := output changed off its own clock edge
ERROR_crossing_no_echo_block := word lost without a reset
ERROR_crossing_single_echo_block := word lost without a reset
ERROR_crossing_held_cleared := held word captured as it changes
ERROR_crossing_single_upset := word lost without a reset
ERROR_crossing_status_pclk_end := STATUS high with an end down
ERROR_crossing_status_early_rise := STATUS fell without a reset

$(foreach run,$(CROSSING_FAILS),$(MODEL_BUILD)/$(run).log): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	! $< > $@.tmp 2>&1
	grep -q "Assertion failed: .*: $(ERROR_$*)$$" $@.tmp || { tail -n 40 $@.tmp; exit 1; }
	{ echo "crossing.m with $(CONSTANTS_$*)"; \
	  awk '/^The following is the error trace/ { print; next } \
	       /^\tAssertion failed: / { sub(/: [^ ]*\//, ": "); print; next } \
	       /^Rule / { sub(/ fired\.$$/, ""); line = $$0; next } \
	       /^-+$$/ { if (line != "") print line; line = ""; next } \
	       line != "" { line = line " " $$0 }' $@.tmp; } > $(MODEL_BUILD)/$*_trace.txt
	mv $@.tmp $@
	grep "Assertion failed" $@
	grep "states, " $@
