# four-state check
# Every bench run of the top in the simulator, from a start with every register and memory word
# unknown. The bench fails a run in which out_valid, out_type or cr_lock is unknown from the fourth
# edge on, so a run passes only when its log holds BENCH PASS.
FOUR_STATE_FILES ?= tb/ptr_top_tb.f
FOUR_STATE_LOGS ?= $(BUILD)/four_state
FOUR_STATE_RUNS := $(shell python3 -c "import json; \
	print(' '.join(run.removeprefix('+test=') for run in json.load(open('designs/ptr_top.json'))['bench']['plusargs']))")
FOUR_STATE_TARGETS := $(FOUR_STATE_RUNS:%=four-state-%)

.PHONY: four-state $(FOUR_STATE_TARGETS)
four-state: $(FOUR_STATE_TARGETS)

$(FOUR_STATE_TARGETS): THREADS := 4
$(FOUR_STATE_TARGETS): four-state-%:
	mkdir -p $(FOUR_STATE_LOGS)
	FLOW_HOME=$(FLOW_HOME) $(call simulate,ptr_top_tb,-f $(FOUR_STATE_FILES),+test=$* +period_ns=0.941,$(FOUR_STATE_LOGS)/$*.log)
	grep -qx 'BENCH PASS' $(FOUR_STATE_LOGS)/$*.log && ! grep -q 'BENCH FAIL' $(FOUR_STATE_LOGS)/$*.log \
		|| { tail -20 $(FOUR_STATE_LOGS)/$*.log; echo "four-state run $* failed"; exit 1; }
