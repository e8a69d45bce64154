=================================================
Run 2: floorplan stopped on emptied clock crossings
=================================================

The first floorplan swapped every DFFHQN flip-flop for the scan flip-flop SDFH inside the
floorplan step, after the SDC had been read. The macro placement step then stopped::

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 346 STA-0562

The SDC written after the swap held ``set_max_delay -ignore_clock_latency -from -to
[get_clocks core_clk]`` with an empty ``-from``. The exceptions of the FIFO words and of the
synchronizers had been bound to the DFFHQN cells, and the swap destroyed those cells and made new
ones of the same names, so the exceptions lost their objects. OpenDB cannot swap the master in
place, because SDFH has two pins more than DFFHQN.

The swap became its own step on the synthesized database, before the floorplan reads the SDC, so
that every exception binds to the scan flip-flops. The SDC also stops the run when an exception's
objects match nothing, so the fault cannot return unseen.
