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

**Clean build clean-r5 (record under `runs/`): the mended RTL, laid out
again at every level, A0 and B0. A0 and B0 give SIGNOFF PASS at every
level; A0 and B0 flat timing pass.** The RTL changed after release 1.1 to
mend four defects (event-slot starvation, an owed ACK lost to NAK pacing,
the fill time of an arrival before its gap's start, an ACK entry aged
twice; review rows DR-35 to DR-38), each with a bench test that failed
before the mend. The RTL is frozen at commit e3153aa. Every level was
built into an empty build folder from the flow at the head (runs
slice-r10, nack-r13, top-r12), and the figures below come from commit
875e0df, whose `runs/signoff.csv` holds the `--record` runs. Release
1.1 (commit 0fbe3ec) stands for the unmended RTL and is superseded.

- A0: **SIGNOFF PASS** for `rrt_slice`, `rrt_nack` and `rrt_top`.
- B0: **SIGNOFF PASS** for `rrt_slice_b0`, `rrt_nack_b0` and `rrt_top_b0`.
  The B0 top's stage split 15 nets over 100 ps at SS before repair, and
  no pin reads over B0's 110 ps, so its slew row is gone. The NACK
  partition's B0 stage now repairs setup to a 3 ps margin, since its first
  run missed sign-off by 0.004 ps on `tx_ready`.
- Release runs: SIGNOFF PASS for `rrt_slice`, `rrt_nack`, `rrt_slice_b0`
  and `rrt_nack_b0`. The release runs of `rrt_top` and `rrt_top_b0` had
  not finished at this commit.
- Own checks: scan shift through all 13 chains, four-state reset
  simulation, the floorplan checks of all three levels, the B0 counter,
  A0 and B0 flat timing and the B0 slew list pass. The targets script passes at every level. The B0
  dry run passes at every level (0.00% slice, 0.00% NACK partition, 0.04%
  top). It now takes the wires out of its copy of each routed database,
  because OpenROAD's setup repair on a routed block builds buffer trees
  from global routes that the session does not have, and stopped with
  RSZ-0074 on the NACK partition.

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Clock, routed and extracted, slice | setup and hold slack at least 0, both modes, SS and FF (B0: 10 ps hold uncertainty) | **SIGNOFF PASS**: setup +17.28 ps, hold +10.46 ps | **SIGNOFF PASS**: setup +17.28 ps, hold +5.46 ps | slice-r10 |
| Clock, NACK partition | same | **SIGNOFF PASS**: setup +6.75 ps, hold +10.06 ps | **SIGNOFF PASS**: setup +1.33 ps (`tx_ready`), hold +5.06 ps | nack-r13 |
| Clock, top | same, and the clock rules | **SIGNOFF PASS**: setup +6.63 ps, hold +1.32 ps at FF; clock pins at most 32.7 ps at TT (limit 60 ps), port skew 46.6 ps (limit 55.6 ps) | **SIGNOFF PASS**: setup +9.09 ps, hold +4.83 ps at FF; no pin over 110 ps at SS; 0.19% of instances changed | top-r12 |
| Flat timing of the whole block | setup and hold at least 0, SS and FF, both modes | pass in all 4 runs: func SS setup +17.3 ps, hold +23.3 ps; FF hold +0.9 ps (`tx_ready` into `u_nack/tx_desc[56]`) | pass in all 4 runs: func SS setup +17.3 ps, hold +21.3 ps; FF hold +4.8 ps | top-r12 on slice-r10 and nack-r13 |
| Headers per 1,000 cycles, both ports | at least 1,900 | 2,000 | same RTL | bench `test=workload` |
| Header to verdict latency | at most 12 cycles | 11 (miss), 10 (hit) | same RTL | bench `test=latency` |
| All-miss headers per 1,000 cycles | record only | 1,333 | same RTL | bench `test=misses` |
| Utilization at placement, slice | 52% | 52.1% | same database | slice-r10 (targets script) |
| Utilization at placement, NACK partition | 54% | 54.0% | same database | nack-r13 (targets script) |
| Plain channels between partitions | at most 12 um | 6 um | same | top-r12 (targets script) |
| SLVT share of cells | at most 32% per level | 1.2% slice, 1.2% NACK, 1.1% top (targets script) | | slice-r10, nack-r13, top-r12 |
| Hold buffers | under 10% of cell area per level | 7.6% slice, 5.9% NACK, 8.3% top (final databases, targets script) | | slice-r10, nack-r13, top-r12 |
| Static IR drop | under 3% (0.9% partition, 2.0% top) | 0.55% slice, 0.47% NACK, 1.45%; 2.0% with the worst partition (targets script) top (sign-off, worst rail) | same grid | slice-r10, nack-r13, top-r12 |
| TX path inside the block | under 400 ps | 249.3 ps from `tx_ready`, 182.8 ps to the pins (NACK partition) | not measured | nack-r13 (targets script) |
| Power | record only | 34.01 mW slice, 25.78 mW NACK partition, 167.14 mW whole block at the top | | slice-r10, nack-r13, top-r12 |
| B0 changes | at most 3% of instances per level | | `make b0-count`: 0 of 29,480 slice, 3 of 17,813 NACK, 45 of 23,835 top (0.00%, 0.02%, 0.19%) | slice-r10, nack-r13, top-r12 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 28/30 and 18/20; slice 90% and 95%; NACK 86.7% and 90% | same RTL | sign-off runs of clean-r5 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | same RTL | same |
| Cell counts (synthesized) | estimates | slice 21,860, NACK 13,781, top 16,363 | same | slice-r10, nack-r13, top-r12 |

![Top level at the final stage of run top-r12](runs/pictures/rrt_top_final.png)

Closed:

- Specification, interface, review table, reference model and merge vectors.
- Full-size RTL of every level, `CACHE_ENTRIES` at 16, frozen at e3153aa.
- The self-checking testbench: twelve runs pass on the RTL (one of them
  holds the four directed tests of DR-35 to DR-38, which fail on the RTL
  before the mend), with mutants and coverage in CI.
- Both Murphi models under `make model`.
- Constraints for `func` and `shift` at every level, and the B0 constraints.
- A0 and B0 at every level from one clean build (clean-r5), with SIGNOFF
  PASS in the `--record` runs of all six configurations.
- A0 and B0 flat timing: all runs pass (release 1.1's A0 miss on
  `tx_ready`, -2.2 ps, reads +0.9 ps on this build).
- The B0 top's slew: the stage splits long data nets at free sites before
  repair (`eco/eco_top_b0.tcl`), and `make b0-slew-misses` holds the pins
  over 110 ps at SS in sign-off's extraction to those that a pending row
  names (none now), clock pins never.
- The top's A0 ECO stage splits clock leaves over 70 ps at SS, extracted,
  before repair (`flow/eco_top.tcl`); this build's first top failed
  sign-off's `clocks` on one leaf of 100 registers (84 ps at TT).
- The floorplan check follows the pin plan at every level and runs on
  every placed database in the own checks (`make floorplans`).
- The partitions repeat across machines on this flow: the unmended RTL,
  built here from an empty folder, gave clean build clean-r4's partial
  figures at global route.
- `make signoff` has one target for each of the six configurations, then
  the own checks, the B0 dry run, the B0 counter, B0 flat timing, the B0
  slew list and the build's fingerprint. `SIGNOFF_FLAGS=--record` writes
  each run's figures to `runs/signoff.csv`, which release runs compare
  with; the command refuses `--record` and `--release` in one run, so
  release runs are a second step (`signoff run signoff/NAME.toml
  --release`, from a checkout beside the locked limits, after the record
  is committed).

Open:

- Mutants: four survive at the top's run (`rrt_slice_cache.v:179`,
  `rrt_regfile_64x64.v:12`, `rrt_top_regs.v:264`, `rrt_slice.v:649`),
  none in the lines that the mend changed; they have no better test yet.
- The integration notes' figures still name release 1.1's runs; `make
  handoff` on this build wrote both revisions' views, each with its
  sign-off verdict PASS.
- Weaknesses: `test=ack_age` catches the age-scan fault in only 2 or 3 of
  the 64 cycle alignments that it sweeps, and its stimulus (two other
  connections ageing in the same tick) came from reading the NACK
  partition's code, not from the specification alone. `test=slot_starvation`
  waits 3,000 cycles for the NAK, five times the design plan's bound of
  about 600. Under the load of DR-35 the owed ACKs' timeout ops take about
  6% of the slice's cycles. A bank whose every header misses can still
  starve its store scanner (the design plan assumes the banks idle half
  the time), and the expiry compare assumes that no arrival tick is later
  than `time_now`, which the plan does not state. The top's placement
  congested the spine's west end in clean build clean-r4 and not here;
  what caused it was not found. A partition view's clock-to-output arc is
  one table, the latest path, which the top times early with the 0.95
  derate; the flat script checks the difference. A top's detailed route
  takes about 23 GB and must not run beside other large jobs (clean-r5's
  first B0 top ECO route was killed for want of memory). The layout
  pictures under `runs/pictures` are reduced in size and colours.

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
| `make -j2 signoff` | every level rebuilt to GDS, A0 and B0, the sign-off command on all six configurations (`make signoff-NAME` for one), the own checks, the B0 dry run, the B0 counter, B0 flat timing, the B0 slew list and the fingerprint |
| `make b0-slew-misses` | the B0 top's pins over 110 ps at SS in sign-off's extraction, against the pins listed in `eco/rrt_top_b0_slew_misses.txt` |
| `make floorplans` | each level's placed database against its floorplan and scan targets |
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
