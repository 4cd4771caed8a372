# rumur models of the register link; run from the top level with make model
BUILD ?= ../../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16 -pthread
RUMURFLAGS = --threads 2 --deadlock-detection off

# host_link as proposed, and each proposal taken back in turn
PROPOSALS = REQUEST_DROPPED_ON_LOSS STATUS_KEPT_AT_ACCESS REPEAT_KEEPS_BAD_ARGUMENT
ALL_PROPOSED = $(foreach p,$(PROPOSALS),-e 's/^  $(p): .*;/  $(p): true;/')

# link_pipeline models the rtl as it stands, with every proposal in
.PHONY: all clean
all: $(BUILD)/link_messages.pass $(BUILD)/link_messages_noflush.fail \
     $(BUILD)/link_pipeline_proposed.pass $(BUILD)/link_pipeline_noflush.fail \
     $(BUILD)/link_pipeline_nowait.fail \
     $(foreach p,$(PROPOSALS),$(BUILD)/link_pipeline_without_$(p).fail) \
     $(BUILD)/link_pipeline.pass

$(BUILD):
	mkdir -p $@

$(BUILD)/link_messages_noflush.m: link_messages.m | $(BUILD)
	sed 's/FLUSH_READOUT: true;/FLUSH_READOUT: false;/' $< > $@
	grep -q 'FLUSH_READOUT: false;' $@

$(BUILD)/link_pipeline_proposed.m: link_pipeline.m | $(BUILD)
	sed $(ALL_PROPOSED) $< > $@
	test $$(grep -c '^  [A-Z_]*: true;' $@) -ge 6

$(BUILD)/link_pipeline_noflush.m: $(BUILD)/link_pipeline_proposed.m
	sed 's/FLUSH_READOUT: true;/FLUSH_READOUT: false;/' $< > $@
	grep -q 'FLUSH_READOUT: false;' $@

$(BUILD)/link_pipeline_nowait.m: $(BUILD)/link_pipeline_proposed.m
	sed 's/RING_WAITS_FOR_BULK: true;/RING_WAITS_FOR_BULK: false;/' $< > $@
	grep -q 'RING_WAITS_FOR_BULK: false;' $@

$(BUILD)/link_pipeline_without_%.m: $(BUILD)/link_pipeline_proposed.m
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%: $(BUILD)/%.m
	command -v $(RUMUR) >/dev/null || { echo "rumur not found" >&2; exit 1; }
	$(RUMUR) $(RUMURFLAGS) $< -o $@.c
	$(CC) $(CFLAGS) $@.c -o $@

# a model passes only on a clean exit that reports no error
$(BUILD)/%.pass: $(BUILD)/%
	timeout 300 $< > $<.log 2>&1 || { tail -40 $<.log; exit 1; }
	grep -q 'No error found' $<.log
	touch $@

# a variant with a fault must fail with an error trace
$(BUILD)/%.fail: $(BUILD)/%
	if timeout 300 $< > $<.log 2>&1; then echo "$< found no error" >&2; exit 1; fi
	grep -q 'error trace\|liveness property .* violated' $<.log
	touch $@

clean:
	rm -rf $(BUILD)
