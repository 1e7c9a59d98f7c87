# ----------------------------------------------------------------------------
# model.mk : reference model and Murphi model targets
# ----------------------------------------------------------------------------

MODEL_BUILD   ?= build/model
MODEL_PYTHON  ?= python3
MURPHI_SOURCE := model/murphi/voq_pipeline.m
RUMUR_FLAGS   := --deadlock-detection stuck --threads 4
MURPHI_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-figures

# ----------------------------------------------------------------------------
# Murphi variants
# ----------------------------------------------------------------------------

# The planned pipeline must pass. The two variants must each fail on their
# own assertion, which shows that the count at E-2 and the tail bypass are
# both needed.
$(MODEL_BUILD)/pipeline.m: $(MURPHI_SOURCE)
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pipeline_count_e4.m: $(MURPHI_SOURCE)
	mkdir -p $(MODEL_BUILD)
	sed 's/COUNT_EDGE: *2;/COUNT_EDGE: 4;/' $< > $@
	grep -q 'COUNT_EDGE: 4;' $@

$(MODEL_BUILD)/pipeline_no_bypass.m: $(MURPHI_SOURCE)
	mkdir -p $(MODEL_BUILD)
	sed 's/TAIL_BYPASS: *true;/TAIL_BYPASS: false;/' $< > $@
	grep -q 'TAIL_BYPASS: false;' $@

# Rumur is a Debian package and is not part of the machine's tools
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	command -v rumur >/dev/null || { apt-get update && apt-get install -y --no-install-recommends rumur; }
	rumur $(RUMUR_FLAGS) $< --output $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

model: $(MODEL_BUILD)/pipeline.verifier \
       $(MODEL_BUILD)/pipeline_count_e4.verifier \
       $(MODEL_BUILD)/pipeline_no_bypass.verifier
	$(MODEL_BUILD)/pipeline.verifier > $(MODEL_BUILD)/pipeline.log 2>&1
	grep -q 'No error found' $(MODEL_BUILD)/pipeline.log
	! $(MODEL_BUILD)/pipeline_count_e4.verifier > $(MODEL_BUILD)/pipeline_count_e4.log 2>&1
	grep -q 'read reaches a slot before its cell is written' $(MODEL_BUILD)/pipeline_count_e4.log
	! $(MODEL_BUILD)/pipeline_no_bypass.verifier > $(MODEL_BUILD)/pipeline_no_bypass.log 2>&1
	grep -q 'cell written to a slot that is not its tail' $(MODEL_BUILD)/pipeline_no_bypass.log
	grep -h -A2 'State Space Explored' $(MODEL_BUILD)/pipeline*.log

# ----------------------------------------------------------------------------
# Reference model figures
# ----------------------------------------------------------------------------

MODEL_RUN := $(MODEL_PYTHON) model/voq_model.py --cycles 20000 --seed 1

model-figures:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_RUN) --banks 12 > $(MODEL_BUILD)/banks_12.txt
	$(MODEL_RUN) --banks 16 > $(MODEL_BUILD)/banks_16.txt
	$(MODEL_RUN) --banks 20 > $(MODEL_BUILD)/banks_20.txt
	$(MODEL_RUN) --hot-queue > $(MODEL_BUILD)/hot_queue.txt
	$(MODEL_RUN) --lane-ready 0.5 > $(MODEL_BUILD)/lane_ready.txt
	$(MODEL_PYTHON) model/voq_model.py --scenario read-before-write \
	    > $(MODEL_BUILD)/read_before_write.txt
	! $(MODEL_PYTHON) model/voq_model.py --scenario read-before-write \
	    --count-edge E-4 > $(MODEL_BUILD)/read_before_write_e4.txt
	! $(MODEL_RUN) --count-edge E-4 > $(MODEL_BUILD)/banks_16_e4.txt
	cd $(MODEL_BUILD) && grep -H 'cells_per_port\|hot_queue\|without_read\|dr1_' \
	    banks_12.txt banks_16.txt banks_20.txt hot_queue.txt lane_ready.txt \
	    read_before_write.txt read_before_write_e4.txt banks_16_e4.txt
