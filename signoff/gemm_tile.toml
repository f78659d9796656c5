include = "signoff/gemm_tile.limits.toml"
design = "designs/gemm_tile.json"

[files]
synth = "build/flow/gemm_tile/1_synth/gemm_tile.v"
def = "build/flow/gemm_tile/12_droute.def"
gds = "build/flow/gemm_tile/gemm_tile.gds"

# The tile is tested where it stands in the top's testbench, whose RTL holds the SRAMs.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/gemm_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset bypass or clock mux for test mode to hold; the port keeps its scan interface equal to the top's, which routes test_mode to every tile"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bc_*"
input_ns = [0.020, 0.500]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "wf_*"
input_ns = [0.020, 0.350]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.020, 0.350]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ps_*"
output_ns = [0.0, 0.510]
load_ff = 8.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.200]
load_ff = 8.0

# The tile also has its own bench, which checks it at its ports.
[[extra_bench]]
top = "gemm_tile_tb"
files = ["tb/tile/gemm_tile_model_pkg.sv", "tb/tile/gemm_tile_tb.sv"]
plusargs = ["+test=rows +seed=1", "+test=rows +seed=2", "+test=reset +seed=1", "+test=reset +seed=2",
            "+test=extremes"]
