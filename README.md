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

**Re-layout r6 (record under `runs/`): the RTL of commit 2902e5b, laid out
at every level, A0 and B0. SIGNOFF PASS in the `--record` runs of five
configurations; `rrt_top_b0` fails sign-off's `electrical` check on five
clock-tree pins (see Open). A0 and B0 flat timing pass.**
The slice RTL changed after clean build clean-r5 to mend two losses of
header rate under a full-rate AckReq stream (review rows DR-41 and DR-42):
owed ACKs whose timeout ops raised one another (0.96 headers a cycle
after a NAK), and timeout ops raised from stale store words of cached
connections (0.96 with 14 such connections). Each has a bench test that
fails on the RTL before the mend (`owed_ack_rate`, `stale_store_rate`).
The RTL is frozen at 2902e5b. The slice (run slice-r11) and the top (run
top-r13) were built again; the NACK partition's RTL and flow did not
change, so its databases are those of run nack-r13. The figures below
come from commit a1813be, whose `runs/signoff.csv` holds the `--record`
runs. Clean build clean-r5 (commit 875e0df) and release 1.1 (commit
0fbe3ec) stand for older RTL and are superseded.

- A0: **SIGNOFF PASS** for `rrt_slice`, `rrt_nack` and `rrt_top`.
- B0: **SIGNOFF PASS** for `rrt_slice_b0` and `rrt_nack_b0`. **SIGNOFF
  FAIL** for `rrt_top_b0`: slack passes, but the inputs of five of the
  six drivers that the A0 ECO stage added to split an overloaded clock
  leaf read 117 to 126 ps of slew at SS (135 ps at FF) against B0's
  110 ps, which sign-off applies to them.
- Release runs (`--release`, from a checkout beside the locked limits):
  SIGNOFF PASS for `rrt_slice`, `rrt_nack`, `rrt_slice_b0` and
  `rrt_nack_b0`. SIGNOFF PASS for `rrt_top` (30 passed). No release run of `rrt_top_b0` was made, since
  its `--record` run fails.
- Own checks (`make signoff` after the six runs): scan shift through all 13 chains, four-state reset simulation, the floorplan checks of all three levels, the targets script at every level, A0 and B0 flat timing, the B0 counter (at most 0.14%) and the B0 dry run (at most 0.02%) pass. `make b0-slew-misses` **fails**: 5 pins over 110 ps at SS, all on the clock tree (see Open). So `make signoff` ends with two failed steps, `rrt_top_b0` and the B0 slew list.

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Clock, routed and extracted, slice | setup and hold slack at least 0, both modes, SS and FF (B0: 10 ps hold uncertainty) | **SIGNOFF PASS**: setup +6.37 ps, hold +10.19 ps | **SIGNOFF PASS**: setup +6.37 ps, hold +5.19 ps | slice-r11 |
| Clock, NACK partition | same | **SIGNOFF PASS**: setup +6.75 ps, hold +10.06 ps | **SIGNOFF PASS**: setup +1.33 ps (`tx_ready`), hold +5.06 ps | nack-r13 |
| Clock, top | same, and the clock rules | **SIGNOFF PASS**: setup +2.25 ps (`tx_ready`), hold +3.32 ps at FF; clock pins at most 27.8 ps at TT (limit 60 ps), port skew 54.3 ps (limit 55.6 ps) | **SIGNOFF FAIL** (`electrical`): setup +3.87 ps, hold +5.34 ps at FF pass; 5 pins over 110 ps at SS, worst `eco_clock_split_5/A` 125.6 ps; 0.14% of instances changed | top-r13 |
| Flat timing of the whole block | setup and hold at least 0, SS and FF, both modes | pass in all 4 runs: func SS setup +6.4 ps, hold +27.7 ps; FF hold +2.8 ps (`tx_ready` into `u_nack/tx_desc[56]`) | pass in all 4 runs: func SS setup +6.4 ps, hold +22.7 ps; FF hold +5.1 ps | top-r13 on slice-r11 and nack-r13 |
| Headers per 1,000 cycles, both ports | at least 1,900 | 2,000 | same RTL | bench `test=workload` |
| Header rate of one slice under a full-rate AckReq stream | one header per cycle on cache hits | 1,000 in every 1,000-cycle window after a NAK (four stream shapes) and with 14 stale store words | same RTL | bench `test=owed_ack_rate`, `test=stale_store_rate` |
| Header to verdict latency | at most 12 cycles | 11 (miss), 10 (hit) | same RTL | bench `test=latency` |
| All-miss headers per 1,000 cycles | record only | 1,333 | same RTL | bench `test=misses` |
| Utilization at placement, slice | 52% | 52.1% | same database | slice-r11 (targets script) |
| Utilization at placement, NACK partition | 54% | 54.0% | same database | nack-r13 (targets script) |
| Plain channels between partitions | at most 12 um | 6 um | same | top-r13 (targets script) |
| SLVT share of cells | at most 32% per level | 1.1% slice, 1.2% NACK, 1.5% top (targets script) | | slice-r11, nack-r13, top-r13 |
| Hold buffers | under 10% of cell area per level | 7.6% slice, 5.9% NACK, 9.4% top (final databases, targets script) | | slice-r11, nack-r13, top-r13 |
| Static IR drop | under 3% (0.9% partition, 2.0% top) | 0.55% slice, 0.47% NACK, 1.43% top (sign-off, worst rail); 2.0% with the worst partition (targets script) | same grid | slice-r11, nack-r13, top-r13 |
| TX path inside the block | under 400 ps | 249.3 ps from `tx_ready`, 182.8 ps to the pins (NACK partition) | not measured | nack-r13 (targets script) |
| Power | record only | 34.05 mW slice, 25.78 mW NACK partition, 167.50 mW whole block at the top | | slice-r11, nack-r13, top-r13 |
| B0 changes | at most 3% of instances per level | | `make b0-count`: 0 of 29,885 slice, 3 of 17,813 NACK, 35 of 24,203 top (0.00%, 0.02%, 0.14%) | slice-r11, nack-r13, top-r13 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 28/30 and 19/20; slice 93.3% and 95%; NACK 86.7% and 90% | same RTL | sign-off runs of re-layout r6 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | same RTL | same |
| Cell counts (synthesized) | estimates | slice 22,137, NACK 13,781, top 16,363 | same | slice-r11, nack-r13, top-r13 |

![Top level at the final stage of run top-r13](runs/pictures/rrt_top_final.png)

Closed:

- Specification, interface, review table, reference model and merge vectors.
- Full-size RTL of every level, `CACHE_ENTRIES` at 16, frozen at 2902e5b.
- The self-checking testbench: twelve runs pass on the RTL. One of them
  holds the six directed tests of DR-35 to DR-38, DR-41 and DR-42, each of
  which fails on the RTL before its mend. Mutants and coverage run in CI.
- Both Murphi models under `make model` (15.4 million states in 140 s and
  5.6 million in 190 s), following the mend.
- Constraints for `func` and `shift` at every level, and the B0 constraints.
- A0 at every level and B0 at both partitions on re-layout r6, with
  SIGNOFF PASS in their `--record` runs.
- A0 and B0 flat timing pass in all runs.
- The B0 dry run ends at every level: it takes the wires out of its copy of
  each routed database, because OpenROAD's setup repair on a routed block
  builds buffer trees from global routes that the session does not have,
  and stopped with RSZ-0074 on the NACK partition.
- The B0 top's slew: the stage splits long data nets at free sites before
  repair (`eco/eco_top_b0.tcl`), and `make b0-slew-misses` holds the pins
  over 110 ps at SS in sign-off's extraction to those that a pending row
  names (none now), clock pins never.
- The top's A0 ECO stage splits clock leaves over 70 ps at SS, extracted,
  before repair (`flow/eco_top.tcl`).
- The top's tx_ready stage (`flow/eco_top_window.tcl`, after the ECO
  stage) sizes the port chain of `tx_ready` against sign-off's and flat
  timing's readings, which the ECO stage's own session matches neither of,
  and carries this build's clock edits for port skew (run top-r13 first
  failed `clocks`, 79.6 ps at SS against 55.6 ps).
- The floorplan check follows the pin plan at every level and runs on
  every placed database in the own checks (`make floorplans`).
- `make signoff` has one target for each of the six configurations, then
  the own checks, the B0 dry run, the B0 counter, B0 flat timing, the B0
  slew list and the build's fingerprint. `SIGNOFF_FLAGS=--record` writes
  each run's figures to `runs/signoff.csv`, which release runs compare
  with; the command refuses `--record` and `--release` in one run, so
  release runs are a second step (`signoff run signoff/NAME.toml
  --release`, from a checkout beside the locked limits, after the record
  is committed).

Open:

- B0 top: **SIGNOFF FAIL** on `electrical` (run top-r13). The A0 ECO
  stage split a clock leaf of 103 port registers (249 ps at SS) into seven
  parts, whose added BUFx24 drivers all hang on one net; their inputs read
  116.9 to 125.6 ps of slew at SS and up to 135.2 ps at FF, which passes
  A0's 160 ps but not the 110 ps that the B0 constraints set on data paths
  and that sign-off applies to these pins. B0 keeps the A0 clock tree, so
  the mend is in the A0 ECO stage (fewer parts, or a buffer on the split's
  input net), followed by a new A0 top, its sign-off and the B0 top; it
  was not made in this build. `make b0-slew-misses` fails for the same
  pins. Timing passes (setup +3.87 ps, hold +5.34 ps at FF).
- Release runs of `rrt_top_b0` were not made (it fails sign-off).
- `make handoff` was not run on this build, so no hand-off views of
  re-layout r6 were written.

- Mutants: three survive at the top's run. `rrt_regfile_64x64.v:12` (the
  descriptor queue's read enable stuck at 1) adds only reads whose data no
  output uses, and `rrt_top_regs.v:264` (`slice_done` stuck at 1) clears
  `cmd_busy` after an open 6 cycles early, which the AHB slave's handshake
  of 18 core cycles hides at the rated clocks; both are invisible at the
  ports under legal inputs. `rrt_slice_cache.v:193` (the cache scanner
  reading a just-filled entry 1) changes only when a timeout op runs, an
  order the specification leaves free. None has a test.
- The tx_ready stage's clock edits and hold cell name instances and nets
  of this build (`max_length15876`, `eco_clock_split_0` and so on); the
  stage fails when one is missing, so a flow change upstream needs the
  edits found again. Its cell choices came from trials in one-corner
  sessions, not from a repair command.
- Weaknesses: `test=ack_age` catches the age-scan fault in only 2 or 3 of
  the 64 cycle alignments that it sweeps, and its stimulus came from
  reading the NACK partition's code. `test=slot_starvation` waits 3,000
  cycles for the NAK, five times the design plan's bound of about 600 (the
  NAK now comes 39 cycles after the expiry). `test=stale_store_rate`
  judges the rate, not that the stale words are what it drops, and is
  sized for 16 cache entries. `test=owed_ack_rate` covers four stream
  shapes; a connection whose AckReq headers come round more rarely than
  every 32 cycles still has its owed ACK sent by a timeout op, which takes
  one header cycle. A stale store word of the connection in the eviction
  buffer still costs one pipeline slot. The pipeline model has no
  duplicates, so it does not check that a duplicate that clears
  `ack_owed` marks its entry dirty. The B0 dry run can rebuffer routed
  nets on placement estimates, which the B0 stage's own repair cannot, so
  its forecast may count changes that B0 would not make. A bank whose
  every header misses can still starve its store scanner (the design plan
  assumes the banks idle half the time), and the expiry compare assumes
  that no arrival tick is later than `time_now`, which the plan does not
  state. A partition view's clock-to-output arc is one table, the latest
  path, which the top times early with the 0.95 derate; the flat script
  checks the difference. A top's detailed route takes about 23 GB and must
  not run beside other large jobs. For about 35 minutes two makes built
  the slice in one folder at once (stopped; a third build into an empty
  folder gave the same outputs up to global routing). The layout pictures under
  `runs/pictures` are reduced in size and colours.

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
| `make top-window` | the top's tx_ready stage on its ECO database (`make final` runs it before the top's finish) |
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
