# Itasca-SCE

Itasca-SCE is a symmetric-cipher array for the crypto complex of a network
security processor, built in ASAP7 for 800 MHz at the SS corner. Sixteen
engines run one microcode program in lockstep on independent 128-bit blocks.
Each engine (the tile, `sce_tile`) has four 32-bit clusters with register
files, a fused add/XOR ALU with a rotator, AES column mixing, programmable
S-boxes and a byte crossbar, and a round-key generator for AES-128 and ARIA.
The top (`sce_array`) holds the 4 x 4 tiles, the sequencer, a 256 x 128
microcode SRAM, the control registers on AXI4-Lite and the AXI4-Stream ports.
The tile is hardened once and placed 16 times.

![The array of the fifth pass: 16 tile macros under the M8 and M9 power mesh, the control band along the south edge and the microcode SRAM in the south-west corner; detailed routing left 1,708 violations at the band's west end](doc/images/sce_array_routed.png)

The design is **not signed off**. The tile is signed off: its whole sign-off
run on the routed tile gives SIGNOFF PASS (run 4, RTL of commit b1ea21b, the
figures in `runs/signoff.csv`), and again on the same GDS in the array's
fourth pass. The tile is unchanged since.

**RTL freeze** is declared at commit 5e6f95c. Its changes came from the
array's fourth-pass sign-off run: registered AXI4-Lite readies (a shift-mode
path from the valids to the readies missed by 347.7 ps) and the output
FIFO's load enables one select from `m_axis_tready`. Later RTL changes need
a reason from a report, a review or a failing test.

The array's fifth pass (run record array-fifth-pass, commit e378f03) closes
clock slew (47.4 ps at TT against 60 ps), port-register skew (34.2 ps
against 62.5 ps), static drop (VSS 1.32%, VDD 0.84% against 2%), the
trunk's balance (tile clock pins within 13.0 ps against 20 ps) and flat
timing against the tile models. Its detailed routing did not converge at
the band's west end, where the SRAM's nets come down: it was stopped at
1,708 violations and taken to GDS without an ECO round. With the fourth
pass's tree stage the same placement routed as the fourth pass did (602
violations after three iterations), so the new tree's gate copies and
free-flop buffers at the band's west end are the cause, and the next tree
has to keep their clock slew and skew without them. Sign-off on that
database, every check but the DRC deck, leaves open setup (-67.3 ps at SS
from the SRAM's read data to column 3's clock-gate enables, through that
corner; scan outputs -54.5 ps), hold (-2.2 ps at FF), 164 slew misses on
`scan_en`, and routing and LVS (32 shorts; each net that the report names
is among the router's violations). The DRC deck has not run on the final GDS. The fourth pass's
array routed clean and is the last clean routing (commit b7393e4).

## Targets

Figures come from the runs in [runs/](runs/index.rst) and from the CI bench runs
(`signoff run ... --only lock,design,bench,coverage,mutants`). Placement figures are at SS
with scan flops, clock gates, 5% derates and 38 ps of uncertainty, with ideal
clocks before the clock tree and propagated clocks after it.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| AES-128 and ARIA results bit-exact | FIPS-197, RFC 5794 | all bench runs pass on RTL and on the synthesized netlists | CI bench; gatesim on `synth.v` | closed on RTL |
| AES-128 throughput | 16 blocks in 48 cycles | 42.0 cycles (`FIGURE aes_batch_cycles`) | CI bench, run `test=workload` | closed on RTL |
| Core clock at SS | 1.25 ns | tile, routed and extracted: setup +145.1 ps (SS), hold +6.0 ps (func, FF), +6.2 ps (shift, FF); array, global routes: setup +17.0 ps, hold +10.0 ps; array, routed with 1,708 router violations and no ECO round: setup -67.3 ps (59 endpoints, SRAM read data to column 3), scan outputs -54.5 ps, hold -2.2 ps (FF); the shift-mode AXI4-Lite path is gone | [tile-first-pass](runs/tile-first-pass.rst), [array-fifth-pass](runs/array-fifth-pass.rst) | tile met; array open |
| Tile cells | about 26,000 | 34,110 synthesized, 33,650 placed, `RF_ENTRIES` 6 | [trial-rf6](runs/trial-rf6.rst) | estimate exceeded, see run record |
| Top cells of its own | about 13,000 | 12,796 placed | [trial-rf6](runs/trial-rf6.rst) | met |
| Tile outline and utilization | about 1.5:1, 54% | die 115.56 x 78.30 um (1.48:1), 54% of the core | [trial-rf6](runs/trial-rf6.rst) | met at floorplan |
| Chain pins mirrored north and south | same x and layer | all pairs match on M5 | `make check-floorplan` | met at placement |
| Tile clock latency and skew | 350 ps, 80 ps | 261.5 ps max at SS, 37.1 ps skew (our script); 233 ps mean and 38.1 ps skew (sign-off) | [tile-first-pass](runs/tile-first-pass.rst) | met at every corner |
| Array channels | at most 10 um | 8.424 and 8.100 um | [trial-rf6](runs/trial-rf6.rst) | met |
| Control band start | 52% | band rows 8.10 um high from the top's cells at 52%, with a 9.72 um routing channel above them (band 17.82 um) | [array-second-pass](runs/array-second-pass.rst) | met at floorplan |
| Insertion delay, root to any flop | 600 ps | fifth pass, the tiles' latency from their views: 496.4 ps at SS, 379.8 ps at TT, 327.3 ps at FF (`array_insertion.tcl`); tile clock pins spread 13.0, 11.7 and 11.1 ps against the trunk's 20 ps | [array-fifth-pass](runs/array-fifth-pass.rst) | met |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.22%; top VSS 1.32%, VDD 0.84%, worst at the microcode SRAM (sign-off, bump feed points, M8 at 6.4 um) | [tile-first-pass](runs/tile-first-pass.rst), [array-fifth-pass](runs/array-fifth-pass.rst) | met |
| SLVT share | at most 32% a level | tile 29.0%, array 12.8% | [trial-rf6](runs/trial-rf6.rst) | met at placement |
| Stream, AXI4-Lite, irq and status budgets | 812, 1000, 625 ps | constrained from the mean clock arrival, as the sign-off command counts them (review row R12 closed that way); fifth pass: `m_axis_tready` meets its budget on the global routes, and on the routed database every such port meets its budget; the scan outputs' own 400 ps miss by 54.5 ps | [array-fifth-pass](runs/array-fifth-pass.rst) | met; scan outputs open |
| Scan chains shift | every chain | 8 tile chains and 37 array chains shift a PRBS31 pattern with 0 mismatches | [scan-and-xprop](runs/scan-and-xprop.rst) | met on placed netlists |
| No unknown control output after reset | four-state RTL simulation | 0 cycles with an unknown output in 400 | [scan-and-xprop](runs/scan-and-xprop.rst) | met on RTL |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | tile 100%, 100%, 30/30, 20/20; array 100% lines, 98.9% branches, 29/30, 20/20 | CI run on the commit that added the back-end stages | met |
| Sign-off, tile and top | SIGNOFF PASS | tile: SIGNOFF PASS (run 4); top, fifth pass: every check but DRC run on the final GDS; clocks and IR drop now pass; open on slack, electrical, routing and LVS | [tile-first-pass](runs/tile-first-pass.rst), [array-fifth-pass](runs/array-fifth-pass.rst) | tile met; top open |
| Array routing | no overflow, no router or deck violations | global route without overflow; fourth pass: detailed routing and the ECO round's reroute end at 0 violations; fifth pass: three detailed routes stalled at the band's west end, the last stopped at 1,708 violations; the DRC deck has not run on a final GDS | [array-fourth-pass](runs/array-fourth-pass.rst), [array-fifth-pass](runs/array-fifth-pass.rst) | open |
| Flat timing against tile models | within 10 ps | both netlists with every copy's parasitics, the ports timed from the model view's reference registers: all 132 tile-pin groups within 2.8 ps on the fourth pass's routed array at SS, TT and FF, and within 2.5, 2.7 and 2.5 ps at SS, TT and FF on the fifth pass's routed database | [array-fifth-pass](runs/array-fifth-pass.rst) | met |
| Hand-off views | GDS, LEF, Liberty per corner | tile GDS; LEF and Liberty at SS, TT and FF written from the routed tile with its tree propagated, one corner a session, with the tile's derates on the check arcs and early output arcs (`make abstract-tile`); array GDS, netlist and DEF (`make gds-array`) | [array-third-pass](runs/array-third-pass.rst), [array-fourth-pass](runs/array-fourth-pass.rst) | tile met; array built, not signed off |

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model and assembler tests, checks that the generated test cases match their
generator, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels,
takes the tile through synthesis, floorplan, power grid, pin placement, scan
and global placement (stopping on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), runs `signoff run
--early` on the placed tile and on the array's netlist, and checks the
floorplan, pin and scan targets.

Other targets: `make place-tile report-tile`, `make gds-tile` (the tile from
its tree to GDS), `make clock-latency-tile`, `make abstract-tile`,
`make place-array report-array`, `make cts-array global-route-array` (the
resistance-aware global routing and the repair on it, as two stages),
`make gds-array insertion-array flat-timing`, `make scan-sim`,
`make xprop-sim`, `make cases`, `make pictures` and `make picture-array-routed`.
`ROUTE_END_ITER=N` ends the array's detailed routing after N iterations,
and `ECO_ROUND=0` keeps the routed array without an ECO round.
`make signoff` builds both levels to GDS, runs `signoff run ... --record` on
each and then our own scripts (clock latency, floorplan checks, insertion,
flat timing, scan shift and four-state simulation), and counts the steps
that fail. It takes hours and has not yet run through from a clean checkout.
The array's stages ran one by one from synthesis to GDS in this build.

The project needs the tools of this machine kind: the `signoff` command (the
project's sign-off, configured in `signoff/`), OpenROAD-flow-scripts with its
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, instruction set, interface, design review table, integration notes |
| `rtl/` | SystemVerilog, `rtl/tile` for the tile and `rtl/top` for the array |
| `model/` | reference ciphers, tile and array models, assembler |
| `ucode/` | microcode sources (AES-128, ARIA at three key sizes in both directions) |
| `tests/cases/` | generated microcode images, vectors and tile stimulus |
| `tb/` | tile and array testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |

`RF_ENTRIES` is 6, chosen from the first synthesis count (see
[trial-rf8](runs/trial-rf8.rst)).
