BUILD := ../build/model
RUMUR := rumur
RUMURFLAGS := --threads 4 --deadlock-detection stuck
CC := gcc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

MODELS := parking_messages_partitions parking_messages_entries grant_pipeline

.PHONY: all clean
.SECONDARY:

all: $(foreach model,$(MODELS),$(BUILD)/$(model).log)

$(BUILD):
	mkdir -p $@

# the full message model does not finish in five minutes, so it is checked
# twice, with two partitions, one entry per bank and a 4-bit pointer, and with
# one partition, two entries per bank and a late copy of tag_oldest at the top.
$(BUILD)/parking_messages_partitions.m: parking_messages.m | $(BUILD)
	sed -e 's/^  ENTRIES: 2;$$/  ENTRIES: 1;/' -e 's/^  POINTER: 32;$$/  POINTER: 16;/' $< > $@
	grep -q '^  ENTRIES: 1;$$' $@
	grep -q '^  POINTER: 16;$$' $@

$(BUILD)/parking_messages_entries.m: parking_messages.m | $(BUILD)
	sed -e 's/^  PARTS: 2;$$/  PARTS: 1;/' -e 's/^  OLDEST_DELAY: false;$$/  OLDEST_DELAY: true;/' $< > $@
	grep -q '^  PARTS: 1;$$' $@
	grep -q '^  OLDEST_DELAY: true;$$' $@

$(BUILD)/grant_pipeline.m: grant_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a time-out or a missing verifier fails like an error trace
$(BUILD)/%.log: $(BUILD)/%
	rm -f $@
	timeout $(TIME_LIMIT) $< > $@.run 2>&1 || { grep -v 'states explored in' $@.run | tail -n 100; echo "model $* failed"; exit 1; }
	grep -v 'states explored in' $@.run > $@
	rm -f $@.run
	@echo "model $*:" $$(grep -A2 'State Space Explored' $@ | tail -n 1)

clean:
	rm -rf $(BUILD)
