# ============================================================================
# Makefile.eco1  IRQ_STATUS clear ECO on the release 1.0 database
# ============================================================================

ECO1_DIR       := $(BUILD)/eco1
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_BENCH_SRC := $(ECO1_DIR)/release_rtl
ECO1_FLOW      := $(ECO1_DIR)/flow
ECO1_FINAL     := $(ECO1_FLOW)/final
ECO1_REPORTS   := $(ECO1_FLOW)/reports
ECO1_HANDOFF   := $(ECO1_DIR)/handoff

# Release 1.0's final database and scan chain report, which the flow of this
# checkout rebuilds when they are missing
ECO1_START       ?= $(FLOW_FINAL)/spey_gw.odb
ECO1_SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.rpt

ECO1_RTL_PATCH   := eco/eco1_rtl.patch
ECO1_BENCH_PATCH := eco/eco1_bench.patch
ECO1_CHECKS      := tb/spey_config_hold_check.sv tb/spey_irq_clear_check.sv
ECO1_COPY        := Makefile design.json rtl tb tests flow scripts constraints eco
ECO1_OPENROAD    := openroad -no_init -threads 12 -exit
ECO1_SIGNOFF     := signoff run signoff/spey_gw_eco1.toml

.PHONY: eco1 eco1_source eco1_bench eco1_bench_fails eco1_synth eco1_signoff eco1_checks eco1_handoff \
        eco1_handoff_check eco1_config eco1_config_check ci_eco1

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Each copy takes the patches without fuzz, so a patch that no longer fits
# the released files fails here
$(ECO1_SRC)/.patched: $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH) $(DESIGN_FILES) $(BENCH_FILES) $(BENCH_CHECKS) design.json
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPY) $(ECO1_SRC)/
	patch -p1 -F0 --forward --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_RTL_PATCH)
	patch -p1 -F0 --forward --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_BENCH_PATCH)
	touch $@

# The bench patch alone, on the release RTL
$(ECO1_BENCH_SRC)/.patched: $(ECO1_BENCH_PATCH) $(DESIGN_FILES) $(BENCH_FILES) $(BENCH_CHECKS) design.json
	rm -rf $(ECO1_BENCH_SRC) && mkdir -p $(ECO1_BENCH_SRC)
	cp -r $(ECO1_COPY) $(ECO1_BENCH_SRC)/
	patch -p1 -F0 --forward --no-backup-if-mismatch -d $(ECO1_BENCH_SRC) < $(ECO1_BENCH_PATCH)
	touch $@

eco1_source: $(ECO1_SRC)/.patched

# The sign-off command reads the design's files from the project root
$(ECO1_DIR)/design.json: $(ECO1_SRC)/.patched
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO1_SRC)/design.json $(ECO1_SRC) $@

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# Every run of the patched bench on the patched RTL, with both bound checkers
eco1_bench: $(ECO1_SRC)/.patched
	$(MAKE) -C $(ECO1_SRC) bench BUILD=$(abspath $(ECO1_DIR))/bench BENCH_CHECKS="$(ECO1_CHECKS)"

# The registers run of the patched bench must fail on the release RTL, with
# the lost event seen by the port checks and by the bound checker
eco1_bench_fails: $(ECO1_BENCH_SRC)/.patched
	@if $(MAKE) -C $(ECO1_BENCH_SRC) bench BUILD=$(abspath $(ECO1_DIR))/bench_release BENCH_RUNS=+test=registers \
	    BENCH_CHECKS="$(ECO1_CHECKS)"; then \
	  echo "eco1_bench_fails: the patched bench passed the release RTL"; exit 1; \
	fi
	@grep -E 'irq_clear|BENCH (FAIL|ERROR)' $(ECO1_DIR)/bench_release/bench/+test=registers.log | head -20
	@grep -q 'written with 0 lost its event' $(ECO1_DIR)/bench_release/bench/+test=registers.log \
	  || { echo "eco1_bench_fails: the run failed, but not on a lost event"; exit 1; }
	@echo "eco1_bench_fails: the release RTL fails the IRQ_STATUS case"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(ECO1_DIR)/synth/spey_gw.v: $(ECO1_SRC)/.patched flow/synth.tcl flow/abc_delay.script flow/config.tcl
	@mkdir -p $(@D)
	RTL_DIR=$(abspath $(ECO1_SRC))/rtl BUILD_DIR=$(abspath $(@D)) $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	cp $(@D)/1_synth.v $@

eco1_synth: $(ECO1_DIR)/synth/spey_gw.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Patch: new gates placed with every release cell locked, the changed nets
# routed, clock wires kept
$(ECO1_FLOW)/1_patch.odb: $(ECO1_START) eco/eco1.tcl flow/config.tcl flow/wire_procs.tcl $(CONSTRAINTS)
	@mkdir -p $(ECO1_REPORTS)
	ECO1_STEP=patch ECO1_INPUT=$< ECO1_OUTPUT=$@.unchecked ECO1_REPORT=$(ECO1_REPORTS) \
	  $(ECO1_OPENROAD) eco/eco1.tcl > $(ECO1_FLOW)/patch.log 2>&1 || { tail -30 $(ECO1_FLOW)/patch.log; exit 1; }
	mv $@.unchecked $@

$(ECO1_FLOW)/%_slow.spef: $(ECO1_FLOW)/%.odb flow/extract.tcl
	EXTRACT_DB=$< EXTRACT_PREFIX=$(ECO1_FLOW)/$* $(ECO1_OPENROAD) flow/extract.tcl \
	  > $(ECO1_FLOW)/extract_$*.log 2>&1 || { tail -30 $(ECO1_FLOW)/extract_$*.log; exit 1; }

# Repair of the endpoints that miss on the extracted patch, every mode and corner
$(ECO1_FLOW)/2_repair.odb: $(ECO1_FLOW)/1_patch.odb $(ECO1_FLOW)/1_patch_slow.spef
	ECO1_STEP=repair ECO1_INPUT=$< ECO1_OUTPUT=$@.unchecked ECO1_REPORT=$(ECO1_REPORTS) ECO1_PARASITICS=$(ECO1_FLOW)/1_patch \
	  $(ECO1_OPENROAD) eco/eco1.tcl > $(ECO1_FLOW)/repair.log 2>&1 || { tail -30 $(ECO1_FLOW)/repair.log; exit 1; }
	mv $@.unchecked $@

# Slack in a fresh session on the final extraction, and the clock network
# against its record from the release database
$(ECO1_FINAL)/spey_gw.odb: $(ECO1_FLOW)/2_repair.odb $(ECO1_FLOW)/2_repair_slow.spef
	ECO1_STEP=check ECO1_INPUT=$< ECO1_OUTPUT=$@ ECO1_REPORT=$(ECO1_REPORTS) ECO1_PARASITICS=$(ECO1_FLOW)/2_repair \
	  $(ECO1_OPENROAD) eco/eco1.tcl > $(ECO1_FLOW)/check.log 2>&1 || { tail -30 $(ECO1_FLOW)/check.log; exit 1; }

$(ECO1_FINAL)/spey_gw.gds: $(ECO1_FINAL)/spey_gw.odb flow/gds.py
	BUILD_DIR=$(abspath $(ECO1_FLOW)) $(KLAYOUT) -zz -r flow/gds.py > $(ECO1_FLOW)/gds.log 2>&1 \
	  || { tail -30 $(ECO1_FLOW)/gds.log; exit 1; }

eco1: $(ECO1_FINAL)/spey_gw.gds $(ECO1_DIR)/synth/spey_gw.v $(ECO1_DIR)/design.json

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The configuration restates the block's own with the ECO's files, frozen
# table and goals, and is committed
eco1_config:
	python3 eco/eco1_config.py signoff/spey_gw.toml eco/eco1_signoff.toml > signoff/spey_gw_eco1.toml

eco1_config_check:
	@python3 eco/eco1_config.py signoff/spey_gw.toml eco/eco1_signoff.toml | diff -u signoff/spey_gw_eco1.toml - \
	  || { echo "eco1_config_check: signoff/spey_gw_eco1.toml differs from its sources (make eco1_config)"; exit 1; }
	@echo "eco1_config_check: the ECO configuration follows its sources"

# The project's own checks on the ECO's views
eco1_checks: eco1
	@status=0; \
	$(MAKE) scan_shift SCAN_DB=$(ECO1_FINAL)/spey_gw.odb SCAN_REPORT=$(ECO1_SCAN_REPORT) CHECKS_BUILD=$(ECO1_DIR)/checks \
	  || { echo "scan_shift: FAIL"; status=1; }; \
	$(MAKE) -C $(ECO1_SRC) occ xprop BUILD=$(abspath $(ECO1_DIR))/checks_rtl || { echo "occ, xprop: FAIL"; status=1; }; \
	CLOCK_DB=$(ECO1_FINAL)/spey_gw.odb CLOCK_EXTRACT=$(ECO1_REPORTS)/clock_final.spef CLOCK_REPORT=$(ECO1_REPORTS)/clock_final.rpt \
	  $(OPENROAD) scripts/clock_report.tcl > $(ECO1_FLOW)/clock_report_final.log 2>&1 \
	  || { tail -30 $(ECO1_FLOW)/clock_report_final.log; echo "clock_report_final: FAIL"; status=1; }; \
	CHECK_DB=$(ECO1_FINAL)/spey_gw.odb $(OPENROAD) scripts/check_floorplan.tcl > $(ECO1_REPORTS)/check_floorplan_final.rpt 2>&1 \
	  || { tail -30 $(ECO1_REPORTS)/check_floorplan_final.rpt; echo "check_floorplan_final: FAIL"; status=1; }; \
	$(MAKE) eco1_bench || { echo "eco1_bench: FAIL"; status=1; }; \
	exit $$status

eco1_signoff: eco1
	@status=0; \
	$(ECO1_SIGNOFF) --record || status=1; \
	$(MAKE) eco1_checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------

ECO1_HANDOFF_VARS = HANDOFF_DB=$(ECO1_FINAL)/spey_gw.odb HANDOFF_GDS=$(ECO1_FINAL)/spey_gw.gds HANDOFF_DIR=$(ECO1_HANDOFF)

eco1_handoff: eco1
	$(MAKE) handoff $(ECO1_HANDOFF_VARS)

eco1_handoff_check:
	$(MAKE) handoff_check $(ECO1_HANDOFF_VARS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci_eco1:
	$(MAKE) eco1_config_check
	$(MAKE) eco1_bench
	$(MAKE) eco1_bench_fails
