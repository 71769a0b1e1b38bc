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
input delay, did not change. It was not traced further. The hold-buffer
power per instance fell by 454 uW, but the block's power by only 345 uW,
since the longer scan wire and the SLVT cells add some of it back.
