First flow: synthesis to GDS without scan
=========================================

The first synthesis of the full RTL, and the flow carried through the stock
clock tree and routing to see where timing and area stand. No scan flops,
no own tree. Scripts of commit 4f8fef1.

Synthesis gave 28,749 cells, 10,433 flops and 75 clock gates, with 5,006
um2 of standard cells and 4,236 um2 of macros. The plan had assumed some
9,400 flops and 7,000 um2 of cells (review finding R12). At 54% the outline
came to 109.08 x 163.62 um. With CHANNELS at 4 the design stays well below
48,000 cells, so the planned size is corrected rather than padded.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Note
   * - Placement, clk
     - +68.6
     - 643 ps of logic on the A2 sum feeding back into the adder
   * - Placement, hclk
     - +821.6
     -
   * - After the stock tree and repair
     - +45.6
     - 3,182 hold buffers
   * - Final
     - +81.8
     - 0 router violations

The worst placed paths were the accumulator's bypass loop (``a3_value`` back
into the A2 adder, 21 levels), the gather's extract pointer into its
sequencer state (18 to 21 levels), and the inputs ``rf_wr_ready``,
``rf_rd_gnt`` and ``disp_valid`` with their port budgets. All met.

The stock tree gave 265 to 300 ps of insertion and some 145 ps of skew,
because the clock gates' pins are early. That called for the own tree
script of run 03.

The floorplan's repair step before placement, which has no wires to work
from, swapped about 2,000 cells to LVT and SLVT and enlarged 3,900 more for
three endpoints. Skipping it cut placed LVT from 3,143 to 832 cells and
SLVT from 1,105 to 126.
