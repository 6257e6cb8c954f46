# BODKIN-DEC decoder slice, 1 GHz speed grade: the specification's limits for the flat block.
# The A stepping's function and outline at a 1.000 ns core clock; every other bar is the 900 MHz one.
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.0                 # static drop on each rail

[routing]
top_layer = "M7"                  # M1 to M7 carry signals
top_supply_layer = "M9"           # M8 and M9 carry power

# Macro power scaled with the clock: 3.0 and 1.2 mW at 900 MHz
[power.macro_mw]
fakeram7_64x256 = 3.34
fakeram_256x64 = 3.34
fakeram7_256x32 = 1.34
fakeregfile_64x64 = 1.34

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                 # 1 GHz core clock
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

# Readout input, west edge: the neighbor's delay does not scale with the clock
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]          # rd_ready goes back to the adjacent readout processor
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Frame-tracker output, east edge: the cross-die delay does not scale with the clock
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

# Sustained throughput and decode latency, in core cycles as at 900 MHz
[[goal]]
figure = "bench_cycles_per_basis"
max = 128

[[goal]]
figure = "bench_max_latency_cycles"
max = 240

# The A stepping's outline: 274.266 x 184.410 um, the 3:2 die at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 50578
