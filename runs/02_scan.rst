Scan replacement and stitching
==============================

The plain flops became scan flops after the floorplan, and eight chains
were stitched by location after global placement. Scripts not yet
committed; RTL a7c21df.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Outline (um)
     - 109.08 x 163.62
     - 113.40 x 170.10, 53.5% with scan flops
   * - Placed WNS, clk (ps)
     - +68.6
     - +27.2, then +29.3
   * - Chains
     - none
     - chain 0: 85 hclk flops; chains 1 to 7: 1,477 to 1,478 clk flops

The swap now runs before the outline is sized, so the 54% includes the
scan flops.

Three faults were found on the way. Global placement's buffer removal put
all eight ``scan_out`` ports on one net, and the first stitch drove that net
from eight buffers; the chain trace followed every chain to ``scan_in[7]``.
Each ``scan_out`` port now gets a net of its own. A new net named
``scan_out[k]`` could not be made while the tied net still held the name, so
the old net is renamed first. The flow's buffer setting for ports is
cleared in the placement stage, so the script names its buffer itself.

The floorplan check then failed its row-gap rule at 13.99 um in the
accumulator channel, which run 04 mended.
