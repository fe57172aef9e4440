# functional ECO
# The Makefile no longer includes this file: the patched design is built by the flow of
# flow/patched. It runs at commit ddd1be5.
# The frozen RTL, model, bench and cases stay as they are, so that make still rebuilds the
# frozen database. The ECO's changes to them are a patch applied to a copy in the build, and
# the copy's bench cases are generated again from its patched model. The patch must apply
# exactly, without fuzz, and any rejected hunk stops the stage.
# The copy does not depend on the grade, so both grades share the released grade's.
MECO := build/meco
MECO_SOURCE := $(MECO)/source
MECO_PATCH := eco/lock_hysteresis.patch
MECO_FILES := $(shell find rtl model tb tests doc -type f ! -name '*.pyc' ! -path '*/__pycache__/*' \
	! -path 'tests/cases/*.stim' ! -path 'tests/cases/*.exp' ! -path 'tests/cases/*.len' | sort)

define meco_copy
rm -rf $(MECO_SOURCE)
mkdir -p $(MECO_SOURCE)
cp --parents $(MECO_FILES) $(MECO_SOURCE)
patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=$(abspath $(MECO))/patch.rej \
	-d $(MECO_SOURCE) -i $(abspath $(MECO_PATCH)) > $(MECO)/patch.log 2>&1 \
	|| { cat $(MECO)/patch.log; echo "$(MECO_PATCH) does not apply"; exit 1; }
python3 $(MECO_SOURCE)/tests/gen_cases.py > $(MECO)/cases.log 2>&1 || { tail -20 $(MECO)/cases.log; exit 1; }
tail -1 $(MECO)/cases.log
endef

.PHONY: meco-source
meco-source: $(MECO)/source.done

$(MECO)/stamps/source: FORCE
	$(call content_stamp,$@,$(MECO_PATCH) $(MECO_FILES),$(value meco_copy))

$(MECO)/source.done: $(MECO)/stamps/source
	rm -f $(MECO)/patch.rej
	$(meco_copy)
	touch $@

# model tests of the copy
.PHONY: model-test-meco
model-test-meco: $(MECO)/source.done
	python3 -m pytest -q -p no:cacheprovider $(MECO_SOURCE)/tests/model

# four-state check of the copy
# Every bench run of the ECO's top, as in the frozen design's four-state check, on the copy's
# sources and cases.
MECO_FOUR_STATE_LOGS := $(MECO)/four_state
MECO_FOUR_STATE_RUNS := $(shell python3 -c "import json; \
	print(' '.join(run.split()[0].removeprefix('+test=') for run in json.load(open('designs/ptr_top_meco.json'))['bench']['plusargs']))")
MECO_FOUR_STATE_TARGETS := $(MECO_FOUR_STATE_RUNS:%=four-state-meco-%)

.PHONY: four-state-meco $(MECO_FOUR_STATE_TARGETS)
four-state-meco: $(MECO_FOUR_STATE_TARGETS)

$(MECO)/ptr_top_tb.f: $(MECO)/source.done
	sed 's#^\([^$$]\)#$(MECO_SOURCE)/\1#' $(MECO_SOURCE)/tb/ptr_top_tb.f > $@

$(MECO_FOUR_STATE_TARGETS): THREADS := 4
$(MECO_FOUR_STATE_TARGETS): four-state-meco-%: $(MECO)/ptr_top_tb.f
	mkdir -p $(MECO_FOUR_STATE_LOGS)
	FLOW_HOME=$(FLOW_HOME) $(call simulate,ptr_top_tb,-f $<,+test=$* +cases=$(MECO_SOURCE)/tests/cases +period_ns=0.941,$(MECO_FOUR_STATE_LOGS)/$*.log)
	grep -qx 'BENCH PASS' $(MECO_FOUR_STATE_LOGS)/$*.log && ! grep -q 'BENCH FAIL' $(MECO_FOUR_STATE_LOGS)/$*.log \
		|| { tail -20 $(MECO_FOUR_STATE_LOGS)/$*.log; echo "four-state run $* of the ECO failed"; exit 1; }
	grep '^lock rule: [0-9]' $(MECO_FOUR_STATE_LOGS)/$*.log

# function checks of the copy at both levels
.PHONY: function-tile-meco function-top-meco
function-tile-meco: $(MECO)/source.done
	signoff run signoff/ptr_tile_meco.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/meco_function_tile

function-top-meco: $(MECO)/source.done
	signoff run signoff/ptr_top_meco.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/meco_function_top
