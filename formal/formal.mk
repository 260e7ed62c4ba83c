# start_sent stuck at 0 changes wb_first only in a cycle with a stage write-back, a started read and the first
# flag all high. The equivalence check found no relation between the registers for it (undecided after 772 s, and
# after 724 s with test_mode also held at 0), so a property checker is to prove by induction that such a cycle
# never comes, and the mutant then runs through the same states as the RTL. The parking store and the sequencer are proved with every other input free, under the span bound that the second proof
# gives for dsc_span with all its inputs and both products free. The unit's induction over all its assertions at
# once was undecided after 39 minutes, so each assertion is proved in a run of its own: a helper assumes every other
# assertion in the cycle before, and the target (first_kept) assumes the helpers in its own cycle. Together the
# runs make the whole set one inductive invariant, with no assertion resting on itself. Every proof runs on smtbmc
# with Yices and again with z3, and counts only where both pass, because the installed Yices can pass a false
# property on wide sums.
START_SENT_FORMAL = formal/start_sent.sby formal/start_sent_unit.sv formal/start_sent_unit.ys \
  formal/start_sent_goal.sh formal/start_sent_span.sby formal/start_sent_span.sv formal/free_outputs.v \
  tb/models/sg13g2_slgcp_1.v scripts/mutant.tcl

# test_mode is 0 in the functional mode, where a clock gate passes exactly the edges whose enable is high, so the
# proofs read each gated register as a register with that enable
GATED_PARK = 'always @(posedge fixed_clk) begin' 'always @(posedge clk) if (load) begin' \
  'always @(posedge state_clk) begin' 'always @(posedge clk) if (load | update) begin'
GATED_SPAN = 'always @(posedge trig_clk) begin' 'always @(posedge clk) if (trig_valid) begin' \
  'always @(posedge mult_clk) begin' 'always @(posedge clk) if (issue) begin' \
  'always @(posedge out_clk) begin' 'always @(posedge clk) if (mult_valid) begin'

START_SENT_BUDGET ?= 600
START_SENT_JOBS ?= 4

# $(1) name of the RTL, $(2) its folder, $(3) what makes that folder, $(4) defines of the parking store's ports
define start_sent_proof
$(EQUIV_MUTANTS)/start_sent/$(1)/proof.log: $(START_SENT_FORMAL) $(3)
	rm -rf $$(@D) && mkdir -p $$(@D)
	tclsh scripts/mutant.tcl $(2)/part/dsc_sequencer.v $$(@D)/mutant/dsc_sequencer.v $(MUTANT_START_SENT)
	diff $(2)/part/dsc_sequencer.v $$(@D)/mutant/dsc_sequencer.v > $$(@D)/mutation.diff; test $$$$? = 1
	tclsh scripts/mutant.tcl $(2)/part/dsc_park_store.v $$(@D)/dsc_park_store.v $(GATED_PARK)
	tclsh scripts/mutant.tcl $(2)/part/dsc_span.v $$(@D)/dsc_span.v $(GATED_SPAN)
	cp formal/start_sent_unit.sv formal/start_sent_span.sv formal/free_outputs.v tb/models/sg13g2_slgcp_1.v $$(@D)
	for solver in yices z3; do \
	  sed -e "s|@RTL@|$$$$(realpath $(2))|g" -e "s|@BUDGET@|$(START_SENT_BUDGET)|" -e "s|@ENGINE@|smtbmc $$$$solver|" \
	    formal/start_sent_span.sby > $$(@D)/start_sent_span_$$$$solver.sby; \
	  (cd $$(@D) && sby -f start_sent_span_$$$$solver.sby > start_sent_span_$$$$solver.log 2>&1); \
	  tail -n 1 $$(@D)/start_sent_span_$$$$solver.log; \
	  grep -q 'DONE (PASS' $$(@D)/start_sent_span_$$$$solver.log \
	    || { echo "start_sent_span on the $(1) RTL with $$$$solver: not proved"; exit 1; }; \
	done
	sed -e "s|@RTL@|$$$$(realpath $(2))|g" -e "s|@DEFINES@|$(4)|" formal/start_sent_unit.ys > $$(@D)/start_sent_unit.ys
	sed -e "s|@BUDGET@|$(START_SENT_BUDGET)|" formal/start_sent.sby > $$(@D)/start_sent.sby
	(cd $$(@D) && yosys -q -l start_sent_unit.log start_sent_unit.ys)
	grep -qx 'start_sent_unit/first_kept' $$(@D)/goals.txt
	(cd $$(@D) && xargs -P $(START_SENT_JOBS) -n 1 sh $(CURDIR)/formal/start_sent_goal.sh < goals.txt | sort > goals.log)
	test $$$$(grep -c ' pass ' $$(@D)/goals.log) = $$$$(wc -l < $$(@D)/goals.txt) \
	  || { grep -v ' pass ' $$(@D)/goals.log; echo "start_sent on the $(1) RTL: not proved"; exit 1; }
	echo "start_sent on the $(1) RTL: $$$$(wc -l < $$(@D)/goals.txt) assertions proved"
	cat $$(@D)/mutation.diff $$(@D)/start_sent_span_yices.log $$(@D)/start_sent_span_z3.log $$(@D)/goals.log > $$@
endef

$(eval $(call start_sent_proof,released,rtl,$(PART_RTL),-D ROOM_PORT))

# a lowered span of 2^23 steps taken as not empty must fail the span proof, so that the bound is shown to rest on
# the RTL's own empty test, and a span bound that admits spans of no steps must leave the unit proof unproved, so
# that the unit is shown to rest on the bound
START_SENT_REFUSAL = $(EQUIV_MUTANTS)/start_sent/refusal
.PHONY: start-sent-selftest
start-sent-selftest: $(START_SENT_FORMAL)
	rm -rf $(START_SENT_REFUSAL) && mkdir -p $(START_SENT_REFUSAL)
	tclsh scripts/mutant.tcl rtl/part/dsc_span.v $(START_SENT_REFUSAL)/gated/dsc_span.v $(GATED_SPAN)
	tclsh scripts/mutant.tcl $(START_SENT_REFUSAL)/gated/dsc_span.v $(START_SENT_REFUSAL)/dsc_span.v \
	  'empty = diff_limit;' "empty = 1'b0;"
	cp formal/start_sent_span.sv formal/free_outputs.v tb/models/sg13g2_slgcp_1.v $(START_SENT_REFUSAL)
	sed -e "s|@RTL@|$$(realpath rtl)|g" -e "s|@BUDGET@|600|" -e "s|@ENGINE@|smtbmc z3|" formal/start_sent_span.sby \
	  > $(START_SENT_REFUSAL)/start_sent_span.sby
	(cd $(START_SENT_REFUSAL) && sby -f start_sent_span.sby > start_sent_span.log 2>&1); \
	  tail -n 2 $(START_SENT_REFUSAL)/start_sent_span.log
	grep -q 'failed assertion' $(START_SENT_REFUSAL)/start_sent_span.log
	! grep -q 'DONE (PASS' $(START_SENT_REFUSAL)/start_sent_span.log
	tclsh scripts/mutant.tcl rtl/part/dsc_park_store.v $(START_SENT_REFUSAL)/unit/dsc_park_store.v $(GATED_PARK)
	tclsh scripts/mutant.tcl formal/start_sent_unit.sv $(START_SENT_REFUSAL)/unit/start_sent_unit.sv \
	  "(span_left != 24'd0) && " ""
	cp tb/models/sg13g2_slgcp_1.v $(START_SENT_REFUSAL)/unit
	sed -e "s|@RTL@|$$(realpath rtl)|g" -e "s|@DEFINES@|-D ROOM_PORT|" formal/start_sent_unit.ys > $(START_SENT_REFUSAL)/unit/start_sent_unit.ys
	sed -e "s|@BUDGET@|600|" formal/start_sent.sby > $(START_SENT_REFUSAL)/unit/start_sent.sby
	cd $(START_SENT_REFUSAL)/unit && yosys -q -l start_sent_unit.log start_sent_unit.ys
	cd $(START_SENT_REFUSAL)/unit && xargs -P $(START_SENT_JOBS) -n 1 sh $(CURDIR)/formal/start_sent_goal.sh < goals.txt \
	  | sort > goals.log
	grep ' FAIL ' $(START_SENT_REFUSAL)/unit/goals.log
