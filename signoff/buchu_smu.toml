include = ["signoff/buchu_smu.limits.toml", "signoff/buchu_smu.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/buchu_smu/synth/buchu_smu.v"
def = "build/buchu_smu/final.def"
gds = "build/buchu_smu/final.gds"
