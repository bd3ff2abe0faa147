# ECO 1: STATUS[3] FLUSH DONE
# The released RTL and scripts stay as they are. The change is a patch set in eco/,
# applied to a copy of the sources, and a script on the released routed top.
ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests doc design.json
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_NETLIST := $(ECO)/synth/buchu_smu.v
ECO_RESULTS := $(ECO)/orfs/results/asap7/buchu_smu/base
ECO_SIGNOFF := build/signoff/buchu_smu-eco
RELEASE_PARASITICS := build/signoff/buchu_smu-parasitics

.PHONY: eco-source eco-synth eco-layout eco-final eco-picture eco-signoff eco-checks eco

eco: eco-final
	$(TOP_MAKE) eco-signoff eco-checks

# PATCHED SOURCES
# A patch must apply exactly, without offset or fuzz. The copy's design.json
# names the copied files.
eco-source: $(ECO_SOURCE)/design.json

$(ECO)/source.sum: FORCE
	@$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort))

$(ECO_SOURCE)/design.json: $(ECO)/source.sum
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  log=$(ECO)/$$(basename $$patch .patch).log; \
	  patch -d $(ECO_SOURCE) -p1 -F0 -N --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	    || { cat $$log; exit 1; }; \
	  if grep -E -i "offset|fuzz|failed|reversed|ignor" $$log; then exit 1; fi; \
	done
	python3 -c 'import json, sys; \
	  path = sys.argv[1]; prefix = sys.argv[2] + "/"; design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]; \
	  design["spec"] = prefix + design["spec"]; design["model"] = prefix + design["model"]; \
	  json.dump(design, open(path, "w"), indent=2)' $@ $(ECO_SOURCE)

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCE)/design.json $(TOP_SDC) tools/synth.tcl
	$(call synthesize,buchu_smu,$(ECO)/synth,$(TOP_SDC),$(ECO_RTL),smu_bank)
	grep -m1 -E "^ +[0-9]+ +[0-9.]+ cells$$" $(ECO)/synth/synth.log

# PATCH OF THE ROUTED TOP
# The fan-in cones of the registers in eco/registers.txt are taken from the new
# netlist, down to the registers, ports, partition pins, kept next states and
# nets of the same function that the released netlist already has.
$(ECO)/edits.tcl: $(ECO_NETLIST) $(TOP_BUILD)/final.v $(BANK_LEF) eco/registers.txt scripts/eco_cone.py \
  tools/prove_same.sh
	python3 scripts/eco_cone.py --new $(ECO_NETLIST) --old $(TOP_BUILD)/final.v --top buchu_smu \
	  --lef $(BANK_LEF) $(foreach lib,$(filter-out %fakeram_256x64.lib,$(SLOW_LIBS)),--lib $(lib)) \
	  --registers eco/registers.txt --prover $(abspath tools/prove_same.sh) --tcl $@ --json $(ECO)/cone.json

ECO_FLOW = $(filter-out WORK_HOME=%,$(TOP_BACKEND_FLOW)) WORK_HOME=$(abspath $(ECO)/orfs)

# RELEASED PARASITICS
# Sign-off's own extraction of the released top, in a run of that check alone, so
# that the ECO does not depend on the released top's whole sign-off.
$(RELEASE_PARASITICS)/parasitics/SS.spef $(RELEASE_PARASITICS)/parasitics/FF.spef &: $(TOP_BUILD)/final.gds
	$(SIGNOFF) run signoff/buchu_smu.toml --only parasitics --out $(RELEASE_PARASITICS) -j $(NUM_CORES)
	test -f $(RELEASE_PARASITICS)/parasitics/SS.spef && test -f $(RELEASE_PARASITICS)/parasitics/FF.spef

eco-layout: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(TOP_BUILD)/final.gds $(ECO)/edits.tcl flow/eco/eco.tcl \
  $(RELEASE_PARASITICS)/parasitics/SS.spef $(RELEASE_PARASITICS)/parasitics/FF.spef
	rm -rf $(ECO)/orfs && mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_released.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_released.sdc
	$(orfs) $(ECO_FLOW) ECO_EDITS=$(abspath $(ECO)/edits.tcl) ECO_SUMMARY=$(abspath $(ECO)/summary.txt) \
	  ECO_SPEF_SLOW=$(abspath $(RELEASE_PARASITICS)/parasitics/SS.spef) \
	  ECO_SPEF_FAST=$(abspath $(RELEASE_PARASITICS)/parasitics/FF.spef) \
	  RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=5_eco run
	test -f $@

# FILL, REPORTS AND GDS
# The flow's own last stages, as for the released top.
eco-final: $(ECO)/final.gds

$(ECO)/final.gds: $(ECO_RESULTS)/5_route.odb
	$(orfs) $(ECO_FLOW) do-finish
	$(orfs) $(ECO_FLOW) do-gds
	cp -p $(ECO_RESULTS)/6_final.def $(ECO)/final.def
	cp -p $(ECO_RESULTS)/6_final.v $(ECO)/final.v
	cp -p $(ECO_RESULTS)/6_final.gds $@
	$(TOP_MAKE) eco-picture

eco-picture:
	mkdir -p runs
	DEF_IN=$(ECO)/final.def IMAGE=$(abspath runs/eco_cells.png) PICTURE_LEFS="$(TOP_LEFS)" \
	  ECO_CELLS="$$(sed -n 's/^added_cells //p' $(ECO)/summary.txt | tr -d '{}')" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/eco/picture.tcl > $(ECO)/picture.log 2>&1 \
	  || (tail $(ECO)/picture.log; false)

# SIGN-OFF AND CHECKS
# The ECO is signed off at the release bars. The checks read the released
# partition and the ECO's top.
eco-signoff: $(ECO)/final.gds
	$(SIGNOFF) run signoff/buchu_smu_eco.toml --release --out $(ECO_SIGNOFF) -j $(NUM_CORES)

eco-checks:
	$(CHECK_MAKE) checks CHECKS=$(ECO)/checks CHECK_TOP=$(ECO_SIGNOFF) CHECK_DESIGN=$(ECO_SOURCE)/design.json
