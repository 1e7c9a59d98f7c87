# -----------------------------------------------------------------------------
# backend.mk : ORFS settings of the torrens_voq clock tree and routing
# -----------------------------------------------------------------------------
# =============================================================================
# Clock tree
# =============================================================================
# Timing repair after the tree runs in the post-CTS hook, once the tables are
# on the register tree and the port budgets follow the built tree. The
# partitions stay on the builder's macro tree.
export PRE_CTS_TCL            = $(VOQ_FLOW_DIR)/torrens_voq/cts_prepare.tcl
export POST_CTS_TCL           = $(VOQ_FLOW_DIR)/common/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export VOQ_TREE_BLOCKS        = voq_partition
export VOQ_MACRO_LEVELS       = 3
export VOQ_MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# Clock gates with at most 16 loads within 30 um (half perimeter) drive
# their flops alone, through a gate sized for the load.
export VOQ_LOCAL_GATE_LOADS = 16
export VOQ_LOCAL_GATE_SPAN  = 30
export VOQ_LOCAL_GATE_SMALL = ICGx2_ASAP7_75t_L
export VOQ_LOCAL_GATE_LARGE = ICGx4_ASAP7_75t_L

# Output ports more than 40 um from their driving cell get a buffer at the pin.
export VOQ_PORT_BUFFER_SPAN = 40
export VOQ_PORT_BUFFER      = BUFx4f_ASAP7_75t_R

# The builder takes BUFx24 for every buffer of the tree. Its
# -balance_levels, which run 8's late gated branches had called for, is
# obsolete in this OpenROAD (CTS-0132) and is no longer passed.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets

# Margins for what the detailed route takes away. Run 17 lost 8 ps of hold
# at FF between its global route and its routed extraction, and up to 69 ps
# of setup on a few long nets, which Vt swaps brought back to -17.3 ps.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 10

# The power estimate in the metrics report takes about 8 minutes a stage at
# this size.
export SKIP_REPORT_METRICS = 1

# =============================================================================
# Routing and final report
# =============================================================================
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# The routing capacity of M2 to M7 (see global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(VOQ_FLOW_DIR)/torrens_voq/global_route.tcl

# The global route writes its database even when overflow is left, so that
# the congestion can be read from it. The detailed route then refuses to
# start unless asked to (top.mk, TOP_ROUTE_WITH_OVERFLOW).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# The partition's first route reached one violation at iteration 8 and held
# it through iteration 64, which took an hour of the 2.4 hour route. What the
# router leaves after 20 iterations is left to the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_FINAL_REPORT_TCL         = $(VOQ_FLOW_DIR)/torrens_voq/final_rc.tcl

# =============================================================================
# Layout
# =============================================================================
# The partitions' layout comes from their own flow.
export ADDITIONAL_GDS = $(VOQ_ROOT)/build/voq_partition/results/asap7/voq_partition/base/6_final.gds
