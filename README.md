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

**Release 1.0: A0 signed off at every level; B0 signed off at the
partitions, not at the top.** Release 1.0 is commit c4eb37e (record
Release 1.0 under `runs/`). Its figures come from the clean build
clean-r2 (record Clean build clean-r2 under `runs/`), which
built every level, A0 and B0, from an empty build folder at commit 579dc61
and ran the sign-off command on all six configurations and every own
check. The commits after 579dc61 change only records, documents,
`signoff/pending` and the hand-off script, which no build stage reads;
every input of a build stage is as at 579dc61. A second clean build of
the release's inputs, on another machine of the same kind, stopped at the
NACK partition's A0 ECO stage (the router's DRT-1231, which that stage
could not handle) and gave another slice (setup +5.95 ps, run slice-r6's
figures), whose B0 run gives SIGNOFF FAIL on `record` (record Release
1.0, section A second build of the release): release 1.0 does not rebuild
to its own figures. The RTL is frozen at commit a705d8c.

- A0: **SIGNOFF PASS** for `rrt_slice` (run slice-r7), `rrt_nack` (run
  nack-r10) and `rrt_top` (run top-r9), and **SIGNOFF PASS** again with
  `signoff run --release` for all three.
- B0: **SIGNOFF PASS** for `rrt_slice_b0` and `rrt_nack_b0`, and again with
  `signoff run --release`. `rrt_top_b0` is **not signed off**: **SIGNOFF
  FAIL** in the build's run on `slack` alone, hold -0.5 ps at FF on
  `tx_ready` into the NACK partition (one endpoint in each mode). That
  path has +1.8 ps of setup at SS, so B0's 10 ps of hold uncertainty
  leaves it a window of 1.3 ps; the attempts on this window and its cause
  are listed under Open. Release 1.0 adds it to `signoff/pending`, and
  the command then lists `slack` as open (a `--only slack` run), which
  is no sign-off.
- Own checks on the build: scan shift through all 13 chains, four-state reset
  simulation, A0 flat timing (4 runs), the targets script, the B0 dry run
  and the B0 count pass. **B0 flat timing fails**: hold -3.1 ps at FF on
  `tx_ready` into `u_nack/tx_desc[40]`, in both modes, the same window as
  the B0 top's miss. `make signoff` therefore ended with "2 of 10 steps
  failed" (`rrt_top_b0` and B0 flat timing).

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Clock, routed and extracted, slice | setup and hold slack at least 0, both modes, SS and FF (B0: 10 ps hold uncertainty) | **SIGNOFF PASS**: setup +1.65 ps, hold +9.13 ps | **SIGNOFF PASS**: setup +2.49 ps, hold +4.62 ps | slice-r7 |
| Clock, NACK partition | same | **SIGNOFF PASS**: setup +8.51 ps, hold +10.69 ps | **SIGNOFF PASS**: setup +8.51 ps, hold +5.85 ps | nack-r10 |
| Clock, top | same, and the clock rules | **SIGNOFF PASS**: setup +2.05 ps, hold +4.30 ps; clock pins at most 23.6 ps at TT (limit 60 ps) | **SIGNOFF FAIL**: setup +1.82 ps, hold **-0.50 ps** at FF on `tx_ready`; every other check passes | top-r9 |
| Flat timing of the whole block | setup and hold at least 0, SS and FF, both modes | pass in all 4 runs: func SS setup +1.6 ps (inside each slice, as the slice alone), FF hold +1.7 ps (`tx_ready` into the NACK partition) | **fail**: hold -3.1 ps at FF on `tx_ready` (func and shift); SS passes (setup +2.5 ps, hold +17.1 ps) | top-r9 on slice-r7 and nack-r10 |
| Headers per 1,000 cycles, both ports | at least 1,900 | 2,000 | same RTL | bench `test=workload` |
| Header to verdict latency | at most 12 cycles | 11 (miss), 10 (hit) | same RTL | bench `test=latency` |
| All-miss headers per 1,000 cycles | record only | 1,333 | same RTL | bench `test=misses` |
| Utilization at placement, slice | 52% | 52.07% | same database | slice-r7 |
| Utilization at placement, NACK partition | 54% | 54.01% | same database | nack-r10 |
| Plain channels between partitions | at most 12 um | 6 um | same | top-r9 (targets script) |
| SLVT share of cells | at most 32% per level | 1.2% slice, 1.0% NACK, 1.3% top (targets script) | B0 resizes 12 top-level cells (threshold-voltage swaps to SLVT) | slice-r7, nack-r10, top-r9 |
| Hold buffers | under 10% of cell area per level | 7.2% slice, 5.6% NACK, 8.6% top (final databases, targets script) | B0 adds 7 cells at the slice, 1 at the NACK partition and 4 at the top | slice-r7, nack-r10, top-r9 |
| Static IR drop | under 3% (0.9% partition, 2.0% top) | 0.56% slice, 0.41% NACK, 1.45% top (sign-off, worst rail); 2.0% with the worst partition (targets script) | same grid | slice-r7, nack-r10, top-r9 |
| TX path inside the block | under 400 ps | 247.6 ps from `tx_ready`, 198.4 ps to the pins (NACK partition) | not measured | targets script on nack-r10 |
| Power | record only | 33.99 mW slice, 25.81 mW NACK partition, 167.24 mW whole block at the top | 167.24 mW at the top | slice-r7, nack-r10, top-r9 |
| B0 changes | at most 3% of instances per level | | `make b0-count`: 7 of 29,320 slice, 1 of 17,701 NACK, 16 of 23,908 top (0.02%, 0.01%, 0.07%); B0 dry run on the A0 databases: 0.00% at every level | slice-r7, nack-r10, top-r9 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 28/30 and 18/20; slice 90% and 90%; NACK 90% and 95% | same RTL | function run at 17d56d4, nack-r5 |
| Coverage | 90% of lines and branches | 100% and 100% at every level | same RTL | same |
| Cell counts (synthesized) | estimates | slice 21,932, NACK 13,864, top 16,363 | same | slice-r7, nack-r10, top-r9 |

![Top level at the final stage of run top-r9](runs/pictures/rrt_top_final.png)

Closed:

- Specification, interface, review table, reference model and merge vectors.
- Full-size RTL of every level, `CACHE_ENTRIES` at 16, frozen at a705d8c.
- The self-checking testbench: twelve runs pass on the RTL, with mutants and
  coverage in CI.
- Both Murphi models under `make model` (4 min 40 s on 4 threads).
- Constraints for `func` and `shift` at every level, and the B0 constraints;
  `signoff run --early` passes at every level.
- A0 at every level, and B0 at both partitions, from one clean build
  (clean build clean-r2) and again in release runs.
- The top's clock rules: the tree stage's wire repair on clock nets at
  60 um and a last pass of stronger drivers took the worst clock pin from
  62.6 to 23.6 ps at TT and every B0 clock-buffer input under 110 ps (runs
  top-r8 and top-r9; record Clean build clean-r2, trial top-r8t).
- The ECO stage on the routed database at every level (`make LEVEL-eco`).
  The top's stage (`flow/eco_top.tcl`) also routes again when the router
  stops on a pin without an access point (DRT-1231), and after its
  extraction tries each top-level cell of a failing or tight path in the
  other threshold voltages of its footprint, never turning met setup into
  a miss.
- Hierarchical and flat timing agree on the derated views (design plan,
  section Clocking; record Derated check arcs, the budgets' reference in
  flat timing, and tx_ready).
- The NACK partition's `tx_ready` budget follows the top's real path
  (820 ps, design plan, section The tx_ready window).
- Build time of clean build clean-r2 on this machine (record Clean build
  clean-r2): slice and NACK partition beside each other, about 55 minutes
  to their views; top 73 minutes, of which its detailed route 45 minutes
  alone; each top sign-off run 50 to 60 minutes; the whole make command
  ran from 03:36 to 07:58 UTC (4 h 21 min, with an 11-minute stop after the command refused `--record` and `--release` together).
- The B0 ECO as make stages (`make b0`), the B0 sign-off configurations
  with `[frozen]`, and the B0 change counter (`make b0-count`), seen to
  fail on a bad input. Every B0 configuration passes `frozen`.
- `make handoff` and the integration notes (`doc/integration.rst`).
- `make signoff` has one target for each of the six configurations, each
  waiting only for its own database (and a top's for its partitions' runs),
  so that `make -j2 signoff` runs the partitions' sign-off beside the top's
  build; then the own checks, the B0 dry run, the B0 counter and B0 flat
  timing. `SIGNOFF_FLAGS=--record` writes each run's figures to
  `runs/signoff.csv`, which release runs compare with; the command refuses
  `--record` and `--release` in one run, so release runs are a second
  step (`signoff run signoff/NAME.toml --release`, from a checkout beside
  the locked limits, after the record is committed).

Open (each miss is in `signoff/pending`):

- `rrt_top_b0` hold on `tx_ready`, -0.5 ps at FF (run top-r9), best
  figure so far; run top-r8 had +0.1 ps and failed elsewhere. The path
  runs from the top's pin through a hold cell and the port buffer into the
  NACK partition. A0 has +2.1 ps of setup at SS and +4.3 ps of hold at FF
  on it; B0's 5 ps more hold uncertainty leaves 1.3 ps between the two.
  The top's ECO stage reads the path 2 to 3 ps away from sign-off (its
  two-corner session takes another register as the port budgets'
  reference than sign-off's one-corner sessions), so it cannot place a
  fix inside that window, and in its own reading no other flavour of the
  path's two cells improves it. Attempts: partition budgets (runs nack-r7a
  and nack-r7b), the top's tree (trial top-r5x), derated views with the
  820 ps budget (clean build clean-r1), and the flavour pass after
  extraction (clean build clean-r2). Next step: choose the hold cell and
  port buffer of the B0 top from single-corner timing with sign-off's
  references, as a scripted stage with its own route.
- B0 flat timing: hold -3.1 ps at FF on `tx_ready` into
  `u_nack/tx_desc[40]`, in both modes (run top-r9's B0 databases; run
  top-r8's read -2.4 ps). It is the window of the B0 top's miss above,
  which flat timing reads 2.6 ps tighter than sign-off does on the views
  (see Weaknesses). A0 flat timing passes.
- Weaknesses: a partition view's clock-to-output arc is one table, the
  latest path, which the top times early with the 0.95 derate, so hold
  into the top from a partition reads better on the views than in flat
  timing; the flat script checks it. The views read the NACK partition's
  `tx_ready` registers as clocked a few ps earlier than flat timing does
  (setup 5.4 ps worse, hold 2.5 ps better from the partition's pin, on run
  top-r8's B0 databases); the split between the pin's load, the boundary
  net and the view's single latency was not measured. The flow's top ECO
  stage picks another budget reference register than sign-off (A0 at SS:
  603.9 against 600.5 ps on run top-r8); why was not looked for. The
  flavour pass swaps every cell of a failing path while each swap
  improves it, so B0 took 14 buffers of the `scan_in[7]` path to SLVT,
  past the setup it needed (-5.4 to +69.0 ps), and the stage's summary
  (`eco_resized`) is written before the pass and leaves its swaps out;
  sign-off's `frozen` check and `make b0-count` count them. The slice's figures differ
  between builds on the same inputs (+1.65 ps of setup in runs slice-r5
  and slice-r7, +5.95 ps in run slice-r6); the cause was not looked for.
  The flat timing script reads a newer ASAP7 RVT fast Liberty than the
  flow. The partitions' ECO stage reads the constraints before the
  extracted parasitics, unlike sign-off and the top's stage, and cannot
  read the pin of a DRT-1231 stop. The top's ECO stage takes the clock
  nets' non-default spacing rule off for its route. A top's detailed
  route takes about 25 GB and must not run beside other large jobs. The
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
| `make own-checks` | scan shift, four-state reset simulation, flat timing and target checks |
| `make flat-timing-b0` | flat timing of the B0 databases with the B0 constraints |
| `make b0-dry-run` | what B0 repair would change on each routed level, against the 3% budget |
| `make -j2 signoff` | every level rebuilt to GDS, A0 and B0, the sign-off command on all six configurations (`make signoff-NAME` for one), the own checks, the B0 dry run and the B0 counter |
| `signoff run signoff/NAME.toml --release` | a release run of one configuration, after `make signoff SIGNOFF_FLAGS=--record` has written `runs/signoff.csv` and the file is committed (the command refuses both flags in one run) |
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
