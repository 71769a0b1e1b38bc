SME integration notes
=====================

The SME is delivered as a hard, flat block: one ASAP7 macro of 112.86 x
169.29 um with its own clock trees, power grid up to M9 and scan chains. The
GPU places 32 copies, one per execution unit. These notes cover what the
floorplan, the clock and power plans and the timing of the chip need from
it. Port behaviour is in the interface document (SME interface), and the
block's own plan in the specification (SME specification).

Views
-----

``make views`` writes every view into ``build/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``sme.gds``
     - Layout, cells kept as instances, merged with the platform's layer
       map. The SRAM macros have no layout of their own in the kit.
   * - ``sme.lef``
     - Abstract: outline, pins, obstructions on M1 to M7, supply pins on M9.
   * - ``sme_ss.lib``, ``sme_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 25 C), each
       written in a session that holds that corner alone, from constraints
       without driving cells.
   * - ``sme.v``
     - Final netlist, with scan.
   * - ``sme_ss.spef``, ``sme_ff.spef``
     - Extracted parasitics.
   * - ``sme.sdc``, ``sme_func.sdc``, ``sme_shift.sdc``
     - The flow's final constraints and the two mode files.

Timing figures that rest on the SRAM macros are estimates, because the kit's
macros have one typical Liberty view.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, north half
     - ``rf_rd_*`` (GRF read)
   * - West, south half
     - ``rf_wr_*`` (GRF write)
   * - North, west part
     - ``disp_*``, then ``clk``, then ``hclk`` and ``ahb_*``
   * - South, west part
     - ``scan_*``, ``test_mode``, ``rst_n``

Signal pins are on M4 (west edge) and M5 (north and south edges). Signals
use M1 to M7 only. VDD and VSS come up as straps on M9, 1.6 um wide at a
10.8 um pitch, and the chip grid joins them there; M8 and M9 carry power
only.

Clocks and port timing
----------------------

``clk`` (937.5 ps) and ``hclk`` (2.5 ns) are asynchronous. Inside the block
the ``clk`` tree has a mean insertion delay of 199 ps at SS and a skew of
31 ps; the ``hclk`` tree 90 ps (sign-off, run 10). The register file and the
dispatcher are expected to launch from trees of similar depth.

Port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``rf_rd_data``, ``rf_rd_gnt``, ``rf_wr_ready`` in
     - 420 ps
   * - ``disp_valid``, ``disp_instr`` and other inputs
     - 470 ps
   * - ``rf_rd_req``, ``rf_rd_addr`` out
     - 330 ps
   * - ``rf_wr_*``, ``disp_ready``, ``disp_idle`` and other outputs
     - 375 ps
   * - ``ahb_*``, both ways on ``hclk``
     - 1.25 ns
   * - Every port in shift mode
     - 2.5 ns

Hold is met inside the block with zero input and output delay. Inputs are
characterized with a ``BUFx4_ASAP7_75t_R`` driver and outputs with 5 fF.

``rst_n`` is asynchronous, and the block synchronizes both its edges. The
core enters reset two ``clk`` edges after the first edge that sees
``rst_n`` low, and the handshake outputs fall with it, just after an edge.
No port path depends on ``rst_n`` combinationally, so the GRF and the
dispatcher can keep running through a reset of the SME alone.
``ahb_hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires, and is timed as an AHB input.

Power
-----

At the workload of the testbench (independent R = 8 instructions at full
rate) the block draws 63.9 mW at TT (run 10), of which 47.6 mW is the SRAM
macros' Liberty power plus the 2.5 mW per register file and 4 mW per
staging SRAM that the specification sets for IR analysis. The static drop
inside the block is 1.14% on VDD and 1.13% on VSS, fed from its M9 straps. The chip's own drop
down to those straps adds to this, and the two together must stay within
the chip's budget.

Test
----

Eight scan chains hold every flop but the five of the reset synchronizer.
Chain 0 holds the 85 ``hclk`` flops, chains 1 to 7 the ``clk`` flops, 1,462
or 1,463 each. In shift mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The chains use scan flops with an inverted output, so
each chain inverts its data an odd or even number of times; the flow writes
the order and parity of each chain to ``build/place/scan_chains.tsv``.
``scan_out`` is held at 0 while ``scan_en`` is 0.
