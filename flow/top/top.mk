include tools/top.mk

# TOP LEVEL
TOP_BUILD := build/buchu_smu
TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/buchu_smu/base
TOP_NETLIST ?= $(TOP_BUILD)/synth/buchu_smu.v
TOP_SDC ?= constraints/buchu_smu_func.sdc

.PHONY: top-synth top-views top-floorplan top-place top-picture top-report clean-top

# TOP SYNTHESIS
# The partition is a black box here and comes in later as a hard macro.
top-synth: $(TOP_NETLIST)

TOP_SYNTH = $(patsubst %/,%,$(dir $(TOP_NETLIST)))

$(TOP_NETLIST): $(RTL) $(TOP_SDC) tools/synth.tcl
	$(call synthesize,buchu_smu,$(TOP_SYNTH),$(TOP_SDC),$(RTL),smu_bank)
	grep -m1 -E "^ +[0-9]+ +[0-9.]+ cells$$" $(TOP_SYNTH)/synth.log

# PARTITION VIEWS
# The top is built on the views that the partition publishes from its routed database. The
# early views below come from its placed database and serve only the drop estimate and a top
# started before the partition is routed (BANK_LEF and BANK_LIB given on the command line).
# Each corner is written in a session of its own, from constraints without a driving cell.
BANK_ODB ?= $(BANK_RESULTS)/3_5_place_dp.odb
TOP_VIEWS := $(TOP_BUILD)/views
BANK_LEF ?= $(BANK)/views/smu_bank.lef
BANK_LIB ?= $(BANK)/views/smu_bank_SS.lib
BANK_POWER ?= $(TOP_VIEWS)/smu_bank_power.txt
FAST_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
  $(KIT_LIB)/fakeram_256x64.lib

top-views: $(TOP_VIEWS)/smu_bank.lef $(TOP_VIEWS)/smu_bank_ss.lib $(TOP_VIEWS)/smu_bank_ff.lib \
  $(TOP_VIEWS)/smu_bank_power.txt

$(TOP_VIEWS)/smu_bank_views.sdc: constraints/smu_bank_func.sdc
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $< > $@

$(TOP_VIEWS)/smu_bank.lef $(TOP_VIEWS)/smu_bank_ss.lib $(TOP_VIEWS)/smu_bank_power.txt &: $(BANK_ODB) $(TOP_VIEWS)/smu_bank_views.sdc flow/top/bank_views.tcl
	$(call pnr_script,flow/top/bank_views.tcl,$(TOP_VIEWS)/smu_bank_ss.log,\
	  BANK_ODB=$(BANK_ODB) VIEW_SDC=$(TOP_VIEWS)/smu_bank_views.sdc VIEW_LIBS="$(SLOW_LIBS)" \
	  VIEW_LIB=$(TOP_VIEWS)/smu_bank_ss.lib VIEW_LEF=$(TOP_VIEWS)/smu_bank.lef \
	  VIEW_POWER=$(TOP_VIEWS)/smu_bank_power.txt)

$(TOP_VIEWS)/smu_bank_ff.lib: $(BANK_ODB) $(TOP_VIEWS)/smu_bank_views.sdc flow/top/bank_views.tcl
	$(call pnr_script,flow/top/bank_views.tcl,$(TOP_VIEWS)/smu_bank_ff.log,\
	  BANK_ODB=$(BANK_ODB) VIEW_SDC=$(TOP_VIEWS)/smu_bank_views.sdc VIEW_LIBS="$(FAST_LIBS)" \
	  VIEW_LIB=$(TOP_VIEWS)/smu_bank_ff.lib)

# TOP LAYOUT
# The platform sets its own list of cells not to use, so ours goes on the command line.
TOP_FLOW_VARIABLES = WORK_HOME=$(TOP_BUILD)/orfs DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  BANK_LEF=$(abspath $(BANK_LEF)) BANK_LIB=$(abspath $(BANK_LIB)) TOP_RESIZE_TCL=$(TOP_RESIZE_TCL)
TOP_FLOW = DESIGN_CONFIG=flow/top/config.mk $(TOP_FLOW_VARIABLES)
TOP_IMPORTED = -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_FLOOR_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
TOP_PLACE_STAGES := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# A change of settings, hooks or constraints up to placement imports the netlist again, which
# redoes every layout stage. The hooks of the later stages are inputs of those stages alone.
TOP_PLACE_HOOKS := die partitions tapcell pdn pins place_guides channels regions repair_place
TOP_LAYOUT_INPUTS := $(foreach hook,$(TOP_PLACE_HOOKS),flow/top/$(hook).tcl) flow/top/config.mk \
  flow/scan_swap.tcl flow/scan_stitch.tcl $(TOP_RESIZE_TCL) $(TOP_SDC)

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(BANK_LEF) $(BANK_LIB) $(TOP_LAYOUT_INPUTS)
	touch $(TOP_NETLIST)
	$(orfs) $(TOP_FLOW) synth

top-floorplan: $(TOP_RESULTS)/1_synth.odb
	$(orfs) $(TOP_FLOW) $(TOP_IMPORTED) floorplan
	$(foreach stage,$(TOP_FLOOR_STAGES),$(call write_def,$(TOP_RESULTS)/$(stage).odb,$(TOP_RESULTS)/$(stage).def) &&) true

top-place: top-floorplan $(BANK_POWER)
	$(orfs) $(TOP_FLOW) $(TOP_IMPORTED) place
	$(foreach stage,$(TOP_PLACE_STAGES),$(call write_def,$(TOP_RESULTS)/$(stage).odb,$(TOP_RESULTS)/$(stage).def) &&) true
	cp $(TOP_RESULTS)/3_5_place_dp.def $(TOP_BUILD)/placed.def
	$(top_picture)
	$(top_report)

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(BANK_LEF)

define top_picture
mkdir -p runs
DEF_IN=$(TOP_BUILD)/placed.def IMAGE=$(abspath runs/top_placed.png) PICTURE_LEFS="$(TOP_LEFS)" \
  QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
  || (tail $(TOP_BUILD)/picture.log; false)
endef

# Worst paths at the slow corner, the spine's figures, the partition pins off track, an early drop
# estimate and the congestion estimate.
define top_report
mkdir -p $(TOP_BUILD)/reports
$(call pnr_script,flow/report_timing.tcl,$(TOP_BUILD)/reports/timing_ss.log,\
  LIB_FILES="$(SLOW_LIBS) $(BANK_LIB)" ODB_IN=$(TOP_RESULTS)/3_5_place_dp.odb SDC_IN=$(TOP_RESULTS)/3_place.sdc)
$(call pnr_script,flow/top/report_place.tcl,$(TOP_BUILD)/reports/place.log,\
  REPORT_LIBS="$(SLOW_LIBS) $(BANK_LIB)" TOP_ODB=$(TOP_RESULTS)/3_5_place_dp.odb \
  TOP_SDC=$(TOP_RESULTS)/3_place.sdc BANK_POWER=$(BANK_POWER) REPORT_DIR=$(TOP_BUILD)/reports)
cat $(TOP_BUILD)/reports/summary.txt
endef

top-picture:
	$(top_picture)

top-report:
	$(top_report)

clean-top:
	rm -rf $(TOP_BUILD)/orfs $(TOP_BUILD)/views $(TOP_BUILD)/reports $(TOP_BUILD)/placed.def
