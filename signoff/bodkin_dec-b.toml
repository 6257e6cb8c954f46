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
except = [
  "u_elim.step_enable", "u_elim.step_request", "_011762_", "spare_30_tie",
  "u_assemble.flagged_release", "u_assemble.flagged_fallback_delivered", "u_assemble.fallback_used",
  "u_regs.fallback_flagged_clear_source", "u_regs.fallback_flagged_clear", "u_regs.fallback_flagged_hold",
  "u_regs.fallback_flagged_next",
  "u_regs.status_reserved_bit", "spare_22_11_SDFHx1_scan_qn", "_001218_", "_011447_", "_011451_",
  "_051740_", "net5623", "spare_10_tie", "spare_19_tie", "spare_22_tie", "spare_115_tie",
  "u_regs.block_id_address_low", "u_regs.block_id_address", "u_regs.block_id_load",
  "u_regs.block_id_rdata_next_8", "_019059_", "_019361_", "_019748_", "_019755_",
  "spare_11_tie", "spare_108_tie",
]
reason = """the B stepping changes metal above M1 only, with spare cells that the A layout already holds. \
The nets listed under except are those of the nets that the three changes reconnect (as make b-route \
prints them) whose VIA12 cuts this check finds changed: they reach their spare and hook pins through \
new or moved VIA12 cuts, whose M1 enclosures lie within the cells' M1 pins. The other reconnected \
nets reach their new pins through cuts where the spare tie nets had theirs. The layout XOR of \
make b-checks shows M1 and every layer below it unchanged."""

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
