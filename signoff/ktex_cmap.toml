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
names = [
  "quad_data[76]", "quad_data[77]", "quad_data[78]", "quad_data[79]", "quad_data[80]", "quad_data[81]", "quad_data[82]", "quad_data[83]",
  "quad_data[84]", "quad_data[85]", "quad_data[86]", "quad_data[87]", "quad_data[88]", "quad_data[89]", "quad_data[90]", "quad_data[91]",
  "quad_data[92]", "quad_data[93]", "quad_data[94]", "quad_data[95]", "quad_data[204]", "quad_data[205]", "quad_data[206]", "quad_data[207]",
  "quad_data[208]", "quad_data[209]", "quad_data[210]", "quad_data[211]", "quad_data[212]", "quad_data[213]", "quad_data[214]", "quad_data[215]",
  "quad_data[216]", "quad_data[217]", "quad_data[218]", "quad_data[219]", "quad_data[220]", "quad_data[221]", "quad_data[222]", "quad_data[223]",
  "quad_data[332]", "quad_data[333]", "quad_data[334]", "quad_data[335]", "quad_data[336]", "quad_data[337]", "quad_data[338]", "quad_data[339]",
  "quad_data[340]", "quad_data[341]", "quad_data[342]", "quad_data[343]", "quad_data[344]", "quad_data[345]", "quad_data[346]", "quad_data[347]",
  "quad_data[348]", "quad_data[349]", "quad_data[350]", "quad_data[351]", "quad_data[460]", "quad_data[461]", "quad_data[462]", "quad_data[463]",
  "quad_data[464]", "quad_data[465]", "quad_data[466]", "quad_data[467]", "quad_data[468]", "quad_data[469]", "quad_data[470]", "quad_data[471]",
  "quad_data[472]", "quad_data[473]", "quad_data[474]", "quad_data[475]", "quad_data[476]", "quad_data[477]", "quad_data[478]", "quad_data[479]",
  "scan_mode",
]
reason = "bits 95:76 of each pixel record are reserved and ignored (interface specification, Pixel record); the cmap has no reset synchronizer for scan_mode to bypass"

[[allow]]
what = "constant_output"
names = [
  "fill_req_data[29]", "fill_req_data[30]", "fill_req_data[31]", "fill_req_data[36]", "fill_req_data[37]", "fill_req_data[38]", "fill_req_data[39]", "fill_req_data[40]",
  "fill_req_data[41]", "fill_req_data[42]", "fill_req_data[43]", "fill_req_data[44]", "fill_req_data[45]", "fill_req_data[46]", "fill_req_data[47]", "fill_req_data[48]",
  "fill_req_data[49]", "fill_req_data[50]", "fill_req_data[51]", "fill_req_data[52]", "fill_req_data[53]", "fill_req_data[54]", "fill_req_data[55]", "fill_req_data[56]",
  "fill_req_data[57]", "fill_req_data[58]", "fill_req_data[59]", "fill_req_data[60]", "fill_req_data[61]", "fill_req_data[62]", "fill_req_data[63]",
]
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
input_ns = [0.010, 0.425]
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

# deliberate faults of the own checks
[[fault]]
name = "slvt_swap"
build = "python3 tests/cases/faults/slvt_swap.py"
command = "make check-slvt"
says = "of the cells, above 35%"
needs = ["build/ktex_lane/final.def", "build/ktex_cmap/final.def", "build/ktex_top/final.def"]
release = true

[[fault]]
name = "sram_power_raised"
build = "python3 tests/cases/faults/sram_power_raised.py"
command = "make check-sram-power"
says = "FAULT: g_bank[0].u_bank.u_data.u_macro (fakeram_256x64)"
needs = ["build/results/ktex_lane/instances.tsv", "build/results/ktex_cmap/instances.tsv"]
release = true

# committed views of this level, compared with the ones built from its layout
[[rebuilt]]
committed = "views/ktex_cmap.lef"
built = "build/views/ktex_cmap.lef"

[[rebuilt]]
committed = "views/ktex_cmap_*.lib"
built = "build/views/ktex_cmap_*.lib"
