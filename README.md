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

![The routed array: 16 tile macros under the M8 and M9 power mesh, the control band along the south edge and the microcode SRAM in the south-west corner](doc/images/sce_array_routed.png)

The design is **not signed off**. The tile is signed off: its whole sign-off
run on the routed tile gives SIGNOFF PASS (run 4, RTL of commit b1ea21b, the
figures in `runs/signoff.csv`), and again on the same GDS in the array's
fourth pass. The array is routed to GDS with no router
violation, after an ECO round on the routed database (run record
array-fourth-pass, commit ca0935c). Its sign-off run, every check but the
DRC deck, leaves open setup (-38.3 ps at SS on output clock-gate enables),
a shift-mode path from the AXI4-Lite valids to the ready outputs that the
port budgets cannot hold (-347.7 ps, an RTL fix), 41 slew misses, clock
slew and port-register skew, and 2.70% drop on VSS. Every other check that
ran passes. The DRC deck has not run on the final GDS. RTL freeze is not
declared, since the shift-mode path calls for a registered AXI4-Lite ready.

## Targets

Figures come from the runs in [runs/](runs/index.rst) and from the CI bench runs
(`signoff run ... --only lock,design,bench,coverage,mutants`). Placement figures are at SS
with scan flops, clock gates, 5% derates and 38 ps of uncertainty, with ideal
clocks before the clock tree and propagated clocks after it.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| AES-128 and ARIA results bit-exact | FIPS-197, RFC 5794 | all bench runs pass on RTL and on the synthesized netlists | CI bench; gatesim on `synth.v` | closed on RTL |
| AES-128 throughput | 16 blocks in 48 cycles | 42.0 cycles (`FIGURE aes_batch_cycles`) | CI bench, run `test=workload` | closed on RTL |
| Core clock at SS | 1.25 ns | tile, routed and extracted: setup +145.1 ps (SS), hold +6.0 ps (func, FF), +6.2 ps (shift, FF); array, routed and extracted after its ECO round: setup -38.3 ps (35 output clock-gate enables), hold -0.4 ps (FF), shift-mode AXI4-Lite ready -347.7 ps | [tile-first-pass](runs/tile-first-pass.rst), [array-fourth-pass](runs/array-fourth-pass.rst) | tile met; array open |
| Tile cells | about 26,000 | 34,110 synthesized, 33,650 placed, `RF_ENTRIES` 6 | [trial-rf6](runs/trial-rf6.rst) | estimate exceeded, see run record |
| Top cells of its own | about 13,000 | 12,796 placed | [trial-rf6](runs/trial-rf6.rst) | met |
| Tile outline and utilization | about 1.5:1, 54% | die 115.56 x 78.30 um (1.48:1), 54% of the core | [trial-rf6](runs/trial-rf6.rst) | met at floorplan |
| Chain pins mirrored north and south | same x and layer | all pairs match on M5 | `make check-floorplan` | met at placement |
| Tile clock latency and skew | 350 ps, 80 ps | 261.5 ps max at SS, 37.1 ps skew (our script); 233 ps mean and 38.1 ps skew (sign-off) | [tile-first-pass](runs/tile-first-pass.rst) | met at every corner |
| Array channels | at most 10 um | 8.424 and 8.100 um | [trial-rf6](runs/trial-rf6.rst) | met |
| Control band start | 52% | band rows 8.10 um high from the top's cells at 52%, with a 9.72 um routing channel above them (band 17.82 um) | [array-second-pass](runs/array-second-pass.rst) | met at floorplan |
| Insertion delay, root to any flop | 600 ps | routed array, the tiles' latency from their views: 569.3 ps at SS, 424.3 ps at TT, 350.8 ps at FF (`make insertion-array`); tile clock pins spread 26.3 ps at SS against the trunk's 20 ps | [array-fourth-pass](runs/array-fourth-pass.rst) | met; trunk balance open |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.22%; top VDD within 2%, VSS 2.70% at the microcode SRAM (sign-off, bump feed points) | [tile-first-pass](runs/tile-first-pass.rst), [array-fourth-pass](runs/array-fourth-pass.rst) | tile met; top open |
| SLVT share | at most 32% a level | tile 29.0%, array 12.8% | [trial-rf6](runs/trial-rf6.rst) | met at placement |
| Stream, AXI4-Lite, irq and status budgets | 812, 1000, 625 ps | constrained from the mean clock arrival, as the sign-off command counts them (review row R12 closed that way); on the routed array every such port meets its budget in functional mode but `m_axis_tready`, whose paths to the output clock gates' enables miss by up to 38.3 ps | [array-fourth-pass](runs/array-fourth-pass.rst) | open on `m_axis_tready` |
| Scan chains shift | every chain | 8 tile chains and 37 array chains shift a PRBS31 pattern with 0 mismatches | [scan-and-xprop](runs/scan-and-xprop.rst) | met on placed netlists |
| No unknown control output after reset | four-state RTL simulation | 0 cycles with an unknown output in 400 | [scan-and-xprop](runs/scan-and-xprop.rst) | met on RTL |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | tile 100%, 100%, 30/30, 20/20; array 100% lines, 98.9% branches, 29/30, 20/20 | CI run on the commit that added the back-end stages | met |
| Sign-off, tile and top | SIGNOFF PASS | tile: SIGNOFF PASS (run 4); top: every check but DRC run on the final GDS, open on slack, electrical, clocks and IR drop | [tile-first-pass](runs/tile-first-pass.rst), [array-fourth-pass](runs/array-fourth-pass.rst) | tile met; top open |
| Array routing | no overflow, no router or deck violations | global route without overflow; detailed routing and the ECO round's reroute end at 0 violations; sign-off's routing check passes; the DRC deck has not run on the final GDS | [array-fourth-pass](runs/array-fourth-pass.rst) | router clean; deck open |
| Flat timing against tile models | within 10 ps | routed array, both netlists with every copy's parasitics: 124 of 132 tile-pin groups within 2.8 ps at SS, TT and FF, the band to row 0 included; the 8 groups on the array's scan ports differ by up to 40.3 ps through the SDC's reference register | [array-fourth-pass](runs/array-fourth-pass.rst) | open on the scan ports |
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
