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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
