# place and route: the flow's Tcl stages run in the router's shell
PNR_THREADS ?= 4
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION = $(shell laypnr --version 2>&1 | head -1)

# the router's own settings, which the flow sources where it has a hook for them
ROUTE_SETTINGS := tools/route_settings.tcl
FLOW_LIB += $(ROUTE_SETTINGS)

# run STAGE of a level: $(call pnr_stage,STAGE,LOG)
pnr_stage = ROUTE_SETTINGS=$(ROUTE_SETTINGS) $(PNR) -log $(2) $(FLOW_DIR)/lib/$(1).tcl > /dev/null
