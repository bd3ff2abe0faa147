include = "signoff/smu_bank.limits.toml"
design = "designs/smu_bank.json"

[files]
synth = "build/smu_bank/synth/smu_bank.v"
def = "build/smu_bank/final.def"
gds = "build/smu_bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/smu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_bank_shift.sdc"]

# PORT BUDGETS
# The spine's measured legs with 40 ps of margin, and for inputs the earliest arrival
# from the spine less 10 ps; flat timing of both levels checks them.
# st_credit and sts_* share one entry at the smaller of their budgets (420 and 500 ps).

[[timing.port]]
name = ["st_*", "ld_*"]
input_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "cfg_clk_en", "cfg_flush"]
input_ns = [0.01, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cfg_evict_thresh*"]
input_ns = [0.11, 0.57]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ev_credit"]
input_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["st_credit", "sts_*"]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rd_*", "ev_valid", "ev_row*"]
output_ns = [0.0, 0.52]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.06, 0.58]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# Each of the five macros is active in the workload, and its abstract model has no power
# tables, so the 1.5 mW per active macro of the specification is added to every instance.
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 1.5

# POWER GOAL
# The 1.2 GHz grade: release 1.2's 22.06 mW, scaled by 909/833 for the same work
# in shorter cycles, is 24.07 mW, and about 0.4 mW is kept for the leakage of a
# larger SLVT share.
[[goal]]
figure = "power_mw"
max = 24.5
