include = "signoff/gemm_unit.limits.toml"
design = "designs/gemm_unit.json"

[files]
synth = "build/flow/gemm_unit/1_synth/gemm_unit.v"
def = "build/flow/gemm_unit/12_droute.def"
gds = "build/flow/gemm_unit/gemm_unit.gds"

[[mode]]
name = "func"
sdc = ["constraints/gemm_unit/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gemm_unit/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_unit/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "gemm_tile"
lef = "build/flow/gemm_tile/views/gemm_tile.lef"
gds = "build/flow/gemm_tile/gemm_tile.gds"
lib = { slow = "build/flow/gemm_tile/views/gemm_tile_slow.lib", typical = "build/flow/gemm_tile/views/gemm_tile_typical.lib", fast = "build/flow/gemm_tile/views/gemm_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "asynchronous resets from outside pins, released through two-stage reset synchronizers"

# PORTS OUTSIDE THE LOCKED BUDGETS
[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.100]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]
load_ff = 4.0

[[timing.port]]
name = "act_in_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wgt_in_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_out_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "done"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
