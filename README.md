# qdec: hypergraph-product code decoder block

`qdec` decodes one Pauli type of one [[400,16,6]] hypergraph-product code block for a qubit
control processor. It takes a 192-bit syndrome round from a 64-bit ingress stream, runs layered
normalized min-sum belief propagation (at most 10 iterations, four check-node lanes) and, if a
residual syndrome is left, small-set-flip post-processing (at most 24 flips), and returns a status
word and a 400-bit correction on the egress stream. Every code table is loaded through the stream.
The block is one flat level on ASAP7 with metal M1 to M7 only, with `core_clk` at 850 MHz and
`link_clk` at 500 MHz, ten SRAM macros and full scan in 16 chains.

![Routed layout, coloured by unit](runs/qdec_route.png)

The picture shows the routed block of run 11 (205 x 206 um die): macros in grey, BP stage in the
west (posterior store orange, lanes yellow, control red), flip sequencer green, candidate evaluator
light blue, score argmax dark blue, link unit lavender, hand-off pink, the stream pins on the south
edge in red, and the signal wires on M6 and M7 blended in white. It is drawn by `flow/picture.tcl`
(`make picture`).

## Targets and results

Figures are from the full `signoff run` of run 11 in `runs/runs.rst` (flow of commit e5a4da8,
ECO stage on run 9's routed database, parasitics extracted by the sign-off command), unless the
row says otherwise. Every check passed in that run except slack, which failed only because two
hold rows in `signoff/pending` no longer matched a miss. With the rows removed (commit 3a4369c),
`signoff run --only slack` passed 42 of 42 items.

`make signoff` was then run as one command on a clean clone with an empty environment (run 12,
started at commit e5a4da8, with `signoff/pending` of commit 3a4369c pulled in before its
sign-off step; no flow input differs). It rebuilt the block to GDS in 2 h 14 min at 8 threads,
repeated run 11's netlist and figures exactly, and ended
`SIGNOFF PASS qdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with
every own check and the hand-off views passing. Three items of the specification that the
command does not judge stay open in `signoff/pending` (size, clock gating in synthesis, lane
counts), and are listed under Open below.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` setup at SS, 0.63 V, 100 C | 1.176 ns, 35 ps uncertainty, 5% OCV | +20.7 ps worst slack, TNS 0 | sign-off slack, func |
| `link_clk` and scan shift setup | 2.0 ns and 10 ns | met in both modes; shift setup +139 ps at SS | sign-off slack |
| Hold at SS and FF | 8 ps uncertainty | +29.4 ps at SS, +7.8 ps at FF, in both modes | sign-off slack, func and shift |
| Link port budgets | 900 ps in, 800 ps out | constrained from the registers' mean clock arrival; port skew 19 ps | sign-off sdc, clocks |
| Clocks | one tree each, macros on the register tree | `core_clk` insertion 364 ps mean at SS, skew 74 ps over 11,279 registers (16.8 ps for `link_clk`) | sign-off clocks; layout report |
| Round interval | at most 2,000 core cycles | 1,240 (`FIGURE round_cycles`) | sign-off bench |
| Size | about 50,000 cells without buffers and ties | 63,235 logic cells | sign-off size; open miss |
| Size ceiling of the sign-off size check | 1.5 x 66,700 cells in the synthesized netlist | 70,033 | sign-off size |
| SRAM macros | ten at L = 4 | ten | sign-off macros |
| SLVT share | at most 32% of instances | 12.3% of 83,101 cells | layout report |
| Outline | near-square, 46% starting utilization | die 205.308 x 205.740 um, core 200.988 x 201.420 um, 45.9% at the floorplan, 49.6% cells and macros over the core routed | floorplan report, layout report |
| Scan | full scan, 16 chains | 16 chains of 587 to 806 flip-flops, each in one clock domain, all shifted in the final netlist | scan shift check |
| Metal layers | M1 to M7 only | no shape on M8, V7, V8, M9 or V9 in the GDS; no wire above M7 | layer check, layout report, sign-off routing |
| Static IR drop | 3% per rail | 1.90% (13.3 mV) | sign-off ir |
| DRC and LVS | kit deck, no error beyond a stock block's | 0 violations beyond the stock markers, LVS clean (macros as black boxes), 0 router violations | sign-off drc, lvs |
| Power | on the workload | 62.8 mW, of which 44.2 mW in the macros (typical-only macro views) | sign-off power |
| Bench | self-checking, all runs pass | 11 of 11 runs, also on both netlists from four starts | sign-off bench, gatesim |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 caught, 3 survivors listed below | sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100%, three exclusions | sign-off coverage |
| Four-state reset check | no control output unknown after reset | passes, and fails on two faulted copies | `make xprop` |

## Status

RTL freeze: the RTL of commit 4b317a9 is frozen. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Closed, in this repository:

- The specification, interface datasheet, design review table and integration notes in `doc/`.
- The reference model and schedule builder in `model/`, with generated cases in `tests/cases/`.
- The full-size RTL at L = 4 with all ten macros, and the self-checking testbench with 11 runs.
- The flow from synthesis to GDS (`make final`): seven-layer set-up, synthesis, scan swap,
  floorplan with macros, pins and power grid by script, scan stitching, placement, clock trees
  with the macro clock pins on the register tree, hold repair at FF with 15 ps of margin, global
  and detailed routing on M2 to M7, filler cells, an ECO stage on the routed database (scan-output
  buffers, then setup sizing and hold buffers from extracted parasitics, with 10 and 8 ps of
  margin, and one full reroute), the final report and the GDS. Each stage is redone when the
  content of its inputs changes.
- The hand-off views (`make handoff`): GDS, netlist, SPEF, mode SDCs, a seven-layer LEF abstract
  and a Liberty model at SS, TT and FF, each corner written in a session of its own, with a check
  of the written views that is shown to fail on an abstract with an M8 shape.
- The project's own checks: scan shift through every chain (`make scan-shift`), the GDS layer
  check (`make layer-check`), the layout report with track use, SLVT share, outline and clock
  arrival (`make layout-report`) and the four-state reset check (`make xprop`). Each is shown to
  fail on a bad input in `make test`.
- The `make signoff` target, which builds the block and runs `signoff run signoff/qdec.toml`, the
  own checks and the hand-off views. Run 12 ran it from a clean clone and ended SIGNOFF PASS.

Open:

- Size. The design has 63,235 logic cells against the planned 50,000 (26% over). The first
  synthesis had 87,832; the flip sequencer, posterior store and candidate evaluator were cut since
  (runs 1, 6 and 7). L stays at 4, because the schedule builder finds no conflict-free schedule at
  L = 3, 5 or 6 with the bank function q mod 7L. An RTL build and bench run at L = 3 and L = 6 were
  not done. Listed in `signoff/pending`.
- Synthesis uses the RTL's own `clock_gate` instances (658 ICG cells) and not Yosys's `clockgate`
  pass. Listed in `signoff/pending`.
- The ECO stage routes every wire again, because detailed routing around kept wires failed
  (DRT-1231 on an untouched pin, or new wires laid over the kept ones). A full reroute moved setup
  by 6.2 ps and hold by 0.6 ps between runs 9 and 10, which the repair margins of the stage cover.
  Its three hold buffers are HB4xp67 cells, which the don't-use list bars elsewhere in the flow,
  since the ECO session does not read that list.
- A clean build in another folder once differed from run 9 from the first detailed-routing
  iteration on, for a reason not found. Run 12, in another folder, gave databases byte-identical
  to run 9's up to detailed routing and the same netlist as run 11, so the difference was not
  seen again, but its cause is still unknown.
- The hand-off views have known limits, listed in `doc/integration.rst` Section 7: the Liberty
  models carry the block's derates, their area is the cell area and their supply pins are plain
  inputs, no shift-mode model is written, the abstract has no antenna data, and one SPEF serves
  all corners.
- The stage stamps of `flow/Makefile` hash file paths with the content, so a copy of a build
  folder moved to another path rebuilds from synthesis.
- The comment in `flow/grt_layers.tcl` gives 32,000 M2 violations for run 8, where the log shows
  about 30,500. It is left as it is, because editing the file would redo global routing.
- Mutant survivors: 5 (reset value of `macro_step`), 92 (lost reset of `read_slot_bank`) and 104
  (the reset term of a packet parser clock-gate enable). For each, the reasoning that no port
  sequence can expose it is in the commit that added the `ties` triple test, which now catches
  survivor 14. That test depends on round 6 of the x/short case set making a triple flip of
  generator 124, and it would no longer reach survivor 14 if the cases were generated again with
  another seed. This weakness is not yet guarded by a check.
- The own checks have known limits: the scan shift check runs without delays and in two-state
  Verilator with two random starts (a four-state Icarus run is an option), the four-state reset
  check has RTL `if` statements that read X as false and does not exercise back-pressure, and the
  track-use figures count one track for each wire.
- The block is one flat level with no hardened partition, so flat timing across a hierarchy does
  not apply to it.
- Figures that rest on the macros' typical-only views (macro timing, power, IR drop) are estimates.

## Build and test

Required tools, as installed on the build machine: `signoff` (the sign-off command, required:
only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with OpenROAD, Yosys and
KLayout, Verilator, Icarus Verilog 13, Python 3 with NumPy and the KLayout module, GNU make and
coreutils. The ASAP7 platform of OpenROAD-flow-scripts is the process kit.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration run (`.ci/run` calls it): model self-tests, bench, four-state reset check, mutants, coverage, synthesis to placement, the size check, `signoff run --early` on the placed database, floorplan and scan target checks, scan shift on the placed netlist, and the target, scan, layer and SLVT checks on bad inputs |
| `make bench` | `signoff run signoff/qdec.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make xprop` | the four-state reset check in Icarus, with its two faulted copies |
| `make place`, `make final` | the flow through `flow/Makefile` to placement, or to the routed database and GDS (about 1 h 45 min at 8 threads); each stage is redone when the content of its inputs changes |
| `make scan-shift`, `make layer-check`, `make layout-report` | the own checks on the routed block |
| `make picture` | the layout picture of the routed database |
| `make schedules` | the schedule builder for L = 3 to 6 (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make handoff` | `make final`, then the hand-off views in `build/handoff/` and their check |
| `make signoff` | `make final`, then `signoff run signoff/qdec.toml`, the own checks and the hand-off views; it fails if any of them fails |

Build results go to `build/`, which may be a link to a cache folder. Nothing in it is committed.

## Documents

- `doc/specification.rst`: the block's specification, with the floorplan, clocking and derived
  budgets.
- `doc/interface.rst`: ports, packets, registers and tables, with reset behaviour.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: pins, port timing, resets, power and hand-off views for chip integration.
- `runs/`: the run table and a record of every run that decided something.
