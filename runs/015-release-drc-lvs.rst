==================================================
Run 15: release build, wires lost to an extraction
==================================================

``make signoff`` was run on a clean clone with an empty environment at 8 threads. The flow stages
up to detailed routing ran at commit 9f86dd0, and the clone was brought to commit be45c03 before
the ECO stage, which changed only the ECO script, the documents, the bench and the own checks.
The databases of synthesis, floorplan, placement, clock trees and detailed routing were
byte-identical to those of run 9, so the frozen outline in the flow settings and the lane-count
stop in the RTL left the build as it was. Detailed routing ended 1 h 30 min after the start.

The ECO stage of be45c03 gave the same repair as run 14 on its copy, four ``BUFx2_ASAP7_75t_R``
hold buffers and no barred master, and the reroute reached 0 violations in nine iterations. The
sign-off run then failed on the routed wires::

    FAIL  lvs          6 of 7 items passed, 342 s
            fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 3.897 um, ...
    FAIL  drc          2 of 7 items passed, 773 s
            fail rule/V1.M2.EN.2: 31367 of 'enclosure of V1 by M2 on one side : 5nm' at (56.60, 137.08) in qdec, ...
    FAIL  routing      5 of 14 items passed, 1072 s
            fail rules/Min_Area/M2: 18361 in build/signoff/qdec/routing/violations.txt: ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    SIGNOFF FAIL qdec (not signed off): 25 passed; failed: routing, drc, lvs; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Cause and fix
=============

The ECO stage of be45c03 extracted the rerouted block to report its slack and wrote the database
after that. The extraction orders every wire of the session's database again and drops the
router's patches, so the written database lost the M2 patches that cover the V1 cuts and meet the
minimum area. Written from run 11's routed database, a DEF after the same extraction had 288,331
routing lines against 1,983,982 before it. Run 11 extracted before its reroute, which replaced every
wire, so it was not affected. Commit d436d75 writes the database before that extraction, which now
only reports (run 16).

Every other check of the command passed, including slack (setup +21.3 ps at SS, hold +7.8 ps at
FF), the goals with the die area of 42,240 um2 and the record of ``runs/signoff.csv``. The lock
check reported itself not applicable in the clone's folder. Of the own checks, scan shift, the layer check and the layout report passed on this database,
and the run was stopped before the routed target check and the hand-off views.
