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

![The array of the sixth pass after its fifth ECO round and the trim stage: 16 tile macros under the M8 and M9 power mesh, the control band along the south edge and the microcode SRAM in the south-west corner; detailed routing ended at 0 violations](doc/images/sce_array_routed.png)

**Both levels pass sign-off on their own runs.** The tile: its whole
sign-off run on the routed tile gives SIGNOFF PASS (run 4, RTL of commit
b1ea21b, the figures in `runs/signoff.csv`), and again on the same GDS in
the array's fourth pass; the tile is unchanged since. The array: one whole
run of `signoff run signoff/sce_array.toml --record` on the final database
and GDS of the sixth pass, after its fifth ECO round and the new trim
stage (scripts of commit bd9a42c), gives **SIGNOFF PASS** (run record
array-sixth-pass): setup +5.1 ps at SS, hold +1.8 ps (SS) and +2.9 ps (FF),
no pin over a slew limit, port register skew 45.5 ps, clock slew 45.8 ps,
IR drop VSS 1.41% and VDD 0.84%, routing, LVS and the DRC deck (on the
command's sample of 393 of 1,961 windows) clean. Our own scripts on the
same database read insertion 581.3 ps at SS and flat timing within 2.5 ps
of the tile models at every corner. `make signoff` then ran through from a
clean checkout of commit 470c6ae (run record clean-build): it rebuilt both
levels to GDS with byte-identical databases, the command gave SIGNOFF PASS
on both, and all 11 steps passed. Two plan figures stay on the pending list
(the tile's cell count and its cluster strips).

**RTL freeze** is declared at commit 5e6f95c. Its changes came from the
array's fourth-pass sign-off run: registered AXI4-Lite readies (a shift-mode
path from the valids to the readies missed by 347.7 ps) and the output
FIFO's load enables one select from `m_axis_tready`. Later RTL changes need
a reason from a report, a review or a failing test.

The array's sixth pass (run record array-sixth-pass) sizes the band's rows
at 46% and places them at 50%, which cleared the routing stall at the
band's west end, and gives the trunk a non-default rule of double spacing
only, since twice the width is off the kit's width tables. Its ECO round
ran five times on the same routed database, each run changed by the last
one's misses: load groups for slow nets found 100 ps under the slew limit
(test-enable nets read up to 70 ps slower after the round's reroute),
clock buffers at late clock-gate enables bounded by the insertion target,
30 ps of setup margin, and the constraints read after the extracted
parasitics (read before them, the port budgets' reference register stood
29 ps early at SS and 14.6 ps early at FF). A new trim stage then swaps
threshold-voltage flavours on the routed database, which keeps every route
and parasitic, and took the last stream input paths from -16.3 to +5.0 ps.

## Targets

Figures come from the runs in [runs/](runs/index.rst) and from the CI bench runs
(`signoff run ... --only lock,design,bench,coverage,mutants`). Placement figures are at SS
with scan flops, clock gates, 5% derates and 38 ps of uncertainty, with ideal
clocks before the clock tree and propagated clocks after it.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| AES-128 and ARIA results bit-exact | FIPS-197, RFC 5794 | all bench runs pass on RTL and on the synthesized netlists | CI bench; gatesim on `synth.v` | closed on RTL |
| AES-128 throughput | 16 blocks in 48 cycles | 42.0 cycles (`FIGURE aes_batch_cycles`) | CI bench, run `test=workload` | closed on RTL |
| Core clock at SS | 1.25 ns | tile, routed and extracted: setup +145.1 ps (SS), hold +6.0 ps (func, FF), +6.2 ps (shift, FF); array, sixth pass, global routes: setup +20.3 ps, hold +10.1 ps; array, sixth pass after its fifth ECO round and the trim stage (sign-off): setup +5.1 ps at SS, scan outputs +30.3 ps, hold +1.8 ps at SS and +2.9 ps at FF | [tile-first-pass](runs/tile-first-pass.rst), [array-sixth-pass](runs/array-sixth-pass.rst) | met |
| Tile cells | about 26,000 | 34,110 synthesized, 33,650 placed, `RF_ENTRIES` 6 | [trial-rf6](runs/trial-rf6.rst) | estimate exceeded, see run record |
| Top cells of its own | about 13,000 | 12,796 placed | [trial-rf6](runs/trial-rf6.rst) | met |
| Tile outline and utilization | about 1.5:1, 54% | die 115.56 x 78.30 um (1.48:1), 54% of the core | [trial-rf6](runs/trial-rf6.rst) | met at floorplan |
| Chain pins mirrored north and south | same x and layer | all pairs match on M5 | `make check-floorplan` | met at placement |
| Tile clock latency and skew | 350 ps, 80 ps | 261.5 ps max at SS, 37.1 ps skew (our script); 233 ps mean and 38.1 ps skew (sign-off) | [tile-first-pass](runs/tile-first-pass.rst) | met at every corner |
| Array channels | at most 10 um | 8.424 and 8.100 um | [trial-rf6](runs/trial-rf6.rst) | met |
| Control band start | 52% | changed from the plan after the fifth pass: band rows 9.18 um high from the top's cells at 46%, placed at 50%, with a 9.72 um routing channel above them (band 18.90 um, die 520.56 x 361.80 um); at 52% the band's west end held 72 to 75% of cell area after placement and routing stalled there | [array-sixth-pass](runs/array-sixth-pass.rst) | changed; met at floorplan |
| Insertion delay, root to any flop | 600 ps | sixth pass after its fifth ECO round and the trim stage, the tiles' latency from their views: 581.3 ps at SS, 437.3 ps at TT, 356.8 ps at FF, at band flops (tiles' flops 479.2 ps at SS) (`make insertion-array`); tile clock pins spread 14.2 ps at SS against the trunk's 20 ps. The round's clock buffers at late clock-gate enables stop 15 ps inside the target; after the second round, without that bound, it read 602.0 ps | [array-sixth-pass](runs/array-sixth-pass.rst) | met |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.22%; top VSS 1.41%, VDD 0.84% (sign-off, sixth pass after its fifth ECO round, bump feed points, M8 at 6.4 um) | [tile-first-pass](runs/tile-first-pass.rst), [array-sixth-pass](runs/array-sixth-pass.rst) | met |
| SLVT share | at most 32% a level | tile 29.0%, array 12.8% | [trial-rf6](runs/trial-rf6.rst) | met at placement |
| Stream, AXI4-Lite, irq and status budgets | 812, 1000, 625 ps | constrained from the mean clock arrival, as the sign-off command counts them (review row R12 closed that way); sixth pass after its fifth ECO round and the trim stage: every port meets its budget, the worst a stream input at +5.1 ps, and the scan outputs their 400 ps (+30.3 ps) | [array-sixth-pass](runs/array-sixth-pass.rst) | met |
| Scan chains shift | every chain | 8 tile chains and 37 array chains shift a PRBS31 pattern with 0 mismatches | [scan-and-xprop](runs/scan-and-xprop.rst) | met on placed netlists |
| No unknown control output after reset | four-state RTL simulation | 0 cycles with an unknown output in 400 | [scan-and-xprop](runs/scan-and-xprop.rst) | met on RTL |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | tile 100%, 100%, 30/30, 20/20; array 100% lines, 98.9% branches, 29/30, 20/20 | CI run on the commit that added the back-end stages | met |
| Sign-off, tile and top | SIGNOFF PASS | `make signoff` from a clean checkout of commit 470c6ae: tile SIGNOFF PASS (26 checks passed), array SIGNOFF PASS (28 checks passed; the lock had nothing to compare in that clone, and passed in the sixth pass's own run), and all 11 steps passed, our scripts included; every database byte for byte that of the sixth pass | [clean-build](runs/clean-build.rst), [tile-first-pass](runs/tile-first-pass.rst), [array-sixth-pass](runs/array-sixth-pass.rst) | met |
| Array routing | no overflow, no router or deck violations | sixth pass: global routes without overflow; detailed routing and every ECO round's reroute end at 0 violations (the fifth after iteration 13), and sign-off finds 0 opens, 0 shorts and 0 rule violations; the DRC deck passes on the command's sample of 393 windows (no marker beyond the stock blocks' rules) | [array-sixth-pass](runs/array-sixth-pass.rst) | met |
| Flat timing against tile models | within 10 ps | both netlists with every copy's parasitics, the ports timed from the model view's reference registers: all 132 tile-pin groups within 2.5 ps at SS, TT and FF on the final database of the sixth pass after its fifth ECO round and the trim stage (`make flat-timing`) | [array-sixth-pass](runs/array-sixth-pass.rst) | met |
| Hand-off views | GDS, LEF, Liberty per corner | tile GDS; LEF and Liberty at SS, TT and FF written from the routed tile with its tree propagated, one corner a session, with the tile's derates on the check arcs and early output arcs (`make abstract-tile`); array GDS, netlist and DEF (`make gds-array`), signed off in the sixth pass, and its LEF and Liberty at SS, TT and FF written the same way from that database, 900 check arcs and 212 delay arcs within 1.55 ps of the session's own timing (`make abstract-array`) | [array-third-pass](runs/array-third-pass.rst), [array-fourth-pass](runs/array-fourth-pass.rst), [array-sixth-pass](runs/array-sixth-pass.rst) | met at both levels |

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
`make xprop-sim`, `make cases`, `make pictures` and `make picture-array-routed`.
`ROUTE_END_ITER=N` ends the array's detailed routing after N iterations,
and `ECO_ROUND=0` keeps the routed array without an ECO round.
`make signoff` builds both levels to GDS, runs `signoff run ... --record` on
each and then our own scripts (clock latency, floorplan checks, insertion,
flat timing, scan shift and four-state simulation), and counts the steps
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
