=====================================================
Run 9: first routed block and full sign-off run
=====================================================

The flow of commit 62fb53c, with the RTL of commit 4b317a9, was run from synthesis to GDS at 8
threads (``make -f flow/Makefile final``). Synthesis, floorplan and placement gave the same
database as run 7. The three changes against the trial of run 8 are these:

- The seven-layer set-up also removes V9 and the pad layer, so track assignment no longer
  crashes and no via above M7 is declared.
- Global route has less capacity on M2 (0.60) and M3 (0.45) than on M4 (0.25) and M5 to M7
  (0.15), set before global route only, so placement is unchanged.
- Legalization keeps one free site beside each cell.

Stage times and results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Stage
     - Run time
     - Peak memory
     - Result
   * - synthesis and scan swap
     - 3 min
     - 0.8 GB
     - 70,043 cells, as run 7
   * - floorplan, placement
     - 12 min
     - 1.9 GB
     - setup +27.8 ps at SS, as run 7
   * - clock trees and repair
     - 23 min
     - 2.5 GB
     - 10,743 cells added, setup +2.8 ps, hold -0.8 ps
   * - global route and repair
     - 9 min
     - 3.8 GB
     - overflow 0, setup +7.2 ps, hold +12.3 ps, 11,099 hold buffers
   * - detailed route
     - 43 min
     - 15.6 GB
     - 0 violations after 6 iterations
   * - fill, final report, GDS
     - 8 min
     - 4.6 GB
     - 83,088 cells, 131 MB GDS

Detailed routing converged as shown below, against the trial of run 8 at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Iteration
     - Run 8
     - Run 9
     - Run 9, M2 share
   * - 0
     - 49,624
     - 33,270
     - 18,000 (run 8: 30,500)
   * - 1
     - 12,392
     - 7,057
     -
   * - 2
     - 11,000 (stopped)
     - 5,927
     -
   * - 3 to 5
     - -
     - 335, 42, 0
     -

Wire moved up as intended. Global route used 40% of M2, 41% of M3, 29% of M4, 20% of M5, 15% of
M6 and 4% of M7, and the routed lengths are 92, 203, 162, 122, 70 and 21 mm on M2 to M7 (run 8:
154, 271, 143, 76, 42 and 6 mm).

Sign-off
========

``signoff run signoff/qdec.toml --record`` ran every check on this database in 15 minutes. The
verdict line was::

    SIGNOFF FAIL qdec (not signed off): 27 passed; failed: electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1],
    scan_out[2], scan_out[4], scan_out[5] and 3 more

Its figures include setup slack +1.0 ps (func, SS), hold slack +0.4 ps (func, FF), IR drop 1.90%
(13.3 mV), power 62.8 mW on the workload (44.2 mW of it in the macros), core_clk insertion
364 ps at SS with 74 ps of skew, port skew 19 ps, 0 router violations and 0 DRC violations
beyond the stock markers (30,912). The flow's own final report read -6.3 ps setup and -0.2 ps
hold from its single extraction, which sign-off's fresh extraction does not confirm. Both
margins are thin, so any later change to this database needs its timing read again.

The scan outputs are joined to the last flip-flop of each chain after placement, when the
flow's port buffering has already run. Eight of them had a hold buffer added by repair and
eight had nothing. The fix is the ECO stage of run 10.

Own checks
==========

The project's checks on this database all passed:

- Layer check on the GDS: no shape on M8, V7, V8, M9 or V9.
- Scan shift on the final netlist: 16 chains, 12,451 flip-flops, both random starts.
- Layout report: SLVT 12.3% of 83,088 cells, die 205.308 x 205.740 um (42,240 um2), cells and
  macros 49.6% of the core, and the track use below.

The track use, in percent of each layer's tracks across the core, is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Pitch (um)
     - Signal and clock (mm)
     - Signal (%)
     - Power (%)
   * - M1
     - 0.036
     - 0
     - 0
     - 5.2
   * - M2
     - 0.036
     - 92.5
     - 8.8
     - 5.6
   * - M3
     - 0.036
     - 202.6
     - 18.0
     - 0.1
   * - M4
     - 0.048
     - 161.7
     - 19.2
     - 0
   * - M5
     - 0.048
     - 122.0
     - 14.5
     - 4.0
   * - M6
     - 0.064
     - 70.5
     - 11.1
     - 5.4
   * - M7
     - 0.064
     - 20.9
     - 3.3
     - 5.5

Not done in this run: metal fill, since the platform gives no fill rules (filler cells were
placed), and a rerun of synthesis after the RTL change of commit 4b317a9. A separate synthesis of it gave a byte-identical ``1_synth.odb``, so the
stage stamps were brought up to date by hand.
