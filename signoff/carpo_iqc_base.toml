# The four scan clocks keep a fixed 1 ns stagger, and the SDC times them together
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
slice_views = "build/iqc_slice/final_views"    # the routed slice's LEF and Liberty views, one corner a session

# MACROS
# The slice's entry names the slice run of the same grade, so it stands in
# each grade's file.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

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
reason = "the flags follow the slices only while done is low, so they stand still from a core cycle before done rises until a core cycle after it falls, a core reset included; the TAP samples them on the same tck edges as done and reads them only with that done high"

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains, the top's own chains included, are stitched by placement after synthesis"

[[allow]]
what = "unread_input"
names = ["pkt_in_data[15]", "pkt_in_data[24]", "pkt_in_data[25]", "pkt_in_data[26]", "pkt_in_data[27]"]
reason = "request header bits 27 to 24 and 15 are zero by the packet format, and no register holds those bits of a data word"

[[allow]]
what = "latch"
names = ["u_lockup_c*"]
reason = "scan lockup latches between phase groups, transparent while the launching group's clock is low"
