# Build and check flow of the comb synthesizer

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

BUILD := build/top
# Committed placement seed (runs/pnr-grade8-run15-24.md)
SEED := 1
RELEASE_SEEDS := 1 2 3 4
DEVICE := --85k --package CABGA554 --speed 8
LPF := constraints/comb_top.lpf

# Sources
UNIT_FILES := rtl/tone/tone_path.sv rtl/bins/bin_assembler.sv rtl/fft/ifft256.sv \
              rtl/pfb/polyphase_filter.sv rtl/out/dac_output.sv rtl/ctrl/control_plane.sv
PACKAGES := rtl/comb_pkg.sv $(sort $(filter-out rtl/comb_pkg.sv,$(wildcard rtl/*_pkg.sv rtl/*/*_pkg.sv)))
RTL := $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard rtl/*/*.sv rtl/*/*/*.sv)))
ROMS := $(sort $(wildcard rtl/*/*.hex))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.sv))

# STUB_DIR=dir stands in dir/<unit>.sv for every unit file that does not
# exist yet. Without it a missing unit stops the build.
MISSING_UNITS := $(filter-out $(wildcard $(UNIT_FILES)),$(UNIT_FILES))
ifneq ($(STUB_DIR),)
RTL += $(foreach file,$(MISSING_UNITS),$(STUB_DIR)/$(notdir $(file)))
STUB_WAIVERS := $(wildcard $(STUB_DIR)/*.vlt)
MISSING_UNITS :=
endif

TOOL_VERSIONS := $(shell yosys -V 2>/dev/null; nextpnr-ecp5 --version 2>&1 | head -1; verilator --version 2>/dev/null)

.PHONY: all lint synth synth-p3 pack pnr ooc release ci units pinplan tb-ecp5 tb-clocks flow-test \
        model-test tb-units tb-top-ci FORCE
all: ci
FORCE:

units:
	@if [[ -n "$(MISSING_UNITS)" ]]; then \
	  echo "missing unit sources: $(MISSING_UNITS)" >&2; exit 1; fi

# Lint
VERILATOR_LINT := verilator --lint-only -Wall --timing --timescale 1ns/1ps flow/lint.vlt $(STUB_WAIVERS)

lint: $(BUILD)/lint/p2.ok $(BUILD)/lint/p3.ok

$(BUILD)/lint/%.inputs: FORCE | units
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(VERILATOR_LINT)" flow/lint.vlt $(RTL) $(SIM_MODELS) $(STUB_WAIVERS)

$(BUILD)/lint/p%.ok: $(BUILD)/lint/p%.inputs
	$(VERILATOR_LINT) -GP=$* --top-module comb_top $(SIM_MODELS) $(RTL) 2>&1 | tee $(BUILD)/lint/p$*.log
	cp $(BUILD)/lint/p$*.log $@

# Synthesis
synth: $(BUILD)/synth-p2/stat.txt
synth-p3: $(BUILD)/synth-p3/stat.txt

$(BUILD)/synth-p%/inputs: FORCE | units
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" flow/synth.tcl $(RTL) $(ROMS)

$(BUILD)/synth-p%/comb_top.json $(BUILD)/synth-p%/stat.txt: $(BUILD)/synth-p%/inputs
	printf '%s\n' --top comb_top -GP=$* $(RTL) > $(BUILD)/synth-p$*/sources.f
	STAGE=$(BUILD)/synth-p$* TOP=comb_top yosys -q -l $(BUILD)/synth-p$*/yosys.log -c flow/synth.tcl
	grep -qE "^ +[0-9]+ +TRELLIS_FF$$" $(BUILD)/synth-p$*/stat.txt
	flow/check_copies.py $(BUILD)/synth-p$*/comb_top.json

# Pack and place and route at P=2
pack: $(BUILD)/pack/summary.txt

$(BUILD)/pack/inputs: $(BUILD)/synth-p2/comb_top.json FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(DEVICE)" $< $(LPF)

$(BUILD)/pack/summary.txt: $(BUILD)/pack/inputs
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(BUILD)/synth-p2/comb_top.json --pack-only \
	  --report $(BUILD)/pack/report.json --log $(BUILD)/pack/nextpnr.log > /dev/null
	flow/check_report.py --stage pack --log $(BUILD)/pack/nextpnr.log \
	  --report $(BUILD)/pack/report.json --summary $@

pnr: $(BUILD)/pnr-seed$(SEED)/summary.txt

# The DAC edge clock drives only ODDRX2F cells, so nextpnr reports no path
# on it and it is not listed.
FLOORPLAN := flow/floorplan.py

ROUTED_CLOCKS := --clock eth_clk --clock ctrl_clk --clock dac_slow_clk --clock osc_clk \
                 --clock rgmii_rx_clk --clock link_rx_clk

$(BUILD)/pnr-seed%/inputs: $(BUILD)/synth-p2/comb_top.json FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(DEVICE) seed $*" $< $(LPF) $(FLOORPLAN)

$(BUILD)/pnr-seed%/summary.txt: $(BUILD)/pnr-seed%/inputs
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(BUILD)/synth-p2/comb_top.json --pre-place $(FLOORPLAN) \
	  --placer static --seed $* --report $(BUILD)/pnr-seed$*/report.json \
	  --write $(BUILD)/pnr-seed$*/routed.json \
	  --textcfg $(BUILD)/pnr-seed$*/comb_top.config --log $(BUILD)/pnr-seed$*/nextpnr.log > /dev/null \
	  || { tail -n 20 $(BUILD)/pnr-seed$*/nextpnr.log; }
	flow/placement_png.py $(BUILD)/pnr-seed$*/routed.json $(BUILD)/pnr-seed$*/placement.png
	flow/check_report.py --stage route $(ROUTED_CLOCKS) --log $(BUILD)/pnr-seed$*/nextpnr.log \
	  --report $(BUILD)/pnr-seed$*/report.json --summary $@

$(BUILD)/bitstream/comb_top.bit: $(BUILD)/pnr-seed$(SEED)/summary.txt
	mkdir -p $(@D)
	ecppack --compress $(BUILD)/pnr-seed$(SEED)/comb_top.config $@

# Out-of-context runs of the synthesis units at one third above 125 MHz
OOC_UNITS := tone_path bin_assembler ifft256 polyphase_filter
OOC_FREQUENCY := 166
OOC_SEED := 1

ooc: $(foreach unit,$(OOC_UNITS),$(BUILD)/ooc/$(unit)/summary.txt)

$(BUILD)/ooc/%/inputs: FORCE | units
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(DEVICE) $(OOC_FREQUENCY) seed $(OOC_SEED)" flow/synth.tcl $(RTL) $(ROMS)

$(BUILD)/ooc/%/summary.txt: $(BUILD)/ooc/%/inputs
	printf '%s\n' --top $* $(if $(filter tone_path polyphase_filter,$*),-GP=2) $(RTL) \
	  > $(BUILD)/ooc/$*/sources.f
	STAGE=$(BUILD)/ooc/$* TOP=$* yosys -q -l $(BUILD)/ooc/$*/yosys.log -c flow/synth.tcl
	nextpnr-ecp5 $(DEVICE) --out-of-context --freq $(OOC_FREQUENCY) --json $(BUILD)/ooc/$*/$*.json \
	  --placer static --seed $(OOC_SEED) --report $(BUILD)/ooc/$*/report.json \
	  --log $(BUILD)/ooc/$*/nextpnr.log > /dev/null
	flow/check_report.py --stage route --log $(BUILD)/ooc/$*/nextpnr.log \
	  --report $(BUILD)/ooc/$*/report.json --summary $@

# Full-size runs. The committed seed must meet timing and at least one of
# the others too, and all four are reported.
release: lint synth synth-p3 pack ooc tb-unit-output-p3 $(BUILD)/bitstream/comb_top.bit
	passed=0; \
	for seed in $(filter-out $(SEED),$(RELEASE_SEEDS)); do \
	  if $(MAKE) --no-print-directory $(BUILD)/pnr-seed$$seed/summary.txt; then \
	    passed=$$((passed + 1)); fi; \
	done; \
	for seed in $(RELEASE_SEEDS); do \
	  echo "seed $$seed"; grep "Max frequency" $(BUILD)/pnr-seed$$seed/nextpnr.log; \
	done; \
	if (( passed == 0 )); then echo "release: no seed besides $(SEED) meets timing" >&2; exit 1; fi

# Checks of the top level's own files
pinplan:
	flow/pinplan.py

ECP5_MODEL_TB := tb/ecp5/ecp5_models_tb.sv

tb-ecp5: $(ECP5_MODEL_TB) $(SIM_MODELS)
	rm -rf $(BUILD)/tb-ecp5 && mkdir -p $(BUILD)/tb-ecp5
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module ecp5_models_tb \
	  -Mdir $(BUILD)/tb-ecp5/verilator $(SIM_MODELS) $(ECP5_MODEL_TB) > $(BUILD)/tb-ecp5/build.log
	$(BUILD)/tb-ecp5/verilator/Vecp5_models_tb | tee $(BUILD)/tb-ecp5/verilator.log
	grep -q "^PASS" $(BUILD)/tb-ecp5/verilator.log
	iverilog -g2012 -s ecp5_models_tb -o $(BUILD)/tb-ecp5/icarus.vvp $(SIM_MODELS) $(ECP5_MODEL_TB)
	vvp -n $(BUILD)/tb-ecp5/icarus.vvp | tee $(BUILD)/tb-ecp5/icarus.log
	grep -q "^PASS" $(BUILD)/tb-ecp5/icarus.log

CLOCKS_TB := tb/clocks/comb_clocks_tb.sv

tb-clocks: $(CLOCKS_TB) | units
	rm -rf $(BUILD)/tb-clocks && mkdir -p $(BUILD)/tb-clocks
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module comb_clocks_tb \
	  -Mdir $(BUILD)/tb-clocks/verilator $(SIM_MODELS) $(RTL) $(CLOCKS_TB) > $(BUILD)/tb-clocks/build.log
	$(BUILD)/tb-clocks/verilator/Vcomb_clocks_tb | tee $(BUILD)/tb-clocks/run.log
	grep -q "^PASS" $(BUILD)/tb-clocks/run.log

# Test hooks. The model and every testbench add their targets in their own
# Makefile.inc; a hook that nobody has filled stops CI.
UNIT_TESTBENCHES :=
-include model/Makefile.inc $(sort $(wildcard tb/*/Makefile.inc tb/unit/*/Makefile.inc mk/*.mk))

model-test:
	python3 -m unittest discover -s model/tests -t .

# The report and netlist checks of the flow, on good and bad inputs
flow-test:
	python3 -m unittest discover -s flow/tests

tb-units: $(UNIT_TESTBENCHES)
	@if [[ -z "$(UNIT_TESTBENCHES)" ]]; then echo "no unit testbench is registered" >&2; exit 1; fi

CI_CASE := tests/cases/basic.scn

tb-top-ci:
	@test -f $(CI_CASE) || { echo "missing $(CI_CASE)" >&2; exit 1; }
	$(MAKE) --no-print-directory tb-top-scenario CASE=$(CI_CASE)

# Tracking over the link pins and the flux-ramp sync, every DAC and outbound word
CI_SYSTEM_CASE := tests/cases/tracking.scn

tb-top-tracking:
	@test -f $(CI_SYSTEM_CASE) || { echo "missing $(CI_SYSTEM_CASE)" >&2; exit 1; }
	$(MAKE) --no-print-directory tb-top-system CASE=$(CI_SYSTEM_CASE)

# The short system scenarios and each domain's reset alone, at P=2
tb-top-case-%:
	@test -f tests/cases/$*.scn || { echo "missing tests/cases/$*.scn" >&2; exit 1; }
	$(MAKE) --no-print-directory tb-top-system CASE=tests/cases/$*.scn

tb-top-reset-%:
	@test -n "$(filter $*@%,$(TB_TOP_RESET_RUNS))" || { echo "no reset run for $*" >&2; exit 1; }
	$(MAKE) --no-print-directory tb-top-system CASE=$(TB_TOP_RESET_CASE) TB_TOP_SYSTEM_TAG=_reset_$* \
	  TB_TOP_SYSTEM_OPTIONS="--reset $(filter $*@%,$(TB_TOP_RESET_RUNS))"

tb-top-snapshots:
	$(MAKE) --no-print-directory tb-top-system CASE=tests/cases/top_snapshots.scn \
	  TB_TOP_SYSTEM_OPTIONS="--snapshot tone@50000 --snapshot bin@56000 --snapshot dac@59000" \
	  TB_TOP_SYSTEM_PLUSARGS="+snap_entries=256 +snap_tone_count=100"

# A DAC snapshot while the pins carry offset binary
tb-top-snapshot-offset:
	$(MAKE) --no-print-directory tb-top-system CASE=tests/cases/snapshot_offset.scn \
	  TB_TOP_SYSTEM_OPTIONS="--snapshot dac@50000"

# A second COMMIT that meets the first one's wait or its copy, with the sync
# on. Each request goes out at its model clock, closer to the one before than
# the commit spacing of the vectors allows.
REPLACE_CASES := tests/cases/commit_replace_wait.scn tests/cases/commit_replace_copy.scn

tb-top-commit-replace:
	status=0; \
	for case in $(REPLACE_CASES); do \
	  $(MAKE) --no-print-directory tb-top-system CASE=$$case TB_TOP_SYSTEM_OPTIONS=--exact-requests \
	    TB_TOP_VECTORS="$(TB_TOP_VECTORS) --no-spacing-check" || status=1; \
	done; \
	exit $$status

# CI runs every check, records each result and fails if any failed. The
# groups run side by side and the checks of one group in order, because the
# checks of a group share a build folder or a stage. The top-level simulator
# is built once before the groups start, because several groups use it.
CI_GROUP_quick := pinplan tb-ecp5 lint model-test flow-test tb-clocks
CI_GROUP_units := tb-units
CI_GROUP_top := tb-top-regs tb-top-ci tb-top-link tb-top-tracking
CI_GROUP_systema := $(addprefix tb-top-case-,link_errors link_down far_retune window_phase) tb-top-snapshot-offset
CI_GROUP_systemb := $(addprefix tb-top-case-,refloss single_tone top_link_line two_frames) tb-top-snapshots
CI_GROUP_resetsa := $(addprefix tb-top-reset-,syn dac_slow ctrl eth) tb-top-restart-generation \
                    tb-top-first-clock tb-top-first-clock-ctrl tb-top-link-cut
CI_GROUP_resetsb := $(addprefix tb-top-reset-,rgmii_rx link_rx link_tx osc) tb-top-commit-replace \
                    tb-top-loss-settings tb-top-ctrl-block tb-top-syn-landing tb-top-osc-restart
CI_GROUP_implement := synth pack
CI_GROUP_faults := mutation
CI_GROUPS := quick units top systema systemb resetsa resetsb implement faults
CI_CHECKS := $(foreach group,$(CI_GROUPS),$(CI_GROUP_$(group)))
CI_JOBS ?= 9

ci-group-%:
	for check in $(CI_GROUP_$*); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/ci/$$check.log 2>&1; then result=PASS; \
	  else result=FAIL; fi; \
	  echo "CHECK $$check $$result" | tee $(BUILD)/ci/$$check.result; \
	done

ci:
	mkdir -p $(BUILD)/ci
	rm -f $(BUILD)/ci/*.result $(BUILD)/ci/*.log
	: > $(BUILD)/ci/results.txt
	$(MAKE) --no-print-directory tb-top-sim > $(BUILD)/ci/tb-top-sim.log 2>&1 || true
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-group-,$(CI_GROUPS)) || true
	for check in $(CI_CHECKS); do \
	  if [[ -f $(BUILD)/ci/$$check.result ]]; then cat $(BUILD)/ci/$$check.result; \
	  else echo "CHECK $$check FAIL"; fi >> $(BUILD)/ci/results.txt; \
	done
	for check in $(CI_CHECKS); do \
	  if grep -q " FAIL$$" $(BUILD)/ci/$$check.result 2> /dev/null || [[ ! -f $(BUILD)/ci/$$check.result ]]; then \
	    echo "==== $$check (last 40 lines of $(BUILD)/ci/$$check.log)"; tail -n 40 $(BUILD)/ci/$$check.log; fi; \
	done
	cat $(BUILD)/ci/results.txt
	! grep -q " FAIL$$" $(BUILD)/ci/results.txt
