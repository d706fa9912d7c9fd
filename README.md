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

**The top signs off in A0 and B0 (`SIGNOFF PASS` for `rrt_top` and `rrt_top_b0`), but the design is not yet released:** flat timing fails at SS in func mode, and the single clean build at one commit has not been run. Run top-r7 (commit 6ff1459) is the top on the
partitions of runs slice-r5 and nack-r8, which sign off in A0 and B0
(`SIGNOFF PASS` for `rrt_slice`, `rrt_slice_b0`, `rrt_nack` and
`rrt_nack_b0`). These runs were built from an empty build folder on a
new, faster machine (record Rebuild from an empty build folder, under
`runs/`), as several make commands over commits 07122d6 to 6ff1459; a
single clean `make signoff` at one commit, and release 1.0, have not been
run yet. Flat timing of run top-r7 fails func SS setup by 26.3 ps on `tx_ready` into the NACK partition (func FF, shift SS and shift FF pass). The figures below come from the runs named in the
last column; each run's commit is in the run table under `runs/`. The RTL
is frozen at commit a705d8c.

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Clock, routed and extracted, slice | setup and hold slack at least 0, both modes, SS and FF (B0: 10 ps hold uncertainty) | **SIGNOFF PASS**: setup +1.65 ps, hold +9.13 ps | **SIGNOFF PASS**: setup +2.49 ps, hold +4.62 ps | slice-r5 |
| Clock, NACK partition | same | **SIGNOFF PASS**: setup +42.5 ps, hold +10.5 ps | **SIGNOFF PASS**: setup +42.5 ps, hold +5.5 ps | nack-r8 (as nack-r6) |
| Clock, top | same | **SIGNOFF PASS**: setup +16.0 ps, hold +6.9 ps | **SIGNOFF PASS**: setup +16.0 ps, hold +1.9 ps | top-r7 |
| Headers per 1,000 cycles, both ports | at least 1,900 | 2,000 | same RTL | bench `test=workload` |
| Header to verdict latency | at most 12 cycles | 11 (miss), 10 (hit) | same RTL | bench `test=latency` |
| All-miss headers per 1,000 cycles | record only | 1,333 | same RTL | bench `test=misses` |
| Utilization at placement, slice | 52% | 52.07% | same database | slice-r2 (placement unchanged since) |
| Utilization at placement, NACK partition | 54% | 53.99% | same database | nack-r3 |
| Plain channels between partitions | at most 12 um | 6 um | same | top-r1 |
| SLVT share of cells | at most 32% per level | 1.2% slice, 0.8% NACK, 0.5% top | no change | slice-r2, nack-r5, top-r2 |
| Hold buffers | under 10% of cell area per level | 7.2% slice, 5.6% NACK, 8.2% top (final databases, targets script) | B0 adds 7 cells at the slice, 1 at the top | slice-r5, nack-r8, top-r7 |
| Static IR drop | under 3% (0.9% partition, 2.0% top) | 0.6% slice, 0.4% NACK (targets script); top: 1.45% in the sign-off IR check, 2.0% with the worst partition (targets script) | same grid | slice-r5, nack-r8, top-r7 |
| TX path inside the block | under 400 ps | 283.6 ps from `tx_ready`, 176.0 ps to the pins (NACK partition) | NACK B0 ECO changed nothing | targets script on nack-r8 |
| Power | record only | 34.0 mW slice, 25.8 mW NACK partition, 168 mW whole block at the top | no change at the partitions | slice-r3, nack-r5, top-r1 |
| B0 changes | at most 3% of instances per level | | `make b0-count`: 0.02% slice (7 of 29,320), 0% NACK partition, 0.004% top (1 of 23,703); B0 dry run on the A0 databases: 0% at every level | slice-r5, nack-r8, top-r7 |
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
- Every level signs off in A0 and B0 on the head's flow: `SIGNOFF PASS`
  for `rrt_slice` and `rrt_slice_b0` (run slice-r5), `rrt_nack` and
  `rrt_nack_b0` (run nack-r8), and `rrt_top` and `rrt_top_b0` (run top-r7,
  commit 6ff1459). The top's last misses were fixed at their causes: the
  ECO stage now reads the extracted parasitics before the constraints, as
  sign-off does, so that the port budgets count from the same reference
  register (the stage and sign-off differed by 10.4 ps of hold on
  `tx_ready` in run top-r5, by 1.5 ps in run top-r6); it tries slower
  buffer and delay cells on a hold buffer that repair left short (hold on
  `tx_ready` from -0.3 to +6.1 ps); and the tree stage buffers clock nets
  over 100 um, which took the leaf buffers' input slew from 207 ps at
  sign-off (run top-r6) to within the limit.
- Build time: on the machine of these runs the critical path of a clean
  build adds up to about 2 h 45 min from its stage times (slice 53 min,
  top from its floorplan 66 min, the top's sign-off 44 min), within a
  working session (record Build time of a clean make signoff).
- Own checks on runs slice-r5, nack-r8 and top-r7: scan shift through
  every chain, four-state reset simulation, the targets script (IR 1.45%
  at the top, 2.0% with the worst partition), the B0 dry run (0% at every
  level) and the B0 count (0.02% slice, 0% NACK, 0.004% top) pass.
- The B0 ECO as make stages (`make b0`), the B0 sign-off configurations
  with `[frozen]`, and the B0 change counter (`make b0-count`), seen to
  fail on a bad input. Both partitions' B0 ECOs pass the `frozen` check.
- `make handoff` and the integration notes (`doc/integration.rst`).
- `make signoff` has one target for each of the six configurations, each
  waiting only for its own database (and a top's for its partitions' runs),
  so that `make -j2 signoff` runs the partitions' sign-off beside the top's
  build (two jobs, since a top's detailed route takes about 24 GB of the
  machine's 47 GB); then the own checks, the B0 dry run and the B0 counter.

Open (each miss is in `signoff/pending`):

- Flat timing of run top-r7 fails func SS setup: -26.3 ps on `tx_ready`
  into the NACK partition's `u_tx_buffer.loaded[4]`, -10.0 ps on
  `scan_in[6]` into `u_slice_3`, TNS -189.5 ps. Flat timing picks the
  port budgets' reference register among every register, the partitions'
  included, and on that path its clock reaches 583.9 ps at SS, where the
  top's own timing and sign-off take the top's registers only. The two
  paths have not yet been compared stage by stage; the design plan must
  say which reference the top's port budgets count from, and the other
  must be made to agree.
- One `make signoff` from a clean checkout at one commit, A0 and B0, and
  release 1.0 (`signoff run --release` on each configuration). The runs
  above were built from an empty build folder but as several make
  commands over three commits. `runs/signoff.csv` still holds run top-r5's
  figures for `rrt_top` and `rrt_top_b0` (the record check compares only
  the main figures, which agree within 2%); the release run writes them
  again with `--record`.
- The hand-off was built by `make handoff` on runs slice-r5, nack-r8 and
  top-r7: six sets (three levels, A0 and B0) of 16 files, each from a
  sign-off run that passed. The integration notes (`doc/integration.rst`)
  now quote the partitions' latencies and alignment of runs slice-r5,
  nack-r8 and top-r7; the rest of their figures (power, IR split, the
  top's insertion delay) are not yet brought to these runs.
- Weaknesses: the flat timing script reads a newer ASAP7 RVT fast Liberty
  than the flow. The slice's setup margin at sign-off is 1.65 ps (A0) and
  2.49 ps (B0), and run slice-r5 did not repeat run slice-r4's figures
  (+6.0 ps, +9.7 ps) on inputs that the committed flow shows as the same;
  the cause was not looked for. The partitions' ECO stage reads the
  constraints before the extracted parasitics, unlike sign-off and the
  top's stage; both partitions sign off with it as it is. The partitions' ECO stage
  (`flow/eco.tcl`) cannot read the pin of a DRT-1231 stop, so such a stop
  fails the stage; the fix lives in the top's stage only, since changing
  the partitions' stage would rebuild both partitions and the top. The
  top's ECO stage takes the clock nets' non-default spacing rule off for
  its route, so the clock wires are held to the kit's spacing there; the
  first route already left some of them 25 nm from a rail, under the
  rule's 36 nm, and the sign-off routing check also holds such nets to
  the kit's spacing only.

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
