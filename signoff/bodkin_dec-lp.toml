# BODKIN-DEC sign-off, flat block, low-power derivative of the A stepping
include = ["signoff/bodkin_dec-lp.limits.toml", "signoff/bodkin_dec.settings.toml"]
design = "$lp_design"

# The patched copy of the sources that make lp-rtl builds, its synthesis and its layout; the
# three can be pointed at another build on the command line (-D layout=...)
[vars]
lp_design = "build/lp/design.json"
synth = "build/lp/synth/bodkin_dec.v"
layout = "build/flow/lp/results/asap7/bodkin_dec/base"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
