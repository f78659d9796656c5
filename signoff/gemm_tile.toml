include = "signoff/gemm_tile.limits.toml"
design = "designs/gemm_tile.json"

[files]
synth = "build/flow/gemm_tile/1_synth/gemm_tile.v"
def = "build/flow/gemm_tile/12_droute.def"
gds = "build/flow/gemm_tile/gemm_tile.gds"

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
