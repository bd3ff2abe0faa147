include flow/top/config.mk

# CORNERS
# Repair sees the slow corner for setup and the fast one for hold, each with the partition's own
# timing model of that corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB_FAST)

# CLOCK TREE
# The trunk from the corner pin to the root and the branches to the partitions and the spine
# groups are placed by script. The tree builder then works only on the nets below the taps, and
# timing repair follows in the hook that reads the constraints again.
export PRE_CTS_TCL = flow/top/clock_trunk.tcl
export POST_CTS_TCL = flow/top/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP = 45
export CLOCK_PAD_CELL = BUFx2_ASAP7_75t_R
export CLOCK_GATE_MASTER = ICGx8DC_ASAP7_75t_SL
# The partition's clock model is nominal; the constraints derate late clock paths by 5%.
export CLOCK_MODEL_DERATE = 1.05
export CTS_ARGS = -apply_ndr half -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" \
  $(TOP_CTS_TOOL_ARGS)

# REPAIR
# Flat timing reads hold a few ps worse than the partition's model, so hold is repaired to 10 ps
# beyond the constraints at the fast corner.
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
# The last few overflowing edges at the hub clear only after more rounds than the stock 30.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_GLOBAL_ROUTE_TCL)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = tools/routed_repair.tcl
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# FINISH
# The partition's layout comes in with its SRAMs, which have no layout and stay empty cells.
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x64
