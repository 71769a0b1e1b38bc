Hold-buffer recovery
====================

Release 1.0 (run 13) routed 7,634 hold buffers. The record "Hold buffers
by the end they serve" named their causes, and runs 16 to 19 remove them one
at a time, with the RTL unchanged. Runs 16 to 18 rebuilt the block from
release 1.0's placement (the placement stage did not change) in work trees
of their own, through the ECO stage, at the flow's 8 threads. Run 19 is the
main build, rebuilt from the floorplan on, with the whole sign-off run and
every own check. Hold buffers are counted by ``make hold-buffers`` on the
routed block. For runs 16 to 18 the report's classes come from its timing
sessions alone: sign-off's activity covers run 13's netlist only, so their
power was not measured.

Run 16: chains restitched on the tree
-------------------------------------

Commit 975befa. The tree stage now stitches every chain again before its
repair, walking the tree depth first (specification, Clock tree, scan order
and hold repair). The walk reached all 10,322 scan flops, and the chains
kept their lengths of 85, 1,463 (three) and 1,462 (four):

.. code-block:: text

   Scan chain 1: 1463 flops, 74 leaf changes, 4987 um between flops
   Scan chain 3: 1463 flops, 44 leaf changes, 2730 um between flops
   Scan chains restitched on the clock tree, 6 buffers of the old links removed

Leaf changes along the chains fell from 6,528 to 372, against 554 that the
record estimated for an order leaf by leaf. The scan wire between flops grew
from 14.7 mm to 26.0 mm, since the walk jumps between subtrees. The repair
after the tree inserted 2,059 hold buffers instead of 6,805, and the routed
block holds 2,544, of which 158 are on scan links (5,318 in run 13).

Run 17: SRAM clocks from a level higher
---------------------------------------

Commit 0e1b1dd. Each SRAM's clock buffer is fed one tree level higher. The
register files moved from 7.4 to 12.0 ps after their registers at FF to
5.5 to 10.1 ps ahead, and the staging SRAMs lead by 16.1 and 33.3 ps. The
SRAM-input class fell from 867 buffers to 314, and the block holds 2,026.
``make sram-timing`` gives the setup slack at SS of the paths that the
change could cost:

.. list-table::
   :header-rows: 1

   * - Register-file paths, setup at SS
     - Run 13
     - Run 19
   * - Address (``raddr_in``, ``waddr_in``)
     - +402.0 ps
     - +464.5 ps
   * - Write data (``wdata_in``)
     - +336.9 ps
     - +387.0 ps
   * - Read data (``rdata_out`` to ``a2_old``)
     - +534.2 ps
     - +573.0 ps
   * - Control (``wen_in``, ``ren_in``)
     - +584.7 ps
     - +581.7 ps

The address and write data gain despite the earlier capture, because the
hold buffers that held their worst paths are gone.

Run 18: hold cells off setup-critical nets
------------------------------------------

Commit 80742ba. In run 13 the worst setup path at SS ran from
``u_accum.a3_value[81]`` to ``a3_value[94]``, with two hold buffers
(``hold2836``, ``hold2837``, 91 ps at SS) between the flop and the inverter
``_31936_``. That inverter drives the adder on the setup path, the
``a4_value[81]`` register (hold +44.3 ps with the buffers) and, through two
inverters, the register files' ``wdata_in[17]`` (+41.1 ps). The buffers
served those two loads. The tree stage now repairs setup first and hold
second with a setup guard of 60 ps, and the inverter drives the adder
directly while a hold buffer serves the other two:

.. code-block:: text

   _11273_ ( _34545_ A2 ) ( _31936_ Y ) ( rebuffer807 A ) ( hold4320 A )

The flow's own setup estimate at SS rose from +47.1 to +58.1 ps, for 2,119
hold buffers instead of 2,026.

Run 19: margins from the measured gap
-------------------------------------

Commit 650f128. ``make hold-gap`` paired every hold end of run 13 with
sign-off's slack at FF. The worst gaps near the margin were -19.3 ps on the
placement estimate, -10.4 ps on the global routes and -5.3 ps on the
extracted wires, so the repairs now work to 13 ps and the ECO to 8 ps
(specification, Hold repair). The routed block holds 1,972 hold buffers,
and the ECO found nothing below 8 ps. Measured again on run 19, the gaps
are -24.3, -10.0 and -4.2 ps, within the margins.

The whole sign-off passed every check but ``record``, whose figures were
run 13's: cell area moved from 6,658.8 to 6,217.5 um2 and setup at SS from
+28.9 to +64.7 ps, beyond its 2%. Every own check passed, and
``make check-views-sdc`` passed 35 of 35.

Run 21: scan enable setup left to shift mode (not kept)
-------------------------------------------------------

SLVT rose from 0.69% of the cells in run 13 to 2.54% in run 19, and the
restitch alone gave 2.03% (run 16). In run 19, 421 of the SLVT cells are
setup-repair buffers in the ``scan_en`` tree, because the flow's functional
session leaves ``scan_en`` free and times it to 10,397 scan enables against
the 470 ps input budget. In a work tree we made that path false for setup
in the flow's branch of the functional constraints, which sign-off never
reads. Synthesis gave the same netlist, and the flow ran from the
floorplan. The scan enable tree came out RVT, but the repairs put the SLVT
cells into logic instead (805 SLVT cells against 851), the flow's hold at
FF on extracted wires fell to +9.9 ps, and placement changed. The routed
block held 1,805 hold buffers. The change was not kept, and the
constraints are those of release 1.0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 13)
     - Run 19
   * - Hold buffers
     - 7,634
     - 1,972
   * - Scan link / with functional loads
     - 5,178 / 140
     - 70 / 0
   * - Functional ``clk`` / SRAM input / port
     - 427 / 896 / 993
     - 490 / 317 / 1,095
   * - Hold-buffer area, um2 (% of core)
     - 597.3 (3.23)
     - 160.2 (0.87)
   * - Hold-buffer power at TT, per instance / 32 instances
     - 1,079.6 uW / 34.5 mW
     - 626.0 uW / 20.0 mW
   * - Placed cells (468 spares among them)
     - 39,098
     - 33,474
   * - Utilization, placed / routed
     - 55.5% / 59.3%
     - 55.5% (the same placement) / 56.9%
   * - Block power at TT (SRAMs an estimate)
     - 63.80 mW
     - 63.45 mW
   * - Setup slack at SS, func
     - +28.9 ps
     - +64.7 ps
   * - Hold slack at FF, func / shift
     - +12.4 / +12.4 ps
     - +12.4 / +12.4 ps
   * - Clock insertion, mean at SS / skew / port skew
     - 201.1 / 37.0 / 25.4 ps
     - 202.3 / 38.0 / 24.4 ps
   * - Vt mix, SLVT / RVT
     - 0.69% / 94.39%
     - 2.54% / 91.39%
   * - TT leakage, cells
     - 12.38 uW
     - 19.96 uW

The port class grew by 102 buffers, although its cause, the 0 ps minimum
input delay, did not change. The section below traces it. The hold-buffer
power per instance fell by 454 uW, but the block's power by only 345 uW,
since the longer scan wire and the SLVT cells add some of it back.

Port buffers between the releases
---------------------------------

Two of release 1.1's changes add port buffers, and the smaller margins take
some of them back. We ran ``make hold-buffers`` again on run 13's final
database and on run 19's (which run 20 signed off), each into a folder of
its own, and both gave the classes of their earlier reports exactly. On runs
16 to 18 the report stopped at its power step, since sign-off's activity
covers run 13's netlist only, and their port buffers were classed by the
report's own rules from the timing sessions left in their work trees. A
buffer is counted at the first stage whose database holds it (tree, global
routing or ECO). Every build starts from the same placement.

.. list-table::
   :header-rows: 1

   * - Port buffers
     - Run 13 (release 1.0)
     - Run 16 (restitch)
     - Run 17 (SRAM clocks)
     - Run 18 (split repair)
     - Run 19 (margins)
   * - ``rf_rd_*``
     - 744
     - 724
     - 739
     - 822
     - 795
   * - ``disp_*``
     - 158
     - 162
     - 217
     - 218
     - 204
   * - ``ahb_*``
     - 70
     - 70
     - 70
     - 70
     - 70
   * - ``rf_wr_*``, scan, test and ``rst_n``
     - 21
     - 22
     - 19
     - 23
     - 26
   * - All ports
     - 993
     - 978
     - 1,045
     - 1,133
     - 1,095
   * - Inserted at the tree / after global routing
     - 766 / 227
     - 767 / 211
     - 805 / 240
     - 842 / 291
     - 767 / 328
   * - ``rf_rd_data`` buffers ahead of / behind the input buffer
     - 548 / 195
     - 489 / 234
     - 541 / 195
     - 514 / 303
     - 552 / 241
   * - ``disp_*`` capture clock at FF, late, median (ps)
     - 138.2
     - 138.1
     - 144.0
     - 144.7
     - 143.5
   * - ``disp_*`` hold slack without buffers, median (ps)
     - -23.8
     - -25.0
     - -30.7
     - -31.5
     - -30.3

The SRAM clocks (run 17) account for the ``disp_*`` rise. The clock buffers
of the two staging SRAMs hung on the leaf nets of ``clkbuf_leaf_17_clk`` and
``clkbuf_leaf_13_clk`` in release 1.0. They are now fed from the input and
the output of ``clkbuf_2_0__f_clk``, the branch that clocks the dispatch
queue (``u_queue.skid``, ``u_queue.entry``), the ``u_regs`` registers and
part of the gather sequencer. The extra load delays that branch by 5.6 ps at
FF, and the 55 registers that capture ``disp_*`` are clocked 5.2 to 8.4 ps
later than in run 13 (median 5.3 ps). The reference register of the port
delays moved 1.2 ps earlier, from 113.4 to 112.2 ps. With a 0 ps minimum
input delay the dispatch paths fall 6.5 ps further short of hold than in
release 1.0, and in run 17, 46 of the 49 ``disp_instr`` bits gained a
buffer. The ``rf_rd_*`` and ``ahb_*`` capture registers kept their clock
(median change 0.0 ps).

The split repair (run 18) accounts for the ``rf_rd_*`` rise. In release 1.0
the repair after the tree put a bit's buffers between the port and its input
buffer, where one chain serves every load of the bit. The setup repair that
now runs first also repaired hold at 77 ends of its own and inserted 54
buffers, 45 of them on ``rf_rd_data``. Of these, 42 sit behind the input
buffer, most of them in front of a single ``u_gather.capture_data`` or
``u_gather.queue`` register. The hold repair then built the shared chain for
the other loads as before. Bits with buffers on both sides of the input
buffer went from 28 to 87, the repair after global routing placed 146
buffers behind the input buffers instead of 90, and 74 bits gained buffers
while 12 lost some. The hold repair itself put about as many buffers behind
the input buffers as in run 17 (115 against 105), so the setup guard moved few
of them, if any. Run 18 changed the order of the repairs and the guard together,
and they were not tried apart.

The margins of run 19 took 38 port buffers back (27 on ``rf_rd_*``, 14 on
``disp_*``), and the ECO added no port buffer in either release. The sum
over the runs is -15 + 67 + 88 - 38 = +102. The restitch of run 16 changed
neither the clock nor the logic of the ``rf_rd_*``, ``disp_*`` and ``ahb_*``
paths, and its -15 buffers show how far two builds of the same port paths
can differ. Steps of that size are within the spread of one build.

Each change was built once, and the spread between builds was not measured
beyond run 16. Why the setup repair repairs hold at some ends was not
followed into the repair itself, and nothing was changed to recover these
buffers.

Next power recovery
-------------------

The first item of the next power recovery is the scan enable. The flow's
functional session times ``scan_en`` against the 470 ps input budget of the
other ports, while sign-off holds it at 0 in functional mode and gives it
10 ns in shift mode. Setup repair therefore builds its buffer tree for a
budget that no mode has, and 421 of the 2.54% SLVT cells of run 20 sit in
that tree. Run 21 made the path false in the flow and moved the SLVT cells
into logic instead, so the fix needs its own run. The flow is frozen in
release 1.2, whose change is metal-only, so this waits for a release that
builds the layout again.
