Own clock tree
==============

The tree script replaced the stock tree: LVT buffers, the RTL's ICGs swapped
to LVT gates sized by their load, clock wires estimated on M5, the SRAM
clock pins taken off before the tree and hung on it afterwards. Scripts not
yet committed; RTL a7c21df.

First result: 218 to 231 ps of insertion and 12.6 ps of skew by the tool's
estimate, but all eight register-file clock pins landed on one leaf net
(449 ps slew). The register files were clocked late, their inputs missed
hold by up to 373 ps (``u_accum.bank[1].half[1]``, ``wdata_in``), and hold
repair stopped at its buffer cap of 20% (6,799 buffers). The shift mode was
read without a scene of its own, so it was not timed at all and its hold
paths got no repair.

Fixes:

- Each SRAM gets an LVT buffer of its own beside its clock pins, fed one
  level above the nearest leaf of ungated registers, so it is clocked
  about one buffer ahead of its neighbours. A BUFx4 there gave 78 ps of
  slew and a late clock at FF, so the buffer is a BUFx12f.
- The shift mode is a scene at both corners from the tree stage on, and
  hold repair may add up to 40% buffers.
- The ICGs and the SRAM buffers are kept from later resizing, which had
  turned the LVT gates into SLVT ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - With the fixes
   * - Hold buffers at the tree stage
     - 7,858
     - 6,579
   * - Worst setup after tree repair (ps, flow)
     - +23.0
     - +14.8
   * - Sign-off slack on the routed database (ps)
     - not run
     - setup +84.1, hold +11.3 (func FF), +34.8 (shift FF)
