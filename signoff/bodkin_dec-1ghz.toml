# BODKIN-DEC sign-off, flat block, 1 GHz speed grade of the A stepping
include = ["signoff/bodkin_dec-1ghz.limits.toml", "signoff/bodkin_dec-1ghz.settings.toml"]
design = "grade/design.json"

# The grade's synthesis and its own layout; layout = "..." on the command line times another one
[vars]
grade_dir = "build/grade"
layout = "build/flow/grade/results/asap7/bodkin_dec/base"

[files]
synth = "$grade_dir/synth/bodkin_dec.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
