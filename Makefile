NUM_CORES ?= 4
export FLOW_HOME ?= /opt/orfs/flow

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_DONT_USE := DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

include tools/tools.mk
include scripts/checks.mk

SIGNOFF := signoff

.PHONY: all bank-synth bank-floorplan bank-gpl bank-place bank-timing bank-picture bank-check \
  bank-equiv ci-bank clean-bank ci bench model proof FORCE

all: bank-place top-synth

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when they
# change, so a stage is redone for a change of content and not of date.
# $(call stamp,files)
stamp = mkdir -p $(@D) && sha256sum $(1) | cmp -s - $@ || sha256sum $(1) > $@

FORCE:

# PARTITION SYNTHESIS
BANK := build/smu_bank
BANK_NETLIST := $(BANK)/synth/smu_bank.v
BANK_SYNTH_INPUTS := $(RTL) constraints/smu_bank_func.sdc tools/synth.tcl

bank-synth: $(BANK_NETLIST)

$(BANK)/synth.sum: FORCE
	@$(call stamp,$(BANK_SYNTH_INPUTS))

$(BANK_NETLIST): $(BANK)/synth.sum
	$(call synthesize,smu_bank,$(BANK)/synth,constraints/smu_bank_func.sdc,$(RTL),)
	grep -m1 -E "^ +[0-9]+ +[0-9.]+ cells$$" $(BANK)/synth/synth.log

# PARTITION LAYOUT
# The platform sets its own list of cells not to use, so ours goes on the command line.
BANK_RESULTS := $(BANK)/orfs/results/asap7/smu_bank/base
BANK_FLOW := DESIGN_CONFIG=flow/smu_bank/config.mk WORK_HOME=$(BANK)/orfs \
  SYNTH_NETLIST_FILES=$(BANK_NETLIST) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
# The netlist is imported once; later calls must not redo the import.
BANK_IMPORTED := -o $(abspath $(BANK_RESULTS))/1_2_yosys.v -o $(abspath $(BANK_RESULTS))/1_2_yosys.sdc \
  -o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc
BANK_FLOOR_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn

# A change of netlist, settings, hooks or constraints imports the netlist again,
# which redoes every layout stage.
BANK_LAYOUT_INPUTS = $(BANK_NETLIST) $(filter-out flow/report_corner.tcl,$(wildcard flow/smu_bank/* flow/*.tcl)) \
  constraints/smu_bank_flow.sdc

$(BANK)/layout.sum: $(BANK_NETLIST) FORCE
	@$(call stamp,$(BANK_LAYOUT_INPUTS))

$(BANK_RESULTS)/1_synth.odb: $(BANK)/layout.sum
	touch $(BANK_NETLIST)
	$(orfs) $(BANK_FLOW) synth

bank-floorplan: $(BANK_RESULTS)/1_synth.odb
	$(orfs) $(BANK_FLOW) $(BANK_IMPORTED) floorplan
	$(foreach stage,$(BANK_FLOOR_STAGES),$(call write_def,$(BANK_RESULTS)/$(stage).odb,$(BANK_RESULTS)/$(stage).def) &&) true

bank-gpl: bank-floorplan
	$(orfs) $(BANK_FLOW) $(BANK_IMPORTED) 3_3_place_gp
	$(call write_def,$(BANK_RESULTS)/3_3_place_gp.odb,$(BANK_RESULTS)/3_3_place_gp.def)

bank-place: bank-gpl
	$(orfs) $(BANK_FLOW) $(BANK_IMPORTED) place
	$(call write_def,$(BANK_RESULTS)/3_5_place_dp.odb,$(BANK_RESULTS)/3_5_place_dp.def)
	cp $(BANK_RESULTS)/3_5_place_dp.def $(BANK)/placed.def
	$(MAKE) --no-print-directory bank-timing bank-picture bank-check

bank-timing:
	mkdir -p $(BANK)/reports
	$(call report_timing,$(BANK_RESULTS)/3_5_place_dp.odb,constraints/smu_bank_func.sdc,$(BANK)/reports/place_timing.rpt)
	grep -E "^(tns|wns|worst slack)" $(BANK)/reports/place_timing.rpt

bank-picture:
	mkdir -p runs
	DEF_IN=$(BANK)/placed.def IMAGE=runs/smu_bank_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(BANK)/picture.log 2>&1 || (tail $(BANK)/picture.log; false)

bank-equiv: ci-bank-equiv

bank-check:
	DEF=$(BANK)/placed.def CONFIG=flow/smu_bank/config.mk \
	  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

clean-bank:
	rm -rf $(BANK)

# TOP LEVEL
include flow/top/top.mk
include flow/smu_bank/backend.mk
include flow/top/backend.mk

# CI
# Every step runs, whatever the ones before it gave, and is counted. A sign-off
# run passes with SIGNOFF PASS, OPEN or PARTIAL, which all exit 0.
CI := build/ci
CI_STEPS := signoff-bank signoff-top sram-gate ldq-order ingress-order bank-flow bank-checks bank-equiv early-bank top-synth \
  early-top floorplan

ci:
	@rm -rf $(CI)/logs && mkdir -p $(CI)/logs; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI)/logs/$$step.log 2>&1; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$verdict $$step ($$(($$(date +%s) - start)) s, $(CI)/logs/$$step.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff-bank:
	$(SIGNOFF) run signoff/smu_bank.toml --only lock,design,bench,mutants,coverage --out $(CI)/signoff_smu_bank -j $(NUM_CORES)

ci-signoff-top:
	$(SIGNOFF) run signoff/buchu_smu.toml --only lock,design,bench,mutants,coverage --out $(CI)/signoff_buchu_smu -j $(NUM_CORES)

# The SRAM wrapper and its clock gate, in a unit bench.
ci-sram-gate:
	$(MAKE) --no-print-directory check-sram-gate CHECKS=$(CI)/checks

# The load queue against the ordering rules, in a unit bench.
ci-ldq-order:
	$(MAKE) --no-print-directory check-ldq-order CHECKS=$(CI)/checks

# The hub ingress against the ordering rules, in a unit bench.
ci-ingress-order:
	$(MAKE) --no-print-directory check-ingress-order CHECKS=$(CI)/checks

# The partition flow through global placement, in a folder of its own. The checks
# then fail on a constraint that matches nothing, an unconstrained endpoint, an
# illegal macro or an unjoined supply pin, and equivalence is proved on that
# netlist. The constraints are read both with scan free, as the flow has them,
# and in the functional mode.
BANK_CI := $(CI)/smu_bank
BANK_CI_RESULTS := $(BANK_CI)/orfs/results/asap7/smu_bank/base
BANK_CI_FLOW := DESIGN_CONFIG=flow/smu_bank/config.mk WORK_HOME=$(BANK_CI)/orfs \
  SYNTH_NETLIST_FILES=$(BANK_CI)/synth/smu_bank.v DONT_USE_CELLS="$(SYNTH_DONT_USE)"

ci-bank-flow:
	rm -rf $(BANK_CI)
	$(call synthesize,smu_bank,$(BANK_CI)/synth,constraints/smu_bank_func.sdc,$(RTL),)
	$(orfs) $(BANK_CI_FLOW) synth
	$(orfs) $(BANK_CI_FLOW) -o $(abspath $(BANK_CI_RESULTS))/1_2_yosys.v \
	  -o $(abspath $(BANK_CI_RESULTS))/1_2_yosys.sdc 3_3_place_gp
	$(call write_def,$(BANK_CI_RESULTS)/3_3_place_gp.odb,$(BANK_CI)/global_place.def)

ci-bank-checks:
	$(call pnr_check,$(BANK_CI_RESULTS)/3_3_place_gp.odb,constraints/smu_bank_flow.sdc,$(BANK_CI)/check_flow.json)
	$(call pnr_check,$(BANK_CI_RESULTS)/3_3_place_gp.odb,constraints/smu_bank_func.sdc,$(BANK_CI)/check_func.json)

ci-bank-equiv:
	$(call equivalence,$(BANK_CI_RESULTS)/3_3_place_gp.odb,smu_bank,$(BANK_CI)/equiv,$(RTL),$(BANK_CI)/synth/stages)

ci-early-bank:
	$(SIGNOFF) run signoff/smu_bank.toml --early $(BANK_CI)/global_place.def --out $(CI)/early_smu_bank -j $(NUM_CORES)

ci-top-synth:
	rm -rf $(CI)/buchu_smu
	$(call synthesize,buchu_smu,$(CI)/buchu_smu/synth,constraints/buchu_smu_func.sdc,$(RTL),smu_bank)

ci-early-top:
	$(SIGNOFF) run signoff/buchu_smu.toml --early $(CI)/buchu_smu/synth/buchu_smu.v --out $(CI)/early_buchu_smu -j $(NUM_CORES)

ci-floorplan:
	DEF=$(BANK_CI)/global_place.def CONFIG=flow/smu_bank/config.mk \
	  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# The CI steps that concern the partition alone, as before.
ci-bank: ci-bank-flow
	$(MAKE) --no-print-directory ci-bank-checks ci-bank-equiv ci-floorplan

# BENCH
# Every run that design.json lists, in the simulator, with the kit's clock gate
# model. Each run has its own log, and all of them run before the verdict. The
# bench prints its verdict as the last line and the simulator exits 0 either way,
# so a run passes only on both.
BENCH := build/bench

bench:
	@rm -rf $(BENCH) && mkdir -p $(BENCH); \
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH)/runs.txt; \
	sources="$$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + ["model/fakeram_256x64.sv"] + d["bench"]["files"]))')"; \
	includes="$$(python3 -c 'import json; print(" ".join("-I " + d for d in json.load(open("design.json"))["bench"]["inc"]))')"; \
	bench_top="$$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')"; \
	passed=0; failed=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); \
	  log=$(BENCH)/run$$run.log; \
	  if $(call simulate,$$bench_top,$$sources,$$includes,$$plusargs) > $$log 2>&1 \
	    && tail -1 $$log | grep -qx "BENCH PASS"; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$verdict $$plusargs ($$log)"; \
	done < $(BENCH)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$run -gt 0 && test $$failed -eq 0

# PROTOCOL MODELS
model:
	model/protocol/run.sh

# FORMAL PROOF
# Mutant 19 of the partition, proved unreachable at the top for each bank.
PROOF_SBY ?= formal/mutant19.sby
PROOF_TIMEOUT ?= 3600

proof:
	PROOF_TIMEOUT=$(PROOF_TIMEOUT) PROOF_JOBS=$(NUM_CORES) formal/run.sh $(PROOF_SBY)

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: the partition to GDS, its views and its sign-off, then the
# top to GDS and its sign-off, then the project's own checks. The sign-offs run one
# after the other, because two of them side by side outgrow the machine's memory.
# Both sign-offs hold the release bars, so this run is also the release run. A
# failing sign-off or check does not stop the steps after it.
# The run's commit is written first, for the hand-off manifest; RUN names the run.
RUN ?= signoff
RUN_FILE := build/run.txt
SIGNOFF_BARS ?=

signoff:
	mkdir -p build
	echo "run=$(RUN) commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!runs/*.png' || echo -modified)" > $(RUN_FILE)
	$(MAKE) --no-print-directory bank-final bank-views bank-clock-model
	@failed=0; \
	for step in bank-signoff top-final cells top-signoff checks; do \
	  $(MAKE) --no-print-directory $$step SIGNOFF_BARS=--release || { failed=$$((failed + 1)); echo "FAIL $$step"; }; \
	done; \
	test $$failed -eq 0

# PLACED CELLS BY CLASS
cells:
	python3 scripts/cell_classes.py --lef $(BANK)/views/smu_bank.lef --json build/cells.json \
	  $(TOP_BUILD)/final.def $(BANK)/final.def

# HAND-OFF VIEWS
# Every view comes from the databases and sign-off outputs of the last make signoff,
# and none may be older than its level's database.
HANDOFF := build/handoff
TOP_DATABASE := $(TOP_RESULTS)/6_final.odb
BANK_DATABASE := $(BANK_RESULTS)/6_final.odb
SIGNOFF_BANK := build/signoff/smu_bank
SIGNOFF_TOP := build/signoff/buchu_smu
handoff_copy = --copy $(1) $(2) $(3)

handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	python3 scripts/handoff.py --out $(HANDOFF) --run $(RUN_FILE) \
	  $(call handoff_copy,smu_bank/smu_bank.gds,$(BANK)/final.gds,$(BANK_DATABASE)) \
	  $(call handoff_copy,smu_bank/smu_bank.lef,$(BANK)/views/smu_bank.lef,$(BANK_DATABASE)) \
	  $(foreach corner,SS TT FF,$(call handoff_copy,smu_bank/smu_bank_$(corner).lib,$(BANK)/views/smu_bank_$(corner).lib,$(BANK_DATABASE))) \
	  $(call handoff_copy,smu_bank/smu_bank.v,$(SIGNOFF_BANK)/layout/final.v,$(BANK_DATABASE)) \
	  --extracted smu_bank/smu_bank_kit_rc.spef $(BANK_DATABASE) $(foreach corner,SS TT FF,$(SIGNOFF_BANK)/parasitics/$(corner).spef) \
	  $(foreach mode,func shift,$(call handoff_copy,smu_bank/smu_bank_$(mode).sdc,constraints/smu_bank_$(mode).sdc,constraints/smu_bank_$(mode).sdc)) \
	  --budgets smu_bank/smu_bank_budgets constraints/smu_bank_func.sdc doc/plan.rst \
	  --clock-model smu_bank $(BANK)/views/smu_bank_clock.json \
	  $(call handoff_copy,buchu_smu/buchu_smu.gds,$(TOP_BUILD)/final.gds,$(TOP_DATABASE)) \
	  $(call handoff_copy,buchu_smu/buchu_smu.v,$(SIGNOFF_TOP)/layout/final.v,$(TOP_DATABASE)) \
	  --extracted buchu_smu/buchu_smu_kit_rc.spef $(TOP_DATABASE) $(foreach corner,SS TT FF,$(SIGNOFF_TOP)/parasitics/$(corner).spef) \
	  $(foreach mode,func shift,$(call handoff_copy,buchu_smu/buchu_smu_$(mode).sdc,constraints/buchu_smu_$(mode).sdc,constraints/buchu_smu_$(mode).sdc)) \
	  $(call handoff_copy,flat/buchu_smu_flat.v,$(CHECKS)/buchu_smu_flat.v,$(TOP_DATABASE)) \
	  $(foreach corner,SS TT FF,$(call handoff_copy,flat/clock_$(corner).rpt,$(CHECKS)/flat_top/clock_$(corner).log,$(TOP_DATABASE))) \
	  $(foreach run,func_SS func_FF shift_SS shift_FF,$(call handoff_copy,flat/timing_$(run).rpt,$(CHECKS)/flat_top/timing_$(run).log,$(TOP_DATABASE)))
	cat $(HANDOFF)/MANIFEST

.PHONY: signoff handoff cells
