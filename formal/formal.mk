# start_sent stuck at 0 changes wb_first only in a cycle with a stage write-back, a started read and the first
# flag all high. The equivalence check found no relation between the registers for it (undecided after 772 s, and
# after 724 s with test_mode also held at 0), so a property checker is to prove by induction that such a cycle
# never comes, on the released and on the patched RTL, and the mutant then runs through the same states as the RTL. The parking
# store and the sequencer are proved with every other input free, under the span bound that the second proof
# gives for dsc_span with all its inputs and both products free.
START_SENT_FORMAL = formal/start_sent.sby formal/start_sent_unit.sv formal/start_sent_span.sby \
  formal/start_sent_span.sv formal/free_outputs.v tb/models/sg13g2_slgcp_1.v scripts/mutant.tcl

# test_mode is 0 in the functional mode, where a clock gate passes exactly the edges whose enable is high, so the
# proofs read each gated register as a register with that enable
GATED_PARK = 'always @(posedge fixed_clk) begin' 'always @(posedge clk) if (load) begin' \
  'always @(posedge state_clk) begin' 'always @(posedge clk) if (load | update) begin'
GATED_SPAN = 'always @(posedge trig_clk) begin' 'always @(posedge clk) if (trig_valid) begin' \
  'always @(posedge mult_clk) begin' 'always @(posedge clk) if (issue) begin' \
  'always @(posedge out_clk) begin' 'always @(posedge clk) if (mult_valid) begin'

START_SENT_BUDGET ?= 1200

# $(1) name of the RTL, $(2) its folder, $(3) what makes that folder, $(4) defines of the parking store's ports
define start_sent_proof
$(EQUIV_MUTANTS)/start_sent/$(1)/proof.log: $(START_SENT_FORMAL) $(3)
	rm -rf $$(@D) && mkdir -p $$(@D)
	tclsh scripts/mutant.tcl $(2)/part/dsc_sequencer.v $$(@D)/mutant/dsc_sequencer.v $(MUTANT_START_SENT)
	diff $(2)/part/dsc_sequencer.v $$(@D)/mutant/dsc_sequencer.v > $$(@D)/mutation.diff; test $$$$? = 1
	tclsh scripts/mutant.tcl $(2)/part/dsc_park_store.v $$(@D)/dsc_park_store.v $(GATED_PARK)
	tclsh scripts/mutant.tcl $(2)/part/dsc_span.v $$(@D)/dsc_span.v $(GATED_SPAN)
	cp formal/start_sent_unit.sv formal/start_sent_span.sv formal/free_outputs.v tb/models/sg13g2_slgcp_1.v $$(@D)
	for job in start_sent_span start_sent; do \
	  sed -e "s|@RTL@|$$$$(realpath $(2))|g" -e "s|@DEFINES@|$(4)|" -e "s|@BUDGET@|$(START_SENT_BUDGET)|" \
	    formal/$$$$job.sby > $$(@D)/$$$$job.sby; \
	  (cd $$(@D) && sby -f $$$$job.sby > $$$$job.log 2>&1); grep -q 'DONE (PASS' $$(@D)/$$$$job.log \
	    || { tail -n 20 $$(@D)/$$$$job.log; echo "$$$$job on the $(1) RTL: not proved"; exit 1; }; \
	  tail -n 1 $$(@D)/$$$$job.log; \
	done
	cat $$(@D)/mutation.diff $$(@D)/start_sent_span.log $$(@D)/start_sent.log > $$@
endef

$(eval $(call start_sent_proof,released,rtl,$(PART_RTL),))
$(eval $(call start_sent_proof,patched,$(BUILD)/eco/src/rtl,$(BUILD)/eco/src/applied,-D ROOM_PORT))

# a lowered span of 2^23 steps taken as not empty must fail the span proof, so that the bound is shown to rest on
# the RTL's own empty test
START_SENT_REFUSAL = $(EQUIV_MUTANTS)/start_sent/refusal
.PHONY: start-sent-selftest
start-sent-selftest: $(START_SENT_FORMAL)
	rm -rf $(START_SENT_REFUSAL) && mkdir -p $(START_SENT_REFUSAL)
	tclsh scripts/mutant.tcl rtl/part/dsc_span.v $(START_SENT_REFUSAL)/gated/dsc_span.v $(GATED_SPAN)
	tclsh scripts/mutant.tcl $(START_SENT_REFUSAL)/gated/dsc_span.v $(START_SENT_REFUSAL)/dsc_span.v \
	  'empty = diff_limit;' "empty = 1'b0;"
	cp formal/start_sent_span.sv formal/free_outputs.v tb/models/sg13g2_slgcp_1.v $(START_SENT_REFUSAL)
	sed -e "s|@RTL@|$$(realpath rtl)|g" -e "s|@BUDGET@|600|" formal/start_sent_span.sby \
	  > $(START_SENT_REFUSAL)/start_sent_span.sby
	cd $(START_SENT_REFUSAL) && sby -f start_sent_span.sby > start_sent_span.log 2>&1; \
	  tail -n 2 $(START_SENT_REFUSAL)/start_sent_span.log
	grep -q 'failed assertion' $(START_SENT_REFUSAL)/start_sent_span.log
	! grep -q 'DONE (PASS' $(START_SENT_REFUSAL)/start_sent_span.log
