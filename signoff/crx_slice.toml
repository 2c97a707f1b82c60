include = "signoff/crx_slice.limits.toml"
design = "designs/crx_slice.json"
related_clocks = [["clk_core", "clk_div2"]]

[files]
synth = "build/crx_slice/1_synth.v"
odb = "build/crx_slice/6_final.odb"
gds = "build/crx_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crx_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crx_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after placement"
