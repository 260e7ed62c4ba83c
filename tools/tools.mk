SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 8
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SYNTH_PART_SOURCES = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/part/*.v))
SYNTH_TOP_SOURCES = $(SYNTH_PART_SOURCES) $(sort $(wildcard rtl/top/*.v))
SYNTH_PART_SDC = constraints/dsc_part.func.sdc constraints/dsc_part.ports.tcl constraints/grade.sdc
SYNTH_TOP_SDC = constraints/dsc_top.func.sdc constraints/dsc_top.ports.tcl constraints/dsc_top.crossings.tcl constraints/grade.sdc

# synthesis times the functional mode at the slow corner, as sign-off names them
SYNTH_ENV = SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow SYNTH_THREADS=$(SYNTH_THREADS)

# the run record turns a constraint that fails to apply into a failed run
GATESYN_RUN = gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
  || { tail -n 30 $(@D)/synth.log; echo "synthesis failed, see $(@D)/synth.log"; exit 1; }

.PHONY: synth-part synth-top equiv-part equiv-top
synth-part: $(BUILD)/dsc_part/synth/synth.v
synth-top: $(BUILD)/dsc_top/synth/synth.v
equiv-part: $(BUILD)/dsc_part/equiv/equiv.log
equiv-top: $(BUILD)/dsc_top/equiv/equiv.log

$(BUILD)/dsc_part/synth/synth.v: $(BUILD)/dsc_part/stamps/synth
	@mkdir -p $(@D) && rm -f $@
	env $(SYNTH_ENV) SYNTH_TOP=dsc_part SYNTH_OUT=$(@D) SYNTH_SOURCES="$(SYNTH_PART_SOURCES)" \
	  SYNTH_MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist SYNTH_SDC=constraints/dsc_part.func.sdc \
	  $(GATESYN_RUN)
	@cat $(@D)/results.txt

# the partition is hardened apart, so the top is built with it as a black box
$(BUILD)/dsc_top/synth/synth.v: $(BUILD)/dsc_top/stamps/synth
	@mkdir -p $(@D) && rm -f $@
	env $(SYNTH_ENV) SYNTH_TOP=dsc_top SYNTH_OUT=$(@D) SYNTH_SOURCES="$(SYNTH_TOP_SOURCES)" SYNTH_BLACKBOX=dsc_part \
	  SYNTH_MACROS=RM_IHPSG13_2P_512x32_c2_bm_bist SYNTH_SDC=constraints/dsc_top.func.sdc \
	  $(GATESYN_RUN)
	@cat $(@D)/results.txt

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with every input copied one level below
# $(1) level, $(2) its SRAM view, $(3) options of the reference
define equiv_level
$(BUILD)/$(1)/equiv/equiv.log: $(BUILD)/$(1)/synth/synth.v tools/$(1).eqcheck.yaml
	rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/in
	gatesyn ref --top $(1) -I rtl $(3) --lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(KIT_LIBS)/sg13g2_sram/lib/$(2)_slow_1p08V_125C.lib --findings $(BUILD)/$(1)/equiv/in/ref.findings \
	  -o $(BUILD)/$(1)/equiv/in/ref.v $$(SYNTH_TOP_SOURCES) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
	  || { cat $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	cp $$< $(BUILD)/$(1)/equiv/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
	sed -e 's|@KIT_LIBS@|$(KIT_LIBS)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' tools/$(1).eqcheck.yaml > $(BUILD)/$(1)/equiv/job.yaml
	cd $$$$(realpath $(BUILD)/$(1)/equiv) && eqcheck --config job.yaml > equiv.out 2>&1 \
	  || { tail -n 40 equiv.out; echo "equivalence check of $(1) failed"; exit 1; }
	mv $(BUILD)/$(1)/equiv/equiv.out $$@
	@tail -n 1 $$@
endef

$(eval $(call equiv_level,dsc_part,RM_IHPSG13_1P_512x64_c2_bm_bist,))
$(eval $(call equiv_level,dsc_top,RM_IHPSG13_2P_512x32_c2_bm_bist,--blackbox dsc_part))

# the partition after global placement, with scan, against the RTL: scan_en held at 0 and the scan
# outputs taken off both sides
EQUIV_PLACED = $(BUILD)/dsc_part/equiv_placed
.PHONY: equiv-part-placed
equiv-part-placed: $(EQUIV_PLACED)/equiv.log
$(EQUIV_PLACED)/equiv.log: $(BUILD)/dsc_part/pnr/2_global_place.odb tools/dsc_part.eqcheck.yaml tools/equiv_copy.tcl
	rm -rf $(EQUIV_PLACED) && mkdir -p $(EQUIV_PLACED)/in
	gatesyn ref --top dsc_part -I rtl --remove-port scan_out \
	  --lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	  --findings $(EQUIV_PLACED)/in/ref.findings -o $(EQUIV_PLACED)/in/ref.v $(SYNTH_PART_SOURCES) \
	  > $(EQUIV_PLACED)/ref.log 2>&1 || { cat $(EQUIV_PLACED)/ref.log; exit 1; }
	env DESIGN=dsc_part OUT=$(BUILD)/dsc_part/pnr FROM=2_global_place EQUIV_NETLIST=$(EQUIV_PLACED)/in/net.v \
	  $(PNR) -log $(EQUIV_PLACED)/copy.log tools/equiv_copy.tcl > /dev/null
	cp -r $(BUILD)/dsc_part/synth/stages $(EQUIV_PLACED)/in/stages
	sed -e 's|@KIT_LIBS@|$(KIT_LIBS)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' tools/dsc_part.eqcheck.yaml > $(EQUIV_PLACED)/job.yaml
	echo "constants: {scan_en: 0}" >> $(EQUIV_PLACED)/job.yaml
	cd $$(realpath $(EQUIV_PLACED)) && eqcheck --config job.yaml > equiv.out 2>&1 \
	  || { tail -n 40 equiv.out; echo "equivalence check of the placed dsc_part failed"; exit 1; }
	mv $(EQUIV_PLACED)/equiv.out $@
	@tail -n 1 $@

# the final routed netlist of a level against its RTL, with scan_en held at 0 and the scan outputs taken
# off both sides; the hints come from the synthesis of that RTL
# $(1) level, $(2) folder of the database, $(3) RTL folder, $(4) SRAM view, $(5) options of the reference,
# $(6) folder of the synthesis
define equiv_final
$(BUILD)/$(2)/equiv_final/equiv.log: $(BUILD)/$(2)/final/final.odb $$(wildcard $(3)/*.vh $(3)/*/*.v) \
  tools/$(1).eqcheck.yaml tools/equiv_netlist.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	gatesyn ref --top $(1) -I $(3) --remove-port scan_out $(5) \
	  --lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(KIT_LIBS)/sg13g2_sram/lib/$(4)_slow_1p08V_125C.lib --findings $$(@D)/in/ref.findings \
	  -o $$(@D)/in/ref.v $(3)/common/*.v $(3)/part/*.v $(3)/top/*.v > $$(@D)/ref.log 2>&1 \
	  || { cat $$(@D)/ref.log; exit 1; }
	env EQUIV_DB=$$< EQUIV_NETLIST=$$(@D)/in/net.v $$(PNR) -log $$(@D)/copy.log tools/equiv_netlist.tcl > /dev/null
	cp -r $(BUILD)/$(6)/synth/stages $$(@D)/in/stages
	sed -e 's|@KIT_LIBS@|$(KIT_LIBS)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' tools/$(1).eqcheck.yaml > $$(@D)/job.yaml
	echo "constants: {scan_en: 0}" >> $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > equiv.out 2>&1 \
	  || { tail -n 40 equiv.out; echo "equivalence check of the final $(2) failed"; exit 1; }
	mv $$(@D)/equiv.out $$@
	@tail -n 1 $$@
endef

.PHONY: equiv-final equiv-final-selftest
equiv-final: $(BUILD)/dsc_part/equiv_final/equiv.log $(BUILD)/dsc_top/equiv_final/equiv.log

$(eval $(call equiv_final,dsc_part,dsc_part,rtl,RM_IHPSG13_1P_512x64_c2_bm_bist,,dsc_part))
$(eval $(call equiv_final,dsc_top,dsc_top,rtl,RM_IHPSG13_2P_512x32_c2_bm_bist,--blackbox dsc_part,dsc_top))

# a copy of a final proof on an altered netlist, which has to end with the exit code given
# $(1) level, $(2) name of the copy, $(3) exit code expected, $(4) shell edit of in/net.v in the copy
define equiv_final_variant
	rm -rf $(BUILD)/$(1)/equiv_$(2) && mkdir -p $(BUILD)/$(1)/equiv_$(2)
	cp -r $(BUILD)/$(1)/equiv_final/in $(BUILD)/$(1)/equiv_final/job.yaml $(BUILD)/$(1)/equiv_$(2)
	cd $$(realpath $(BUILD)/$(1)/equiv_$(2)) && $(4) && ! cmp -s in/net.v ../equiv_final/in/net.v \
	  && { eqcheck --config job.yaml > equiv.log 2>&1; code=$$?; tail -n 1 equiv.log; \
	  test $$code = $(3) || { echo "$(1) $(2): exit $$code, $(3) expected"; exit 1; }; }
endef

# the cell that drives output port $(1) becomes an inverter, which eqcheck must refuse with a difference
# (exit 1); a nand2 deep in the partition turned into a nor2 was still not refuted after half an hour,
# because a difference has to be reached from reset
equiv_invert = gawk -v port=$(1) 'BEGIN { RS = ";\n" } !done && index($$0, ".X(" port ")") \
  { sub(/sg13g2_[a-z0-9_]+ /, "sg13g2_inv_1 "); sub(/\.X\(/, ".Y("); done = 1 } { printf "%s%s", $$0, RT }' \
  in/net.v > in/net.v.new && mv in/net.v.new in/net.v

# an antenna diode added on a gate input must still prove, as the ECO adds such diodes
EQUIV_DIODE = pin=$$(grep -m 1 -A 2 ' sg13g2_nand2_1 ' in/net.v | grep -o '\.A([^)]*)') \
  && sed -i '$$d' in/net.v && printf ' sg13g2_antennanp ANTENNA_SELFTEST (%s);\nendmodule\n' "$$pin" >> in/net.v

equiv-final-selftest: $(BUILD)/dsc_part/equiv_final/equiv.log $(BUILD)/dsc_top/equiv_final/equiv.log
	$(call equiv_final_variant,dsc_part,inverted,1,$(call equiv_invert,tc_credit))
	$(call equiv_final_variant,dsc_top,inverted,1,$(call equiv_invert,trig_ready))
	$(call equiv_final_variant,dsc_part,diode,0,$(EQUIV_DIODE))

# mutants that the sign-off lists as surviving, proved at the partition level against the released RTL from
# reset, with registers free and scan_en held at 0: a mutated copy of one RTL file is synthesized, and the
# netlist is proved equal to the mutated RTL and then to the released RTL, so that no output tells them apart
EQUIV_MUTANTS = $(BUILD)/equiv_mutants
MUTANT_BUDGET ?= 900
MUTANT_LIBS = --lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# the netlist is proved against the mutated RTL first, then against the released RTL
# $(1) name, $(2) RTL file under rtl/part, $(3) constants beside scan_en, $(4) texts and their replacements
define equiv_mutant
$(EQUIV_MUTANTS)/$(1)/equiv.log: $(PART_RTL) scripts/mutant.tcl tools/synth.tcl tools/dsc_part.eqcheck.yaml
	rm -rf $$(@D) && mkdir -p $$(@D)/synth $$(@D)/mutant/in $$(@D)/released/in
	tclsh scripts/mutant.tcl rtl/part/$(2) $$(@D)/src/$(2) $(4)
	diff rtl/part/$(2) $$(@D)/src/$(2) > $$(@D)/mutation.diff; test $$$$? = 1

	env $(SYNTH_ENV) SYNTH_TOP=dsc_part SYNTH_OUT=$$(@D)/synth SYNTH_MACROS=RM_IHPSG13_1P_512x64_c2_bm_bist \
	  SYNTH_SOURCES="$$(filter-out rtl/part/$(2),$(SYNTH_PART_SOURCES)) $$(@D)/src/$(2)" \
	  SYNTH_SDC=constraints/dsc_part.func.sdc gatesyn --run-record $$(@D)/synth/run.json tools/synth.tcl \
	  > $$(@D)/synth/synth.log 2>&1 || { tail -n 30 $$(@D)/synth/synth.log; exit 1; }

	gatesyn ref --top dsc_part -I rtl $(MUTANT_LIBS) -o $$(@D)/mutant/in/ref.v \
	  $$(filter-out rtl/part/$(2),$(SYNTH_PART_SOURCES)) $$(@D)/src/$(2) > $$(@D)/mutant/ref.log 2>&1 \
	  || { cat $$(@D)/mutant/ref.log; exit 1; }
	gatesyn ref --top dsc_part -I rtl $(MUTANT_LIBS) -o $$(@D)/released/in/ref.v $(SYNTH_PART_SOURCES) \
	  > $$(@D)/released/ref.log 2>&1 || { cat $$(@D)/released/ref.log; exit 1; }

	for side in mutant released; do \
	  cp $$(@D)/synth/synth.v $$(@D)/$$$$side/in/net.v && cp -r $$(@D)/synth/stages $$(@D)/$$$$side/in/stages; \
	  sed -e 's|@KIT_LIBS@|$(KIT_LIBS)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' \
	    -e 's|^budget_wall_s:.*|budget_wall_s: $(MUTANT_BUDGET)|' tools/dsc_part.eqcheck.yaml > $$(@D)/$$$$side/job.yaml; \
	  echo "constants: {scan_en: 0$(3)}" >> $$(@D)/$$$$side/job.yaml; \
	  (cd $$$$(realpath $$(@D)/$$$$side) && eqcheck --config job.yaml > equiv.log 2>&1) \
	    || { tail -n 40 $$(@D)/$$$$side/equiv.log; echo "mutant $(1) against the $$$$side RTL: not proved"; exit 1; }; \
	  tail -n 1 $$(@D)/$$$$side/equiv.log; \
	done
	cat $$(@D)/mutation.diff $$(@D)/mutant/equiv.log $$(@D)/released/equiv.log > $$@
endef

# u_part3's part_id is tied to 3 at the top, so its survivor is proved on the partition with part_id held
# at 3 and every other input free
PART_ID_3 = , 'part_id[0]': 1, 'part_id[1]': 1
MUTANT_START_SENT = 'wb_first <= sa_first & ~start_sent;' "wb_first <= sa_first & ~1'b0;"
MUTANT_PART_BIT0 = 'reg [1:0]  part;' "reg [1:0]  part_held;  wire [1:0] part = {part_held[1], 1'b1};" \
  'part <= part_id;' 'part_held <= part_id;'
MUTANT_PART_BIT1 = 'reg [1:0]  part;' "reg [1:0]  part_held;  wire [1:0] part = {1'b0, part_held[0]};" \
  'part <= part_id;' 'part_held <= part_id;'

$(eval $(call equiv_mutant,part_bit0,dsc_part.v,$(PART_ID_3),$(MUTANT_PART_BIT0)))
$(eval $(call equiv_mutant,part_bit1,dsc_part.v,$(PART_ID_3),$(MUTANT_PART_BIT1)))

.PHONY: equiv-mutants equiv-mutants-selftest
equiv-mutants: $(EQUIV_MUTANTS)/part_bit0/equiv.log $(EQUIV_MUTANTS)/start_sent/released/proof.log

# part[1] stuck at 0 gives partition 3 the number 1, which the headers carry, so the released RTL must refuse
# it with a difference (exit 1) while the netlist still proves against its own mutated RTL
equiv-mutants-selftest:
	$(MAKE) -k $(EQUIV_MUTANTS)/part_bit1/equiv.log > /dev/null 2>&1; true
	@tail -n 1 $(EQUIV_MUTANTS)/part_bit1/mutant/equiv.log $(EQUIV_MUTANTS)/part_bit1/released/equiv.log
	grep -q "(exit 0)" $(EQUIV_MUTANTS)/part_bit1/mutant/equiv.log
	grep -q "(exit 1)" $(EQUIV_MUTANTS)/part_bit1/released/equiv.log
	$(MAKE) start-sent-selftest
