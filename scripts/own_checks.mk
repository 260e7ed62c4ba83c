# inputs: OWN_PART_DEF, OWN_TOP_DEF, OWN_TOP_GDS, OWN_PART_LEF, OWN_PART_NETLIST, OWN_TOP_NETLIST, the parasitics
# OWN_PART_SPEF_CORNER and OWN_TOP_SPEF_CORNER at slow, typ and fast, and OWN_PART_LIB_slow and OWN_PART_LIB_fast
# (the partition's views)
OWN_GOAL := $(.DEFAULT_GOAL)
BUILD ?= build
OWN_DIR ?= $(BUILD)/own_checks
OWN_PART_DEF ?= $(BUILD)/dsc_part/final/final.def
OWN_TOP_DEF ?= $(BUILD)/dsc_top/final/final.def
OWN_TOP_GDS ?= $(BUILD)/dsc_top/final/final.gds
OWN_PART_GDS ?= $(BUILD)/dsc_part/final/final.gds
OWN_PART_LEF ?= $(BUILD)/dsc_part/views/dsc_part.lef
OWN_PART_LIB_slow ?= $(BUILD)/dsc_part/views/dsc_part_slow.lib
OWN_PART_LIB_fast ?= $(BUILD)/dsc_part/views/dsc_part_fast.lib
OWN_PART_NETLIST ?= $(BUILD)/signoff/dsc_part/layout/final.v
OWN_TOP_NETLIST ?= $(BUILD)/signoff/dsc_top/layout/final.v
OWN_PART_SPEF_slow ?= $(BUILD)/signoff/dsc_part/parasitics/slow_1p08V_125C.spef
OWN_PART_SPEF_typ ?= $(BUILD)/signoff/dsc_part/parasitics/typ_1p20V_25C.spef
OWN_PART_SPEF_fast ?= $(BUILD)/signoff/dsc_part/parasitics/fast_1p32V_m40C.spef
OWN_TOP_SPEF_slow ?= $(BUILD)/signoff/dsc_top/parasitics/slow_1p08V_125C.spef
OWN_TOP_SPEF_typ ?= $(BUILD)/signoff/dsc_top/parasitics/typ_1p20V_25C.spef
OWN_TOP_SPEF_fast ?= $(BUILD)/signoff/dsc_top/parasitics/fast_1p32V_m40C.spef

OWN_THREADS ?= 4
OWN_OPENROAD = openroad -threads $(OWN_THREADS) -no_splash -exit
OWN_STA = sta -threads $(OWN_THREADS) -no_splash -exit
OWN_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_VERDICT = '^[A-Z0-9 ]+ (PASS|FAIL)'

# $(call own_check,LOG,COMMAND): shows the verdict, and passes only on exit 0 with a PASS verdict
own_check = $(2) > $(1) 2>&1; status=$$?; verdict=$$(grep -E $(OWN_VERDICT) $(1) | tail -n 1); \
  case "$$status $$verdict" in \
    "0 "*" PASS"*) echo "$$verdict" ;; \
    *" FAIL"*) echo "$$verdict"; false ;; \
    *) echo "FAIL: $(1) ends with exit $$status and no FAIL verdict"; false ;; \
  esac

.PHONY: own-checks own-clock-trunks own-clock-slew own-tm2-spacing own-flat-timing own-channels own-sram-paths \
  own-checks-selftest own-spares own-top-wire own-abstract
own-checks: own-clock-trunks own-clock-slew own-tm2-spacing own-flat-timing own-channels own-sram-paths own-spares \
  own-top-wire own-abstract

# the two tables are hand-off items
own-clock-trunks:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(call own_check,$(OWN_DIR)/clock_trunks.dsc_part.log,env DEF=$(OWN_PART_DEF) REPORT=$(OWN_DIR)/clock_trunks.dsc_part.rpt \
	  $(OWN_OPENROAD) scripts/clock_trunks.tcl) || failed=1; \
	$(call own_check,$(OWN_DIR)/clock_trunks.dsc_top.log,env DEF=$(OWN_TOP_DEF) REPORT=$(OWN_DIR)/clock_trunks.dsc_top.rpt \
	  PART_LEF=$(OWN_PART_LEF) $(OWN_OPENROAD) scripts/clock_trunks.tcl) || failed=1; \
	exit $$failed

own-clock-slew:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	$(call own_check,$(OWN_DIR)/clock_slew.dsc_part.$(mode).$(corner).log,env DESIGN=dsc_part MODE=$(mode) CORNER=$(corner) \
	  NETLIST=$(OWN_PART_NETLIST) SPEF=$(OWN_PART_SPEF_$(corner)) SDC=constraints/dsc_part.$(mode).sdc \
	  $(OWN_STA) scripts/clock_slew.tcl) || failed=1; \
	$(call own_check,$(OWN_DIR)/clock_slew.dsc_top.$(mode).$(corner).log,env DESIGN=dsc_top MODE=$(mode) CORNER=$(corner) \
	  NETLIST=$(OWN_TOP_NETLIST) SPEF=$(OWN_TOP_SPEF_$(corner)) SDC=constraints/dsc_top.$(mode).sdc \
	  PART_LIB=$(OWN_PART_LIB_$(corner)) $(OWN_STA) scripts/clock_slew.tcl) || failed=1;)) \
	exit $$failed

own-tm2-spacing:
	@mkdir -p $(OWN_DIR); \
	$(call own_check,$(OWN_DIR)/tm2_spacing.dsc_top.log,$(OWN_PYTHON) scripts/tm2_spacing.py $(OWN_TOP_GDS) --top dsc_top)

own-flat-timing:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(foreach corner,slow typ fast, \
	$(call own_check,$(OWN_DIR)/flat_timing.$(corner).log,env CORNER=$(corner) TOP_NETLIST=$(OWN_TOP_NETLIST) \
	  PART_NETLIST=$(OWN_PART_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF_$(corner)) PART_SPEF=$(OWN_PART_SPEF_$(corner)) \
	  SDC=constraints/dsc_top.func.sdc $(OWN_STA) scripts/flat_timing.tcl) || failed=1;) \
	exit $$failed

own-channels:
	@mkdir -p $(OWN_DIR); \
	$(call own_check,$(OWN_DIR)/channels.dsc_top.log,env DEF=$(OWN_TOP_DEF) PART_LEF=$(OWN_PART_LEF) \
	  $(OWN_OPENROAD) scripts/channels.tcl)

# spare count and distance on the routed layout of each level; the two spare tables are hand-off items
own-spares:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(call own_check,$(OWN_DIR)/spare_cells.dsc_part.log,env DEF=$(OWN_PART_DEF) REPORT=$(OWN_DIR)/spare_cells.dsc_part.rpt \
	  $(OWN_OPENROAD) scripts/spare_cells.tcl) || failed=1; \
	$(call own_check,$(OWN_DIR)/spare_cells.dsc_top.log,env DEF=$(OWN_TOP_DEF) REPORT=$(OWN_DIR)/spare_cells.dsc_top.rpt \
	  PART_LEF=$(OWN_PART_LEF) $(OWN_OPENROAD) scripts/spare_cells.tcl) || failed=1; \
	exit $$failed

# top signal and clock wire inside the partition outlines, by layer, from the routed top
# the partition's abstract against its routed layout: Metal1 to Metal5 blocked but for the pin openings, no metal
# of its own in them, TopMetal2 free, and the antenna figures of every pin
own-abstract:
	@mkdir -p $(OWN_DIR); \
	$(call own_check,$(OWN_DIR)/abstract.dsc_part.log,$(OWN_PYTHON) scripts/check_abstract.py $(OWN_PART_LEF) \
	  --def $(OWN_PART_DEF) --gds $(OWN_PART_GDS) --cells $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef)

own-top-wire:
	@mkdir -p $(OWN_DIR); \
	$(call own_check,$(OWN_DIR)/top_wire.dsc_top.log,env DEF=$(OWN_TOP_DEF) PART_LEF=$(OWN_PART_LEF) \
	  $(OWN_OPENROAD) scripts/top_wire_in_partitions.tcl)

# hold at every SRAM input pin and setup from every DOUT pin, on the routed netlists at both corners
own-sram-paths:
	@mkdir -p $(OWN_DIR); failed=0; \
	$(foreach corner,slow fast, \
	$(call own_check,$(OWN_DIR)/sram_paths.dsc_part.$(corner).log,env DESIGN=dsc_part CORNER=$(corner) \
	  NETLIST=$(OWN_PART_NETLIST) SPEF=$(OWN_PART_SPEF_$(corner)) SDC=constraints/dsc_part.func.sdc \
	  $(OWN_STA) scripts/sram_paths.tcl) || failed=1; \
	$(call own_check,$(OWN_DIR)/sram_paths.dsc_top.$(corner).log,env DESIGN=dsc_top CORNER=$(corner) \
	  NETLIST=$(OWN_TOP_NETLIST) SPEF=$(OWN_TOP_SPEF_$(corner)) SDC=constraints/dsc_top.func.sdc \
	  PART_LIB=$(OWN_PART_LIB_$(corner)) $(OWN_STA) scripts/sram_paths.tcl) || failed=1;) \
	exit $$failed

# bad inputs are made afresh from the good ones, and each check must turn its own down
OWN_BAD = $(OWN_DIR)/selftest

# $(call own_reject,NAME,LOG,COMMAND,CONDITION): passes when COMMAND fails with a FAIL verdict and CONDITION holds
own_reject = if $(3) > $(2) 2>&1; then echo "selftest $(1): NOT rejected, see $(2)"; failed=1; \
  elif grep -qE '^[A-Z0-9 ]+ FAIL' $(2) && $(4); then echo "selftest $(1): rejected"; \
  else echo "selftest $(1): failed for another cause, see $(2)"; failed=1; fi

own-checks-selftest:
	@rm -rf $(OWN_BAD) && mkdir -p $(OWN_BAD); failed=0; \
	net=$$(tclsh tests/cases/own_checks/trunk_fault.tcl metal2 $(OWN_PART_DEF) $(OWN_BAD)/trunk.def) || failed=1; \
	$(call own_reject,clock_trunks,$(OWN_BAD)/clock_trunks.log,env DEF=$(OWN_BAD)/trunk.def \
	  REPORT=$(OWN_BAD)/clock_trunks.rpt $(OWN_OPENROAD) scripts/clock_trunks.tcl, \
	  grep -F -- "$$net " $(OWN_BAD)/clock_trunks.rpt | grep -q 'FAIL.* on Metal2'); \
	net=$$(tclsh tests/cases/own_checks/trunk_fault.tcl taper $(OWN_PART_DEF) $(OWN_BAD)/taper.def) || failed=1; \
	$(call own_reject,clock_trunks_taper,$(OWN_BAD)/clock_trunks_taper.log,env DEF=$(OWN_BAD)/taper.def \
	  REPORT=$(OWN_BAD)/clock_trunks_taper.rpt $(OWN_OPENROAD) scripts/clock_trunks.tcl, \
	  grep -F -- "$$net " $(OWN_BAD)/clock_trunks_taper.rpt | grep -q 'FAIL.* on Metal4 at 0.20 um'); \
	loaded=$$(tclsh tests/cases/own_checks/load_clock_net.tcl $(OWN_PART_SPEF_slow) $(OWN_BAD)/slew.spef 'clknet_leaf_*' 2.0) || failed=1; \
	driver=$${loaded##* }; \
	$(call own_reject,clock_slew,$(OWN_BAD)/clock_slew.log,env DESIGN=dsc_part MODE=func CORNER=slow \
	  NETLIST=$(OWN_PART_NETLIST) SPEF=$(OWN_BAD)/slew.spef SDC=constraints/dsc_part.func.sdc $(OWN_STA) scripts/clock_slew.tcl, \
	  grep -qF -- "$$driver" $(OWN_BAD)/clock_slew.log); \
	gap=$$($(OWN_PYTHON) tests/cases/own_checks/close_tm2_lines.py $(OWN_TOP_GDS) $(OWN_BAD)/tm2.gds) || failed=1; \
	$(call own_reject,tm2_spacing,$(OWN_BAD)/tm2_spacing.log,$(OWN_PYTHON) scripts/tm2_spacing.py $(OWN_BAD)/tm2.gds --top dsc_top, \
	  grep -qF -- "$$gap um" $(OWN_BAD)/tm2_spacing.log); \
	tclsh tests/cases/own_checks/load_clock_net.tcl $(OWN_TOP_SPEF_slow) $(OWN_BAD)/flat_top.spef 'u_part0:clk_core' 2.0 > /dev/null || failed=1; \
	$(call own_reject,flat_timing,$(OWN_BAD)/flat_timing.log,env CORNER=slow TOP_NETLIST=$(OWN_TOP_NETLIST) \
	  PART_NETLIST=$(OWN_PART_NETLIST) TOP_SPEF=$(OWN_BAD)/flat_top.spef PART_SPEF=$(OWN_PART_SPEF_slow) \
	  SDC=constraints/dsc_top.func.sdc $(OWN_STA) scripts/flat_timing.tcl, \
	  grep -qE 'clk_core (skew|insertion) [0-9.]+ ns over' $(OWN_BAD)/flat_timing.log); \
	channel=$$(tclsh tests/cases/own_checks/wide_channel.tcl $(OWN_TOP_DEF) $(OWN_BAD)/channel.def $(OWN_PART_LEF) 40) || failed=1; \
	$(call own_reject,channels,$(OWN_BAD)/channels.log,env DEF=$(OWN_BAD)/channel.def PART_LEF=$(OWN_PART_LEF) \
	  $(OWN_OPENROAD) scripts/channels.tcl, \
	  grep -qF -- "$$channel" $(OWN_BAD)/channels.log); \
	placed=$$(tclsh tests/cases/own_checks/wire_in_partition.tcl $(OWN_TOP_DEF) $(OWN_BAD)/top_wire.def $(OWN_PART_LEF) 20) \
	  || failed=1; \
	$(call own_reject,top_wire,$(OWN_BAD)/top_wire.log,env DEF=$(OWN_BAD)/top_wire.def PART_LEF=$(OWN_PART_LEF) \
	  $(OWN_OPENROAD) scripts/top_wire_in_partitions.tcl, \
	  grep -qE "^  $$placed +[0-9.]+ um" $(OWN_BAD)/top_wire.log); \
	sed 's/spare_g/extra_g/g' $(OWN_PART_DEF) > $(OWN_BAD)/no_spares.def; \
	$(call own_reject,spare_cells,$(OWN_BAD)/spare_cells.log,env DEF=$(OWN_BAD)/no_spares.def \
	  REPORT=$(OWN_BAD)/spare_cells.rpt $(OWN_OPENROAD) scripts/spare_cells.tcl, \
	  grep -qE 'FAIL +0 spare cells' $(OWN_BAD)/spare_cells.log); \
	awk '/^  OBS/ { obs = 1 } obs && /LAYER / { drop = ($$0 ~ /LAYER Metal3 ;/) } !(obs && drop) { print } \
	  /^  END$$/ { obs = 0; drop = 0 }' $(OWN_PART_LEF) > $(OWN_BAD)/open.lef; \
	$(call own_reject,abstract,$(OWN_BAD)/abstract.log,$(OWN_PYTHON) scripts/check_abstract.py $(OWN_BAD)/open.lef \
	  --def $(OWN_PART_DEF) --gds $(OWN_PART_GDS) --cells $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef, \
	  grep -qE '^FAIL +Metal3: ' $(OWN_BAD)/abstract.log); \
	echo 'set_clock_uncertainty -hold 2.0 [all_clocks]' > $(OWN_BAD)/hold_uncertainty.sdc; \
	$(call own_reject,sram_paths,$(OWN_BAD)/sram_paths.log,env DESIGN=dsc_part CORNER=fast \
	  NETLIST=$(OWN_PART_NETLIST) SPEF=$(OWN_PART_SPEF_fast) \
	  SDC="constraints/dsc_part.func.sdc $(OWN_BAD)/hold_uncertainty.sdc" $(OWN_STA) scripts/sram_paths.tcl, \
	  grep -qE 'FAIL at fast: hold -' $(OWN_BAD)/sram_paths.log); \
	exit $$failed

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(OWN_GOAL)
