# Model measurements against the bars of the specification

MEASUREMENTS := spurs phase_continuity crossing_transient placement correction grid_phase headroom settling
MEASURE_BUILD := build/measure

.PHONY: measure measure-quick measure-faults

# Every measurement runs even after a miss, and the target fails if any missed
measure measure-quick:
	mkdir -p $(MEASURE_BUILD)
	failed=0; \
	for name in $(MEASUREMENTS); do \
	  python3 -m model.measure.$$name $(if $(filter measure-quick,$@),--quick) \
	    | tee $(MEASURE_BUILD)/$$name$(if $(filter measure-quick,$@),-quick).txt || failed=1; \
	done; \
	exit $$failed

measure-faults:
	mkdir -p $(MEASURE_BUILD)
	python3 -m model.measure.fault_check | tee $(MEASURE_BUILD)/faults.txt
