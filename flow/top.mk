# -----------------------------------------------------------------------------
# top.mk : top-level implementation targets
# -----------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow

TOP_WORK   ?= build/torrens_voq
TOP_RESULTS = $(TOP_WORK)/results/asap7/torrens_voq/base
TOP_RTL    ?= $(sort $(wildcard rtl/top/*.sv))

TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB    = $(TOP_RESULTS)/3_place.odb

# The partition is a black box here, seen through its abstract. CI takes the
# abstract of the placed partition, and the top's implementation that of the
# routed one.
PARTITION_VIEW_STAGE ?= final
PARTITION_VIEW_ODB    = $(PARTITION_RESULTS)/$(if $(filter place,$(PARTITION_VIEW_STAGE)),3_place,6_final).odb
PARTITION_VIEW_DONE   = $(PARTITION_WORK)/$(if $(filter place,$(PARTITION_VIEW_STAGE)),place,finish).done
PARTITION_ABSTRACT   ?= build/voq_partition/abstract_$(PARTITION_VIEW_STAGE)
PARTITION_LEF      ?= $(PARTITION_ABSTRACT)/voq_partition.lef
PARTITION_SLOW_LIB ?= $(PARTITION_ABSTRACT)/voq_partition_slow.lib
PARTITION_FAST_LIB ?= $(PARTITION_ABSTRACT)/voq_partition_fast.lib

# The platform's list bars scan flops and clock gates, and only the command
# line overrides it. DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# The thread count is fixed, so that runs repeat. The top takes 12, since its
# detailed route is the longest step of the project (over two hours for the
# first iteration on 8).
TOP_THREADS ?= 12

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/torrens_voq/config.mk) \
           WORK_HOME=$(abspath $(TOP_WORK)) \
           TOP_RTL="$(abspath $(TOP_RTL))" \
           PARTITION_LEF=$(abspath $(PARTITION_LEF)) \
           PARTITION_SLOW_LIB=$(abspath $(PARTITION_SLOW_LIB)) \
           PARTITION_FAST_LIB=$(abspath $(PARTITION_FAST_LIB)) \
           ADDITIONAL_GDS=$(abspath $(PARTITION_RESULTS)/6_final.gds) \
           DONT_USE_CELLS="$(TOP_DONT_USE)" \
           NUM_CORES=$(TOP_THREADS)

# =============================================================================
# Partition abstract
# =============================================================================
# Each corner is written in a session of its own. The LEF comes with the slow
# view.
PARTITION_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
ABSTRACT_INPUTS = $(PARTITION_VIEW_ODB) flow/common/block_views.tcl \
                  $(sort $(wildcard constraints/voq_partition/*.sdc))

$(PARTITION_ABSTRACT)/abstract.hash: $(PARTITION_VIEW_DONE) FORCE
	$(call content_hash,$(ABSTRACT_INPUTS))

$(PARTITION_ABSTRACT)/abstract.done: $(PARTITION_ABSTRACT)/abstract.hash
	for corner in slow typical fast; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_DESIGN=voq_partition VIEW_CORNER=$$corner \
	  VIEW_DIR=$(PARTITION_ABSTRACT) VIEW_ODB=$(PARTITION_VIEW_ODB) VIEW_STAGE=$(PARTITION_VIEW_STAGE) \
	  VIEW_SDC=constraints/voq_partition/func.sdc VIEW_LIBS="$(PARTITION_MACRO_LIBS)" \
	  openroad -exit -no_splash -threads 4 flow/common/block_views.tcl \
	    > $(PARTITION_ABSTRACT)/$$corner.log 2>&1 || exit 1; \
	done
	touch $@

.PHONY: partition-abstract
partition-abstract: $(PARTITION_ABSTRACT)/abstract.done

# =============================================================================
# Stage inputs
# =============================================================================
# Synthesis sees the partition as a black box, so of its abstract only the
# ports count, and the LEF stands for them.
TOP_SYNTH_INPUTS     = rtl/voq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(TOP_RTL) \
                       $(sort $(wildcard constraints/torrens_voq/*.sdc)) \
                       flow/torrens_voq/config.mk flow/common/synth.tcl flow/torrens_voq/synth_keep.tcl \
                       $(PARTITION_LEF)
TOP_FLOORPLAN_INPUTS = flow/torrens_voq/config.mk flow/common/scan_replace.tcl flow/common/frozen_outline.tcl \
                       flow/torrens_voq/outline.tcl flow/torrens_voq/floorplan.tcl \
                       flow/torrens_voq/pdn.tcl flow/torrens_voq/bumps.tcl \
                       $(PARTITION_LEF) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)
TOP_PLACE_INPUTS     = flow/torrens_voq/config.mk flow/torrens_voq/global_place.tcl flow/common/scan_hops.tcl \
                       flow/common/scan_stitch.tcl flow/torrens_voq/fanout_trees.tcl \
                       flow/common/place_checks.tcl
TOP_CTS_INPUTS       = flow/torrens_voq/config.mk flow/torrens_voq/backend.mk flow/common/cts_prepare.tcl \
                       flow/torrens_voq/cts_prepare.tcl flow/torrens_voq/hold_cells.tcl \
                       flow/common/cts_finish.tcl $(sort $(wildcard constraints/torrens_voq/*.sdc))
TOP_ROUTE_INPUTS     = flow/torrens_voq/config.mk flow/torrens_voq/backend.mk flow/torrens_voq/global_route.tcl \
                       flow/torrens_voq/hold_cells.tcl
TOP_ECO_INPUTS       = flow/torrens_voq/eco.mk flow/common/eco_extract.tcl flow/common/eco.tcl \
                       flow/torrens_voq/eco_endpoints.tcl flow/torrens_voq/eco_port_nets.tcl \
                       $(TOP_ECO_SLOW_LIB) $(TOP_ECO_FAST_LIB)
TOP_FINISH_INPUTS    = flow/torrens_voq/config.mk flow/torrens_voq/backend.mk flow/torrens_voq/final_rc.tcl

# The ECO and the final report time the routed top against the partition's
# views in TOP_ECO_VIEWS. A run built on older views of the same partition
# layout (TOP_VIEWS=kept) is judged against corrected ones this way, since
# the views are inputs of its floorplan and would start it again.
TOP_ECO_VIEWS   ?= $(PARTITION_ABSTRACT)
TOP_ECO_SLOW_LIB = $(TOP_ECO_VIEWS)/voq_partition_slow.lib
TOP_ECO_FAST_LIB = $(TOP_ECO_VIEWS)/voq_partition_fast.lib
TOP_ECO_ORFS     = $(TOP_ORFS) \
                   PARTITION_SLOW_LIB=$(abspath $(TOP_ECO_SLOW_LIB)) \
                   PARTITION_FAST_LIB=$(abspath $(TOP_ECO_FAST_LIB))

# TOP_VIEWS=kept takes the partition's views as they stand in
# PARTITION_ABSTRACT, without writing them again, so that a run can go on
# with the views that it was built with.
TOP_VIEWS ?= built
TOP_VIEWS_DONE = $(if $(filter kept,$(TOP_VIEWS)),,$(PARTITION_ABSTRACT)/abstract.done)

# content_hash and FORCE come from flow.mk.
$(TOP_WORK)/synth.hash: $(TOP_VIEWS_DONE) FORCE
	$(call content_hash,$(TOP_SYNTH_INPUTS))

$(TOP_WORK)/floorplan.hash: $(TOP_VIEWS_DONE) FORCE
	$(call content_hash,$(TOP_FLOORPLAN_INPUTS))

$(TOP_WORK)/place.hash: FORCE
	$(call content_hash,$(TOP_PLACE_INPUTS))

$(TOP_WORK)/cts.hash: FORCE
	$(call content_hash,$(TOP_CTS_INPUTS))

$(TOP_WORK)/route.hash: FORCE
	$(call content_hash,$(TOP_ROUTE_INPUTS))

# The ECO's inputs include the partition's views, so they are written first.
$(TOP_WORK)/eco.hash: $(TOP_VIEWS_DONE) FORCE
	$(call content_hash,$(TOP_ECO_INPUTS))

$(TOP_WORK)/finish.hash: FORCE
	$(call content_hash,$(TOP_FINISH_INPUTS))

# =============================================================================
# Stages
# =============================================================================
$(TOP_WORK)/synth.done: $(TOP_WORK)/synth.hash
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) synth
	touch $@

$(TOP_WORK)/floorplan.done: $(TOP_WORK)/floorplan.hash $(TOP_WORK)/synth.done
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_WORK)/place.done: $(TOP_WORK)/place.hash $(TOP_WORK)/floorplan.done
	$(TOP_ORFS) do-place
	touch $@

$(TOP_WORK)/cts.done: $(TOP_WORK)/cts.hash $(TOP_WORK)/place.done
	$(TOP_ORFS) do-cts
	touch $@

# Global and detailed routing are stages of their own, because each takes
# hours at the top and either may have to be restarted alone.
$(TOP_WORK)/grt.done: $(TOP_WORK)/route.hash $(TOP_WORK)/cts.done
	$(TOP_ORFS) do-5_1_grt
	touch $@

# Detailed routing starts only from a global route without overflow.
TOP_GRT_LOG = $(TOP_WORK)/logs/asap7/torrens_voq/base/5_1_grt.log
TOP_ROUTE_WITH_OVERFLOW ?= 0

# The router writes its database after every iteration to $(TOP_SNAPSHOTS)
# (route_snapshots.tcl). TOP_ROUTE_FROM names one of those files, and the
# route then goes on from it rather than from the global route, one
# iteration at a time (route_resume.tcl), without snapshots of its own.
# Where the resumed router stops on pins without an access point (DRT-1231),
# those pins go to $(TOP_ROUTE_STRIP) and the next attempt routes their nets
# afresh.
TOP_SNAPSHOTS   = $(TOP_WORK)/snapshots
TOP_ROUTE_FROM ?=

# The route from the global route stops after iteration 10, so that it ends
# within a working session. Run 15 reached 59 violations at iteration 7 in
# 4.5 hours, and later passes held 59 for an hour and a half, single-threaded
# around the head tables. Run 17 reached 8 at iteration 7, one of them a real
# short against a partition pin, with iterations 4 to 7 taking 8 minutes in
# all. The global route left no antenna violation, and a second detailed
# route after diode insertion would cost another pin-access pass, so the
# router's own antenna loop is skipped and the check after it reports what
# is left.
TOP_ROUTE_END_ITERATION ?= 10
TOP_ROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION) SKIP_ANTENNA_REPAIR_POST_DRT=1
TOP_ROUTE_STRIP = $(TOP_SNAPSHOTS)/strip_pins.txt
TOP_RESUME_LOG  = $(TOP_WORK)/logs/asap7/torrens_voq/base/5_2_route_resume.log

$(TOP_WORK)/route.done: $(TOP_WORK)/grt.done
	test -s $(TOP_GRT_LOG)
	if grep -q "Global routing finished with congestion" $(TOP_GRT_LOG) && [ "$(TOP_ROUTE_WITH_OVERFLOW)" != 1 ]; then \
	  echo "top-route: the global route left overflow ($(TOP_GRT_LOG)); TOP_ROUTE_WITH_OVERFLOW=1 routes it anyway"; \
	  exit 1; \
	fi
ifeq ($(TOP_ROUTE_FROM),)
	$(TOP_ORFS) do-5_2_route $(TOP_ROUTE_SETTINGS) PRE_DETAIL_ROUTE_TCL=$(abspath flow/torrens_voq/route_snapshots.tcl) \
	  VOQ_ROUTE_SNAPSHOTS=$(abspath $(TOP_SNAPSHOTS))
else
	test -s $(TOP_SNAPSHOTS)/$(TOP_ROUTE_FROM)
	rm -f $(TOP_ROUTE_STRIP)
	for attempt in 1 2 3 4; do \
	  if $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/torrens_voq/route_resume.tcl) RUN_LOG_NAME_STEM=5_2_route_resume \
	       VOQ_ROUTE_FROM=$(abspath $(TOP_SNAPSHOTS)/$(TOP_ROUTE_FROM)) VOQ_ROUTE_STRIP=$(abspath $(TOP_ROUTE_STRIP)); then \
	    break; \
	  fi; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(TOP_RESUME_LOG) > $(TOP_ROUTE_STRIP).new; \
	  if [ ! -s $(TOP_ROUTE_STRIP).new ] || [ $$attempt = 4 ]; then exit 1; fi; \
	  cat $(TOP_ROUTE_STRIP).new >> $(TOP_ROUTE_STRIP); \
	done
endif
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Timing repair on the routed database by Vt swaps, as at the partition,
# then swaps of the capturing cells themselves, and the port names put back
# on the ports' nets
include flow/torrens_voq/eco.mk

$(TOP_WORK)/eco.done: $(TOP_WORK)/eco.hash $(TOP_WORK)/route.done
	$(call eco_stage,$(TOP_ECO_ORFS),$(TOP_ECO_HOLD_MARGIN),$(TOP_ECO_SETUP_MARGIN))
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/torrens_voq/eco_endpoints.tcl) RUN_LOG_NAME_STEM=5_4_eco_endpoints \
	  VOQ_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) VOQ_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/torrens_voq/eco_port_nets.tcl) RUN_LOG_NAME_STEM=5_4_eco_port_nets
	touch $@

# The partitions' GDS is merged into the top's.
$(TOP_WORK)/finish.done: $(TOP_WORK)/finish.hash $(TOP_WORK)/eco.done $(PARTITION_WORK)/finish.done
	$(TOP_ECO_ORFS) do-finish
	$(TOP_ECO_ORFS) do-gds
	touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-finish top-picture
top-synth: $(TOP_WORK)/synth.done
top-floorplan: $(TOP_WORK)/floorplan.done
top-place: $(TOP_WORK)/place.done
top-cts: $(TOP_WORK)/cts.done
top-grt: $(TOP_WORK)/grt.done
top-route: $(TOP_WORK)/route.done
top-eco: $(TOP_WORK)/eco.done
top-finish: $(TOP_WORK)/finish.done

# Setup at SS on the placed top, one line per failing endpoint in
# $(TOP_WORK)/placed_failing.tsv
.PHONY: top-placed-timing
top-placed-timing: $(TOP_WORK)/place.done
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PARTITION_SLOW_LIB=$(PARTITION_SLOW_LIB) \
	  VOQ_DATABASE=$(TOP_PLACED_ODB) VOQ_SDC=$(TOP_RESULTS)/3_place.sdc VOQ_PROPAGATED=0 \
	  VOQ_FAILING=$(TOP_WORK)/placed_failing.tsv \
	  openroad -exit -no_splash -threads 4 flow/common/placed_timing.tcl

top-picture: $(TOP_WORK)/place.done
	@mkdir -p runs
	openroad -python -exit flow/common/placement_picture.py \
	  $(TOP_PLACED_ODB) runs/torrens_voq_place.png

# Signal wiring of the routed top, partitions included, from its GDS
.PHONY: top-layout-picture
top-layout-picture: $(TOP_WORK)/finish.done
	klayout -zz -r flow/common/layout_picture.py -rd gds=$(TOP_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd layers=20,30,40,50,60,70 \
	  -rd png=runs/torrens_voq_route.png

# =============================================================================
# Hand-off views
# =============================================================================
# LEF and Liberty of the routed top for chip integration, one session a
# corner, and the SDC of each mode, beside the GDS, netlist and SPEF in
# $(TOP_RESULTS). The views of the placed top serve as a check of the script
# (TOP_VIEW_STAGE=place).
TOP_VIEW_STAGE ?= final
TOP_VIEWS_DIR   = $(TOP_WORK)/views_$(TOP_VIEW_STAGE)
TOP_VIEW_ODB    = $(TOP_RESULTS)/$(if $(filter place,$(TOP_VIEW_STAGE)),3_place,6_final).odb
TOP_VIEW_DONE   = $(TOP_WORK)/$(if $(filter place,$(TOP_VIEW_STAGE)),place,finish).done
TOP_VIEW_INPUTS = $(TOP_VIEW_ODB) flow/common/block_views.tcl $(sort $(wildcard constraints/torrens_voq/*.sdc)) \
                  $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)
TOP_VIEW_ENV    = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_DESIGN=torrens_voq \
                  VIEW_DIR=$(TOP_VIEWS_DIR) VIEW_ODB=$(TOP_VIEW_ODB) VIEW_STAGE=$(TOP_VIEW_STAGE)
REGFILE_LIB     = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

$(TOP_VIEWS_DIR)/views.hash: $(TOP_VIEW_DONE) FORCE
	$(call content_hash,$(TOP_VIEW_INPUTS))

$(TOP_VIEWS_DIR)/views.done: $(TOP_VIEWS_DIR)/views.hash
	for corner in slow fast; do \
	  lib=$$([ $$corner = slow ] && echo $(PARTITION_SLOW_LIB) || echo $(PARTITION_FAST_LIB)); \
	  $(TOP_VIEW_ENV) VIEW_CORNER=$$corner VIEW_SDC=constraints/torrens_voq/func.sdc \
	  VIEW_LIBS="$(REGFILE_LIB) $$lib" \
	  openroad -exit -no_splash -threads 4 flow/common/block_views.tcl \
	    > $(TOP_VIEWS_DIR)/$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift bist; do \
	  $(TOP_VIEW_ENV) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_SDC=constraints/torrens_voq/$$mode.sdc \
	  VIEW_LIBS="$(REGFILE_LIB) $(PARTITION_SLOW_LIB)" \
	  openroad -exit -no_splash -threads 4 flow/common/block_views.tcl \
	    > $(TOP_VIEWS_DIR)/$$mode.log 2>&1 || exit 1; \
	done
	for view in torrens_voq.lef torrens_voq_slow.lib torrens_voq_fast.lib \
	            torrens_voq_func.sdc torrens_voq_shift.sdc torrens_voq_bist.sdc; do \
	  test -s $(TOP_VIEWS_DIR)/$$view || { echo "top-views: $$view not written"; exit 1; }; \
	done
	touch $@

.PHONY: top-views
top-views: $(TOP_VIEWS_DIR)/views.done
