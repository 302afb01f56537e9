design = "design.json"

# The four scan clocks keep a fixed 1 ns stagger, and the SDC times them together
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
slice_views = "build/iqc_slice/final_views"    # the routed slice's LEF and Liberty views, one corner a session

[files]
synth = "build/carpo_iqc/synth.v"
def = "build/carpo_iqc/final.def"
gds = "build/carpo_iqc/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/carpo_iqc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carpo_iqc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/carpo_iqc.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/carpo_iqc.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "iqc_slice"
lef = "$slice_views/iqc_slice.lef"
gds = "build/iqc_slice/final.gds"
lib = { slow = "$slice_views/iqc_slice_slow.lib", typical = "$slice_views/iqc_slice_typical.lib", fast = "$slice_views/iqc_slice_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchroniser on the group 0 clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchroniser so that the tester controls the reset, and the SDC times rst_n against scan_clk0 there"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears every TAP register asynchronously, as IEEE 1149.1 requires; it is released with TMS held high, where every TAP register reloads its reset value on tck, so a release near a tck edge leaves the same state"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap*mbist_ctrl*"]
gated_by = ["u_reset_pipe*top_rst_n*"]
reason = "MBIST select and start are levels from the TAP's control register, each taken into the core clock by a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_sync*mbist_done*"]
reason = "the registered AND of the slices' BIST done returns to tck through a two-flop synchroniser"

[[crossing]]
scheme = "static"
from = ["u_test_sync*mbist_fail*"]
reason = "each fail flag is final before its slice raises done, and the TAP captures the flags only once the synchronised done is high"

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains, the top's own chains included, are stitched by placement after synthesis"

[[allow]]
what = "latch"
names = ["u_lockup_c*"]
reason = "scan lockup latches between phase groups, transparent while the launching group's clock is low"

# POWER
# Bumps on a 50 um grid from the die's south-west corner, VDD where the
# column and row indices add up to an even number. Each feeds the M9 strap
# of its own net at the bump centre.
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 25.0, 125.0], ["M9", 25.0, 225.0], ["M9", 75.0, 75.0], ["M9", 75.0, 175.0],
  ["M9", 125.0, 25.0], ["M9", 125.0, 125.0], ["M9", 125.0, 225.0], ["M9", 175.0, 75.0], ["M9", 175.0, 175.0],
  ["M9", 225.0, 25.0], ["M9", 225.0, 125.0], ["M9", 225.0, 225.0], ["M9", 275.0, 75.0], ["M9", 275.0, 175.0],
  ["M9", 325.0, 25.0], ["M9", 325.0, 125.0], ["M9", 325.0, 225.0], ["M9", 375.0, 75.0], ["M9", 375.0, 175.0],
  ["M9", 425.0, 25.0], ["M9", 425.0, 125.0], ["M9", 425.0, 225.0], ["M9", 475.0, 75.0], ["M9", 475.0, 175.0],
]
sources.VSS = [
  ["M9", 25.0, 75.0], ["M9", 25.0, 175.0], ["M9", 75.0, 25.0], ["M9", 75.0, 125.0], ["M9", 75.0, 225.0],
  ["M9", 125.0, 75.0], ["M9", 125.0, 175.0], ["M9", 175.0, 25.0], ["M9", 175.0, 125.0], ["M9", 175.0, 225.0],
  ["M9", 225.0, 75.0], ["M9", 225.0, 175.0], ["M9", 275.0, 25.0], ["M9", 275.0, 125.0], ["M9", 275.0, 225.0],
  ["M9", 325.0, 75.0], ["M9", 325.0, 175.0], ["M9", 375.0, 25.0], ["M9", 375.0, 125.0], ["M9", 375.0, 225.0],
  ["M9", 425.0, 75.0], ["M9", 425.0, 175.0], ["M9", 475.0, 25.0], ["M9", 475.0, 125.0], ["M9", 475.0, 225.0],
]

# OUTLINE
# The die at RTL freeze, from the slices at 52% utilization and the bands
[[goal]]
figure = "die_area_um2"
max = 121300
