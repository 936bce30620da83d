# LAYOUT
# Both speed grades judge the same layout.
[files]
synth = "build/flow/synth/ccm.v"
def = "build/flow/final/ccm.def"
gds = "build/flow/final/ccm.gds"

# SCAN PORTS IN FUNCTIONAL MODE
# The scan flops check their scan inputs in every mode, so the scan ports keep the share of the
# period that shift gives them.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 25]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "every beat of a configuration packet stands alone and the front end counts the pixels of a line itself, so s_axis_tlast is not read (interface specification, section Ports)"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are stitched by location after the first global placement, and scan_en selects them"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop synchronizer of clk_pix"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop synchronizer of clk_fab"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_fab_n"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers, so each reset port drives the flop resets of its domain directly, and the tester changes a reset only away from the shift edges"

# POWER
# Each rail's five taps, on the centre line of its TopMetal1 strap nearest each tap point
# (x = W/6, W/2, 5W/6 at 3H/4 and W/4, 3W/4 at H/4 of the die), as the power-grid stage wrote
# them into taps.json.
[power]
# The virus run prints the window of the frame that runs on the first grid with the forced refit,
# so that the grid-building set-up before it is not counted as load.
from_ns = "load_from_ns"
to_ns = "load_to_ns"
sources.VDD = [
    ["TopMetal1", 434.180, 1312.605],
    ["TopMetal1", 1297.380, 1312.605],
    ["TopMetal1", 2160.580, 1312.605],
    ["TopMetal1", 649.980, 437.535],
    ["TopMetal1", 1944.780, 437.535],
]
sources.VSS = [
    ["TopMetal1", 449.180, 1312.605],
    ["TopMetal1", 1312.380, 1312.605],
    ["TopMetal1", 2175.580, 1312.605],
    ["TopMetal1", 664.980, 437.535],
    ["TopMetal1", 1959.780, 437.535],
]
