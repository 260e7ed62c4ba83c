BUILD ?= build
SIM_DIR := $(BUILD)/sim
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT ?= 1800
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

POPPY_SIM = timeout $(SIM_TIMEOUT) poppy sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED)

SIM_CELLS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_1P := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SIM_SRAM_2P := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

SCAN_PART_NETLIST ?= $(BUILD)/dsc_part/final/final_nofill.v
SCAN_TOP_NETLIST ?= $(BUILD)/dsc_top/final/final_nofill.v
SCAN_PART_LOG ?= $(BUILD)/dsc_part/pnr/2_global_place.log
SCAN_TOP_LOG ?= $(BUILD)/dsc_top/pnr/2_global_place.log

.PHONY: sim-scan-part sim-scan-top sim-scan-selftest sim-four-state sim-four-state-selftest

comma := ,

# $(call sim_run,ARGUMENTS,LOG,VERDICT): passes on exit 0 with the testbench's own verdict line
define sim_run
$(POPPY_SIM) $(1) > $(2) 2>&1; status=$$?; \
grep -E '^(chain |SCAN |XCHECK |BENCH |FIGURE |ERROR|MISMATCH)' $(2) | head -n 60; \
if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(2); then \
  echo "simulation failed with exit $$status, see $(2)"; exit 1; fi
endef

# $(call sim_refused,ARGUMENTS,LOG,VERDICT): passes only when the run fails with the expected verdict
define sim_refused
$(POPPY_SIM) $(1) > $(2) 2>&1; status=$$?; \
grep -E '^(chain |SCAN |XCHECK |BENCH |ERROR)' $(2) | head -n 20; \
if [ $$status -eq 0 ] || ! grep -qE '^$(3)' $(2); then \
  echo "a faulty design was not refused (exit $$status), see $(2)"; exit 1; fi
endef

# scan shift
# chain lengths come from the flow's stitching report, and every partition's chain k appears in
# the top as chain 6p + k
SCAN_LENGTH_LINE = /^scan: chain [0-9]+ on [a-z_]+ holds [0-9]+ flops$$/

sim-scan-part: $(SCAN_PART_NETLIST) $(SCAN_PART_LOG)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' --timescale 1ns/1ps $(SIM_CELLS) $(SIM_SRAM_1P) $(SCAN_PART_NETLIST) tb/scan_shift_tb.sv \
	  > $(SIM_DIR)/scan_part.f
	awk '$(SCAN_LENGTH_LINE) {print "+length" $$3 "=" $$7}' $(SCAN_PART_LOG) > $(SIM_DIR)/scan_part.lengths
	@[ $$(wc -l < $(SIM_DIR)/scan_part.lengths) -eq 6 ] || { echo "$(SCAN_PART_LOG) reports no six chains"; exit 1; }
	$(call sim_run,-f $(SIM_DIR)/scan_part.f --top scan_shift_part_tb +level=dsc_part \
	  $$(cat $(SIM_DIR)/scan_part.lengths),$(SIM_DIR)/scan_part.log,SCAN PASS)

sim-scan-top: $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_PART_LOG) $(SCAN_TOP_LOG)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' --timescale 1ns/1ps $(SIM_CELLS) $(SIM_SRAM_1P) $(SIM_SRAM_2P) $(SCAN_PART_NETLIST) \
	  $(SCAN_TOP_NETLIST) tb/scan_shift_tb.sv > $(SIM_DIR)/scan_top.f
	awk '$(SCAN_LENGTH_LINE) {for (p = 0; p < 4; p++) print "+length" ($$3 + 6 * p) "=" $$7}' $(SCAN_PART_LOG) \
	  > $(SIM_DIR)/scan_top.lengths
	awk '$(SCAN_LENGTH_LINE) {print "+length" $$3 "=" $$7}' $(SCAN_TOP_LOG) >> $(SIM_DIR)/scan_top.lengths
	@[ $$(wc -l < $(SIM_DIR)/scan_top.lengths) -eq 30 ] || { echo "the flow's logs report no 30 chains"; exit 1; }
	$(call sim_run,-f $(SIM_DIR)/scan_top.f --top scan_shift_top_tb +level=dsc_top \
	  $$(cat $(SIM_DIR)/scan_top.lengths),$(SIM_DIR)/scan_top.log,SCAN PASS)

# one scan flop in a copy of the partition takes its own output as scan input
sim-scan-selftest: $(SCAN_PART_NETLIST)
	@mkdir -p $(SIM_DIR)/scan_broken
	tclsh tests/cases/scan/break_chain.tcl $(SCAN_PART_NETLIST) $(SIM_DIR)/scan_broken/final_nofill.v
	printf '%s\n' --timescale 1ns/1ps $(SIM_CELLS) $(SIM_SRAM_1P) $(SIM_DIR)/scan_broken/final_nofill.v \
	  tb/scan_shift_tb.sv > $(SIM_DIR)/scan_broken.f
	$(call sim_refused,-f $(SIM_DIR)/scan_broken.f --top scan_shift_part_tb +level=dsc_part,$(SIM_DIR)/scan_broken.log,SCAN FAIL: dsc_part$(comma) 1 of 6 chains failed)
	@echo "scan shift refused the broken chain"

# four-state runs of the top testbench
# $(call four_state_list,FILE): the RTL as design.json lists it, with the assertion binds of both levels, the
# testbench and the monitor; the binds stay out of design.json, whose mutants flatten the hierarchy they name
define four_state_list
@mkdir -p $(SIM_DIR)
{ printf '%s\n' +incdir+rtl --timescale 1ns/1ps $(SIM_SRAM_1P) $(SIM_SRAM_2P) tb/models/sg13g2_slgcp_1.v && \
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" && \
  ls rtl/part/*_assert.sv rtl/top/*_assert.sv && \
  printf '%s\n' tb/dsc_ref_pkg.sv tb/dsc_top_tb.sv tb/dsc_top_xcheck.sv; } > $(1)
endef

sim-four-state:
	$(call four_state_list,$(SIM_DIR)/four_state.f)
	$(call sim_run,-f $(SIM_DIR)/four_state.f --top dsc_top_tb +test=workload,$(SIM_DIR)/four_state_workload.log,XCHECK PASS)
	@grep -q '^BENCH PASS' $(SIM_DIR)/four_state_workload.log || { echo "workload bench failed"; exit 1; }
	$(call sim_run,-f $(SIM_DIR)/four_state.f --top dsc_top_tb +test=resets +domain=core,$(SIM_DIR)/four_state_resets_core.log,XCHECK PASS)
	@grep -q '^BENCH PASS' $(SIM_DIR)/four_state_resets_core.log || { echo "core reset bench failed"; exit 1; }

# a copy of the capture output without the reset of port_user
sim-four-state-selftest:
	$(call four_state_list,$(SIM_DIR)/four_state.f)
	@mkdir -p $(SIM_DIR)/four_state_selftest
	sed "/port_user <= 1'b0;/d" rtl/top/dsc_link_out.v > $(SIM_DIR)/four_state_selftest/dsc_link_out.v
	@! cmp -s rtl/top/dsc_link_out.v $(SIM_DIR)/four_state_selftest/dsc_link_out.v \
	  || { echo "no reset of port_user found in rtl/top/dsc_link_out.v"; exit 1; }
	sed 's|^rtl/top/dsc_link_out.v$$|$(SIM_DIR)/four_state_selftest/dsc_link_out.v|' $(SIM_DIR)/four_state.f > $(SIM_DIR)/four_state_selftest.f
	@grep -q four_state_selftest/dsc_link_out.v $(SIM_DIR)/four_state_selftest.f || { echo "file list holds no dsc_link_out.v"; exit 1; }
	$(call sim_refused,-f $(SIM_DIR)/four_state_selftest.f --top dsc_top_tb +test=resets +domain=core,$(SIM_DIR)/four_state_selftest.log,XCHECK FAIL: .*cap_tuser [1-9])
	@echo "four-state check refused the unknown cap_tuser"

# the partition bench's long output stall (2^23 + 1,000 time steps, about 1.3e8 cycles); it takes about 16 minutes,
# so it stays out of CI and out of the sign-off configuration, and make signoff runs it
LONG_STALL_SRC = .
LONG_STALL_ARGS ?= +cycles=140000000
.PHONY: sim-long-stall
sim-long-stall: SIM_TIMEOUT = 3600
sim-long-stall:
	@mkdir -p $(SIM_DIR)
	@grep -q '"long_stall"' $(LONG_STALL_SRC)/tb/dsc_part_tb.sv || { echo "the bench has no long_stall run"; exit 1; }
	{ printf '%s\n' +incdir+$(LONG_STALL_SRC)/rtl --timescale 1ns/1ps $(SIM_SRAM_1P) $(LONG_STALL_SRC)/tb/models/sg13g2_slgcp_1.v && \
	  python3 -c "import json; print('\n'.join('$(LONG_STALL_SRC)/' + f for f in json.load(open('designs/dsc_part.json'))['files']))" && \
	  printf '%s\n' $(LONG_STALL_SRC)/tb/dsc_ref_pkg.sv $(LONG_STALL_SRC)/tb/dsc_part_tb.sv; } > $(SIM_DIR)/long_stall.f
	$(call sim_run,-f $(SIM_DIR)/long_stall.f --top dsc_part_tb +test=long_stall +part=1 $(LONG_STALL_ARGS),$(SIM_DIR)/long_stall.log,BENCH PASS)

# protocol case 12: a partly read window waits while windows lost whole keep coming for 2^23 + 1,000 time steps
# (about 1.3e8 cycles, 22 minutes), and must be read, stay within the age bound and close with its lost count.
# Release 1.1 fails it. It stays out of CI and out of the sign-off configuration, and make signoff runs it. The
# short run streams for 4,000 steps
DONE_STREAM_ARGS ?= +cycles=140000000
DONE_STREAM_SHORT_ARGS ?= +stream_steps=4000 +cycles=300000

# $(call done_stream_run,ARGUMENTS,NAME): passes on the testbench's verdict, and shows the stream's figures
define done_stream_run
@mkdir -p $(SIM_DIR)
@grep -q '"done_stream"' $(LONG_STALL_SRC)/tb/dsc_part_tb.sv || { echo "the bench has no done_stream run"; exit 1; }
{ printf '%s\n' +incdir+$(LONG_STALL_SRC)/rtl --timescale 1ns/1ps $(SIM_SRAM_1P) $(LONG_STALL_SRC)/tb/models/sg13g2_slgcp_1.v && \
  python3 -c "import json; print('\n'.join('$(LONG_STALL_SRC)/' + f for f in json.load(open('designs/dsc_part.json'))['files']))" && \
  printf '%s\n' $(LONG_STALL_SRC)/tb/dsc_ref_pkg.sv $(LONG_STALL_SRC)/tb/dsc_part_tb.sv; } > $(SIM_DIR)/$(2).f
$(POPPY_SIM) -f $(SIM_DIR)/$(2).f --top dsc_part_tb +test=done_stream +part=1 $(1) > $(SIM_DIR)/$(2).log 2>&1; \
status=$$?; grep -E '^(done stream|BENCH )' $(SIM_DIR)/$(2).log | head -n 40; \
if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(SIM_DIR)/$(2).log; then \
  echo "simulation failed with exit $$status, see $(SIM_DIR)/$(2).log"; exit 1; fi
endef

.PHONY: sim-done-stream sim-done-stream-short
sim-done-stream: SIM_TIMEOUT = 3600
sim-done-stream:
	$(call done_stream_run,$(DONE_STREAM_ARGS),done_stream)

sim-done-stream-short:
	$(call done_stream_run,$(DONE_STREAM_SHORT_ARGS),done_stream_short)

# the runs segment_order and skip_live on their own, for an RTL folder given as LONG_STALL_SRC; the sign-off runs
# them as extra benches
# $(call part_run,TEST,NAME)
define part_run
@mkdir -p $(SIM_DIR)
@grep -q '"$(1)"' $(LONG_STALL_SRC)/tb/dsc_part_tb.sv || { echo "the bench has no $(1) run"; exit 1; }
{ printf '%s\n' +incdir+$(LONG_STALL_SRC)/rtl --timescale 1ns/1ps $(SIM_SRAM_1P) $(LONG_STALL_SRC)/tb/models/sg13g2_slgcp_1.v && \
  python3 -c "import json; print('\n'.join('$(LONG_STALL_SRC)/' + f for f in json.load(open('designs/dsc_part.json'))['files']))" && \
  printf '%s\n' $(LONG_STALL_SRC)/tb/dsc_ref_pkg.sv $(LONG_STALL_SRC)/tb/dsc_part_tb.sv; } > $(SIM_DIR)/$(2).f
$(POPPY_SIM) -f $(SIM_DIR)/$(2).f --top dsc_part_tb +test=$(1) $(3) > $(SIM_DIR)/$(2).log 2>&1; \
status=$$?; grep -E '^(segment order|skip live|passed|BENCH )' $(SIM_DIR)/$(2).log | tail -n 40; \
if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(SIM_DIR)/$(2).log; then \
  echo "simulation failed with exit $$status, see $(SIM_DIR)/$(2).log"; exit 1; fi
endef

.PHONY: sim-segment-order sim-skip-live sim-passed-wait
sim-segment-order:
	$(call part_run,segment_order,segment_order,+part=2)

sim-skip-live:
	$(call part_run,skip_live,skip_live,+part=1)

sim-passed-wait:
	$(call part_run,passed_wait,passed_wait,+part=1)
	$(call part_run,passed_bank_overrun,passed_bank_overrun,+part=1)
	$(call part_run,passed_own_bank,passed_own_bank,+part=0)
	$(call part_run,passed_done_order,passed_done_order,+part=1 +cycles=5000000)
	$(call part_run,passed_done_skips,passed_done_skips,+part=1)

# the top bench's run round_robin_wait: windows passed over after a segment end while the drain shares the output
# among all four partitions, judged at the partitions' read ports by a probe bound into dsc_part. A sign-off bench
# may not reach inside the design, so the run stays out of design.json and the sign-off configurations.
# LONG_STALL_SRC gives another source folder, with its own tb/
.PHONY: sim-round-robin-wait
sim-round-robin-wait:
	@mkdir -p $(SIM_DIR)
	@grep -q '"round_robin_wait"' $(LONG_STALL_SRC)/tb/dsc_top_tb.sv || { echo "the bench has no round_robin_wait run"; exit 1; }
	{ printf '%s\n' +incdir+$(LONG_STALL_SRC)/rtl --timescale 1ns/1ps $(SIM_SRAM_1P) $(SIM_SRAM_2P) $(LONG_STALL_SRC)/tb/models/sg13g2_slgcp_1.v && \
	  python3 -c "import json; print('\n'.join('$(LONG_STALL_SRC)/' + f for f in json.load(open('design.json'))['files']))" && \
	  printf '%s\n' $(LONG_STALL_SRC)/tb/dsc_ref_pkg.sv $(LONG_STALL_SRC)/tb/dsc_top_tb.sv $(LONG_STALL_SRC)/tb/dsc_part_probe.sv; } \
	  > $(SIM_DIR)/round_robin_wait.f
	$(POPPY_SIM) -f $(SIM_DIR)/round_robin_wait.f --top dsc_top_tb +test=round_robin_wait > $(SIM_DIR)/round_robin_wait.log 2>&1; \
	status=$$?; grep -E '^(round robin wait|MISMATCH|BENCH )' $(SIM_DIR)/round_robin_wait.log | head -n 40; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(SIM_DIR)/round_robin_wait.log; then \
	  echo "simulation failed with exit $$status, see $(SIM_DIR)/round_robin_wait.log"; exit 1; fi

# the partition bench with both assertion binds of dsc_part, which design.json and the sign-off configuration leave
# out: the run grant_classes, then random, closing_order, the passed-window runs, passed_done_order and age_bound,
# and passed_done_skips again at N_PARK 48, whose four overrun triggers a stall need 48 parking entries. A run fails
# on any assertion failure or error line as well as on its own verdict. LONG_STALL_SRC gives another source folder,
# and SIM_BINDS_INCDIR a folder searched for dsc_params.vh ahead of the RTL's own
SIM_BINDS_INCDIR ?=
SIM_PARK48 = $(SIM_DIR)/park48

# $(call binds_run,TEST,ARGUMENTS[,LIST])
define binds_run
$(POPPY_SIM) -f $(SIM_DIR)/$(or $(3),binds).f --top dsc_part_tb +test=$(1) $(2) > $(SIM_DIR)/$(or $(3),binds)_$(1).log 2>&1; \
status=$$?; grep -E '^(ERROR|FATAL|%Error|grant classes|closing order|passed done skips: [0-9]|BENCH )|Assertion failed' $(SIM_DIR)/$(or $(3),binds)_$(1).log | head -n 40; \
if [ $$status -ne 0 ] || grep -qE '^(ERROR|FATAL|%Error)|Assertion failed' $(SIM_DIR)/$(or $(3),binds)_$(1).log \
  || ! grep -q '^BENCH PASS' $(SIM_DIR)/$(or $(3),binds)_$(1).log; then \
  echo "simulation with the binds failed with exit $$status, see $(SIM_DIR)/$(or $(3),binds)_$(1).log"; exit 1; fi
endef

.PHONY: sim-binds
sim-binds:
	@mkdir -p $(SIM_DIR)
	@grep -q '"grant_classes"' $(LONG_STALL_SRC)/tb/dsc_part_tb.sv || { echo "the bench has no grant_classes run"; exit 1; }
	{ printf '%s\n' $(addprefix +incdir+,$(SIM_BINDS_INCDIR)) +incdir+$(LONG_STALL_SRC)/rtl --timescale 1ns/1ps \
	    $(SIM_SRAM_1P) $(LONG_STALL_SRC)/tb/models/sg13g2_slgcp_1.v && \
	  python3 -c "import json; print('\n'.join('$(LONG_STALL_SRC)/' + f for f in json.load(open('designs/dsc_part.json'))['files']))" && \
	  printf '%s\n' $(LONG_STALL_SRC)/rtl/part/dsc_part_assert.sv $(LONG_STALL_SRC)/rtl/part/dsc_cmd_assert.sv \
	    $(LONG_STALL_SRC)/tb/dsc_ref_pkg.sv $(LONG_STALL_SRC)/tb/dsc_part_tb.sv; } > $(SIM_DIR)/binds.f
	$(call binds_run,grant_classes,+part=1)
	$(call binds_run,random,+part=2 +seed=1)
	$(call binds_run,closing_order,+part=1)
	$(call binds_run,passed_wait,+part=1)
	$(call binds_run,passed_bank_overrun,+part=1)
	$(call binds_run,passed_own_bank,+part=0)
	$(call binds_run,passed_done_order,+part=1 +cycles=5000000)
	$(call binds_run,passed_done_skips,+part=1)
	$(call binds_run,age_bound,+part=1)
	@mkdir -p $(SIM_PARK48)
	sed 's/^localparam integer N_PARK = 16;$$/localparam integer N_PARK = 48;/' $(LONG_STALL_SRC)/rtl/dsc_params.vh \
	  > $(SIM_PARK48)/dsc_params.vh
	@grep -q '^localparam integer N_PARK = 48;$$' $(SIM_PARK48)/dsc_params.vh || { echo "N_PARK not set to 48"; exit 1; }
	{ echo +incdir+$(SIM_PARK48); cat $(SIM_DIR)/binds.f; } > $(SIM_DIR)/binds48.f
	$(call binds_run,passed_done_skips,+part=1,binds48)
