# OWN CHECKS
# The tool command lines of the checks in scripts/checks.mk.

# GATE-LEVEL SCAN SHIFT
# The cells come from their Liberty functions, whose flops assign at the
# nonblocking step, so a clock tree of zero-delay buffers cannot race the data.
# The kit's model gives the RVT clock gate, which the Liberty functions leave out,
# and model/clock_gate_cells.sv the SLVT one, which the kit has no model of.
# $(call scan_shift,folder,defines,netlists)
scan_shift = $(SIM_EXE) sim tests/cases/scan_shift_tb.sv $(CHECKS)/cells.v model/fakeram_256x64.sv model/clock_gate_cells.sv $(3) \
  -v $(ICG_MODEL) --top scan_shift_tb $(2) -nospecify --seed 1 --threads $(NUM_CORES) \
  > $(1)/sim.log 2>&1 || (tail $(1)/sim.log; false)

# FOUR-STATE RTL RUN
# $(call known_after_reset,folder,sources)
known_after_reset = $(SIM_EXE) sim $(2) tests/cases/known_after_reset_tb.sv -v $(ICG_MODEL) \
  --top known_after_reset_tb --seed 1 --threads 1 > $(1)/sim.log 2>&1; \
  status=$$?; grep -E "stores|edges checked|KNOWN AFTER RESET|ERROR|FATAL" $(1)/sim.log | head -20; exit $$status

# FLAT TIMING AND CLOCKS
# The router's timer reads both levels' netlists and parasitics, which takes a
# fraction of the time that sta needs for the same design.
# $(call flat_session,script,log,variables)
flat_session = $(3) $(PNR_EXE) -threads $(NUM_CORES) -exit $(1) > $(2) 2>&1; \
  status=$$?; grep -E "^(Error|\[ERROR)|FAIL|PASS|: worst|without a clock|unannotated|over their budget|^(u_bank|instance|insertion|skew|corner)" $(2); \
  exit $$status

# SRAM CLOCK GATE UNIT RUN
# A run passes on a clean exit with its verdict as the last line of the log.
# $(call sram_gate,folder,sources)
sram_gate = $(SIM_EXE) sim $(2) tests/cases/smu_sram_gate_tb.sv -v $(ICG_MODEL) \
  --top smu_sram_gate_tb --seed 1 --threads 1 > $(1)/sim.log 2>&1; \
  status=$$?; grep -m 10 ERROR $(1)/sim.log; \
  grep -E "^[0-9]+ (cycles|reads|restarts)|FATAL|SRAM GATE" $(1)/sim.log; \
  test $$status -eq 0 && tail -1 $(1)/sim.log | grep -qx "SRAM GATE PASS"

# LOAD QUEUE ORDER UNIT RUN
# A run passes on a clean exit with its verdict as the last line of the log.
# $(call ldq_order,folder,sources,seed)
ldq_order = $(SIM_EXE) sim $(2) tests/cases/smu_ldq_order_tb.sv \
  --top smu_ldq_order_tb --seed $(3) --threads 1 > $(1)/sim.log 2>&1; \
  status=$$?; grep -m 10 ERROR $(1)/sim.log; \
  grep -E "^[0-9]+ (cycles|releases)|^(closes|entries|held)|LDQ ORDER" $(1)/sim.log; \
  test $$status -eq 0 && tail -1 $(1)/sim.log | grep -qx "LDQ ORDER PASS"

# INGRESS ORDER UNIT RUN
# A run passes on a clean exit with its verdict as the last line of the log.
# $(call ingress_order,folder,sources,seed)
ingress_order = $(SIM_EXE) sim $(2) rtl/smu_icg.sv tests/cases/smu_ingress_order_tb.sv -v $(ICG_MODEL) \
  --top smu_ingress_order_tb --seed $(3) --threads 1 > $(1)/sim.log 2>&1; \
  status=$$?; grep -m 10 ERROR $(1)/sim.log; \
  grep -E "^[0-9]+ (cycles|loads)|^held|INGRESS ORDER" $(1)/sim.log; \
  test $$status -eq 0 && tail -1 $(1)/sim.log | grep -qx "INGRESS ORDER PASS"

# POWER BREAKDOWN ACTIVITY
# The workload run of the bench with a level's netlists in place of its RTL, and
# the dump of that level's own nets beside it.
# $(call power_simulate,folder,sources,defines,period in ns)
power_simulate = $(SIM_EXE) sim $(POWER)/cells.v model/fakeram_256x64.sv model/clock_gate_cells.sv $(2) tests/cases/power_dump.sv \
  -I tests/cases -v $(ICG_MODEL) --top buchu_smu_tb --top power_dump $(3) -nospecify --seed 1 \
  --threads $(NUM_CORES) +test=workload +period_ns=$(4) +power_vcd=$(1)/run.vcd > $(1)/sim.log 2>&1; \
  status=$$?; tail -1 $(1)/sim.log | grep -qx "BENCH PASS" && exit $$status; tail $(1)/sim.log; false
