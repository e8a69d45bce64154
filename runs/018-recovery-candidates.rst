==========================================================
Runs 18 and 19: recovery candidates judged at global route
==========================================================

Run 18 built the release 1.1 RTL (commit 361864e) from a clean clone at 8 threads, with the chains
ordered again after the clock tree and hold repaired to 0 ps after the tree (commit d5ff41d), and
with the 1.0 margin of 15 ps and the platform's layer RC at global route. Run 19 took run 18's
clock-tree database unchanged (same SHA-256) and redid global route at commit 7a76a99, with the
layer RC fitted in run 17 and a margin of 10 ps. Both were judged at global route and stopped
there, since detailed routing and the ECO stage take about three hours on this machine. Neither
reached sign-off.

Results at global route
=======================

The figures of the flow at global route (estimated parasitics, both corners loaded) are given in
the following table. Cells are counted without taps and fillers, and hold buffers are the
instances named ``hold*`` (``make hold-classes``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 17 (release 1.0)
     - Run 18
     - Run 19
   * - synthesized logic cells
     - 63,235
     - 62,010
     - 62,010
   * - hold endpoints to repair after the tree
     - 8,596 (margin 15 ps)
     - 1,725 (margin 0 ps)
     - run 18's tree
   * - hold buffers after the tree
     - 10,740
     - 2,534
     - 2,534
   * - hold endpoints to repair at global route
     - 290
     - 5,883 (margin 15 ps)
     - 3,873 (margin 10 ps, fitted RC)
   * - hold buffers at global route
     - 359
     - 3,506 and 2,035
     - 3,671
   * - hold buffers in all
     - 11,099 (809 um2)
     - 8,075 (589 um2)
     - 6,205 (452 um2)
   * - cells
     - 83,098
     - 79,389
     - 77,513
   * - standard-cell area
     - 12,324 um2
     - 11,942 um2
     - 11,805 um2
   * - setup at SS, worst and total
     - +7.2 ps, 0
     - -11.9 ps, -551.7 ps
     - -2.7 ps, -2.7 ps
   * - hold at FF after the repair
     - +12.3 ps
     - +8.0 ps
     - +3.7 ps
   * - global-route wire, overflow
     - 840.8 mm, 0
     - 800.6 mm, 0
     - 800.6 mm, 0

The run of hold numbers in run 18 shows a second hold repair at global route (2,035 buffers,
``hold14894`` to ``hold16928``) before the 3,506 that the log reports. Run 19 has none.

The hold buffers of run 19 by path class, against run 16's database as classified in record 13,
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Class
     - Record 13
     - Run 19
   * - scan shift, flip-flop output to a neighbour's SI
     - 8,654
     - 3,874
   * - scan shift on an output that also feeds logic
     - 932
     - 228
   * - macro input pins
     - 794
     - 1,332
   * - functional ``core_clk`` paths to D pins
     - 502
     - 601
   * - input ports to flip-flops
     - 167
     - 120
   * - ``scan_in`` ports to the first SI of a chain
     - 53
     - 50

Diagnosis
=========

The chain order after the tree cut the scan classes by more than half. The macro class grew by 538
buffers; its cause has not been traced. The macro pins need about 50 ps of hold at every corner,
and the repair after the tree now stops at 0 ps, so more of their repair falls to global route,
where buffers are inserted among placed cells.

Setup at global route was met by the setup repair (+0.3 ps in both runs) and then lost during
hold repair. In run 18 the worst path ran from ``u_ssf.u_argmax.step[1]`` through the search logic
to ``u_ssf.u_argmax.alive[185]`` (1,059 ps of data path, capture on the new ``alive`` gate's
branch). In run 19 the worst is the enable of the schedule word's new clock gate, from
``u_bp.schedule_word[77]`` (-2.65 ps). The ECO stage repairs setup by sizing with 10 ps of margin,
and in release 1.0 setup rose from +7.2 ps at global route to +21.3 ps at sign-off, but whether
it recovers these paths is not known.

Run 19 is 205 hold buffers above the release target of 6,000 before the ECO stage, which adds its
own. Its cells (77,513) are below the 78,000 target before the ECO's port buffers and repairs.

The macros' enables were left as they are. Their views charge every clock edge whatever the
enable (about 32 of the 44.2 mW in the macros in release 1.0), so gating them would show no saving
in the sign-off power estimate.

Databases
=========

The SHA-256 of run 19's stage databases is given below. Runs 18 and 19 share all of them up to
the clock tree; run 18's global-route database is
``384db89caa4038dfe2ccd5a6807cf921655ece7a997eaa75130eb2586040c085``.

::

    a3ce052d47d0c26477c58e734b5fcaf9a28ed434bd8715893359ada7cff1bddc  1_2_yosys.v
    27a393c3f8afcc54333f89f72061069c09fde551862332fb3f6a73f8afda7434  1_synth.odb
    d5fe9e40937917b8169e9c4f47f1396d1687e580e1604c7e3b500a2847b83803  2_floorplan.odb
    04efe3ccf32f403d63d6559e6e7bfbeb48d45d84711ffda11d28ac726f9a2ba7  3_place.odb
    74e9dee3e425381fc6bbbc4089a20642360d6ff2437d300efe9608ff8f619d90  4_cts.odb
    95b9f537773367ba05afb9f20a58b878c86fe1b140c88a4ce3698d342a118941  5_1_grt.odb

Not covered
===========

Neither run was routed in detail, taken through the ECO stage or signed off, so power, the routed
cell count, extracted hold and setup, DRC and LVS of release 1.1 are not known. The step from
global route to extraction was measured on release 1.0 (run 17), not on these netlists. The
second hold repair of run 18 and the growth of the macro class were not analysed. Stage times
were longer than in runs 9 to 16 because several runs shared the machine (the global-route stage
took 1 h 23 min in run 18 and 1 h 2 min in run 19, most of it in hold repair).
