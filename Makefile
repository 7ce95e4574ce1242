# ============================================================================
# Makefile  Build, test and sign-off targets of spey_gw
# ============================================================================

SHELL    := /bin/bash
BUILD    := build
SIGNOFF  := signoff run signoff/spey_gw.toml
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS   = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SRAM_MODELS  := $(KIT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: all lint bench line_rate gate_reset occ model ci ci_function ci_layout signoff release_signoff early clean

all: lint bench

include flow/Makefile.flow
include flow/Makefile.checks
include flow/Makefile.handoff

# ============================================================================
# RTL checks
# ============================================================================

lint:
	@mkdir -p $(BUILD)
	@# The kit's models raise warnings of their own, so only the project's files are
	@# judged; a run that ends without Verilator's verdict line fails
	@status=0; verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-MULTITOP -Wno-TIMESCALEMOD \
	  -Wno-SYNCASYNCNET -DFUNCTIONAL --top-module spey_gw $(DESIGN_FILES) $(SRAM_MODELS) $(KIT_CELL)/sg13g2_udp.v \
	  $(KIT_CELL)/sg13g2_stdcell.v > $(BUILD)/lint.log 2>&1 || status=$$?; \
	if grep -E "^%(Error|Warning)[^:]*: rtl/" $(BUILD)/lint.log; then exit 1; fi; \
	if [ $$status -ne 0 ] && ! grep -qE "^%Error: Exiting due to [0-9]+ warning" $(BUILD)/lint.log; then cat $(BUILD)/lint.log; exit 1; fi; \
	echo "lint: no warning in rtl/"

# The project's copy of the sign-off bench: every run of design.json, one after
# another. It also carries the hold checks of the two-cycle configuration reads,
# which bind into RTL units. The sign-off design check refuses a bench file that
# reaches inside the design, so design.json does not list them.
VERILATOR_JOBS ?= 8
BENCH_CHECKS := tb/spey_config_hold_check.sv tb/spey_irq_clear_check.sv

$(BUILD)/bench/Vspey_gw_tb: $(DESIGN_FILES) $(BENCH_FILES) $(BENCH_CHECKS) design.json
	@mkdir -p $(BUILD)/bench
	verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --timescale 1ns/1ps -DFUNCTIONAL --top-module spey_gw_tb --Mdir $(BUILD)/bench -o Vspey_gw_tb \
	  $(SRAM_MODELS) $(KIT_CELL)/sg13g2_udp.v $(KIT_CELL)/sg13g2_stdcell.v $(DESIGN_FILES) $(BENCH_FILES) $(BENCH_CHECKS) > $(BUILD)/bench/build.log 2>&1 \
	  || { grep -m5 "%Error" $(BUILD)/bench/build.log; exit 1; }

bench: $(BUILD)/bench/Vspey_gw_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  timeout 120 $(BUILD)/bench/Vspey_gw_tb $$args +period_ns=8.333 > $(BUILD)/bench/$$run.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/bench/$$run.log | tail -1); echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Mean transmit gap of port A with frames waiting, against the 96 bit times of
# IEEE 802.3. It stays out of design.json and of ci and signoff.
line_rate: $(BUILD)/bench/Vspey_gw_tb
	@timeout 120 $(BUILD)/bench/Vspey_gw_tb +test=line_rate +period_ns=8.333 > $(BUILD)/bench/line_rate.log 2>&1; \
	grep -E "line_rate: " $(BUILD)/bench/line_rate.log; \
	last=$$(grep -oE 'BENCH (PASS|FAIL).*' $(BUILD)/bench/line_rate.log | tail -1); echo "line_rate: $$last"; \
	[ "$$last" = "BENCH PASS" ]

occ:
	tests/occ/run_occ.sh $(BUILD)/occ

# Two copies of the egress gate from different power-up states, one run per
# fill. A run passes only on its PASS line, so a crash, a time-out or an RTL
# assertion fails it.
GATE_RESET_TB     := tests/cases/tb_spey_egress_gate_reset.sv
GATE_RESET_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_RESET_FILLS  := constant,1 random,1 random,2

gate_reset:
	@mkdir -p $(BUILD)/gate_reset
	@iverilog -g2012 -DFUNCTIONAL -o $(BUILD)/gate_reset/tb.vvp -s tb_spey_egress_gate_reset $(GATE_RESET_TB) \
	  rtl/spey_egress_gate.sv rtl/spey_reg_select.sv rtl/spey_sram_1p256x32.sv $(GATE_RESET_MODELS) \
	  > $(BUILD)/gate_reset/build.log 2>&1 || { grep -E "error|No such file" $(BUILD)/gate_reset/build.log | head -5; echo "gate_reset: build failed"; exit 1; }
	@status=0; for run in $(GATE_RESET_FILLS); do \
	  fill=$${run%%,*}; seed=$${run#*,}; log=$(BUILD)/gate_reset/$$fill-$$seed.log; \
	  timeout 60 vvp -n $(BUILD)/gate_reset/tb.vvp +fill=$$fill +seed=$$seed > $$log 2>&1; \
	  grep -E "^(DIVERGE|ERROR)" $$log | head -8; \
	  last=$$(grep -E "^(PASS|FAIL)" $$log | tail -1); echo "gate_reset $$fill $$seed: $${last:-no verdict}"; \
	  case "$$last" in PASS*) grep -q "^ERROR" $$log && status=1 ;; *) status=1 ;; esac; \
	done; exit $$status

# One frame's sent-frame count with rmii_rst_n asserted in the gap after it, and
# the transmitter's state cleared 0.3 ns after its count, as the netlist's
# reset delays can (tests/cases/tb_spey_rmii_tx_done_reset.sv). It passes only
# on its PASS line. tx_done_reset_fails runs it on release 2.1's MAC
# (tests/fixtures/release_2_1), which must count the frame twice with the reset
# 0.1 and 0.2 ns before the edge and once with it 5 ns before.
TX_DONE_TB      := tests/cases/tb_spey_rmii_tx_done_reset.sv
TX_DONE_SOURCES := rtl/spey_rmii_tx.sv rtl/spey_rmii_rx.sv rtl/spey_async_fifo.sv rtl/spey_sync.sv rtl/spey_pulse_sync.sv
TX_DONE_BUILD   := $(BUILD)/tx_done_reset

define tx_done_build
	@rm -rf $(TX_DONE_BUILD)/$(1) && mkdir -p $(TX_DONE_BUILD)/$(1)
	@verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ENUMVALUE -DFUNCTIONAL $(3) \
	  --top-module tb_spey_rmii_tx_done_reset --Mdir $(TX_DONE_BUILD)/$(1) -o tb $(TX_DONE_TB) $(2) $(TX_DONE_SOURCES) \
	  > $(TX_DONE_BUILD)/$(1)/build.log 2>&1 || { grep -m5 "%Error" $(TX_DONE_BUILD)/$(1)/build.log; echo "tx_done_reset: build failed"; exit 1; }
	@timeout 120 $(TX_DONE_BUILD)/$(1)/tb > $(TX_DONE_BUILD)/$(1)/run.log 2>&1; grep -E "^(reset|ERROR|PASS|FAIL)" $(TX_DONE_BUILD)/$(1)/run.log
endef

.PHONY: tx_done_reset tx_done_reset_fails

tx_done_reset:
	$(call tx_done_build,current,rtl/spey_rmii_mac.sv,)
	@grep -q "^PASS tb_spey_rmii_tx_done_reset: 0 errors" $(TX_DONE_BUILD)/current/run.log

tx_done_reset_fails:
	$(call tx_done_build,release_2_1,tests/fixtures/release_2_1/spey_rmii_mac.sv,-DRELEASE_2_1)
	@log=$(TX_DONE_BUILD)/release_2_1/run.log; \
	grep -q "^FAIL tb_spey_rmii_tx_done_reset: 2 errors" $$log \
	  && grep -q "^reset 0.1 ns before the edge, 5 cycles into the gap: TX_FRAMES rose by 2" $$log \
	  && grep -q "^reset 0.2 ns before the edge, 5 cycles into the gap: TX_FRAMES rose by 2" $$log \
	  && grep -q "^reset 5.0 ns before the edge, 5 cycles into the gap: TX_FRAMES rose by 1" $$log \
	  || { echo "tx_done_reset_fails: release 2.1's MAC did not count the frame twice at 0.1 and 0.2 ns"; exit 1; }
	@echo "tx_done_reset_fails: release 2.1's MAC counted the frame twice, as expected"

# The credit run on a copy of rtl/ with the credit fault of
# tests/cases/lane_tx_credit_fault.patch, taken without fuzz. It passes only
# when that run fails and the far end reports a data frame without credit.
CREDIT_FAULT_PATCH := tests/cases/lane_tx_credit_fault.patch
CREDIT_FAULT_BUILD := $(BUILD)/credit_fault

.PHONY: bench_credit_fails

bench_credit_fails:
	@rm -rf $(CREDIT_FAULT_BUILD) && mkdir -p $(CREDIT_FAULT_BUILD)
	@cp -r rtl $(CREDIT_FAULT_BUILD)/rtl
	@patch -p1 -F0 --forward --no-backup-if-mismatch -s -d $(CREDIT_FAULT_BUILD) < $(CREDIT_FAULT_PATCH) \
	  || { echo "bench_credit_fails: $(CREDIT_FAULT_PATCH) does not apply"; exit 1; }
	@verilator --binary --timing -j $(VERILATOR_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --timescale 1ns/1ps -DFUNCTIONAL --top-module spey_gw_tb --Mdir $(CREDIT_FAULT_BUILD)/bench -o Vspey_gw_tb \
	  $(SRAM_MODELS) $(KIT_CELL)/sg13g2_udp.v $(KIT_CELL)/sg13g2_stdcell.v $(addprefix $(CREDIT_FAULT_BUILD)/,$(DESIGN_FILES)) \
	  $(BENCH_FILES) $(BENCH_CHECKS) > $(CREDIT_FAULT_BUILD)/build.log 2>&1 \
	  || { grep -m5 "%Error" $(CREDIT_FAULT_BUILD)/build.log; echo "bench_credit_fails: build failed"; exit 1; }
	@log=$(CREDIT_FAULT_BUILD)/credit.log; \
	timeout 120 $(CREDIT_FAULT_BUILD)/bench/Vspey_gw_tb +test=credit +period_ns=8.333 > $$log 2>&1; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	first=$$(grep -m1 -E "BENCH ERROR lane: data frame on VC [0-7] started at [0-9]+ without credit" $$log); \
	case "$$last" in "BENCH FAIL"*) ;; *) first="" ;; esac; \
	[ -n "$$first" ] || { echo "bench_credit_fails: the credit run on the faulty transmitter gave $${last:-no verdict} without a credit error"; exit 1; }; \
	echo "bench_credit_fails: $$first"

# ============================================================================
# Protocol models (outside CI)
# ============================================================================

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# ============================================================================
# Continuous integration and sign-off
# ============================================================================

early: $(FLOW_BUILD)/5_1_legal.odb
	$(SIGNOFF) --early $(FLOW_BUILD)/5_1_legal.odb

# The sign-off function checks and the flow to global placement run side by
# side
ci:
	$(MAKE) -j2 ci_function ci_layout

ci_function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants
	$(MAKE) bench gate_reset occ xprop xprop_fails reset_levels reset_levels_fails tx_done_reset tx_done_reset_fails \
	  bench_credit_fails adder_depth adder_depth_fails antenna_strict_fails

ci_layout:
	$(MAKE) $(FLOW_BUILD)/5_1_global.odb
	$(MAKE) check_floorplan_global check_floorplan_fails
	$(MAKE) early

# The whole sign-off from the sources: the layout to GDS, the sign-off command
# in every mode and corner and the project's own checks on the final views.
# Every check runs to its end, and the target fails if any of them failed.
OWN_CHECKS := scan_shift occ xprop reset_levels tx_done_reset clock_report_final check_floorplan_final bench gate_reset antenna_strict

signoff:
	$(MAKE) gds netlist
	$(MAKE) release_signoff

release_signoff:
	@status=0; \
	$(SIGNOFF) --record || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check SCAN_DB=$(FLOW_FINAL)/spey_gw.odb || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
