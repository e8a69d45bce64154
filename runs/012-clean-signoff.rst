==================================================
Run 12: make signoff from a clean clone
==================================================

``make signoff`` was run as one command on a fresh clone of commit e5a4da8, in a folder of its
own, with an empty environment (``env -i PATH=... HOME=``) and nothing built before. The clone
was brought to commit 3a4369c before its sign-off step started, which changed only
``signoff/pending`` (the two hold rows that run 11 had shown to be stale). No input of a flow
stage differs between the two commits.

The stages ran as listed in the following table, at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stages
     - Finished
   * - set-up, synthesis, floorplan, placement
     - after 14 min
   * - clock trees and repair, global route
     - after 37 min
   * - detailed route (0 violations)
     - after 1 h 23 min
   * - ECO (10 port buffers, 12 cells sized, 3 hold buffers, full reroute)
     - after 2 h 7 min
   * - final report and GDS
     - after 2 h 14 min
   * - sign-off run, own checks, hand-off views
     - after 2 h 33 min

The databases of synthesis, placement, clock trees and detailed routing were byte-identical to
those of run 9 in the main build folder, and the final netlist to run 11's. The sign-off run
gave the same figures as run 11 (setup +20.7 ps at SS, hold +7.8 ps at FF) and ended::

    PASS  slack        42 of 42 items passed, 315 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that followed passed: the four-state reset check, scan shift of 16 chains and
12,451 flip-flops, the layer check, the layout report (7 checks) and the hand-off views, whose
fault case failed as it should on the abstract with an M8 shape. The target returned 0.

Not covered by this run: the three items of the specification in ``signoff/pending`` (size
against the planned 50,000 cells, Yosys clock gating, builds at L = 3 and 6), which the command
does not judge.
