================================================================
Run 17: release 1.0 rebuilt, hold step measured and layer RC fit
================================================================

Release 1.0 (commit d717354) was built again from a clean clone on the current build machine at 8
threads, through detailed routing, to measure the step in hold slack from the global-route
estimate to extracted parasitics on its repaired endpoints (design review R20 and R27). The clock
tree stage inserted 10,740 hold buffers and global route 359, with +12.3 ps of hold at FF after
global route, the figures of runs 9 and 11. Detailed routing ended with 0 violations, 670.2 mm of
wire and 984,612 vias. The ECO stage was not run. The SHA-256 of each stage's database is given
at the end, so that a rebuild elsewhere can be compared with it.

Hold step
=========

``make hold-step`` (``scripts/hold_step.tcl``) reads the routed database before the ECO
(``5_3_fillcell.odb``), routes it globally again with the flow's layer settings, times every hold
endpoint with 100 ps of slack or less at each corner with global-route estimates, then extracts
with the kit's rules and times the same endpoints again. ``scripts/hold_step.py`` gives the step
(estimated slack less extracted slack) and splits it into a clock part (launch clock arrival less
the required time) and a data part (launch to endpoint). Repaired endpoints are those whose worst
path passes a hold buffer. The figures at FF, in ps, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Endpoints, part
     - mean
     - p5
     - p50
     - p90
     - p95
     - p99
   * - 9,052 repaired, step
     - +0.30
     - -4.10
     - +0.62
     - +3.26
     - +4.50
     - +8.42
   * - 9,052 repaired, clock part
     - -0.97
     - -5.04
     - -0.20
     - +1.40
     - +1.93
     - +3.10
   * - 9,052 repaired, data part
     - +1.27
     - -0.18
     - +0.64
     - +3.57
     - +5.61
     - +10.00
   * - 12,493 within 30 ps, step
     - +0.36
     - -3.08
     - +0.63
     - +2.41
     - +3.37
     - +7.05

The worst extracted hold at FF was -0.21 ps (an SI pin in posterior bank 27), against +12.31 ps
estimated, as in run 11's ECO stage (-0.2 ps).

Cause and fit
=============

The data part carries the step. The fit of extracted wire capacitance to the global-route length
per layer over 79,067 signal nets showed that the platform's layer RC, fitted on other designs,
puts 10.6% more wire capacitance on this block's signal nets than extraction finds, most of it on
M2::

    signal nets: 79067, wire capacitance estimate/extracted 1.106
      M2      180.3 mm  1.0476e-01 fF/um  2.2394e-02 kohm/um      (platform 1.845e-01, 4.623e-02)
      M3      181.8 mm  1.6594e-01 fF/um  3.9085e-02 kohm/um      (platform 1.540e-01, 3.633e-02)
      M4      139.1 mm  1.9144e-01 fF/um  2.0244e-02 kohm/um      (platform 1.894e-01, 2.031e-02)
      M5      116.0 mm  1.9503e-01 fF/um  1.7870e-02 kohm/um      (platform 1.716e-01, 1.930e-02)

More capacitance in the estimate makes the estimated data path slower, so hold looked better at
global route than after routing. The fitted values were written to ``flow/layer_rc.tcl``
(``hold_step.py --write-rc``), which the global-route stage sources, and the measurement was
repeated on the same database. The estimate then had 2.2% more wire capacitance than extraction,
and the step on the 9,051 repaired endpoints at FF was mean -0.10, p50 +0.02, p95 +3.79 and p99
+8.32 ps (clock part p99 +3.63, data part p99 +8.12). The fit centres the step but leaves its
tail, which follows the routed shape of single nets rather than the layer RC.

Margin
======

The hold margin at global route is set to the 99th percentile of the step that remains (8.3 ps)
plus the ECO stage's own margin of 2 ps, rounded up to 10 ps (``flow/route.mk``). The ECO margin
falls from 8 to 2 ps, since runs 9 and 10 showed 0.6 ps of hold moved by a full reroute. Hold
after the clock tree is repaired to 0 ps only (``flow/back.mk``), since the global-route repair
adds the margin on the better estimate.

Chain order after the tree
==========================

``flow/scan_reorder.tcl`` was tried on run 17's placement with the 1.0 margin of 15 ps, in a
clock-tree stage of its own at 3 threads. Hops whose capture clock arrives 5 ps or more after the
launch fell from 1,469 to 485 and the chain hops grew from 27.5 to 28.9 mm. The figures of the
repair after the tree are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 17
     - Chains ordered again
   * - hold endpoints to repair (RSZ-0046)
     - 8,596
     - 6,699
   * - hold buffers inserted
     - 10,740
     - 7,864
   * - of which drive an SI pin
     - 9,327
     - 6,160
   * - fast hold after the repair
     - -0.8 ps (RSZ-0064, not all repaired)
     - +14.4 ps
   * - slow setup after the repair
     - +2.8 ps
     - +2.8 ps

Databases
=========

The SHA-256 of each stage's database of run 17 is given below. Byte equality with run 16 could not
be checked, since no run before this one recorded a hash.

::

    1522f453454f8b2af3401f8204b16e01f1e23c4bc259c8a13920b15797832962  1_2_yosys.v
    b3953dd01968b39675fea253d3f9a1a91e479c270f357c2df1c95d624c88adc1  1_synth.odb
    c84eadedc9599b9e5bc9170db4f23b5300606210df9708e5e44dd948cebc856a  2_floorplan.odb
    8874e443948323fce7a9d01f514236c058adae0f908a3cc5c1ba9d4ba15315cc  3_place.odb
    35a86beec68fe1edf62ccd9ff3cbd740ebf8a32dc9123a39d8656b7be4637713  4_cts.odb
    91b3af3a4ec3f6784fe737873238ae27271a3e9af5b90fb190eb68e653f455b0  5_1_grt.odb
    21fa4e10d88e09f090da2f35c2ef96ff106cf5ad4db1936df005e49609b85b7a  5_2_route.odb
    5e5602991b1c93b842e2db47621a753bd2efd89b2f5933fd5bf1c59479baa20d  5_route.odb

Not covered
===========

The ECO stage, the finish and the sign-off run of release 1.0 were not repeated here. The
estimate's wire resistance could not be compared with extraction, because the global-route
estimate gives no resistor network to sum; the fitted resistances rest on the extraction alone.
The fit was made on one database, and the reorder was tried with the old margin only. Stage times
were about twice those of runs 9 to 16 (detailed routing 1 h 30 min) with other runs beside it.
