# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of Torrens-VOQ
# ----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
JOBS         ?= 4
SIGNOFF      ?= signoff
SIGNOFF_OUT  := build/signoff

.PHONY: all test bench early partition-early top-early lint-banks lint-banks-selftest signoff clean
.PHONY: fourstate fourstate-selftest cell-metrics cell-metrics-selftest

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
	$(SIGNOFF) run signoff/torrens_voq.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/torrens_voq.bench

# Every bank, slot and count field follows BANKS_PER_PARTITION, so the whole
# design must build at each accepted count.
LINT_FLAGS = --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
             -Wno-SYNCASYNCNET -Wno-BLKSEQ --top-module torrens_voq

lint-banks:
	for banks in 3 4 5; do \
	  mkdir -p build/lint/$$banks; \
	  sed "s/BANKS_PER_PARTITION = [0-9]*;/BANKS_PER_PARTITION = $$banks;/" rtl/voq_pkg.sv > build/lint/$$banks/voq_pkg.sv; \
	  grep -q "BANKS_PER_PARTITION = $$banks;" build/lint/$$banks/voq_pkg.sv; \
	  verilator $(LINT_FLAGS) build/lint/$$banks/voq_pkg.sv rtl/common/*.sv rtl/partition/*.sv \
	    rtl/top/*.sv tb/models/*.v; \
	  echo "lint at $$banks banks per partition: clean"; \
	done

# A bank field held at 4 bits with 20 banks must fail the same lint.
lint-banks-selftest:
	mkdir -p build/lint/narrow
	sed -e "s/BANKS_PER_PARTITION = [0-9]*;/BANKS_PER_PARTITION = 5;/" \
	    -e 's/BANK_W              = $$clog2(BANKS);/BANK_W              = 4;/' \
	    rtl/voq_pkg.sv > build/lint/narrow/voq_pkg.sv
	grep -q "BANK_W              = 4;" build/lint/narrow/voq_pkg.sv
	! verilator $(LINT_FLAGS) build/lint/narrow/voq_pkg.sv rtl/common/*.sv rtl/partition/*.sv \
	    rtl/top/*.sv tb/models/*.v > build/lint/narrow/lint.log 2>&1
	grep -q "WIDTHEXPAND" build/lint/narrow/lint.log
	@echo "lint-banks-selftest: a 4-bit bank field at 20 banks is rejected"

# ----------------------------------------------------------------------------
# Project checks beside sign-off
# ----------------------------------------------------------------------------
# No control output may be unknown after reset, with TCK stopped while the
# TAP is reset.
fourstate:
	tests/fourstate/run_fourstate.sh --out build/fourstate

fourstate-selftest:
	tests/fourstate/selftest.sh --out build/fourstate/selftest

# Utilization and SLVT share of the placed partition
cell-metrics: partition-place
	tests/metrics/cell_metrics.sh $(PARTITION_RESULTS)/3_place.odb

cell-metrics-selftest: partition-place
	tests/metrics/cell_metrics_selftest.sh $(PARTITION_RESULTS)/3_place.odb build/metrics/selftest

partition-early: partition-place
	$(SIGNOFF) run signoff/voq_partition.toml -j $(JOBS) --early $(PARTITION_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/voq_partition.early

top-early: top-synth
	$(SIGNOFF) run signoff/torrens_voq.toml -j $(JOBS) --early $(TOP_SYNTH_NETLIST) \
	  -D partition_views=$(PARTITION_ABSTRACT) --out $(SIGNOFF_OUT)/torrens_voq.early

early: partition-early top-early

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------
# Both levels from a clean checkout to GDS, the signoff command on each, and
# the project's own checks. The partition is signed off as soon as it is
# built, so that a miss at the top leaves its result standing. The top is
# built once, and its sign-off and the checks on the final netlists run only
# when it was. A project check that fails counts as open when its key stands
# in signoff/pending, as the signoff command counts its own checks.
.PHONY: signoff-partition signoff-top
signoff-partition: partition-finish
	$(SIGNOFF) run signoff/voq_partition.toml -j $(JOBS)

# The levels check reads the partition's sign-off.
signoff-top: top-finish
	$(SIGNOFF) run signoff/torrens_voq.toml -j $(JOBS)

PROJECT_CHECKS_RTL   = fourstate=fourstate
PROJECT_CHECKS_FINAL = scan_shift=scan-shift-final flat_timing=flat-timing ir_maps=ir-maps \
                       slvt_share=slvt-share top_views=top-views

signoff:
	status=0; \
	$(MAKE) signoff-partition || status=1; \
	MAKE="$(MAKE)" tests/project_checks.sh $(PROJECT_CHECKS_RTL) || status=1; \
	if $(MAKE) top-finish; then \
	  $(MAKE) signoff-top || status=1; \
	  MAKE="$(MAKE)" tests/project_checks.sh $(PROJECT_CHECKS_FINAL) || status=1; \
	else \
	  echo "signoff: the top was not built, so its sign-off and the checks on the final netlists did not run"; \
	  status=1; \
	fi; \
	exit $$status

# SLVT share of each level's final database against the 35% ceiling. The
# top's count leaves out the partitions, which are blocks there.
.PHONY: slvt-share
slvt-share: $(PARTITION_WORK)/finish.done $(TOP_WORK)/finish.done
	status=0; \
	for database in $(PARTITION_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb; do \
	  echo "$$database"; \
	  tests/metrics/cell_metrics.sh $$database slvt_share || status=1; \
	done; \
	exit $$status

# Flat timing of the whole hierarchy from both levels' final netlists and
# parasitics, one sta session for each mode and corner
.PHONY: flat-timing scan-shift-final ir-maps
flat-timing: $(PARTITION_WORK)/finish.done $(TOP_WORK)/finish.done
	FLAT_THREADS=$(JOBS) tests/hierarchy/flat_timing.sh build/flat_timing torrens_voq

# Maps of the static drop that the signoff command's ir check computed at the
# peak workload's power, at the typical corner's 0.7 V. The bar marks the
# level's share of the limit at that power (0.4% partition, 2.0% top).
ir-maps:
	@mkdir -p runs/ir build/ir_maps
	for entry in voq_partition:$(PARTITION_RESULTS):0.4 torrens_voq:$(TOP_RESULTS):2.0; do \
	  IFS=: read level results limit <<< "$$entry"; \
	  openroad -python -exit tests/metrics/ir_outline.py $$results/6_final.odb build/ir_maps/$$level.outline \
	    > build/ir_maps/$$level.outline.log 2>&1 || exit 1; \
	  for net in VDD VSS; do \
	    python3 tests/metrics/ir_map.py $(SIGNOFF_OUT)/$$level/ir/$$net.voltage.csv build/ir_maps/$$level.outline \
	      runs/ir/$${level}_$$net.png $$net 0.7 1.0 $$limit || exit 1; \
	  done; \
	done

# Shift through every chain of both levels' final netlists
scan-shift-final: $(PARTITION_WORK)/finish.done $(TOP_WORK)/finish.done
	$(SCAN_SHIFT) --top voq_partition --chains $(PARTITION_RESULTS)/3_scan_chains.txt \
	  --work $(PARTITION_WORK)/scan/final $(PARTITION_RESULTS)/6_final.v
	$(SCAN_SHIFT) --top torrens_voq --chains $(TOP_RESULTS)/3_scan_chains.txt \
	  --block-chains $(PARTITION_RESULTS)/3_scan_chains.txt --work $(TOP_WORK)/scan/final \
	  $(TOP_RESULTS)/6_final.v $(PARTITION_RESULTS)/6_final.v

clean:
	rm -rf build/voq_partition build/torrens_voq build/signoff
