==================================================
Run 10: ECO with buffers on the scan outputs
==================================================

Run 9 failed sign-off on one item, electrical port_buffers, because eight scan outputs were
driven straight from the last flip-flop of their chain. The chains are joined to the ports after
placement, when the flow's port buffering has already run. The ECO stage (``flow/eco.tcl``)
fixes this on the routed database of run 9. It reads ``5_3_fillcell.odb``, puts a
``BUFx2_ASAP7_75t_L`` between every output port and logic that drives it directly, legalizes only
the new cells, places the fillers again and writes ``5_route.odb``, from which the final report
and the GDS are made. Its rule is stricter than the sign-off item, so it buffered ten outputs,
scan_out[0] to scan_out[8] and scan_out[11]. The other six already had a hold buffer of their own.

Three attempts were needed, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Attempt
     - Routing
     - Result
   * - 1
     - incremental, around the wires of run 9
     - stopped after 10 minutes with ``DRT-1231 Pin u_bp.u_store.g_bank[22]...word[0]$_DFF_P_/D
       does not have access point``, on a flip-flop that the ECO did not touch
   * - 2
     - every signal and clock wire removed, the block routed again from the stored guides
     - 0 violations after 7 iterations in 45 minutes, but sign-off failed equiv, structure, power
       and ir (below)
   * - 3
     - as attempt 2, with the port kept on its own net
     - 0 violations after 7 iterations in 45 minutes, sign-off as below

In attempt 2 the buffer took the port's net as its output and the old net, which for
scan_out[3] and scan_out[11] carried the port's own name, as its input. The written netlist
joins a net of a port's name to the port, so both buffers drove their own input::

    FAIL  structure  fail loop: 2 combinational loops not listed under [[allow]] what = "loop":
                     (port_buffer_1), (port_buffer_4)
    FAIL  equiv      fail registers: 154 of 12455 registers' next states differ from the
                     synthesised netlist
    ERROR power      the workload test=workload fails on the final netlist: BENCH FAIL: 17 mismatches

In attempt 3 the port keeps its net, which the buffer drives, and the old driver and loads move
to a new net ahead of the buffer. A netlist written after the edit alone showed each buffer
driving only its port.

Sign-off
========

``signoff run signoff/qdec.toml --record`` on attempt 3 ended::

    SIGNOFF FAIL qdec (not signed off): 27 passed; failed: slack
    fail hold/func/FF: -0.000186 ns (at least 0), u_ssf.u_argmax.g_key[47].level[6]$_DFF_P_/QN to
    u_bp.u_store.g_bank[27].u_bank.g_word[3].g_used.word[5]$_DFF_P_/SI; 1 of 26683 endpoints miss

The electrical, structure and equiv checks now pass. The figures before and after are compared
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 9
     - Run 10
   * - setup slack, func, SS
     - +1.0 ps
     - +7.2 ps
   * - hold slack, func, FF
     - +0.4 ps
     - -0.19 ps (one endpoint)
   * - hold slack, func, SS
     - +25.8 ps
     - +26.2 ps
   * - ports without a buffer
     - 8
     - 0
   * - cells (without taps and fillers)
     - 83,088
     - 83,098
   * - wire length
     - 670.2 mm
     - 670.4 mm
   * - DRC beyond stock markers, router violations
     - 0, 0
     - 0, 0
   * - IR drop
     - 1.90%
     - 1.90%
   * - power on the workload
     - 62.8 mW
     - 62.8 mW

The worst hold endpoint is the same scan input in both runs, and the full reroute moved it by
0.6 ps. It is listed in ``signoff/pending``. The next ECO round on this database adds a hold
buffer on that scan input, which needs only an incremental route if the pin access error of
attempt 1 can be avoided, else another full reroute of about 45 minutes.

The own checks passed on this database: scan shift of all 16 chains in the final netlist, the
layer check on the GDS, and the layout report (SLVT 12.3% of 83,098 cells, core_clk insertion
366 ps mean at SS with 74 ps between earliest and latest register, link_clk 197 ps and 17 ps).

