Run 39: sign-off of the low-power part's revision B
===================================================

Run 39 signed off layout 38a, the low-power part's revision B, built by
the flow of commit c973ff6 in run 38, with ``--record``, and ran every own
check of ``make signoff-1.6`` on its database, on this machine with 8
threads. The build folder was a copy of run 37's (a fresh clone of
f83e379), in which only the low-power part's tree stage and the stages
after it ran again; the compact part's database, views and sign-off
report are run 37's, whose final DEF is byte-equal to run 36's.

Sign-off
--------

.. code-block:: text

   signoff run signoff/sme_low_power.toml --record --out build/signoff-low-power   (1,589 s)
   PASS  frozen       4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       19 of 19 items passed, 729 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_low_power: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B (run 39)
     - Revision A (run 35)
     - Compact part (run 31)
   * - Block power at TT, workload, mW
     - 41.72 (goal at most 46.0)
     - 41.65
     - 63.67
   * - Setup slack at SS, TT, FF (func), ps
     - +15.2, +165.5, +246.8
     - +11.5, +167.2, +247.7
     - +17.6, +168.1, +247.3
   * - Hold slack at FF and SS, ps
     - +12.5, +33.5
     - +10.8, +34.5
     - +11.7, +34.7
   * - Shift setup at SS and FF, ns
     - +1.73, +2.12
     - +1.72, +2.12
     - +1.83, +2.17
   * - Mean ``clk`` arrival at SS (``clocks``), ps
     - 203.2
     - 220.8
     - 200.5
   * - Port-register spread at SS, ps (limit 46.9 ps)
     - 13.1
     - 15.6
     - 25.6
   * - Worst slew at SS, ps (limit 320 ps)
     - 256.3
     - 241.6
     - 253.3
   * - Static drop, VDD and VSS
     - 0.54%, 0.57%
     - 0.59%, 0.57%
     - 0.98%, 0.99%
   * - Die, um2
     - 16,124
     - 16,124
     - 16,124
   * - Cell area, um2; wire, mm
     - 6,256; 228.4
     - 6,272; 228.3
     - 6,251; 227.4
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

``frozen`` found no change to the ports, pins, pin order and outline
against the compact part's final DEF. ``routing`` found 0 violations, 0
opens and 0 shorts; the global routes ended with 7 tracks over on 7
edges, none short of tracks (34,615 on 2,925 edges at the first routes).
The mutant draw left survivors 8, 95 and 104, as before, and ``faults``
passed 19 of 19. The gate-level runs on the routed netlist with delays
(``gatesim``, 12 tests from 4 start states) each print 6 wait states on a
core register read at 0.9375 ns, 48 of 48; the back-to-back figure of
``test=ratio_back_to_back`` is not among those runs and was not measured
on this netlist.

The worst path of each class at SS (``scripts/path_classes.py`` on
sign-off's timing table), against run 35's:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Revision B, ps
     - Revision A, ps
     - Start and end in revision B
   * - Accumulator add and bypass
     - 256
     - 23.2
     - 24.3
     - ``a3_value[81]`` to ``a3_value[95]``
   * - Array
     - 5,320
     - 18.6
     - 21.4
     - ``stage[7].word[3].position[2].carry_flop`` to ``sum_data[83]``
   * - Gather
     - 5,150
     - 24.2
     - 26.9
     - ``u_queue.queue_read[0]`` to ``queue[2].left[2]``
   * - Gather from ``rf_rd_data`` and ``rf_rd_gnt``
     - 1,304
     - 28.4
     - 25.6
     - ``rf_rd_gnt`` to ``seq_waiting[2]``
   * - Other input ports
     - 213
     - 15.2
     - 11.5
     - ``rf_wr_ready`` to ``u_writeback.count[4]``
   * - Output ports
     - 181
     - 210.6
     - 200.4
     - ``u_reset_sync.port_q`` to ``disp_idle``
   * - Accumulator, other
     - 1,193
     - 184.5
     - 218.4
     - ``a1_take_near2`` to ``a2_old[43]``
   * - Other registers
     - 7,272
     - 74.1
     - 40.5
     - ``u_gather.head_pointer[1]`` to ``u_issue.credits[4]``
   * - Accumulator SRAM inputs
     - 320
     - 445.5
     - 361.6
     - ``a3_value[9]`` to bank 0 half 0 ``wdata_in[9]``
   * - Staging SRAM inputs
     - 528
     - 348.3
     - 367.7
     - ``u_issue.stage_rd_bank`` to bank 1 ``we_in``

The worst setup path is again ``rf_wr_ready`` into the writeback count,
3.7 ps better than in revision A and 2.4 ps short of the compact part's.

Clock at the boundary and tree
------------------------------

.. code-block:: text

   make low-power-check-clock-files
   clock  corner side    part_ps reference_ps difference  status
   clk    SS     early     162.4        159.1       +3.4  PASS
   clk    SS     late      194.7        191.0       +3.7  PASS
   clk    FF     early     100.9         98.0       +2.9  PASS
   clk    FF     late      119.3        116.0       +3.3  PASS
   clock_files: PASS, every arrival within 5 ps

``make low-power-tree-levels`` and ``make compact-tree-levels`` on the
signed-off databases, with the hand-off's constraints without drivers and
its extracted wires (late arrivals in ps at SS; buffers, gates and
registers of each level):

.. list-table::
   :header-rows: 1

   * - Level
     - Compact part
     - Revision B
   * - 1
     - root at the centre, input at 3.9
     - root at the centre, input at 2.8
   * - 2
     - 6 buffers, input at 39.1
     - 7 buffers and 1 gate, input at 39.7
   * - 3
     - 17 buffers, 20 gates
     - 13 buffers, 14 gates
   * - 4
     - 43 buffers, 26 gates
     - 46 buffers, 35 gates
   * - 5
     - 192 buffers, 19 gates, 4,547 registers at 187.7
     - 190 buffers, 19 gates, 3,223 registers at 190.9
   * - 6
     - 211 buffers, 9 gates, 5,119 registers at 191.7
     - 302 buffers, 15 gates, 5,852 registers at 195.0
   * - 7
     - 34 buffers, 576 registers at 197.7
     - 66 buffers, 1,167 registers at 198.3

The tree is as deep as the compact part's, with 625 buffers on ``clk``
(the six SRAM clock buffers among them) against the compact part's 504
and revision A's 493. The own script gives
``clk`` insertion 201.5 ps and skew 26.7 ps at SS (compact part 208.5 and
38.5 ps, revision A 237.6 and 34.6 ps).

The reference register and the capture registers of each input group at
FF, late against late, in ps:

.. list-table::
   :header-rows: 1

   * - Port group (registers)
     - Compact part: mean, latest
     - Revision B: mean, latest
     - Revision A: mean, latest
   * - ``rf_rd_data`` (1,280)
     - +0.3, +5.6
     - -0.9, +5.8
     - +0.5, +8.0
   * - ``rf_rd_gnt`` (46)
     - +1.7, +3.9
     - +2.0, +3.1
     - -5.4, -2.5
   * - ``rf_wr_ready`` (23)
     - +11.7, +14.0
     - +2.9, +5.6
     - +5.5, +10.0
   * - ``disp_valid``, ``disp_instr`` (104)
     - +2.2, +4.9
     - -0.9, +3.0
     - -2.2, -1.2

All 1,280 ``rf_rd_data`` registers sit at depth 5 again, as in the
compact part. Two figures lie a fraction of a ps over the compact part's:
the latest ``rf_rd_data`` register (+0.2 ps) and the mean of the 46
``rf_rd_gnt`` registers (+0.3 ps).

SRAM clocks
-----------

``make low-power-sram-timing`` on the signed-off database (the flow's
extracted wires, input drivers as in sign-off), with the new lead over
the registers that launch into each macro:

.. code-block:: text

   pin at FF, ps             revision B   revision A   launching registers: mean lead, least lead
   register files, wclk      102.1-108.0  109.5-114.7  72 each: 22.7 to 27.6, 15.8 to 20.4
   register files, rclk      102.2-108.3  109.5-115.1  8 each:  11.8 to 17.9, 11.4 to 17.5
   staging bank 0, bank 1    100.4, 98.3  102.7, 104.2 272 each: 21.3 and 23.4, 19.7 and 21.8
   clk registers, mean       120.2        131.2

Every macro clock pin arrives earlier than in revision A. The pins lead
the mean ``clk`` register by 11.9 to 18.0 ps (register files) and 19.7
and 21.9 ps (staging), against revision A's 16.1 to 21.7 and 27.0 and
28.5 ps, so revision A's leads over the mean are not kept: layout 38b,
which fed the buffers a level higher and reached them, moved the
reference register 3.1 ps later at FF and failed the boundary (run 38).
The SRAM-input hold buffers are 69, against 192 in revision A and 867 in
the compact part. The worst gate-enable paths are 220.6, 219.9 and
258.7 ps of setup at SS and 119.7, 137.9 and 151.6 ps of hold at FF
(read, write and chip gates). The macro inputs keep 336.9 ps of setup or
more at SS and 17.7 ps of hold or more at FF.

Hold
----

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Revision B
     - Revision A
     - Compact part
   * - After the tree, after the global routes, after the ECO stage (flow)
     - 856, 1,772, 1,772
     - 1,696, 2,499, 2,499
     - 1,743, 2,459, 2,459
   * - Port paths (``make hold-buffers``)
     - 1,107 on 546 ends
     - 1,615 on 692 ends
     - 1,008 on 448 ends
   * - of them ``rf_rd_data``, ``disp_instr``, ``ahb_hwdata``
     - 884, 137, 63
     - 1,380, 150, 64
     - 769, 148, 64
   * - SRAM inputs
     - 69
     - 192
     - 867
   * - Other ``clk`` paths
     - 548
     - 661
     - 525
   * - Scan links
     - 48
     - 31
     - 59
   * - All: area, power in the workload
     - 1,772: 146.3 um2, 567 uW
     - 2,499: 211.3 um2, 900 uW
     - 2,459: 205.0 um2, 836 uW

By the flow's own classes, which follow each buffer chain to the pins it
ends on (so a port path's buffers count as ``data``), the tree stage left
856 (scan links 39, data 779, SRAM inputs 38) and the global routes 1,772
(59, 1,645 and 68); the ECO stage added none.

The margins are the compact part's, 13, 13 and 8 ps. ``make
low-power-hold-gap`` gives worst gaps, among the ends within 40 ps of the
margin, of -12.1 ps on the placement estimate, -9.1 ps on the global
routes and -5.0 ps on the extracted wires. The rule of the worst gap plus
2 ps would ask 14.1, 11.1 and 7.0 ps; the margin after the tree lies
1.1 ps under it, and the global routes repair every end again to 13 ps.
The ECO stage found no end short (``ECO: failing before: setup 0 hold 0``)
and added no buffer, and sign-off found +12.5 ps of hold at FF. The
block has 578 hold buffers of room under the cap of 2,500 (428 under the
revision's budget of 2,350).

The port class still has 99 buffers more than the compact part's, all on
``rf_rd_data`` (115 more) and fewer elsewhere. Its median timed skew is
23.2 ps (compact part 17.8, revision A 23.3), its library hold time
3.7 ps (4.5, 7.5) and its bare path 18.0 ps (18.8, 14.0): the hold time
came back with the sharper edges, and the bare paths with the placement,
but the timed skew, taken against the reference register's early
arrival, did not fall with the offsets.

Own checks
----------

Every own check of ``make signoff-1.6`` ran on revision B's database
after the record run, one after another, and passed, but the targets
check, which is open on three items listed in ``signoff/pending``:

.. code-block:: text

   compact-tree-levels        levels, feeds and port groups: written
   low-power-checks           floorplan 33, reset4state 7, reset4state_netlist 7, clock_tree 4,
                              vt_mix 2, leakage_tt 3, scan_chains 9, scan_shift 12, whitebox 17: PASS
   low-power-check-placed     placed 7: PASS
   low-power-check-views-lef  views_lef 3: PASS
   low-power-sram-timing      arrivals, leads and launching registers, worst paths, gate enables
   low-power-gated-clock-checks  macro_clocks 19, same_row 4: PASS; eco netlist EQUIVALENT to its RTL
   low-power-check-clock-files  4 of 4 within 5 ps: PASS
   low-power-tree-levels      levels, feeds and port groups: written
   low-power-check-views-sdc  views_sdc 35: PASS
   low-power-hold-buffers     1,772 buffers classed
   low-power-hold-gap         worst gaps -12.1, -9.1, -5.0 ps
   low-power-revision-b       revision_b: OPEN (20 passed, 3 open, 0 failed)
   low-power-eco-handshake    eco_cases_netlist 30, eco_four_phase_netlist 49, eco_stale_load 49,
                              eco_stale_load_netlist 49: PASS
   compact-power-groups, low-power-power-groups   eco and place: PASS
   low-power-check-clock-files-bad, low-power-tree-levels-bad   PASS (each fails on its bad input)

The views were written again in run 38 (``make low-power-views``; views
55 and views_lef 3 passed). The Vt mix is SLVT 0.18%, LVT 3.91% and RVT
95.90% of 33,513 cells; TT leakage 9.19 uW in the cells and 773.4 uW in
the SRAMs (estimate). The macro clock edges per pin are those of revision
A on RTL and on the routed netlist (25 on each ``rclk``, all in reset;
1,113 on each ``wclk``; 569 on each staging clock; none in the idle
window), and the scan shift counts no macro clock edge while ``scan_en``
is high.

``make low-power-revision-b`` (``scripts/revision_b.py``, new in this
run) holds the revision to its targets: the tree's depth, sign-off's mean
``clk`` arrival and the own script's skew against the compact part's,
each port group's capture registers at FF against the compact part's,
every macro clock pin against revision A's, and the hold-buffer budget.
It was seen to fail on revision A's reports (depth 8, mean arrival
220.8 ps, ``rf_rd_data`` +0.5 and +8.0 ps, 2,499 hold buffers). On
revision B three items fail and stand in ``signoff/pending`` with their
figures and causes: the mean ``clk`` arrival (203.2 against 200.5 ps),
the latest ``rf_rd_data`` register (+5.8 against +5.6 ps) and the mean
``rf_rd_gnt`` register (+2.0 against +1.7 ps).

Power
-----

``make compact-power-groups`` and ``make low-power-power-groups`` split
the TT power of each routed netlist, on the bench's activity on that
netlist, by group, in mW (the compact part's report is run 37's layout,
read again in this run):

.. code-block:: text

   group                      workload, compact  workload, rev. B  idle, compact  idle, rev. B
   macro clock edges                 28.678            6.465           28.678         0.000
   macro leakage                      0.773            0.773            0.773         0.773
   macro data pins                    0.117            0.117            0.000         0.000
   stated macro power                18.000           18.000           18.000        18.000
   clock network                      3.018            3.315            0.844         0.810
   registers                          7.679            7.748            0.773         0.775
   logic                              4.679            4.833            0.342         0.346
   hold buffers                       0.827            0.565            0.477         0.516
   total                             63.772           41.818           49.888        21.221

Against revision A (run 37: 41.747 and 21.421 mW), the clock network
draws 0.31 mW more for the sharper tree's 625 ``clk`` buffers and the
hold buffers 0.33 mW less in the workload; in the idle window the port
buffers on ``rf_rd_data``, 884 against 1,380, take the hold buffers'
power from 0.75 to 0.52 mW. Sign-off's ``power_mw`` is 41.72 mW, 0.23%
under this report's total. As H5 expected, the revision saves nothing.
The macro clock edges per pin are those of revision A.

On the placed database, which is revision A's placement byte for byte
(``build/low_power/place/sme.def``), ``make low-power-power-groups
POWER_STAGE=place`` gives run 37's figures again: 61.143 mW for the
compact part and 38.897 mW for the low-power part in the workload.

Bad inputs: ``make low-power-check-clock-files-bad`` failed revision A's
clock files by 18.3 to 36.5 ps and ``make low-power-tree-levels-bad``
stopped on the written constraints without their reference register, as
they must; ``scripts/revision_b.py`` failed on revision A's reports, read
by hand from run 37's build (5 items failed).

CI
--

``.ci/run`` with an empty HOME passed 20 of 20 steps from an empty
``build/`` on a fresh clone of e170bef, in 688 s, beside a ``make
signoff`` from a fresh clone of 0588fde. The low-power part's four steps
took 90, 22, 132 and 70 s (place, equivalence of the placed netlist,
sign-off's early run, placed-design check).
