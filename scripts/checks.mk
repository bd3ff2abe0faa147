include tools/checks.mk

# OWN CHECKS
# The targets that sign-off does not measure, on each level's sign-off outputs.
# Every check runs, whatever the ones before it gave, and is counted.
CHECKS := build/checks
CHECK_BANK ?= build/signoff/smu_bank
CHECK_TOP ?= build/signoff/buchu_smu
CHECK_DESIGN ?= design.json
CHECK_STEPS := scan known area flat-timing flat-clock ir sram-gate

# Sub-makes read the same files as this one.
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks $(addprefix check-,$(CHECK_STEPS)) check-scan-bank check-scan-top check-libraries \
  flat-timing-run flat-clock-run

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
# FLAT_LEVEL=bank runs the same scripts on the partition alone.
FLAT_LEVEL ?= top
ifeq ($(FLAT_LEVEL),bank)
FLAT_TOP := smu_bank
FLAT_NETLISTS := $(CHECK_BANK)/layout/final.v
FLAT_PARASITICS := - $(CHECK_BANK)/parasitics
FLAT_SDC_PREFIX := constraints/smu_bank
FLAT_BLOCK :=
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
flat_variables = FLAT_LIBS="$(call corner_libs,$(2))" FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP=$(FLAT_TOP) \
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
