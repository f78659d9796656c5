include = "signoff/gemm_unit.limits.toml"
design = "designs/gemm_unit.json"

[files]
synth = "build/flow/gemm_unit/1_synth/gemm_unit.v"
def = "build/flow/gemm_unit/13_eco.def"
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

# The bench's SRAM models store a write in place of ORing it, and take the fault that a
# self-test phase places in one macro.
[[macro]]
name = "fakeram_256x128"
model = ["tb/gemm_sram_models.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/gemm_sram_models.sv"]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.req_q", "u_control.u_core.ack_q", "u_control.u_core.active_q", "u_control.u_core.count_q"]
reason = "four-phase start request and acknowledge, core activity and the Gray-coded two-bit end count, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.held_rows_q", "u_control.u_apb.held_blocks_q", "u_control.u_apb.held_format_q", "u_control.u_apb.held_selftest_q"]
reason = "job settings held stable from the request's rise until its acknowledge; the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core.nan_q", "u_control.u_core.selftest_q", "u_control.u_mbist.result_q"]
reason = "end flags and the self-test result are written one cycle before the end count moves and held until the next end; the APB side takes them on the synchronized count"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so the byte address bits are unused, and no register field reaches above bit 9"

[[allow]]
what = "constant_output"
names = ["apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "read data bits that no register field and no bit of the identification word drives read as zero"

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
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "done"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# BUMPS
# One feed point for each bump, on the M9 strap of its net nearest the bump centre. The two
# 50 um grids are offset by half a pitch in x and y.
[power]
sources.VDD = [
    ["M9", 23.378, 7.785], ["M9", 73.378, 7.785], ["M9", 123.378, 7.785], ["M9", 173.378, 7.785], ["M9", 223.378, 7.785], ["M9", 273.378, 7.785], ["M9", 323.378, 7.785],
    ["M9", 23.378, 57.785], ["M9", 73.378, 57.785], ["M9", 123.378, 57.785], ["M9", 173.378, 57.785], ["M9", 223.378, 57.785], ["M9", 273.378, 57.785], ["M9", 323.378, 57.785],
    ["M9", 23.378, 107.785], ["M9", 73.378, 107.785], ["M9", 123.378, 107.785], ["M9", 173.378, 107.785], ["M9", 223.378, 107.785], ["M9", 273.378, 107.785], ["M9", 323.378, 107.785],
    ["M9", 23.378, 157.785], ["M9", 73.378, 157.785], ["M9", 123.378, 157.785], ["M9", 173.378, 157.785], ["M9", 223.378, 157.785], ["M9", 273.378, 157.785], ["M9", 323.378, 157.785],
    ["M9", 23.378, 207.785], ["M9", 73.378, 207.785], ["M9", 123.378, 207.785], ["M9", 173.378, 207.785], ["M9", 223.378, 207.785], ["M9", 273.378, 207.785], ["M9", 323.378, 207.785],
]
sources.VSS = [
    ["M9", 47.290, 32.785], ["M9", 97.290, 32.785], ["M9", 147.290, 32.785], ["M9", 197.290, 32.785], ["M9", 247.290, 32.785], ["M9", 297.290, 32.785], ["M9", 347.290, 32.785],
    ["M9", 47.290, 82.785], ["M9", 97.290, 82.785], ["M9", 147.290, 82.785], ["M9", 197.290, 82.785], ["M9", 247.290, 82.785], ["M9", 297.290, 82.785], ["M9", 347.290, 82.785],
    ["M9", 47.290, 132.785], ["M9", 97.290, 132.785], ["M9", 147.290, 132.785], ["M9", 197.290, 132.785], ["M9", 247.290, 132.785], ["M9", 297.290, 132.785], ["M9", 347.290, 132.785],
    ["M9", 47.290, 182.785], ["M9", 97.290, 182.785], ["M9", 147.290, 182.785], ["M9", 197.290, 182.785], ["M9", 247.290, 182.785], ["M9", 297.290, 182.785], ["M9", 347.290, 182.785],
    ["M9", 47.290, 232.785], ["M9", 97.290, 232.785], ["M9", 147.290, 232.785], ["M9", 197.290, 232.785], ["M9", 247.290, 232.785], ["M9", 297.290, 232.785], ["M9", 347.290, 232.785],
]
