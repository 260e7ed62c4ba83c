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
