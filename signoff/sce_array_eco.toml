# Itasca-SCE array top after the functional ECO of release 1.1
include = ["signoff/sce_array_eco.limits.toml", "signoff/sce_array_eco.frozen.toml"]
design = "designs/sce_array_eco.json"
related_clocks = [["clk", "lite_clk"]]

# The top holds 16 tiles: its decks and extraction take hours, not minutes.
patience = 4

# The netlist of the patched RTL, which equiv and rtl compare the ECO against
[files]
synth = "build/sce_array_eco/synth.v"
odb = "build/sce_array_eco/final.odb"
gds = "build/sce_array_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_array.shift.sdc"]

# Clocks, core reset and scan inputs in functional mode. The constraints
# give them 625 ps from the clock at the pin, like every port in shift, and
# this entry, which counts from the registers' mean arrival (about 420 ps at
# SS and 260 ps at FF on the eighth pass's routes), holds them to 100 ps
# after it, within what those 625 ps leave at SS.
[[timing.port]]
name = ["clk", "lite_clk", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan outputs in functional mode, read by the test controller in shift mode only
[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Registers of the stream ports, irq and status on the early clock branch.
# flow/scripts/early.tcl finds them from the netlist, and the clock tree
# stage stops if this list and that set differ.
[[timing.offset]]
name = ["s_axis_tready*", "m_axis_tdata*", "m_axis_tvalid*", "m_axis_tlast*", "irq*", "status*",
    "u_stream_in.entry_*", "u_stream_in.count*", "u_stream_in.write_pointer*", "u_stream_in.read_pointer*",
    "u_stream_in.written*",
    "u_stream_out.queue_*", "u_sequencer.word_returned*"]
reason = "clocked from an early branch near the clock pin, since the stream, irq and status budgets count from the clock edge at the pin"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "sce_tile"
lef = "build/sce_tile/sce_tile.lef"
gds = "build/sce_tile/final.gds"
lib = { slow = "build/sce_tile/sce_tile_SS.lib", typical = "build/sce_tile/sce_tile_TT.lib", fast = "build/sce_tile/sce_tile_FF.lib" }

# The control registers answer only OKAY (0) or SLVERR (2), so bit 0 of each
# response is always 0 and synthesis ties it.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, and both have bit 0 low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enables are added after synthesis"

# The ECO's own targets. The run record release-1.1-damaged-output gives the
# patch's edits, from which the first two bounds follow.
# cells_removed: the gates of the old cones that drive nothing once the new
# cones are in (flow/scripts/array_functional_eco.tcl sweeps them). The patch
# changes the same 56 ends as the patch before the damaged-output rule, whose
# runs on the final database swept 173 cells, and needs no other removal.
[[goal]]
figure = "cells_removed"
max = 173

# cells_added: the patch's 493 cells (473 gates of the new cones, 19
# registers and the tie cell that the earlier runs needed), and at most as
# many again for the repair's buffers, the ECO's clock buffers and hold
# delay cells.
[[goal]]
figure = "cells_added"
max = 986

# nets_rerouted: the stage routes every signal net again on the kept global
# routes, since reroutes of only the touched nets stopped the router on an
# untouched pin (DRT-1231; run record release-1.1-eco, seventh run), so any
# net may come back with other wires. The bound is every signal net with
# wires in release 1.0's final database (29,709 of 30,726, counted on that
# database as rebuilt at commit fc56cba; run record release-1.1-eco, ninth
# run) and one more for each cell that the cells_added bound allows (986).
[[goal]]
figure = "nets_rerouted"
max = 30695


# Supplies are fed at the chip's bumps, not over the whole M9 mesh.
[power]
# bump feed points, 70 VDD pads and 70 VSS pads,
# written by flow/scripts/array_bumps.tcl from the array's grid
sources.VDD = [
    ["M9", 34.28, 17.00], ["M9", 34.28, 21.00], ["M9", 34.28, 25.00], ["M9", 34.28, 29.00], ["M9", 34.28, 33.00],
    ["M9", 34.28, 67.00], ["M9", 34.28, 71.00], ["M9", 34.28, 75.00], ["M9", 34.28, 79.00], ["M9", 34.28, 83.00],
    ["M9", 34.28, 117.00], ["M9", 34.28, 121.00], ["M9", 34.28, 125.00], ["M9", 34.28, 129.00], ["M9", 34.28, 133.00],
    ["M9", 34.28, 167.00], ["M9", 34.28, 171.00], ["M9", 34.28, 175.00], ["M9", 34.28, 179.00], ["M9", 34.28, 183.00],
    ["M9", 34.28, 217.00], ["M9", 34.28, 221.00], ["M9", 34.28, 225.00], ["M9", 34.28, 229.00], ["M9", 34.28, 233.00],
    ["M9", 34.28, 267.00], ["M9", 34.28, 271.00], ["M9", 34.28, 275.00], ["M9", 34.28, 279.00], ["M9", 34.28, 283.00],
    ["M9", 34.28, 317.00], ["M9", 34.28, 321.00], ["M9", 34.28, 325.00], ["M9", 34.28, 329.00], ["M9", 34.28, 333.00],
    ["M9", 84.28, 17.00], ["M9", 84.28, 21.00], ["M9", 84.28, 25.00], ["M9", 84.28, 29.00], ["M9", 84.28, 33.00],
    ["M9", 84.28, 67.00], ["M9", 84.28, 71.00], ["M9", 84.28, 75.00], ["M9", 84.28, 79.00], ["M9", 84.28, 83.00],
    ["M9", 84.28, 117.00], ["M9", 84.28, 121.00], ["M9", 84.28, 125.00], ["M9", 84.28, 129.00], ["M9", 84.28, 133.00],
    ["M9", 84.28, 167.00], ["M9", 84.28, 171.00], ["M9", 84.28, 175.00], ["M9", 84.28, 179.00], ["M9", 84.28, 183.00],
    ["M9", 84.28, 217.00], ["M9", 84.28, 221.00], ["M9", 84.28, 225.00], ["M9", 84.28, 229.00], ["M9", 84.28, 233.00],
    ["M9", 84.28, 267.00], ["M9", 84.28, 271.00], ["M9", 84.28, 275.00], ["M9", 84.28, 279.00], ["M9", 84.28, 283.00],
    ["M9", 84.28, 317.00], ["M9", 84.28, 321.00], ["M9", 84.28, 325.00], ["M9", 84.28, 329.00], ["M9", 84.28, 333.00],
    ["M9", 134.28, 17.00], ["M9", 134.28, 21.00], ["M9", 134.28, 25.00], ["M9", 134.28, 29.00], ["M9", 134.28, 33.00],
    ["M9", 134.28, 67.00], ["M9", 134.28, 71.00], ["M9", 134.28, 75.00], ["M9", 134.28, 79.00], ["M9", 134.28, 83.00],
    ["M9", 134.28, 117.00], ["M9", 134.28, 121.00], ["M9", 134.28, 125.00], ["M9", 134.28, 129.00], ["M9", 134.28, 133.00],
    ["M9", 134.28, 167.00], ["M9", 134.28, 171.00], ["M9", 134.28, 175.00], ["M9", 134.28, 179.00], ["M9", 134.28, 183.00],
    ["M9", 134.28, 217.00], ["M9", 134.28, 221.00], ["M9", 134.28, 225.00], ["M9", 134.28, 229.00], ["M9", 134.28, 233.00],
    ["M9", 134.28, 267.00], ["M9", 134.28, 271.00], ["M9", 134.28, 275.00], ["M9", 134.28, 279.00], ["M9", 134.28, 283.00],
    ["M9", 134.28, 317.00], ["M9", 134.28, 321.00], ["M9", 134.28, 325.00], ["M9", 134.28, 329.00], ["M9", 134.28, 333.00],
    ["M9", 184.28, 17.00], ["M9", 184.28, 21.00], ["M9", 184.28, 25.00], ["M9", 184.28, 29.00], ["M9", 184.28, 33.00],
    ["M9", 184.28, 67.00], ["M9", 184.28, 71.00], ["M9", 184.28, 75.00], ["M9", 184.28, 79.00], ["M9", 184.28, 83.00],
    ["M9", 184.28, 117.00], ["M9", 184.28, 121.00], ["M9", 184.28, 125.00], ["M9", 184.28, 129.00], ["M9", 184.28, 133.00],
    ["M9", 184.28, 167.00], ["M9", 184.28, 171.00], ["M9", 184.28, 175.00], ["M9", 184.28, 179.00], ["M9", 184.28, 183.00],
    ["M9", 184.28, 217.00], ["M9", 184.28, 221.00], ["M9", 184.28, 225.00], ["M9", 184.28, 229.00], ["M9", 184.28, 233.00],
    ["M9", 184.28, 267.00], ["M9", 184.28, 271.00], ["M9", 184.28, 275.00], ["M9", 184.28, 279.00], ["M9", 184.28, 283.00],
    ["M9", 184.28, 317.00], ["M9", 184.28, 321.00], ["M9", 184.28, 325.00], ["M9", 184.28, 329.00], ["M9", 184.28, 333.00],
    ["M9", 234.28, 17.00], ["M9", 234.28, 21.00], ["M9", 234.28, 25.00], ["M9", 234.28, 29.00], ["M9", 234.28, 33.00],
    ["M9", 234.28, 67.00], ["M9", 234.28, 71.00], ["M9", 234.28, 75.00], ["M9", 234.28, 79.00], ["M9", 234.28, 83.00],
    ["M9", 234.28, 117.00], ["M9", 234.28, 121.00], ["M9", 234.28, 125.00], ["M9", 234.28, 129.00], ["M9", 234.28, 133.00],
    ["M9", 234.28, 167.00], ["M9", 234.28, 171.00], ["M9", 234.28, 175.00], ["M9", 234.28, 179.00], ["M9", 234.28, 183.00],
    ["M9", 234.28, 217.00], ["M9", 234.28, 221.00], ["M9", 234.28, 225.00], ["M9", 234.28, 229.00], ["M9", 234.28, 233.00],
    ["M9", 234.28, 267.00], ["M9", 234.28, 271.00], ["M9", 234.28, 275.00], ["M9", 234.28, 279.00], ["M9", 234.28, 283.00],
    ["M9", 234.28, 317.00], ["M9", 234.28, 321.00], ["M9", 234.28, 325.00], ["M9", 234.28, 329.00], ["M9", 234.28, 333.00],
    ["M9", 284.28, 17.00], ["M9", 284.28, 21.00], ["M9", 284.28, 25.00], ["M9", 284.28, 29.00], ["M9", 284.28, 33.00],
    ["M9", 284.28, 67.00], ["M9", 284.28, 71.00], ["M9", 284.28, 75.00], ["M9", 284.28, 79.00], ["M9", 284.28, 83.00],
    ["M9", 284.28, 117.00], ["M9", 284.28, 121.00], ["M9", 284.28, 125.00], ["M9", 284.28, 129.00], ["M9", 284.28, 133.00],
    ["M9", 284.28, 167.00], ["M9", 284.28, 171.00], ["M9", 284.28, 175.00], ["M9", 284.28, 179.00], ["M9", 284.28, 183.00],
    ["M9", 284.28, 217.00], ["M9", 284.28, 221.00], ["M9", 284.28, 225.00], ["M9", 284.28, 229.00], ["M9", 284.28, 233.00],
    ["M9", 284.28, 267.00], ["M9", 284.28, 271.00], ["M9", 284.28, 275.00], ["M9", 284.28, 279.00], ["M9", 284.28, 283.00],
    ["M9", 284.28, 317.00], ["M9", 284.28, 321.00], ["M9", 284.28, 325.00], ["M9", 284.28, 329.00], ["M9", 284.28, 333.00],
    ["M9", 334.28, 17.00], ["M9", 334.28, 21.00], ["M9", 334.28, 25.00], ["M9", 334.28, 29.00], ["M9", 334.28, 33.00],
    ["M9", 334.28, 67.00], ["M9", 334.28, 71.00], ["M9", 334.28, 75.00], ["M9", 334.28, 79.00], ["M9", 334.28, 83.00],
    ["M9", 334.28, 117.00], ["M9", 334.28, 121.00], ["M9", 334.28, 125.00], ["M9", 334.28, 129.00], ["M9", 334.28, 133.00],
    ["M9", 334.28, 167.00], ["M9", 334.28, 171.00], ["M9", 334.28, 175.00], ["M9", 334.28, 179.00], ["M9", 334.28, 183.00],
    ["M9", 334.28, 217.00], ["M9", 334.28, 221.00], ["M9", 334.28, 225.00], ["M9", 334.28, 229.00], ["M9", 334.28, 233.00],
    ["M9", 334.28, 267.00], ["M9", 334.28, 271.00], ["M9", 334.28, 275.00], ["M9", 334.28, 279.00], ["M9", 334.28, 283.00],
    ["M9", 334.28, 317.00], ["M9", 334.28, 321.00], ["M9", 334.28, 325.00], ["M9", 334.28, 329.00], ["M9", 334.28, 333.00],
    ["M9", 384.28, 17.00], ["M9", 384.28, 21.00], ["M9", 384.28, 25.00], ["M9", 384.28, 29.00], ["M9", 384.28, 33.00],
    ["M9", 384.28, 67.00], ["M9", 384.28, 71.00], ["M9", 384.28, 75.00], ["M9", 384.28, 79.00], ["M9", 384.28, 83.00],
    ["M9", 384.28, 117.00], ["M9", 384.28, 121.00], ["M9", 384.28, 125.00], ["M9", 384.28, 129.00], ["M9", 384.28, 133.00],
    ["M9", 384.28, 167.00], ["M9", 384.28, 171.00], ["M9", 384.28, 175.00], ["M9", 384.28, 179.00], ["M9", 384.28, 183.00],
    ["M9", 384.28, 217.00], ["M9", 384.28, 221.00], ["M9", 384.28, 225.00], ["M9", 384.28, 229.00], ["M9", 384.28, 233.00],
    ["M9", 384.28, 267.00], ["M9", 384.28, 271.00], ["M9", 384.28, 275.00], ["M9", 384.28, 279.00], ["M9", 384.28, 283.00],
    ["M9", 384.28, 317.00], ["M9", 384.28, 321.00], ["M9", 384.28, 325.00], ["M9", 384.28, 329.00], ["M9", 384.28, 333.00],
    ["M9", 434.28, 17.00], ["M9", 434.28, 21.00], ["M9", 434.28, 25.00], ["M9", 434.28, 29.00], ["M9", 434.28, 33.00],
    ["M9", 434.28, 67.00], ["M9", 434.28, 71.00], ["M9", 434.28, 75.00], ["M9", 434.28, 79.00], ["M9", 434.28, 83.00],
    ["M9", 434.28, 117.00], ["M9", 434.28, 121.00], ["M9", 434.28, 125.00], ["M9", 434.28, 129.00], ["M9", 434.28, 133.00],
    ["M9", 434.28, 167.00], ["M9", 434.28, 171.00], ["M9", 434.28, 175.00], ["M9", 434.28, 179.00], ["M9", 434.28, 183.00],
    ["M9", 434.28, 217.00], ["M9", 434.28, 221.00], ["M9", 434.28, 225.00], ["M9", 434.28, 229.00], ["M9", 434.28, 233.00],
    ["M9", 434.28, 267.00], ["M9", 434.28, 271.00], ["M9", 434.28, 275.00], ["M9", 434.28, 279.00], ["M9", 434.28, 283.00],
    ["M9", 434.28, 317.00], ["M9", 434.28, 321.00], ["M9", 434.28, 325.00], ["M9", 434.28, 329.00], ["M9", 434.28, 333.00],
    ["M9", 484.28, 17.00], ["M9", 484.28, 21.00], ["M9", 484.28, 25.00], ["M9", 484.28, 29.00], ["M9", 484.28, 33.00],
    ["M9", 484.28, 67.00], ["M9", 484.28, 71.00], ["M9", 484.28, 75.00], ["M9", 484.28, 79.00], ["M9", 484.28, 83.00],
    ["M9", 484.28, 117.00], ["M9", 484.28, 121.00], ["M9", 484.28, 125.00], ["M9", 484.28, 129.00], ["M9", 484.28, 133.00],
    ["M9", 484.28, 167.00], ["M9", 484.28, 171.00], ["M9", 484.28, 175.00], ["M9", 484.28, 179.00], ["M9", 484.28, 183.00],
    ["M9", 484.28, 217.00], ["M9", 484.28, 221.00], ["M9", 484.28, 225.00], ["M9", 484.28, 229.00], ["M9", 484.28, 233.00],
    ["M9", 484.28, 267.00], ["M9", 484.28, 271.00], ["M9", 484.28, 275.00], ["M9", 484.28, 279.00], ["M9", 484.28, 283.00],
    ["M9", 484.28, 317.00], ["M9", 484.28, 321.00], ["M9", 484.28, 325.00], ["M9", 484.28, 329.00], ["M9", 484.28, 333.00],
]
sources.VSS = [
    ["M9", 56.08, 42.00], ["M9", 56.08, 46.00], ["M9", 56.08, 50.00], ["M9", 56.08, 54.00], ["M9", 56.08, 58.00],
    ["M9", 56.08, 92.00], ["M9", 56.08, 96.00], ["M9", 56.08, 100.00], ["M9", 56.08, 104.00], ["M9", 56.08, 108.00],
    ["M9", 56.08, 142.00], ["M9", 56.08, 146.00], ["M9", 56.08, 150.00], ["M9", 56.08, 154.00], ["M9", 56.08, 158.00],
    ["M9", 56.08, 192.00], ["M9", 56.08, 196.00], ["M9", 56.08, 200.00], ["M9", 56.08, 204.00], ["M9", 56.08, 208.00],
    ["M9", 56.08, 242.00], ["M9", 56.08, 246.00], ["M9", 56.08, 250.00], ["M9", 56.08, 254.00], ["M9", 56.08, 258.00],
    ["M9", 56.08, 292.00], ["M9", 56.08, 296.00], ["M9", 56.08, 300.00], ["M9", 56.08, 304.00], ["M9", 56.08, 308.00],
    ["M9", 56.08, 342.00], ["M9", 56.08, 346.00], ["M9", 56.08, 350.00], ["M9", 56.08, 354.00], ["M9", 56.08, 358.00],
    ["M9", 106.08, 42.00], ["M9", 106.08, 46.00], ["M9", 106.08, 50.00], ["M9", 106.08, 54.00], ["M9", 106.08, 58.00],
    ["M9", 106.08, 92.00], ["M9", 106.08, 96.00], ["M9", 106.08, 100.00], ["M9", 106.08, 104.00], ["M9", 106.08, 108.00],
    ["M9", 106.08, 142.00], ["M9", 106.08, 146.00], ["M9", 106.08, 150.00], ["M9", 106.08, 154.00], ["M9", 106.08, 158.00],
    ["M9", 106.08, 192.00], ["M9", 106.08, 196.00], ["M9", 106.08, 200.00], ["M9", 106.08, 204.00], ["M9", 106.08, 208.00],
    ["M9", 106.08, 242.00], ["M9", 106.08, 246.00], ["M9", 106.08, 250.00], ["M9", 106.08, 254.00], ["M9", 106.08, 258.00],
    ["M9", 106.08, 292.00], ["M9", 106.08, 296.00], ["M9", 106.08, 300.00], ["M9", 106.08, 304.00], ["M9", 106.08, 308.00],
    ["M9", 106.08, 342.00], ["M9", 106.08, 346.00], ["M9", 106.08, 350.00], ["M9", 106.08, 354.00], ["M9", 106.08, 358.00],
    ["M9", 156.08, 42.00], ["M9", 156.08, 46.00], ["M9", 156.08, 50.00], ["M9", 156.08, 54.00], ["M9", 156.08, 58.00],
    ["M9", 156.08, 92.00], ["M9", 156.08, 96.00], ["M9", 156.08, 100.00], ["M9", 156.08, 104.00], ["M9", 156.08, 108.00],
    ["M9", 156.08, 142.00], ["M9", 156.08, 146.00], ["M9", 156.08, 150.00], ["M9", 156.08, 154.00], ["M9", 156.08, 158.00],
    ["M9", 156.08, 192.00], ["M9", 156.08, 196.00], ["M9", 156.08, 200.00], ["M9", 156.08, 204.00], ["M9", 156.08, 208.00],
    ["M9", 156.08, 242.00], ["M9", 156.08, 246.00], ["M9", 156.08, 250.00], ["M9", 156.08, 254.00], ["M9", 156.08, 258.00],
    ["M9", 156.08, 292.00], ["M9", 156.08, 296.00], ["M9", 156.08, 300.00], ["M9", 156.08, 304.00], ["M9", 156.08, 308.00],
    ["M9", 156.08, 342.00], ["M9", 156.08, 346.00], ["M9", 156.08, 350.00], ["M9", 156.08, 354.00], ["M9", 156.08, 358.00],
    ["M9", 206.08, 42.00], ["M9", 206.08, 46.00], ["M9", 206.08, 50.00], ["M9", 206.08, 54.00], ["M9", 206.08, 58.00],
    ["M9", 206.08, 92.00], ["M9", 206.08, 96.00], ["M9", 206.08, 100.00], ["M9", 206.08, 104.00], ["M9", 206.08, 108.00],
    ["M9", 206.08, 142.00], ["M9", 206.08, 146.00], ["M9", 206.08, 150.00], ["M9", 206.08, 154.00], ["M9", 206.08, 158.00],
    ["M9", 206.08, 192.00], ["M9", 206.08, 196.00], ["M9", 206.08, 200.00], ["M9", 206.08, 204.00], ["M9", 206.08, 208.00],
    ["M9", 206.08, 242.00], ["M9", 206.08, 246.00], ["M9", 206.08, 250.00], ["M9", 206.08, 254.00], ["M9", 206.08, 258.00],
    ["M9", 206.08, 292.00], ["M9", 206.08, 296.00], ["M9", 206.08, 300.00], ["M9", 206.08, 304.00], ["M9", 206.08, 308.00],
    ["M9", 206.08, 342.00], ["M9", 206.08, 346.00], ["M9", 206.08, 350.00], ["M9", 206.08, 354.00], ["M9", 206.08, 358.00],
    ["M9", 256.08, 42.00], ["M9", 256.08, 46.00], ["M9", 256.08, 50.00], ["M9", 256.08, 54.00], ["M9", 256.08, 58.00],
    ["M9", 256.08, 92.00], ["M9", 256.08, 96.00], ["M9", 256.08, 100.00], ["M9", 256.08, 104.00], ["M9", 256.08, 108.00],
    ["M9", 256.08, 142.00], ["M9", 256.08, 146.00], ["M9", 256.08, 150.00], ["M9", 256.08, 154.00], ["M9", 256.08, 158.00],
    ["M9", 256.08, 192.00], ["M9", 256.08, 196.00], ["M9", 256.08, 200.00], ["M9", 256.08, 204.00], ["M9", 256.08, 208.00],
    ["M9", 256.08, 242.00], ["M9", 256.08, 246.00], ["M9", 256.08, 250.00], ["M9", 256.08, 254.00], ["M9", 256.08, 258.00],
    ["M9", 256.08, 292.00], ["M9", 256.08, 296.00], ["M9", 256.08, 300.00], ["M9", 256.08, 304.00], ["M9", 256.08, 308.00],
    ["M9", 256.08, 342.00], ["M9", 256.08, 346.00], ["M9", 256.08, 350.00], ["M9", 256.08, 354.00], ["M9", 256.08, 358.00],
    ["M9", 306.08, 42.00], ["M9", 306.08, 46.00], ["M9", 306.08, 50.00], ["M9", 306.08, 54.00], ["M9", 306.08, 58.00],
    ["M9", 306.08, 92.00], ["M9", 306.08, 96.00], ["M9", 306.08, 100.00], ["M9", 306.08, 104.00], ["M9", 306.08, 108.00],
    ["M9", 306.08, 142.00], ["M9", 306.08, 146.00], ["M9", 306.08, 150.00], ["M9", 306.08, 154.00], ["M9", 306.08, 158.00],
    ["M9", 306.08, 192.00], ["M9", 306.08, 196.00], ["M9", 306.08, 200.00], ["M9", 306.08, 204.00], ["M9", 306.08, 208.00],
    ["M9", 306.08, 242.00], ["M9", 306.08, 246.00], ["M9", 306.08, 250.00], ["M9", 306.08, 254.00], ["M9", 306.08, 258.00],
    ["M9", 306.08, 292.00], ["M9", 306.08, 296.00], ["M9", 306.08, 300.00], ["M9", 306.08, 304.00], ["M9", 306.08, 308.00],
    ["M9", 306.08, 342.00], ["M9", 306.08, 346.00], ["M9", 306.08, 350.00], ["M9", 306.08, 354.00], ["M9", 306.08, 358.00],
    ["M9", 356.08, 42.00], ["M9", 356.08, 46.00], ["M9", 356.08, 50.00], ["M9", 356.08, 54.00], ["M9", 356.08, 58.00],
    ["M9", 356.08, 92.00], ["M9", 356.08, 96.00], ["M9", 356.08, 100.00], ["M9", 356.08, 104.00], ["M9", 356.08, 108.00],
    ["M9", 356.08, 142.00], ["M9", 356.08, 146.00], ["M9", 356.08, 150.00], ["M9", 356.08, 154.00], ["M9", 356.08, 158.00],
    ["M9", 356.08, 192.00], ["M9", 356.08, 196.00], ["M9", 356.08, 200.00], ["M9", 356.08, 204.00], ["M9", 356.08, 208.00],
    ["M9", 356.08, 242.00], ["M9", 356.08, 246.00], ["M9", 356.08, 250.00], ["M9", 356.08, 254.00], ["M9", 356.08, 258.00],
    ["M9", 356.08, 292.00], ["M9", 356.08, 296.00], ["M9", 356.08, 300.00], ["M9", 356.08, 304.00], ["M9", 356.08, 308.00],
    ["M9", 356.08, 342.00], ["M9", 356.08, 346.00], ["M9", 356.08, 350.00], ["M9", 356.08, 354.00], ["M9", 356.08, 358.00],
    ["M9", 406.08, 42.00], ["M9", 406.08, 46.00], ["M9", 406.08, 50.00], ["M9", 406.08, 54.00], ["M9", 406.08, 58.00],
    ["M9", 406.08, 92.00], ["M9", 406.08, 96.00], ["M9", 406.08, 100.00], ["M9", 406.08, 104.00], ["M9", 406.08, 108.00],
    ["M9", 406.08, 142.00], ["M9", 406.08, 146.00], ["M9", 406.08, 150.00], ["M9", 406.08, 154.00], ["M9", 406.08, 158.00],
    ["M9", 406.08, 192.00], ["M9", 406.08, 196.00], ["M9", 406.08, 200.00], ["M9", 406.08, 204.00], ["M9", 406.08, 208.00],
    ["M9", 406.08, 242.00], ["M9", 406.08, 246.00], ["M9", 406.08, 250.00], ["M9", 406.08, 254.00], ["M9", 406.08, 258.00],
    ["M9", 406.08, 292.00], ["M9", 406.08, 296.00], ["M9", 406.08, 300.00], ["M9", 406.08, 304.00], ["M9", 406.08, 308.00],
    ["M9", 406.08, 342.00], ["M9", 406.08, 346.00], ["M9", 406.08, 350.00], ["M9", 406.08, 354.00], ["M9", 406.08, 358.00],
    ["M9", 456.08, 42.00], ["M9", 456.08, 46.00], ["M9", 456.08, 50.00], ["M9", 456.08, 54.00], ["M9", 456.08, 58.00],
    ["M9", 456.08, 92.00], ["M9", 456.08, 96.00], ["M9", 456.08, 100.00], ["M9", 456.08, 104.00], ["M9", 456.08, 108.00],
    ["M9", 456.08, 142.00], ["M9", 456.08, 146.00], ["M9", 456.08, 150.00], ["M9", 456.08, 154.00], ["M9", 456.08, 158.00],
    ["M9", 456.08, 192.00], ["M9", 456.08, 196.00], ["M9", 456.08, 200.00], ["M9", 456.08, 204.00], ["M9", 456.08, 208.00],
    ["M9", 456.08, 242.00], ["M9", 456.08, 246.00], ["M9", 456.08, 250.00], ["M9", 456.08, 254.00], ["M9", 456.08, 258.00],
    ["M9", 456.08, 292.00], ["M9", 456.08, 296.00], ["M9", 456.08, 300.00], ["M9", 456.08, 304.00], ["M9", 456.08, 308.00],
    ["M9", 456.08, 342.00], ["M9", 456.08, 346.00], ["M9", 456.08, 350.00], ["M9", 456.08, 354.00], ["M9", 456.08, 358.00],
    ["M9", 506.08, 42.00], ["M9", 506.08, 46.00], ["M9", 506.08, 50.00], ["M9", 506.08, 54.00], ["M9", 506.08, 58.00],
    ["M9", 506.08, 92.00], ["M9", 506.08, 96.00], ["M9", 506.08, 100.00], ["M9", 506.08, 104.00], ["M9", 506.08, 108.00],
    ["M9", 506.08, 142.00], ["M9", 506.08, 146.00], ["M9", 506.08, 150.00], ["M9", 506.08, 154.00], ["M9", 506.08, 158.00],
    ["M9", 506.08, 192.00], ["M9", 506.08, 196.00], ["M9", 506.08, 200.00], ["M9", 506.08, 204.00], ["M9", 506.08, 208.00],
    ["M9", 506.08, 242.00], ["M9", 506.08, 246.00], ["M9", 506.08, 250.00], ["M9", 506.08, 254.00], ["M9", 506.08, 258.00],
    ["M9", 506.08, 292.00], ["M9", 506.08, 296.00], ["M9", 506.08, 300.00], ["M9", 506.08, 304.00], ["M9", 506.08, 308.00],
    ["M9", 506.08, 342.00], ["M9", 506.08, 346.00], ["M9", 506.08, 350.00], ["M9", 506.08, 354.00], ["M9", 506.08, 358.00],
]
