# -----------------------------------------------------------------------------
# config.mk : ORFS settings of the voq_partition flow
# -----------------------------------------------------------------------------
VOQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export VOQ_FLOW_DIR = $(VOQ_ROOT)/flow

# =============================================================================
# Design
# =============================================================================
export DESIGN_NAME     = voq_partition
export DESIGN_NICKNAME = voq_partition
export PLATFORM        = asap7

PARTITION_RTL ?= $(sort $(wildcard $(VOQ_ROOT)/rtl/partition/*.sv))
export VERILOG_FILES = $(VOQ_ROOT)/rtl/voq_pkg.sv \
                       $(filter-out %/regfile_64x64.sv,$(wildcard $(VOQ_ROOT)/rtl/common/*.sv)) \
                       $(PARTITION_RTL)
export SDC_FILE      = $(VOQ_ROOT)/constraints/voq_partition/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1067

# =============================================================================
# Libraries and corners
# =============================================================================
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

SRAM_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS)

# =============================================================================
# Synthesis
# =============================================================================
export SYNTH_SCRIPT         = $(VOQ_FLOW_DIR)/common/synth.tcl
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
export PRE_FLOORPLAN_TCL    = $(VOQ_FLOW_DIR)/voq_partition/floorplan.tcl
export FOOTPRINT_TCL        = $(VOQ_FLOW_DIR)/voq_partition/pins.tcl
export MACRO_PLACEMENT_TCL  = $(VOQ_FLOW_DIR)/voq_partition/macros.tcl
export POST_MACRO_PLACE_TCL = $(VOQ_FLOW_DIR)/voq_partition/macro_band.tcl
export PDN_TCL              = $(VOQ_FLOW_DIR)/voq_partition/pdn.tcl

export VOQ_UTILIZATION = 0.54
export VOQ_ASPECT      = 1.4
export VOQ_CELL_GROWTH = 1.10
export VOQ_MACRO_GAP   = 1.08
export VOQ_MACRO_HALO  = 2.16

# The RTL froze at 18c87c1. The core that the floorplan derived from that
# netlist at 54% utilization (partition runs 10 and 11, 2_outline.txt) is
# kept from then on; a netlist whose derived core area differs from it by
# more than 3% stops the floorplan (flow/common/frozen_outline.tcl).
export VOQ_FROZEN_CORE      = 189.378 135.270
export VOQ_FROZEN_TOLERANCE = 0.03

export VOQ_M5_STRAP_PITCH  = 2.7
export VOQ_M5_STRAP_OFFSET = 0.300

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(VOQ_FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(VOQ_FLOW_DIR)/common/place_checks.tcl

# Both chains run on the core clock.
export VOQ_SCAN_CHAINS = 0:clk 1:clk
export VOQ_SDC_FILE          = $(SDC_FILE)

# =============================================================================
# Clock tree, routing and finishing
# =============================================================================
# These settings sit in a file of their own, so that changing them reruns
# only the stages from the clock tree on.
include $(VOQ_ROOT)/flow/voq_partition/backend.mk
