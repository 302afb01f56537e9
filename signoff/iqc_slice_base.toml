[files]
synth = "build/iqc_slice/synth.v"
def = "build/iqc_slice/final.def"
gds = "build/iqc_slice/final.gds"

# PORT BUDGETS
# The split of each top-to-slice cycle is derived in the slice's SDC. Drivers
# and loads follow the top's ports. The functional budgets follow the speed
# grade and stand in its own file; the test budgets are the same in both.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched by placement after synthesis, and scan_out is tied low in the RTL"
