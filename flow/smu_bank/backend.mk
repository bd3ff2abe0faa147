include tools/backend.mk

.PHONY: bank-cts bank-route bank-final bank-views bank-clock-model bank-signoff bank-routed-picture bank-final-timing

# Sub-makes read the same files as this one.
BANK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# CLOCK TREE
bank-cts: bank-place
	$(orfs) $(BANK_FLOW) $(BANK_IMPORTED) cts
	$(call write_def,$(BANK_RESULTS)/4_cts.odb,$(BANK_RESULTS)/4_cts.def)

# ROUTING
bank-route: bank-cts
	$(orfs) $(BANK_FLOW) $(BANK_IMPORTED) route
	$(call write_def,$(BANK_RESULTS)/5_1_grt.odb,$(BANK_RESULTS)/5_1_grt.def)
	$(call write_def,$(BANK_RESULTS)/5_route.odb,$(BANK_RESULTS)/5_route.def)

# GDS, FINAL DEF AND NETLIST
# Copies keep the flow's dates, so the views are written again only for a new layout.
bank-final: bank-route
	$(orfs) $(BANK_FLOW) $(BANK_IMPORTED) finish
	cp -p $(BANK_RESULTS)/6_final.gds $(BANK)/final.gds
	cp -p $(BANK_RESULTS)/6_final.def $(BANK)/final.def
	cp -p $(BANK_RESULTS)/6_final.v $(BANK)/final.v
	$(BANK_MAKE) bank-final-timing bank-routed-picture

# TIMING AND CELL REPORTS
# Each mode and corner is timed in a session of its own on the extracted wires.
BANK_REPORTS := $(BANK)/reports
BANK_TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(BANK_REPORTS)/final_$(mode)_$(corner).txt))

bank-final-timing: $(BANK_TIMING_REPORTS)
	cat $^

# $* is MODE_CORNER.
$(BANK_REPORTS)/final_%.txt: $(BANK)/final.gds flow/report_corner.tcl
	$(call backend_script,flow/report_corner.tcl,$(@:.txt=.log),\
	  REPORT_LIBS="$(BANK_CORNER_LIBS_$(lastword $(subst _, ,$*)))" REPORT_ODB=$(BANK_RESULTS)/6_final.odb \
	  REPORT_SPEF=$(BANK_RESULTS)/6_final.spef REPORT_SDC=constraints/smu_bank_$(firstword $(subst _, ,$*)).sdc \
	  REPORT_MODE=$(firstword $(subst _, ,$*)) REPORT_CORNER=$(lastword $(subst _, ,$*)) \
	  REPORT_CELLS=partition REPORT_OUT=$@)

bank-routed-picture:
	mkdir -p runs
	DEF_IN=$(BANK)/final.def IMAGE=runs/smu_bank_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/smu_bank/routed_picture.tcl > $(BANK)/routed_picture.log 2>&1 \
	  || (tail $(BANK)/routed_picture.log; false)

# VIEWS
# Each corner's timing model is written in a session of its own, because with
# several corners loaded every model takes the slow clock-to-output. The
# constraints are the flow's, with scan free so that the model holds the shift
# paths too, and without the driving cell, which would be counted into every arc.
BANK_VIEWS := $(BANK)/views
BANK_CORNER_LIBS_SS = $(SLOW_LIBS)
BANK_CORNER_LIBS_TT = $(subst _SS_,_TT_,$(SLOW_LIBS))
BANK_CORNER_LIBS_FF = $(subst _SS_,_FF_,$(SLOW_LIBS))
BANK_VIEW_FILES := $(BANK_VIEWS)/smu_bank.lef $(foreach corner,SS TT FF,$(BANK_VIEWS)/smu_bank_$(corner).lib)
BANK_SPEF := $(BANK_RESULTS)/6_final.spef

bank-views: bank-final
	$(BANK_MAKE) $(BANK_VIEW_FILES)

$(BANK_VIEWS)/smu_bank_views.sdc: constraints/smu_bank_flow.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(BANK_VIEWS)/smu_bank.lef $(BANK_VIEWS)/smu_bank_SS.lib &: $(BANK)/final.def $(BANK_VIEWS)/smu_bank_views.sdc flow/smu_bank/views.tcl
	$(call backend_script,flow/smu_bank/views.tcl,$(BANK_VIEWS)/smu_bank_SS.log,\
	  VIEW_ODB=$(BANK_RESULTS)/6_final.odb VIEW_SPEF=$(BANK_SPEF) VIEW_SDC=$(BANK_VIEWS)/smu_bank_views.sdc \
	  VIEW_LIBS="$(BANK_CORNER_LIBS_SS)" VIEW_LIB=$(BANK_VIEWS)/smu_bank_SS.lib VIEW_LEF=$(BANK_VIEWS)/smu_bank.lef)

$(BANK_VIEWS)/smu_bank_TT.lib $(BANK_VIEWS)/smu_bank_FF.lib: $(BANK_VIEWS)/smu_bank_%.lib: $(BANK)/final.def $(BANK_VIEWS)/smu_bank_views.sdc flow/smu_bank/views.tcl
	$(call backend_script,flow/smu_bank/views.tcl,$(BANK_VIEWS)/smu_bank_$*.log,\
	  VIEW_ODB=$(BANK_RESULTS)/6_final.odb VIEW_SPEF=$(BANK_SPEF) VIEW_SDC=$(BANK_VIEWS)/smu_bank_views.sdc \
	  VIEW_LIBS="$(BANK_CORNER_LIBS_$*)" VIEW_LIB=$@)

# CLOCK MODEL
# Insertion from the clk port to the flops and to the SRAM clock pins, at every
# corner, for the top's tree to balance against. The corners share one session,
# which gave the same fast-corner figures as a session with that corner alone.
bank-clock-model: bank-final
	$(BANK_MAKE) $(BANK_VIEWS)/smu_bank_clock.json
	cat $(BANK_VIEWS)/smu_bank_clock.json

$(BANK_VIEWS)/smu_bank_clock.json: $(BANK)/final.def $(BANK_VIEWS)/smu_bank_views.sdc flow/clock_model.tcl
	$(call backend_script,flow/clock_model.tcl,$(BANK_VIEWS)/smu_bank_clock.log,\
	  MODEL_ODB=$(BANK_RESULTS)/6_final.odb MODEL_SPEF=$(BANK_SPEF) MODEL_SDC=$(BANK_VIEWS)/smu_bank_views.sdc \
	  MODEL_CORNERS="SS TT FF" MODEL_LIBS_SS="$(BANK_CORNER_LIBS_SS)" MODEL_LIBS_TT="$(BANK_CORNER_LIBS_TT)" \
	  MODEL_LIBS_FF="$(BANK_CORNER_LIBS_FF)" MODEL_OUT=$@)

# SIGN-OFF
bank-signoff: bank-final
	$(SIGNOFF) run signoff/smu_bank.toml $(SIGNOFF_BARS) --out build/signoff/smu_bank -j $(NUM_CORES)
