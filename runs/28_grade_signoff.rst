Run 28: sign-off of the 1.2 GHz grade
=====================================

Run 28 is the whole sign-off of ``signoff/sme_1200.toml`` with
``--record``, on run 27's database, after the grade's bench copy waits for
the fall of ``rst_n`` (commit ccd777a) and with the grade's own checks and
handshake cases in place (commits d44ae09 and 11c74ca):

.. code-block:: text

   signoff run signoff/sme_1200.toml --record --out build/signoff-1200   (1,437 s)
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       16 of 16 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, 833.3 ps (run 28)
     - Release 1.2, 937.5 ps (run 24)
   * - Setup slack at SS, TT, FF (func), ps
     - +19.9, +146.7, +210.3
     - +64.7, +203.6, +259.5
   * - Hold slack at FF and SS, ps
     - +12.4, +33.4
     - +12.4, +32.2
   * - Shift setup at SS and FF, ns
     - +1.82, +2.17
     - +1.80, +2.16
   * - Clock insertion and skew at SS, ps
     - 204.3, 33.3
     - 202.3, 38.3
   * - Port-register spread, ps (limit 41.7 and 46.9 ps)
     - 20.3
     - 24.5
   * - Power at TT, workload, mW
     - 71.45 (53.44 SRAMs, estimate)
     - 63.37 (47.57 SRAMs, estimate)
   * - Static drop, VDD and VSS
     - 1.06%, 1.09%
     - 1.41%, 1.21%
   * - Placed cells; cell area, um2
     - 34,713; 6,302
     - 33,474; 6,217
   * - Wire, mm
     - 234.4
     - 231.0
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Bench cycles
     - 2,552
     - 2,514

``frozen`` found 0 changes to the ports, pins, pin order, outline and the
layers V7 to M9 against release 1.2's final DEF. The mutant draw left the
same three survivors as release 1.2's (8, 95 and 104), each with a
``[[fault]]`` that catches it. The ``rst_n`` bound keeps 47.7 ps to
``disp_ready`` and 49.8 ps to ``disp_idle`` at SS, and the shift-mode hold
at FF on ``scan_out*`` keeps 73.3 ps at worst.

Worst path of each class at SS, by ``scripts/path_classes.py`` on
``timing/func/SS/sta.tsv``:

.. code-block:: text

   class                                      ends  worst ps  start -> end
   accumulator add and bypass                  256      20.0  u_accum.a3_value[7] -> u_accum.a3_value[21]
   accumulator SRAM inputs                     320     272.5  u_accum.a3_value[67] -> ...bank[1].half[1]...wdata_in[3]
   staging SRAM inputs                         528     217.6  u_issue.stage_rd_bank -> u_staging.bank[1]...ce_in
   gather from rf_rd_data and rf_rd_gnt       1303      33.9  rf_rd_gnt -> u_gather.seq_waiting[1]
   other input ports                           212      25.0  rf_wr_ready -> u_writeback.count[4]
   output ports                                181     173.4  u_reset_sync.port_q -> disp_ready
   array                                      5320      19.9  u_issue.row_first -> u_array.stage[0]...sum_flop.held
   gather                                     5151      23.0  u_gather.extract_pointer[0] -> u_gather.source_count[1]

Own checks
----------

The grade's own checks ran on the same database against this run
(``make grade-1200-TARGET``, the parts of ``make signoff-1.3`` that follow
the sign-off):

.. code-block:: text

   clock_tree: PASS   clk insertion 206.0 ps, skew 34.7 ps; hclk 101.8 ps, 1.2 ps
   vt_mix: PASS       SLVT 1.09%, LVT 3.42%, RVT 95.49% of 34,713 cells
   leakage_tt         cells 18.67 uW, SRAMs 773.4 uW (estimate)
   floorplan: PASS    die 112.86 x 169.29 um; utilization 54.4%, 55.6%, 57.4%
   views: PASS (55), views_lef: PASS (587 pins, 605 shapes), views_sdc: PASS (35)
   hold buffers       2,450: port 1,156, SRAM input 617, other clk 611, scan link 66
   hold gap           placement -14.8 ps, global routes -9.2 ps, extracted -4.0 ps
   scan_chains, scan_shift, reset4state (RTL and netlist), whitebox, placed: PASS
   eco-handshake      cases 35 of 35 on the netlist at seven periods, four-phase 56 of 56,
                      stale loads 56 of 56 on netlist and RTL
