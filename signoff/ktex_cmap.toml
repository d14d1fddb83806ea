include = "signoff/ktex_cmap.limits.toml"
design = "designs/ktex_cmap.json"

[files]
synth = "build/ktex_cmap/synth/ktex_cmap.v"
def = "build/ktex_cmap/final.def"
gds = "build/ktex_cmap/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ktex_cmap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ktex_cmap_shift.sdc"]

# data and tag SRAMs; the 256x32 model is an empty stub
[[macro]]
name = "fakeram_256x64"
model = ["macros/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/sram/fakeram7_256x32.sv"]

# macros elsewhere in the top-level bench
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "tdsensor"
lef = "macros/tdsensor/tdsensor.lef"
lib = { slow = "macros/tdsensor/tdsensor_ss.lib", typical = "macros/tdsensor/tdsensor_tt.lib", fast = "macros/tdsensor/tdsensor_ff.lib" }
model = ["macros/tdsensor/tdsensor.sv"]

[[allow]]
what = "unread_input"
names = ["quad_data[95:76]", "quad_data[223:204]", "quad_data[351:332]", "quad_data[479:460]", "scan_mode"]
reason = "bits 95:76 of each pixel record are reserved and ignored (interface specification, Pixel record); the cmap has no reset synchronizer for scan_mode to bypass"

[[allow]]
what = "constant_output"
names = ["fill_req_data[31:29]", "fill_req_data[63:36]"]
reason = "these bits of a fill request are 0 (interface specification, Fill requests and responses)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the partition, derived in the plan from the top's budgets and the crossing split
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "quad_*"
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "lane*_pix_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.488]

[[timing.port]]
name = "lane*_rel_*"
modes = ["func"]
input_ns = [0.0, 0.5328]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.3552]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
