# BODKIN-DEC decoder slice, low-power derivative: the specification's limits for the flat block.
# The A stepping's function, clocks, outline and limits, with its power at the sustained rate bounded.
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.0                 # static drop on each rail

[routing]
top_layer = "M7"                  # M1 to M7 carry signals
top_supply_layer = "M9"           # M8 and M9 carry power

# Power is judged over the sustained traffic of the workload run, inside the span from its
# first readout beat (about 58.0 us) to its last frame-tracker beat (about 92.8 us), not over
# the register set-up before it.
[power]
from_ns = 62000
to_ns = 90000

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x64 = 3.0
fakeram7_256x32 = 1.2
fakeregfile_64x64 = 1.2

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                 # 900 MHz core clock
uncertainty_ns = [0.008, 0.035]   # hold, setup

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0                  # 100 MHz register clock, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0                  # 100 MHz shift on every clock
uncertainty_ns = [0.008, 0.035]

# Readout input, west edge
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]          # rd_ready goes back to the adjacent readout processor
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Frame-tracker output, east edge
[[timing.port]]
name = "pf_*"
modes = ["func"]
input_ns = [0.0, 0.555]           # pf_ready comes back across the die
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Register port, south edge, timed at reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Sustained throughput and decode latency
[[goal]]
figure = "bench_cycles_per_basis"
max = 128

[[goal]]
figure = "bench_max_latency_cycles"
max = 240

# Outline at RTL freeze: 274.266 x 184.410 um, the 3:2 die at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 50578

# Power over that span: the block, and the macros with their stated power, leakage and
# clock pins gated by their accesses
[[goal]]
figure = "power_mw"
max = 70

[[goal]]
figure = "macro_power_mw"
max = 58
