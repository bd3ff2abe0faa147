include = ["signoff/buchu_smu.limits.toml", "signoff/buchu_smu.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/buchu_smu/synth/buchu_smu.v"
def = "build/buchu_smu/final.def"
gds = "build/buchu_smu/final.gds"

# POWER GOAL
# Four partitions at their own goal of 23.5 mW and the spine at release 1.1's
# 17.9 mW, from the plan's power estimate with the SRAM clock gates.
[[goal]]
figure = "power_mw"
max = 112.0
