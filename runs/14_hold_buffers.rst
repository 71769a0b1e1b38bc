Hold buffers by the end they serve
==================================

The routed block of run 13 (commit 7d05ef3) holds 7,634 hold buffers among
its 39,098 placed cells. The repair adds them after the clock tree and
after global routing and names each ``hold<N>``; the ECO stage found
nothing left to repair. Together they take 597.3 um2, 3.2% of the core
area, which is most of the 3.8 points by which utilization rises from
55.5% placed to 59.3% routed. For release 1.0 the design stays as it is.
This record shows where the buffers sit and why, so that the next release
can plan their recovery.

Method
------

``make hold-buffers`` finds every cell named ``hold*`` and takes the worst
hold path through its output at FF, on the flow's extracted parasitics.
Functional mode is read as the layout flow reads it, with ``scan_en`` free,
so that shift paths are timed against ``clk`` as the repair saw them. Shift
mode gets a session of its own, and the worse path of the two counts.
Functional mode times 7,629 buffers and shift mode 7,632, and every one of
the 10,322 clocked scan inputs has a hold path in both. Each buffer is
classed by the end of that path:

- port, when the path starts at an input or ends at an output;
- SRAM input, when it ends at a macro pin;
- scan link, when it ends at a scan input and the buffer reaches scan
  inputs only;
- scan link with functional loads, when it ends at a scan input but the
  buffer also drives logic;
- functional ``clk`` or ``hclk``, by the capture clock, for any other end.

A buffer that fits no class, or lies on no timed path, fails the target
and is named. Power comes from a session at TT, as sign-off's power check
takes it, with the activity of the workload run that sign-off's power
check kept. The target was seen to fail on a missing SPEF, on a cell
pattern that matches nothing, and on the 36 spare buffers, which lie on no
timed path and are named as unclassified.

Classes
-------

Times are medians over the distinct worst paths of a class, at FF, in ps.
The uncertainty is 10 ps on every path and the repair margin 15 ps. Skew is
the capture clock's arrival minus the launch clock's, midway between early
and late. Timed skew is what the hold check sees, the late capture minus
the early launch less the CRPR credit. Need is timed skew plus
uncertainty, library hold and margin, the launch-to-capture data delay
that the repair worked to. Bare is that delay without the path's hold
buffers. Power is at TT in the workload, against the block's 45.93 mW of
Liberty power (the SRAM power that the specification sets for IR analysis
is not in it).

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area um2 (% of core)
     - Library hold
     - Skew / timed
     - Need / bare
     - One buffer, x2 / x4
     - Power uW (% of block)
   * - Scan link
     - 5,178
     - 395.0 (2.13)
     - 9.5
     - 0.4 / 11.7
     - 46.0 / 38.9
     - 15.5 / 20.1
     - 267.8 (0.58)
   * - Scan link with functional loads
     - 140
     - 11.1 (0.06)
     - 9.1
     - 3.1 / 15.9
     - 50.1 / 34.6
     - 14.2 / 18.9
     - 28.2 (0.06)
   * - Functional ``clk``
     - 427
     - 32.4 (0.18)
     - 7.1
     - 4.7 / 19.0
     - 50.8 / 46.7
     - 12.8 / 17.4
     - 65.8 (0.14)
   * - Functional ``hclk``
     - 0
     -
     -
     -
     -
     -
     -
   * - SRAM input (estimate)
     - 896
     - 71.5 (0.39)
     - 50.0
     - -1.9 / 7.9
     - 82.9 / 70.2
     - 17.8 / 20.3
     - 329.3 (0.72)
   * - Port
     - 993
     - 87.4 (0.47)
     - 3.7
     - n/a / 20.8
     - 49.6 / 19.3
     - 12.0 / 16.5
     - 388.5 (0.85)
   * - All
     - 7,634
     - 597.3 (3.23)
     -
     -
     -
     -
     - 1,079.6 (2.35)

Every buffer is an RVT ``BUFx2`` or ``BUFx4``. The 32 instances in the GPU
carry 34.5 mW of hold buffers in the workload, 9.5 mW of it on scan links,
whose buffers switch with their flops' outputs in functional mode.

Scan links
----------

The clock tree is balanced, and a scan link's nominal skew is within
2.5 ps when both flops hang on one leaf buffer. The hold check, though,
derates the launch clock by 0.95 and the capture clock by 1.05, and CRPR
gives back only what the two clock paths share. The higher up the tree two
flops part, the more derated clock path is left:

.. code-block:: text

   clock paths part            links   with  buffers per link skew median   90%         range timed median   90%
   at one leaf                  3786     54       54     0.01         0.0   0.2   -2.5    2.3          0.6   0.9
   one level up                  324     38       38     0.12        -0.2   1.6   -7.8    7.8          3.8   6.1
   two levels up                 529    237      237     0.45        -0.0   1.7  -17.3    6.9          7.0   8.9
   three or more up             5675   4774     5044     0.89        -0.0   4.3  -14.8   13.7         11.4  17.7
   links whose flops sit on different leaf cells: 6528 of 10314, with 5319 of the 5373 buffers on links
   leaf changes along the chains as stitched 6528; with each chain's flops ordered leaf by leaf 554

At one leaf a link needs about 0.6 + 10 + 9.5 + 15 = 35 ps of data delay,
and the flop's clock-to-output and wire give about 39 ps, so it needs no
buffer. Three or more levels up it needs about 46 ps, and one 15.5 ps
``BUFx2`` closes it. The chains are stitched by location after global
placement, before the tree exists, so 6,528 of the 10,314 links join flops
on different leaf buffers, and those links carry 5,319 of the 5,373
buffers on links. Of the 4,986 distinct scan-link paths, 4,720 (4,743
buffers) would meet hold at 0 ps without their buffers: those buffers hold
the 15 ps repair margin, not a violation.

Other classes
-------------

- SRAM input: the macros' only Liberty view gives a 50 ps hold time, so
  the need of 82.9 ps and these buffers rest on that view and are
  estimates. Most end at the staging write data (``wd_in``, 299 paths) and
  the accumulator write data (``wdata_in``, 146).
- Port: the inputs have a minimum input delay of 0 ps from the mean clock
  arrival, so a port path has no clock-to-output to start from. The bare
  delay is 19.3 ps against a need of 49.6 ps, and most paths start at
  ``rf_rd_data`` (303), ``disp_instr`` (50) and ``ahb_hwdata`` (32).
  Only 10 of 401 port paths would meet hold without their buffers.
- Functional ``clk``: 410 of its 426 paths would meet hold at 0 ps without
  their buffers.

For the next release
--------------------

None of the following has been tried. The figures are this record's.

- Scan links, by chain order: with each chain's flops ordered leaf by leaf
  once the tree is built, 554 links would still cross leaf buffers. At
  this run's rates (0.89 buffers for a link that parts three or more levels
  up, 0.01 at one leaf) the links would carry about 600 buffers instead of
  5,373. The chains are stitched after global placement, so this needs a
  restitch after the tree, or a tree that clusters each chain's flops
  under common leaves, and a new scan shift run.
- Scan links, by crossing: the links left between leaves could take a
  lockup latch each instead of buffers.
- Scan links, by margin: 4,743 scan-link buffers sit on paths that meet
  hold at 0 ps without them. A smaller margin for scan inputs alone needs a
  measure of how far extraction moves these ends from the repair's
  estimate, which this record did not take.
- Ports: a minimum input delay from the register file's and the
  dispatcher's clock-to-output, agreed with chip integration, would remove
  most of the 993 port buffers. Without them the port paths would miss
  hold by 13.9 ps (median).
- SRAM inputs: the 896 buffers should be judged again on a macro model
  with real hold times.

Run 10's database
-----------------

The same scripts classed the 8,258 hold buffers of run 10's design, read
from a DEF that an earlier sign-off run had exported from the rebuilt
block of commit 9eb9b8f (no spare cells). The flow's parasitics and
sign-off's activity were gone for that database, so its parasitics come
from our own extraction with the kit's rule file, and its activity from
the simulator's workload run on its netlist without delays. On run 13's
database our extraction moves each buffer's worst hold slack by -5.8 to
+3.6 ps (median +0.4 ps) against the flow's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10's design
     - Run 13
   * - Hold buffers
     - 8,258
     - 7,634
   * - Scan link / with functional loads
     - 5,331 / 121
     - 5,178 / 140
   * - Functional ``clk`` / SRAM input / port
     - 605 / 1,136 / 1,065
     - 427 / 896 / 993
   * - Area um2 (% of core)
     - 653.6 (3.53)
     - 597.3 (3.23)
   * - Power uW (% of block)
     - 1,208.9 (2.64)
     - 1,079.6 (2.35)
   * - Links on different leaves / leaf changes if ordered by leaf
     - 6,515 / 568
     - 6,528 / 554

Run 10's README gave 5,340 buffers on scan links, by an earlier count of
the cells that drive scan inputs alone. This method gives 5,331 on scan
links only, and 5,452 with the shared class.

What was not measured
---------------------

- Bare delays leave out the change in wire and driver load when a buffer
  goes, which moves them by a picosecond or two.
- The activity comes from a run without cell delays, so glitch power is
  left out.
- No recovery was tried, and nothing in the design was changed.

Correction
----------

The first version of this record said that shift mode timed only 48
buffers, because the timer passes no clock through a gate whose test
enable is held at 1. That described our own session, not the design:
sign-off reads the kit's sequential libraries without the condition on the
open gate's falling arc that disables its default arc, and times the
registers behind every gate. The shift session now reads copies mended the
same way (commit 162ba12) and fails if any clocked scan input is left
without a hold path. Run again on run 13's database, it times 7,632
buffers in shift mode, and it times sign-off's worst shift end,
``u_gather.buffer[3].data[252]$_DFF_P_/SI``, at +12.9 ps on the flow's
parasitics against sign-off's +12.4 ps. ``make hold-buffers-bad`` shows
the session failing when the clock gates pass no clock. The classes
and every figure above are unchanged, since each buffer already took its
worst path over both modes and functional mode timed every scan link.

