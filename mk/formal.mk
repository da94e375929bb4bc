# Model checks of the commit protocol and the bin assembler (rumur), outside CI

FORMAL_BUILD := build/formal
FORMAL_MODELS := commit bins
FORMAL_TIMEOUT := 300

# Planted faults as model:FAULT:class. Each copy must fail on a property of
# the class given, and make model fails if it passes or fails otherwise.
FORMAL_FAULTS := commit:ACK_AT_LANDING:ownership \
                 commit:SWITCH_AT_SUPERFRAME:data \
                 commit:READY_WITHOUT_DONE:ownership \
                 commit:RESET_CLEARS_GENERATION:order \
                 commit:FINISHED_LANDS_AGAIN:order \
                 commit:ANSWER_WITHOUT_SERIAL:order \
                 bins:FORWARD_PREVIOUS_ONLY:data \
                 bins:READOUT_FROM_RAM:data \
                 bins:TOUCHED_NOT_CLEARED:data \
                 bins:SUM_ONE_CLOCK_LONGER:order

.PHONY: model

model:
	@command -v rumur > /dev/null || { echo "model: rumur is missing, install the Debian package rumur" >&2; exit 1; }
	@rm -rf $(FORMAL_BUILD) && mkdir -p $(FORMAL_BUILD)
	@export FORMAL_TIMEOUT=$(FORMAL_TIMEOUT); failed=0; \
	for name in $(FORMAL_MODELS); do \
	  formal/check_model.sh formal/$$name.m $(FORMAL_BUILD)/$$name || failed=1; \
	done; \
	for fault in $(FORMAL_FAULTS); do \
	  IFS=: read -r name constant class <<< "$$fault"; \
	  variant=$(FORMAL_BUILD)/$$name-$$constant; \
	  mkdir -p $$variant; \
	  sed "s/^  FAULT : NO_FAULT;/  FAULT : $$constant;/" formal/$$name.m > $$variant/$$name-$$constant.m; \
	  if ! grep -q "^  FAULT : $$constant;" $$variant/$$name-$$constant.m; then \
	    echo "FAIL $$name-$$constant: could not plant the fault"; failed=1; continue; \
	  fi; \
	  formal/check_model.sh $$variant/$$name-$$constant.m $$variant $$class || failed=1; \
	done; \
	if (( failed )); then echo "model: FAIL" >&2; exit 1; fi; \
	echo "model: PASS"
