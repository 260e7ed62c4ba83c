# place and route: the flow's Tcl stages run in the router's shell
PNR_THREADS ?= 4
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION = $(shell laypnr --version 2>&1 | head -1)

# run STAGE of a level: $(call pnr_stage,STAGE,LOG)
pnr_stage = $(PNR) -log $(2) $(FLOW_DIR)/lib/$(1).tcl > /dev/null
