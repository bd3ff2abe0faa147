export PLATFORM         = asap7
export DESIGN_NAME      = smu_bank
export DESIGN_NICKNAME  = smu_bank

# The flow's constraints leave scan_en and test_mode free, so that repair also
# sees the shift paths. Sign-off holds them by case analysis in each mode.
export SDC_FILE         = constraints/smu_bank_flow.sdc

# LIBRARIES
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
# The core is 216 um tall for the five-macro column and 1,049 sites wide, which
# puts cells with scan, taps and macros at 52% of it. The die adds 1.08 um on
# every side.
export CORE_AREA        = 1.08 1.08 57.726 217.08
export DIE_AREA         = 0 0 58.806 218.16
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export FOOTPRINT_TCL    = flow/smu_bank/pins.tcl
export PIN_LAYER        = M4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# MACROS
export SRAM_MASTER      = fakeram_256x64
export DATA_SRAM_PATTERN = g_data\\?\[(\d)
export MASK_SRAM_PATTERN = ^u_mask[./]
export MACRO_PLACEMENT_TCL = flow/smu_bank/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.81
export SRAM_BUFFER_STRIP = 2.16

# TAPS AND GRID
export TAPCELL_TCL      = flow/smu_bank/tapcell.tcl
export TAP_DISTANCE     = 20
export PDN_TCL          = flow/smu_bank/pdn.tcl
export M6_STRAP         = 0.288 0.096 5.4 0.513

# SCAN
export POST_PDN_TCL     = flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_GROUPS      = 0:9:clk
export SCAN_MAX_CHAIN   = 500
export SCAN_EN_BANDS    = 12
export SCAN_FIRST_STAGE = [./]meta\b

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = flow/place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The logic strip is only about 36% full, so the placer leaves empty bands
# between the input buffers and the merge queue entries. Spreading the cells at a
# density of 0.45 closed the bands but lost over 100 ps of setup slack.
export PLACE_DENSITY    = 0.62
export UTILIZATION = 52

# CORNERS
# Repair sees the slow corner for setup and the fast one for hold. The SRAM has a
# typical view only, which stands in at both.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
# Port budgets count from the mean clock arrival, which exists only once the tree
# is built, so timing repair moves behind the tree into the hook that reads the
# constraints again.
export PRE_CTS_TCL      = flow/smu_bank/cts_pre.tcl
export POST_CTS_TCL     = flow/smu_bank/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC         = $(SDC_FILE)
export SRAM_CLOCK_PIN   = clk
export SRAM_GATE_CLOCK_PIN = CLK
export SRAM_GATE_MASTER = ICGx8DC_ASAP7_75t_SL
export CLOCK_GATE_MASTER = ICGx8DC_ASAP7_75t_SL
# Tree buffers that may feed an SRAM gate lie within this many um of it.
export SRAM_GATE_REACH  = 60
# A lead on the SRAM clocks saves hold buffers on their inputs but widens the
# flat skew over every flop and SRAM clock pin, so the SRAMs are clocked with
# their flops.
export SRAM_CLOCK_LEAD  = 0
export SRAM_GATE_TRIES  = 6
# The tree is built of strong SLVT buffers, which took the tree builder's estimate
# of the insertion at the slow corner from about 380 ps (its own choice, LVT) to
# about 280 ps. The router's own bound on skew comes in as CTS_TOOL_ARGS.
export CTS_ARGS         = -apply_ndr half \
  -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" $(CTS_TOOL_ARGS)

# REPAIR
# Hold is repaired to 10 ps beyond the constraints up to global routing. That
# covers the few ps that the extracted detailed routes take off, and the 4 to 6 ps
# by which flat timing reads hold inside the partition worse than the partition
# alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
# The flow drops the repair margins before detailed routing, so the repair on the
# routed wires gets margins of its own. Its hold margin covers only what flat
# timing adds, because a margin of 10 ps there took 680 more hold buffers (8.1%
# of cell area against 7.1%) for a fast-corner hold slack of 13.4 ps against 9.8.
export POST_DETAIL_ROUTE_TCL = tools/routed_repair.tcl
export ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN = 6

# FINISH
# The SRAM abstract has no layout, so it stays an empty cell in the GDS.
export GDS_ALLOW_EMPTY  = $(SRAM_MASTER)
