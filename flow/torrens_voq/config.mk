# -----------------------------------------------------------------------------
# config.mk : ORFS settings of the torrens_voq flow
# -----------------------------------------------------------------------------
VOQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export VOQ_FLOW_DIR = $(VOQ_ROOT)/flow

# =============================================================================
# Design
# =============================================================================
export DESIGN_NAME     = torrens_voq
export DESIGN_NICKNAME = torrens_voq
export PLATFORM        = asap7

# The partitions are hardened, so their RTL stays out and their Liberty view
# makes voq_partition a black box.
TOP_RTL ?= $(sort $(wildcard $(VOQ_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(VOQ_ROOT)/rtl/voq_pkg.sv \
                       $(sort $(wildcard $(VOQ_ROOT)/rtl/common/*.sv)) \
                       $(TOP_RTL)
export SDC_FILE      = $(VOQ_ROOT)/constraints/torrens_voq/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1067

# =============================================================================
# Libraries and corners
# =============================================================================
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

PARTITION_LEF      ?= $(VOQ_ROOT)/build/voq_partition/abstract/voq_partition.lef
PARTITION_SLOW_LIB ?= $(VOQ_ROOT)/build/voq_partition/abstract/voq_partition_slow.lib
PARTITION_FAST_LIB ?= $(VOQ_ROOT)/build/voq_partition/abstract/voq_partition_fast.lib
REGFILE_VIEW        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(REGFILE_VIEW) $(PARTITION_SLOW_LIB)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_VIEW) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_VIEW) $(PARTITION_FAST_LIB)

# The register file has no GDS of its own.
export GDS_ALLOW_EMPTY = fake.*

# =============================================================================
# Synthesis
# =============================================================================
export SYNTH_SCRIPT         = $(VOQ_FLOW_DIR)/common/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(VOQ_FLOW_DIR)/torrens_voq/synth_keep.tcl
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIERARCHICAL   = 0
export SYNTH_ARGS           = -noabc
export ADDER_MAP_FILE       =
export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# Yosys runs on one thread, because its thread pool changes the order of the
# wires that splitnets leaves, and ABC then maps another netlist. Seven
# threaded syntheses of the partition gave three netlists. On one thread
# nine of ten gave one netlist, so the spread is narrowed, not removed.
export YOSYS_MAX_THREADS    = 1

# =============================================================================
# Floorplan
# =============================================================================
export PRE_FLOORPLAN_TCL = $(VOQ_FLOW_DIR)/torrens_voq/outline.tcl
export FOOTPRINT_TCL     = $(VOQ_FLOW_DIR)/torrens_voq/floorplan.tcl
export PDN_TCL           = $(VOQ_FLOW_DIR)/torrens_voq/pdn.tcl
export POST_PDN_TCL      = $(VOQ_FLOW_DIR)/torrens_voq/bumps.tcl

# The TAP resets asynchronously from trst_n and stays out of scan.
export VOQ_UNSCANNED_CELLS = DFFASRHQNx1_ASAP7_75t_*

export VOQ_UTILIZATION    = 0.55
export VOQ_CELL_GROWTH    = 1.15
export VOQ_ROW_GAP        = 10.0
export VOQ_EAST_COLUMN    = 50.0
export VOQ_TRACK_SHARE    = 0.55
export VOQ_KEEPOUT        = 40.0
export VOQ_TABLE_HALO     = 2.16
export VOQ_TAIL_OFFSET    = 15.0

# The RTL froze at 18c87c1. The core that the floorplan derived from that
# netlist and the routed partition's abstract (top run 14, 2_outline.txt;
# its spine is set by the wires that cross it) is kept from then on; a
# derived core area more than 3% away from it stops the floorplan
# (flow/common/frozen_outline.tcl).
export VOQ_FROZEN_CORE      = 443.178 421.200
export VOQ_FROZEN_TOLERANCE = 0.03

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# =============================================================================
# Placement
# =============================================================================
# The top's cells fill about a third of the free area. A low target density
# spreads the write queues and lane merges, whose wiring sets the congestion.
export PLACE_DENSITY          = 0.45
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven placement repairs before the scan_en tree exists, on one
# 38,500-pin net, and stalls as placement repair did. Placement is driven by
# wire length and congestion only.
export GPL_TIMING_DRIVEN      = 0

export POST_GLOBAL_PLACE_TCL = $(VOQ_FLOW_DIR)/torrens_voq/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(VOQ_FLOW_DIR)/common/place_checks.tcl
export VOQ_SDC_FILE          = $(SDC_FILE)

# Chains 0 to 7 pass through the partitions. The top's own core flops form
# chains 8 to 10 and the ring domain chain 11, and the TAP is not scanned.
export VOQ_SCAN_CHAINS          = 8:clk 9:clk 10:clk 11:ring_clk
export VOQ_SCAN_EXCLUDED_CLOCKS = tck

# The resets and their synchronizers' first stages are bounded by
# set_max_delay alone, and the SE pins sit behind the false path from scan_en.
export VOQ_UNCONSTRAINED_PINS = rst_n ring_rst_n trst_n */SE u_core_reset.stage?0?* \
                                u_ring_reset.stage?0?* u_tap_controller.u_core_tap_reset_sync.stage?0?* \
                                g_port_gate?*?.u_reset.stage?0?* g_lane_gate?*?.u_reset.stage?0?*

# =============================================================================
# Clock tree, routing and finishing
# =============================================================================
# These settings sit in a file of their own, so that changing them reruns
# only the stages from the clock tree on.
include $(VOQ_ROOT)/flow/torrens_voq/backend.mk
