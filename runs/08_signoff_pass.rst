Fourth whole sign-off: pass
===========================

Run 07's four-state reset check of the netlist found ``scan_out`` unknown
after reset, because every chain ends on a data flop without reset. Each
chain now reaches its port through an AND with ``scan_en``, so ``scan_out``
is 0 in functional mode.

The first build with the gate failed 7 endpoints in the flow. The flow's
functional constraints leave ``scan_en`` free so that shift paths get hold
repair, which made ``scan_en`` to ``scan_out`` a port-to-port path with
64.5 ps of budget before the tree and 27.7 ps after it, against the 101 ps
that it needs. Repair then sized the whole clock: 6,926 cells resized, 4,863
of them swapped to a faster Vt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Gate, no exception
     - Gate, with the exception
   * - Final setup SS / hold FF (ps, flow)
     - +27.0 / +12.2
     - -27.0 / -7.3
     - +14.0 / +10.2
   * - SLVT share, placed cells
     - 1.29%, 38,871
     - 3.06%, 39,637
     - 1.08%, 39,148
   * - TT leakage of the cells (uW)
     - 15.15
     - 26.23
     - 14.86

Fix: the flow's functional constraints (never sign-off's, which hold
``scan_en`` at 0) declare ``scan_en`` to ``scan_out`` a false path, because
``scan_en`` is static in functional mode and the path is timed at 10 ns in
shift mode. Commit f69c376; the ECO stage found nothing left to repair.

The whole sign-off run with ``--record`` took 15 minutes and wrote
runs/signoff.csv:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS sme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.018043 ns (at least 0), u_array.stage[7].word[1].position[2].sum_flop.held$_DFF_P_/QN to u_array.sum_data[40]$_DFF_P_/D
   slack hold/func/SS 0.03829 ns (at least 0), u_issue.row_weights[218]$_DFF_P_/QN to u_array.weight_line[7].carried.hop[0].value[7]$_DFF_P_/SI
   clocks port_skew/func/SS/clk 0.016801 ns (at most 0.046875), u_gather.seq_stride[1]$_DFFE_PP_/CLK at 0.2276, mean 0.2108
   clocks slew/func/TT 27.84 ps (at most 60); 0 of 10326 pins over
   ir drop/VDD 1.0463 % (at most 3), 7.32 mV at sram_clock_buffer_1 (65.394, 32.67)
   ir drop/VSS 1.0251 % (at most 3), 7.18 mV at sram_clock_buffer_1 (65.394, 32.94)
   lvs opens 0 of 42836 nets open
   drc deck ran 258 rules; 0 markers beyond a stock block's (44620 stock markers)

The worst setup path is now the array's resolve adder (+18.0 ps at SS);
hold is +9.8 ps at FF in both modes.

The project's own checks on the same database (``make checks``) all pass:
floorplan and scan plan 33 of 33 (55.2% placed), four-state reset on the
RTL and the netlist 7 of 7 each, clock insertion 234.3 ps and skew 35.3 ps
on ``clk`` with extracted parasitics (70.3 ps and 1.4 ps on ``hclk``), SLVT
1.08% and RVT 93.67% of 39,148 cells, TT leakage 14.86 uW in cells and
773.4 uW in the SRAMs (estimate), and scan shift through all eight chains.
