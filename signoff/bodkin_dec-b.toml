# BODKIN-DEC B stepping sign-off, function checks
include = "signoff/bodkin_dec.limits.toml"
name = "bodkin_dec-b"
design = "$b_dir/design.json"

# Patched copy of the sources that make b-rtl builds
[vars]
b_dir = "build/b"

# Kit macros, with the project's behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["$b_dir/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$b_dir/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$b_dir/rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$b_dir/rtl/macros/fakeregfile_64x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched by location after global placement"
