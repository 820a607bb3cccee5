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

![The array of the seventh pass after its ECO round and the trim stage: 16 tile macros under the M8 and M9 power mesh, the control band along the south edge and the microcode SRAM in the south-west corner; detailed routing ended at 0 violations](doc/images/sce_array_routed.png)

**The tile is signed off; the array is not, at the limits as they now
stand.** The tile's whole sign-off run gives SIGNOFF PASS (run record
tile-first-pass, and again in `make signoff` from a clean checkout, run
record clean-build), and the tile is unchanged since. The array passed
sign-off in its sixth pass (run record array-sixth-pass, SIGNOFF PASS on
every check), with its port budgets counted from the registers' mean clock
arrival. The specification's limits now count the stream, AXI4-Lite, `irq`
and `status` budgets, and every port in shift mode, from the clock edge at
the array's pin, and they give the array an outline goal of 187,950 um2,
which the sixth pass's band (rows at 46%) exceeded. The seventh pass (run
record array-seventh-pass) rebuilt the array for both: the stream, `irq`
and `status` registers on an early branch of the clock, hold delay from
the pin built as SLVT delay chains, and the band's rows at 52% (die 520.56 x
360.72 um). It routed to 0 violations, and its sign-off run ends in
SIGNOFF FAIL on three checks: setup at SS (-62.0 ps, from the SRAM's read
data to the column ports' block chain registers), the skew of the
registers on our own ports against the mean clock arrival (122.7 ps against
62.5 ps) and slew on two pins. Hold in both modes, every stream, AXI4-Lite,
`irq` and `status` budget counted from the pin, routing, LVS, the DRC deck,
IR drop and the die-area goal pass. The misses stand in `signoff/pending`
with their figures, and the array's Liberty and LEF views of this pass
were not written (their own check stopped on two outputs).

**RTL freeze** is declared at commit 5e6f95c. Its changes came from the
array's fourth-pass sign-off run: registered AXI4-Lite readies (a shift-mode
path from the valids to the readies missed by 347.7 ps) and the output
FIFO's load enables one select from `m_axis_tready`. One RTL change followed
the freeze, for review row R19 (commit d7476b5): `s_axis_tready` also
samples `rst_n` itself, so it falls at the first edge of a core reset and no
block is taken at the edge that empties the input FIFO. The tile's RTL is
unchanged since the freeze. Later RTL changes need a reason from a report,
a review or a failing test.

## Targets

Figures come from the runs in [runs/](runs/index.rst) and from the CI bench runs
(`signoff run ... --only lock,design,bench,coverage,mutants`). Placement figures are at SS
with scan flops, clock gates, 5% derates and 38 ps of uncertainty, with ideal
clocks before the clock tree and propagated clocks after it.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| AES-128 and ARIA results bit-exact | FIPS-197, RFC 5794 | all bench runs pass on RTL and on the synthesized netlists | CI bench; gatesim on `synth.v` | closed on RTL |
| AES-128 throughput | 16 blocks in 48 cycles | 42.0 cycles (`FIGURE aes_batch_cycles`) | CI bench, run `test=workload` | closed on RTL |
| Core clock at SS | 1.25 ns | tile, routed and extracted: setup +145.1 ps (SS), hold +6.0 ps (func, FF), +6.2 ps (shift, FF); array, seventh pass, global routes: setup +20.0 ps, hold +10.0 ps; array, seventh pass after its ECO round and the trim stage (sign-off): setup **-62.0 ps** at SS (322 of 13,697 endpoints, SRAM read data to the column ports' block chain registers), hold met in both modes at SS, TT and FF | [tile-first-pass](runs/tile-first-pass.rst), [array-seventh-pass](runs/array-seventh-pass.rst) | tile met; array missed, pending |
| Tile cells | about 26,000 (an estimate) | 34,110 synthesized, 33,650 placed, `RF_ENTRIES` 6; the specification plans the tile at that count, by unit | [trial-rf6](runs/trial-rf6.rst) | planned size corrected in the specification |
| Top cells of its own | about 13,000 | 12,796 placed | [trial-rf6](runs/trial-rf6.rst) | met |
| Tile outline and utilization | about 1.5:1, 54%; die area goal 9,050 um2 | die 115.56 x 78.30 um (1.48:1) = 9,048.3 um2, 54% of the core at floorplan, 60.3% routed | [trial-rf6](runs/trial-rf6.rst), [tile-first-pass](runs/tile-first-pass.rst) | met |
| Chain pins mirrored north and south | same x and layer | all pairs match on M5 | `make check-floorplan` | met at placement |
| Tile clock latency and skew | 350 ps, 80 ps | 261.5 ps max at SS, 37.1 ps skew (our script); 233 ps mean and 38.1 ps skew (sign-off) | [tile-first-pass](runs/tile-first-pass.rst) | met at every corner |
| Array channels | at most 10 um | 8.424 and 8.100 um | [trial-rf6](runs/trial-rf6.rst) | met |
| Control band start | 52% | rows sized from the top's cells at 52%, rounded up to a pair: 30 rows (8.10 um), a start of 49.4% (`make check-floorplan-array`); placed at 46.2%, routed and filled at 67.0%, densest 10 um stretch 77.8% placed and 96.7% routed (the band under column 0, with the stream inputs' hold delay); die 520.56 x 360.72 um = 187,776 um2 against the goal of 187,950 | [array-seventh-pass](runs/array-seventh-pass.rst) | met at floorplan |
| Insertion delay, root to any flop | 600 ps | seventh pass after its ECO round and the trim stage, the tiles' latency from their views: 587.7 ps at SS, 448.7 ps at TT, 372.3 ps at FF, at band flops (tiles' flops 486.6 ps at SS) (`make insertion-array`) | [array-seventh-pass](runs/array-seventh-pass.rst) | met |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.22%; top VSS 1.34%, VDD 0.85% (sign-off, seventh pass after its ECO round, bump feed points, M8 at 6.4 um), at 115.6 mW on the workload at TT; the SRAM counts at 4 mW, so both are estimates | [tile-first-pass](runs/tile-first-pass.rst), [array-seventh-pass](runs/array-seventh-pass.rst) | met |
| SLVT share | at most 32% a level | tile 29.0% placed, 24.9% routed; array 6.6% placed, 14.7% routed (seventh pass, with its SLVT delay chains) (`flow/scripts/check_floorplan.tcl`) | [trial-rf6](runs/trial-rf6.rst), [array-seventh-pass](runs/array-seventh-pass.rst) | met |
| Stream, AXI4-Lite, irq and status budgets | 812, 1000, 625 ps from the clock at the pin | seventh pass, sign-off: every stream, AXI4-Lite, `irq` and `status` port meets its budget counted from the pin, in both modes; the port registers hang on an early branch, 211.7 ps mean and 236.4 ps latest at SS on the placement; the scan outputs meet their functional 400 ps from the mean; the band's scan chain ends and the core reset register, on the ports that our budgets count from the mean, stand 122.7 ps from that mean at SS against 62.5 ps (`port_skew`) | [array-seventh-pass](runs/array-seventh-pass.rst) | budgets met; port register skew missed, pending |
| Scan chains shift | every chain | 8 tile chains and 37 array chains shift a PRBS31 pattern with 0 mismatches (seventh pass, placed netlists, longest chain 2,092 flops) | [scan-and-xprop](runs/scan-and-xprop.rst), [array-seventh-pass](runs/array-seventh-pass.rst) | met on placed netlists |
| No unknown control output after reset | four-state RTL simulation | 0 cycles with an unknown output in 400 | [scan-and-xprop](runs/scan-and-xprop.rst) | met on RTL |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | tile 100%, 100%, 30/30, 20/20; array 100% lines, 98.9% branches, 29/30, 20/20 | CI run on the commit that added the back-end stages | met |
| Sign-off, tile and top | SIGNOFF PASS | tile: SIGNOFF PASS (26 checks, `make signoff` from a clean checkout, run record clean-build); array, seventh pass: SIGNOFF FAIL, 26 checks passed, 3 failed: setup at SS (-62.0 ps), port register skew (122.7 ps against 62.5 ps) and slew (2 pins at SS, up to 362.1 ps against 320 ps); hold, routing, LVS, the DRC deck, IR drop, power, the die-area goal and the lock pass (`make signoff-array`) | [clean-build](runs/clean-build.rst), [array-seventh-pass](runs/array-seventh-pass.rst) | tile met; array missed, pending |
| Array routing | no overflow, no router or deck violations | seventh pass: global routes without overflow; detailed routing ends at 0 violations after iteration 16, and the ECO round's reroute after iteration 16; sign-off finds 0 opens, 0 shorts and 0 rule violations, and the DRC deck passes | [array-seventh-pass](runs/array-seventh-pass.rst) | met |
| Flat timing against tile models | within 10 ps | both netlists with every copy's parasitics, the ports timed from the model view's reference registers: all 132 tile-pin groups within 2.5 ps at SS, 2.4 ps at TT and FF, seventh pass after its ECO round and the trim stage (`make flat-timing`) | [array-seventh-pass](runs/array-seventh-pass.rst) | met |
| Hand-off views | GDS, LEF, Liberty per corner | tile GDS; LEF and Liberty at SS, TT and FF from the routed tile (`make abstract-tile`); array GDS, netlist and DEF of the seventh pass (`make gds-array`); its LEF and Liberty were not written: `make abstract-array` stopped at its own check, the SS delay arc of `s_axis_tready` 10.6 ps from the session's timing (289.2 against 299.8 ps at 1.44 fF, 2 ps allowed); `make handoff` collects every view with a manifest and checks LEF pins and the manifest | [array-seventh-pass](runs/array-seventh-pass.rst) | tile met; array views open |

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
`make abstract-array`, `make place-array report-array`, `make cts-array global-route-array` (the
resistance-aware global routing and the repair on it, as two stages),
`make eco-array trim-array` (the ECO round on the routed array, then the
threshold-voltage swaps on its result, which reroute nothing),
`make gds-array insertion-array flat-timing`, `make scan-sim`,
`make xprop-sim`, `make cases`, `make pictures`, `make picture-array-routed`,
`make picture-tile-units` (the routed tile coloured by unit, and its cells
by unit), `make check-final-tile check-final-array` (the floorplan checks,
with SLVT share, utilization and the band's densest stretches, on the
routed databases) and `make port-arcs` (the worst arc of each port group in
the array's Liberty views).
`ROUTE_END_ITER=N` ends the array's detailed routing after N iterations,
and `ECO_ROUND=0` keeps the routed array without an ECO round.
`make signoff` builds both levels to GDS, runs `signoff run ... --record` on
each and then our own scripts (clock latency, floorplan checks on the placed
and the routed databases, insertion, flat timing, scan shift and four-state
simulation), then the array's views and `make handoff`, and counts the steps
that fail. Once the tile is built, its sign-off run and the scripts that need
no routed array run beside the array's flow; each step writes its log to
`build/signoff/steps`. From a clean checkout it took just under three hours
after the tile's GDS, and 4 hours 22 minutes from the first start, two stops
included (run record clean-build).
`make handoff`, the last step of `make signoff`, copies each level's GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF (one per level, since ASAP7 has one
set of RC rules) and SDC per mode, with the AES-128 and ARIA microcode, into
`build/handoff` beside a manifest of sizes, checksums and commit. It then
checks each LEF's pins against the level's DEF and the folder against the
manifest.
In the sixth pass the array's stages ran one by one from its floorplan to
the routed database in a second checkout of the same scripts, and that
build was copied into this one (content sums match); its ECO round, trim
stage, final stage and GDS then ran in this checkout. `make signoff` later
built the same databases from an empty build folder.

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
