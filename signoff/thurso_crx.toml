include = "signoff/thurso_crx.limits.toml"
design = "design.json"
patience = 4

# the slice views: the placed slice, or the CI placement for an early run
# the slice's GDS: the final slice, or a copy of an earlier one
# the top's layout: the final stage, or build/thurso_crx/unrepaired before the ECO
[vars]
slice_views = "build/crx_slice"
slice_stream = "build/crx_slice/6_final.gds"
top = "build/thurso_crx"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thurso_crx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thurso_crx_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "crx_slice"
lef = "$slice_views/crx_slice.lef"
gds = "$slice_stream"
lib = { slow = "$slice_views/crx_slice_SS.lib", typical = "$slice_views/crx_slice_TT.lib", fast = "$slice_views/crx_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_div4_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released by crx_reset_sync on each clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_div2_n"]
modes = ["func"]
reason = "the clk_div2 reset is a request that crx_sync brings into clk_div4"

# bumps of the integration notes, the lines below come from make top-bumps
[power]
# written by flow/top/bumps.tcl from the top's power grid, do not edit
sources.VDD = [["M9", 37.480, 17.000], ["M9", 37.480, 25.000], ["M9", 37.480, 33.000], ["M9", 15.880, 17.000], ["M9", 15.880, 25.000], ["M9", 15.880, 33.000], ["M9", 123.880, 17.000], ["M9", 123.880, 25.000], ["M9", 123.880, 33.000], ["M9", 231.880, 17.000], ["M9", 231.880, 25.000], ["M9", 231.880, 33.000], ["M9", 318.280, 17.000], ["M9", 318.280, 25.000], ["M9", 318.280, 33.000], ["M9", 80.680, 67.000], ["M9", 80.680, 75.000], ["M9", 80.680, 83.000], ["M9", 167.080, 67.000], ["M9", 167.080, 75.000], ["M9", 167.080, 83.000], ["M9", 275.080, 67.000], ["M9", 275.080, 75.000], ["M9", 275.080, 83.000], ["M9", 37.480, 117.000], ["M9", 37.480, 125.000], ["M9", 37.480, 133.000], ["M9", 15.880, 117.000], ["M9", 15.880, 125.000], ["M9", 15.880, 133.000], ["M9", 123.880, 117.000], ["M9", 123.880, 125.000], ["M9", 123.880, 133.000], ["M9", 231.880, 117.000], ["M9", 231.880, 125.000], ["M9", 231.880, 133.000], ["M9", 318.280, 117.000], ["M9", 318.280, 125.000], ["M9", 318.280, 133.000], ["M9", 80.680, 167.000], ["M9", 80.680, 175.000], ["M9", 80.680, 183.000], ["M9", 167.080, 167.000], ["M9", 167.080, 175.000], ["M9", 167.080, 183.000], ["M9", 275.080, 167.000], ["M9", 275.080, 175.000], ["M9", 275.080, 183.000], ["M9", 37.480, 217.000], ["M9", 37.480, 225.000], ["M9", 37.480, 233.000], ["M9", 15.880, 217.000], ["M9", 15.880, 225.000], ["M9", 15.880, 233.000], ["M9", 123.880, 217.000], ["M9", 123.880, 225.000], ["M9", 123.880, 233.000], ["M9", 231.880, 217.000], ["M9", 231.880, 225.000], ["M9", 231.880, 233.000], ["M9", 318.280, 217.000], ["M9", 318.280, 225.000], ["M9", 318.280, 233.000], ["M9", 80.680, 267.000], ["M9", 80.680, 275.000], ["M9", 80.680, 283.000], ["M9", 167.080, 267.000], ["M9", 167.080, 275.000], ["M9", 167.080, 283.000], ["M9", 275.080, 267.000], ["M9", 275.080, 275.000], ["M9", 275.080, 283.000], ["M9", 37.480, 317.000], ["M9", 37.480, 325.000], ["M9", 37.480, 333.000], ["M9", 15.880, 317.000], ["M9", 15.880, 325.000], ["M9", 15.880, 333.000], ["M9", 123.880, 317.000], ["M9", 123.880, 325.000], ["M9", 123.880, 333.000], ["M9", 80.680, 367.000], ["M9", 80.680, 375.000], ["M9", 80.680, 383.000], ["M9", 37.480, 417.000], ["M9", 37.480, 425.000], ["M9", 37.480, 433.000], ["M9", 15.880, 417.000], ["M9", 15.880, 425.000], ["M9", 15.880, 433.000], ["M9", 123.880, 417.000], ["M9", 123.880, 425.000], ["M9", 123.880, 433.000], ["M9", 80.680, 467.000], ["M9", 80.680, 475.000], ["M9", 80.680, 483.000], ["M9", 37.480, 517.000], ["M9", 37.480, 525.000], ["M9", 37.480, 533.000], ["M9", 15.880, 517.000], ["M9", 15.880, 525.000], ["M9", 15.880, 533.000], ["M9", 123.880, 517.000], ["M9", 123.880, 525.000], ["M9", 123.880, 533.000], ["M9", 80.680, 567.000], ["M9", 80.680, 575.000], ["M9", 80.680, 583.000]]
sources.VSS = [["M9", 69.880, 17.000], ["M9", 69.880, 25.000], ["M9", 69.880, 33.000], ["M9", 177.880, 17.000], ["M9", 177.880, 25.000], ["M9", 177.880, 33.000], ["M9", 285.880, 17.000], ["M9", 285.880, 25.000], ["M9", 285.880, 33.000], ["M9", 264.280, 17.000], ["M9", 264.280, 25.000], ["M9", 264.280, 33.000], ["M9", 26.680, 67.000], ["M9", 26.680, 75.000], ["M9", 26.680, 83.000], ["M9", 134.680, 67.000], ["M9", 134.680, 75.000], ["M9", 134.680, 83.000], ["M9", 113.080, 67.000], ["M9", 113.080, 75.000], ["M9", 113.080, 83.000], ["M9", 221.080, 67.000], ["M9", 221.080, 75.000], ["M9", 221.080, 83.000], ["M9", 329.080, 67.000], ["M9", 329.080, 75.000], ["M9", 329.080, 83.000], ["M9", 69.880, 117.000], ["M9", 69.880, 125.000], ["M9", 69.880, 133.000], ["M9", 177.880, 117.000], ["M9", 177.880, 125.000], ["M9", 177.880, 133.000], ["M9", 285.880, 117.000], ["M9", 285.880, 125.000], ["M9", 285.880, 133.000], ["M9", 264.280, 117.000], ["M9", 264.280, 125.000], ["M9", 264.280, 133.000], ["M9", 26.680, 167.000], ["M9", 26.680, 175.000], ["M9", 26.680, 183.000], ["M9", 134.680, 167.000], ["M9", 134.680, 175.000], ["M9", 134.680, 183.000], ["M9", 113.080, 167.000], ["M9", 113.080, 175.000], ["M9", 113.080, 183.000], ["M9", 221.080, 167.000], ["M9", 221.080, 175.000], ["M9", 221.080, 183.000], ["M9", 329.080, 167.000], ["M9", 329.080, 175.000], ["M9", 329.080, 183.000], ["M9", 69.880, 217.000], ["M9", 69.880, 225.000], ["M9", 69.880, 233.000], ["M9", 177.880, 217.000], ["M9", 177.880, 225.000], ["M9", 177.880, 233.000], ["M9", 285.880, 217.000], ["M9", 285.880, 225.000], ["M9", 285.880, 233.000], ["M9", 264.280, 217.000], ["M9", 264.280, 225.000], ["M9", 264.280, 233.000], ["M9", 26.680, 267.000], ["M9", 26.680, 275.000], ["M9", 26.680, 283.000], ["M9", 134.680, 267.000], ["M9", 134.680, 275.000], ["M9", 134.680, 283.000], ["M9", 113.080, 267.000], ["M9", 113.080, 275.000], ["M9", 113.080, 283.000], ["M9", 221.080, 267.000], ["M9", 221.080, 275.000], ["M9", 221.080, 283.000], ["M9", 329.080, 267.000], ["M9", 329.080, 275.000], ["M9", 329.080, 283.000], ["M9", 69.880, 317.000], ["M9", 69.880, 325.000], ["M9", 69.880, 333.000], ["M9", 26.680, 367.000], ["M9", 26.680, 375.000], ["M9", 26.680, 383.000], ["M9", 134.680, 367.000], ["M9", 134.680, 375.000], ["M9", 134.680, 383.000], ["M9", 113.080, 367.000], ["M9", 113.080, 375.000], ["M9", 113.080, 383.000], ["M9", 69.880, 417.000], ["M9", 69.880, 425.000], ["M9", 69.880, 433.000], ["M9", 26.680, 467.000], ["M9", 26.680, 475.000], ["M9", 26.680, 483.000], ["M9", 134.680, 467.000], ["M9", 134.680, 475.000], ["M9", 134.680, 483.000], ["M9", 113.080, 467.000], ["M9", 113.080, 475.000], ["M9", 113.080, 483.000], ["M9", 69.880, 517.000], ["M9", 69.880, 525.000], ["M9", 69.880, 533.000], ["M9", 26.680, 567.000], ["M9", 26.680, 575.000], ["M9", 26.680, 583.000], ["M9", 134.680, 567.000], ["M9", 134.680, 575.000], ["M9", 134.680, 583.000], ["M9", 113.080, 567.000], ["M9", 113.080, 575.000], ["M9", 113.080, 583.000]]
