# BODKIN-DEC decoder slice, compact derivative: the specification's limits for the flat block.
# The A stepping's netlist, clocks and limits in a smaller outline.
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.0                 # static drop on each rail

[routing]
top_layer = "M7"                  # M1 to M7 carry signals
top_supply_layer = "M9"           # M8 and M9 carry power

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

# Compact outline: a 3:2 core in a die of at most 42,000 um2, 17% under the A stepping's 50,577 um2
[[goal]]
figure = "die_area_um2"
max = 42000
