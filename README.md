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

**Re-layout r7 (record under `runs/`): the RTL of commit 0f68d28, laid out
at every level, A0 and B0. SIGNOFF PASS in the `--record` runs of all six
configurations, and in the release runs of all six. Flat timing fails
hold at FF on `tx_ready` by 5.6 ps in A0 and 0.3 ps in B0 (see Open).**
The slice RTL changed after re-layout r6 to mend the header rate of two
slices under full-rate AckReq streams (review row DR-44): with event
credits coming back every other cycle, the owed ACKs of half the
connections went out by timeout ops that took header cycles (1,928 to
1,962 headers per 1,000 cycles on two slices). The test
`two_slice_rate` fails on the RTL before the mend, and
`hurry_behind_owed_ack` covers the shortened wait that the mend kept. The
RTL is frozen at 0f68d28. The slice (run slice-r12) and the top (run
top-r14) were built again; the NACK partition's RTL and flow did not
change, so its databases are those of run nack-r13, signed off again on
this commit's testbench. The figures below come from commit dbfebce,
whose `runs/signoff.csv` holds the `--record` runs. Re-layout r6 (commit
827568b) stands for older RTL and is superseded.

- A0: **SIGNOFF PASS** for `rrt_slice`, `rrt_nack` and `rrt_top`.
- B0: **SIGNOFF PASS** for `rrt_slice_b0`, `rrt_nack_b0` and `rrt_top_b0`.
- Release runs (`--release`, from a checkout beside the locked limits):
  SIGNOFF PASS for all six: `rrt_slice` (29 passed), `rrt_slice_b0` (30),
  `rrt_nack` (29), `rrt_nack_b0` (30), `rrt_top` (30) and `rrt_top_b0`
  (31), on the bench of commit ca64daa.
- Own checks (`make signoff` after the six runs): scan shift through all
  13 chains, four-state reset simulation, the floorplan checks of all
  three levels, the targets script at every level, the B0 counter (at most
  0.05%), the B0 dry run (at most 0.00%) and the B0 slew list pass. A0 and
  B0 flat timing **fail** hold at FF on `tx_ready` (see Open), so `make
  signoff` ends with two failed steps.

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Clock, routed and extracted, slice | setup and hold slack at least 0, both modes, SS and FF (B0: 10 ps hold uncertainty) | **SIGNOFF PASS**: setup +11.62 ps, hold +10.32 ps | **SIGNOFF PASS**: setup +11.62 ps, hold +5.32 ps | slice-r12 |
| Clock, NACK partition | same | **SIGNOFF PASS**: setup +6.75 ps, hold +10.06 ps | **SIGNOFF PASS**: setup +1.33 ps (`tx_ready`), hold +5.06 ps | nack-r13 |
| Clock, top | same, and the clock rules | **SIGNOFF PASS**: setup +7.74 ps, hold +0.71 ps at FF (both `tx_ready`); clock pins at most 33.7 ps at TT (limit 60 ps), port skew 31.4 ps (limit 55.6 ps) | **SIGNOFF PASS**: setup +8.69 ps (`tx_ready`), hold +4.75 ps at FF; 0 pins over 110 ps; 0.05% of instances changed | top-r14 |
| Flat timing of the whole block | setup and hold at least 0, SS and FF, both modes | **fails** at FF in both modes: hold -5.6 ps (`tx_ready` into `u_nack/tx_desc[56]`); func SS setup +11.6 ps, hold +13.6 ps | **fails** at FF in both modes: hold -0.3 ps (`tx_ready` into `u_nack/u_tx_buffer.loaded[0]`); func SS setup +11.6 ps, hold +7.6 ps | top-r14 on slice-r12 and nack-r13 |
| Headers per 1,000 cycles, both ports | at least 1,900 | 2,000 | same RTL | bench `test=workload` |
| Header rate of one slice under a full-rate AckReq stream | one header per cycle on cache hits | 1,000 in every 1,000-cycle window after a NAK (four stream shapes) and with 14 stale store words; 2,000 on two slices with 1 to 16 connections each | same RTL | bench `test=owed_ack_rate`, `test=stale_store_rate`, `test=two_slice_rate` |
| Header to verdict latency | at most 12 cycles | 11 (miss), 10 (hit) | same RTL | bench `test=latency` |
| All-miss headers per 1,000 cycles | record only | 1,333 | same RTL | bench `test=misses` |
| Utilization at placement, slice | 52% | 52.0% | same database | slice-r12 (targets script) |
| Utilization at placement, NACK partition | 54% | 54.0% | same database | nack-r13 (targets script) |
| Plain channels between partitions | at most 12 um | 6 um | same | top-r14 (targets script) |
| SLVT share of cells | at most 32% per level | 1.1% slice, 1.2% NACK, 1.3% top (targets script) | | slice-r12, nack-r13, top-r14 |
| Hold buffers | under 10% of cell area per level | 7.0% slice, 5.9% NACK, 8.5% top (final databases, targets script) | | slice-r12, nack-r13, top-r14 |
| Static IR drop | under 3% (0.9% partition, 2.0% top) | 0.54% slice, 0.47% NACK, 1.44% top (sign-off, worst rail); 2.0% with the worst partition (targets script) | same grid | slice-r12, nack-r13, top-r14 |
| TX path inside the block | under 400 ps | 249.3 ps from `tx_ready`, 182.8 ps to the pins (NACK partition) | not measured | nack-r13 (targets script) |
| Power | record only | 34.03 mW slice, 25.78 mW NACK partition, 167.26 mW whole block at the top | | slice-r12, nack-r13, top-r14 |
| B0 changes | at most 3% of instances per level | | `make b0-count`: 0 of 29,472 slice, 3 of 17,813 NACK, 12 of 23,884 top (0.00%, 0.02%, 0.05%) | slice-r12, nack-r13, top-r14 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 28/30 and 19/20; slice 93.3% and 90%; NACK 86.7% and 90% | same RTL | `--record` runs of re-layout r7 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | same RTL | same |
| Cell counts (synthesized) | estimates | slice 22,089, NACK 13,781, top 16,363 | same | slice-r12, nack-r13, top-r14 |

![Top level at the final stage of run top-r14](runs/pictures/rrt_top_final.png)

Closed:

- Specification, interface, review table, reference model and merge vectors.
- Full-size RTL of every level, `CACHE_ENTRIES` at 16, frozen at 0f68d28.
- The self-checking testbench: twelve runs pass on the RTL. One of them
  holds the nine directed tests of DR-35 to DR-38, DR-41, DR-42 and DR-44,
  each of which fails on the RTL before its mend. Mutants and coverage run
  in CI.
- Both Murphi models under `make model` (15.4 million states in 140 s and
  6.7 million in 234 s), following the mend.
- Constraints for `func` and `shift` at every level, and the B0 constraints.
- A0 and B0 at every level on re-layout r7, with SIGNOFF PASS in their
  `--record` runs.
- The B0 dry run ends at every level: it takes the wires out of its copy of
  each routed database, because OpenROAD's setup repair on a routed block
  builds buffer trees from global routes that the session does not have,
  and stopped with RSZ-0074 on the NACK partition.
- The B0 top's slew: the stage splits long data nets at free sites before
  repair (`eco/eco_top_b0.tcl`), and `make b0-slew-misses` holds the pins
  over 110 ps at SS in sign-off's extraction to those that a pending row
  names (none now), clock pins never. It passes on this build.
- The top's A0 ECO stage splits clock leaves over 70 ps at SS, extracted,
  before repair, with a BUFx12 driver for every part (`flow/eco_top.tcl`),
  so that the parts' inputs stay under B0's 110 ps (review row DR-43: the
  BUFx24 drivers of re-layout r6 read up to 126 ps at SS). Run top-r14 had
  no leaf over 70 ps, so the split did not run in this build; the BUFx12
  choice rests on one-corner sessions on re-layout r6's database (89 ps
  at SS, 92 ps at FF).
- The top's tx_ready stage (`flow/eco_top_window.tcl`, after the ECO
  stage) sizes the port chain of `tx_ready` against sign-off's readings,
  which the ECO stage's own session does not match, and can carry clock
  edits and delay cells for a build. Run top-r14 needed none. Re-layout
  r6's stage, with the clock edits of that build, is kept outside the
  build under `eco/relayout-r6` and runs at commit 827568b.
- `make handoff` on this build wrote all six sets of hand-off views
  (A0 and B0 of every level), each with its sign-off verdict PASS in the
  manifest.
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

- Flat timing **fails** hold at FF on `tx_ready` in both modes: -5.6 ps
  into `u_nack/tx_desc[56]` in A0 and -0.3 ps into
  `u_nack/u_tx_buffer.loaded[0]` in B0, where sign-off, on the NACK
  partition's views, reads +0.71 ps of hold and +7.74 ps of setup in A0.
  The view's hold arc is 6.35 ps earlier and its setup arc 14.3 ps later
  than the flat path (flat setup +22.0 ps), and the two judges leave no
  pair of port-chain cells that passes both: a trial of 432 pairs of hold
  cell and port buffer in one-corner sessions on the final database gave
  at best +2.43 ps of sign-off setup with -2.22 ps of flat hold
  (HB4xp67 and BUFx4 in SLVT). Delay cells cost about twice as much at SS
  as they gain at FF. The B0 NACK partition's delay cells on the port's
  hold branches bring B0 within 0.3 ps; the A0 NACK partition has none.
  A trial that moved the hold cell 15 and 30 um away, to put delay in
  wire, which slows down less from FF to SS, was stopped twice by the
  machine's memory limit beside the sign-off runs and gave no figure.
  Delay cells on the NACK partition's hold branches in A0, as B0 has,
  are the next attempt; both need a new NACK partition layout or ECO.
- Mutants: three survive at the top's run. `rrt_regfile_64x64.v:12` (the
  descriptor queue's read enable stuck at 1) adds only reads whose data no
  output uses, and `rrt_top_regs.v:264` (`slice_done` stuck at 1) clears
  `cmd_busy` after an open 6 cycles early, which the AHB slave's handshake
  of 18 core cycles hides at the rated clocks; both are invisible at the
  ports under legal inputs. `rrt_slice_cache.v:193` (the cache scanner
  reading a just-filled entry 1) changes only when a timeout op runs, an
  order the specification leaves free. None has a test. The partitions'
  own runs leave more, which earlier records did not list and which were
  not analysed here: at the slice `rrt_slice_cache.v:199` (bit 5 of the
  cache scanner's timer word), `rrt_slice_cache.v:71` (bit 80 of entry
  0's context), `rrt_slice.v:458` (`l_to_f` stuck at 1 as F's load
  enable) and `rrt_slice.v:825` (`take_cache` stuck at 0 in the cache
  scanner's advance); at the NACK partition `rrt_nack.v:282`
  (`d_descriptor[27]`), `rrt_nack.v:49` and `rrt_nack_ack_table.v:211`
  (reset terms), and `rrt_nack_ack_table.v:210`, `:219` and `:227` (the
  ACK table's age scan index). None has a test yet.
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
  not run beside other large jobs. `test=two_slice_rate` loads only slices
  0 and 2, each from one port, with one stream pattern; its bench steps
  time at 1 ns a cycle, not 1.111 ns, and its bound of 1,740 cycles for
  the last ACK after the stream catches a lost ACK, not a slow one (436 to
  557 cycles seen). `test=hurry_behind_owed_ack` infers the moment a
  scanner finds the expired gap from the verdict ports, and its bound of
  26 cycles between ops, of which 2 are its own allowance for the find,
  stands 8 cycles above the RTL's 18 and 8 below a faulty 34. The
  transaction-level reference model does not carry the rules for the last
  event slot (reservations and the hold for an owed-ACK op).
  The layout pictures under `runs/pictures` are reduced in size and
  colours.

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
