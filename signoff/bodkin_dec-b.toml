# BODKIN-DEC sign-off, flat block, B stepping
include = ["signoff/bodkin_dec.limits.toml", "signoff/bodkin_dec.settings.toml"]
name = "bodkin_dec-b"
design = "$b_dir/design.json"

# Patched copy of the sources that make b-rtl builds, and the layout after the metal-only change
[vars]
b_dir = "build/b"
b_layout = "build/flow/b/results/asap7/bodkin_dec/base"

[files]
synth = "$b_dir/synth/bodkin_dec.v"
def = "$b_layout/6_final.def"
gds = "$b_layout/6_final.gds"

# A metal-only respin of the frozen A layout
[frozen]
start = "build/flow/main/results/asap7/bodkin_dec/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "the B stepping changes metal above M1 only, with spare cells that the A layout already holds"

# No cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
