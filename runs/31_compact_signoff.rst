Run 31: sign-off of the compact part
====================================

Run 31 repairs the slew of the test controls' trees that run 30's sign-off
found (finding F4), rebuilds the compact part and signs it off with
``--record`` (commit 57508c2). The settings file changed, so make redid
every stage from the floorplan, in 5 min 9 s. The flow is deterministic.
The floorplan and the placement came out equal to run 30's, and the
global routes carried 32,966 cells before their repair, against 32,965 in
run 30.

Repair
------

For one design repair the case analysis of ``scan_en`` and ``test_mode``
is lifted in both modes, so that the repair sees and buffers their trees,
and then set again as the constraints give it. The repair runs on the
global routes before the grade's own repair, and in the ECO stage after
the ECO's design repair:

.. code-block:: text

   SLEW: global route: 13 slew misses with the test controls free, 0 after repair
   SLEW: ECO: 0 slew misses with the test controls free, 0 after repair

The Vt shares and the hold buffers after the tree and on the global routes
came out as in run 30. In the ECO stage, recovery took 42 of 253 LVT and
SLVT logic cells back to RVT (41 in run 30):

.. list-table::
   :header-rows: 1

   * - Stage
     - RVT
     - LVT
     - SLVT
     - Worst setup, ps
     - Hold buffers (scan links, data, SRAM inputs)
   * - Tree, after recovery
     - 96.2%
     - 3.4%
     - 0.4%
     - 15.1
     - 1,743 (54, 1,010, 679)
   * - Global routes, after recovery
     - 96.5%
     - 3.1%
     - 0.4%
     - 15.7
     - 2,459 (69, 1,687, 703)
   * - ECO, final (33,681 cells)
     - 96.7%
     - 2.9%
     - 0.4%
     - 15.0
     - 2,459 (69, 1,687, 703)

The hold buffers are in the flow's classes, which follow each buffer chain
to the pins it ends on. By the flow's extraction the ECO database has
+15.0 ps of setup and +11.9 ps of hold in ``func``, and +1,813.6 ps at SS
and +2,159.5 ps at FF of setup in ``shift``.

Sign-off
--------

.. code-block:: text

   signoff run signoff/sme_compact.toml --record --out build/signoff-compact   (1,358 s)
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       16 of 16 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

The worst slew is now 253.3 ps at SS (``rebuffer646/A``), against the limit
of 320 ps. Run 30 had given +15.9 ps of setup, +11.6 ps of hold,
63.67 mW, 6,251.2 um2 of cells and 227.4 mm of wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact part (run 31)
     - Release 1.2 (run 24)
   * - Setup slack at SS, TT, FF (func), ps
     - +17.6, +168.1, +247.3
     - +64.7, +203.6, +259.5
   * - Hold slack at FF and SS, ps
     - +11.7, +34.7
     - +12.4, +32.2
   * - Shift setup at SS and FF, ns
     - +1.83, +2.17
     - +1.80, +2.16
   * - Clock insertion and skew at SS, ps
     - 200.5, 36.5
     - 202.3, 38.3
   * - Port-register spread, ps (limit 46.9 ps)
     - 25.6
     - 24.5
   * - Power at TT, workload, mW
     - 63.67 (47.57 SRAMs, estimate)
     - 63.37 (47.57 SRAMs, estimate)
   * - Static drop, VDD and VSS
     - 0.98%, 0.99%
     - 1.41%, 1.21%
   * - Die, um2
     - 16,124
     - 19,106
   * - Utilization after routing
     - 67.8%
     - 56.9%
   * - Placed cells; cell area, um2
     - 33,994; 6,251
     - 33,474; 6,217
   * - Wire, mm
     - 227.4
     - 231.0
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Bench cycles
     - 2,514
     - 2,514

The die goal gives 16,124 um2 against at most 16,130. ``frozen`` found 0
changes to the ports and to the pin order against release 1.2's final
DEF. The mutant draw left the same three survivors as release 1.2's (8,
95 and 104), each with a ``[[fault]]`` that catches it. The static drop is
at most 0.99%, against 3%, with 2.5 and 4 mW per macro, and rests on the
SRAMs' estimated power.

The worst path of each check at SS:

.. code-block:: text

   check                    slack    start -> end
   setup, func              17.6 ps  rf_wr_ready -> u_writeback.count[4]
   hold, func (SS)          34.7 ps  u_issue.row_data[4] -> u_issue.row_data[0]/SI
   output setup, func       81.3 ps  rst_n -> disp_idle
   setup, shift             1.83 ns  u_ahb.reg_addr[1] -> u_regs.counter[6].low_full

At FF the worst hold path is ``u_array.byte_line[6].hop[3].value[7]`` to
``hop[4].value[7]``, with 11.7 ps. The worst setup path at sign-off is in
the class that also led at placement (``rf_wr_ready``, +45.7 ps with ideal
clocks). The worst path of each class at SS, by the worst path of each
end (``scripts/path_classes.py`` on sign-off's timing table):

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Worst, ps
     - Start and end
   * - Accumulator add and bypass
     - 256
     - 24.8
     - ``a3_value[0]`` to ``a3_value[31]``
   * - Array
     - 5,320
     - 24.2
     - ``stage[7].word[1].position[3].carry_flop`` to ``sum_data[41]``
   * - Gather
     - 5,151
     - 29.3
     - ``extract_pointer[0]`` to ``seq_reg[2]``
   * - Gather from ``rf_rd_data`` and ``rf_rd_gnt``
     - 1,304
     - 25.5
     - ``rf_rd_gnt`` to ``seq_waiting[2]``
   * - Other input ports
     - 213
     - 17.6
     - ``rf_wr_ready`` to ``u_writeback.count[4]``
   * - Output ports
     - 181
     - 170.2
     - ``u_reset_sync.port_q`` to ``disp_idle``
   * - Accumulator, other
     - 1,181
     - 242.4
     - ``u_reset_sync.core_q`` to a clock gate's enable
   * - Other registers
     - 7,268
     - 30.5
     - ``u_issue.current_valid`` to ``stage_rd_addr[5]``
   * - Accumulator SRAM inputs
     - 320
     - 327.0
     - ``a3_value[127]`` to bank 0 half 1 ``wdata_in[63]``
   * - Staging SRAM inputs
     - 528
     - 344.4
     - ``u_issue.stage_rd_valid`` to bank 1 ``addr_in[5]``
   * - Accumulator SRAM outputs
     - 4
     - 561.5
     - bank 1 half 0 ``rdata_out[14]`` to ``a2_old[14]``
   * - Staging SRAM outputs
     - 1
     - 577.5
     - bank 1 ``rd_out[249]`` to ``u_issue.word[249]``

Own checks
----------

The compact part's own checks ran on the same database
(``make compact-TARGET``):

.. code-block:: text

   views: PASS (55), views_lef: PASS (5 of 5: size 103.68 x 155.52 um, 587 pins,
                     163 north, 19 south, 403 west, order of 585 pins, layers)
   floorplan: PASS (33)
   clock_tree: PASS   clk insertion 208.5 ps over 10,242 clock pins, skew 38.5 ps; hclk 103.8 ps, 2.7 ps
   vt_mix: PASS       SLVT 0.37% (126 of 33,994 cells), LVT 3.72%, RVT 95.91%
   leakage_tt         cells 10.267 uW, SRAMs 773.4 uW (estimate), 783.667 uW in all
   placed: PASS (7)   455 spares in 35 clusters, 1.48% of the other 30,708 cells,
                      every point within 8.7 um of a cluster
   scan_chains: PASS (9), scan_shift: PASS (10), whitebox: PASS (15)
   reset4state: PASS (7 on RTL, 7 on the netlist)
   eco-handshake      cases 30 of 30 on the netlist (five cases at six periods, 0.9375 to 100 ns),
                      four-phase 49 of 49 on the netlist, stale loads 49 of 49 on RTL and netlist
                      (205 loads under a stale request)
   equivalence        placed netlist EQUIVALENT to the patched RTL (24.7 s)

The SRAMs' 773.4 uW of TT leakage rests on their typical model. Run 30's
database failed sign-off, so this one is the first closure, and its Vt mix
and TT leakage stand for both.

Area saved
----------

The compact part saves 2,982 um2 per instance (19,106 against 16,124 um2,
15.6%), 95,424 um2 over the 32 instances.

Hold and views
--------------

These checks read the sign-off run's activity and timing tables:

.. code-block:: text

   hold-buffers       2,459 buffers, 205.04 um2 (1.32% of the core), 836 uW at TT in the workload
                      by path: port 1,008, SRAM input 867, other clk 525, scan link 59
   hold-gap           worst gap near the margin: placement -20.6 ps, global routes -13.7 ps,
                      extracted wires -4.7 ps; known end u_writeback.slot[8].value[121]/SI -0.6 ps
   sram-timing        register-file clocks 0.9 to 5.7 ps after the registers' mean at FF,
                      staging banks 14.7 and 9.6 ps ahead of it
   check-views-sdc    PASS, 35 of 35 within the limit, largest difference -12.8 ps (shift setup at SS)

The flow's classes (by the pins a buffer chain ends on) and those of
``make hold-buffers`` (by the start and end of the hold path) differ: the
flow counts no port buffer, since every port path's buffers end on a
register or an SRAM pin. The global routes' gap of -13.7 ps exceeds their
margin of 13 ps, which the specification keeps as a departure (Compact
part, Vt and hold): the ECO stage's 8 ps on the extracted wires, with a
gap of -4.7 ps, left no end short, and sign-off found +11.7 ps.

The global router ended with 14 tracks of overflow on 14 edges, none short
of tracks, as in run 30, since both runs share the placement, the tree and
the first routes. The congestion picture
(``doc/sme_compact_congestion.png``) shows the placed and clocked design as
global routing starts.
