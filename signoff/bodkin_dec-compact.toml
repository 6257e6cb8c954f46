# BODKIN-DEC sign-off, flat block, compact derivative of the A stepping
include = ["signoff/bodkin_dec-compact.limits.toml", "signoff/bodkin_dec.settings.toml"]
design = "compact/design.json"

# The A stepping's synthesis, laid out in the derivative's outline; layout = "..." on the command
# line times another one
[vars]
layout = "build/flow/compact/results/asap7/bodkin_dec/base"

[files]
synth = "build/synth/bodkin_dec.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
