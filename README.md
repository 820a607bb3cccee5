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

**Release 1.0 is commit e1db3ef: both levels are signed off.** One `make
signoff`, started from a clean checkout of that commit beside the project's
own, with an empty build folder, built both levels from synthesis to GDS
and passed all 15 of its steps in 3 hours 14 minutes: SIGNOFF PASS for the
tile (28 checks) and for the array (29 checks), the locked limits compared,
and every one of our own scripts passing. `signoff run ... --release` then
passed at both levels on that build (run record release-1.0). Its
databases from each level's tree stage on, and its views, are byte for
byte those that the run records tile-first-pass and array-eighth-pass took
their figures from. The array is the eighth pass: the stream, AXI4-Lite,
`irq` and `status` budgets and every port in shift mode are counted from
the clock edge at the array's pin, the control band's rows are sized at
52%, and both outlines are within their die-area goals. The open items are listed under Release 1.0.
Release 1.1, a functional ECO for review rows R20 and R21, is in progress:
its RTL, bench and model pass, and the patch is laid out on release 1.0's
final database with SIGNOFF PASS for `sce_array_eco` (twelfth run); one
`make signoff` of release 1.1 and its `--release` run are still open (see
Release 1.1).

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
| Core clock at SS | 1.25 ns | tile, routed and extracted: setup +145.1 ps (SS), hold +6.0 ps (func, FF), +6.2 ps (shift, FF); array, eighth pass, global routes: setup +19.7 ps, hold +10.0 ps; after its ECO round and the trim stage (sign-off): setup +4.5 ps at SS, +128.6 ps at TT, +180.3 ps at FF (the last two at the output `m_axis_tdata[63]`); hold +10.2 ps at SS, +10.9 ps at TT, +4.7 ps at FF (both modes) | [tile-first-pass](runs/tile-first-pass.rst) (9f2146f, rebuilt at 470c6ae), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1), the same in [release-1.0](runs/release-1.0.rst) (e1db3ef) | met |
| Tile cells | about 26,000 (an estimate) | 34,110 synthesized, 33,650 placed, `RF_ENTRIES` 6; the specification plans the tile at that count, by unit | [trial-rf6](runs/trial-rf6.rst) (ee90302) | planned size corrected in the specification |
| Top cells of its own | about 13,000 | 12,796 placed | [trial-rf6](runs/trial-rf6.rst) (ee90302) | met |
| Tile outline and utilization | about 1.5:1, 54%; die area goal 9,050 um2 | die 115.56 x 78.30 um (1.48:1) = 9,048.3 um2, 54% of the core at floorplan, 60.3% routed | [trial-rf6](runs/trial-rf6.rst) (ee90302), [tile-first-pass](runs/tile-first-pass.rst) (9f2146f, rebuilt at 470c6ae) | met |
| Chain pins mirrored north and south | same x and layer | all pairs match on M5 | `make check-floorplan` | met at placement |
| Tile clock latency and skew | 350 ps, 80 ps | 261.5 ps max at SS, 37.1 ps skew (our script); 233 ps mean and 38.1 ps skew (sign-off) | [tile-first-pass](runs/tile-first-pass.rst) (9f2146f, rebuilt at 470c6ae) | met at every corner |
| Array channels | at most 10 um | 8.424 and 8.100 um | [trial-rf6](runs/trial-rf6.rst) (ee90302) | met |
| Control band start | 52% | rows sized from the top's cells at 52%, rounded up to a pair: 30 rows (8.10 um), a start of 49.4% (`make check-floorplan-array`, seventh pass, whose placement the eighth keeps); routed and filled at 66.1%, densest 10 um stretches 95.8 to 97.1% under columns 0 and 1 (eighth pass, `make check-final-array`); die 520.56 x 360.72 um = 187,776 um2 against the goal of 187,950 | [array-seventh-pass](runs/array-seventh-pass.rst) (d37eadd), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| Insertion delay, root to any flop | 600 ps | eighth pass after its ECO round and the trim stage, the tiles' latency from their views: 570.9 ps at SS, 434.9 ps at TT, 360.1 ps at FF, at band flops (tiles' flops 484.2 ps at SS) (`make insertion-array`) | [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1), the same in [release-1.0](runs/release-1.0.rst) (e1db3ef) | met |
| Static IR drop | 3% (1% tile, 2% top) | tile 0.22%; top VSS 1.40%, VDD 1.00% (sign-off, eighth pass, bump feed points, M8 at 6.4 um), at 115.5 mW on the workload at TT; the SRAM counts at 4 mW, so both are estimates | [tile-first-pass](runs/tile-first-pass.rst) (9f2146f, rebuilt at 470c6ae), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1), the same in [release-1.0](runs/release-1.0.rst) (e1db3ef) | met |
| SLVT share | at most 32% a level | tile 29.0% placed, 24.9% routed; array 6.6% placed, 18.9% routed (eighth pass, with its SLVT delay chains) (`flow/scripts/check_floorplan.tcl`) | [trial-rf6](runs/trial-rf6.rst) (ee90302), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| Stream, AXI4-Lite, irq and status budgets | 812, 1000, 625 ps from the clock at the pin | eighth pass, sign-off: every stream, AXI4-Lite, `irq` and `status` port meets its budget counted from the pin, in both modes; the port registers hang on an early branch, 212.6 ps mean and 237.3 ps latest at SS on the placement; the Liberty views give a stream input setup of 378.8 ps (400 allowed) and a stream output clock-to-output of 341.3 ps (380.9 allowed) at SS; the registers of `rst_n`, `scan_in` and `scan_out` stand within 62.5 ps of the mean (`port_skew` passes at SS, TT and FF) | [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| Scan chains shift | every chain | 8 tile chains and 37 array chains shift a PRBS31 pattern with 0 mismatches (placed netlists, longest chain 2,092 flops; `make scan-sim` again on the eighth pass's build) | [scan-and-xprop](runs/scan-and-xprop.rst) (36118ba), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1), [release-1.0](runs/release-1.0.rst) (e1db3ef) | met on placed netlists |
| No unknown control output after reset | four-state RTL simulation | 0 cycles with an unknown output in 400 | [scan-and-xprop](runs/scan-and-xprop.rst) (36118ba) | met on RTL |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | tile 100%, 100%, 30/30, 20/20; array 100% lines, 98.9% branches, 29/30, 20/20 | CI on 1e1531e; the array's one survivor is listed under Release 1.0 | met |
| Sign-off, tile and top | SIGNOFF PASS | `make signoff` from a clean checkout beside the project's own, empty build: 15 of 15 steps pass; tile SIGNOFF PASS (28 checks), array SIGNOFF PASS (29 checks), `lock` passing at both; `signoff run ... --release` passes at both levels on that build; array setup +4.5 ps and hold +4.7 ps, port register skew 10.8 ps at SS (62.5 allowed), worst slew 305.6 ps (320 allowed), routing, LVS, the DRC deck (393 of 1,961 windows), IR drop, power and the die-area goals pass | [release-1.0](runs/release-1.0.rst) (e1db3ef) | met |
| Array routing | no overflow, no router or deck violations | eighth pass: global routes without overflow; detailed routing ends at 0 violations after iteration 14, and the ECO round's reroute after iteration 12; sign-off finds 0 opens, 0 shorts and 0 rule violations, and the DRC deck passes | [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1) | met |
| Flat timing against tile models | within 10 ps | both netlists with every copy's parasitics, the ports timed from the model view's reference registers: all 132 tile-pin groups within 2.5 ps at SS, TT and FF, eighth pass after its ECO round and the trim stage (`make flat-timing`) | [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1), the same in [release-1.0](runs/release-1.0.rst) (e1db3ef) | met |
| Hand-off views | GDS, LEF, Liberty per corner | tile: GDS, LEF and Liberty at SS, TT and FF from the routed tile; array, eighth pass: GDS, netlist, DEF, LEF (520.56 x 360.72 um) and Liberty at SS, TT and FF (`make abstract-array`: 900 check and 212 delay arcs within 1.8 ps of the session at each corner, delay tables from the session's arrivals); `make handoff` collects 25 files with a manifest, and its LEF-pin and manifest checks pass | [tile-first-pass](runs/tile-first-pass.rst) (9f2146f, rebuilt at 470c6ae), [array-eighth-pass](runs/array-eighth-pass.rst) (b6fffb1); all rebuilt byte for byte, with the manifest and checks, in [release-1.0](runs/release-1.0.rst) (e1db3ef) | met |

## Release 1.1 (in progress)

Release 1.1 fixes review rows R20 and R21 as a functional ECO on release
1.0's routed array, the way a change after sign-off is made. Release 1.0's
RTL, bench and scripts stay as they are, so `make` still rebuilds it, and
`make handoff-1.0` collects its hand-off set.

What changes for the chip:

- A load sent while the descriptor FIFO is full is refused. Its batch keeps
  its turn as a refused descriptor of count 0, so its 16 results are dropped
  and every later batch keeps its own count and `tlast`.
- A `STORE` that names several columns is refused: the words of each cycle
  in which several columns land are dropped and numbered, and the store's
  room comes back.
- Either refusal damages the packet around it. From the damage the output
  side drops every word, sets `IRQ_STATUS[1]` (`BATCH_REFUSED`) or
  `IRQ_STATUS[2]` (`STORE_REFUSED`) once every block ahead of the damage has
  left `m_axis`, and keeps dropping until the host has cleared both bits and
  the next packet begins. The host discards only the blocks that it has taken
  since the last `tlast`, however long it takes to react, and every packet
  after that is whole. `IRQ_ENABLE[2:1]` route the bits to `irq`. Packets
  that land during the drop are lost. The outcomes, cycle by cycle, are in
  [the interface](doc/interface.rst) (Damaged output), and the ports, pins,
  outline, power grid, bumps and clock pins do not change.

How it is built: `eco/release-1.1.patch` holds the RTL and bench changes,
and make applies it to a copy under `build/eco/src`. The patched RTL is
synthesized with the release's own script (`make synth-eco`).
`flow/scripts/eco_cones.py` compares the two synthesis netlists end by end
(register data pins and clock-gate enables, by random simulation of 2,048
patterns and by their cones' leaves) and writes the edits. The scripted
stage `flow/scripts/array_functional_eco.tcl` opens release 1.0's final
database, adds the cells and registers, reconnects the changed ends (every
copy of a changed clock gate, found by the registers that it gates), sweeps
the dead gates, places the new cells without moving a start cell, clocks
each new register from the nearest free band flop's leaf and puts it in
that flop's scan chain, repairs on the release's extraction with estimates
for the changed nets (each new register's data and scan inputs up to 30 ps
of hold), puts clock buffers ahead of each clock gate whose enable the
patch made late, to 60 ps of setup within its flops' launch slack and the
insertion bound (useful skew, as the release's own ECO round gives its
late gates), and routes every signal net again on the kept global routes, as
the release's own ECO round does. The release's trim stage then swaps
threshold voltages on the routed ECO once (`pretrim`), and the ECO's hold
stage (`flow/scripts/array_eco_hold.tcl`, `make hold-eco`) gives clock
buffers to any clock-gate enable that the swaps leave short of setup and
delay cells to any endpoint short of hold, on the extraction, and routes
only their nets; it passes a database with no miss unchanged. The release's trim and
final stages, extraction, GDS, views and checks then run on its result (`make gds-eco`, `make signoff-eco` and the `-eco` checks). The
ECO has its own sign-off configuration, `signoff/sce_array_eco.toml`, with
the locked limits, a `[frozen]` table and goals on the cells and nets it
changes.

Closed so far:

- the outcomes are specified and reviewed, R22 to R33 in the
  [design review](doc/design_review.rst), each with its fix or stated
  outcome;
- the patched bench passes all 16 runs, with coverage of 100% of lines
  (599) and 99.0% of branches (300 of 303), mutants 29 of 30 (the survivor
  release 1.0's) and `bench_aes_batch_cycles` at 42; `test=recovery_batch`
  and `test=recovery_store` follow the host's recovery under continuous
  traffic and fail on the patch before the damaged-output rule
  ([release-1.1-damaged-output](runs/release-1.1-damaged-output.rst),
  3da6f52). Every check added for R20 and R21 failed on release 1.0's RTL
  ([release-1.1-bench](runs/release-1.1-bench.rst), 34127f9). CI runs the
  ECO configuration's `lock,design,bench,coverage,mutants` on the patched
  copy;
- the model follows the same text (61 model tests).

Where the layout stands. The stage ran four times on release 1.0's final
database with the patch as it stood before the damaged-output rule (commit
97b8afe; that patch is kept as `eco/superseded/release-1.1-bits-at-refusal.patch`,
outside the build and CI; run records
[release-1.1-eco-first-run](runs/release-1.1-eco-first-run.rst) and
[release-1.1-eco-third-run](runs/release-1.1-eco-third-run.rst)), and eight
times (the fifth to twelfth runs) with the damaged-output rule
([release-1.1-eco](runs/release-1.1-eco.rst)). The fifth and sixth stopped
in legalization, the seventh in detailed routing (DRT-1231 on an untouched
register), and the eighth (commit 6bbd042) routed to 0 violations in
2 hours 40 minutes and reached the final database and GDS, with the flow's
own figures after its trim stage at setup +8.6 ps and hold -8.6 ps at two
new registers. The ninth run, a clean `make signoff` at commit fc56cba
(new registers' inputs held to 30 ps of hold before routing, and the hold
stage), rebuilt release 1.0 and passed its 13 steps with SIGNOFF PASS at
both levels, then routed the ECO to 0 violations in 1 hour 9 minutes and
built its final database and GDS: after the trim stage, hold is +6.0 ps
and setup misses by 6.9 ps at the landing buffer's clock-gate enables and
`port_gate_3`, on the flow's extraction. The session ended its sign-off
run before it finished. Commits 4d74f22 and e8e2f5d give the enables that
the patch made late clock buffers (useful skew, as the release's ECO round
does), in the functional stage and again after a first trim pass. The
eleventh run (commit 714f4cc, the tenth run's build resumed) laid them out:
detailed routing to 0 violations in 2 hours 10 minutes, and the ECO's
sign-off run then read setup +4.1 ps and hold +4.2 ps, but failed `clocks`
(311.84 ps of clock-pin slew at TT on one leaf that took 15 of the 19 new
registers), `electrical` (19 pins over the 320 ps slew limit on long new
nets from x1 start flops) and `frozen` (the clock gates behind the
useful-skew buffers were not excepted). Commit 4de4ee6 mends the three
causes: new registers take their clock from the release's nearest free
flop after legalization, with copies of a leaf's buffer for registers far
from every such flop; new nets are repaired to 75% of the slew limit; and
the skewed gates are recorded and excepted. The twelfth run (commit
6d390b1, on the eleventh run's kept build; run record release-1.1-eco)
laid them out: 3 new clock leaves, 2 clock buffers at one clock gate,
detailed routing to 0 violations in 2 hours 19 minutes, and then
`signoff run signoff/sce_array_eco.toml --record` gave **SIGNOFF PASS
sce_array_eco: 30 passed** (antenna, rebuilt, faults and record not
applicable), with `frozen`, `equiv`, `rtl`, `goals` and `lock` among them:
setup +4.8 ps at SS, hold +2.1 ps at FF, clock-pin slew 49.4 ps at TT
(60 allowed), worst slew 316 ps at SS (320 allowed), and the goals
`cells_removed` 173 (173 allowed), `cells_added` 672 (986) and
`nets_rerouted` 17,149 (30,695). On its database, `make entry-gates-eco`
reads at least 333.1 ps of setup slack at SS and 33.1 ps of hold slack at
FF at the descriptor entries' five clock-gate enables (design review R25),
`make insertion-eco` reads 574.7 ps of insertion at SS (600 allowed),
`make flat-timing-eco` finds flat and model timing within 2.5 ps on all
132 tile-pin groups at SS, TT and FF, `make check-final-eco`,
`scan-sim-eco` (37 chains, 0 mismatches) and `xprop-sim-eco` pass, and
`make abstract-eco port-arcs-eco handoff` wrote its views and the 1.1
hand-off set (25 files; stream input setup 381.6 ps and output
clock-to-output 338.5 ps at SS).
The steps of that run were started by hand in the order of `make signoff`,
so it is not one `make signoff` run, and `signoff run ... --release` has
not run on the ECO. The layout picture of the routed ECO is
`doc/images/sce_array_eco_routed.png` (`make picture-eco-routed`).
The patch synthesizes to 473 cells and 19 registers on 56 changed ends
(`make eco-edits`).

Open, each listed in `tb/pending`: one `make signoff` of release 1.1 that
passes every step, release 1.0's `signoff-array` included (stopped in its
`drc` check in the twelfth run, so that the session could land), and
`signoff run signoff/sce_array_eco.toml --release` on that build; the hold
stage's partial reroute, which has never had to run on the array. Release
1.0 stays the signed-off release until then.

## Release 1.0

Release 1.0 is commit e1db3ef. It is the commit on which one `make
signoff`, started from a clean checkout placed beside the project's own (so
that the sign-off command compared the project's limits with the locked
ones) and an empty build folder, passed all 15 steps: both levels to GDS,
SIGNOFF PASS for the tile (28 checks) and the array (29 checks), and every
one of our own scripts. On that build, `signoff run signoff/sce_tile.toml
--release` and `signoff run signoff/sce_array.toml --release` both gave
SIGNOFF PASS (29 checks for the tile and 30 for the array, each
`record` equal to `runs/signoff.csv`). The run record is
[release-1.0](runs/release-1.0.rst); its figures equal those in the targets
table above. Later commits change documents and the order of the steps in
`make signoff` (commit b49f22c: the array's sign-off run waits for the
tile's, since its `levels` check reads the tile's report; a run on an
already built array had started both together and failed `levels`). No
stage input has changed since the release.

Closed, in the release run:

- SIGNOFF PASS for the tile and for the array, with the pending list
  empty;
- top-level timing on the tile's views within 2.5 ps of flat timing on
  every one of the 132 tile-pin groups, at SS, TT and FF (`make
  flat-timing`);
- every chain pin pair matching in x and layer (`make check-floorplan`);
- the hand-off set of both levels (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF and SDC per mode, and the microcode images), with its
  manifest, the LEF-pin checks and the manifest check (`make handoff`);
- insertion within 600 ps at SS, TT and FF, the tile's latency and skew
  within 350 and 80 ps, and the scan shift through every chain of both
  levels (8 and 37).

Open, with their figures:

- the RTL's descriptor FIFO takes a fifth waiting descriptor by overwriting
  the oldest (review row R20), and two columns landing in one cycle lose
  output room (R21); both are excluded by program rules and not fixed in
  the frozen RTL (release 1.1 fixes them by ECO);
- the SRAM has only a typical view, so timing through it, the array's
  power (115.5 mW at TT, with the SRAM counted at 4 mW) and its IR drop
  (1.40%) are estimates in that part;
- the DRC deck ran on 393 of the array's 1,961 windows and 36 of the
  tile's 96, as the sign-off command samples them;
- one of the array's 30 sampled mutants survives its bench: in one tile's
  byte crossbar (`sce_exchange`), bit 7 of the byte select's shift amount
  inverted, which points the select 128 bits past the 128-bit source. A
  16-line probe in Verilator, the bench's simulator, read
  `source[8*i + 128 +: 8]` as the same byte as `source[8*i +: 8]` for every
  `i`: the simulator folds the out-of-range select back, so no bench that it
  runs can tell this mutant from the design. The mutant check passes at
  29 of 30 (85% needed), and the survivor has no better test.

Every view is rebuilt by `make signoff` (both levels to GDS, sign-off and
our scripts, then `make abstract-array` and `make handoff`, about three and
a quarter hours on 15 cores), or level by level with `make gds-tile
abstract-tile gds-array abstract-array handoff`. The views land in
`build/handoff`, with a manifest of sizes, checksums and the commit.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model and assembler tests, checks that the generated test cases match their
generator, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels
and, for release 1.1, on the ECO's patched copy (`signoff/sce_array_eco.toml`),
takes the tile through synthesis, floorplan, power grid, pin placement, scan
and global placement (stopping on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), runs `signoff run
--early` on the placed tile and on the array's netlist, and checks the
floorplan, pin and scan targets. `.ci/run` uses the first `python3` on the
path (Python 3.11 on this machine). Under Python 3.13, whose `array` module
is built in, `import array` in the model's tests finds the standard module
instead of `model/array.py`, and `ci-model` and `ci-cases` fail; this was
seen in a CI run with only the system's `/usr/bin` on the path.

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
The functional ECO of release 1.1 has its own targets: `make eco-sources`
(the patched copy), `make synth-eco`, `make eco-edits` (the cone comparison
and the edits), `make functional-eco final-eco gds-eco` (the stage on
release 1.0's final database, then the release's trim and final stages and
the GDS, in a workspace under `build/eco/array`), `make eco-frozen-table`,
`make signoff-eco`, `make entry-gates-eco` (the timing at the descriptor
entries' clock-gate enables), `make picture-eco-routed`, `make insertion-eco flat-timing-eco check-final-eco
scan-sim-eco xprop-sim-eco abstract-eco`, and `make handoff-1.0` for release
1.0's hand-off set. `ECO_FROM=STAGE` and `ECO_TRIAL=edits` or `repair` run
the stage as a trial on another of release 1.0's databases.
`make signoff` builds both levels to GDS, runs `signoff run ... --record` on
each and then our own scripts (clock latency, floorplan checks on the placed
and the routed databases, insertion, flat timing, scan shift and four-state
simulation), then the ECO of release 1.1 with its sign-off run and the same
scripts on its database, then the views of both arrays, `make handoff` and
`make handoff-1.0`, and counts the steps that fail. Until the ECO has run on
release 1.0's final database its steps are open (`tb/pending`), so `make
signoff` at this commit does not pass. Once the tile is built, its sign-off run and the scripts that need
no routed array run beside the array's flow; each step writes its log to
`build/signoff/steps`. The array's sign-off run waits for the tile's to end,
since its `levels` check reads the tile's report. The ECO's layout starts
once the array's build has made release 1.0's final database and its
extraction, beside the array's own sign-off run (3 jobs) and scripts, which
read only the release's files. From a clean checkout and
an empty build it took 3 hours 14 minutes (run record release-1.0).
`make handoff` copies each level's GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF (one per level, since ASAP7 has one
set of RC rules) and SDC per mode, with the AES-128 and ARIA microcode, into
`build/handoff` beside a manifest of sizes, checksums and commit, with the
array of release 1.1 (`build/sce_array_eco`). It then checks each LEF's pins
against the level's DEF, the 1.1 array's LEF pins against release 1.0's DEF
as well, and the folder against the manifest. `make handoff-1.0` does the
same for release 1.0's set in `build/handoff-1.0`.
In the sixth pass the array's stages ran one by one from its floorplan to
the routed database in a second checkout of the same scripts, and that
build was copied into this one (content sums match); its ECO round, trim
stage, final stage and GDS then ran in this checkout. `make signoff` later
built the same databases from an empty build folder. The seventh pass ran
in this checkout from the array's synthesis, and the eighth from its tree
stage on the seventh pass's placement; `make signoff` from an empty build
folder then rebuilt the eighth pass's databases byte for byte from its tree
stage on (run record release-1.0).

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
