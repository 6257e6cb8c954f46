# BODKIN-DEC sign-off, flat block, A stepping
include = ["signoff/bodkin_dec.limits.toml", "signoff/bodkin_dec.settings.toml"]
design = "design.json"

[files]
synth = "build/synth/bodkin_dec.v"
def = "build/flow/main/results/asap7/bodkin_dec/base/6_final.def"
gds = "build/flow/main/results/asap7/bodkin_dec/base/6_final.gds"
