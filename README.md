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

**Not signed off.** The clean build clean-r1 (record Clean build clean-r1
under `runs/`) built every level, A0 and B0, from an empty build folder
with the flow of commit aefad1a, and ran the sign-off command on all six
configurations:

- `rrt_slice`, `rrt_slice_b0`, `rrt_nack`, `rrt_nack_b0`: **SIGNOFF PASS**
  (runs slice-r6 and nack-r9), and **SIGNOFF PASS** again with
  `signoff run --release` for all four.
- `rrt_top` (run top-r8): **SIGNOFF FAIL** on `clocks` alone: one clock
  pin of 3,934 at 62.6 ps of slew at TT against 60 ps. Its timing passes
  (setup +1.24 ps, hold +6.01 ps).
- `rrt_top_b0`: **SIGNOFF FAIL** on the same pin and on `electrical`:
  seven leaf clock-buffer inputs up to 115.3 ps at SS against B0's 110 ps.
  Its timing passes.
- Own checks on that build: scan shift, reset simulation, A0 flat timing
  (all four runs), the targets script, the B0 dry run and the B0 count
  pass; B0 flat timing fails at FF by 2.4 ps of hold on `tx_ready`.

The build did not run as one make command: it was resumed after a fix of
the top's tree stage (EST-0104) and after the kernel killed the top's
detailed route for want of memory; the record lists each step. Release 1.0
is not named. The figures below come from the runs named in the last
column; each run's commit is in the run table under `runs/`. The RTL is
frozen at commit a705d8c. The head adds, after the build, a threshold
voltage step to the top's ECO stage (tried on the build's database, not
yet run in a build); every other build input at the head equals
commit aefad1a's.

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Clock, routed and extracted, slice | setup and hold slack at least 0, both modes, SS and FF (B0: 10 ps hold uncertainty) | **SIGNOFF PASS**: setup +5.95 ps, hold +9.69 ps | **SIGNOFF PASS**: setup +6.73 ps, hold +4.69 ps | slice-r6 |
| Clock, NACK partition | same | **SIGNOFF PASS**: setup +8.51 ps, hold +10.70 ps | **SIGNOFF PASS**: setup +8.51 ps, hold +5.86 ps | nack-r9 |
| Clock, top | same, and the clock rules | slack passes (setup +1.24 ps, hold +6.01 ps); **SIGNOFF FAIL** on clock-pin slew (62.6 ps against 60 ps at TT, one pin) | slack passes; **SIGNOFF FAIL** on the same pin and on 7 clock-buffer inputs over 110 ps at SS | top-r8 |
| Headers per 1,000 cycles, both ports | at least 1,900 | 2,000 | same RTL | bench `test=workload` |
| Header to verdict latency | at most 12 cycles | 11 (miss), 10 (hit) | same RTL | bench `test=latency` |
| All-miss headers per 1,000 cycles | record only | 1,333 | same RTL | bench `test=misses` |
| Utilization at placement, slice | 52% | 52.07% | same database | slice-r2 (placement unchanged since) |
| Utilization at placement, NACK partition | 54% | 53.99% | same database | nack-r3 |
| Plain channels between partitions | at most 12 um | 6 um | same | top-r1 |
| SLVT share of cells | at most 32% per level | 1.2% slice, 1.0% NACK, 1.2% top (targets script) | no change | slice-r6, nack-r9, top-r8 |
| Hold buffers | under 10% of cell area per level | 7.2% slice, 5.6% NACK, 8.5% top (final databases, targets script) | B0 adds 1 cell at the slice and the NACK partition, resizes 1 at the top | slice-r6, nack-r9, top-r8 |
| Static IR drop | under 3% (0.9% partition, 2.0% top) | 0.6% slice, 0.4% NACK, 1.5% top, 2.0% with the worst partition (targets script) | same grid | slice-r6, nack-r9, top-r8 |
| TX path inside the block | under 400 ps | 247.6 ps from `tx_ready`, 198.4 ps to the pins (NACK partition) | not measured | targets script on nack-r9 |
| Power | record only | 34.0 mW slice, 25.8 mW NACK partition, 167.1 mW whole block at the top | no change at the partitions | slice-r6, nack-r9, top-r8 |
| B0 changes | at most 3% of instances per level | | `make b0-count`: 1 of 29,319 slice, 1 of 17,701 NACK, 1 of 23,805 top (0.00% to 0.01%); B0 dry run on the A0 databases: 0.00% at every level | slice-r6, nack-r9, top-r8 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 28/30 and 18/20; slice 90% and 90%; NACK 90% and 95% | same RTL | function run at 17d56d4, nack-r5 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | same RTL | same |
| Cell counts (synthesized) | estimates | slice 21,932, NACK 13,864, top 16,368 | same | slice-r3, nack-r5, top-r1 |

Closed:

- Specification, interface, review table, reference model and merge vectors.
- Full-size RTL of every level, `CACHE_ENTRIES` at 16, frozen at a705d8c.
- The self-checking testbench: twelve runs pass on the RTL, with mutants and
  coverage in CI.
- Both Murphi models under `make model` (4 min 40 s on 4 threads).
- Constraints for `func` and `shift` at every level, and the B0 constraints;
  `signoff run --early` passes at every level.
- The ECO stage on the routed database at every level (`make LEVEL-eco`):
  it took the slice's hold miss of run slice-r2 (-6.0 ps at FF in this
  build) to +10.0 ps. The top's stage (`flow/eco_top.tcl`) also routes
  again when the router stops on a pin without an access point
  (DRT-1231), reading the pin from the router's output; the partitions'
  stage reads it from the error's message, which holds only the code, so
  it would stop there (it has not met the case).
- The partitions sign off in A0 and B0 from the clean build clean-r1:
  `SIGNOFF PASS` for `rrt_slice` and `rrt_slice_b0` (run slice-r6),
  `rrt_nack` and `rrt_nack_b0` (run nack-r9), and again with
  `signoff run --release`. Run top-r7 (commit 6ff1459) had also signed
  off the top in A0 and B0, on views whose check arcs lacked the derates.
- Hierarchical and flat timing agree (design plan, section Clocking;
  record Derated check arcs, the budgets' reference in flat timing, and
  tx_ready): each partition view's setup and hold arcs now carry the
  block's derates, which `write_timing_model` sets aside (15 to 26 ps at
  SS on the NACK partition), and flat timing counts the top's port
  budgets from the register that sign-off chose. A0 flat timing of run
  top-r8 passes at SS and FF in both modes (func SS setup +5.9 ps, FF
  hold +3.4 ps), where run top-r7's failed by 26.3 ps. Both new checks
  were seen to fail on bad inputs.
- The NACK partition's `tx_ready` budget follows the top's real path
  (820 ps, design plan, section The tx_ready window).
- Build time of clean build clean-r1 on this machine: slice about
  52 min, NACK partition 35 min (beside it), top 75 min with its
  detailed route alone (44 min), each top sign-off run about 50 min
  (record Clean build clean-r1).
- Own checks on the clean build: scan shift through every chain,
  four-state reset simulation, A0 flat timing, the targets script (IR 1.5%
  at the top, 2.0% with the worst partition), the B0 dry run (0.00% at
  every level) and the B0 count (at most 0.01%) pass.
- The B0 ECO as make stages (`make b0`), the B0 sign-off configurations
  with `[frozen]`, and the B0 change counter (`make b0-count`), seen to
  fail on a bad input. Both partitions' B0 ECOs pass the `frozen` check.
- `make handoff` and the integration notes (`doc/integration.rst`).
- `make signoff` has one target for each of the six configurations, each
  waiting only for its own database (and a top's for its partitions' runs),
  so that `make -j2 signoff` runs the partitions' sign-off beside the top's
  build (two jobs, since a top's detailed route takes about 24 GB of the
  machine's 47 GB); then the own checks, the B0 dry run, the B0 counter
  and B0 flat timing. `SIGNOFF_FLAGS=--record` writes each run's figures
  to `runs/signoff.csv`, which release runs compare with.

Open (each miss is in `signoff/pending`):

- The top's clock tree (run top-r8): one clock pin at 62.6 ps of slew at
  TT against 60 ps, behind an 87 um net from a wire buffer of the tree
  stage's `repair_clock_nets -max_wire_length 100`; in B0, whose tree is
  A0's, also seven leaf clock-buffer inputs up to 115.3 ps at SS against
  the B0 limit of 110 ps, which the B0 constraints set with
  `set_max_transition -data_path` and which sign-off's timer applies to
  these clock pins. Run top-r7's tree, from the same stage, passed both.
  Not yet fixed; the next step is a shorter wire length for clock nets.
- B0 flat timing: -2.4 ps of hold at FF on `tx_ready` into
  `u_nack/tx_desc[40]` (run top-r8's B0 databases). The `tx_ready`
  window has had four attempts (partition budgets in runs nack-r7a and
  nack-r7b, the top's tree in trial top-r5x, and the derated views with
  the 820 ps budget and SLVT hold cells of this build); the head's
  threshold voltage step in the top's ECO stage took A0's `tx_ready`
  from -2.12 to +2.13 ps of setup on the build's database (+2.88 ps of
  hold), and has not yet run in a build.
- Release 1.0 is not named: the top's two configurations fail, so their
  release runs were not made. The four partition configurations pass
  `signoff run --release`.
- The integration notes (`doc/integration.rst`) quote the alignment,
  latencies, power and IR figures of earlier runs, not yet of the clean
  build.
- Weaknesses: a partition view's clock-to-output arc is one table, the
  latest path, which the top times early with the 0.95 derate, so hold
  into the top from a partition reads better on the views than in flat
  timing; the flat script checks it. The flow's ECO and final stages read
  -2.6 and -2.1 ps on `tx_ready` where sign-off passes it; the cause was
  not looked for. The slice's figures differ between runs slice-r5 and
  slice-r6 on the same inputs (+1.65 and +5.95 ps of setup); the cause was
  not looked for. The flat timing script reads a newer ASAP7 RVT fast
  Liberty than the flow. The partitions' ECO stage reads the constraints
  before the extracted parasitics, unlike sign-off and the top's stage,
  and cannot read the pin of a DRT-1231 stop. The top's ECO stage takes
  the clock nets' non-default spacing rule off for its route. A top's
  detailed route takes about 24 GB and must run alone: beside four
  release runs it was killed for want of memory. The layout pictures
  under `runs/pictures` are the final stages' pictures, reduced in size
  and colours for the repository.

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
| `make own-checks` | scan shift, four-state reset simulation, flat timing and target checks |
| `make flat-timing-b0` | flat timing of the B0 databases with the B0 constraints |
| `make b0-dry-run` | what B0 repair would change on each routed level, against the 3% budget |
| `make -j2 signoff` | every level rebuilt to GDS, A0 and B0, the sign-off command on all six configurations (`make signoff-NAME` for one), the own checks, the B0 dry run and the B0 counter |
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
