export DESIGN_NAME = buchu_smu
export DESIGN_NICKNAME = buchu_smu
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)

# LIBRARIES
# The partition comes in as a hard macro, with its abstract and its slow-corner model.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB)

# FLOORPLAN
# The die follows from the partition outline, the spine width and the channel height (die.tcl).
export SPINE_WIDTH = 80
export CHANNEL_HEIGHT = 10
export CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = flow/top/die.tcl
export MACRO_PLACEMENT_TCL = flow/top/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.81
# The flow's soft blockage around each partition follows the halo. The platform's 10 um would keep
# the crossbar registers away from the partition pins.
export MACRO_PLACE_HALO = 1.08 0.81
export TAPCELL_TCL = flow/top/tapcell.tcl
export PDN_TCL = flow/top/pdn.tcl

# SCAN
# Flops become scan flops once the grid is in, and are stitched by location after global
# placement: 24 chains of clk flops on ports 40 to 63 and one of reg_clk flops on port 64. The
# partitions' chains pass through their own ports.
export POST_PDN_TCL = flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_GROUPS = 40:63:clk 64:64:reg_clk
export SCAN_MAX_CHAIN = 500
export SCAN_EN_BANDS = 16
export SCAN_FIRST_STAGE = [./]meta\b

# PINS
export IO_CONSTRAINTS = flow/top/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/top/place_guides.tcl
# The placer keeps none of its own repairs: those made while the cells are still spread out are
# left as chains of buffers in series once the cells close up. Timing is repaired once, after the
# electrical repair of the settled placement.
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export PRE_RESIZE_TCL = $(TOP_RESIZE_TCL)
export POST_RESIZE_TCL = flow/top/repair_place.tcl
export GPL_ROUTABILITY_DRIVEN = 1
# Sign-off read the partition's read data into the landing registers 7 ps worse than the flow,
# so setup is repaired to 20 ps beyond the constraints, here and after the tree and the route.
# The placement stages drop the flow's own margin variable, so the hook reads a copy.
export PLACE_SETUP_MARGIN = 20
export SETUP_SLACK_MARGIN = $(PLACE_SETUP_MARGIN)
export PLACE_DENSITY = 0.50
# Fences of port and pin registers stand two sites clear of the partitions' row halo.
export FENCE_CLEARANCE = 1.188

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# REPORTS
export PRE_FINAL_REPORT_TCL = flow/top/layer_rc.tcl
