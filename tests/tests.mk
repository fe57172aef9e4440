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

# trig weight saturation
# The weights c*b_r and c*b_i are rounded with saturation, which the arithmetic never reaches:
# b_r and b_i saturate at 511 in magnitude and a at -512, so a*b / 512 stays within 511. The
# trig registers are not reset, so the proof starts from any state and holds from the fourth
# edge on, once the pipeline has been refilled. A saturation that the table does reach, that of
# the stage 2 magnitude, must give a counterexample.
PROOF_LOGS := $(BUILD)/proofs
trig_proof = yosys -q -l $(PROOF_LOGS)/$(1).log -p 'script tests/proofs/trig_read.ys; \
	sat -tempinduct -seq 4 -maxsteps 8 -verify $(foreach wire,$(2),-prove $(wire) 1)'

.PHONY: proof-trig-weights proof-trig-negative
proof-trig-weights:
	mkdir -p $(PROOF_LOGS)
	$(call trig_proof,weights,u_round_cos_br.fits u_round_cos_bi.fits)
	grep -q 'Induction step proven: SUCCESS' $(PROOF_LOGS)/weights.log

proof-trig-negative:
	mkdir -p $(PROOF_LOGS)
	if $(call trig_proof,negative,g_interpolate[0].u_round.fits) >/dev/null 2>&1; then \
		echo "the stage 2 saturation was proven unreachable"; exit 1; fi
	grep -q 'model found for base case: FAIL' $(PROOF_LOGS)/negative.log
