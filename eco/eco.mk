# release 1.1: an ECO on the routed release 1.0 databases, which make still builds unchanged; RTL and testbench
# changes are patches here, applied to a copy
PART_ECO := $(BUILD)/dsc_part_eco
TOP_ECO := $(BUILD)/dsc_top_eco
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src eco-layout images-eco
eco-src: $(ECO_SRC)/applied
eco-layout: $(PART_ECO)/final/final.gds $(TOP_ECO)/final/final.gds

$(BUILD)/eco/stamps/src: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.vh rtl/*/*.v rtl/*/*.sv tb/*.sv tb/models/*.v)) $(ECO_PATCHES) scripts/eco_design.py designs/dsc_part.json design.json
$(ECO_SRC)/applied: $(BUILD)/eco/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py designs/dsc_part.json $(ECO_SRC) > $(BUILD)/eco/dsc_part.json
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $(BUILD)/eco/dsc_top.json
	printf "%s\n" $(ECO_PATCHES) > $@

# partition: diodes beside the input cells of the named inputs, on the routed release 1.0 database
$(PART_ECO)/stamps/antenna: $(PART)/final/final.odb FORCE
	@$(STAMP) $@ $(PART)/final/final.def flow/eco/dsc_part.tcl flow/eco/dsc_part.settings.tcl $(FLOW_LIB) \
	  $(wildcard flow/dsc_part/*.tcl) $(CONSTRAINTS)
$(PART_ECO)/pnr/7_antenna.odb: $(PART_ECO)/stamps/antenna
	@mkdir -p $(PART_ECO)/pnr
	env DESIGN=dsc_part ECO_START=$(PART)/final/final.odb SDC_FILES=constraints/dsc_part.func.sdc OUT=$(PART_ECO)/pnr \
	  ROUTE_SETTINGS=$(ROUTE_SETTINGS) $(PNR) -log $(PART_ECO)/pnr/7_antenna.log $(FLOW_DIR)/eco/dsc_part.tcl > /dev/null

# partition: the long-stall fix, as the changed registers' cones of the patched synthesis put into the database
# in place of the old ones
$(PART_ECO)/logic/new.txt: $(PART_ECO)/synth/synth.v flow/eco/dump_netlist.tcl
	@mkdir -p $(@D)
	env DESIGN=dsc_part CORNERS=slow NETLIST=$< DUMP_OUT=$@ $(PNR) -log $(@D)/new.log flow/eco/dump_netlist.tcl > /dev/null
$(PART_ECO)/logic/old.txt: $(PART_ECO)/pnr/7_antenna.odb flow/eco/dump_netlist.tcl
	@mkdir -p $(@D)
	env DESIGN=dsc_part CORNERS=slow DUMP_DB=$< DUMP_OUT=$@ $(PNR) -log $(@D)/old.log flow/eco/dump_netlist.tcl > /dev/null
$(PART_ECO)/stamps/logic: $(PART_ECO)/logic/patch.tcl FORCE
	@$(STAMP) $@ $(PART_ECO)/pnr/7_antenna.def $(PART_ECO)/logic/patch.tcl flow/eco/dsc_part_logic.tcl $(FLOW_LIB) \
	  $(wildcard flow/dsc_part/*.tcl) $(CONSTRAINTS)
$(PART_ECO)/pnr/8_logic.odb: $(PART_ECO)/stamps/logic
	env DESIGN=dsc_part ECO_START=$(PART_ECO)/pnr/7_antenna.odb ECO_PATCH=$(PART_ECO)/logic/patch.tcl \
	  SDC_FILES=constraints/dsc_part.func.sdc OUT=$(PART_ECO)/pnr ROUTE_SETTINGS=$(ROUTE_SETTINGS) \
	  $(PNR) -log $(PART_ECO)/pnr/8_logic.log $(FLOW_DIR)/eco/dsc_part_logic.tcl > /dev/null

$(PART_ECO)/stamps/finish: $(PART_ECO)/pnr/8_logic.odb FORCE
	@$(STAMP) $@ $(PART_ECO)/pnr/8_logic.def flow/lib/finish.tcl $(CONSTRAINTS)
$(PART_ECO)/final/final.odb: $(PART_ECO)/stamps/finish
	@mkdir -p $(PART_ECO)/final
	env DESIGN=dsc_part SDC_FILES=constraints/dsc_part.func.sdc OUT=$(PART_ECO)/pnr FINAL=$(PART_ECO)/final \
	  FINISH_FROM=8_logic $(call pnr_stage,finish,$(PART_ECO)/final/finish.log)

$(PART_ECO)/final/final.gds: $(PART_ECO)/final/final.odb scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py $@ $(PART_ECO)/final/final.def dsc_part --map $(KIT_PLATFORM)/sg13g2.map \
	  --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) \
	  --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_GDS) > $(PART_ECO)/final/gds.log 2>&1 \
	  || { cat $(PART_ECO)/final/gds.log; exit 1; }

# the partition after the ECO, with the cells that the long-stall fix added highlighted
$(PART_ECO)/pictures/8_logic.png: $(PART_ECO)/pnr/8_logic.odb scripts/layout_image.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen DEF=$(PART_ECO)/pnr/8_logic.def IMAGE=$@ WIDTH=800 HIGHLIGHT='eco_logic*' \
	  openroad -gui -exit scripts/layout_image.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
images-eco: $(PART_ECO)/pictures/8_logic.png
	@mkdir -p doc/images
	cp $< doc/images/dsc_part_eco.png

$(eval $(call part_views,$(PART_ECO)/views,$(PART_ECO)/final,final,$(PART_ECO)/final/final.spef))
PART_ECO_VIEWS := $(PART_ECO)/views/dsc_part.lef $(PART_ECO)/views/dsc_part_slow.lib \
  $(PART_ECO)/views/dsc_part_typ.lib $(PART_ECO)/views/dsc_part_fast.lib
TOP_ECO_ENV := PART_LEF=$(PART_ECO)/views/dsc_part.lef PART_LIB_SLOW=$(PART_ECO)/views/dsc_part_slow.lib \
  PART_LIB_FAST=$(PART_ECO)/views/dsc_part_fast.lib PART_LIB_TYP=$(PART_ECO)/views/dsc_part_typ.lib

# top: its routed release 1.0 database is kept whole, and its GDS merges the partition's new layout
$(TOP_ECO)/final/final.odb: $(TOP)/final/final.odb
	@mkdir -p $(TOP_ECO)/final
	for file in final.odb final.def final.v final_nofill.v final.spef; do cp $(TOP)/final/$$file $(TOP_ECO)/final/; done
$(TOP_ECO)/final/final.gds: $(TOP_ECO)/final/final.odb scripts/def2gds.py $(PART_ECO)/final/final.gds \
  $(PART_ECO)/views/dsc_part.lef
	$(PYTHON_EXE) scripts/def2gds.py $@ $(TOP_ECO)/final/final.def dsc_top --map $(KIT_PLATFORM)/sg13g2.map \
	  --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) \
	  $(PART_ECO)/views/dsc_part.lef --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(PART_ECO)/final/final.gds \
	  > $(TOP_ECO)/final/gds.log 2>&1 || { cat $(TOP_ECO)/final/gds.log; exit 1; }
$(TOP_ECO)/final/final.gds: $(PART_ECO_VIEWS)

.PHONY: layout-dsc_part_eco layout-dsc_top_eco
layout-dsc_part_eco: eco-src $(PART_ECO)/final/final.gds
layout-dsc_top_eco: eco-src $(TOP_ECO)/final/final.gds

# the project's own checks on the ECO's layouts and on the extraction that its sign-off timed
OWN_ECO_DIR := $(BUILD)/own_checks_eco
OWN_ECO := OWN_DIR=$(OWN_ECO_DIR) OWN_PART_DEF=$(PART_ECO)/final/final.def OWN_TOP_DEF=$(TOP_ECO)/final/final.def \
  OWN_TOP_GDS=$(TOP_ECO)/final/final.gds OWN_PART_LEF=$(PART_ECO)/views/dsc_part.lef \
  OWN_PART_LIB_slow=$(PART_ECO)/views/dsc_part_slow.lib OWN_PART_LIB_fast=$(PART_ECO)/views/dsc_part_fast.lib \
  OWN_PART_NETLIST=$(BUILD)/signoff/dsc_part_eco/layout/final.v OWN_TOP_NETLIST=$(BUILD)/signoff/dsc_top_eco/layout/final.v \
  $(foreach corner,slow typ fast,OWN_PART_SPEF_$(corner)=$(BUILD)/signoff/dsc_part_eco/parasitics/$(CORNER_$(corner)).spef \
  OWN_TOP_SPEF_$(corner)=$(BUILD)/signoff/dsc_top_eco/parasitics/$(CORNER_$(corner)).spef)

.PHONY: own-checks-eco sim-scan-eco eco-overlap eco-overlap-selftest
own-checks-eco:
	$(MAKE) --no-print-directory own-checks $(OWN_ECO)

sim-scan-eco:
	$(MAKE) --no-print-directory sim-scan-part sim-scan-top SIM_DIR=$(BUILD)/sim_eco \
	  SCAN_PART_NETLIST=$(PART_ECO)/final/final_nofill.v SCAN_TOP_NETLIST=$(TOP_ECO)/final/final_nofill.v

# the partition's added shapes against the top's own wires, which were routed over release 1.0's abstract
eco-overlap: $(PART)/final/final.gds $(PART_ECO)/final/final.gds $(TOP_ECO)/final/final.gds
	@mkdir -p $(OWN_ECO_DIR); \
	$(call own_check,$(OWN_ECO_DIR)/eco_overlap.log,$(OWN_PYTHON) scripts/eco_overlap.py $(PART)/final/final.gds \
	  $(PART_ECO)/final/final.gds $(TOP_ECO)/final/final.gds)

# a top wire laid over one of the added shapes must be found
eco-overlap-selftest: $(PART)/final/final.gds $(PART_ECO)/final/final.gds $(TOP_ECO)/final/final.gds
	@mkdir -p $(OWN_ECO_DIR)/selftest; failed=0; \
	place=$$($(OWN_PYTHON) tests/cases/own_checks/wire_over_eco_shape.py $(PART)/final/final.gds \
	  $(PART_ECO)/final/final.gds $(TOP_ECO)/final/final.gds $(OWN_ECO_DIR)/selftest/top.gds) || exit 1; \
	$(call own_reject,eco_overlap,$(OWN_ECO_DIR)/selftest/eco_overlap.log,$(OWN_PYTHON) scripts/eco_overlap.py \
	  $(PART)/final/final.gds $(PART_ECO)/final/final.gds $(OWN_ECO_DIR)/selftest/top.gds, \
	  grep -qF -- "$$place" $(OWN_ECO_DIR)/selftest/eco_overlap.log); \
	rm -f $(OWN_ECO_DIR)/selftest/top.gds; \
	exit $$failed
