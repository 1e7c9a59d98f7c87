# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of Torrens-VOQ
# ----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
JOBS         ?= 4
SIGNOFF      ?= signoff
SIGNOFF_OUT  := build/signoff

.PHONY: all test bench early partition-early top-early signoff clean

all: partition-place top-place

# ----------------------------------------------------------------------------
# Flow stages of each level
# ----------------------------------------------------------------------------
include flow/flow.mk
include flow/top.mk
include model/model.mk

# ----------------------------------------------------------------------------
# Checks that every landing runs
# ----------------------------------------------------------------------------
test:
	tests/run_ci_checks.sh

bench:
	$(SIGNOFF) run signoff/torrens_voq.toml -j $(JOBS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/torrens_voq.bench

partition-early: partition-place
	$(SIGNOFF) run signoff/voq_partition.toml -j $(JOBS) --early $(PARTITION_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/voq_partition.early

top-early: top-synth
	$(SIGNOFF) run signoff/torrens_voq.toml -j $(JOBS) --early $(TOP_SYNTH_NETLIST) --out $(SIGNOFF_OUT)/torrens_voq.early

early: partition-early top-early

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------
# The flow ends at global placement for now, so the routing, layout and deck
# checks of both runs fail on the missing routed database and GDS.
signoff: partition-place top-place
	status=0; \
	$(SIGNOFF) run signoff/voq_partition.toml -j $(JOBS) || status=1; \
	$(SIGNOFF) run signoff/torrens_voq.toml -j $(JOBS) || status=1; \
	exit $$status

clean:
	rm -rf build/voq_partition build/torrens_voq build/signoff
