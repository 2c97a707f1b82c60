include = "signoff/thurso_crx.limits.toml"
design = "design.json"
patience = 4

# the slice views: the placed slice, or the CI placement for an early run
[vars]
slice_views = "build/crx_slice"

[files]
synth = "build/thurso_crx/1_synth.v"
odb = "build/thurso_crx/6_final.odb"
gds = "build/thurso_crx/6_final.gds"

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
gds = "build/crx_slice/6_final.gds"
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
