include = "signoff/gemm_tile.limits.toml"
design = "designs/gemm_tile.json"

[files]
synth = "build/flow/gemm_tile/1_synth/gemm_tile.v"
def = "build/flow/gemm_tile/12_droute.def"
gds = "build/flow/gemm_tile/gemm_tile.gds"

# The tile is tested where it stands in the top's testbench, whose RTL holds the SRAMs.
# Their models are the bench's, as at the top, since a self-test phase places a fault in one.
[[macro]]
name = "fakeram_256x128"
model = ["tb/gemm_sram_models.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/gemm_sram_models.sv"]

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

# LANDINGS OF THE TOP'S VIA STACKS
# One feed point for each via stack that the top lands on an M6 strap, as over u_tile4 to
# u_tile7, whose VDD straps run furthest past their last stack (5.9 um).
[power]
sources.VDD = [
    ["M6", 2.912, 2.004], ["M6", 9.162, 2.004], ["M6", 15.412, 2.004], ["M6", 21.662, 2.004], ["M6", 27.912, 2.004],
    ["M6", 34.162, 2.004], ["M6", 40.412, 2.004], ["M6", 46.662, 2.004], ["M6", 52.912, 2.004], ["M6", 59.162, 2.004],
    ["M6", 65.412, 2.004], ["M6", 71.662, 2.004], ["M6", 77.912, 2.004],
    ["M6", 2.912, 6.324], ["M6", 9.162, 6.324], ["M6", 15.412, 6.324], ["M6", 21.662, 6.324], ["M6", 27.912, 6.324],
    ["M6", 34.162, 6.324], ["M6", 40.412, 6.324], ["M6", 46.662, 6.324], ["M6", 52.912, 6.324], ["M6", 59.162, 6.324],
    ["M6", 65.412, 6.324], ["M6", 71.662, 6.324], ["M6", 77.912, 6.324],
    ["M6", 2.912, 10.644], ["M6", 9.162, 10.644], ["M6", 15.412, 10.644], ["M6", 21.662, 10.644], ["M6", 27.912, 10.644],
    ["M6", 34.162, 10.644], ["M6", 40.412, 10.644], ["M6", 46.662, 10.644], ["M6", 52.912, 10.644], ["M6", 59.162, 10.644],
    ["M6", 65.412, 10.644], ["M6", 71.662, 10.644], ["M6", 77.912, 10.644],
    ["M6", 2.912, 14.964], ["M6", 9.162, 14.964], ["M6", 15.412, 14.964], ["M6", 21.662, 14.964], ["M6", 27.912, 14.964],
    ["M6", 34.162, 14.964], ["M6", 40.412, 14.964], ["M6", 46.662, 14.964], ["M6", 52.912, 14.964], ["M6", 59.162, 14.964],
    ["M6", 65.412, 14.964], ["M6", 71.662, 14.964], ["M6", 77.912, 14.964],
    ["M6", 2.912, 19.284], ["M6", 9.162, 19.284], ["M6", 15.412, 19.284], ["M6", 21.662, 19.284], ["M6", 27.912, 19.284],
    ["M6", 34.162, 19.284], ["M6", 40.412, 19.284], ["M6", 46.662, 19.284], ["M6", 52.912, 19.284], ["M6", 59.162, 19.284],
    ["M6", 65.412, 19.284], ["M6", 71.662, 19.284], ["M6", 77.912, 19.284],
    ["M6", 2.912, 23.604], ["M6", 9.162, 23.604], ["M6", 15.412, 23.604], ["M6", 21.662, 23.604], ["M6", 27.912, 23.604],
    ["M6", 34.162, 23.604], ["M6", 40.412, 23.604], ["M6", 46.662, 23.604], ["M6", 52.912, 23.604], ["M6", 59.162, 23.604],
    ["M6", 65.412, 23.604], ["M6", 71.662, 23.604], ["M6", 77.912, 23.604],
    ["M6", 2.912, 27.924], ["M6", 9.162, 27.924], ["M6", 15.412, 27.924], ["M6", 21.662, 27.924], ["M6", 27.912, 27.924],
    ["M6", 34.162, 27.924], ["M6", 40.412, 27.924], ["M6", 46.662, 27.924], ["M6", 52.912, 27.924], ["M6", 59.162, 27.924],
    ["M6", 65.412, 27.924], ["M6", 71.662, 27.924], ["M6", 77.912, 27.924],
    ["M6", 2.912, 32.244], ["M6", 9.162, 32.244], ["M6", 15.412, 32.244], ["M6", 21.662, 32.244], ["M6", 27.912, 32.244],
    ["M6", 34.162, 32.244], ["M6", 40.412, 32.244], ["M6", 46.662, 32.244], ["M6", 52.912, 32.244], ["M6", 59.162, 32.244],
    ["M6", 65.412, 32.244], ["M6", 71.662, 32.244], ["M6", 77.912, 32.244],
    ["M6", 2.912, 36.564], ["M6", 9.162, 36.564], ["M6", 15.412, 36.564], ["M6", 21.662, 36.564], ["M6", 27.912, 36.564],
    ["M6", 34.162, 36.564], ["M6", 40.412, 36.564], ["M6", 46.662, 36.564], ["M6", 52.912, 36.564], ["M6", 59.162, 36.564],
    ["M6", 65.412, 36.564], ["M6", 71.662, 36.564], ["M6", 77.912, 36.564],
    ["M6", 2.912, 40.884], ["M6", 9.162, 40.884], ["M6", 15.412, 40.884], ["M6", 21.662, 40.884], ["M6", 27.912, 40.884],
    ["M6", 34.162, 40.884], ["M6", 40.412, 40.884], ["M6", 46.662, 40.884], ["M6", 52.912, 40.884], ["M6", 59.162, 40.884],
    ["M6", 65.412, 40.884], ["M6", 71.662, 40.884], ["M6", 77.912, 40.884],
    ["M6", 2.912, 45.204], ["M6", 9.162, 45.204], ["M6", 15.412, 45.204], ["M6", 21.662, 45.204], ["M6", 27.912, 45.204],
    ["M6", 34.162, 45.204], ["M6", 40.412, 45.204], ["M6", 46.662, 45.204], ["M6", 52.912, 45.204], ["M6", 59.162, 45.204],
    ["M6", 65.412, 45.204], ["M6", 71.662, 45.204], ["M6", 77.912, 45.204],
    ["M6", 2.912, 49.524], ["M6", 9.162, 49.524], ["M6", 15.412, 49.524], ["M6", 21.662, 49.524], ["M6", 27.912, 49.524],
    ["M6", 34.162, 49.524], ["M6", 40.412, 49.524], ["M6", 46.662, 49.524], ["M6", 52.912, 49.524], ["M6", 59.162, 49.524],
    ["M6", 65.412, 49.524], ["M6", 71.662, 49.524], ["M6", 77.912, 49.524],
    ["M6", 2.912, 53.844], ["M6", 9.162, 53.844], ["M6", 15.412, 53.844], ["M6", 21.662, 53.844], ["M6", 27.912, 53.844],
    ["M6", 34.162, 53.844], ["M6", 40.412, 53.844], ["M6", 46.662, 53.844], ["M6", 52.912, 53.844], ["M6", 59.162, 53.844],
    ["M6", 65.412, 53.844], ["M6", 71.662, 53.844], ["M6", 77.912, 53.844],
    ["M6", 2.912, 58.164], ["M6", 9.162, 58.164], ["M6", 15.412, 58.164], ["M6", 21.662, 58.164], ["M6", 27.912, 58.164],
    ["M6", 34.162, 58.164], ["M6", 40.412, 58.164], ["M6", 46.662, 58.164], ["M6", 52.912, 58.164], ["M6", 59.162, 58.164],
    ["M6", 65.412, 58.164], ["M6", 71.662, 58.164], ["M6", 77.912, 58.164],
    ["M6", 2.912, 62.484], ["M6", 9.162, 62.484], ["M6", 15.412, 62.484], ["M6", 21.662, 62.484], ["M6", 27.912, 62.484],
    ["M6", 34.162, 62.484], ["M6", 40.412, 62.484], ["M6", 46.662, 62.484], ["M6", 52.912, 62.484], ["M6", 59.162, 62.484],
    ["M6", 65.412, 62.484], ["M6", 71.662, 62.484], ["M6", 77.912, 62.484],
]
sources.VSS = [
    ["M6", 1.824, 1.620], ["M6", 8.074, 1.620], ["M6", 14.324, 1.620], ["M6", 20.574, 1.620], ["M6", 26.824, 1.620],
    ["M6", 33.074, 1.620], ["M6", 39.324, 1.620], ["M6", 45.574, 1.620], ["M6", 51.824, 1.620], ["M6", 58.074, 1.620],
    ["M6", 64.324, 1.620], ["M6", 70.574, 1.620], ["M6", 76.824, 1.620], ["M6", 83.074, 1.620],
    ["M6", 1.824, 5.940], ["M6", 8.074, 5.940], ["M6", 14.324, 5.940], ["M6", 20.574, 5.940], ["M6", 26.824, 5.940],
    ["M6", 33.074, 5.940], ["M6", 39.324, 5.940], ["M6", 45.574, 5.940], ["M6", 51.824, 5.940], ["M6", 58.074, 5.940],
    ["M6", 64.324, 5.940], ["M6", 70.574, 5.940], ["M6", 76.824, 5.940], ["M6", 83.074, 5.940],
    ["M6", 1.824, 10.260], ["M6", 8.074, 10.260], ["M6", 14.324, 10.260], ["M6", 20.574, 10.260], ["M6", 26.824, 10.260],
    ["M6", 33.074, 10.260], ["M6", 39.324, 10.260], ["M6", 45.574, 10.260], ["M6", 51.824, 10.260], ["M6", 58.074, 10.260],
    ["M6", 64.324, 10.260], ["M6", 70.574, 10.260], ["M6", 76.824, 10.260], ["M6", 83.074, 10.260],
    ["M6", 1.824, 14.580], ["M6", 8.074, 14.580], ["M6", 14.324, 14.580], ["M6", 20.574, 14.580], ["M6", 26.824, 14.580],
    ["M6", 33.074, 14.580], ["M6", 39.324, 14.580], ["M6", 45.574, 14.580], ["M6", 51.824, 14.580], ["M6", 58.074, 14.580],
    ["M6", 64.324, 14.580], ["M6", 70.574, 14.580], ["M6", 76.824, 14.580], ["M6", 83.074, 14.580],
    ["M6", 1.824, 18.900], ["M6", 8.074, 18.900], ["M6", 14.324, 18.900], ["M6", 20.574, 18.900], ["M6", 26.824, 18.900],
    ["M6", 33.074, 18.900], ["M6", 39.324, 18.900], ["M6", 45.574, 18.900], ["M6", 51.824, 18.900], ["M6", 58.074, 18.900],
    ["M6", 64.324, 18.900], ["M6", 70.574, 18.900], ["M6", 76.824, 18.900], ["M6", 83.074, 18.900],
    ["M6", 1.824, 23.220], ["M6", 8.074, 23.220], ["M6", 14.324, 23.220], ["M6", 20.574, 23.220], ["M6", 26.824, 23.220],
    ["M6", 33.074, 23.220], ["M6", 39.324, 23.220], ["M6", 45.574, 23.220], ["M6", 51.824, 23.220], ["M6", 58.074, 23.220],
    ["M6", 64.324, 23.220], ["M6", 70.574, 23.220], ["M6", 76.824, 23.220], ["M6", 83.074, 23.220],
    ["M6", 1.824, 27.540], ["M6", 8.074, 27.540], ["M6", 14.324, 27.540], ["M6", 20.574, 27.540], ["M6", 26.824, 27.540],
    ["M6", 33.074, 27.540], ["M6", 39.324, 27.540], ["M6", 45.574, 27.540], ["M6", 51.824, 27.540], ["M6", 58.074, 27.540],
    ["M6", 64.324, 27.540], ["M6", 70.574, 27.540], ["M6", 76.824, 27.540], ["M6", 83.074, 27.540],
    ["M6", 1.824, 31.860], ["M6", 8.074, 31.860], ["M6", 14.324, 31.860], ["M6", 20.574, 31.860], ["M6", 26.824, 31.860],
    ["M6", 33.074, 31.860], ["M6", 39.324, 31.860], ["M6", 45.574, 31.860], ["M6", 51.824, 31.860], ["M6", 58.074, 31.860],
    ["M6", 64.324, 31.860], ["M6", 70.574, 31.860], ["M6", 76.824, 31.860], ["M6", 83.074, 31.860],
    ["M6", 1.824, 36.180], ["M6", 8.074, 36.180], ["M6", 14.324, 36.180], ["M6", 20.574, 36.180], ["M6", 26.824, 36.180],
    ["M6", 33.074, 36.180], ["M6", 39.324, 36.180], ["M6", 45.574, 36.180], ["M6", 51.824, 36.180], ["M6", 58.074, 36.180],
    ["M6", 64.324, 36.180], ["M6", 70.574, 36.180], ["M6", 76.824, 36.180], ["M6", 83.074, 36.180],
    ["M6", 1.824, 40.500], ["M6", 8.074, 40.500], ["M6", 14.324, 40.500], ["M6", 20.574, 40.500], ["M6", 26.824, 40.500],
    ["M6", 33.074, 40.500], ["M6", 39.324, 40.500], ["M6", 45.574, 40.500], ["M6", 51.824, 40.500], ["M6", 58.074, 40.500],
    ["M6", 64.324, 40.500], ["M6", 70.574, 40.500], ["M6", 76.824, 40.500], ["M6", 83.074, 40.500],
    ["M6", 1.824, 44.820], ["M6", 8.074, 44.820], ["M6", 14.324, 44.820], ["M6", 20.574, 44.820], ["M6", 26.824, 44.820],
    ["M6", 33.074, 44.820], ["M6", 39.324, 44.820], ["M6", 45.574, 44.820], ["M6", 51.824, 44.820], ["M6", 58.074, 44.820],
    ["M6", 64.324, 44.820], ["M6", 70.574, 44.820], ["M6", 76.824, 44.820], ["M6", 83.074, 44.820],
    ["M6", 1.824, 49.140], ["M6", 8.074, 49.140], ["M6", 14.324, 49.140], ["M6", 20.574, 49.140], ["M6", 26.824, 49.140],
    ["M6", 33.074, 49.140], ["M6", 39.324, 49.140], ["M6", 45.574, 49.140], ["M6", 51.824, 49.140], ["M6", 58.074, 49.140],
    ["M6", 64.324, 49.140], ["M6", 70.574, 49.140], ["M6", 76.824, 49.140], ["M6", 83.074, 49.140],
    ["M6", 1.824, 53.460], ["M6", 8.074, 53.460], ["M6", 14.324, 53.460], ["M6", 20.574, 53.460], ["M6", 26.824, 53.460],
    ["M6", 33.074, 53.460], ["M6", 39.324, 53.460], ["M6", 45.574, 53.460], ["M6", 51.824, 53.460], ["M6", 58.074, 53.460],
    ["M6", 64.324, 53.460], ["M6", 70.574, 53.460], ["M6", 76.824, 53.460], ["M6", 83.074, 53.460],
    ["M6", 1.824, 57.780], ["M6", 8.074, 57.780], ["M6", 14.324, 57.780], ["M6", 20.574, 57.780], ["M6", 26.824, 57.780],
    ["M6", 33.074, 57.780], ["M6", 39.324, 57.780], ["M6", 45.574, 57.780], ["M6", 51.824, 57.780], ["M6", 58.074, 57.780],
    ["M6", 64.324, 57.780], ["M6", 70.574, 57.780], ["M6", 76.824, 57.780], ["M6", 83.074, 57.780],
    ["M6", 1.824, 62.100], ["M6", 8.074, 62.100], ["M6", 14.324, 62.100], ["M6", 20.574, 62.100], ["M6", 26.824, 62.100],
    ["M6", 33.074, 62.100], ["M6", 39.324, 62.100], ["M6", 45.574, 62.100], ["M6", 51.824, 62.100], ["M6", 58.074, 62.100],
    ["M6", 64.324, 62.100], ["M6", 70.574, 62.100], ["M6", 76.824, 62.100], ["M6", 83.074, 62.100],
]
