NUM_CORES ?= 4
export FLOW_HOME ?= /opt/orfs/flow

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_DONT_USE := DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

include tools/tools.mk
include scripts/checks.mk

SIGNOFF := signoff

.PHONY: all bank-synth bank-floorplan bank-gpl bank-place bank-timing bank-picture bank-check \
  bank-equiv ci-bank clean-bank ci bench model FORCE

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
CI_STEPS := signoff-bank signoff-top bank-flow bank-checks bank-equiv early-bank top-synth \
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
# model. Each run has its own log, and all of them run before the verdict.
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
	  if $(call simulate,$$bench_top,$$sources,$$includes,$$plusargs) > $$log 2>&1; then \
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

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: the partition to GDS, its views and its sign-off, then the
# top to GDS and its sign-off, then the project's own checks.
signoff:
	$(MAKE) --no-print-directory bank-final bank-views bank-clock-model
	$(MAKE) --no-print-directory bank-signoff
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory checks

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlists, parasitics and constraints of both levels, with the
# partition's clock model. The parasitics are those that sign-off extracted.
HANDOFF := build/handoff

handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/smu_bank $(HANDOFF)/buchu_smu
	cp build/smu_bank/final.gds build/smu_bank/final.v build/smu_bank/final.def $(HANDOFF)/smu_bank/
	cp build/smu_bank/views/smu_bank.lef build/smu_bank/views/smu_bank_*.lib $(HANDOFF)/smu_bank/
	cp build/smu_bank/views/smu_bank_clock.json $(HANDOFF)/smu_bank/
	cp build/signoff/smu_bank/parasitics/*.spef $(HANDOFF)/smu_bank/
	cp constraints/smu_bank_*.sdc $(HANDOFF)/smu_bank/
	cp build/buchu_smu/final.gds build/buchu_smu/final.v build/buchu_smu/final.def $(HANDOFF)/buchu_smu/
	cp build/signoff/buchu_smu/parasitics/*.spef $(HANDOFF)/buchu_smu/
	cp constraints/buchu_smu_*.sdc $(HANDOFF)/buchu_smu/
	ls -R $(HANDOFF)

.PHONY: signoff handoff
