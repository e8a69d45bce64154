=====================================================
Run 16: release build, SIGNOFF PASS with nothing open
=====================================================

The clean clone of run 15 was brought to commit d436d75, which writes the ECO stage's database
before the extraction that reports its slack, and ``make signoff`` was run again in the same
empty environment at 8 threads. The content stamps kept every stage up to detailed routing, whose
databases are those of run 15 and byte-identical to run 9's, and redid the ECO stage, the finish
and everything after. The ECO stage gave the same repair as in runs 14 and 15 (10 port buffers,
12 cells sized or swapped to SLVT, four ``BUFx2_ASAP7_75t_R`` hold buffers, no barred master) and
the same router iterations, ending with 0 violations after 48 minutes.

The sign-off run of ``make signoff`` ended::

    PASS  lvs          7 of 7 items passed, 453 s
    PASS  slack        42 of 42 items passed, 660 s
    PASS  drc          3 of 3 items passed, 1405 s
    PASS  routing      6 of 6 items passed, 1633 s
    SIGNOFF PASS qdec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone's folder, so ``signoff run signoff/qdec.toml
--release`` was run on the same build from a checkout of d436d75 where it applies, with an empty
``signoff/pending``::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` then passed: the four-state reset check (and its two faulted
copies failed as they should), scan shift through 16 chains and 12,451 flip-flops, the layer check,
the layout report (8 checks, with 7,902 of 12,455 registers behind a clock gate), the routed target
check (frozen outline and no barred master) and the hand-off views with their five fault cases.

The main figures against run 12, the previous release-grade run, are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - Run 16
   * - setup slack, func, SS
     - +20.7 ps
     - +21.3 ps
   * - hold slack, FF, both modes
     - +7.8 ps
     - +7.8 ps
   * - hold slack, SS
     - +29.4 ps
     - +26.6 ps
   * - shift setup, SS
     - +139.0 ps
     - +139.0 ps
   * - hold buffers of the ECO stage
     - 3 x HB4xp67 (barred)
     - 4 x BUFx2_ASAP7_75t_R
   * - cells without taps and fillers
     - 83,101
     - 83,102
   * - wire length, vias
     - 670.3 mm, 985,902
     - 670.3 mm, 985,531
   * - DRC beyond stock markers, stock markers
     - 0, 31,098
     - 0, 30,912
   * - power (estimate), static IR drop
     - 62.8 mW, 1.90%
     - 62.8 mW, 1.90%
   * - items in ``signoff/pending``
     - 3
     - 0

Not covered: ``runs/signoff.csv`` was not renewed with ``--record``, and the record check passed
against the figures of run 11 within its 2% band. The run did not repeat the bench at other lane
counts, which the RTL no longer elaborates.
