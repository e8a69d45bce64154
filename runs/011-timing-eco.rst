==================================================
Run 11: timing repair in the ECO stage
==================================================

Run 10 failed sign-off on one scan input at FF, which missed hold by 0.19 ps in both modes after
the port-buffer ECO had routed every wire again. Run 9, the same placement routed once before,
had +0.4 ps there. Setup at SS had moved by 6.2 ps between the two routings. The routed block
therefore needs margin against the full reroute, not one buffer on the endpoint that failed last.

The ECO stage (``flow/eco.tcl``, commit e5a4da8) now extracts the routed database with the kit's
extraction rules and the platform's via resistances, reads the result at both corners, and
repairs timing before the reroute. Setup is repaired by sizing and threshold swap only, 10 ps
past the SDC's uncertainty, so that no net is split. Hold is buffered 8 ps past it. The port
buffers of run 10 are added in the same pass, and the whole block is then routed again from the
incremental global route, as in run 10. The stage ran on run 9's database
(``5_3_fillcell.odb``) in the main build folder at 8 threads.

Routing only the changed nets was tried first and dropped. With every guide kept, the router had
1.24 million violations at 30% of its first iteration, and with guides left on the changed nets
alone it ended that iteration with 3.2 million, because it laid new wires over the kept ones in both cases::

    [INFO DRT-0199]   Number of violations = 3205060.
    Short                0 149700 447016 242518 169214  47436  10097

The repair report of the stage (``5_4_eco.txt``) gives the flow's own extracted slack, before
the reroute::

    before slow max worst slack     -6.3 ps  total negative slack      -61.8 ps
    before fast min worst slack     -0.2 ps  total negative slack       -0.2 ps
    repair slow max worst slack     10.8 ps  total negative slack        0.0 ps
    repair fast min worst slack      8.3 ps  total negative slack        0.0 ps
    cells added or resized 25

The 25 cells are the 10 port buffers, 3 hold buffers (HB4xp67) and 12 cells sized or swapped to
SLVT. The hold buffers are of a kind that the flow's don't-use list bars in synthesis and
earlier repair, since the ECO session does not read that list. They routed without a violation.
Detailed routing reached 0 violations in 45 minutes, and the final report read +13.0 ps setup
at SS and +7.6 ps hold at FF.

Sign-off
========

``signoff run signoff/qdec.toml --record`` on this database ended::

    FAIL  slack        42 of 44 items passed
            fail pending/hold/func/FF: nothing fails under the pending row qdec:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row qdec:slack:hold/shift/FF: remove the row
    SIGNOFF FAIL qdec (not signed off): 27 passed; failed: slack

Every other check passed. The two hold rows were removed from ``signoff/pending`` (commit
3a4369c), and ``signoff run --only slack`` then passed 42 of 42 items. The figures of runs 10
and 11 are compared in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 10
     - Run 11
   * - setup slack, func, SS
     - +7.2 ps
     - +20.7 ps
   * - hold slack, func and shift, FF
     - -0.19 ps
     - +7.8 ps
   * - hold slack, SS
     - +26.2 ps
     - +29.4 ps
   * - setup slack, shift, SS
     - +139 ps
     - +139 ps
   * - cells (without taps and fillers)
     - 83,098
     - 83,101
   * - wire length
     - 670.4 mm
     - 670.3 mm
   * - DRC beyond stock markers, router violations
     - 0, 0
     - 0, 0
   * - IR drop, power on the workload
     - 1.90%, 62.8 mW
     - 1.90%, 62.8 mW

The worst hold path at FF is now a scan input in the hand-off register
(``u_ssf.u_sequencer.syndrome_n[179]`` to ``u_handoff.ho_residual[131]`` SI, three hold buffers
on the way). The own checks passed on this database: scan shift of 16 chains and 12,451
flip-flops, the layer check, the layout report (SLVT 12.3% of 83,101 cells, core_clk 366 ps mean
arrival at SS with 74.8 ps between earliest and latest register) and the hand-off views with their
fault case.

This run was made from stage databases of run 9 and does not show that a clean checkout repeats
it. That is the job of ``make signoff`` from a clean clone (run 12).
