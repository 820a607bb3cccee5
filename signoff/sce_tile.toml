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

# The floorplan check must see a chain pin moved off its partner.
[[fault]]
name = "moved_chain_pin"
build = "openroad -exit -no_init tests/faults/move_chain_pin.tcl"
command = "make check-floorplan TILE_PLACED=build/sce_tile/stitch.odb"
says = "differ in x or layer"
needs = ["build/sce_tile/stitch.odb"]

# The flow must stop at an unconstrained endpoint.
[[fault]]
name = "unconstrained_output"
patch = "tests/faults/unconstrained_output.patch"
command = "LEVEL=sce_tile openroad -exit -no_init -threads 4 flow/scripts/scan_stitch.tcl"
says = "check_setup is not clean"
needs = ["build/sce_tile/global_place.odb"]
