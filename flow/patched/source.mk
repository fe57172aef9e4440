# patched copy
# The frozen RTL, model, testbench and cases stay as they are, so that make still rebuilds
# the frozen layouts. The changes since the freeze are patches applied in order to a copy in
# the build, and the copy's cases are generated again from its patched model. Each patch
# must apply exactly, without fuzz, and a rejected hunk stops the stage.
# The copy does not depend on the grade, so both grades share it.
PATCHED := build/patched
PATCHED_SOURCE := $(PATCHED)/source
PATCHES := eco/lock_hysteresis.patch eco/rounding.patch
PATCHED_FILES := $(shell find rtl model tb tests doc -type f ! -name '*.pyc' ! -path '*/__pycache__/*' \
	! -path 'tests/cases/*.stim' ! -path 'tests/cases/*.exp' ! -path 'tests/cases/*.len' | sort)

define patched_copy
rm -rf $(PATCHED_SOURCE)
mkdir -p $(PATCHED_SOURCE)
cp --parents $(PATCHED_FILES) $(PATCHED_SOURCE)
$(foreach patch,$(PATCHES),
patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=$(abspath $(PATCHED))/patch.rej \
	-d $(PATCHED_SOURCE) -i $(abspath $(patch)) > $(PATCHED)/patch.log 2>&1 \
	|| { cat $(PATCHED)/patch.log; echo "$(patch) does not apply"; exit 1; })
python3 $(PATCHED_SOURCE)/tests/gen_cases.py > $(PATCHED)/cases.log 2>&1 || { tail -20 $(PATCHED)/cases.log; exit 1; }
tail -1 $(PATCHED)/cases.log
endef

.PHONY: patched-source
patched-source: $(PATCHED)/source.done

$(PATCHED)/stamps/source: FORCE
	$(call content_stamp,$@,$(PATCHES) $(PATCHED_FILES),$(value patched_copy))

$(PATCHED)/source.done: $(PATCHED)/stamps/source
	rm -f $(PATCHED)/patch.rej
	$(patched_copy)
	touch $@

# model tests of the copy
.PHONY: model-test-patched
model-test-patched: $(PATCHED)/source.done
	python3 -m pytest -q -p no:cacheprovider $(PATCHED_SOURCE)/tests/model

# four-state check of the copy
# Every bench run of the patched top, as in the frozen design's four-state check, on the
# copy's sources and cases.
PATCHED_FOUR_STATE_LOGS := $(PATCHED)/four_state
PATCHED_FOUR_STATE_RUNS := $(shell python3 -c "import json; \
	print(' '.join(run.split()[0].removeprefix('+test=') for run in json.load(open('designs/ptr_top_patched.json'))['bench']['plusargs']))")
PATCHED_FOUR_STATE_TARGETS := $(PATCHED_FOUR_STATE_RUNS:%=four-state-patched-%)

.PHONY: four-state-patched $(PATCHED_FOUR_STATE_TARGETS)
four-state-patched: $(PATCHED_FOUR_STATE_TARGETS)

$(PATCHED)/ptr_top_tb.f: $(PATCHED)/source.done
	sed 's#^\([^$$]\)#$(PATCHED_SOURCE)/\1#' $(PATCHED_SOURCE)/tb/ptr_top_tb.f > $@

$(PATCHED_FOUR_STATE_TARGETS): THREADS := 4
$(PATCHED_FOUR_STATE_TARGETS): four-state-patched-%: $(PATCHED)/ptr_top_tb.f
	mkdir -p $(PATCHED_FOUR_STATE_LOGS)
	FLOW_HOME=$(FLOW_HOME) $(call simulate,ptr_top_tb,-f $<,+test=$* +cases=$(PATCHED_SOURCE)/tests/cases +period_ns=0.941,$(PATCHED_FOUR_STATE_LOGS)/$*.log)
	grep -qx 'BENCH PASS' $(PATCHED_FOUR_STATE_LOGS)/$*.log && ! grep -q 'BENCH FAIL' $(PATCHED_FOUR_STATE_LOGS)/$*.log \
		|| { tail -20 $(PATCHED_FOUR_STATE_LOGS)/$*.log; echo "four-state run $* of the patched copy failed"; exit 1; }
	grep '^lock rule: [0-9]' $(PATCHED_FOUR_STATE_LOGS)/$*.log

# function checks of the copy at both levels
.PHONY: function-tile-patched function-top-patched
function-tile-patched: $(PATCHED)/source.done
	signoff run signoff/ptr_tile_patched.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/patched_function_tile

function-top-patched: $(PATCHED)/source.done
	signoff run signoff/ptr_top_patched_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/patched_function_top
