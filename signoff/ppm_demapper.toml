include = "signoff/ppm_demapper.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ppm_demapper.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
