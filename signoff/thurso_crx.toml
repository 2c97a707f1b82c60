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
sources.VDD = [["M9", 34.480, 17.000], ["M9", 34.480, 25.000], ["M9", 34.480, 33.000], ["M9", 27.280, 17.000], ["M9", 27.280, 25.000], ["M9", 27.280, 33.000], ["M9", 20.080, 17.000], ["M9", 20.080, 25.000], ["M9", 20.080, 33.000], ["M9", 12.880, 17.000], ["M9", 12.880, 25.000], ["M9", 12.880, 33.000], ["M9", 135.280, 17.000], ["M9", 135.280, 25.000], ["M9", 135.280, 33.000], ["M9", 128.080, 17.000], ["M9", 128.080, 25.000], ["M9", 128.080, 33.000], ["M9", 120.880, 17.000], ["M9", 120.880, 25.000], ["M9", 120.880, 33.000], ["M9", 113.680, 17.000], ["M9", 113.680, 25.000], ["M9", 113.680, 33.000], ["M9", 236.080, 17.000], ["M9", 236.080, 25.000], ["M9", 236.080, 33.000], ["M9", 228.880, 17.000], ["M9", 228.880, 25.000], ["M9", 228.880, 33.000], ["M9", 221.680, 17.000], ["M9", 221.680, 25.000], ["M9", 221.680, 33.000], ["M9", 214.480, 17.000], ["M9", 214.480, 25.000], ["M9", 214.480, 33.000], ["M9", 336.880, 17.000], ["M9", 336.880, 25.000], ["M9", 336.880, 33.000], ["M9", 329.680, 17.000], ["M9", 329.680, 25.000], ["M9", 329.680, 33.000], ["M9", 322.480, 17.000], ["M9", 322.480, 25.000], ["M9", 322.480, 33.000], ["M9", 315.280, 17.000], ["M9", 315.280, 25.000], ["M9", 315.280, 33.000], ["M9", 84.880, 67.000], ["M9", 84.880, 75.000], ["M9", 84.880, 83.000], ["M9", 77.680, 67.000], ["M9", 77.680, 75.000], ["M9", 77.680, 83.000], ["M9", 70.480, 67.000], ["M9", 70.480, 75.000], ["M9", 70.480, 83.000], ["M9", 63.280, 67.000], ["M9", 63.280, 75.000], ["M9", 63.280, 83.000], ["M9", 185.680, 67.000], ["M9", 185.680, 75.000], ["M9", 185.680, 83.000], ["M9", 178.480, 67.000], ["M9", 178.480, 75.000], ["M9", 178.480, 83.000], ["M9", 171.280, 67.000], ["M9", 171.280, 75.000], ["M9", 171.280, 83.000], ["M9", 164.080, 67.000], ["M9", 164.080, 75.000], ["M9", 164.080, 83.000], ["M9", 286.480, 67.000], ["M9", 286.480, 75.000], ["M9", 286.480, 83.000], ["M9", 279.280, 67.000], ["M9", 279.280, 75.000], ["M9", 279.280, 83.000], ["M9", 272.080, 67.000], ["M9", 272.080, 75.000], ["M9", 272.080, 83.000], ["M9", 264.880, 67.000], ["M9", 264.880, 75.000], ["M9", 264.880, 83.000], ["M9", 34.480, 117.000], ["M9", 34.480, 125.000], ["M9", 34.480, 133.000], ["M9", 27.280, 117.000], ["M9", 27.280, 125.000], ["M9", 27.280, 133.000], ["M9", 20.080, 117.000], ["M9", 20.080, 125.000], ["M9", 20.080, 133.000], ["M9", 12.880, 117.000], ["M9", 12.880, 125.000], ["M9", 12.880, 133.000], ["M9", 135.280, 117.000], ["M9", 135.280, 125.000], ["M9", 135.280, 133.000], ["M9", 128.080, 117.000], ["M9", 128.080, 125.000], ["M9", 128.080, 133.000], ["M9", 120.880, 117.000], ["M9", 120.880, 125.000], ["M9", 120.880, 133.000], ["M9", 113.680, 117.000], ["M9", 113.680, 125.000], ["M9", 113.680, 133.000], ["M9", 236.080, 117.000], ["M9", 236.080, 125.000], ["M9", 236.080, 133.000], ["M9", 228.880, 117.000], ["M9", 228.880, 125.000], ["M9", 228.880, 133.000], ["M9", 221.680, 117.000], ["M9", 221.680, 125.000], ["M9", 221.680, 133.000], ["M9", 214.480, 117.000], ["M9", 214.480, 125.000], ["M9", 214.480, 133.000], ["M9", 336.880, 117.000], ["M9", 336.880, 125.000], ["M9", 336.880, 133.000], ["M9", 329.680, 117.000], ["M9", 329.680, 125.000], ["M9", 329.680, 133.000], ["M9", 322.480, 117.000], ["M9", 322.480, 125.000], ["M9", 322.480, 133.000], ["M9", 315.280, 117.000], ["M9", 315.280, 125.000], ["M9", 315.280, 133.000], ["M9", 84.880, 167.000], ["M9", 84.880, 175.000], ["M9", 84.880, 183.000], ["M9", 77.680, 167.000], ["M9", 77.680, 175.000], ["M9", 77.680, 183.000], ["M9", 70.480, 167.000], ["M9", 70.480, 175.000], ["M9", 70.480, 183.000], ["M9", 63.280, 167.000], ["M9", 63.280, 175.000], ["M9", 63.280, 183.000], ["M9", 185.680, 167.000], ["M9", 185.680, 175.000], ["M9", 185.680, 183.000], ["M9", 178.480, 167.000], ["M9", 178.480, 175.000], ["M9", 178.480, 183.000], ["M9", 171.280, 167.000], ["M9", 171.280, 175.000], ["M9", 171.280, 183.000], ["M9", 164.080, 167.000], ["M9", 164.080, 175.000], ["M9", 164.080, 183.000], ["M9", 286.480, 167.000], ["M9", 286.480, 175.000], ["M9", 286.480, 183.000], ["M9", 279.280, 167.000], ["M9", 279.280, 175.000], ["M9", 279.280, 183.000], ["M9", 272.080, 167.000], ["M9", 272.080, 175.000], ["M9", 272.080, 183.000], ["M9", 264.880, 167.000], ["M9", 264.880, 175.000], ["M9", 264.880, 183.000], ["M9", 34.480, 217.000], ["M9", 34.480, 225.000], ["M9", 34.480, 233.000], ["M9", 27.280, 217.000], ["M9", 27.280, 225.000], ["M9", 27.280, 233.000], ["M9", 20.080, 217.000], ["M9", 20.080, 225.000], ["M9", 20.080, 233.000], ["M9", 12.880, 217.000], ["M9", 12.880, 225.000], ["M9", 12.880, 233.000], ["M9", 135.280, 217.000], ["M9", 135.280, 225.000], ["M9", 135.280, 233.000], ["M9", 128.080, 217.000], ["M9", 128.080, 225.000], ["M9", 128.080, 233.000], ["M9", 120.880, 217.000], ["M9", 120.880, 225.000], ["M9", 120.880, 233.000], ["M9", 113.680, 217.000], ["M9", 113.680, 225.000], ["M9", 113.680, 233.000], ["M9", 236.080, 217.000], ["M9", 236.080, 225.000], ["M9", 236.080, 233.000], ["M9", 228.880, 217.000], ["M9", 228.880, 225.000], ["M9", 228.880, 233.000], ["M9", 221.680, 217.000], ["M9", 221.680, 225.000], ["M9", 221.680, 233.000], ["M9", 214.480, 217.000], ["M9", 214.480, 225.000], ["M9", 214.480, 233.000], ["M9", 336.880, 217.000], ["M9", 336.880, 225.000], ["M9", 336.880, 233.000], ["M9", 329.680, 217.000], ["M9", 329.680, 225.000], ["M9", 329.680, 233.000], ["M9", 322.480, 217.000], ["M9", 322.480, 225.000], ["M9", 322.480, 233.000], ["M9", 315.280, 217.000], ["M9", 315.280, 225.000], ["M9", 315.280, 233.000], ["M9", 84.880, 267.000], ["M9", 84.880, 275.000], ["M9", 84.880, 283.000], ["M9", 77.680, 267.000], ["M9", 77.680, 275.000], ["M9", 77.680, 283.000], ["M9", 70.480, 267.000], ["M9", 70.480, 275.000], ["M9", 70.480, 283.000], ["M9", 63.280, 267.000], ["M9", 63.280, 275.000], ["M9", 63.280, 283.000], ["M9", 185.680, 267.000], ["M9", 185.680, 275.000], ["M9", 185.680, 283.000], ["M9", 178.480, 267.000], ["M9", 178.480, 275.000], ["M9", 178.480, 283.000], ["M9", 171.280, 267.000], ["M9", 171.280, 275.000], ["M9", 171.280, 283.000], ["M9", 164.080, 267.000], ["M9", 164.080, 275.000], ["M9", 164.080, 283.000], ["M9", 286.480, 267.000], ["M9", 286.480, 275.000], ["M9", 286.480, 283.000], ["M9", 279.280, 267.000], ["M9", 279.280, 275.000], ["M9", 279.280, 283.000], ["M9", 272.080, 267.000], ["M9", 272.080, 275.000], ["M9", 272.080, 283.000], ["M9", 264.880, 267.000], ["M9", 264.880, 275.000], ["M9", 264.880, 283.000], ["M9", 34.480, 317.000], ["M9", 34.480, 325.000], ["M9", 34.480, 333.000], ["M9", 27.280, 317.000], ["M9", 27.280, 325.000], ["M9", 27.280, 333.000], ["M9", 20.080, 317.000], ["M9", 20.080, 325.000], ["M9", 20.080, 333.000], ["M9", 12.880, 317.000], ["M9", 12.880, 325.000], ["M9", 12.880, 333.000], ["M9", 135.280, 317.000], ["M9", 135.280, 325.000], ["M9", 135.280, 333.000], ["M9", 128.080, 317.000], ["M9", 128.080, 325.000], ["M9", 128.080, 333.000], ["M9", 120.880, 317.000], ["M9", 120.880, 325.000], ["M9", 120.880, 333.000], ["M9", 113.680, 317.000], ["M9", 113.680, 325.000], ["M9", 113.680, 333.000], ["M9", 84.880, 367.000], ["M9", 84.880, 375.000], ["M9", 84.880, 383.000], ["M9", 77.680, 367.000], ["M9", 77.680, 375.000], ["M9", 77.680, 383.000], ["M9", 70.480, 367.000], ["M9", 70.480, 375.000], ["M9", 70.480, 383.000], ["M9", 63.280, 367.000], ["M9", 63.280, 375.000], ["M9", 63.280, 383.000], ["M9", 34.480, 417.000], ["M9", 34.480, 425.000], ["M9", 34.480, 433.000], ["M9", 27.280, 417.000], ["M9", 27.280, 425.000], ["M9", 27.280, 433.000], ["M9", 20.080, 417.000], ["M9", 20.080, 425.000], ["M9", 20.080, 433.000], ["M9", 12.880, 417.000], ["M9", 12.880, 425.000], ["M9", 12.880, 433.000], ["M9", 135.280, 417.000], ["M9", 135.280, 425.000], ["M9", 135.280, 433.000], ["M9", 128.080, 417.000], ["M9", 128.080, 425.000], ["M9", 128.080, 433.000], ["M9", 120.880, 417.000], ["M9", 120.880, 425.000], ["M9", 120.880, 433.000], ["M9", 113.680, 417.000], ["M9", 113.680, 425.000], ["M9", 113.680, 433.000], ["M9", 84.880, 467.000], ["M9", 84.880, 475.000], ["M9", 84.880, 483.000], ["M9", 77.680, 467.000], ["M9", 77.680, 475.000], ["M9", 77.680, 483.000], ["M9", 70.480, 467.000], ["M9", 70.480, 475.000], ["M9", 70.480, 483.000], ["M9", 63.280, 467.000], ["M9", 63.280, 475.000], ["M9", 63.280, 483.000], ["M9", 34.480, 517.000], ["M9", 34.480, 525.000], ["M9", 34.480, 533.000], ["M9", 27.280, 517.000], ["M9", 27.280, 525.000], ["M9", 27.280, 533.000], ["M9", 20.080, 517.000], ["M9", 20.080, 525.000], ["M9", 20.080, 533.000], ["M9", 12.880, 517.000], ["M9", 12.880, 525.000], ["M9", 12.880, 533.000], ["M9", 135.280, 517.000], ["M9", 135.280, 525.000], ["M9", 135.280, 533.000], ["M9", 128.080, 517.000], ["M9", 128.080, 525.000], ["M9", 128.080, 533.000], ["M9", 120.880, 517.000], ["M9", 120.880, 525.000], ["M9", 120.880, 533.000], ["M9", 113.680, 517.000], ["M9", 113.680, 525.000], ["M9", 113.680, 533.000], ["M9", 84.880, 567.000], ["M9", 84.880, 575.000], ["M9", 84.880, 583.000], ["M9", 77.680, 567.000], ["M9", 77.680, 575.000], ["M9", 77.680, 583.000], ["M9", 70.480, 567.000], ["M9", 70.480, 575.000], ["M9", 70.480, 583.000], ["M9", 63.280, 567.000], ["M9", 63.280, 575.000], ["M9", 63.280, 583.000]]
sources.VSS = [["M9", 81.280, 17.000], ["M9", 81.280, 25.000], ["M9", 81.280, 33.000], ["M9", 74.080, 17.000], ["M9", 74.080, 25.000], ["M9", 74.080, 33.000], ["M9", 66.880, 17.000], ["M9", 66.880, 25.000], ["M9", 66.880, 33.000], ["M9", 182.080, 17.000], ["M9", 182.080, 25.000], ["M9", 182.080, 33.000], ["M9", 174.880, 17.000], ["M9", 174.880, 25.000], ["M9", 174.880, 33.000], ["M9", 167.680, 17.000], ["M9", 167.680, 25.000], ["M9", 167.680, 33.000], ["M9", 282.880, 17.000], ["M9", 282.880, 25.000], ["M9", 282.880, 33.000], ["M9", 275.680, 17.000], ["M9", 275.680, 25.000], ["M9", 275.680, 33.000], ["M9", 268.480, 17.000], ["M9", 268.480, 25.000], ["M9", 268.480, 33.000], ["M9", 30.880, 67.000], ["M9", 30.880, 75.000], ["M9", 30.880, 83.000], ["M9", 23.680, 67.000], ["M9", 23.680, 75.000], ["M9", 23.680, 83.000], ["M9", 16.480, 67.000], ["M9", 16.480, 75.000], ["M9", 16.480, 83.000], ["M9", 131.680, 67.000], ["M9", 131.680, 75.000], ["M9", 131.680, 83.000], ["M9", 124.480, 67.000], ["M9", 124.480, 75.000], ["M9", 124.480, 83.000], ["M9", 117.280, 67.000], ["M9", 117.280, 75.000], ["M9", 117.280, 83.000], ["M9", 232.480, 67.000], ["M9", 232.480, 75.000], ["M9", 232.480, 83.000], ["M9", 225.280, 67.000], ["M9", 225.280, 75.000], ["M9", 225.280, 83.000], ["M9", 218.080, 67.000], ["M9", 218.080, 75.000], ["M9", 218.080, 83.000], ["M9", 333.280, 67.000], ["M9", 333.280, 75.000], ["M9", 333.280, 83.000], ["M9", 326.080, 67.000], ["M9", 326.080, 75.000], ["M9", 326.080, 83.000], ["M9", 318.880, 67.000], ["M9", 318.880, 75.000], ["M9", 318.880, 83.000], ["M9", 81.280, 117.000], ["M9", 81.280, 125.000], ["M9", 81.280, 133.000], ["M9", 74.080, 117.000], ["M9", 74.080, 125.000], ["M9", 74.080, 133.000], ["M9", 66.880, 117.000], ["M9", 66.880, 125.000], ["M9", 66.880, 133.000], ["M9", 182.080, 117.000], ["M9", 182.080, 125.000], ["M9", 182.080, 133.000], ["M9", 174.880, 117.000], ["M9", 174.880, 125.000], ["M9", 174.880, 133.000], ["M9", 167.680, 117.000], ["M9", 167.680, 125.000], ["M9", 167.680, 133.000], ["M9", 282.880, 117.000], ["M9", 282.880, 125.000], ["M9", 282.880, 133.000], ["M9", 275.680, 117.000], ["M9", 275.680, 125.000], ["M9", 275.680, 133.000], ["M9", 268.480, 117.000], ["M9", 268.480, 125.000], ["M9", 268.480, 133.000], ["M9", 30.880, 167.000], ["M9", 30.880, 175.000], ["M9", 30.880, 183.000], ["M9", 23.680, 167.000], ["M9", 23.680, 175.000], ["M9", 23.680, 183.000], ["M9", 16.480, 167.000], ["M9", 16.480, 175.000], ["M9", 16.480, 183.000], ["M9", 131.680, 167.000], ["M9", 131.680, 175.000], ["M9", 131.680, 183.000], ["M9", 124.480, 167.000], ["M9", 124.480, 175.000], ["M9", 124.480, 183.000], ["M9", 117.280, 167.000], ["M9", 117.280, 175.000], ["M9", 117.280, 183.000], ["M9", 232.480, 167.000], ["M9", 232.480, 175.000], ["M9", 232.480, 183.000], ["M9", 225.280, 167.000], ["M9", 225.280, 175.000], ["M9", 225.280, 183.000], ["M9", 218.080, 167.000], ["M9", 218.080, 175.000], ["M9", 218.080, 183.000], ["M9", 333.280, 167.000], ["M9", 333.280, 175.000], ["M9", 333.280, 183.000], ["M9", 326.080, 167.000], ["M9", 326.080, 175.000], ["M9", 326.080, 183.000], ["M9", 318.880, 167.000], ["M9", 318.880, 175.000], ["M9", 318.880, 183.000], ["M9", 81.280, 217.000], ["M9", 81.280, 225.000], ["M9", 81.280, 233.000], ["M9", 74.080, 217.000], ["M9", 74.080, 225.000], ["M9", 74.080, 233.000], ["M9", 66.880, 217.000], ["M9", 66.880, 225.000], ["M9", 66.880, 233.000], ["M9", 182.080, 217.000], ["M9", 182.080, 225.000], ["M9", 182.080, 233.000], ["M9", 174.880, 217.000], ["M9", 174.880, 225.000], ["M9", 174.880, 233.000], ["M9", 167.680, 217.000], ["M9", 167.680, 225.000], ["M9", 167.680, 233.000], ["M9", 282.880, 217.000], ["M9", 282.880, 225.000], ["M9", 282.880, 233.000], ["M9", 275.680, 217.000], ["M9", 275.680, 225.000], ["M9", 275.680, 233.000], ["M9", 268.480, 217.000], ["M9", 268.480, 225.000], ["M9", 268.480, 233.000], ["M9", 30.880, 267.000], ["M9", 30.880, 275.000], ["M9", 30.880, 283.000], ["M9", 23.680, 267.000], ["M9", 23.680, 275.000], ["M9", 23.680, 283.000], ["M9", 16.480, 267.000], ["M9", 16.480, 275.000], ["M9", 16.480, 283.000], ["M9", 131.680, 267.000], ["M9", 131.680, 275.000], ["M9", 131.680, 283.000], ["M9", 124.480, 267.000], ["M9", 124.480, 275.000], ["M9", 124.480, 283.000], ["M9", 117.280, 267.000], ["M9", 117.280, 275.000], ["M9", 117.280, 283.000], ["M9", 232.480, 267.000], ["M9", 232.480, 275.000], ["M9", 232.480, 283.000], ["M9", 225.280, 267.000], ["M9", 225.280, 275.000], ["M9", 225.280, 283.000], ["M9", 218.080, 267.000], ["M9", 218.080, 275.000], ["M9", 218.080, 283.000], ["M9", 333.280, 267.000], ["M9", 333.280, 275.000], ["M9", 333.280, 283.000], ["M9", 326.080, 267.000], ["M9", 326.080, 275.000], ["M9", 326.080, 283.000], ["M9", 318.880, 267.000], ["M9", 318.880, 275.000], ["M9", 318.880, 283.000], ["M9", 81.280, 317.000], ["M9", 81.280, 325.000], ["M9", 81.280, 333.000], ["M9", 74.080, 317.000], ["M9", 74.080, 325.000], ["M9", 74.080, 333.000], ["M9", 66.880, 317.000], ["M9", 66.880, 325.000], ["M9", 66.880, 333.000], ["M9", 30.880, 367.000], ["M9", 30.880, 375.000], ["M9", 30.880, 383.000], ["M9", 23.680, 367.000], ["M9", 23.680, 375.000], ["M9", 23.680, 383.000], ["M9", 16.480, 367.000], ["M9", 16.480, 375.000], ["M9", 16.480, 383.000], ["M9", 131.680, 367.000], ["M9", 131.680, 375.000], ["M9", 131.680, 383.000], ["M9", 124.480, 367.000], ["M9", 124.480, 375.000], ["M9", 124.480, 383.000], ["M9", 117.280, 367.000], ["M9", 117.280, 375.000], ["M9", 117.280, 383.000], ["M9", 81.280, 417.000], ["M9", 81.280, 425.000], ["M9", 81.280, 433.000], ["M9", 74.080, 417.000], ["M9", 74.080, 425.000], ["M9", 74.080, 433.000], ["M9", 66.880, 417.000], ["M9", 66.880, 425.000], ["M9", 66.880, 433.000], ["M9", 30.880, 467.000], ["M9", 30.880, 475.000], ["M9", 30.880, 483.000], ["M9", 23.680, 467.000], ["M9", 23.680, 475.000], ["M9", 23.680, 483.000], ["M9", 16.480, 467.000], ["M9", 16.480, 475.000], ["M9", 16.480, 483.000], ["M9", 131.680, 467.000], ["M9", 131.680, 475.000], ["M9", 131.680, 483.000], ["M9", 124.480, 467.000], ["M9", 124.480, 475.000], ["M9", 124.480, 483.000], ["M9", 117.280, 467.000], ["M9", 117.280, 475.000], ["M9", 117.280, 483.000], ["M9", 81.280, 517.000], ["M9", 81.280, 525.000], ["M9", 81.280, 533.000], ["M9", 74.080, 517.000], ["M9", 74.080, 525.000], ["M9", 74.080, 533.000], ["M9", 66.880, 517.000], ["M9", 66.880, 525.000], ["M9", 66.880, 533.000], ["M9", 30.880, 567.000], ["M9", 30.880, 575.000], ["M9", 30.880, 583.000], ["M9", 23.680, 567.000], ["M9", 23.680, 575.000], ["M9", 23.680, 583.000], ["M9", 16.480, 567.000], ["M9", 16.480, 575.000], ["M9", 16.480, 583.000], ["M9", 131.680, 567.000], ["M9", 131.680, 575.000], ["M9", 131.680, 583.000], ["M9", 124.480, 567.000], ["M9", 124.480, 575.000], ["M9", 124.480, 583.000], ["M9", 117.280, 567.000], ["M9", 117.280, 575.000], ["M9", 117.280, 583.000]]
