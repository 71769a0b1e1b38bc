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

``make views`` writes every view into ``build/views`` from the final
database and then checks that they describe the same block
(``make check-views``).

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
     - Timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 25 C).
   * - ``sme_ss_clocks.tsv``, ``sme_ff_clocks.tsv``
     - For each clock, its reference register and the early and late
       arrival there in ps, at that corner.
   * - ``sme.v``
     - Final netlist, with scan.
   * - ``sme_ss.spef``, ``sme_ff.spef``
     - Extracted parasitics.
   * - ``sme_func.sdc``, ``sme_shift.sdc``
     - The constraints of each mode, as sign-off reads them.
   * - ``sme_model.sdc``
     - ``sme_func.sdc`` without its input drivers, from which the models are
       written.

Timing figures that rest on the SRAM macros are estimates, because the kit's
macros have one typical Liberty view.

Constraints
~~~~~~~~~~~

The project's mode files (``constraints/``) are not standalone. They load a
helper of the sign-off command from its install path to find each clock's
reference register on the built tree, and the functional file holds
``scan_en`` at 0 only when the sign-off environment names the mode. The
files in ``build/views`` are written by the timer instead. In one session
for each mode, on the final database with the slow corner's parasitics, the
flow sets the mode as sign-off does, reads the project's file and writes
the constraints back out with ``write_sdc``. The result has no ``source``,
no branch and no reference to the environment, every port delay counts from
a named register clock pin (``-reference_pin``) near the mean arrival of
its clock, clocks are propagated, and ``func`` holds ``scan_en`` and
``test_mode`` at 0. The flow stops if any of this is missing. The written
files carry no comments, so the reason for each exception is found in the
project's mode files.

``make check-views-sdc`` reads each written file in a fresh OpenSTA session
with the kit's Liberty at SS, TT or FF, ``sme.v`` and the corner's SPEF
(the kit has one set of extraction rules, so TT takes the SS file), and
compares the worst slack of each check with sign-off's for the same mode
and corner, from the report of the last sign-off run
(``build/signoff-full`` unless ``VIEWS_SIGNOFF`` names another). A
difference above 2% of the period (18.75 ps in ``func``,
200 ps in ``shift``) fails. Note that OpenSTA passes no edge through the
kit's clock gates while their enable or test enable is held at 1, which
leaves the gated registers of ``shift`` untimed. The check reads the
sequential libraries with that arc condition removed, as sign-off does, and
a chip-level session in shift mode needs the same.

On the database of run 13 (commit 7d05ef3), against that run's whole
sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), written / sign-off
     - Hold (ps), written / sign-off
   * - ``func`` SS
     - 23.1 / 28.9
     - 36.7 / 36.2
   * - ``func`` TT
     - 184.4 / 187.3
     - 24.2 / 23.6
   * - ``func`` FF
     - 246.8 / 248.4
     - 12.9 / 12.4
   * - ``shift`` SS
     - 1806.1 / 1815.3
     - 36.7 / 36.2
   * - ``shift`` TT
     - 2034.0 / 2039.8
     - 24.2 / 23.6
   * - ``shift`` FF
     - 2159.6 / 2163.5
     - 12.9 / 12.4

Output setup, output hold, recovery and removal agree as closely. The
largest difference is 12.6 ps, on output setup in ``shift`` at SS, and
12.4 ps in ``func``. The
differences come from the parasitics. Sign-off extracts its own with other
via resistances, and on its SS parasitics the written ``func`` file gives
its setup and hold slack exactly (28.9 and 36.2 ps).

Timing models
~~~~~~~~~~~~~

Each model is written from ``sme_model.sdc`` in a session that holds its
corner alone, because a session that holds both corners gives the FF model
the SS clock-to-output. The models describe the functional mode: ``scan_en`` and
``test_mode`` are held at 0, so the scan ports have no arcs, and neither do
the inputs that no gate reads. Early clock-to-output times stand in the
timing groups that carry an ``sdf_cond``, late ones in the others.

The models have no input drivers. Every table runs over the transition at
the block's pins and over the load at its outputs, and the arcs count from
an ideal edge at ``clk`` or ``hclk``. Each arc therefore contains the block's
own clock insertion delay. ``sme_ss_clocks.tsv`` and ``sme_ff_clocks.tsv``
give it at the register that the written constraints refer to:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, early to late (ps)
     - FF, early to late (ps)
   * - ``clk``
     - 175.2 to 207.3
     - 108.0 to 126.5
   * - ``hclk``
     - 74.2 to 87.4
     - 44.7 to 52.0

The driver and load that sign-off assumes at the ports (Clocks and port
timing) are not in the models. The driver on ``clk`` adds about 10 ps, so
sign-off's mean ``clk`` insertion on the same database is 201.1 ps at SS,
against 191.3 ps midway at the reference register here.

Agreement check
~~~~~~~~~~~~~~~

``make check-views`` reads ``sme.lef``, both models, ``sme.v`` and
``sme_func.sdc`` and fails unless:

- the four views have the same ports, with the same directions and bus
  ranges;
- every FF delay and transition is below its SS twin, the FF table read at
  the indices of the SS table;
- no FF setup-plus-hold window is wider than its SS twin. A setup or hold
  time alone can move either way between corners, because it is a data
  delay less the insertion delay, while the window shrinks with every delay
  in it;
- every port with a budget meets it in the models.

For the last rule, the budget counts from the arrival ``L`` at the clock's
reference register, and the model's arcs count from the clock pin. With
period ``T``, uncertainty ``U`` and budget ``D``:

- input setup: ``T - U - (L_late + D) - setup(SS)``
- input hold: ``L_early + D - hold(FF) - U``
- output setup: ``T - U + L_early - D - clock_to_output_max(SS)``
- output hold: ``clock_to_output_min(FF) - (L_late - D) - U``

``L`` is taken at the model's corner, late where it launches data and early
where it captures, as the timer does. Tables are read at zero transition
and at the port's load. The input setup margins are therefore larger than
the slack of the same ports in sign-off's timing by the delay of the input
driver that sign-off adds, 12 to 19 ps at SS on the three tightest inputs.
The worst margins per interface on the database of run 13:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup margin (ps)
     - Hold margin (ps)
   * - ``rf_rd_data``, ``rf_rd_gnt``
     - 95.7 (``rf_rd_gnt``)
     - 12.4 (``rf_rd_gnt``)
   * - ``rf_wr_ready``
     - 73.9
     - 21.7
   * - ``disp_valid``, ``disp_instr``
     - 79.0 (``disp_valid``)
     - 18.9 (``disp_valid``)
   * - ``ahb_*`` inputs
     - 772.9
     - 14.6
   * - ``rf_rd_req``, ``rf_rd_addr``
     - 182.1
     - 55.4
   * - ``rf_wr_*`` outputs
     - 242.9
     - 44.5
   * - ``disp_ready``, ``disp_idle``
     - 134.6
     - 59.8
   * - ``ahb_*`` outputs
     - 923.7
     - 48.1

``make check-views-bad`` runs the check on a small block in ``tests/cases``
whose views disagree (an output turned around and a bus bit missing in the
LEF, the SS clock-to-output in the FF model, a setup time beyond its
budget) and passes only if the check fails. ``make check-views-sdc-bad``
does the same for the constraints check, with the written functional file
edited back to the helper and the branch of the project's file.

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
the ``clk`` tree has a mean insertion delay of 201 ps at SS and a skew of
37 ps; the ``hclk`` tree 89 ps (sign-off, run 13). The register file and the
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

Hold is met inside the block with zero input and output delay. Sign-off
times every input, the clock ports included, with a ``BUFx4_ASAP7_75t_R``
driver and every output with 5 fF.

``rst_n`` is asynchronous, and the block synchronizes both its edges. The
core enters reset two ``clk`` edges after the first edge that sees
``rst_n`` low, and the handshake outputs fall with it, just after an edge.
No port path depends on ``rst_n`` combinationally, so the GRF and the
dispatcher can keep running through a reset of the SME alone.
``ahb_hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires, and is timed as an AHB input.

Clock ratio
~~~~~~~~~~~

The chip's clock control must keep ``clk`` at no less than a third of
``hclk``'s rate (a ``clk`` period of 7.5 ns or less with ``hclk`` at
400 MHz) whenever the fabric can reset the slave or reach a core register.
This holds at the stated 1.067 GHz, and it binds any slowed or divided
``clk`` mode the chip may add. Below that ratio the register handshake does
not merely answer late: a fabric reset of one ``hclk`` cycle during a core
register access can end before the core sees the request fall, and the
slave then holds ``ahb_hreadyout`` low for ever, which stalls the AHB bus.
The interface document states the same limit (SME interface, AHB-Lite
slave). A bench probe with a 10 ns ``clk`` showed the hang; the bench's
handshake run covers register accesses and fabric resets at 7.5 ns.

Power
-----

At the workload of the testbench (independent R = 8 instructions at full
rate) the block draws 63.8 mW at TT (run 13), of which 47.6 mW is the SRAM
macros' Liberty power plus the 2.5 mW per register file and 4 mW per
staging SRAM that the specification sets for IR analysis. These SRAM
figures are estimates. The static drop inside the block is 1.41% on VDD and
1.27% on VSS, fed from its M9 straps. The chip's own drop down to those
straps adds to this, and the two together must stay within the chip's
budget.

Hold buffers
~~~~~~~~~~~~

7,634 of the block's 39,098 placed cells are hold buffers (597 um2, 3.2% of
the core), and they draw 1.08 mW of each instance's power in the workload,
34.5 mW over the 32 instances. By the end they serve (``make
hold-buffers``, run 13):

.. list-table::
   :header-rows: 1

   * - End
     - Buffers
     - Power per instance (uW)
   * - Scan link, scan inputs only
     - 5,178
     - 268
   * - Scan link, also driving logic
     - 140
     - 28
   * - Functional ``clk`` path
     - 427
     - 66
   * - SRAM input (estimate)
     - 896
     - 329
   * - Port
     - 993
     - 388

The scan-link buffers switch with their flops' outputs in functional mode,
9.5 mW over the 32 instances. They come from the 5% derate on the clock
paths that two neighbours in a chain do not share, since the chains are
stitched before the tree is built. The port buffers are there because the
port budgets allow a minimum input delay of 0 ps from the mean clock
arrival. A minimum delay from the register file's and the dispatcher's
clock-to-output, agreed between the blocks, would remove most of them. The
run record (Hold buffers by the end they serve) gives the figures behind
each class, and the recovery is planned for the next release.

Test
----

Eight scan chains hold every flop but the five of the reset synchronizer.
Chain 0 holds the 85 ``hclk`` flops, chains 1 to 7 the ``clk`` flops, 1,462
or 1,463 each. In shift mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The chains use scan flops with an inverted output, so
each chain inverts its data an odd or even number of times; the flow writes
the order and parity of each chain to ``build/place/scan_chains.tsv``.
``scan_out`` is held at 0 while ``scan_en`` is 0.

Spare cells
-----------

The block holds 468 spare cells in 36 clusters on a 20 um grid over the
standard-cell area, so that a metal-only fix has gates within about 20 um
of any cell. Each cluster has two ``INVx1``, a ``BUFx2``, two ``NAND2x1``,
two ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``AOI22x1``, an
``AO22x1`` (a 2:1 mux with one of the inverters) and an ``SDFHx1``, all
RVT, with every input on the cluster's ``TIELOx1`` and every output
unconnected. The specification derives the mix and the pitch.

Spares are named ``spare_<cluster>_<kind>_<index>``, the tie cell
``spare_<cluster>_tie`` and its net ``spare_<cluster>_low``; the cluster is
``r<row>c<column>`` of the grid, counted from the core's south-west corner.
``get_cells spare_*`` finds them all in a timing session. The spare flop's
clock is tied low, so it stays out of the clock tree and the scan chains
until a fix connects it. The spares are not part of the block's function and
are left out of its planned size.
