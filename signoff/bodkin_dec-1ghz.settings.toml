# BODKIN-DEC sign-off settings of the 1 GHz speed grade
# The steppings' settings with the grade's constraints, and the scan ports at 40% of the 1.000 ns
# core period.

# Modes, functional first
[[mode]]
name = "func"
sdc = ["flow/sdc/bodkin_dec_1ghz.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/bodkin_dec_1ghz_scan_shift.sdc"]

# Clock and reset pins of the south window, which no port budget covers
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

# Functional ports while scan shifts, at their functional budgets
[[timing.port]]
name = "rd_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pf_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan ports, 40% of the period of each chain's clock; chain 15 is on reg_clk
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Kit macros, with the project's behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Register-port crossing, both directions
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.req_async"]
to = ["u_regs.u_request_sync.stage1"]
reason = "four-phase request, two-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_core"]
to = ["u_reg_front.u_ack_sync.stage1"]
reason = "four-phase acknowledge, two-flop synchronizer in the front end"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.write_async", "u_reg_front.addr_async", "u_reg_front.wdata_async"]
reason = "held by the front end while the request is high, and read by the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_core"]
reason = "held by the core while the acknowledge is high, and read by the front end only behind the synchronized acknowledge"

# Reset inputs, in the functional mode only
# Once the chains are stitched, the shift mode holds only scan paths and is not searched, so it has
# no entry of its own.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous to clk, into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset pin, asynchronous to reg_clk, into its own two-flop synchronizer"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# Activity for power and drop
[power]
workload = "test=workload"
