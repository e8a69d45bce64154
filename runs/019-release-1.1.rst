===========================================================================
Runs 20 to 22: release 1.1 candidate, macro clock buffers, release run
===========================================================================

Run 20 took commit d698bf9 (release 1.1 RTL and flow, the configuration of run 19) to sign-off in a
clean clone at 8 threads. The clone's build folder started from a copy of run 19's stage
databases and content stamps, so the stamps kept every stage up to global route (the SHA-256 of
the clock-tree and global-route databases equal run 19's) and detailed routing, the ECO stage and
the finish were built in this run. ``signoff run signoff/qdec.toml --record`` ran on it and
``make integration-figures FIGURES_RUN="run 20"`` wrote the integration tables from its database
and sign-off report; both files were committed as bb08086, which changes no input of any flow
stage. Run 22 is the release run of bb08086 on run 20's build. Run 21 is the third attempt at the
hold-buffer target, on its own clone and branch, and did not reach sign-off.

Run 20: candidate
=================

Stage times on this machine, with run 21 beside it at a lower priority: detailed routing 1 h 23
min (0 violations), the ECO stage about 1 h 30 min with its full reroute, the final report 15
min. A first ``make signoff`` was stopped during its sign-off run, since the record run that
followed repeats the same checks; the own checks and the record run were then run side by side.

The ECO stage read -17.9 ps of setup at SS from its extraction, added 13 scan-output port buffers,
resized 45 cells (43 of them a threshold swap, two sized up) to +10.1 ps before the reroute, and
found no hold violation at FF with its 2 ps margin, so it added no hold buffer. After the reroute
the flow's own extraction read -1.1 ps (TNS -3.0 ps) on ``u_ssf.u_argmax.step[1]`` to
``u_ssf.u_argmax.alive[185]``: the reroute moved setup by 11.2 ps, past the 10 ps margin, which
was set from a 6.2 ps move between runs 9 and 10. The sign-off command's extraction read +5.0 ps.

The record run ended::

    PASS  slack        42 of 42 items passed, 1604 s
    PASS  power        4 of 4 items passed, 1809 s
    PASS  drc          3 of 3 items passed, 2566 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_round_cycles=1240 synth_cells=67715 die_area_um2=42240 core_area_um2=40483
    cell_area_um2=11806 wire_length_um=6.4665e+05 power_mw=60.704 period_ns=1.176
    setup_slack_ns=0.005014 hold_slack_ns=0.003528 timed_endpoints=53556 exceptions=14
    excepted_endpoints=11660 max_delays_ns=1.176
    SIGNOFF PASS qdec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks passed on the same build: the four-state reset check (its two faulted copies
failed), scan shift through 16 chains and 12,453 flip-flops on the chain map written after the
tree, the layer check, the layout report (8 checks; 7,364 of 77,516 cells SLVT, 9.5%; 8,926 of
12,457 registers gated, 71.7%) and the routed target check (8 checks, the chain checks among
them).

Against release 1.0
===================

Run 16 is the release 1.0 run. Its power by group was not kept in the repository, so the groups
are those of run 17, which rebuilt 1.0 through detailed routing without the ECO stage and read
62.807 mW in the sign-off power check against run 16's 62.80 mW. Cells are counted without taps,
fillers and decaps, hold buffers are the cells named ``hold*`` (``make hold-classes``), and
utilization is standard-cell area plus 7,759 um2 of macros over the 40,483 um2 core.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 16 (release 1.0)
     - Run 20 (release 1.1)
   * - hold buffers, routed
     - 11,103 (809 um2)
     - 6,205 (452 um2)
   * - of which scan shift to a neighbour's SI
     - 8,654
     - 3,874
   * - of which scan shift on an output that also feeds logic
     - 932
     - 228
   * - of which macro input pins
     - 794
     - 1,332
   * - of which functional ``core_clk`` paths to D pins
     - 502
     - 601
   * - of which input ports to flip-flops
     - 167
     - 120
   * - of which ``scan_in`` ports to the first SI of a chain
     - 53
     - 50
   * - cells without taps and fillers
     - 83,102
     - 77,526
   * - standard-cell area
     - 12,324.8 um2
     - 11,806.1 um2
   * - utilization
     - 49.6%
     - 48.3%
   * - workload power
     - 62.80 mW (run 17: 62.807)
     - 60.704 mW
   * - clock network (sign-off group)
     - 8.019 mW (run 17)
     - not read from the report in this record
   * - setup at SS, ``func``
     - +21.3 ps, TNS 0
     - +5.0 ps, TNS 0
   * - hold, worst of FF and SS, both modes
     - +7.8 ps
     - +3.5 ps
   * - routed wire
     - 670.3 mm
     - 646.6 mm
   * - ECO stage
     - 10 port buffers, 12 cells sized or swapped, 4 hold buffers
     - 13 port buffers, 45 cells sized or swapped, no hold buffer

The saving of each item of the release, read from the sign-off power check's table of instances
(``power/instances.tsv`` of its output) by ``scripts/power_classes.py``, is given below in mW.
The table leaves out 10.80 mW that the check adds to the macros in both runs, so its totals are
that much below the report's.

::

    class                                         run17 mW    cells     run20 mW    cells
    SRAM macros                                     33.378       10       33.380       10
    clock tree buffers and dummy loads               7.777     4441        6.758     4373
    clock gates                                      0.242      658        0.244      662
    hold buffers                                     0.115    11099        0.042     6205
    registers of the four groups gated in 1.1        1.187     1024        0.418     1024
    hand-off payload registers                       0.005      607        0.004      607
    posterior-store pipeline registers               3.162     2360        3.136     2360
    other registers                                  1.768     8464        1.767     8466
    other standard cells                             4.373   221408        4.153   217468
    total                                           52.007                49.904

The four new clock gates saved 0.77 mW in their registers and, with the tree that no longer
reaches those registers in every cycle, 1.02 mW in the clock tree; these two cannot be separated
by class, since the tree was rebuilt. The hold buffers saved 0.07 mW. The reset changes saved
0.03 mW in the posterior-store pipeline and the hand-off payload registers, and the removed reset
gates are among the other standard cells (0.22 mW less, with the hold buffers' neighbours and the
ECO's sizing). The macros are unchanged: their views charge every clock edge whatever the enable.

Release 1.1 targets
===================

- Routed cells 77,526, at most 78,000: met.
- Workload power 60.704 mW, at most 61.5 mW: met.
- Setup +5.0 ps at SS with TNS 0, hold +3.5 ps, every check of the sign-off command: met.
- Hold buffers 6,205, at most 6,000: missed by 205. The scan classes fell from 9,586 to 4,102,
  but the macro input class grew from 794 to 1,332 (run 21 below gives the cause).

Run 21: macro clock buffers at the macro's clock pins
=====================================================

Run 20's macro input class was traced on the global-route databases of runs 17 and 19. Its hold
buffers sit on the write-data pins of the schedule macro and the flip sequencer's macros, driven
by the parser's word registers. On those paths the capture clock less the launch clock grew by 20
to 38 ps at FF (schedule macro 55.3 to 78.1 ps, check lists 39.1 to 77.5 ps, qubit masks 45.8 to
69.7 ps). The tree step hangs each macro clock pin on a buffer of its own, fed one level above the
nearest ungated register leaf and placed beside that leaf. Once the release's clock gates had
taken the ungated registers from around the flip sequencer, the nearest such leaf lay 57 to 104
um from these macros (23 to 76 um in 1.0), and the macro buffer drove that wire alone. Moving the
buffers of run 19's tree to their macro's clock pins, with the placement estimate, made the four
macros' clocks 19 to 45 ps earlier at FF.

Run 21 (branch commit 40feaeb on d698bf9, ``flow/cts.tcl`` only) placed the buffer at the
macro's clock pins, fed from the same net, and redid the tree and everything after it from run
19's placement at 8 threads, at a lower priority than run 20.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure at global route
     - Run 19 (= run 20)
     - Run 21
   * - hold endpoints and buffers after the tree
     - 1,725 and 2,534
     - 1,475 and 1,909
   * - hold endpoints and buffers at global route
     - 3,873 and 3,671
     - 3,940 and 3,682
   * - hold buffers in all
     - 6,205 (452 um2)
     - 5,591 (408 um2)
   * - of which macro input pins
     - 1,332
     - 779
   * - of which scan shift (both classes)
     - 4,102
     - 4,097
   * - cells
     - 77,513
     - 76,899
   * - setup at SS, worst and total
     - -2.7 ps, -2.7 ps
     - -2.7 ps, -22.3 ps
   * - hold at FF after the repair
     - +3.7 ps
     - +6.9 ps
   * - wire, overflow
     - 800.6 mm, 0
     - 795.3 mm, 0

Run 21 then routed in detail to 0 violations in 1 h 25 min. Its ECO stage, finish and sign-off
were not reached before this record, so its routed figures are not known and it is not part of
release 1.1. Its worst setup path at global route is run 18's ``alive[185]`` path again.

Run 22: release run
===================

The clone of run 20 was brought to bb08086 and ``make signoff`` was run again at 8 threads. The
content stamps redid no flow stage. Its sign-off run ended ``SIGNOFF PASS qdec: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``; the four-state reset check, the scan
shift check, the layer check, the layout report (8 checks) and the routed target check (8 checks)
passed, the hand-off views passed with the tables equal to the committed ones, and the seven
spoilt copies of the views each failed. ``signoff run signoff/qdec.toml --release`` on the same
build from a checkout of bb08086 where the lock applies, with ``signoff/pending`` empty and no
``tb/pending`` file, ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS qdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is commit bb08086 with the figures of run 20.

Databases
=========

SHA-256 of run 20's stage databases (also run 22's, which redid no stage). Up to global route
they equal run 19's in record 18.

::

    27a393c3f8afcc54333f89f72061069c09fde551862332fb3f6a73f8afda7434  1_synth.odb
    d5fe9e40937917b8169e9c4f47f1396d1687e580e1604c7e3b500a2847b83803  2_floorplan.odb
    04efe3ccf32f403d63d6559e6e7bfbeb48d45d84711ffda11d28ac726f9a2ba7  3_place.odb
    74e9dee3e425381fc6bbbc4089a20642360d6ff2437d300efe9608ff8f619d90  4_cts.odb
    95b9f537773367ba05afb9f20a58b878c86fe1b140c88a4ce3698d342a118941  5_1_grt.odb
    f4b1ad698c0e65123bb871e365c8048be96bd87c45b5d3af39a2ab079991d2c1  5_2_route.odb
    e458ff14efd1047ed24d1f287b2fb060f6d6a60acc67f5cf1e5ce8eb949a07c9  5_3_fillcell.odb
    cbdc202db09e0e6475e080a72a82e6685d2929f813db42b7bdb12c4143be977b  5_route.odb
    0b84929bf4603675d133055b06932cfcf454ea491962217196e7da2cc9c1d042  6_final.odb
    65a59d5c749dae3af1d496d17b0a5b615b63f99a74fd0a40db15c466845f7ab2  6_final.gds

Run 21's: ``4_cts.odb`` c9542f9044bff46f36c366ca746e084a8588b6c8be3e74c88bae3f450b7941b3,
``5_1_grt.odb`` 1cbad75eb224a76621f5ac3e2bd05ec01045be4612b031af2c030fd597383a65,
``5_2_route.odb`` f7d9f09bf7c6c2fcc2f4109ced35b2a8cf2da7e8e254b7c114acee403001861c.

Not covered
===========

- The release build was not made from an empty build folder: run 20's clone started from run
  19's stage databases, built through global route in run 19's clone at commit 7a76a99, whose
  inputs to those stages equal d698bf9's in content. A rebuild from empty was not run for 1.1.
- The hold step from global route to extraction was not measured again on run 20; the setup move
  of the ECO's reroute (11.2 ps, above its 10 ps margin) was seen here once and was not studied.
- Run 16's power by group is taken from run 17 (same netlist without the ECO stage).
- Run 21 was not taken through the ECO stage or signed off.
