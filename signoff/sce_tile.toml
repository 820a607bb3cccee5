# Itasca-SCE tile
include = "signoff/sce_tile.limits.toml"
design = "designs/sce_tile.json"

[files]
synth = "build/sce_tile/synth.v"
odb = "build/sce_tile/final.odb"
gds = "build/sce_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_tile.shift.sdc"]

# Chain, reset and scan ports: 600 ps each way, inputs no earlier than 20 ps
# and outputs no earlier than 60 ps after the mean clock arrival. The straps
# are bounded by their own set_max_delay.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.6]
output_ns = [-0.06, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enables are added after synthesis"

[[crossing]]
scheme = "static"
from = ["tile_row", "tile_col"]
reason = "position straps, tied to constants at the top"
