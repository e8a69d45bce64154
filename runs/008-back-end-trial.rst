=====================================================
Run 8: clock tree and routing trial on run 5's netlist
=====================================================

The back-end hooks in ``flow/back.mk``, ``flow/cts.tcl``, ``flow/route.tcl`` and
``flow/final.tcl`` were tried on the placed database of run 5 (older netlist), at 4 threads, in a
work folder of its own. ``flow/config.mk`` does not include them yet, so CI and ``make`` stop at
placement.

The macro clock pins are taken off before the tree and each macro then gets a BUFx12 fed one
level above the nearest ungated register leaf. Hold is repaired with 15 ps of margin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Run time
     - Peak memory
     - Result
   * - clock tree and repair
     - 17 min
     - 2.5 GB
     - 8,688 hold buffers
   * - global route and repair
     - 19 min
     - 3.8 GB
     - overflow 0, 317 more hold buffers
   * - detailed route, iteration 0
     - 44 min
     - 31 GB
     - 49,624 violations, mostly M2
   * - detailed route, iteration 1
     - 54 min
     - 33.6 GB
     - 12,392 violations
   * - detailed route, iteration 2
     - stopped at 60%
     - 34 GB
     - no result

After global route, setup at the slow corner was -0.1 ps (TNS -0.1 ps), hold +15.8 ps at the
slow and +14.9 ps at the fast corner. The mean register insertion delay of ``core_clk`` was
390 ps slow and 227 ps fast, with register arrivals spread over 359 to 428 ps at the slow corner,
and that of ``link_clk`` 220 and 125 ps. The macro clocks came within -17.5 to +8 ps of the
register mean, except the check-to-generator table (+43 ps slow), whose nearest ungated leaf is
87 um away.

Track assignment crashed (signal 11 in ``FlexTAWorker::initFixedObjs``) because the seven-layer
platform keeps the cut layer V9 and the pad layer above M7 without a via. ``route.tcl`` declares
one as a workaround. The fix belongs in ``flow/setup_stack.py``, which should remove V9 and the
pad layer too, and that needs a rerun from synthesis. No routed database, DRC count or GDS came
out of this trial. The 9,005 hold buffers, mostly on scan inputs, and the routing time on M2 are
the next problems.
