=================================================
Run 4: first placement, scan ports and supplies
=================================================

The first full placement (flow of commit eea9f23 before its last two fixes, RTL of 6c866ab) ran
to the end, and the placed report failed::

   slow  max  worst slack   -710.4 ps  total negative slack    -4015.7 ps
   slow max core_clk worst slack -710.436584 ps at scan_out[0]
   slow max link_clk worst slack -654.527832 ps at u_link.u_egress_framer.egress_data[24]$_SDFF_PN0_/SI
   supply pin place14697/VDD not on VDD
   FAIL 11892 supply pins unconnected

Three faults showed. The SDC chose the clock of each scan port from the register behind it, but
the flow reads the SDC before the chains are stitched, so every scan port was timed on
``core_clk``, and the two link-domain chains gave false paths between the clocks. The chains were
cut into stripes across x, so a chain that starts and ends at the west pins crossed the die twice.
The buffers that placement adds after the power grid had no supply connection.

The fixes were a fixed split, chains 0 and 1 on ``link_clk`` and 2 to 15 on ``core_clk``, named
in the SDC and checked by the stitching script; chains in horizontal bands that run east through
the lower half of the band and back west through the upper half, so that both ends lie by the
scan pins; and a ``global_connect`` after detailed placement.

Without the scan ports, the worst core path was -87 ps, from the score table's read data through
the winner's subset to the address of the check-to-generator table, both in the flip sequencer.
