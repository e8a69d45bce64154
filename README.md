# qdec: hypergraph-product code decoder block

`qdec` decodes one Pauli type of one [[400,16,6]] hypergraph-product code block for a qubit
control processor. It takes a 192-bit syndrome round from a 64-bit ingress stream, runs layered
normalized min-sum belief propagation (at most 10 iterations, four check-node lanes) and, if a
residual syndrome is left, small-set-flip post-processing (at most 24 flips), and returns a status
word and a 400-bit correction on the egress stream. Every code table is loaded through the stream.
The block is one flat level on ASAP7 with metal M1 to M7 only, with `core_clk` at 850 MHz and
`link_clk` at 500 MHz, ten SRAM macros and full scan in 16 chains.

![Placed layout, coloured by unit](runs/qdec_place.png)

The picture shows run 7 after placement (205 x 206 um die): macros in grey, BP stage in the west
(posterior store orange, lanes yellow, control red), flip sequencer green, candidate evaluator
light blue, score argmax dark blue, link unit lavender, hand-off pink, and the stream pins on the
south edge in red.

## Targets and results

Figures are from run 7 of `runs/runs.rst` (commit 3cf4c64, placed database, slow corner for
setup, ideal clocks and wires estimated from placement), unless the row says otherwise. No routed
database and no full sign-off run exist yet, so none of these figures is signed off.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` setup at SS, 0.63 V, 100 C | 1.176 ns, 35 ps uncertainty, 5% OCV | worst slack +28.0 ps, TNS 0 | run 7, placed |
| `link_clk` setup at SS | 2.0 ns, 60 ps uncertainty | worst slack +465.0 ps | run 7, placed |
| Hold at SS and FF | 8 ps uncertainty | +11.6 ps at SS, -11.1 ps at FF before the clock tree | run 7, placed; no hold repair yet |
| Link port budgets | 900 ps in, 800 ps out | constrained through `at_mean_arrival`; `signoff run --early` sdc check passed | run 7 |
| Round interval | at most 2,000 core cycles | 1,240 (`FIGURE round_cycles`) | bench, commit 3cf4c64 |
| Size | about 50,000 cells without buffers and ties | 63,235 logic cells (70,043 with buffers, ties and macros at synthesis) | run 7; open miss |
| Size ceiling of the sign-off size check | 1.5 x 66,700 cells in the synthesized netlist | 70,033 (PASS) | `signoff --only size`, run 7 |
| SRAM macros | ten at L = 4 | ten | run 7 |
| SLVT share | at most 32% of instances | 14.6% | run 7, placed |
| Outline | near-square, 46% starting utilization | core 200.99 x 201.42 um, 45.9% | run 7, floorplan |
| Scan | full scan, 16 chains | 16 chains of 587 to 806 flip-flops, each in one clock domain | run 7, target check |
| Metal layers | M1 to M7 only | flow limited to M7; seven-layer technology has no M8, V7, V8, M9 | run 7, target check; no GDS yet |
| Static IR drop | 3% per rail | not run | needs the routed database |
| Bench | self-checking, all runs pass | 11 of 11 runs pass | `signoff --only bench`, 3cf4c64 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 caught, 3 survivors listed below | `signoff --only mutants`, RTL of 3cf4c64 |
| Coverage | 90% of lines and branches | 100% and 100%, three exclusions | `signoff --only coverage`, RTL of 3cf4c64 |

## Status

Closed, in this repository:

- The specification, interface datasheet, design review table (R1 to R15 with their tests) and
  integration notes in `doc/`.
- The reference model and schedule builder in `model/`, with generated cases in `tests/cases/`.
- The full-size RTL at L = 4 with all ten macros, and the self-checking testbench with 11 runs.
  Sign-off's bench and mutant checks pass and run in CI.
- The flow through placement at 850 MHz: seven-layer set-up, synthesis, scan swap, floorplan with
  macros, pins and power grid by script, scan stitching and placement. Placed setup at the slow
  corner is met (run 7). `signoff run --early` and the project's target check pass in CI.

Open:

- Size. The design has 63,235 logic cells against the planned 50,000 (26% over). The first
  synthesis had 87,832; the flip sequencer, posterior store and candidate evaluator were cut since
  (runs 1, 6 and 7). L stays at 4, because the schedule builder finds no conflict-free schedule at
  L = 3, 5 or 6 with the bank function q mod 7L. An RTL build and bench run at L = 3 and L = 6 were
  not done. Listed in `signoff/pending`.
- Synthesis uses the RTL's own `clock_gate` instances (658 ICG cells) and not Yosys's `clockgate`
  pass. Listed in `signoff/pending`.
- Clock trees, routing, GDS and a full `signoff run` are not done, so hold repair, IR drop, DRC,
  LVS, antennas, the layer check on the GDS, track use, coverage in CI and RTL freeze are open.
  `make signoff` does not yet build past placement. The block is not signed off.
- Coverage reaches 100% of lines (1,240) and branches (474) with three exclusions, measured with
  `signoff --only coverage` on the RTL of 3cf4c64 and the bench of the next commits. It runs in
  CI already, ahead of RTL freeze.
- Mutant survivors: 5 (reset value of `macro_step`), 92 (lost reset of `read_slot_bank`) and 104
  (the reset term of a packet parser clock-gate enable). For each, the reasoning that no port
  sequence can expose it is in the commit that added the `ties` triple test, which now catches
  survivor 14. That test depends on round 6 of the x/short case set making a triple flip of
  generator 124, and it would no longer reach survivor 14 if the cases were generated again with
  another seed. This weakness is not yet guarded by a check.
- The block is one flat level with no hardened partition, so flat timing across a hierarchy does
  not apply to it.
- Figures that rest on the macros' typical-only views (macro timing, power) are estimates.

## Build and test

Required tools, as installed on the build machine: `signoff` (the sign-off command, required:
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Python 3 with NumPy, GNU make and coreutils. The ASAP7 platform of
OpenROAD-flow-scripts is the process kit.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration run (`.ci/run` calls it): model self-tests, bench, mutants, coverage, synthesis to placement, the size check, `signoff run --early` on the placed database, floorplan and scan target checks, and the target check on a bad input |
| `make bench` | `signoff run signoff/qdec.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make place` | synthesis, floorplan and placement through `flow/Makefile`; each stage is redone when the content of its inputs changes |
| `make picture` | the layout picture of the placed database |
| `make schedules` | the schedule builder for L = 3 to 6 (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make signoff` | the whole sign-off run (not yet complete, see Status) |

Build results go to `build/`, which may be a link to a cache folder. Nothing in it is committed.

## Documents

- `doc/specification.rst`: the block's specification, with the floorplan, clocking and derived
  budgets.
- `doc/interface.rst`: ports, packets, registers and tables, with reset behaviour.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: pins, port timing, resets, power and hand-off views for chip integration.
- `runs/`: the run table and a record of every run that decided something.
