Run 35: sign-off of the low-power part
======================================

Run 35 rebuilt the compact part and the low-power part from synthesis on a
new machine with an empty ``build/``, from commit e30407a, and signed off
the low-power part with ``--record``. The first sign-off failed on
``faults`` alone. The fault harness was mended in b6dddba, and the second
sign-off passed on the same layout. Commit 19cb49e holds its record.

Flow
----

``make low-power-views`` ran with 8 threads. The stages took 8, 14, 30,
45, 53, 21 and 19 s from synthesis to the ECO stage. The flow is that of
commit ba5137b, run 33's chosen flow, and it gave run 33's hold-buffer
counts again: 1,696 after the tree and 2,499 after global routing and
after the ECO.

.. code-block:: text

   VT: tree, after recovery: 31229 cells RVT 30147 (96.5%) LVT 1013 (3.2%) SLVT 69 (0.2%)
   HOLD: tree: 1696 hold buffers scan_link 29 data 1524 sram 143 port 0 other 0
   VT: global route, after recovery: 32946 cells RVT 31901 (96.8%) LVT 984 (3.0%) SLVT 61 (0.2%)
   HOLD: global route: 2499 hold buffers scan_link 37 data 2300 sram 162 port 0 other 0
   ECO: failing before: setup 0 hold 0 slew 0 capacitance 0
   ECO: 0 nets routed again

The first global routes overflowed 33,877 tracks on 3,023 edges, 2,374
of them short of tracks. The router's own passes left 4 tracks on 4
edges, none short of tracks, and the incremental routes after the repairs
38 tracks. The congestion picture (``doc/sme_low_power_congestion.png``)
shows the band in front of the staging banks' pins, as in the compact
part, and no hot spot away from the macro pin edges. Detailed routing
ended with 0 violations.

First sign-off: faults
----------------------

The first ``signoff run signoff/sme_low_power.toml --record`` passed 29
checks and failed ``faults`` on five of nineteen faults (2,446 s):

.. code-block:: text

   FAIL  faults       14 of 19 items passed, 1709 s
        fail mutant_tile_count_bit3: the command exited with 2 and did not print 'tile rows not at their stated place'
        fail mutant_credit_count_carry: the command exited with 2 and did not print 'counters off their event count'
        note: the project is over 3 GB, so its copies lack 265 built files of over 1 MB; ...

Each mutant fault patches ``rtl/`` and ran ``make low-power-whitebox``,
which goes through ``low-power-TARGET`` and so needs release 1.2's
spare-cell ECO. In sign-off's copy of the project the patched RTL changed
that chain's inputs, so each fault laid out release 1.1 again from
mutated RTL, and five of them stopped in the spare-cell ECO before the
white-box check ran. The other four mutant faults passed only after the
same rebuild. The compact part's faults run the white-box bench at the
top level and never met this. Commit b6dddba adds ``low-power-rtl-TARGET``,
which needs the part's sources alone, and the faults that check the RTL
call it. No check and no fault's patch changed.

Sign-off
--------

.. code-block:: text

   signoff run signoff/sme_low_power.toml --record --out build/signoff-low-power   (1,724 s)
   PASS  crossings    11 of 11 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       19 of 19 items passed, 672 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_low_power: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power part (run 35)
     - Compact part (run 31)
   * - Block power at TT, workload, mW
     - 41.65 (goal at most 46.0)
     - 63.67
   * - Setup slack at SS, TT, FF (func), ps
     - +11.5, +167.2, +247.7
     - +17.6, +168.1, +247.3
   * - Hold slack at FF and SS, ps
     - +10.8, +34.5
     - +11.7, +34.7
   * - Shift setup at SS and FF, ns
     - +1.72, +2.12
     - +1.83, +2.17
   * - Clock insertion and skew at SS, ps
     - 220.8, 31.1
     - 200.5, 36.5
   * - Port-register spread, ps (limit 46.9 ps)
     - 15.6
     - 25.6
   * - Worst slew at SS, ps (limit 320 ps)
     - 241.6
     - 253.3
   * - Static drop, VDD and VSS
     - 0.59%, 0.57%
     - 0.98%, 0.99%
   * - Die, um2
     - 16,124
     - 16,124
   * - Utilization after routing
     - 67.9%
     - 67.8%
   * - Placed cells; cell area, um2
     - 34,014; 6,272
     - 33,994; 6,251
   * - Wire, mm
     - 228.3
     - 227.4
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Bench cycles
     - 2,514
     - 2,514

``frozen`` found 0 changes to the ports, the pins, their order and the
outline against the compact part's final DEF. ``goals`` gave 41.655 mW
against at most 46.0 mW, 16,124 um2 against at most 16,130 um2 and an
issue interval of 8. The mutant draw left survivors 8, 95 and 104, as in
releases 1.2 and 1.4, and faults passed 19 of 19, among them the three
faults of the macro gates (a chip gate held open, a read gate on the
write enable, and macro gates opened by ``scan_en``).

Sign-off's power split is 16.79 mW internal, 6.08 mW switching and
0.78 mW leakage, or by kind 25.37 mW in the macros (the 18 mW stated for
them included), 7.72 mW sequential, 5.60 mW combinational and 2.96 mW in
the clock network. ``power`` reads the same gated activity that the
simulation shows: the register files' internal power fell from 5.748 to
1.308 mW each and the staging banks' from 2.877 to 0.657 mW. The static
drop falls with the macros' power.

The worst path of each class at SS (``scripts/path_classes.py`` on
sign-off's timing table):

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Worst, ps
     - Start and end
   * - Accumulator add and bypass
     - 256
     - 24.3
     - ``a3_value[34]`` to ``a3_value[51]``
   * - Array
     - 5,320
     - 21.4
     - ``stage[7].word[3].position[2].carry_flop`` to ``sum_data[82]``
   * - Gather
     - 5,150
     - 26.9
     - ``u_queue.queue_read[1]`` to ``queue[1].left[2]``
   * - Gather from ``rf_rd_data`` and ``rf_rd_gnt``
     - 1,305
     - 25.6
     - ``rf_rd_gnt`` to ``seq_waiting[2]``
   * - Other input ports
     - 213
     - 11.5
     - ``rf_wr_ready`` to ``u_writeback.count[4]``
   * - Output ports
     - 181
     - 200.4
     - ``u_reset_sync.port_q`` to ``disp_idle``
   * - Accumulator, other
     - 1,193
     - 218.4
     - ``u_reset_sync.core_q`` to bank 0 half 0's write gate enable
   * - Other registers
     - 7,271
     - 40.5
     - ``u_gather.head_pointer[0]`` to ``u_issue.credits[4]``
   * - Accumulator SRAM inputs
     - 320
     - 361.6
     - ``a3_value[31]`` to bank 1 half 0 ``wdata_in[31]``
   * - Staging SRAM inputs
     - 528
     - 367.7
     - ``u_issue.stage_rd_bank`` to bank 1 ``we_in``

The worst setup path is in the class that led in the compact part
(``rf_wr_ready``), 6.1 ps worse. The macro gates' enables now end the
class "accumulator, other", with 218.4 ps from the core reset, which holds
every gate open. The macros' own inputs gained 23 to 35 ps of setup
from their earlier clocks.

Own checks
----------

Every own check of ``make signoff-1.5`` ran on the low-power part's
database after the record run, beside the sign-off runs of run 36, and
passed:

.. code-block:: text

   low-power-checks           floorplan 33, reset4state 7, reset4state_netlist 7, clock_tree 4,
                              vt_mix 2, leakage_tt 3, scan_chains 9, scan_shift 12, whitebox 17: PASS
   low-power-check-placed     placed 7: PASS
   low-power-views            views 55, views_lef 3: PASS
   low-power-check-views-sdc  views_sdc 35: PASS
   low-power-sram-timing      arrivals and leads at SS and FF, worst paths, gate enables
   low-power-gated-clock-checks  macro_clocks 19, same_row 4: PASS; eco netlist EQUIVALENT to its RTL
   low-power-hold-buffers     2,499 buffers
   low-power-hold-gap         worst near-margin gaps -14.8, -9.0, -4.8 ps
   low-power-eco-handshake    eco_cases_netlist 30, eco_four_phase_netlist 49,
                              eco_stale_load 49, eco_stale_load_netlist 49: PASS
   equiv-gated                the low-power RTL EQUIVALENT to release 1.2's patched RTL,
                              the macro gates folded into the enables

.. list-table::
   :header-rows: 1

   * - Own check
     - Low-power part (run 35)
     - Compact part (run 31)
   * - Clock insertion and skew, ``clk`` at SS (own script)
     - 237.6 ps, 34.6 ps
     - 208.5 ps, 38.5 ps
   * - Vt mix
     - SLVT 0.18%, LVT 3.69%, RVT 96.13% of 34,014
     - SLVT 0.37%, LVT 3.72%, RVT 95.91%
   * - TT leakage, cells and SRAMs (estimate)
     - 8.77 uW, 773.4 uW
     - 10.27 uW, 773.4 uW
   * - Utilization at floorplan, placed, routed
     - 64.3%, 65.7%, 67.9%
     - 64.3%, 65.7%, 67.8%
   * - Hold buffers: port, SRAM input, other ``clk``, scan link
     - 1,615, 192, 661, 31 (2,499, 211.3 um2, 900 uW)
     - 1,008, 867, 525, 59 (2,459, 205.0 um2, 836 uW)
   * - Views' constraints against sign-off, largest difference
     - -14.0 ps (shift setup at SS); -5.8 ps in ``func``
     - -12.8 ps; -11.9 ps in ``func``

The macro clock edges per pin in the workload (2,515 cycles) are equal on
the RTL and on the routed netlist: 25 on each ``rclk`` (all in reset),
1,113 on each ``wclk`` (1,088 writes and 25 in reset) and 569 on each
staging clock (544 accesses and 25 in reset), and none in the idle window
of 195 cycles (2,176.170 to 2,359.080 ns). The scan shift on the routed
netlist counted no macro clock edge in the 1,527 shift cycles outside
reset, with 1,306 macro enables high in them. The bench's random and
chain runs read and write one register-file row at one edge 26 and 76
times on the RTL, and sign-off's ``gatesim`` passes both runs on the
routed netlist with delays.

``make low-power-sram-timing`` on the tree stage, with estimated wires,
and on the signed-off database, against the same script on the compact
part's databases, both rebuilt in this run:

.. code-block:: text

   arrival at FF, ps          after the tree             signed-off database
                              compact      low-power     compact      low-power
   register files (8 pins)    134.8-142.2  124.4-132.5   118.8-123.6  109.5-115.1
   staging bank 0, bank 1     116.7, 118.1 115.6, 117.1  103.3, 108.3  102.7, 104.2

After the tree the register files lead the registers' mean arrival by
11.7 to 19.8 ps in the low-power part and trail it by 2.6 to 10.1 ps in
the compact part. On the signed-off database they lead by 16.1 to
21.7 ps, and the staging banks by 28.5 and 27.0 ps. The compact part's
signed-off arrivals were read in run 37, on a rebuild whose final DEF is
byte-equal to this run's; there its register files trail the registers'
mean by 0.9 to 5.7 ps.

The worst gate-enable paths (setup at SS, hold at FF) are 212.6 and
113.9 ps into the read gates, 207.7 and 143.5 ps into the write gates and
246.0 and 151.3 ps into the chip gates. The worst setup path of each of
the first two starts at the core reset, which holds every gate open.

Bad inputs: ``make low-power-macro-clocks-bad`` failed the compact part's
netlist on unused and idle edges and on shift edges, and the RTL with the
macro gates' test enable on ``scan_en`` on shift edges, as it must.
``make low-power-rtl-same-row-bad`` failed the workload run, which reads
no row outside reset. ``make equiv-gated-bad`` refuted a copy with a read
gate on the write enable. ``make compact-power-groups-bad`` and
``make low-power-power-groups-bad`` failed on a run without an idle
window and on another netlist's activity.

Power
-----

``make compact-power-groups`` and ``make low-power-power-groups`` (the
scripts of 4ec1563) split the TT power of each routed netlist, on the
bench's activity on that netlist, by group and by unit:

.. code-block:: text

   group                  workload before  workload after  idle before  idle after
   macro clock edges               28.678           6.465       28.678       0.000
   macro leakage                    0.773           0.773        0.773       0.773
   macro data pins                  0.117           0.118        0.000       0.000
   stated macro power              18.000          18.000       18.000      18.000
   clock network                    3.018           3.006        0.844       0.777
   registers                        7.679           7.727        0.773       0.773
   logic                            4.679           4.762        0.342       0.344
   hold buffers                     0.827           0.894        0.477       0.753
   total                           63.772          41.747       49.888      21.421

Before is the compact part, after the low-power part, in mW. The groups
add up to the timer's total within 0.0005%. The workload totals lie
0.16% and 0.22% above sign-off's 63.67 and 41.655 mW. By unit the
accumulator falls from 35.75 to 17.90 mW and the staging from 14.33 to
9.84 mW in the workload. On the placed databases, with placement
parasitics and no tree, the workload gives 61.14 and 38.90 mW, a saving
of 22.25 mW before routing, and the idle window 48.68 and 19.99 mW.

Left unchecked
--------------

- ``make low-power-scan-shift-macro-clocks-bad`` stopped in run 35
  because the compact part's netlist of its own checks was not yet built
  on the new machine. It did not run in run 35.
- The run 33 trials' logs are lost with the old machine, and run 34's
  faults have no result.
- The power report's 420 unconnected cell outputs take activity derived
  from their inputs, not from the bench.
- The rise of the hold buffers' idle power (0.48 to 0.75 mW) was not
  traced to its nets in this run; run 37 traces it to the port buffers
  on ``rf_rd_data``.
- The equivalence of the low-power RTL with release 1.2's covers
  functional mode with ``scan_en`` at 0, and rests on the script that
  folds each macro gate into its macro's enables.
