=========================
qdec integration notes
=========================

1 Block
=======

The qdec block is one flat hard macro on ASAP7 that uses metal layers M1 to M7 only. Its core is
200.988 x 201.420 um in a die of 205.308 x 205.740 um (42,240 um2), fixed at RTL freeze (commit
4b317a9). Runs 9 and 10 of the run table were routed in this outline. It abuts the readout aggregator and the Pauli-frame tracker on its south edge,
takes syndrome rounds from the aggregator and sends corrections to the tracker. The processor
carries eight instances. The ports, packets and
registers are specified in the qdec interface datasheet.


2 Pins
======

2.1 South edge
--------------

The stream pins are on the south edge on M5, at a pitch of 1.152 um, and the clock and reset pins
between them at a pitch of 2.304 um. The pin order follows the neighbours' port lists. The readout aggregator's egress port list, from west to east,
is ``agg_data[63:0]`` (bit 63 first), ``agg_valid``, ``agg_ready``. The Pauli-frame tracker's
ingress port list, from west to east, is ``pft_data[63:0]`` (bit 63 first), ``pft_valid``,
``pft_ready``. Each of the block's pins takes the position of the neighbour's pin that it connects
to, so every net runs straight across the abutment. The resulting order is given in the following
table, from west to east.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Position
     - Block pin
     - Neighbour pin
   * - 0 to 63
     - ``ingress_data[63]`` to ``ingress_data[0]``
     - ``agg_data[63]`` to ``agg_data[0]``
   * - 64
     - ``ingress_valid``
     - ``agg_valid``
   * - 65
     - ``ingress_ready``
     - ``agg_ready``
   * - 66
     - ``core_clk``
     - chip clock
   * - 67
     - ``core_rst_n``
     - chip reset
   * - 68
     - ``link_clk``
     - link clock, shared with both neighbours
   * - 69
     - ``link_rst_n``
     - link reset, shared with both neighbours
   * - 70 to 133
     - ``egress_data[63]`` to ``egress_data[0]``
     - ``pft_data[63]`` to ``pft_data[0]``
   * - 134
     - ``egress_valid``
     - ``pft_valid``
   * - 135
     - ``egress_ready``
     - ``pft_ready``

The ingress pins are centred on the west half of the south edge and the egress pins on the east
half, and each stream spans 74.9 um.

2.2 West edge
-------------

The test pins are on the west edge on M4, at a pitch of 0.576 um from 1 um above the core's
south edge, in this order from south to north: ``test_mode``, ``scan_en``, then ``scan_in[k]`` and
``scan_out[k]`` for k = 0 to 15. They stay below the macro column of the west edge. In function the chip ties
``test_mode`` and ``scan_en`` low. The 16 scan chains shift at 100 MHz. Each stays in one clock
domain. Chains 0 and 1 are in the link domain and shift on ``link_clk``, and chains 2 to 15 on
``core_clk``.


3 Clocks and port timing
========================

``core_clk`` runs at 850 MHz (1.176 ns) and ``link_clk`` at 500 MHz (2.0 ns). The two are
asynchronous, and the block synchronizes every signal between them. ``link_clk`` is the clock of
both stream interfaces and reaches the block at the boundary without division or a phase shift.

The block's port budgets assume an input delay of at most 900 ps and an output delay of at most
800 ps against ``link_clk``, counted from the mean clock arrival at the block's registers. The
aggregator's clock-to-output and the wire to an ingress pin must therefore stay within 900 ps, and
the tracker's setup and the wire from an egress pin within 800 ps, with the link clock tree
balanced between the three blocks. Inputs are characterized with a ``BUFx2_ASAP7_75t_L`` driver and
outputs with a 5 fF load.


4 Resets
========

``core_rst_n`` and ``link_rst_n`` are active low and asserted asynchronously. Each is synchronized
inside the block. Each reset must be held low for at least 32 ns, alone or together with the other,
and both clocks must run while either is low. ``link_rst_n`` is the reset that the aggregator and
the tracker share, because after it every side of the link restarts at a packet header. A core reset
alone keeps the link framing intact. After a core reset the host sets TABLES_VALID again, and the
tables need no reload.


5 Power
=======

The supply pins are the block's vertical M7 straps, VDD and VSS, 0.544 um wide, one pair every
21.6 um across the full height. The chip feeds the grid on M7. The block's grid below them uses M1
and M2 rails, M5 straps every 10.8 um and M6 straps every 10.8 um, and M5 straps every 2.16 um over
each macro join its M4 rails.

The static IR drop inside the block is at most 3% of the 0.7 V supply per rail (21 mV), counted from
the M7 pins, with 10.8 mW of macro power. The drops of the two levels add, so the chip's drop down to
the M7 pins comes on top of the block's 3% and must be budgeted at chip level.


6 Metal stack
=============

The block uses M1 to M7 only. The chip omits M8 and M9, and the block's seven-layer set-up removes
M8, V7, V8 and M9 (GDS layers 80, 75, 85 and 90) from the kit's technology LEF and extraction rules
at build time, with V9 and the pad layer above them, and changes nothing else. The routed GDS holds no shape on those layers, and the
kit's decks apply unchanged. Chip integration uses the same set-up, so that the block's abstract and
the chip's technology agree.


7 Hand-off views
================

``make handoff`` builds the routed block and writes its views to ``build/handoff/``, and
``make signoff`` writes them after the sign-off run. None of them is kept in the repository. The
views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``qdec.gds``
     - routed layout, layers up to M7, streamed with the platform's layer map
   * - ``qdec.lef``
     - abstract on the seven-layer technology, with the pins of section 2, the M7 supply pins and
       obstructions on M1 to M7
   * - ``qdec_SS.lib``, ``qdec_TT.lib``, ``qdec_FF.lib``
     - timing model of the functional mode, each written in a session with only that corner loaded
       and without a driving cell on the clock ports
   * - ``qdec.v``
     - final Verilog netlist with scan
   * - ``qdec.spef``
     - extracted parasitics, which serve every corner because the kit's extraction rules have one
   * - ``qdec_func.sdc``, ``qdec_shift.sdc``
     - constraints of the functional and the scan shift mode, in ps and fF
   * - ``setup_stack.py``
     - seven-layer set-up script

The views are checked when they are written: every file present, every port of the netlist in
each Liberty and in the abstract, and no abstract shape above M7. ``make handoff-check-fault``
shows that the check fails on an abstract with an M8 shape.

The following limits of the views are known. The timing models carry the block's own derates (5%
on cells, 10% on macros), so a chip that applies derates to the model counts them twice. Their
``area`` is the sum of the cell areas (19,909 um2 on run 10), not the die, and the supply pins are written
as plain input pins. The scan ports keep their arcs with ``scan_en`` low, and no model of the shift
mode is written. The abstract has no antenna data. The constraints read the port-budget helper of
the sign-off command (``/opt/signoff/sdc.tcl``), which must be installed where they are read.

The seven-layer set-up script is handed over with the views, so that the chip builds the same
technology files from its own installed kit.
