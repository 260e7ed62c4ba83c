SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD := build
FLOW_DIR := $(CURDIR)/flow
export FLOW_DIR

PART_RTL := rtl/dsc_params.vh $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/part/*.v))
TOP_RTL := $(PART_RTL) $(sort $(wildcard rtl/top/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*))
# the stages before the routed repair, which lists its own scripts
FLOW_LIB := $(filter-out flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/trunk_repair.tcl flow/lib/views.tcl,$(sort $(wildcard flow/lib/*.tcl)))
STAMP := scripts/stamp.sh

PART := $(BUILD)/dsc_part
TOP := $(BUILD)/dsc_top

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk
-include scripts/own_checks.mk

.PHONY: all synth place layout views pictures images handoff signoff check-floorplan ci model grade test-grade FORCE
all: place

# content stamps: a stage is redone when the content of its inputs changes, not their dates
$(PART)/stamps/synth: FORCE
	@$(STAMP) $@ tools/synth.tcl tools/tools.mk $(PART_RTL) $(CONSTRAINTS)
$(TOP)/stamps/synth: FORCE
	@$(STAMP) $@ tools/synth.tcl tools/tools.mk $(TOP_RTL) $(CONSTRAINTS)

synth: synth-part synth-top

# long-life grade, generated from the installed kit and committed
grade:
	tclsh scripts/grade.tcl constraints/grade.sdc
	git diff --exit-code constraints/grade.sdc
test-grade:
	tclsh tests/cases/grade/refuse.tcl

# a round of repair on the routed layout: OpenROAD's extraction of the stage, then the repair and routing
# $(call eco_round,LEVEL,BUILD FOLDER,SDC,ENVIRONMENT,FROM,ROUND)
eco_round = env DESIGN=$(1) DEF=$(2)/pnr/$(5).def SPEF_OUT=$(2)/pnr/$(5).spef $(4) \
  openroad -threads $(PNR_THREADS) -no_splash -exit flow/lib/extract.tcl > $(2)/pnr/6_eco.$(6).extract.log 2>&1 \
  || { tail $(2)/pnr/6_eco.$(6).extract.log; exit 1; }; \
  env DESIGN=$(1) SDC_FILES="$(3)" OUT=$(2)/pnr ECO_FROM=$(5) ECO_ROUND=$(6) SPEF=$(2)/pnr/$(5).spef $(4) \
  $(call pnr_stage,eco,$(2)/pnr/6_eco.$(6).log)

# placement and routing of a level, stage by stage
# $(1) level, $(2) build folder, $(3) main SDC, $(4) environment, $(5) more inputs
define pnr_level
$(2)/stamps/floorplan: $(2)/synth/synth.v $(5) FORCE
	@$(STAMP) $$@ $(2)/synth/synth.v $(5) $(FLOW_LIB) $$(wildcard flow/$(1)/*.tcl) $(CONSTRAINTS)
$(2)/pnr/1_floorplan.odb: $(2)/stamps/floorplan
	@mkdir -p $(2)/pnr
	env DESIGN=$(1) NETLIST=$(2)/synth/synth.v SDC_FILES="$(3)" OUT=$(2)/pnr $(4) \
	  $$(call pnr_stage,floorplan,$(2)/pnr/1_floorplan.log)

$(2)/stamps/global_place: $(2)/pnr/1_floorplan.odb FORCE
	@$(STAMP) $$@ $(2)/pnr/1_floorplan.def $(FLOW_LIB) $$(wildcard flow/$(1)/*.tcl)
$(2)/pnr/2_global_place.odb: $(2)/stamps/global_place
	env DESIGN=$(1) SDC_FILES="$(3)" OUT=$(2)/pnr $(4) \
	  $$(call pnr_stage,global_place,$(2)/pnr/2_global_place.log)

$(2)/pnr/placed_checks.log: $(2)/pnr/2_global_place.odb
	env DESIGN=$(1) SDC_FILES="$(3)" OUT=$(2)/pnr $(4) \
	  $$(call pnr_stage,placed_checks,$$@.tmp)
	mv $$@.tmp $$@

$(2)/stamps/place: $(2)/pnr/2_global_place.odb FORCE
	@$(STAMP) $$@ $(2)/pnr/2_global_place.def $(FLOW_LIB) $$(wildcard flow/$(1)/*.tcl)
$(2)/pnr/3_place.odb: $(2)/stamps/place
	env DESIGN=$(1) SDC_FILES="$(3)" OUT=$(2)/pnr $(4) \
	  $$(call pnr_stage,place,$(2)/pnr/3_place.log)

$(2)/stamps/cts: $(2)/pnr/3_place.odb FORCE
	@$(STAMP) $$@ $(2)/pnr/3_place.def $(FLOW_LIB) $$(wildcard flow/$(1)/*.tcl)
$(2)/pnr/4_cts.odb: $(2)/stamps/cts
	env DESIGN=$(1) SDC_FILES="$(3)" OUT=$(2)/pnr $(4) \
	  $$(call pnr_stage,cts,$(2)/pnr/4_cts.log)

$(2)/stamps/global_route: $(2)/pnr/4_cts.odb FORCE
	@$(STAMP) $$@ $(2)/pnr/4_cts.def $(FLOW_LIB) $$(wildcard flow/$(1)/*.tcl)
$(2)/pnr/5_global_route.odb: $(2)/stamps/global_route
	env DESIGN=$(1) SDC_FILES="$(3)" OUT=$(2)/pnr $(4) \
	  $$(call pnr_stage,global_route,$(2)/pnr/5_global_route.log)

$(2)/stamps/detail_route: $(2)/pnr/5_global_route.odb FORCE
	@$(STAMP) $$@ $(2)/pnr/5_global_route.def $(FLOW_LIB) $$(wildcard flow/$(1)/*.tcl)
$(2)/pnr/6_route.odb: $(2)/stamps/detail_route
	env DESIGN=$(1) SDC_FILES="$(3)" OUT=$(2)/pnr $(4) \
	  $$(call pnr_stage,detail_route,$(2)/pnr/6_route.log)

$(2)/stamps/eco: $(2)/pnr/6_route.odb FORCE
	@$(STAMP) $$@ $(2)/pnr/6_route.def flow/lib/extract.tcl flow/lib/eco.tcl $$(wildcard flow/$(1)/*.tcl) $(CONSTRAINTS)
$(2)/pnr/6_eco.odb: $(2)/stamps/eco
	$$(call eco_round,$(1),$(2),$(3),$(4),6_route,1)
	$$(call eco_round,$(1),$(2),$(3),$(4),6_eco,2)
	$$(call eco_round,$(1),$(2),$(3),$(4),6_eco,3)

$(2)/stamps/trunks: $(2)/pnr/$(7).odb FORCE
	@$(STAMP) $$@ $(2)/pnr/$(7).def flow/lib/trunk_repair.tcl $(FLOW_LIB) $$(wildcard flow/$(1)/*.tcl) $(CONSTRAINTS)
$(2)/pnr/6_trunks.odb: $(2)/stamps/trunks
	env DESIGN=$(1) SDC_FILES="$(3)" OUT=$(2)/pnr TRUNK_FROM=$(7) $(4) \
	  $$(call pnr_stage,trunk_repair,$(2)/pnr/6_trunks.log)

$(2)/stamps/finish: $(2)/pnr/6_trunks.odb FORCE
	@$(STAMP) $$@ $(2)/pnr/6_trunks.def flow/lib/finish.tcl $(CONSTRAINTS)
$(2)/final/final.odb: $(2)/stamps/finish
	@mkdir -p $(2)/final
	env DESIGN=$(1) SDC_FILES="$(3)" OUT=$(2)/pnr FINAL=$(2)/final FINISH_FROM=6_trunks $(4) \
	  $$(call pnr_stage,finish,$(2)/final/finish.log)

$(2)/final/final.gds: $(2)/final/final.odb scripts/def2gds.py $(6)
	$(PYTHON_EXE) scripts/def2gds.py $$@ $(2)/final/final.def $(1) --map $(KIT_PLATFORM)/sg13g2.map \
	  --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) $(filter %.lef,$(5)) \
	  --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(6) > $(2)/final/gds.log 2>&1 || { cat $(2)/final/gds.log; exit 1; }

$(2)/pnr/check_floorplan.log: $(2)/pnr/2_global_place.odb scripts/check_floorplan.tcl scripts/floorplan_targets/$(1).tcl
	env DESIGN=$(1) DEF=$(2)/pnr/2_global_place.def SETUP=flow/$(1)/setup.tcl $(4) \
	  openroad -exit scripts/check_floorplan.tcl > $$@.tmp 2>&1 || { cat $$@.tmp; exit 1; }
	@grep -E "^(ok|FAIL)|CHECK" $$@.tmp
	mv $$@.tmp $$@

$(2)/pictures/%.png: $(2)/pnr/%.odb scripts/layout_image.tcl
	@mkdir -p $(2)/pictures
	env QT_QPA_PLATFORM=offscreen DEF=$(2)/pnr/$$*.def IMAGE=$$@ WIDTH=800 EXTRA_LEFS="$(filter %.lef,$(5))" \
	  openroad -gui -exit scripts/layout_image.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }
endef

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEFS := $(KIT_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SRAM_GDS := $(KIT_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

PART_ENV :=
TOP_ENV := PART_LEF=$(PART)/views/dsc_part.lef PART_LIB_SLOW=$(PART)/views/dsc_part_slow.lib \
  PART_LIB_FAST=$(PART)/views/dsc_part_fast.lib PART_LIB_TYP=$(PART)/views/dsc_part_typ.lib
PART_VIEWS := $(PART)/views/dsc_part.lef $(PART)/views/dsc_part_slow.lib $(PART)/views/dsc_part_typ.lib \
  $(PART)/views/dsc_part_fast.lib

# the trunks of both levels are repaired after a repair of the routed layout
$(eval $(call pnr_level,dsc_part,$(PART),constraints/dsc_part.func.sdc,$(PART_ENV),,,6_eco))
$(eval $(call pnr_level,dsc_top,$(TOP),constraints/dsc_top.func.sdc,$(TOP_ENV),$(PART_VIEWS),$(PART)/final/final.gds,6_eco))

# the partition's views for the top, one corner a session and from constraints without the driving cells,
# which name the slow library: from the routed and extracted layout, and for the early checks from the
# placed one with estimated wires
# $(1) folder, $(2) database folder, $(3) stage, $(4) parasitics or empty
define part_views
$(1)/stamp: $(2)/$(3).odb FORCE
	@$(STAMP) $$@ $(2)/$(3).def $(4) flow/lib/views.tcl $(CONSTRAINTS)
$(1)/dsc_part.lef: $(1)/stamp
	@mkdir -p $(1)/sdc
	for file in constraints/*; do grep -v set_driving_cell $$$$file > $(1)/sdc/$$$$(basename $$$$file); done
	env DESIGN=dsc_part FROM=$(3) OUT=$(2) $(if $(4),SPEF=$(4)) SDC_FILES=$(1)/sdc/dsc_part.func.sdc SIGNOFF_MODE=func \
	  VIEW=lef VIEW_OUT=$$@ CORNERS=slow SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow $$(call pnr_stage,views,$(1)/lef.log)
$(1)/dsc_part_%.lib: $(1)/dsc_part.lef
	env DESIGN=dsc_part FROM=$(3) OUT=$(2) $(if $(4),SPEF=$(4)) SDC_FILES=$(1)/sdc/dsc_part.func.sdc SIGNOFF_MODE=func \
	  VIEW=lib VIEW_OUT=$$@ CORNERS=$$* SIGNOFF_CORNER=$$(CORNER_$$*) SIGNOFF_ROLE=$$(ROLE_$$*) \
	  $$(call pnr_stage,views,$(1)/$$*.log)
endef

CORNER_slow := slow_1p08V_125C
CORNER_typ := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C
ROLE_slow := slow
ROLE_typ := typical
ROLE_fast := fast
$(eval $(call part_views,$(PART)/views,$(PART)/final,final,$(PART)/final/final.spef))
$(eval $(call part_views,$(PART)/early_views,$(PART)/pnr,2_global_place,))
EARLY_VIEWS := $(PART)/early_views/dsc_part.lef $(PART)/early_views/dsc_part_slow.lib \
  $(PART)/early_views/dsc_part_typ.lib $(PART)/early_views/dsc_part_fast.lib

.PHONY: layout-dsc_part layout-dsc_top antenna-strict
layout-dsc_part: $(PART)/final/final.gds
layout-dsc_top: $(TOP)/final/final.gds

# the kit's antenna deck made stricter at run time, as the sign-off's notes describe: a diode counts only on the
# gates that it joins below the layer in question, and a driver that only a higher metal joins gives no credit;
# markers are drawn from a ratio of 100, so that the worst ratio at every partition input can be read off
ANTENNA_DIR := $(BUILD)/antenna_strict
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_FLOOR := 100
ANTENNA_LIMIT := 200
ANTENNA_THREADS ?= 8
antenna-strict: $(TOP)/final/final.gds $(PART)/final/final.odb scripts/antenna_inputs.py
	@mkdir -p $(ANTENNA_DIR); \
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	  -e 's/^ant_b_ratio = .*/ant_b_ratio = $(ANTENNA_FLOOR)/' $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc; \
	for edit in 'area(d) > 0.16 ? 0 : area' '"d" => diode' 'ant_b_ratio = $(ANTENNA_FLOOR)'; do \
	  grep -qF -- "$$edit" $(ANTENNA_DIR)/strict.drc || { echo "ANTENNA INPUTS FAIL: the kit's deck no longer takes the edit $$edit"; exit 1; }; done; \
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(TOP)/final/final.gds -rd topcell=dsc_top \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/deck.log 2>&1 \
	  || { tail -n 5 $(ANTENNA_DIR)/deck.log; echo "ANTENNA INPUTS FAIL: the deck stopped"; exit 1; }; \
	$(call own_check,$(ANTENNA_DIR)/antenna_inputs.log,$(OWN_PYTHON) scripts/antenna_inputs.py $(ANTENNA_DIR)/antenna.lyrdb \
	  $(PART)/final/final.def $(TOP)/final/final.gds --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --limit $(ANTENNA_LIMIT) --floor $(ANTENNA_FLOOR))
include formal/formal.mk

place: $(PART)/pnr/3_place.odb $(TOP)/pnr/3_place.odb
views: $(PART_VIEWS)
pictures: $(PART)/pictures/3_place.png $(TOP)/pictures/3_place.png
check-floorplan: $(PART)/pnr/check_floorplan.log

# protocol models, outside CI
model:
	$(MAKE) -C model

FORCE:

# the floorplan check must refuse a placement with a turned SRAM and a pin off the channel
test-check-floorplan: $(PART)/pnr/check_floorplan.log
	env GOOD=$(PART)/pnr/2_global_place.def BAD=$(PART)/pnr/bad_placement.def \
	  openroad -exit tests/cases/floorplan/bad_placement.tcl > $(PART)/pnr/bad_placement.log 2>&1
	if env DESIGN=dsc_part DEF=$(PART)/pnr/bad_placement.def SETUP=flow/dsc_part/setup.tcl \
	  openroad -exit scripts/check_floorplan.tcl > $(PART)/pnr/bad_check.log 2>&1; then \
	  echo "floorplan check passed a bad placement"; exit 1; fi
	grep -E "^FAIL" $(PART)/pnr/bad_check.log
	@echo "floorplan check refused the bad placement"

# continuous integration: bench, coverage and mutants at both levels, the partition
# through global placement with its checks and the equivalence of that netlist, the early sign-off of both levels,
# the four-state run, the partition bench with its assertion binds, the top bench run round_robin_wait, and the
# refusal tests of the project's own checks; every step runs, and the last line counts them
SIGNOFF_JOBS ?= 8
ci-function-part:
	signoff run signoff/dsc_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_part
ci-function-top:
	signoff run signoff/dsc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top
ci-early-part: $(PART)/pnr/2_global_place.odb
	signoff run signoff/dsc_part.toml --early $(PART)/pnr/2_global_place.def --out $(BUILD)/signoff/early_part
ci-early-top: $(TOP)/synth/synth.v $(EARLY_VIEWS)
	signoff run signoff/dsc_top.toml --early $(TOP)/synth/synth.v -D part_views=$(PART)/early_views \
	  --out $(BUILD)/signoff/early_top

# two lanes side by side, so that the partition's bench, coverage and mutants overlap the rest: each lane's steps
# run in order, every step runs, and the lanes' logs are printed whole once both end
CI_PART_STEPS := ci-function-part
CI_TOP_STEPS := test-grade grade ci-function-top $(PART)/pnr/placed_checks.log check-floorplan test-check-floorplan \
  equiv-part-placed ci-early-part ci-early-top sim-four-state sim-four-state-selftest sim-binds sim-round-robin-wait
CI_JOBS ?= 7
CI_DIR = $(BUILD)/ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	lane() { name=$$1; shift; for step in "$$@"; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory SIGNOFF_JOBS=$(CI_JOBS) SYNTH_THREADS=$(CI_JOBS) EQUIV_THREADS=$(CI_JOBS) $$step; \
	  then echo "$$step" >> $(CI_DIR)/passed; else echo "$$step" >> $(CI_DIR)/failed; echo "FAILED: $$step"; fi; \
	done > $(CI_DIR)/$$name.log 2>&1; }; \
	lane part $(CI_PART_STEPS) & lane top $(CI_TOP_STEPS) & wait; \
	cat $(CI_DIR)/part.log $(CI_DIR)/top.log; \
	passed=$$(cat $(CI_DIR)/passed 2>/dev/null | wc -l); failed=$$(cat $(CI_DIR)/failed 2>/dev/null | wc -l); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_PART_STEPS) $(CI_TOP_STEPS))

# layout pictures in the documents, copied from the routed levels
images: $(PART)/pictures/6_trunks.png $(TOP)/pictures/6_trunks.png
	@mkdir -p doc/images
	cp $(PART)/pictures/6_trunks.png doc/images/dsc_part_routed.png
	cp $(TOP)/pictures/6_trunks.png doc/images/dsc_top_routed.png

# hand-off views of both levels: GDS, LEF, Liberty at three corners, netlists, SPEF, stand-alone constraints, the
# grade, the clock trunk reports and the spare cell tables
# $(1) the top's build folder, $(2) the environment with the partition's views
define top_views
$(1)/views/dsc_top.lef: $(1)/final/final.odb
	@mkdir -p $(1)/views/sdc
	for file in constraints/*; do grep -v set_driving_cell $$$$file > $(1)/views/sdc/$$$$(basename $$$$file); done
	env DESIGN=dsc_top FROM=final OUT=$(1)/final SPEF=$(1)/final/final.spef SDC_FILES=$(1)/views/sdc/dsc_top.func.sdc \
	  SIGNOFF_MODE=func $(2) VIEW=lef VIEW_OUT=$$@ CORNERS=slow SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow \
	  $$(call pnr_stage,views,$(1)/views/lef.log)
$(1)/views/dsc_top_%.lib: $(1)/views/dsc_top.lef
	env DESIGN=dsc_top FROM=final OUT=$(1)/final SPEF=$(1)/final/final.spef SDC_FILES=$(1)/views/sdc/dsc_top.func.sdc \
	  SIGNOFF_MODE=func $(2) VIEW=lib VIEW_OUT=$$@ CORNERS=$$* SIGNOFF_CORNER=$$(CORNER_$$*) SIGNOFF_ROLE=$$(ROLE_$$*) \
	  $$(call pnr_stage,views,$(1)/views/$$*.log)
endef
$(eval $(call top_views,$(TOP),$(TOP_ENV)))

# stand-alone constraints of a level in one mode and corner, written by the timer from the routed netlist and the
# extraction that sign-off timed, then read alone in a fresh session that must give sign-off's worst slack
# $(1) level, $(2) mode, $(3) corner, $(4) the partition's Liberty for the top, $(5) build and sign-off folder name
HANDOFF_STA = sta -threads $(OWN_THREADS) -no_splash -exit
define handoff_sdc
$(BUILD)/$(5)/views/$(1).$(2).$(CORNER_$(3)).sdc: $(CONSTRAINTS) scripts/read_routed.tcl scripts/write_sdc.tcl \
  scripts/check_sdc.tcl $(BUILD)/signoff/$(5)/report.json $(BUILD)/signoff/$(5)/layout/final.v \
  $(BUILD)/signoff/$(5)/parasitics/$(CORNER_$(3)).spef $(4)
	@mkdir -p $$(@D); rm -f $$@; \
	routed="DESIGN=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(BUILD)/signoff/$(5)/layout/final.v \
	  SPEF=$(BUILD)/signoff/$(5)/parasitics/$(CORNER_$(3)).spef $(if $(4),PART_LIB=$(4))"; \
	$$(call own_check,$$@.write.log,env $$$$routed SDC=constraints/$(1).$(2).sdc OUT=$$@.tmp \
	  $(HANDOFF_STA) scripts/write_sdc.tcl) || exit 1; \
	$$(call own_check,$$@.check.log,env $$$$routed SDC=$$@.tmp REPORT=$(BUILD)/signoff/$(5)/report.json \
	  $(HANDOFF_STA) scripts/check_sdc.tcl) || exit 1; \
	grep -E '^dsc_' $$@.check.log; \
	mv $$@.tmp $$@
endef

HANDOFF_CORNERS := slow typ fast
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,dsc_part,$(mode),$(corner),,dsc_part)) \
  $(eval $(call handoff_sdc,dsc_top,$(mode),$(corner),$(PART)/views/dsc_part_$(corner).lib,dsc_top))))
HANDOFF_SDC := $(foreach level,dsc_part dsc_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
  $(BUILD)/$(level)/views/$(level).$(mode).$(CORNER_$(corner)).sdc)))
TOP_VIEWS := $(TOP)/views/dsc_top.lef $(TOP)/views/dsc_top_slow.lib $(TOP)/views/dsc_top_typ.lib \
  $(TOP)/views/dsc_top_fast.lib
HANDOFF_RELEASE ?= release 2.0: new base layouts of both levels with spare cells, a fully blocking partition abstract and the fixes for findings C8 and C9

# every view is made and checked before the first failure is reported, so that one run lists all that is missing
HANDOFF := $(BUILD)/handoff
handoff:
	@failed=0; \
	$(MAKE) --no-print-directory -k $(PART)/final/final.gds $(TOP)/final/final.gds $(PART_VIEWS) \
	  $(TOP_VIEWS) $(HANDOFF_SDC) || { echo "FAILED: not every hand-off view could be made"; failed=1; }; \
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/dsc_part $(HANDOFF)/dsc_top; \
	take() { if [ -s "$$1" ]; then cp "$$1" "$$2"; else echo "FAILED: missing view $$1"; failed=1; fi; }; \
	for level in dsc_part dsc_top; do \
	  out=$(HANDOFF)/$$level; \
	  folder=$(BUILD)/$$level; \
	  take $$folder/final/final.gds $$out/$$level.gds; \
	  take $$folder/final/final_nofill.v $$out/$$level.sim.v; \
	  take $$folder/final/final.v $$out/$$level.lvs.v; \
	  take $$folder/views/$$level.lef $$out/$$level.lef; \
	  for corner in $(CORNER_slow) $(CORNER_fast); do \
	    take $(BUILD)/signoff/$$level/parasitics/$$corner.spef $$out/$$level.$$corner.spef; done; \
	  for mode in func shift; do for corner in $(foreach corner,$(HANDOFF_CORNERS),$(CORNER_$(corner))); do \
	    take $$folder/views/$$level.$$mode.$$corner.sdc $$out/$$level.$$mode.$$corner.sdc; done; done; \
	done; \
	take scripts/grade.tcl $(HANDOFF)/grade.tcl; \
	take constraints/grade.sdc $(HANDOFF)/grade.sdc; \
	for level in dsc_part dsc_top; do for corner in $(HANDOFF_CORNERS); do \
	  plain=$(BUILD)/$$level/views/$${level}_$$corner.lib; \
	  aged=$(HANDOFF)/$$level/$${level}_$$corner.lib; \
	  case $$corner in slow) name=$(CORNER_slow) ;; typ) name=$(CORNER_typ) ;; fast) name=$(CORNER_fast) ;; esac; \
	  if [ ! -s $$plain ]; then echo "FAILED: missing view $$plain"; failed=1; continue; fi; \
	  python3 scripts/age_liberty.py $$plain $$name $$aged && \
	    tclsh scripts/lib_derate.tcl $$aged $$plain $$name constraints/grade.sdc scripts/grade.tcl || failed=1; \
	  if [ $$level = dsc_part ]; then cp $$plain $(HANDOFF)/dsc_part/dsc_part_$$corner.plain.lib; fi; \
	done; done; \
	$(MAKE) --no-print-directory own-clock-trunks || { echo "FAILED: a clock trunk net is off the rule"; failed=1; }; \
	take $(OWN_DIR)/clock_trunks.dsc_part.rpt $(HANDOFF)/clock_trunks.dsc_part.rpt; \
	take $(OWN_DIR)/clock_trunks.dsc_top.rpt $(HANDOFF)/clock_trunks.dsc_top.rpt; \
	$(MAKE) --no-print-directory own-spares || { echo "FAILED: the spare cells are off their rule"; failed=1; }; \
	take $(OWN_DIR)/spare_cells.dsc_part.rpt $(HANDOFF)/dsc_part/spare_cells.dsc_part.rpt; \
	take $(OWN_DIR)/spare_cells.dsc_top.rpt $(HANDOFF)/dsc_top/spare_cells.dsc_top.rpt; \
	tclsh scripts/manifest.tcl $(HANDOFF) "$(HANDOFF_RELEASE)" > $(HANDOFF)/MANIFEST.txt || { echo "FAILED: no manifest"; failed=1; }; \
	cat $(HANDOFF)/MANIFEST.txt; \
	if [ $$failed -ne 0 ]; then echo "handoff FAILED, see the lines above"; exit 1; fi; \
	echo "handoff complete in $(HANDOFF)"

# sign-off: both levels rebuilt from this checkout to GDS, each judged by the sign-off command, partition first,
# then the project's own checks, the long bench runs, their refusal tests and the hand-off; every item runs, one
# line each is printed at the end, and the run passes only with SIGNOFF PASS at every level and every other item
# passed
SIGNOFF_RUN ?= signoff run
SIGNOFF_LEVELS := dsc_part dsc_top
SIGNOFF_CHECKS ?= own-checks sim-scan-part sim-scan-top antenna-strict equiv-final equiv-mutants sim-four-state \
  sim-long-stall sim-done-stream sim-binds sim-round-robin-wait own-checks-selftest sim-scan-selftest sim-four-state-selftest equiv-final-selftest \
  equiv-mutants-selftest test-grade test-check-floorplan handoff
SIGNOFF_SUMMARY = $(BUILD)/signoff/summary.txt
signoff_verdict = python3 -c "import json, sys; print('SIGNOFF', json.load(open(sys.argv[1]))['verdict'].removeprefix('SIGNOFF '))" \
  $(BUILD)/signoff/$(1)/report.json 2>/dev/null || echo "no report.json"
signoff:
	@mkdir -p $(BUILD)/signoff && : > $(SIGNOFF_SUMMARY); \
	item() { printf '%-26s %s\n' "$$1" "$$2" >> $(SIGNOFF_SUMMARY); }; \
	for level in $(SIGNOFF_LEVELS); do \
	  if $(MAKE) --no-print-directory layout-$$level; then item "$$level layout" pass; \
	  else item "$$level layout" FAIL; fi; \
	  $(SIGNOFF_RUN) signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level; \
	  item "$$level sign-off" "$$($(call signoff_verdict,$$level))"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory -k $$check; then item $$check pass; else item $$check FAIL; fi; \
	done; \
	echo "== summary"; \
	cat $(SIGNOFF_SUMMARY); \
	failed=$$(grep -v -c -E ' (pass|SIGNOFF PASS)$$' $(SIGNOFF_SUMMARY)); \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed of $$(wc -l < $(SIGNOFF_SUMMARY)) items failed"; exit 1; fi; \
	echo "signoff: every level SIGNOFF PASS and every own check passed"
