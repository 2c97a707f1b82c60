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

# the top's bench, which tests the slice where it stands, holds the history
[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after placement"

# port budgets, from the top's floorplan: the top side of every slice port is a
# register next to the slice, so the top gets 60% of clk_core and 69% of clk_div2
[[timing.port]]
name = ["in_*", "core_rst_n", "dec_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["taps*", "phasor*", "adapt_en", "interval", "grad*", "ref_amp*", "err_thresh*", "div2_rst_n", "stat_*"]
modes = ["func"]
input_ns = [0.0, 1.30]
output_ns = [0.0, 1.30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the slice alone, for its own port rules during and after each reset
[[extra_bench]]
top = "crx_slice_tb"
files = ["tb/crx_slice_tb.sv"]
plusargs = ["+test=traffic", "+test=valid_low", "+test=reset_outputs"]
