include = "signoff/ktex_top.limits.toml"
design = "designs/ktex_top_eco13.json"
patience = 4

# The patched RTL synthesized again, and the ECO's layout
[files]
synth = "build/ktex_top_eco13/synth/ktex_top.v"
def = "build/ktex_top_eco13/final.def"
gds = "build/ktex_top_eco13/final.gds"

# A metal-only change of release 1.2's routed top, which the frozen flow
# rebuilds and make compares with release 1.2's digests
[frozen]
start = "build/ktex_top/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/ktex_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ktex_top_shift.sdc"]

# hardened partitions, from their own runs
[[macro]]
name = "ktex_lane"
lef = "build/ktex_lane/views/ktex_lane.lef"
gds = "build/ktex_lane/final.gds"
lib = { slow = "build/ktex_lane/views/ktex_lane_ss.lib", typical = "build/ktex_lane/views/ktex_lane_tt.lib", fast = "build/ktex_lane/views/ktex_lane_ff.lib" }

[[macro]]
name = "ktex_cmap"
lef = "build/ktex_cmap/views/ktex_cmap.lef"
gds = "build/ktex_cmap/final.gds"
lib = { slow = "build/ktex_cmap/views/ktex_cmap_ss.lib", typical = "build/ktex_cmap/views/ktex_cmap_tt.lib", fast = "build/ktex_cmap/views/ktex_cmap_ff.lib" }

# the analog team's sensor, a black box with our own views
[[macro]]
name = "tdsensor"
lef = "macros/tdsensor/tdsensor.lef"
lib = { slow = "macros/tdsensor/tdsensor_ss.lib", typical = "macros/tdsensor/tdsensor_tt.lib", fast = "macros/tdsensor/tdsensor_ff.lib" }
model = ["macros/tdsensor/tdsensor.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/sram/fakeregfile_128x64.sv"]

# AHB-Lite: registers are 32-bit words, so the byte address and size are not read (interface specification, Configuration and registers)
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "htrans[0]",
  "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave answers word transfers only and ignores hsize; htrans[0] only tells SEQ from NONSEQ, which the slave treats alike; no register has a writable field above bit 15"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer is answered OKAY (interface specification, Configuration and registers)"

# crossings between the three clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.acknowledge", "u_config_crossing.request", "u_counter_crossing.acknowledge", "u_counter_crossing.request", "u_reading_crossing.acknowledge", "u_reading_crossing.request", "u_sensor_config_crossing.acknowledge", "u_sensor_config_crossing.request"]
reason = "request and acknowledge of the four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_data", "u_counter_crossing.held_data", "u_reading_crossing.held_data", "u_sensor_config_crossing.held_data"]
reason = "data held stable by the source while its request is up, loaded by the far side only from the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.running", "u_sns_reset.running"]
reason = "the core's and the sensor domain's running state, into two-flop synchronizers of the fabric domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fab_n", "rst_sns_n"]
reason = "each raw reset enters its domain through a two-stage reset synchronizer"

[[crossing]]
scheme = "static"
from = ["u_cmap.fill_req_data"]
reason = "the bits that the cmap ties to 0 have no timing arc in its view, so they look asynchronous; the others are clocked by clk_core"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Scan ports have no budget in the specification; a quarter of the period serves both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

