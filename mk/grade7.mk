# Grade-7 place and route at P=3, and resource counts per unit

GRADE7_BUILD ?= build/grade7
GRADE7_SEED ?= 1

.PHONY: pnr-grade7 resource-table

pnr-grade7: $(GRADE7_BUILD)/pnr-p3/summary.txt

# Synthesis at P=3
$(GRADE7_BUILD)/synth-p3/inputs: FORCE | units
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" flow/synth.tcl $(RTL) $(ROMS)

$(GRADE7_BUILD)/synth-p3/comb_top.json: $(GRADE7_BUILD)/synth-p3/inputs
	printf '%s\n' --top comb_top -GP=3 $(RTL) > $(@D)/sources.f
	STAGE=$(@D) TOP=comb_top yosys -q -l $(@D)/yosys.log -c flow/synth.tcl
	flow/check_copies.py $(@D)/comb_top.json

# Place and route
# The second PLL's 83.333 MHz is derived by nextpnr from ref_clk, so the
# committed constraints serve both P. The log line is checked, because a
# missing derivation would leave syn_clk unconstrained.
# The placer's strict legalisation can run without end on a nearly full
# device, so nextpnr is stopped after GRADE7_TIMEOUT and the check fails.
GRADE7_DEVICE := --85k --package CABGA554 --speed 7
GRADE7_TIMEOUT ?= 3h
GRADE7_CLOCKS = --clock syn_clk $(ROUTED_CLOCKS)

$(GRADE7_BUILD)/pnr-p3/inputs: $(GRADE7_BUILD)/synth-p3/comb_top.json FORCE
	@flow/stamp.sh $@ "$(TOOL_VERSIONS) $(GRADE7_DEVICE) seed $(GRADE7_SEED)" $< $(LPF) $(FLOORPLAN)

$(GRADE7_BUILD)/pnr-p3/summary.txt: $(GRADE7_BUILD)/pnr-p3/inputs
	flow/resource_table.py --fit comb_top:3:1:$(GRADE7_BUILD)/synth-p3/stat.txt
	timeout $(GRADE7_TIMEOUT) nextpnr-ecp5 $(GRADE7_DEVICE) --lpf $(LPF) --json $(GRADE7_BUILD)/synth-p3/comb_top.json \
	  --pre-place $(FLOORPLAN) --placer static --seed $(GRADE7_SEED) --report $(@D)/report.json \
	  --write $(@D)/routed.json --textcfg $(@D)/comb_top.config \
	  --log $(@D)/nextpnr.log > /dev/null 2>&1 \
	  || { tail -n 20 $(@D)/nextpnr.log; }
	grep -E "Derived frequency constraint of 83\.3 MHz for net .*syn_clk" $(@D)/nextpnr.log
	flow/check_report.py --stage route $(GRADE7_CLOCKS) --log $(@D)/nextpnr.log \
	  --report $(@D)/report.json --summary $@

# Resources per unit
# Every unit is synthesized alone, as in the out-of-context runs. The entry
# unit:a:b gives the instance count in comb_top at P=2 and at P=3. slang
# ignores -GP on a unit without that parameter.
RESOURCE_TABLE_UNITS := tone_path:1:1 bin_assembler:2:3 ifft256:2:3 polyphase_filter:1:1 \
                  dac_output:1:1 control_plane:1:1 \
                  $(if $(wildcard rtl/link/link_receive.sv),link_receive:1:1) \
                  $(if $(wildcard rtl/link/link_transmit.sv),link_transmit:1:1) \
                  $(if $(wildcard rtl/track/tracking.sv),tracking:1:1) \
                  $(if $(wildcard rtl/snap/snapshot.sv),snapshot:1:1) \
                  comb_top:1:1
RESOURCE_TABLE_ROWS := $(foreach entry,$(RESOURCE_TABLE_UNITS),$(foreach p,2 3,\
  $(word 1,$(subst :, ,$(entry))):$(p):$(word $(p),$(subst :, ,$(entry))):$(GRADE7_BUILD)/resources/$(word 1,$(subst :, ,$(entry)))-p$(p)/stat.txt))

resource-table: $(GRADE7_BUILD)/resources/table.md

$(GRADE7_BUILD)/resources/%/inputs: FORCE | units
	@flow/stamp.sh $@ "$(TOOL_VERSIONS)" flow/synth.tcl $(RTL) $(ROMS)

$(GRADE7_BUILD)/resources/%/stat.txt: $(GRADE7_BUILD)/resources/%/inputs
	printf '%s\n' --top $(word 1,$(subst -p, ,$*)) -GP=$(word 2,$(subst -p, ,$*)) $(RTL) > $(@D)/sources.f
	STAGE=$(@D) TOP=$(word 1,$(subst -p, ,$*)) yosys -q -l $(@D)/yosys.log -c flow/synth.tcl

# The P=3 top is the netlist of pnr-grade7
$(GRADE7_BUILD)/resources/comb_top-p3/stat.txt: $(GRADE7_BUILD)/synth-p3/comb_top.json
	mkdir -p $(@D)
	cp $(GRADE7_BUILD)/synth-p3/stat.txt $@

$(GRADE7_BUILD)/resources/table.md: $(foreach row,$(RESOURCE_TABLE_ROWS),$(lastword $(subst :, ,$(row)))) flow/resource_table.py
	flow/resource_table.py $(RESOURCE_TABLE_ROWS) > $@
	cat $@
