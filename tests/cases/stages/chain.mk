# A chain of three stages for the stage stamps' cases (run.sh). Each stage appends its name to $(WORK)/made.
WORK_HOME = $(WORK)
include $(ROOT)/flow/stages.mk
STAGE_TOOLS = echo tools-1
NUM_CORES = 1
.PHONY: chain chain-stages one two three
chain:
	key=$$(cd $(ROOT) && $(call STAGE_KEY_OF,$(WORK)/inputs --exclude $(WORK)/inputs/notes.txt)) || exit 1; \
	$(MAKE) --no-print-directory -f $(ROOT)/tests/cases/stages/chain.mk chain-stages STAGE_KEY=$$key
chain-stages:
	$(call RUN_STAGE,one,,-f $(ROOT)/tests/cases/stages/chain.mk one)
	$(call RUN_STAGE,two,one,-f $(ROOT)/tests/cases/stages/chain.mk two)
	$(call RUN_STAGE,three,two,-f $(ROOT)/tests/cases/stages/chain.mk three)
one:
	echo one >> $(WORK)/made
two:
	test -z "$(FAIL_TWO)"
	echo two >> $(WORK)/made
three:
	echo three >> $(WORK)/made
