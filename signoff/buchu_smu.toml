include = ["signoff/buchu_smu.limits.toml", "signoff/buchu_smu.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/buchu_smu/synth/buchu_smu.v"
def = "build/buchu_smu/final.def"
gds = "build/buchu_smu/final.gds"

# POWER GOAL
# The 1.2 GHz grade: four partitions at their own goal of 24.5 mW and the spine
# at release 1.2's 17.5 mW scaled by 909/833 to 19.1 mW come to 117.1 mW.
[[goal]]
figure = "power_mw"
max = 117.5
