SME integration notes
=====================

The SME is delivered as a hard, flat block: one ASAP7 macro of 112.86 x
169.29 um with its own clock trees, power grid up to M9 and scan chains. The
GPU places 32 copies, one per execution unit. These notes cover what the
floorplan, the clock and power plans and the timing of the chip need from
it. Port behaviour is in the interface document (SME interface), and the
block's own plan in the specification (SME specification).

Release 1.7
-----------

Release 1.7 lays every part out again from release 1.2's design with two
mends, so every view below is new and replaces the earlier release's:

- ``disp_idle`` is the AND of the units' idle bits and the port gate of the
  reset, no longer the register of that AND. It is high in the cycle after
  the engine empties and with ``disp_ready`` just after edge 4 of a reset
  release, one edge earlier than before, and low from the cycle after a
  take as before. It is still driven from flops through logic, within the
  375 ps output budget (335 ps in the grade), and ``STATUS.idle`` and
  ``CNT_BUSY`` follow it.
- The functional constraints bound the request tag's path to one ``clk``
  period and the acknowledge tag's to 400 ps inside the block
  (CLOCK DOMAIN CROSSINGS); the written constraints of each part's views
  carry both bounds. No port budget changed.

Each part's views come from its own build folder: the 1.067 GHz part's
from ``build/g1067/views`` (``make part-1067-views``), the grade's from
``build/g1200/views``, the compact part's from ``build/compact/views`` and
the low-power part's from ``build/low_power/views``. ``build/views`` holds
release 1.1's, whose outline and pins are the slot that the 1.067 GHz part
and the grade keep. Each part's ``make check-views`` passed 55 of 55 and
its ``check-views-sdc`` 35 of 35 against its own sign-off (run 41).

``clk`` and ``hclk`` at each part's reference register, from its clock
files (run 41), in ps:

.. list-table::
   :header-rows: 1

   * - Part
     - ``clk`` SS early, late
     - ``clk`` FF early, late
     - ``hclk`` SS early, late
     - ``hclk`` FF early, late
   * - 1.067 GHz part
     - 160.7, 191.3
     - 100.9, 118.7
     - 63.3, 73.9
     - 37.4, 43.2
   * - 1.2 GHz grade
     - 158.7, 189.6
     - 101.2, 119.5
     - 93.6, 107.3
     - 55.3, 62.9
   * - Compact part
     - 161.6, 193.6
     - 101.5, 119.8
     - 92.1, 105.9
     - 54.8, 62.5
   * - Low-power part, revision B
     - 166.6, 195.7
     - 100.2, 117.0
     - 61.6, 73.0
     - 37.0, 43.3

A top balanced to release 1.6's clock files balances again to these. The
low-power part lies 5.0 ps later than the compact part early at SS, at
the project's own limit of 5 ps and open in ``signoff/pending``, and
within 2.8 ps otherwise.

The parts' sign-off figures are in the README's targets table (run 41):
workload power at TT 63.54, 71.35, 63.73 and 41.51 mW; hold buffers
2,135, 2,431, 2,209 and 1,732; static drop at most 1.17%. The sections
below give the method of each view and check, and the figures of the
earlier releases' layouts, each with the run that made it.

Views
-----

``make views`` (and ``make PART-views`` for each part) writes every view
from the final database and then checks that they describe the same block
(``make check-views``). In releases 1.2 to 1.6 the 1.067 GHz part's final
database was the spare-cell ECO's; it differed from release 1.1's in 29
nets and in the pins of 12 spare gates and 11 other cells, and its sign-off
figures equalled release 1.1's within 1.3 ps (run 23), so the tables below,
taken on run 20, described it.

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
   * - ``scan_chains.tsv``, ``scan_chains.f``
     - The order of the eight scan chains, and each chain's length and
       inversion, as the tester shifts them.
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

On the database of run 20 (commit a3dd043), against that run's whole
sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), written / sign-off
     - Hold (ps), written / sign-off
   * - ``func`` SS
     - 59.4 / 64.7
     - 32.5 / 32.2
   * - ``func`` TT
     - 204.6 / 203.5
     - 19.9 / 19.7
   * - ``func`` FF
     - 262.0 / 260.8
     - 12.9 / 12.4
   * - ``shift`` SS
     - 1791.4 / 1804.0
     - 32.5 / 32.2
   * - ``shift`` TT
     - 2025.4 / 2032.7
     - 19.9 / 19.7
   * - ``shift`` FF
     - 2153.2 / 2158.4
     - 12.9 / 12.4

Output setup, output hold, recovery and removal agree as closely. The
largest difference is 12.6 ps, on setup in ``shift`` at SS, and 6.0 ps in
``func``. The
differences come from the parasitics. Sign-off extracts its own with other
via resistances. On run 13's database, read with sign-off's SS parasitics,
the written ``func`` file gave sign-off's setup and hold slack exactly
(28.9 and 36.2 ps); that comparison was not repeated on run 20.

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
     - 176.3 to 208.3
     - 106.2 to 124.4
   * - ``hclk``
     - 73.2 to 84.9
     - 43.4 to 49.9

These are run 20's. The driver and load that sign-off assumes at the ports
(Clocks and port timing) are not in the models. The driver on ``clk`` adds
about 10 ps, so sign-off's mean ``clk`` insertion on the same database is
202.3 ps at SS, against 192.3 ps midway at the reference register here.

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
The worst margins per interface on the database of run 20:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup margin (ps)
     - Hold margin (ps)
   * - ``rf_rd_data``, ``rf_rd_gnt``
     - 113.2 (``rf_rd_gnt``)
     - 16.5 (``rf_rd_gnt``)
   * - ``rf_wr_ready``
     - 91.3
     - 18.5
   * - ``disp_valid``, ``disp_instr``
     - 118.1 (``disp_valid``)
     - 20.2 (``disp_valid``)
   * - ``ahb_*`` inputs
     - 804.8
     - 12.7
   * - ``rf_rd_req``, ``rf_rd_addr``
     - 271.7
     - 64.5
   * - ``rf_wr_*`` outputs
     - 273.4
     - 47.1
   * - ``disp_ready``, ``disp_idle``
     - 258.4
     - 66.8
   * - ``ahb_*`` outputs
     - 966.0
     - 50.8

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
the ``clk`` tree has a mean insertion delay of 202 ps at SS and a skew of
38 ps; the ``hclk`` tree 90 ps (sign-off, run 20). The register file and the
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

Release 1.2 sets no ratio between ``clk`` and ``hclk``. The register
handshake closes across a fabric reset at any ratio while ``clk`` runs, so
the chip's clock control may slow or divide ``clk`` freely. A transfer to
a core register after a fabric reset may then wait longer with
``ahb_hreadyout`` low, for a time bounded by the core clock (SME interface,
AHB-Lite slave). The handshake cases run at ``clk`` periods of 0.9375, 2.5,
7.5, 10, 25 and 100 ns (``make eco-cases``). With ``clk`` stopped, a
transfer to a core register waits until it runs again, as in every
release.

Release 1.1 needs ``clk`` at no less than a third of ``hclk``'s rate (a
``clk`` period of 7.5 ns or less with ``hclk`` at 400 MHz) whenever the
fabric can reset the slave or reach a core register. Below that ratio a
fabric reset of one ``hclk`` cycle during a core register access can end
before the core sees the request fall, and the slave then holds
``ahb_hreadyout`` low for ever, which stalls the AHB bus. The handshake
cases show that hang on release 1.1's RTL at 10, 25 and 100 ns
(``make eco-cases-frozen``).

Software can tell the releases apart by bits 7:4 of ``ID``: 1 in release
1.2, 0 before.

Four-state simulation of power-up needs ``ahb_hresetn`` held low until the
slave sees the core in reset (``FSTAT`` reads 1), about three ``hclk``
cycles and three ``clk`` cycles after ``rst_n`` falls. Only then is the
handshake's tag cleared, so a shorter fabric reset leaves it unknown in
simulation and the first core register access never ends there. In
silicon any start value of the tag works.

Power
-----

At the workload of the testbench (independent R = 8 instructions at full
rate) the block draws 63.45 mW at TT (run 20), of which 47.57 mW is the SRAM
macros' Liberty power plus the 2.5 mW per register file and 4 mW per
staging SRAM that the specification sets for IR analysis. These SRAM
figures are estimates. The static drop inside the block is 1.41% on VDD and
1.21% on VSS, fed from its M9 straps. The chip's own drop down to those
straps adds to this, and the two together must stay within the chip's
budget.

Hold buffers
~~~~~~~~~~~~

1,972 of the block's 33,474 placed cells are hold buffers (160 um2, 0.87%
of the core), and they draw 626 uW of each instance's power in the
workload, 20.0 mW over the 32 instances. Release 1.0 had 7,634 (597 um2,
34.5 mW over 32). By the end they serve (``make hold-buffers``, run 20):

.. list-table::
   :header-rows: 1

   * - End
     - Buffers
     - Power per instance (uW)
   * - Scan link
     - 70
     - 7
   * - Functional ``clk`` path
     - 490
     - 61
   * - SRAM input (estimate)
     - 317
     - 147
   * - Port
     - 1,095
     - 411

The scan chains follow the clock tree, and the SRAMs are clocked ahead of
their registers (SME specification, Clock tree, scan order and hold
repair). The port buffers remain, because the port budgets allow a minimum
input delay of 0 ps from the mean clock arrival, and they are now the
largest class. A minimum input delay agreed with the register file and
the dispatcher would remove them:

.. list-table::
   :header-rows: 1

   * - Minimum input delay
     - Port buffers saved
     - Power saved per instance / over 32
   * - 20 ps
     - 127
     - 51 uW / 1.6 mW
   * - 30 ps
     - 573
     - 242 uW / 7.8 mW
   * - 40 ps
     - 786
     - 348 uW / 11.1 mW
   * - 48.4 ps
     - 1,031
     - 389 uW / 12.5 mW
   * - 61.4 ps
     - 1,095
     - 411 uW / 13.2 mW

A path loses its buffers when its hold slack without them, plus the delay,
reaches the 13 ps repair target (``make hold-gap-ports``, on run 20's
report). At 48.4 ps no port path misses hold without buffers. The delay
that removes every buffer differs by port: 55.8 ps on ``rf_rd_data``,
61.4 ps on ``disp_instr``, 27.0 ps on ``ahb_*``. These figures are for
information; the budgets of the specification are unchanged.

Test
----

Eight scan chains hold every flop but the five of the reset synchronizer.
Chain 0 holds the 85 ``hclk`` flops, chains 1 to 7 the ``clk`` flops, 1,462
or 1,463 each. In shift mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The chains use scan flops with an inverted output, so
each chain inverts its data an odd or even number of times; the flow writes
the order of each chain to ``scan_chains.tsv`` and its length and parity to
``scan_chains.f`` in the views folder. The chains are stitched again on the
built clock tree, so only this order, from the tree stage, is valid.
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

1.2 GHz grade
-------------

Release 1.3 adds a speed grade of the block at 1.2 GHz (833.3 ps), for
the SoC's LPDDR5X-9600 part. It fills the same slot: its abstract has
release 1.2's size (112.86 x 169.29 um) and the same 587 pins on the same
edges, layers and places, and its supply mesh on M8 and M9 is release
1.2's. ``make grade-1200-check-views-lef`` holds the grade's LEF to release
1.2's, pin by pin. The chip floorplan, the power plan and software do not
change. Function and ports behave as in release 1.2.

``make grade-1200-views`` writes the grade's views into
``build/g1200/views``, with the same files as the table above, from the
grade's final database. There ``make check-views`` passed 55 of 55 against
the grade's port budgets, and ``make check-views-sdc`` 35 of 35 against
the grade's sign-off (run 28). The grade's constraints are
``constraints/sme_1200_func.sdc`` and ``constraints/sme_1200_shift.sdc``.

.. list-table::
   :header-rows: 1

   * - Port group
     - Input budget, ps
     - Output budget, ps
   * - ``rf_rd_data``, ``rf_rd_gnt``; ``rf_rd_req``, ``rf_rd_addr``
     - 375
     - 295
   * - ``rf_wr_ready``; ``rf_wr_*``
     - 375
     - 335
   * - ``disp_valid``, ``disp_instr``; ``disp_ready``, ``disp_idle``
     - 420
     - 335
   * - Test ports in functional mode
     - 420
     - 335
   * - ``ahb_*`` on ``hclk``
     - 1,250
     - 1,250

The budgets count from the mean clock arrival at the registers, as for the
1.067 GHz part. The grade's models carry these arrivals at the reference
register (``sme_ss_clocks.tsv``, ``sme_ff_clocks.tsv``):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS early, late, ps
     - FF early, late, ps
   * - ``clk``
     - 159.0, 192.1
     - 104.1, 124.2
   * - ``hclk``
     - 92.2, 106.0
     - 54.9, 62.6

At sign-off the grade draws 71.4 mW at TT with the workload at 833.3 ps,
of which the SRAMs' 53.4 mW is an estimate from their stated power, and
its static drop is at most 1.09% on either rail with the grade's macro
power (run 28).
Its 2,450 hold buffers take 204.4 um2 and 935 uW per instance.

Compact part
------------

Release 1.4 adds a compact part of the 1.067 GHz block for a GPU floorplan
that packs the execution units closer. Its function, ports, clocks, port
budgets, modes and scan ports are release 1.2's, so the budgets of Clocks
and port timing apply, and software sees ``ID`` version 1. The slot
changes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Compact part
   * - Die
     - 112.86 x 169.29 um, 19,106 um2
     - 103.68 x 155.52 um, 16,124 um2
   * - Core, four rows inside the die
     - 110.70 x 167.13 um
     - 101.52 x 153.36 um
   * - Area saved per instance, and over 32
     - 
     - 2,982 um2 (15.6%), 95,424 um2

Pin places
~~~~~~~~~~

Every one of the 585 signal pins keeps its edge, its layer, its shape and
its order along the edge from release 1.2, so the ports stand in the same
groups as in Pins. Their places are new. Along each edge the pins are
spread over the range that the macros leave free, in proportion to their
places in release 1.2, each on a track of its own and at least two tracks
from its neighbour. Distances count from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pins from, to (um)
     - Free range (um)
     - Release 1.2, pins from, to (um)
   * - North
     - 163
     - M5
     - 2.028 to 67.020
     - 2.0 to 67.026
     - 2.028 to 76.524
   * - South
     - 19
     - M5
     - 2.124 to 29.628
     - 2.0 to 29.664
     - 2.124 to 39.084
   * - West
     - 403
     - M4
     - 2.028 to 141.612
     - 2.0 to 153.52
     - 2.028 to 154.188

The east edge has no pins. ``make compact-check-views-lef`` checks the
compact abstract's size of 103.68 x 155.52 um and its 587 pins (163 on
the north edge, 19 on the south and 403 on the west), and holds the order
and layers of the 585 signal pins to release 1.2's abstract. It passed 5
of 5 (run 31).

Supply pins
~~~~~~~~~~~

VDD and VSS come up as straps on M9, 1.6 um wide at a 10.8 um pitch, as
in release 1.2. There are 9 VDD and 9 VSS straps across the core. The
grid puts the first M9 strap at an offset of 5.296 um in its pitch
(4.0 um in release 1.2), because the upright straps moved west with the
macros by 9.504 um. The chip grid joins the straps on M9, and M8 and M9
carry power only. At sign-off the static drop inside the
block is 0.98% on VDD and 0.99% on VSS, with 2.5 and 4 mW per macro, and
the block draws 63.67 mW at TT in the workload, of which the SRAMs'
47.57 mW is an estimate (run 31).

Views
~~~~~

``make compact-views`` writes the compact part's views into
``build/compact/views`` from its ECO database, with the same files as the
table in Views: ``sme.gds``, ``sme.lef``, ``sme_ss.lib`` and
``sme_ff.lib`` with their clock files, ``sme.v``, ``sme_ss.spef`` and
``sme_ff.spef``, ``sme_func.sdc`` and ``sme_shift.sdc`` as sign-off reads
them, ``sme_model.sdc``, and the scan chain order in ``scan_chains.tsv``
and ``scan_chains.f``. The chains are stitched on the compact part's own
clock tree, so only this order is valid for it. The constraints come from
``constraints/sme_compact_func.sdc`` and
``constraints/sme_compact_shift.sdc``, with the port budgets of the
1.067 GHz part.

``make compact-check-views`` holds the views to each other and to the port
budgets, and passed 55 of 55 (run 31). ``make compact-check-views-sdc``
holds the written constraints to the compact part's own sign-off
(``build/signoff-compact``), and passed 35 of 35 (run 31). The largest
difference is -12.8 ps, on shift setup at SS, and in ``func`` it is
-11.9 ps on output setup at SS, against a limit of 18.75 ps. The compact
part's 2,459 hold buffers take 205.0 um2 and 836 uW per instance, 26.8 mW
over 32 instances.

Low-power part
--------------

Release 1.5 adds a low-power part of the compact part. It drops into the
compact part's slot unchanged: the same die of 103.68 x 155.52 um, the
same 587 pins in their edges, layers, shapes and order, the same macro
places and the same supply pins on M9. Its function, ports, clocks, port
budgets, modes and scan ports are release 1.2's, and software sees ``ID``
version 1. Each of the six SRAM macros is clocked only in the cycles that
read or write it, so the block draws far less power in the workload and
when it idles.

Release 1.6 is the low-power part's revision B, and its views replace
revision A's (``build/low_power/views``). It is the same RTL in the same
slot with the same pins, ports, modes and scan ports; only the clock tree,
the hold repair and what follows from them changed, and with them the
scan chains' order (its own ``scan_chains.tsv``), the timing models and
the parasitics. Its ``clk`` insertion at the reference register is the
compact part's within 3.7 ps (Clock and timing views below).

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - Compact part
     - Low-power part, revision A
     - Low-power part, revision B
   * - Block power in the workload, sign-off ``power``
     - 63.67 mW (run 31)
     - 41.65 mW (run 35)
     - 41.72 mW (run 39)
   * - Block power in the workload, ``make power-groups``
     - 63.77 mW
     - 41.75 mW
     - 41.82 mW
   * - The same without the stated SRAM power
     - 45.77 mW
     - 23.75 mW
     - 23.82 mW
   * - Block power in the bench's idle window, ``make power-groups``
     - 49.89 mW
     - 21.42 mW
     - 21.22 mW
   * - The same without the stated SRAM power
     - 31.89 mW
     - 3.42 mW
     - 3.22 mW
   * - Idle power over 32 instances, without the stated SRAM power
     - 1,020 mW
     - 109 mW
     - 103 mW

The first four power figures include the 2.5 mW per register file and
4 mW per staging SRAM that the specification sets for IR analysis at full
rate, which the power reports add whatever the macros do. The SRAM
figures are estimates from the macros' only view. ``make power-groups``
runs on the routed netlist with extracted wires and the activity of the
bench on that netlist (run 35's layouts of the compact part and revision
A, run 39's of revision B). The idle window
is the last 195 cycles of the bench's workload run (2,176 to 2,359 ns),
with both clocks running, no instruction in flight and no GRF write, and
no macro clock edge of the low-power part falls in it. The static drop
inside the block is 0.54% on VDD and 0.57% on VSS in revision B (run 39;
revision A 0.59% and 0.57%, run 35).

Clock and timing views
~~~~~~~~~~~~~~~~~~~~~~

The low-power part has a clock tree of its own, so the top must read its
own views. Release 1.6 is its revision B, laid out again in the same slot
with the same RTL so that its clock at the boundary is the compact
part's. The clock files of the views give ``clk`` at the reference
register, the register that the port delays count from, in ps:

.. list-table::
   :header-rows: 1

   * - ``clk`` at the reference register
     - Compact part (release 1.4)
     - Low-power part, revision A (release 1.5)
     - Low-power part, revision B (release 1.6)
   * - SS, early
     - 159.1
     - 193.8
     - 162.4
   * - SS, late
     - 191.0
     - 227.5
     - 194.7
   * - FF, early
     - 98.0
     - 116.4
     - 100.9
   * - FF, late
     - 116.0
     - 135.2
     - 119.3

The compact part's figures are run 37's rebuild of release 1.4, revision
A's run 37's rebuild of release 1.5, and revision B's run 38's layout,
signed off in run 39. The table of release 1.5 gave 191.0 against
227.5 ps at SS and 116.0 against 135.2 ps at FF; each is a late arrival
in the clock files, so that table compared late with late and did not mix
a midway and a late figure. Revision A moved the arrival by 34.8 to
36.5 ps at SS and 18.3 to 19.2 ps at FF.

Revision B lies within 3.7 ps of the compact part at both corners,
early against early and late against late. ``make
low-power-check-clock-files`` holds it there: it fails when any of the
four differs by more than 5 ps, and it fails on revision A's clock files
(``make low-power-check-clock-files-bad``). A top balanced to the compact
part's views needs no new balance for revision B. Its hold into the
block's inputs loses the 3.3 ps by which the late arrival moved at FF
(3.7 ps at SS), which the block's own hold repair does not see, so a top
that met that hold with less than 3.3 ps to spare must check it again. A top balanced to
revision A's views must balance again. The port budgets are those of the
1.067 GHz part and hold against the views (``make
low-power-check-views``).

Views
~~~~~

``make low-power-views`` writes the low-power part's views into
``build/low_power/views`` from its ECO database, with the same files as
the compact part's. The scan chains are stitched on the low-power part's
own placement, so only its own ``scan_chains.tsv`` and
``scan_chains.f`` are valid for it. The constraints are the compact
part's, ``constraints/sme_compact_func.sdc`` and
``constraints/sme_compact_shift.sdc``.
``make low-power-check-views-lef`` holds its abstract to the compact
part's outline and 587 pins, and passed on revision B (run 38; revision
A in run 35). ``make low-power-check-views-sdc`` holds the written
constraints to the part's own sign-off (``build/signoff-low-power``), and
passed 35 of 35 on revision B (run 39). The largest difference is
-13.0 ps, on shift setup at SS, and in ``func`` it is -2.7 ps on setup at
SS, against a limit of 18.75 ps (revision A: -14.0 and -5.8 ps, run 35).
Revision A's views are no longer written from this commit; release 1.5
writes them from its own.

Test
~~~~

The macro gates are the block's one exception to the test-enable rule.
Their test enable is tied low and their enable is the macro's enable with
``scan_en`` low, so a shift never clocks an SRAM and never writes it. In
capture the gates follow the macros' enables as in functional mode. The
part has 8 scan chains of 85 to 1,463 flops, shifted at 100 MHz, in the
order of its own ``scan_chains.tsv``.

Hold buffers
~~~~~~~~~~~~

Revision B's 1,772 hold buffers take 146.3 um2 and 567 uW per instance
in the workload, 18.1 mW over 32 instances (``make
low-power-hold-buffers``, run 39). Of them 1,107 serve port paths, 69
SRAM inputs, 548 other ``clk`` paths and 48 scan links. Revision A had
2,499 (211.3 um2, 900 uW; 1,615 on port paths). Revision B's budget is
2,350, so 578 buffers stay free under the cap of 2,500 for the hold fixes
of a later metal ECO. The minimum input delay that Hold buffers above
discusses applies to them as well.
