# Itasca-SCE array top
include = "signoff/sce_array.limits.toml"
design = "designs/sce_array.json"
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/sce_array/synth.v"
odb = "build/sce_array/final.odb"
gds = "build/sce_array/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_array.shift.sdc"]

# Clocks, core reset and scan ports in functional mode, on the status budget
[[timing.port]]
name = ["clk", "lite_clk", "rst_n", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "sce_tile"
lef = "build/sce_tile/sce_tile.lef"
gds = "build/sce_tile/final.gds"
lib = { slow = "build/sce_tile/sce_tile_SS.lib", typical = "build/sce_tile/sce_tile_TT.lib", fast = "build/sce_tile/sce_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enables are added after synthesis"
