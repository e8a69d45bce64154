================================================================================
Runs 27 and 28: repairs of release 1.2, laid out from synthesis
================================================================================

Four faults of release 1.2 change the laid-out block: a core reset completed an egress packet that
had not started, each domain's reset was asserted asynchronously into registers that take it
synchronously, a check listed twice in one half of a generator's list flipped sigma once, and the
Gray pointer bits launched by ``core_clk`` were bounded at a full core period. The reset repair
changes the reset tree of every register, so the repairs are laid out in one new run from
synthesis and not as an ECO. The release 1.2 ECO is folded into the RTL first (686f0ee).

Repairs and their tests
=======================

Each RTL repair has a test that fails on the RTL before it and passes after it. The before runs
were made on a copy of the tree with only that repair undone. The results are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Repair (commit)
     - Test
     - Before
     - After
   * - egress framer starts a packet only when its first word can be loaded (97b307e)
     - bench +test=reset_packets, core resets that meet unstarted packets
     - ``BENCH FAIL: 4 mismatches``: ``word 0 received 9300002f00040008 expected 8000000000000080``,
       and after two core resets ``8066000000000080`` against ``9f00000000080008``
     - ``BENCH PASS``, 52 checks
   * - sigma takes the XOR of a half's check indices (68051b4)
     - bench +test=other_type, case set ``z_twice``
     - ``BENCH FAIL: 1 mismatches``: ``word 0 received 8001000a01000001 expected 8001000a01010022``
     - ``BENCH PASS``, 17 checks
   * - resets asserted on a clock edge (ffc0de1, 5c7dbed)
     - ``make reset-arrival``, fault case ``reset_sync.async_assert``
     - ``RESET_ARRIVAL ERROR 280.371 ns, egress stream: A word 7 is b4b4b4b4b4b4b4b4,
       000000000000a7a7 expected``
     - ``reset_arrival rtl: BENCH PASS``, all 17 egress words of the case as sent
   * - Gray pointers from ``core_clk`` at 588 ps (65ee8b5)
     - sign-off crossings and timing of run 28
     - bound 1,176 ps
     - not yet run

The bench's reset tracker used to treat every answer queued before a core reset as optional, so
the unstarted response passed. It now follows the reset table of the interface datasheet: the
packet whose first word is offered completes, one started within six link edges of the reset's
effect may, and every other queued answer must not appear. With the tracker change alone, the
framer before the repair still passed the old stimulus, so the new cases are needed as well.

The reset repair was reviewed again by working cases through the plan (design review R36 to R41).
R36 showed that the link side's pointer step at the edge at which the port gate falls could reach
the core's parser before its flush, because the link domain's reset, and with it ``link_active``,
now asserts two link edges after the pin. ``link_active`` is now synchronized from the port gate
(5c7dbed). The bench passed 15 of 15 items after that change.

Run 27
======

Run 27 started ``make final`` at 3ff76ce in a clean clone with an empty build folder at 12 threads.
Its placement check stopped it::

    place_checks: Warning: There are 2 unconstrained endpoints.
    place_checks:   u_core_reset.u_sync.first_stage$_DFF_P_/D
    place_checks:   u_link_reset.u_sync.first_stage$_DFF_P_/D
    place_checks: FAIL 3 lines of unconstrained endpoints

The reset pins now reach the D pins of the synchronizers' first stages, and the pins have no input
delay in the flow. a594f03 refers each reset to its own clock with a zero input delay in the flow
only; the bound of 1,176 ps without hold still applies. ``signoff run --early`` on CI's placed
database then passed its ``constrained`` check with the note ``timed by set_max_delay alone, with
no port budget: core_rst_n, link_rst_n``.

Run 28
======

Run 28 is ``make final`` at a594f03 in a clean clone with an empty build folder at 12 threads,
started at 10:03 UTC. Synthesis gives 70,602 cells, of which 64,766 logic cells (62,010 in release
1.1). The flip sequencer's sigma update accounts for most of the rise (2,084 XOR and XNOR cells in
the unit). The placed block has 69,537 cells, SLVT 13.4%, utilization 46.3%, setup -2.7 ps at
``u_ssf.u_sequencer.syndrome_n[19]`` (path from the score table's read through the subset parity
and the XOR of the slot indices) and no unconstrained endpoint. After the clock tree the flow's
repair reached setup +0.58 ps with 2,533 hold buffers.

Not run
=======

- Run 28 was not yet routed or signed off when this record was written.
