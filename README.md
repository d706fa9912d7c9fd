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

The figures below come from commit 17d56d4 unless the run column says
otherwise; the run names are those of the run table in `runs/index.rst`.
The design is **not signed off**: no level has had a whole `signoff run`
that passes, and the A0 and B0 hand-off is still ahead.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, placed, slice | WNS no worse than -56 ps at placement | +43.2 ps | place-r1 |
| Clock at SS, placed, NACK partition | same | +91.6 ps | place-r1 |
| Clock at SS, placed, top | same | +46.4 ps | top-p2 (c2c4594) |
| Clock, routed and extracted, NACK partition | setup and hold slack at least 0, both modes, SS and FF | setup +8.4 ps, hold +4.7 ps | nack-r1 |
| Clock, routed and extracted, slice | same | setup +29.9 ps, hold +4.9 ps | slice-r1 |
| Headers per 1,000 cycles, both ports | at least 1,900 | 2,000 | bench `test=workload` |
| Header to verdict latency | at most 12 cycles | 11 (miss), 10 (hit) | bench `test=latency` |
| All-miss headers per 1,000 cycles | record only | 1,333 | bench `test=misses` |
| Utilization, slice | 52% | 52.07% | place-r1 |
| Utilization, NACK partition | 54% | 53.96% | place-r1 |
| Plain channels between partitions | at most 12 um | 6 um | top-p2 |
| SLVT share of cells | at most 32% per level | 1.2% slice, 1.2% NACK, 1.0% top | place-r1, top-p2 |
| Hold buffers | under 10% of cell area per level | 5.2% NACK partition, 6.9% slice; top not routed | nack-r1, slice-r1 |
| Static IR drop | under 3% (0.9% partition, 2.0% top) | 0.45% slice; 1.37% NACK partition (over its share); top not measured | slice-r1, nack-r2 |
| TX path inside the block | under 400 ps | 323 ps from `tx_ready`, 187 ps to the pins (NACK partition, routed) | own target script on nack-r1 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 | `signoff run --only ...,mutants` at 17d56d4 |
| Coverage | 90% of lines and branches | 100% and 100% | same |
| Cell counts (synthesized) | estimates | slice 21,936, NACK 13,867, top 15,760 | place-r1 |

Closed:

- Specification, interface, review table, reference model and merge vectors.
- Full-size RTL of every level, `CACHE_ENTRIES` at 16.
- The self-checking testbench: twelve runs pass on the RTL, with mutants and
  coverage in CI.
- Both Murphi models under `make model` (4 min 40 s on 4 threads).
- Constraints for `func` and `shift` at every level; `signoff run --early`
  passes at every level.
- The flow through placement at every level on its designed floorplan,
  within the placement target, and the back-end stages through GDS for the
  partitions.

Open:

- The NACK partition and the slice have reached GDS with no routing
  violations, and their whole `signoff run` passed every layout and timing
  check. The NACK partition's rerun (nack-r2) also passes its bench,
  coverage, gate simulation and power, and misses mutants (80% of 85%), IR
  drop (1.37% against 0.9%) and record. The slice's coverage (100%) and
  mutants (90% and 90%) pass at its own level since its bench takes all
  twelve runs (slice-f2). Every miss is in `signoff/pending`. Both were made in a scratch
  build before the flow was committed.
- The top has not been routed, so it has had no whole `signoff run`.
- `make signoff`, the B0 dry run and the B0 ECO.
- IR drop and the power grid above M6 at the top.
- RTL freeze has not been declared.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
unit tests, `signoff run --only lock,design,bench,coverage,mutants` on the
top, the slice through global placement with the floorplan target check,
and `signoff run --early` on every level, and ends with a pass/fail count.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above, in about 15 minutes |
| `make place` | every level through placement (the top's floorplan waits for the partitions' routed views) |
| `make final` | every level through routing, fill, GDS and partition views |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |
| `make own-checks` | scan shift, four-state reset simulation, flat timing and target checks |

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
