MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

.PHONY: model

model: $(MODEL_BUILD)/crossing.log $(MODEL_BUILD)/lane.log $(MODEL_BUILD)/lane_two_bits.log

$(MODEL_BUILD)/lane_two_bits.m: model/lane.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  SPAN_BITS: 1;/  SPAN_BITS: 2;/' $< > $@

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a failing run keeps only the .tmp log, so the next make runs it again
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	./$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep "states, " $@
