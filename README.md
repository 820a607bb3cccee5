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

![The array of the eighth pass after its ECO round and the trim stage: 16 tile macros under the M8 and M9 power mesh, the control band along the south edge and the microcode SRAM in the south-west corner; detailed routing ended at 0 violations](doc/images/sce_array_routed.png)

**Both levels pass sign-off in the project's build; Release 1.0 is not
made.** The tile's whole sign-off run gives SIGNOFF PASS (run record
tile-first-pass, and again in `make signoff` from a clean checkout, run
record clean-build), and the tile is unchanged since. The array's eighth
pass (run record array-eighth-pass) gives SIGNOFF PASS on every check, at
the specification's limits as they now stand: the stream, AXI4-Lite, `irq`
and `status` budgets and every port in shift mode counted from the clock
edge at the array's pin, the control band's rows at 52% and the array's
die-area goal of 187,950 um2. The pass was rebuilt in the project's
checkout from the seventh pass's placement, with hold delay put where the
early branch's logic meets the band, the microcode SRAM clocked about 60 ps
ahead of the band, and the registers of `rst_n`, `scan_in` and `scan_out`
clocked at the registers' mean arrival. Its LEF and Liberty views at SS, TT
and FF are written, and `make handoff` collects every view of both levels.
The exit that the closure work and the release both need, one `make
signoff` from a clean checkout beside the project's own, has not run on
these scripts (see Release 1.0).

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
| AES-128 and ARIA results bit-exact | FIPS-197, RFC 5794 | all bench runs pass on RTL and on the synthesized netlists | CI bench on 1e1531e; gatesim on `synth.v` in the eighth pass's sign-off (b6fffb1) | closed on RTL |
| AES-128 throughput | 16 blocks in 48 cycles | 42.0 cycles (`FIGURE aes_batch_cycles`) | CI bench on 1e1531e, run `test=workload` | closed on RTL |
| Core clock at SS | 1.25 ns | tile, routed and extracted: setup +145.1 ps (SS), hold +6.0 ps (func, FF), +6.2 ps (shift, FF); array, eighth pass, global routes: setup +19.7 ps, hold +10.0 ps; after its ECO round and the trim stage (sign-off): setup +4.5 ps at SS, +134.4 ps at TT, +191.2 ps at FF; hold +10.2 ps at SS, +10.9 ps at TT, +4.7 ps at FF (both modes) | [tile-first-pass](runs/tile-first-pass.rst) (9f2146f, rebuilt at 470c6ae), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| Tile cells | about 26,000 (an estimate) | 34,110 synthesized, 33,650 placed, `RF_ENTRIES` 6; the specification plans the tile at that count, by unit | [trial-rf6](runs/trial-rf6.rst) (ee90302) | planned size corrected in the specification |
| Top cells of its own | about 13,000 | 12,796 placed | [trial-rf6](runs/trial-rf6.rst) (ee90302) | met |
| Tile outline and utilization | about 1.5:1, 54%; die area goal 9,050 um2 | die 115.56 x 78.30 um (1.48:1) = 9,048.3 um2, 54% of the core at floorplan, 60.3% routed | [trial-rf6](runs/trial-rf6.rst) (ee90302), [tile-first-pass](runs/tile-first-pass.rst) (9f2146f, rebuilt at 470c6ae) | met |
| Chain pins mirrored north and south | same x and layer | all pairs match on M5 | `make check-floorplan` | met at placement |
| Tile clock latency and skew | 350 ps, 80 ps | 261.5 ps max at SS, 37.1 ps skew (our script); 233 ps mean and 38.1 ps skew (sign-off) | [tile-first-pass](runs/tile-first-pass.rst) (9f2146f, rebuilt at 470c6ae) | met at every corner |
| Array channels | at most 10 um | 8.424 and 8.100 um | [trial-rf6](runs/trial-rf6.rst) (ee90302) | met |
| Control band start | 52% | rows sized from the top's cells at 52%, rounded up to a pair: 30 rows (8.10 um), a start of 49.4% (`make check-floorplan-array`, seventh pass, whose placement the eighth keeps); routed and filled at 66.1%, densest 10 um stretches 95.8 to 97.1% under columns 0 and 1 (eighth pass, `make check-final-array`); die 520.56 x 360.72 um = 187,776 um2 against the goal of 187,950 | [array-seventh-pass](runs/array-seventh-pass.rst) (d37eadd), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| Insertion delay, root to any flop | 600 ps | eighth pass after its ECO round and the trim stage, the tiles' latency from their views: 570.9 ps at SS, 434.9 ps at TT, 360.1 ps at FF, at band flops (tiles' flops 484.2 ps at SS) (`make insertion-array`) | [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.22%; top VSS 1.40%, VDD 1.00% (sign-off, eighth pass, bump feed points, M8 at 6.4 um), at 115.5 mW on the workload at TT; the SRAM counts at 4 mW, so both are estimates | [tile-first-pass](runs/tile-first-pass.rst) (9f2146f, rebuilt at 470c6ae), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| SLVT share | at most 32% a level | tile 29.0% placed, 24.9% routed; array 6.6% placed, 18.9% routed (eighth pass, with its SLVT delay chains) (`flow/scripts/check_floorplan.tcl`) | [trial-rf6](runs/trial-rf6.rst) (ee90302), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| Stream, AXI4-Lite, irq and status budgets | 812, 1000, 625 ps from the clock at the pin | eighth pass, sign-off: every stream, AXI4-Lite, `irq` and `status` port meets its budget counted from the pin, in both modes; the port registers hang on an early branch, 212.6 ps mean and 237.3 ps latest at SS on the placement; the Liberty views give a stream input setup of 378.8 ps (400 allowed) and a stream output clock-to-output of 341.3 ps (380.9 allowed) at SS; the registers of `rst_n`, `scan_in` and `scan_out` stand within 62.5 ps of the mean (`port_skew` passes at SS, TT and FF) | [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| Scan chains shift | every chain | 8 tile chains and 37 array chains shift a PRBS31 pattern with 0 mismatches (placed netlists, longest chain 2,092 flops; `make scan-sim` again on the eighth pass's build) | [scan-and-xprop](runs/scan-and-xprop.rst) (36118ba), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met on placed netlists |
| No unknown control output after reset | four-state RTL simulation | 0 cycles with an unknown output in 400 | [scan-and-xprop](runs/scan-and-xprop.rst) (36118ba) | met on RTL |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | tile 100%, 100%, 30/30, 20/20; array 100% lines, 98.9% branches, 29/30, 20/20 | CI on 1e1531e; the array's one survivor is listed under Release 1.0 | met |
| Sign-off, tile and top | SIGNOFF PASS | tile: SIGNOFF PASS (26 checks, `make signoff` from a clean checkout, run record clean-build); array, eighth pass: SIGNOFF PASS, 29 checks passed, in a clone of commit b6fffb1 beside the project's checkout on the project's build (`lock` compared); setup +4.5 ps and hold +4.7 ps, port register skew 10.8 ps (62.5 allowed), worst slew 305.6 ps (320 allowed), routing, LVS, the DRC deck (393 of 1,961 windows), IR drop, power, the die-area goal and the lock pass | [clean-build](runs/clean-build.rst) (470c6ae), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met in the build; the release run from a clean checkout is open |
| Array routing | no overflow, no router or deck violations | eighth pass: global routes without overflow; detailed routing ends at 0 violations after iteration 14, and the ECO round's reroute after iteration 12; sign-off finds 0 opens, 0 shorts and 0 rule violations, and the DRC deck passes | [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| Flat timing against tile models | within 10 ps | both netlists with every copy's parasitics, the ports timed from the model view's reference registers: all 132 tile-pin groups within 2.5 ps at SS, TT and FF, eighth pass after its ECO round and the trim stage (`make flat-timing`) | [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| Hand-off views | GDS, LEF, Liberty per corner | tile: GDS, LEF and Liberty at SS, TT and FF from the routed tile; array, eighth pass: GDS, netlist, DEF, LEF (520.56 x 360.72 um) and Liberty at SS, TT and FF (`make abstract-array`: 900 check and 212 delay arcs within 1.8 ps of the session at each corner, delay tables from the session's arrivals); `make handoff` collects 25 files with a manifest, and its LEF-pin and manifest checks pass | [tile-first-pass](runs/tile-first-pass.rst) (9f2146f, rebuilt at 470c6ae), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met in the build; not from a clean checkout |

## Release 1.0

Not made. The release is the commit on which one `make signoff`, started
from a clean checkout beside the project's own (so that the sign-off
command compares the project's limits with the locked ones), gives SIGNOFF
PASS at both levels with every one of our own scripts passing, and on
whose build `signoff run ... --release` passes at both levels. That run has
not been made on the eighth pass's scripts. A whole `make signoff` took
about six hours from an empty build in run record clean-build, and the
eighth pass adds its tree stage's searches and chains. On the project's own
build, in a clone of commit 8e5782f beside the project's checkout, the
release bars already pass at both levels: `signoff run ... --release` gave
SIGNOFF PASS for the tile (29 checks, its record's 15 figures equal to
`runs/signoff.csv`) and for the array (30 checks, 17 figures equal) (run
record array-eighth-pass).

Closed in the project's build:

- the tile: SIGNOFF PASS (run records tile-first-pass and clean-build);
- the array: SIGNOFF PASS on every check of its eighth pass, built with the
  scripts of commit d88c487 and signed off on commit b6fffb1, with the
  pending list empty (run record array-eighth-pass);
- flat timing against the tile's views within 2.5 ps at SS, TT and FF;
- every chain pin pair matching in x and layer (`make check-floorplan`);
- the hand-off set of both levels, with its manifest and checks
  (`make handoff`).

Open:

- the release run above, and the `--release` runs on its build;
- the RTL's descriptor FIFO takes a fifth waiting descriptor by overwriting
  the oldest (review row R20), and two columns landing in one cycle lose
  output room (R21); both are excluded by program rules and not fixed in
  the frozen RTL;
- the SRAM has only a typical view, so timing through it, the array's
  power and its IR drop are estimates in that part;
- one of the array's 30 sampled mutants survives its bench: in one tile's
  byte crossbar (`sce_exchange`), bit 7 of the byte select's shift amount
  inverted, which points the select 128 bits past the 128-bit source. A
  16-line probe in Verilator, the bench's simulator, read
  `source[8*i + 128 +: 8]` as the same byte as `source[8*i +: 8]` for every
  `i`: the simulator folds the out-of-range select back, so no bench that it
  runs can tell this mutant from the design. The mutant check passes at
  29 of 30 (85% needed), and the survivor has no better test.

Every view is rebuilt by `make signoff` (both levels to GDS, sign-off and
our scripts, then `make abstract-array` and `make handoff`), or level by
level with `make gds-tile abstract-tile gds-array abstract-array handoff`.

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
built the same databases from an empty build folder. The seventh pass ran
in this checkout from the array's synthesis, and the eighth from its tree
stage on the seventh pass's placement; neither has been rebuilt from an
empty build folder.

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
