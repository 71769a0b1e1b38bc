Third whole sign-off: every check but the record
================================================

The flow of commit 1f8a8ad with the grid and placement fixes of run 06, on
RTL d1cf4ff. A later RTL commit (d120e6a) only adds an assertion, and the
rebuilt netlist and tree databases were byte for byte the same. The run took
16 minutes 38 seconds.

Verdict: FAIL, 28 checks passed and 1 failed: ``record``, because
runs/signoff.csv had no row yet.

.. code-block:: text

   setup_slack_func_SS_ns 0.037765    hold_slack_func_FF_ns 0.011843
   setup_slack_shift_SS_ns 1.799482   hold_slack_shift_FF_ns 0.011843
   clock_latency_ns 0.2003            clock_skew_ns 0.0381
   port_skew_ns 0.0276                clock_slew_ps 28.4
   ir_drop_pct 1.0577                 drc_violations 0 (44778 stock markers)
   placed_cells 38871                 utilisation_pct 59.1
   power_mw 63.75                     router_violations 0

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Note
   * - Floorplan
     -
     -
     - 112.86 x 169.29 um, 53.7%
   * - Placement
     - +43.9 (clk), +823 (hclk)
     -
     - 55%
   * - Tree and repair
     - +22.8 / +196.6
     - +36.7 / +14.9
     - 6,934 hold buffers
   * - Global route, after repair
     - +22.2
     - +15.0
     - 829 more hold buffers, overflow 4
   * - Final, extracted
     - +27.0 / +223.2
     - +37.8 / +12.2
     - 0 violations, 227 mm of wire

The project's own checks on this database: insertion 205.6 ps and skew
39.3 ps on clk, 85.0 ps and 6.3 ps on hclk; SLVT 1.29%, LVT 5.52%, RVT
93.19% of 38,871 cells; TT leakage 15.15 uW in cells and 773.4 uW in the
SRAMs (estimate); scan shift passed on all eight chains. The four-state
reset check of the netlist failed on ``scan_out``, which carries data flops
without reset, and went to run 08.

About 7,800 hold buffers are in the block, some 5,000 of them on scan
links, and they take the utilization from 55% placed to 59.1%.
