# BODKIN-DEC sign-off, flat block, B stepping of the low-power derivative
include = ["signoff/bodkin_dec-lp.limits.toml", "signoff/bodkin_dec.settings.toml"]
name = "bodkin_dec-lp-b"
design = "$lp_b_dir/design.json"

# Patched copy of the sources that make lp-b-rtl builds, and the layout after the metal-only change
[vars]
lp_b_dir = "build/lp-b"
lp_b_layout = "build/flow/lp-b/results/asap7/bodkin_dec/base"

[files]
synth = "$lp_b_dir/synth/bodkin_dec.v"
def = "$lp_b_layout/6_final.def"
gds = "$lp_b_layout/6_final.gds"

# A metal-only respin of the frozen low-power derivative's layout
[frozen]
start = "build/flow/lp/results/asap7/bodkin_dec/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
except = [
  "_001218_", "_011404_", "_011447_", "_011762_", "_019545_", "_019551_", "_019830_", "_050620_",
  "net3095", "net5323", "net5685", "spare_108_tie", "spare_10_tie", "spare_115_tie",
  "spare_11_tie", "spare_19_tie", "spare_20_11_SDFHx1_scan_qn", "spare_20_tie", "spare_29_tie",
  "spare_30_tie", "u_assemble.fallback_used", "u_assemble.flagged_fallback_delivered",
  "u_assemble.flagged_release", "u_elim.step_enable", "u_elim.step_request",
  "u_regs.block_id_address", "u_regs.block_id_address_low", "u_regs.block_id_address_low_zero_1",
  "u_regs.block_id_load", "u_regs.block_id_rdata_next_8", "u_regs.fallback_flagged_clear",
  "u_regs.fallback_flagged_clear_source", "u_regs.fallback_flagged_hold",
  "u_regs.fallback_flagged_next", "u_regs.status_reserved_bit",
]
reason = """the B changes are made on the low-power derivative's layout in metal above M1 only, \
with spare cells that the derivative already holds. The nets listed under except are those of the \
nets that the three changes reconnect (as make lp-b-route prints them) that have a VIA12 cut at a \
place where the derivative has none, or lost one that no other net has there: they reach their \
spare and hook pins through new or moved VIA12 cuts, whose M1 enclosures lie within the cells' M1 \
pins. The other reconnected nets reach their new pins through cuts where the spare tie nets had \
theirs. The layout XOR of make lp-b-checks shows M1 and every layer below it unchanged."""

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
