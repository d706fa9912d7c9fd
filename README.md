# Gharial-RRT

Gharial-RRT is the receive-side PSN gap and reorder tracker of an RDMA NIC.
It takes the RoCEv2 header streams of two 400G ports, tracks the expected PSN
and up to four out-of-order ranges of each of 2,048 reliable connections,
returns an in-order, out-of-order, duplicate or drop verdict for every
header, and turns gaps that outlive an adaptive reorder time into paced NAK
descriptors and ACK requests into coalesced ACK descriptors for the TX
scheduler. It is built in ASAP7 at 900 MHz as three hardened levels: four
`rrt_slice` partitions, the `rrt_nack` partition and the top `rrt_top`, with
19 SRAMs.

![Top-level floorplan at placement: four slices around the spine, the NACK partition at the east end](runs/pictures/rrt_top_place.png)

The specification is `doc/plan.rst` (design plan) with `doc/interface.rst`
(ports, registers and the outcome where requests meet), and
`doc/design_review.rst` holds the review table. Runs and their records are
under `runs/`.

## Status

**Release 1.1: A0 signed off at every level; B0 signed off at both
partitions. The B0 top's `tx_ready` hold, release 1.0's miss, now
passes, but the B0 top is not signed off: it gives SIGNOFF OPEN on `electrical` alone, B0's 110 ps slew limit on three repair buffers' inputs on the `scan_in[7]` path (145, 142 and 131 ps at SS). A0 flat
timing fails by 2.2 ps of hold.** Release 1.1 is commit 0fbe3ec
(record Release 1.1 under `runs/`). Its figures come from clean build
clean-r3 (record Clean build clean-r3 under `runs/`): every level, A0
and B0, built into an empty build folder on that build's machine (runs
slice-r8, nack-r11, top-r10), the six sign-off runs with `--record`, the
own checks, and release runs. The build ran in steps while the ECO
scripts changed; each stage ran on the inputs that the record names, all
of them committed (the last, the B0 top's ECO stage, back to one round, at commit
8b46392). The RTL is frozen at commit a705d8c.

**Rebuild of release 1.1 (clean build clean-r4, record under `runs/`):
the partitions rebuild and sign off; the top did not route.** On a new
machine of the same kind, from an empty build folder: the slice equals
release 1.1's byte for byte through detailed routing; the NACK partition
parts at its tree stage, which does not repeat even on one machine (three
runs, three databases, differing only in cells' orientation set by
`optimize_mirroring`). Both partitions give SIGNOFF PASS, A0 and B0, in
`--record` and `--release` runs (slice +5.93 / +10.14 ps, NACK
+7.66 / +10.60 ps; B0 slice +5.93 / +5.14 ps, B0 NACK +1.30 / +5.60 ps;
runs slice-r9 and nack-r12, commits d324acf to b112f8c). On the
partitions' other views the top's placement congested the spine's west
end: its global route never cleared the overflow, and a route that left
the overflow to the detailed router ended in M6 shorts over the western
slices (818 after 11 passes, run top-r11). That route change is taken out
again; the top, and so every B0 top stage, has no result from this build.

The flow at the head (see the git log) differs from release 1.1's in
three places that no signed-off build has used end to end: every level's
ECO stage routes with the clock rule off (the clean-r4 partitions above
used it), the partitions' tree stage runs without `optimize_mirroring`,
and the top's B0 stage splits the nets over B0's slew limit
(`eco/eco_top_b0.tcl`).

Release 1.0 (commit c4eb37e, clean build clean-r2) did not rebuild: a
second clean build of its inputs on another machine stopped at the NACK
partition's A0 ECO stage (DRT-1231, which that stage could not handle)
and gave another slice (record Release 1.0, section A second build of the
release). Clean build clean-r3's slice equals that second build's, not
release 1.0's (see Open).

- A0: **SIGNOFF PASS** for `rrt_slice` (run slice-r8), `rrt_nack` (run
  nack-r11) and `rrt_top` (run top-r10); `signoff run --release` gives
  SIGNOFF PASS for all three.
- B0: **SIGNOFF PASS** for `rrt_slice_b0` and `rrt_nack_b0`, and again with
  `--release`. The NACK partition's B0 stage puts six delay cells on the
  branches of `tx_ready` where its hold paths leave its setup path, under
  B0 budgets that follow the top's real arrival (827 ps, -5 ps; design
  plan, section The tx_ready window). `rrt_top_b0`: **SIGNOFF OPEN** (not
  signed off) on `electrical` alone, held open by its pending row: three inputs of repair buffers that its ECO added on the `scan_in[7]` path read 144.9, 141.7 and 130.9 ps of slew at SS against B0's 110 ps. `slack` passes (setup +2.87 ps at SS, on `tx_ready`; hold +5.48 ps at FF, on `rx0_hdr[73]`), and `tx_ready` reads +2.87 ps of setup at SS (sign-off) and +7.63 ps of hold at FF (the stage's one-corner session) (release 1.0: -0.5 ps of
  hold). No release run of `rrt_top_b0` was made (see Open).
- Own checks on the build: scan shift through all 13 chains, four-state
  reset simulation, the targets script, the B0 dry run and the B0 count
  pass. **A0 flat timing fails**: hold -2.2 ps at FF on `tx_ready` into
  `u_nack/tx_desc[40]`, func and shift, where sign-off on the views reads
  +0.57 ps (see Open). B0 flat timing: **pass** in all 4 runs (func SS setup +6.7 ps, FF hold +4.7 ps; `tx_ready` +8.39 ps of setup at SS and +4.84 ps of hold at FF).

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Clock, routed and extracted, slice | setup and hold slack at least 0, both modes, SS and FF (B0: 10 ps hold uncertainty) | **SIGNOFF PASS**: setup +5.95 ps, hold +9.69 ps | **SIGNOFF PASS**: setup +6.73 ps, hold +4.69 ps | slice-r8 |
| Clock, NACK partition | same | **SIGNOFF PASS**: setup +8.51 ps, hold +10.69 ps | **SIGNOFF PASS**: setup +2.97 ps (`tx_ready` under 827 ps), hold +5.85 ps | nack-r11 |
| Clock, top | same, and the clock rules | **SIGNOFF PASS**: setup +2.03 ps, hold +0.57 ps (`tx_ready` at FF); clock pins at most 39.1 ps at TT (limit 60 ps) | **SIGNOFF OPEN** on `electrical` alone: slew 144.9, 141.7 and 130.9 ps at SS on three repair buffers' inputs (limit 110 ps); slack passes: setup +2.87 ps (`tx_ready`), hold +5.48 ps; `tx_ready` hold +7.63 ps at FF (stage's one-corner session) | top-r10 |
| Flat timing of the whole block | setup and hold at least 0, SS and FF, both modes | **fail**: hold -2.2 ps at FF on `tx_ready` (func and shift); SS passes (setup +5.9 ps, hold +24.7 ps) | pass in all 4 runs: func SS setup +6.7 ps, hold +18.7 ps; FF hold +4.7 ps; `tx_ready` +8.39 ps of setup at SS and +4.84 ps of hold at FF (release 1.0: -3.1 ps) | top-r10 on slice-r8 and nack-r11 |
| Headers per 1,000 cycles, both ports | at least 1,900 | 2,000 | same RTL | bench `test=workload` |
| Header to verdict latency | at most 12 cycles | 11 (miss), 10 (hit) | same RTL | bench `test=latency` |
| All-miss headers per 1,000 cycles | record only | 1,333 | same RTL | bench `test=misses` |
| Utilization at placement, slice | 52% | 52.1% | same database | slice-r8 (targets script) |
| Utilization at placement, NACK partition | 54% | 54.0% | same database | nack-r11 (targets script) |
| Plain channels between partitions | at most 12 um | 6 um | same | top-r10 (targets script) |
| SLVT share of cells | at most 32% per level | 1.2% slice, 1.0% NACK, 1.3% top (targets script) | the top's B0 ECO gives 4 cells another flavour (6 swaps, 2 of them on cells it added) | slice-r8, nack-r11, top-r10 |
| Hold buffers | under 10% of cell area per level | 7.2% slice, 5.6% NACK, 8.8% top (final databases, targets script) | B0 adds 1 cell at the slice, 6 at the NACK partition and 9 at the top | slice-r8, nack-r11, top-r10 |
| Static IR drop | under 3% (0.9% partition, 2.0% top) | 0.56% slice, 0.41% NACK, 1.45% top (sign-off, worst rail); 2.0% with the worst partition (targets script) | same grid | slice-r8, nack-r11, top-r10 |
| TX path inside the block | under 400 ps | 247.6 ps from `tx_ready`, 198.4 ps to the pins (NACK partition) | not measured | targets script on nack-r10 (release 1.0) |
| Power | record only | 33.99 mW slice, 25.81 mW NACK partition, 167.24 mW whole block at the top | 167.24 mW at the top | slice-r8, nack-r11, top-r10 |
| B0 changes | at most 3% of instances per level | | `make b0-count`: 1 of 29,319 slice, 6 of 17,700 NACK, 13 of 24,036 top (0.00%, 0.03%, 0.05%); B0 dry run on the A0 databases: at most 0.02% | slice-r8, nack-r11, top-r10 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 28/30 and 18/20; slice 90% and 90%; NACK 90% and 95% | same RTL | function run at 17d56d4, nack-r5 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | same RTL | same |
| Cell counts (synthesized) | estimates | slice 21,932, NACK 13,864, top 16,363 | same | slice-r8, nack-r11, top-r10 |

![Top level at the final stage of run top-r10](runs/pictures/rrt_top_final.png)

Closed:

- Specification, interface, review table, reference model and merge vectors.
- Full-size RTL of every level, `CACHE_ENTRIES` at 16, frozen at a705d8c.
- The self-checking testbench: twelve runs pass on the RTL, with mutants and
  coverage in CI.
- Both Murphi models under `make model` (4 min 40 s on 4 threads).
- Constraints for `func` and `shift` at every level, and the B0 constraints;
  `signoff run --early` passes at every level.
- A0 at every level and B0 at both partitions, from one clean build (clean
  build clean-r3), with SIGNOFF PASS in the release runs of all five configurations that pass
  (`rrt_top_b0`'s release run was not made).
- B0 flat timing: all 4 runs pass; release 1.0's miss on `tx_ready`
  (-3.1 ps) reads +4.84 ps of hold at FF.
- The B0 top's hold on `tx_ready` (release 1.0's miss): the NACK
  partition's B0 stage inserts hold delay on the port's short branches
  (`eco/eco_nack_b0.tcl`), which took the partition's reading from
  -4.08 to +8.04 ps of hold at FF and from +1.51 to +2.97 ps of setup at
  SS under the B0 budgets; the top's B0 reads +2.87 ps of setup at SS in sign-off and +7.63 ps of hold at FF in the ECO stage's one-corner session set up as sign-off's (sign-off's hold report, whose worst is +5.48 ps elsewhere, does not list it).
- The top's ECO stage times the port budgets against sign-off's SS
  reference register and writes `tx_ready`'s paths from one-corner
  sessions on its output: A0 +2.03 ps of setup at SS and +0.57 ps of hold
  at FF, equal to sign-off's to 0.01 ps (run top-r10).
- The ECO stages: DRT-1231 retries read the pin from the router's output
  at every level; every level reads the extracted parasitics before the
  constraints; the stage's summary counts every change on the saved
  database, flavour swaps included, and agrees with `make b0-count`; the
  top's flavour pass leaves a path once it meets its targets (B0: 6
  swaps, where release 1.0 took 14 buffers of one path to SLVT); the top's route lists the clock nets whose wires it changed.
- Flat timing reads the kit's Liberty release that the flow and sign-off
  read, and writes `tx_ready`'s paths with both clock paths expanded.
- A build repeats on one machine: build repro-r1, a second build of the
  slice beside this one, equals it at all ten stages through detailed
  routing (`scripts/build_fingerprint.sh`, `scripts/compare_builds.sh`,
  `make fingerprint`).
- The B0 ECO as make stages (`make b0`), the B0
  sign-off configurations with `[frozen]`, and the B0 change counter
  (`make b0-count`), seen to fail on a bad input. Every B0 configuration
  passes `frozen`.
- `make handoff` and the integration notes (`doc/integration.rst`).
- Every level's ECO stage routes with the clock nets' double-spacing rule
  off, as the top's did: the NACK partition's A0 stage of clean build
  clean-r4 had stopped with 175 spacing violations between ruled clock
  nets and the rails. `scripts/clock_wire_diff.py` compares the ruled
  nets' wiring between two DEF files: the partitions' ECO routes leave all
  39 and 70 of them as they were.
- `make signoff` has one target for each of the six configurations, then
  the own checks, the B0 dry run, the B0 counter, B0 flat timing and the
  build's fingerprint. `SIGNOFF_FLAGS=--record` writes each run's figures
  to `runs/signoff.csv`, which release runs compare with; the command
  refuses `--record` and `--release` in one run, so release runs are a
  second step (`signoff run signoff/NAME.toml --release`, from a checkout
  beside the locked limits, after the record is committed).

Open (each miss is in `signoff/pending`):

- `rrt_top_b0`, slew: three inputs of repair buffers that the top's B0 ECO added read 144.9, 141.7 and 130.9 ps of slew at SS against B0's 110 ps (run top-r10), so `rrt_top_b0` gives SIGNOFF OPEN, no sign-off; slack passes. The top's B0 ECO buffers three nets
  of the `scan_in[7]` path along the die's bottom edge that A0 leaves
  between 110 and 160 ps (B0's limit is 110 ps), and the legalizer, with
  every other cell locked, moves the new buffers up to 71 um along the
  crowded bottom rows, leaving hops of up to 146 um. A second ECO round
  on the extracted first round was tried in this build and repeated it,
  with a setup miss besides, so the stage is one round. The top's B0
  stage is now `eco/eco_top_b0.tcl`: before repair it splits each data
  net over 100 ps at SS with a buffer at a free site, so that the
  legalizer need not move it (a trial on a NACK partition database placed
  20 such buffers with no displacement). It has not run on a top
  database: clean build clean-r4's top did not route. Release 1.0's build
  did not show the miss (its B0 top's electrical check passed).
- A0 flat timing: hold -2.2 ps at FF on `tx_ready` into
  `u_nack/tx_desc[40]`. The top's ECO stage now times against sign-off's
  SS reference; sign-off's FF reference is another register, so the
  stage read its hold cell's choice at +5.36 ps where sign-off reads
  +0.57 ps, and flat timing needs 2.6 ps more hold from the partition's
  pin than the view's check arc (124.2 against 121.6 ps; the top's tree
  to the pin agrees within 0.1 ps, the boundary net adds 0.5 ps). A0 is
  signed off; release 1.0's A0 (+4.30 ps) passed flat timing. Sign-off's
  window on `tx_ready` is +2.03 ps of setup at SS and +0.57 ps of hold at
  FF, and a delay at the top moves both: the 2.6 ps of hold that flat
  timing wants would cost 4 to 5 ps of sign-off setup. Only a change
  inside the NACK partition, as B0's, widens it, and A0's partition is
  kept as released.
- Repeatability: the NACK partition's tree stage gives another database
  on each run (clean build clean-r4: three runs of one input, three
  outputs, one of them clean-r3's), differing only in the orientation of
  a few cells that `optimize_mirroring` flips; everything after it, and
  the top's placement, follows. The partitions' tree stage now runs
  without `optimize_mirroring` (three NACK and two slice runs of it each
  gave one database, slack within 1 ps); no level has been built past
  its tree on that flow, so every figure here comes from the flow with it.
- The top's route on clean build clean-r4's placement: 1,300 gcell
  overflows at the spine's west end that 100 global-route iterations a
  round did not clear in over an hour (run top-r11); release 1.1's
  placement routed clean. Next step: less cell density at the spine's
  west end at placement.
- Repeatability across machines: this build, build repro-r1 and release
  1.0's second build give one slice (+5.95 ps); clean builds clean-r2 and
  of run slice-r5 gave another (+1.65 ps) on the same inputs. On one
  machine the flow repeats to the byte; what differs between the machines
  was not recorded then, and every build now writes it (`make
  fingerprint`). So release 1.0's figures cannot be rebuilt here.
- The route of the top's ECO changes the wire records of 383 of the 389
  clock nets that carry the double-spacing rule, with the rule off (same
  shape count, other wire data). In the partitions the same signature
  changed on 38 of 39 and 69 of 70 nets whose wiring, decoded, is
  unchanged; the top's was not decoded, since clean build clean-r4's top
  did not reach its ECO stage;
  they are held to the kit's spacing, which sign-off's `drc` checks, and
  not to their rule.
- Not run: the B0 top's release run and `make handoff` (release 1.1's
  build was replaced with the machine; clean build clean-r4 has no top).
- Weaknesses: a partition view's clock-to-output arc is one table, the
  latest path, which the top times early with the 0.95 derate, so hold
  into the top from a partition reads better on the views than in flat
  timing; the flat script checks it. The view's check arc on `tx_ready`
  reads 2.6 ps less hold than flat timing from the pin inward; the split
  inside the partition was not measured. The NACK partition's B0 budgets
  on `tx_ready` rest on clean build clean-r2's top figures. A top's
  detailed route takes about 25 GB and must not run beside other large
  jobs (run top-r10's first route was killed for want of memory). The
  layout pictures under `runs/pictures` are the final stages' pictures,
  reduced in size and colours for the repository.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
unit tests, `signoff run --only lock,design,bench,coverage,mutants` on the
top, the slice through global placement with the floorplan target check,
and `signoff run --early` on every level, and ends with a pass/fail count.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above, in about 10 minutes |
| `make place` | every level through placement (the top's floorplan waits for the partitions' routed views) |
| `make final` | every level through routing, the ECO stage, GDS and partition views |
| `make LEVEL-eco` | the ECO stage of one level (`slice`, `nack`, `top`) on its routed database |
| `make b0` | the B0 ECO of every level on copies of the A0 final databases, into `build/b0/` |
| `make b0-count` | instances the B0 ECO added, resized or moved at each level, against 3% |
| `make handoff` | each level's A0 and B0 views from the files their sign-off runs judged, into `build/handoff/` |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |
| `make own-checks` | scan shift, four-state reset simulation, flat timing, target checks and the floorplan check of every placed level |
| `make flat-timing-b0` | flat timing of the B0 databases with the B0 constraints |
| `make b0-dry-run` | what B0 repair would change on each routed level, against the 3% budget |
| `make -j2 signoff` | every level rebuilt to GDS, A0 and B0, the sign-off command on all six configurations (`make signoff-NAME` for one), the own checks, the B0 dry run, the B0 counter, B0 flat timing and the fingerprint |
| `signoff run signoff/NAME.toml --release` | a release run of one configuration, after `make signoff SIGNOFF_FLAGS=--record` has written `runs/signoff.csv` and the file is committed (the command refuses both flags in one run) |
| `make fingerprint` | the machine, the tools and each stage output's hash into `build/fingerprint.txt`; `scripts/compare_builds.sh A B` names the first stage where two builds part |
| `make top-bumps` | the top's bump feed points for sign-off, from its power grid |

The project needs these tools on the machine:

- `signoff`, the machine's sign-off command, which is the project's
  sign-off: only its SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator 5 and
  Icarus Verilog, all on PATH, and the ASAP7 platform of
  OpenROAD-flow-scripts under `$FLOW_HOME`.
- `rumur` (Debian package) for `make model`, and Python 3 with pytest, which
  `.ci/run` installs.

`build/` holds every result; `make` rebuilds them all from the committed
files.
