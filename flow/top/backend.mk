include tools/top_backend.mk

.PHONY: top-cts top-route top-final top-timing top-routed-picture top-signoff

# Sub-makes read the same files as this one.
TOP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# PARTITION VIEWS AND CLOCK MODEL
BANK_LIB_FAST ?= $(BANK)/views/smu_bank_FF.lib
BANK_LIB_TYPICAL ?= $(BANK)/views/smu_bank_TT.lib
BANK_CLOCK_MODEL ?= $(BANK)/views/smu_bank_clock.json
BANK_GDS ?= $(BANK)/final.gds

# FLOW CONSTRAINTS
# Repair after the tree needs both modes at once, so the flow's constraints leave scan_en and
# test_mode free. Where the constraints hold no such set, it is made from the functional one.
TOP_BACKEND := $(TOP_BUILD)/backend
TOP_FLOW_SDC := $(firstword $(wildcard constraints/buchu_smu_flow.sdc) $(TOP_BACKEND)/buchu_smu_flow.sdc)

$(TOP_BACKEND)/buchu_smu_flow.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v -e set_case_analysis -e "^# Functional mode holds" $< > $@

TOP_BACKEND_FLOW = DESIGN_CONFIG=flow/top/backend_config.mk $(TOP_FLOW_VARIABLES) \
  BANK_LIB_FAST=$(abspath $(BANK_LIB_FAST)) BANK_CLOCK_MODEL=$(abspath $(BANK_CLOCK_MODEL)) \
  BANK_GDS=$(abspath $(BANK_GDS)) TOP_FLOW_SDC=$(abspath $(TOP_FLOW_SDC)) \
  TOP_CTS_TOOL_ARGS="$(TOP_CTS_TOOL_ARGS)" TOP_GLOBAL_ROUTE_TCL=$(TOP_GLOBAL_ROUTE_TCL)

TOP_LOGS = $(TOP_BUILD)/orfs/logs/asap7/buchu_smu/base

# Each stage is redone when its own hooks or inputs change, and starts from the saved database
# of the stage before it.
TOP_BACKEND_SETTINGS := flow/top/backend_config.mk flow/top/config.mk

# PLACEMENT
# From a clean checkout the tree starts from the placement that top-place makes.
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_synth.odb
	$(TOP_MAKE) top-place

# CLOCK TREE AND REPAIR
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/top/clock_trunk.tcl flow/top/clock_balance.tcl \
  flow/scan_reorder.tcl \
  $(TOP_FLOW_SDC) $(BANK_CLOCK_MODEL) $(BANK_LIB_FAST) $(TOP_BACKEND_SETTINGS)
	$(orfs) $(TOP_BACKEND_FLOW) $(TOP_IMPORTED) do-4_1_cts
	$(orfs) $(TOP_BACKEND_FLOW) $(TOP_IMPORTED) cts
	$(call write_def,$@,$(TOP_RESULTS)/4_cts.def)

# ROUTING
# A global route that leaves overflow against the reserves of the layers, after the last
# incremental route of its repairs, is thrown away, so detailed routing never starts with it.
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_GLOBAL_ROUTE_TCL) flow/top/global_route.tcl
	$(orfs) $(TOP_BACKEND_FLOW) $(TOP_IMPORTED) do-5_1_grt
	grep "^Total " $(TOP_LOGS)/5_1_grt.log | tail -1 | grep -q " 0$$" || (rm $@; false)
	! sed -n '/global_route -end_incremental/h; //!H; $${x;p}' $(TOP_LOGS)/5_1_grt.log | grep GRT-9010 \
	  || (rm $@; false)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb tools/routed_repair.tcl
	$(orfs) $(TOP_BACKEND_FLOW) $(TOP_IMPORTED) do-5_2_route
	$(orfs) $(TOP_BACKEND_FLOW) $(TOP_IMPORTED) do-5_3_fillcell
	$(orfs) $(TOP_BACKEND_FLOW) $(TOP_IMPORTED) route

# GDS, FINAL DEF AND NETLIST
top-final: $(TOP_BUILD)/final.gds
	$(TOP_MAKE) top-timing top-routed-picture

$(TOP_BUILD)/final.gds: $(TOP_RESULTS)/5_route.odb flow/top/layer_rc.tcl $(BANK_GDS)
	$(orfs) $(TOP_BACKEND_FLOW) $(TOP_IMPORTED) finish
	cp -p $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp -p $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp -p $(TOP_RESULTS)/6_final.gds $@

# TIMING AND CLOCK REPORTS
# Each mode and corner is timed in a session of its own on the extracted wires.
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_CORNER_LIBS_SS = $(SLOW_LIBS) $(BANK_LIB)
TOP_CORNER_LIBS_TT = $(subst _SS_,_TT_,$(SLOW_LIBS)) $(BANK_LIB_TYPICAL)
TOP_CORNER_LIBS_FF = $(subst _SS_,_FF_,$(SLOW_LIBS)) $(BANK_LIB_FAST)

TOP_TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TOP_REPORTS)/final_$(mode)_$(corner).txt))

top-timing: $(TOP_TIMING_REPORTS)
	cat $^

# $* is MODE_CORNER.
$(TOP_REPORTS)/final_%.txt: $(TOP_BUILD)/final.gds flow/report_corner.tcl
	$(call top_script,flow/report_corner.tcl,$(@:.txt=.log),\
	  REPORT_LIBS="$(TOP_CORNER_LIBS_$(lastword $(subst _, ,$*)))" REPORT_ODB=$(TOP_RESULTS)/6_final.odb \
	  REPORT_SPEF=$(TOP_RESULTS)/6_final.spef REPORT_SDC=constraints/buchu_smu_$(firstword $(subst _, ,$*)).sdc \
	  REPORT_MODE=$(firstword $(subst _, ,$*)) REPORT_CORNER=$(lastword $(subst _, ,$*)) \
	  BANK_CLOCK_MODEL=$(BANK_CLOCK_MODEL) REPORT_CELLS=spine REPORT_OUT=$@)

top-routed-picture:
	mkdir -p runs
	DEF_IN=$(TOP_BUILD)/final.def IMAGE=$(abspath runs/top_routed.png) PICTURE_LEFS="$(TOP_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/top/routed_picture.tcl \
	  > $(TOP_BUILD)/routed_picture.log 2>&1 || (tail $(TOP_BUILD)/routed_picture.log; false)

# SIGN-OFF
top-signoff: $(TOP_BUILD)/final.gds
	$(SIGNOFF) run signoff/buchu_smu.toml $(SIGNOFF_BARS) --out build/signoff/buchu_smu -j $(NUM_CORES)
