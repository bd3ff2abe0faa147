include tools/checks.mk

# OWN CHECKS
# The targets that sign-off does not measure, on each level's sign-off outputs.
# Every check runs, whatever the ones before it gave, and is counted.
CHECKS := build/checks
CHECK_BANK ?= build/signoff/smu_bank
CHECK_TOP ?= build/signoff/buchu_smu
CHECK_DESIGN ?= design.json
CHECK_STEPS := scan known area flat-timing flat-clock ir sram-gate power

# Sub-makes read the same files as this one.
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks $(addprefix check-,$(CHECK_STEPS)) check-scan-bank check-scan-top check-libraries \
  flat-timing-run flat-clock-run grade-classes

checks:
	@rm -rf $(CHECKS)/logs && mkdir -p $(CHECKS)/logs; \
	passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  if $(CHECK_MAKE) check-$$step > $(CHECKS)/logs/$$step.log 2>&1; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$verdict $$step ($(CHECKS)/logs/$$step.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LIBRARIES
# Run-time copies for the checks, outside the kit. The clock gate's arcs lose
# their conditions, because with the test enable held at 1 the timer otherwise
# passes no edge through the gate and times nothing behind it in shift mode.
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LIBS := $(CHECKS)/lib
corner_libs = $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(KIT_LIB)/fakeram_256x64.lib

check-libraries:
	mkdir -p $(CHECK_LIBS)
	for lib in $(KIT_LIB)/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib; do \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(CHECK_LIBS)/$$(basename $$lib) || exit 1; \
	done
	yosys -q -p "$(foreach lib,$(filter-out %fakeram_256x64.lib,$(call corner_libs,SS)), \
	  read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(CHECKS)/cells.v" \
	  > $(CHECKS)/cells.log 2>&1 || (tail $(CHECKS)/cells.log; false)

# SCAN SHIFT
# Every chain is traced in the netlist, then shifted in simulation, and its
# output must repeat its input after exactly its length in flops.
check-scan: check-scan-bank check-scan-top

check-scan-bank: check-libraries
	mkdir -p $(CHECKS)/scan_bank
	$(call scan_shift,$(CHECKS)/scan_bank,,$(CHECK_BANK)/layout/final.v)
	python3 scripts/scan_chains.py --top smu_bank --chains 10 --out $(CHECKS)/scan_bank/chains.json \
	  --log $(CHECKS)/scan_bank/sim.log $(CHECK_BANK)/layout/final.v

check-scan-top: check-libraries
	mkdir -p $(CHECKS)/scan_top
	$(call scan_shift,$(CHECKS)/scan_top,+define+TOP_LEVEL,$(CHECK_TOP)/layout/final.v $(CHECK_BANK)/layout/final.v)
	python3 scripts/scan_chains.py --top buchu_smu --chains 65 --out $(CHECKS)/scan_top/chains.json \
	  --log $(CHECKS)/scan_top/sim.log $(CHECK_TOP)/layout/final.v $(CHECK_BANK)/layout/final.v

# KNOWN CONTROL OUTPUTS
check-known:
	mkdir -p $(CHECKS)/known
	$(call known_after_reset,$(CHECKS)/known,$$(python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))') model/fakeram_256x64.sv)

# AREA TARGETS
check-area:
	python3 scripts/area_targets.py \
	  $(foreach flavor,R L SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  --lef $(KIT_LEF)/fakeram_256x64.lef --lef build/smu_bank/views/smu_bank.lef \
	  --level smu_bank:$(CHECK_BANK)/layout/final.def:4 --level buchu_smu:$(CHECK_TOP)/layout/final.def:1

# FLAT TIMING
# FLAT_LEVEL=bank runs the same scripts on the partition alone, and
# FLAT_LEVEL=spine on the top alone with the partition's timing views.
FLAT_LEVEL ?= top
CHECK_VIEWS ?= build/smu_bank/views
ifeq ($(FLAT_LEVEL),bank)
FLAT_TOP := smu_bank
FLAT_NETLISTS := $(CHECK_BANK)/layout/final.v
FLAT_PARASITICS := - $(CHECK_BANK)/parasitics
FLAT_SDC_PREFIX := constraints/smu_bank
FLAT_BLOCK :=
else ifeq ($(FLAT_LEVEL),spine)
FLAT_TOP := buchu_smu
FLAT_NETLISTS := $(CHECK_TOP)/layout/final.v
FLAT_PARASITICS := - $(CHECK_TOP)/parasitics
FLAT_SDC_PREFIX := constraints/buchu_smu
FLAT_BLOCK :=
FLAT_VIEW_LIB = $(CHECK_VIEWS)/smu_bank_$(1).lib
else
FLAT_TOP := buchu_smu
FLAT_NETLISTS := $(CHECKS)/buchu_smu_flat.v
FLAT_PARASITICS := - $(CHECK_TOP)/parasitics $(foreach bank,0 1 2 3,u_bank$(bank) $(CHECK_BANK)/parasitics)
FLAT_SDC_PREFIX := constraints/buchu_smu
FLAT_BLOCK := smu_bank
endif
FLAT := $(CHECKS)/flat_$(FLAT_LEVEL)

# The whole slice in one netlist: the top's, then the partition's module.
$(CHECKS)/buchu_smu_flat.v: $(CHECK_TOP)/layout/final.v $(CHECK_BANK)/layout/final.v
	mkdir -p $(@D)
	cat $^ > $@

# $(call flat_variables,mode,corner,role)
flat_variables = FLAT_LIBS="$(call corner_libs,$(2)) $(call FLAT_VIEW_LIB,$(2))" FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP=$(FLAT_TOP) \
  FLAT_PARASITICS="$(FLAT_PARASITICS)" FLAT_CORNER=$(2) FLAT_ROLE=$(3) FLAT_MODE=$(1) \
  FLAT_SDC=$(FLAT_SDC_PREFIX)_$(1).sdc FLAT_BLOCK=$(FLAT_BLOCK) FLAT_BLOCK_SDC=constraints/smu_bank_$(1).sdc

# Setup is judged at the slow corner and hold at both.
FLAT_RUNS := func:SS:slow func:FF:fast shift:SS:slow shift:FF:fast

check-flat-timing: check-libraries $(FLAT_NETLISTS)
	mkdir -p $(FLAT)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; role=$${rest#*:}; \
	  $(CHECK_MAKE) flat-timing-run MODE=$$mode CORNER=$$corner ROLE=$$role || failed=1; \
	done; \
	test $$failed -eq 0

flat-timing-run:
	$(call flat_session,scripts/flat_timing.tcl,$(FLAT)/timing_$(MODE)_$(CORNER).log,$(call flat_variables,$(MODE),$(CORNER),$(ROLE)))

# SETUP BY CLASS
# Setup paths at the slow corner in func, sorted by class, at one level
# (FLAT_LEVEL bank, spine or top). Endpoints within GRADE_SLACK_PS of failing
# are counted; the worst path of each class is printed in full.
GRADE_SLACK_PS ?= 100

grade-classes: check-libraries $(FLAT_NETLISTS)
	mkdir -p $(FLAT)
	GRADE_LEVEL=$(FLAT_LEVEL) GRADE_SLACK_PS=$(GRADE_SLACK_PS) $(call flat_variables,func,SS,slow) \
	  $(PNR_EXE) -threads $(NUM_CORES) -exit scripts/grade_classes.tcl > $(FLAT)/grade_func_SS.log 2>&1; \
	  status=$$?; grep -E "^GRADE|^Error|^\[ERROR" $(FLAT)/grade_func_SS.log; exit $$status

# FLAT CLOCKS
check-flat-clock: check-libraries $(FLAT_NETLISTS)
	mkdir -p $(FLAT)
	@failed=0; \
	for corner in SS FF TT; do \
	  $(CHECK_MAKE) flat-clock-run CORNER=$$corner || failed=1; \
	done; \
	test $$failed -eq 0

flat-clock-run:
	$(call flat_session,scripts/flat_clock.tcl,$(FLAT)/clock_$(CORNER).log,$(call flat_variables,func,$(CORNER),))

# IR DROP
# The static drops of the levels add, rail by rail.
check-ir:
	python3 scripts/ir_levels.py $(CHECK_BANK)/report.json $(CHECK_TOP)/report.json

# SRAM CLOCK GATE
# SRAM_GATE_RTL takes another copy of the wrapper in place of the design's.
SRAM_GATE_RTL ?= rtl/smu_sram.sv

.PHONY: check-sram-gate

check-sram-gate:
	mkdir -p $(CHECKS)/sram_gate
	$(call sram_gate,$(CHECKS)/sram_gate,$(SRAM_GATE_RTL) rtl/smu_icg.sv model/fakeram_256x64.sv)

# LOAD QUEUE ORDER
# LDQ_ORDER_RTL takes another copy of the load queue in place of the design's.
LDQ_ORDER_RTL ?= rtl/smu_ldq.sv
LDQ_ORDER_SEED ?= 1

.PHONY: check-ldq-order

check-ldq-order:
	mkdir -p $(CHECKS)/ldq_order
	$(call ldq_order,$(CHECKS)/ldq_order,$(LDQ_ORDER_RTL),$(LDQ_ORDER_SEED))

# INGRESS ORDER
# INGRESS_ORDER_RTL takes another copy of the ingress in place of the design's.
INGRESS_ORDER_RTL ?= rtl/smu_ingress.sv
INGRESS_ORDER_SEED ?= 1

.PHONY: check-ingress-order

check-ingress-order:
	mkdir -p $(CHECKS)/ingress_order
	$(call ingress_order,$(CHECKS)/ingress_order,$(INGRESS_ORDER_RTL),$(INGRESS_ORDER_SEED))

# BUFFER CAUSES
# Hold buffers and timing repair cells of both levels, sorted by the pins that
# their chains end on. Any level's databases can be given on the command line.
BUFFER_BANK_DEF ?= $(CHECK_BANK)/layout/final.def
BUFFER_BANK_NETLIST ?= $(CHECK_BANK)/layout/final.v
BUFFER_BANK_LEF ?= build/smu_bank/views/smu_bank.lef
BUFFER_TOP_DEF ?= $(CHECK_TOP)/layout/final.def
BUFFER_TOP_NETLIST ?= $(CHECK_TOP)/layout/final.v
BUFFER_CELLS ?=
BUFFER_OTHER_LIMIT ?= 5
BUFFER_OUT ?= $(CHECKS)/buffer_causes

.PHONY: buffer-causes

buffer-causes:
	python3 -B scripts/buffer_causes.py --out $(BUFFER_OUT) --other-limit $(BUFFER_OTHER_LIMIT) \
	  --lef $(BUFFER_BANK_LEF) $(if $(BUFFER_CELLS),--cells $(BUFFER_CELLS)) \
	  --level smu_bank:$(BUFFER_BANK_DEF):$(BUFFER_BANK_NETLIST):4 \
	  --level buchu_smu:$(BUFFER_TOP_DEF):$(BUFFER_TOP_NETLIST):1

# POWER BREAKDOWN
# Each level's power at TT by group, over the workload window, a stretch without
# requests and the whole bench run, with the activity of the bench on the
# signed-off netlists. The top counts each partition at the partition's own figures.
POWER ?= build/power
POWER_BANK_NETLIST ?= $(CHECK_BANK)/layout/final.v
POWER_BANK_SPEF ?= $(CHECK_BANK)/parasitics/TT.spef
POWER_BANK_DEF ?= build/smu_bank/final.def
POWER_BANK_SIGNOFF ?= $(CHECK_BANK)/report.json
POWER_BANK_VIEW ?= build/smu_bank/views/smu_bank_TT.lib
POWER_TOP_NETLIST ?= $(CHECK_TOP)/layout/final.v
POWER_TOP_SPEF ?= $(CHECK_TOP)/parasitics/TT.spef
POWER_TOP_DEF ?= build/buchu_smu/final.def
POWER_TOP_SIGNOFF ?= $(CHECK_TOP)/report.json

# The bench runs at the core clock of the configuration, as in sign-off.
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["clocks"][0]["period_ns"])')

# In the workload run at 833 ps the init walk ends at 223.7 ns, when the ready
# outputs rise, and the first store is presented at 329.0 ns (244.1 and 349.1 ns
# at 909 ps). Between them only the write of EVICT_THRESH crosses the register
# port. The held signals are checked over the window, so a bench that moves it
# fails here.
POWER_QUIET ?= 224.0:329.0
POWER_WINDOWS := workload:workload_start_ns:workload_end_ns quiet:$(POWER_QUIET) run:0:end

# The macro's read data is timed from the clock edge, and the timer then takes
# no activity for its nets from the dump. The run-time copy times it as an arc
# from the clock instead, which leaves every power table as it is. That arc
# would carry the clock onto the nets of a macro on the ungated clock, and the
# report then fails on clock pins outside the tree. The partition sits on the
# ungated clock, so its view loses those arcs instead.
POWER_MACRO_LIB := $(POWER)/lib/fakeram_256x64.lib
POWER_VIEW_LIB := $(POWER)/lib/smu_bank_TT.lib
POWER_CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

.PHONY: power-breakdown power-libraries power-bank power-top

power-breakdown: power-bank power-top

power-libraries:
	mkdir -p $(POWER)/lib
	sed '/bus(rd_out)/,/cell_rise/s/timing_type : rising_edge;/timing_type : combinational;/' \
	  $(KIT_LIB)/fakeram_256x64.lib > $(POWER_MACRO_LIB)
	grep -q "timing_type : combinational;" $(POWER_MACRO_LIB)
	yosys -q -p "$(foreach lib,$(POWER_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $(POWER)/cells.v" > $(POWER)/cells.log 2>&1 || (tail $(POWER)/cells.log; false)

power-bank: POWER_LEVEL := smu_bank
power-bank: POWER_NETLIST := $(POWER_BANK_NETLIST)
power-bank: POWER_SPEF := $(POWER_BANK_SPEF)
power-bank: POWER_DEF := $(POWER_BANK_DEF)
power-bank: POWER_SIGNOFF := $(POWER_BANK_SIGNOFF)
power-bank: POWER_CLOCKS := clk
power-bank: POWER_HELD := rst_n=1 cfg_clk_en=1 sts_walking=0 st_valid=0 ld_valid=0
power-bank: POWER_LEVEL_LIBS := $(POWER_CELL_LIBS) $(POWER_MACRO_LIB)
power-bank: POWER_PARTITION :=

# The spine's clock gates take the wrapper that the partition's netlist no longer holds.
power-bank: power-libraries
	rm -rf $(POWER)/$(POWER_LEVEL) && mkdir -p $(POWER)/$(POWER_LEVEL)
	$(call power_simulate,$(POWER)/$(POWER_LEVEL),rtl/smu_icg.sv $(POWER_NETLIST) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/smu_bank.json"))["bench"]["files"]))'),,$(POWER_PERIOD_NS))
	$(power_steps)

power-top: POWER_LEVEL := buchu_smu
power-top: POWER_NETLIST := $(POWER_TOP_NETLIST)
power-top: POWER_SPEF := $(POWER_TOP_SPEF)
power-top: POWER_DEF := $(POWER_TOP_DEF)
power-top: POWER_SIGNOFF := $(POWER_TOP_SIGNOFF)
power-top: POWER_CLOCKS := clk reg_clk
power-top: POWER_HELD := rst_n=1 reg_rst_n=1 lsu_st_ready=1 lsu_st_valid=0 lsu_ld_valid=0
power-top: POWER_LEVEL_LIBS := $(POWER_CELL_LIBS) $(POWER_VIEW_LIB)
power-top: POWER_PARTITION := --partition $(POWER)/smu_bank/power.json

power-top: power-libraries
	test -f $(POWER)/smu_bank/power.json || (echo "FAIL: no partition breakdown, run power-bank first"; false)
	python3 scripts/power_breakdown.py view $(POWER_BANK_VIEW) $(POWER_VIEW_LIB)
	rm -rf $(POWER)/$(POWER_LEVEL) && mkdir -p $(POWER)/$(POWER_LEVEL)
	$(call power_simulate,$(POWER)/$(POWER_LEVEL),$(POWER_NETLIST) $(POWER_BANK_NETLIST) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'),+define+POWER_TOP_LEVEL,$(POWER_PERIOD_NS))
	$(power_steps)

define power_steps
python3 scripts/power_breakdown.py activity --netlist $(POWER_NETLIST) --top $(POWER_LEVEL) \
  $(foreach clock,$(POWER_CLOCKS),--clock $(clock)) --vcd $(POWER)/$(POWER_LEVEL)/run.vcd \
  --log $(POWER)/$(POWER_LEVEL)/sim.log $(foreach window,$(POWER_WINDOWS),--window $(window)) \
  --quiet-window quiet $(foreach held,$(POWER_HELD),--hold $(held)) --out $(POWER)/$(POWER_LEVEL)
POWER_LIBS="$(POWER_LEVEL_LIBS)" POWER_NETLISTS=$(POWER_NETLIST) POWER_TOP=$(POWER_LEVEL) \
  POWER_SPEF=$(POWER_SPEF) POWER_SDC=constraints/$(POWER_LEVEL)_func.sdc POWER_OUT=$(POWER)/$(POWER_LEVEL) \
  POWER_MACRO=fakeram_256x64 POWER_WINDOWS="$(foreach window,$(POWER_WINDOWS),$(firstword $(subst :, ,$(window))))" \
  sta -no_splash -no_init -threads $(NUM_CORES) -exit scripts/power_breakdown.tcl > $(POWER)/$(POWER_LEVEL)/timer.log 2>&1 \
  || (grep -v "Warning 1212" $(POWER)/$(POWER_LEVEL)/timer.log | tail; false)
grep -E "^(window|Found)" $(POWER)/$(POWER_LEVEL)/timer.log
python3 scripts/power_breakdown.py report --netlist $(POWER_NETLIST) --top $(POWER_LEVEL) \
  $(foreach clock,$(POWER_CLOCKS),--clock $(clock)) --def $(POWER_DEF) --config signoff/smu_bank.toml \
  --signoff $(POWER_SIGNOFF) --normal-window workload --run-window run --out $(POWER)/$(POWER_LEVEL) $(POWER_PARTITION)
endef

# The breakdown of both levels as one of the checks
.PHONY: check-power

check-power: power-breakdown
