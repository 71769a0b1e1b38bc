SME specification
=================

The SME is the INT8 systolic matrix engine of one GPU execution unit. The
client SoC's GPU carries 32 instances. Each takes decoded multiply-add
instructions from the dispatcher, gathers strided INT8 rows out of the
general register file (GRF), stages them in SRAM, runs them down an 8-deep
weight-stationary array of ``CHANNELS`` = 4 channels, and adds the results
into a 256-row INT32 accumulator. Finished rows go back to the GRF. It is
built in ASAP7 as one flat block at 1.067 GHz (937.5 ps).

What is seen at the ports and registers is in the interface document
(SME interface). This document covers the structure, the pipeline, the
clocks and resets, the floorplan and the main sizes.

The array follows the weight-stationary systolic organization, with
valid/ready boundaries between units, described in "The Design,
Integration, and Programming of an Embedded FPGA for Edge AI", Section III.

Units
-----

Every unit has its own module. Units exchange data over valid/ready pairs,
except where the downstream side never stalls.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``sme``
     - Top. Reset synchronizer, clock gates, units, scan ports.
   * - ``sme_instr_queue``
     - Skid buffer at the dispatcher port, then a queue of 4 instructions.
   * - ``sme_gather``
     - GRF read sequencer, read data capture, source data buffer, byte
       extractor, packer and the 4-entry weight queue.
   * - ``sme_staging``
     - Two 64 x 256 single-port SRAMs, write port for the gather and read
       port for the feeder.
   * - ``sme_issue``
     - Feeder: starts instructions, reads tiles, sends one row a cycle into
       the array, holds the writeback credits.
   * - ``sme_array``, ``sme_pe``
     - 8 stages by ``CHANNELS`` processing elements, and the resolve stage.
   * - ``sme_accum``
     - Four 128 x 64 1R1W SRAMs in two banks, read-add-write pipe with
       bypass.
   * - ``sme_writeback``
     - Writeback FIFO and the GRF write port.
   * - ``sme_ahb``
     - AHB-Lite slave on ``hclk``, request side of the register handshake.
   * - ``sme_regs``
     - Core side of the handshake, configuration, status and counters.
   * - ``sme_sram_64x256``, ``sme_rf_128x64``
     - SRAM wrappers.
   * - ``sme_clock_gate``
     - Clock gate wrapper on the ASAP7 ICG cell.
   * - ``sme_sync``, ``sme_reset_sync``
     - Two-flop synchronizer, core reset synchronizer.

Shared parameters are in ``sme_pkg``.

Data flow
---------

Instruction queue
~~~~~~~~~~~~~~~~~

A two-entry skid buffer registers ``disp_valid`` and ``disp_instr`` at the
north edge, so ``disp_ready`` comes straight from a flop. Behind it a
4-entry queue feeds the gather. ``disp_ready`` is the skid buffer's
not-full flop ANDed with the port copy of the synchronized core reset.
Both are flops on ``clk``, so ``disp_ready`` changes only after a rising
edge.

Region gather
~~~~~~~~~~~~~

For each instruction the gather requests the weight register and then the
source registers, one request a cycle at most. The source registers are
found without walking rows one by one:

- For ``src_stride`` below 40 every register from the first row's first
  register to the last row's last register holds a byte of the region,
  because a gap of less than 32 bytes between rows cannot hold a whole
  register. The sequencer requests that contiguous range.
- For ``src_stride`` of 40 or more, consecutive rows never share a register,
  so the sequencer requests, row by row, the row's first register and, when
  the row straddles (byte offset above 24), the next one.

``rf_rd_gnt`` goes straight into the next state of the request flops, so a
granted request moves on in the next cycle and is never presented twice
(review finding R4). A two-cycle pipe of tags (weight or source, register
number, last of instruction) follows each grant, so the data is known when
it arrives.

Weight data is written straight from ``rf_rd_data`` into its weight queue
entry. Source data is captured in flops at the west edge before any logic,
and moves on into a 4-entry source buffer. The capture register counts as a
fifth place, so the sequencer holds five credits, counting reads in flight,
and GRF data, which comes at a fixed latency with no back-pressure, always
has a place. Five places are needed because an unaligned chain of R = 5
instructions touches three registers per instruction, and with four places
the credit loop stretched its interval to 5.5 cycles.

The extractor takes one row a cycle. Row ``r`` lies at byte offset
``A(r) mod 32`` in the buffer's head entry, and in the next entry too when
it straddles. The byte select is split over two register stages: a 4-to-1
select of 8-byte groups from the head and next entries into a 16-byte
register, then an 8-to-1 byte select into the packer. After the row, the head moves on by 0, 1 or 2 entries, found by
comparing the next row's first register with the register numbers stored
in the two head entries; after an instruction's last row, all of its
entries are released. The row addresses are computed one row ahead, by
adding the stride.

The packer joins four rows into one 256-bit staging word, row ``4w + i``
of the tile at bits ``[64*i+63 : 64*i]`` of word ``w``. A tile is two words;
word 1 is written only when R is above 4. A word whose bank is busy waits in
a holding register.

The weight queue has 4 entries, each with the instruction's control
fields, its 256-bit weight vector, its tile's bank and slot, and a flag set
once the last staging word of the tile is written. With 4 entries the
gather runs up to four instructions ahead of the array, which a chain of
R = 4 instructions needs to start one every 4 cycles (review finding R2).
The gather takes a new instruction only while a weight queue entry is
free.

Source staging
~~~~~~~~~~~~~~

Two single-port 64 x 256 SRAMs, bank 0 and bank 1. Instruction tiles
alternate between the banks, so the gather mostly writes one bank while
the feeder reads the other. Each bank is a circular buffer of 32 tile
slots of two words, laid out as the memory map below gives. At most six
tiles are live at once (four in the weight queue, two being fed), so a slot
is never overwritten while in use. Where the gather and the feeder want one bank in
a cycle, the feeder wins and the gather's word waits. Read data appears in
the cycle after the read.

Issue and feeder
~~~~~~~~~~~~~~~~

The feeder starts the head instruction of the weight queue once its tile
flag is set, and sends one row a cycle into the array with no bubble
between instructions. Each row carries its control: valid, first row of
the instruction (with the weight vector), the signedness flags, ``clear``,
``writeback``, its accumulator row ``(acc_row + r) mod 256`` and its
writeback address ``(dst_reg + r/2) mod 128`` and half ``r mod 2``.

A row with ``writeback`` enters only once it holds a writeback credit;
otherwise a bubble goes in and the row waits. A credit is taken per row
and returned when ``rf_wr_ready`` takes that row's write (review finding
R1). Bubbles are harmless, because the weights stay in each stage until the
next instruction's first row arrives.

Systolic array
~~~~~~~~~~~~~~

8 stages by ``CHANNELS`` processing elements, one INT8 weight each. A row
and its control move one stage a cycle. Stage ``d`` multiplies source byte
``d`` by its ``CHANNELS`` weights, each a 9 x 9 signed product of the
sign- or zero-extended bytes, and adds the products into the row's partial
sums. The partial sums travel in carry-save form, 21 bits wide, because
eight products of at most 255 x 255 sum to under 2^20 in magnitude. A
resolve stage after stage 7 adds each carry-save pair.

Weights are loaded skewed. Each instruction's weight vector travels down
with its first row, and stage ``d`` takes its slice as that row arrives, so
instructions of any repeat count follow each other back to back, each
stage using the right weights.

Accumulator
~~~~~~~~~~~

Four 128 x 64 1R1W SRAMs. Two macros hold the low and high 64-bit halves of
a 128-bit row (four INT32) and form a bank, and the rows alternate between
the two banks (memory map below). The read-add-write pipe has four stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A0
     - Row registered from the array; drives the read address.
   * - A1
     - Read data arrives; the old value is selected and registered.
   * - A2
     - The 32-bit adds, one per channel.
   * - A3
     - Sum registered; drives the write, which lands at the next edge.
       The row's writeback, if any, enters the writeback FIFO here.

A row that comes four or more cycles after an earlier update of the same
row reads the new value from the SRAM. Nearer rows take the newest value by
bypass:

.. list-table::
   :header-rows: 1

   * - Distance
     - Source of the old value
   * - 1
     - The A3 sum, fed back into the A2 adder.
   * - 2
     - The A3 sum, selected in A1.
   * - 3
     - The write of the previous cycle, held one more cycle, selected in A1.
   * - 4 or more
     - The SRAM.

A row with ``clear`` takes zero after every bypass select, so the priority
is clear, then distance 1, 2, 3, then the SRAM, and an older update never
leaks into a cleared row (review finding R3). The A3 sum feeding back into
the A2 adder is the tightest loop in the block: a flop, a 2-to-1 select, a
32-bit adder and the flop again.

Writeback
~~~~~~~~~

Rows with ``writeback`` enter a FIFO, which drives ``rf_wr_*`` from flops.
Its depth equals the credit loop: the cycles from the feeder taking a
credit to the credit coming back, so that a full-rate stream of writeback
rows never waits when ``rf_wr_ready`` stays high. The loop is derived from
the RTL's stage counts in the Sizes section.

Registers and handshake
~~~~~~~~~~~~~~~~~~~~~~~

``sme_ahb`` runs on ``hclk``. For a core register it holds the address,
write data and direction in flops with no reset, raises a request carrying a
one-bit tag, and waits. ``sme_regs`` sees the request through a two-flop
synchronizer, performs the access, returns the read data in held flops and
raises an acknowledge that echoes the tag. The slave takes only an
acknowledge whose tag matches its request, ends the transfer, and drops the
request; the core then drops the acknowledge (four-phase). Because the held
fields take no reset and the tag is checked, a reset of either side can
neither tear an access nor match a late acknowledge to the next one (review
finding R8). The held read data and the echoed tag take no reset either.
They are loaded only at the cycle that performs a request, and the core
performs no new request until the slave has dropped the old one, so they
stay stable while the slave captures them, even across a core reset
(review finding R15). The slave also sees the core reset through a synchronizer and
answers ERROR at once while it is asserted (review finding R9 and the
interface's ERROR rules).

The held fields are read only behind the synchronizer of the signal that
announces them, so one ``hclk`` period bounds their paths. The two tags are
not: each passes a synchronizer of its own, and is compared at the edge
where the request or acknowledge it goes with is first seen. The request's
tag toggles one ``hclk`` period before the request rises, and its path is
bounded to one ``clk`` period, so it is at its first synchronizer flop
before any ``clk`` edge that can take the request; the acknowledge's tag
changes one ``clk`` period before the acknowledge rises, and its path is
bounded to 400 ps, so the match never waits an ``hclk`` cycle more than the
interface states (release 1.7, finding I2; the functional constraints,
CLOCK DOMAIN CROSSINGS).

From release 1.2 the handshake closes across a fabric reset at any ratio
of the two clocks (review findings D1 to D5):

- A raised request falls only on its own acknowledge, or while the slave
  sees the core in reset. The fabric reset alone no longer clears it, so
  the core always sees the request low between two accesses, however slow
  ``clk`` is. A write whose request was up when the fabric reset came is
  done whole.
- The slave loads the held fields and toggles the tag only while the
  request and the synchronized acknowledge are both low, and raises the
  request only while the synchronized acknowledge is low (the four-phase
  rule). The acknowledge falls only after the core has seen the request
  low, so at a load both stages of the core's request synchronizer,
  ``served`` and the acknowledge are low. A transfer that arrives earlier
  waits in ``LOAD`` with ``ahb_hreadyout`` low.
- The exception is a core reset. It clears ``served`` and the acknowledge
  but not the core's request synchronizer, so once the slave has seen the
  core in reset and dropped the request, a transfer taken as soon as the
  core is out of reset may load while that synchronizer still holds the
  old request. The core's ready is then low, and it performs nothing until
  it has seen the request low, so the load is never performed under the old
  request (run 24, from the random probe of ``make eco-random-monitor``).
- The acknowledge synchronizers run through a fabric reset. Cleared, they
  read an acknowledge that is still up in the core as low for two cycles,
  and a transfer taken in the first cycle after the reset could load its
  fields under it.
- No flop was added. The tag is still cleared only while both resets are
  asserted, and the core performs nothing then, because it takes a request
  only once it has seen the request low after its own reset.

Release 1.1 dropped the request at the fabric reset and loaded the next
access at once. With ``clk`` slower than a third of ``hclk``'s rate, the
core could miss the request's fall and keep ``served`` set, or perform the
next access's fields with the previous access's tag, and the slave then
waited for ever.

Clocks, resets and test
-----------------------

- ``clk`` drives everything but ``sme_ahb`` and the fabric half of the
  synchronizers; ``hclk`` drives those. The only crossings are the register
  handshake (request, tag and held fields into the core; acknowledge, tag
  and read data back) and the reset status of each domain.
- ``rst_n`` passes through ``sme_reset_sync``. It clears the first two
  flops at once, so that a pulse shorter than a cycle is still seen. A
  third flop resolves the asynchronous clear, and two last-stage flops,
  loaded from the third at the same edge, give the core reset and the gate
  of the handshake outputs. The core therefore enters reset on a clock
  edge, two edges after the first edge that sees ``rst_n`` low, and leaves
  it four edges after the first edge that sees ``rst_n`` high. The core
  reset is the synchronous reset of every core flop and forces the clock
  gates open. ``test_mode`` bypasses the synchronizer.
- The gate forces ``disp_ready``, ``rf_rd_req``, ``rf_wr_valid`` and
  ``disp_idle`` low in the same cycle in which the core reset asserts, so
  no handshake completes at an edge where the logic behind it is in reset
  (review finding R9). Because the gate is a flop, these outputs change
  only after a rising edge of ``clk``, and a neighbour that keeps running
  through the core's reset never sees one change inside its setup window
  (review finding R14). Handshakes at the two edges before the core reset
  asserts complete normally, and the reset then drops what they brought
  in.
- ``disp_idle`` is the AND of the units' idle bits and that gate. Each
  idle bit is formed from its unit's own flops, and an instruction taken at
  an edge is in the queue's skid count right after it, so the flag shows
  the engine's state at once: low from the cycle after a take, high from
  the cycle after the edge that takes the last GRF write, and high with
  ``disp_ready`` just after edge 4 of a reset release (release 1.7; until
  then it was the register of that AND, one edge late, finding I1).
- ``ahb_hresetn`` is the synchronous reset of the ``hclk`` flops, so a
  transfer in the first cycle after its release is taken (review finding
  R6). The core needs no copy of it: the handshake's request simply falls,
  and the core drops its acknowledge as in any four-phase return.
- The gate of the handshake outputs is a flop of its own because the core
  reset fans out to some 10,000 flops, and gating the ports from that net
  cost 149 ps in synthesis.
- No ASAP7 scan flop has an asynchronous reset, so every flop but the
  first two of the reset synchronizer takes a synchronous reset, or none
  where the data is qualified by a valid bit. The synchronizer's last three
  flops take none, since they only carry the reset along.
- Clock gates: each array stage, each pipeline group and each unit's idle
  state is gated through ``sme_clock_gate``, one gate level between the tree
  and any flop. The rules for when each gate opens follow below.
- SRAMs are enabled only on access.
- Full scan: every flop but the reset synchronizer's is a scan flop, in
  eight chains. Chain 0 holds the ``hclk`` flops, chains 1 to 7 the ``clk``
  flops, balanced. No chain ends on a synchronizer's first stage. The order
  within the chains follows the clock tree (Clock tree, scan order and hold
  repair).

Clock gating
~~~~~~~~~~~~

The block has 75 clock gates, each an ``sme_clock_gate`` on the kit's ICG
cell with ``scan_en`` as its test enable. Clock gating is a requirement of
the block, so when each gate opens is specified here:

- Outside reset and scan shift, a gate passes a rising edge of its clock
  exactly when its enable is high before that edge. Otherwise its flops see
  no edge.
- While the core is in reset every core gate is open, so a gate that powers
  up closed cannot keep its flops from being reset (review finding R7). The
  core's read answer and the slave's held fields are the exception: their
  gates are never held open, because their flops take no reset and must keep
  their value across one (Registers and handshake).
- A gate is closed in every cycle in which its unit rests, as the last
  column of the table gives. A unit of the data path rests when its idle bit
  is high and nothing enters it at that edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Enable, the gate opens when
     - Closed while
   * - Instruction queue
     - 2 skid entries, 4 queue entries
     - an instruction is taken into the skid entry, or moves from the skid
       buffer into the queue entry
     - the queue is idle and no instruction is taken
   * - Gather
     - capture register, 4 source buffer entries, 4 weight queue control
       entries, 4 weight vectors, select stage, 3 packer rows, staging
       write register
     - source data arrives, the capture register moves into the entry, an
       instruction takes the entry, its weight data arrives, the extractor
       takes a row, the select stage holds a row for that packer slot, a
       staging word is loaded
     - the weight queue is empty and the instruction queue offers nothing
   * - Feeder
     - word register, weight register, row register
     - staging read data arrives, the head instruction is popped, a row
       enters the row register
     - the feeder holds no row and the weight queue is empty
   * - Array
     - 8 stages and the resolve stage, 7 weight groups
     - a row enters the stage, the first row of an instruction enters the
       group
     - no row is in the array and the feeder sends none
   * - Accumulator
     - A0 to A3, the held write
     - a row enters the stage, a row is written
     - the pipe is empty and the array sends no sum
   * - Writeback
     - 16 FIFO entries, output register
     - a row is stored in the entry, a row is loaded into the output register
     - the output register is empty and no row arrives
   * - Registers
     - ``SCRATCH``, read answer
     - a write of ``SCRATCH`` is performed, any access is performed
     - the synchronized request is low
   * - Counters
     - one per counter, 7
     - the counter counts or is cleared
     - the engine is idle (``disp_idle`` and every unit resting) and no
       access is performed, except ``CNT_STALL_EMPTY``, which counts while
       the engine is idle unless ``count_en`` is 0
   * - AHB slave (``hclk``)
     - held fields
     - the slave loads a core register access
     - the slave is idle

``make whitebox`` checks these rules at every edge. Its testbench binds a
monitor into every gate and runs traffic through every unit.

Unit interfaces
---------------

Signal names between units, as used in the top.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - queue to gather
     - ``queue_valid``, ``queue_ready``, ``queue_instr[63:0]``
   * - gather to staging
     - ``stage_wr_valid``, ``stage_wr_ready``, ``stage_wr_bank``,
       ``stage_wr_addr[5:0]``, ``stage_wr_data[255:0]``
   * - issue to staging
     - ``stage_rd_valid``, ``stage_rd_bank``, ``stage_rd_addr[5:0]``; data
       ``stage_rd_data[255:0]`` in the next cycle. The read always wins.
   * - gather to issue
     - ``inst_valid``, ``inst_ready`` (pop), ``inst_staged``,
       ``inst_ctrl`` (``sme_pkg::inst_ctrl_t``: repeat, flags, ``acc_row``,
       ``dst_reg``, tile bank and slot), ``inst_weights[255:0]``
   * - issue to array
     - ``row_valid``, ``row_first``, ``row_data[63:0]``,
       ``row_weights[255:0]``, ``row_ctrl`` (``sme_pkg::row_ctrl_t``:
       signedness, ``clear``, ``writeback``, ``acc_row``, ``wb_addr``,
       ``wb_half``)
   * - array to accumulator
     - ``sum_valid``, ``sum_data`` (``CHANNELS`` x 21-bit signed),
       ``sum_ctrl`` (``row_ctrl_t``)
   * - accumulator to writeback
     - ``wb_valid``, ``wb_addr[6:0]``, ``wb_half``, ``wb_data[127:0]``;
       never stalls
   * - writeback to issue
     - ``credit_return``: one pulse per write taken by the GRF
   * - units to registers
     - ``evt_instr``, ``evt_row``, ``evt_stall_grant``, ``evt_stall_tile``,
       ``evt_stall_credit``, ``evt_stall_empty``, and each unit's idle bit

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Wrapper
   * - staging bank 0, 1
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - ``sme_sram_64x256``
   * - accumulator bank 0 low, high; bank 1 low, high
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - ``sme_rf_128x64``

The kit ships no usable simulation model for either macro, so the project
writes both (``model/fakeram7_64x256.sv``, ``model/fakeregfile_128x64.sv``).
Both read synchronously: the address is taken at an edge and the data is
on the outputs after it. A read and a write of one address at one edge
return the old data. The macros have one Liberty view, used at every
corner with a 10% derate; their clock-to-output is 218 ps and setup and
hold 50 ps, so every figure that rests on them is an estimate.

Memory map
~~~~~~~~~~

Memory test and debug read the macros directly, so where each tile and row
lies is fixed:

- Staging. Tiles are counted from 0 in the order in which instructions are
  taken after a core reset. Tile ``n`` lies in bank ``n mod 2``, slot
  ``(n / 2) mod 32``, and its word ``w`` at address ``2 * slot + w``. The
  rows lie in the word as the packer places them, source byte ``d`` of row
  ``4w + i`` at bits ``[64*i+8*d+7 : 64*i+8*d]``. Row places at and past R
  hold stale bytes.
- Accumulator. Row ``k`` lies in bank ``k mod 2`` at address ``k / 2`` (row
  bits 7:1) of both macros of the bank. The low macro holds channels 0 and
  1, the high macro channels 2 and 3, the lower channel in bits 31:0. A row
  not written since the last core reset holds an undefined value.

``make whitebox`` compares the models' contents with this map after its
traffic.

Spare cells
-----------

The block carries spare cells so that a metal-only fix after tape-out has
gates to connect. A late fix here is most likely a changed control term in
a state machine or handshake, a changed select, an inverted polarity, a
buffered net or one more register. We size one cluster for one such fix:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``INVx1``
     - 2
     - polarity, and the select of the mux
   * - ``BUFx2``
     - 1
     - a repeated or delayed net
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - control terms
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - complex control terms
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one inverter (ASAP7 has no mux cell)
   * - ``SDFHx1``
     - 1
     - one more register
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster low

All are RVT. A cluster is 13 cells and about 5.5 um wide. Cluster centres
lie on a 20 um grid that starts half a pitch inside the core, so that no
cell of the block is more than about 20 um from a cluster and a fix adds
little wire. A centre that falls within 5 um of a macro (the 2 um halo plus
margin) moves just clear of it if that is at most half a pitch away, and
is dropped otherwise. This gives 36 clusters and 468 cells, about 1% of the
routed block's cells. The spares never count toward the planned size.

The spares are added after global placement, once the scan chains are
stitched, so the spare flops stay out of the chains. Outputs are left
unconnected. The gates, the tie cells and the tie nets are dont_touch, so no
repair resizes or buffers them. The flops are not, because the clock tree
builder stops on a dont_touch flop; their clock is tied low, so the tree and
the repairs never see them. Every spare is named
``spare_<cluster>_<kind>_<index>`` (the tie cell ``spare_<cluster>_tie``),
where the cluster is ``r<row>c<column>`` of the grid, so a query such as
``get_cells spare_*`` or ``spare_r03c01_*`` finds them. The placed-design
check holds the cluster count, the mix, the ties and the spread.

Functional ECO
~~~~~~~~~~~~~~

A change after layout is made as an ECO on the released database. The
released RTL, bench, constraints and flow scripts stay as they are, so that
``make`` still builds that release and its sign-off configuration still
signs it off. The RTL and bench changes are patches in ``eco/`` that make
applies to a copy under the build folder, and the ECO is a scripted stage
on the released final database with its own sign-off configuration: the
same limits, a ``[frozen]`` table with its reason, and its own goals.

Release 1.2 is such an ECO on release 1.1, and is metal-only. The patched
copy is synthesized for the equivalence reference. The changed registers'
next-state functions are written as small terms of nets that the routed
netlist already has (register outputs, the held fields' clock enable, the
decoded ``take`` and ``ack_match`` terms, the address decode), and these
terms are mapped onto the spare cells' types. The ECO script finds every
net and cell by query, takes the nearest free spare of each type, moves
the pins, and routes only the touched nets again. The gates, their
clusters and distances, and the nets routed are in the ECO's run record.

Clock tree, scan order and hold repair
--------------------------------------

The ``clk`` tree is built of LVT buffers with a skew bound of 40 ps and a
slew aim of 60 ps at the register pins. The RTL's clock gates become LVT
gates sized by their fanout, one gate level between the tree and any flop.
Hold at FF then sets the number of hold cells, and three choices keep it
low.

Scan order
~~~~~~~~~~

A scan link needs no hold cell when its two flops hang on the same leaf
of the tree, because the clock paths part only at that leaf and the derate
then costs nothing. A link whose clock paths part three or more levels up
is left about 11 ps of timed skew by the 5% derate, and needs a buffer. The
chains are therefore stitched a second time once the tree is built, before
its repair, by this rule:

- The tree is walked depth first from the port, so the flops of one leaf
  (a tree buffer or a clock gate) are consecutive and the leaves under one
  parent follow each other.
- At every cell, the nearest of its own flops and of its subtrees comes
  next, measured from the last flop taken, and a leaf's flops are taken
  nearest first. The ``hclk`` walk starts at ``scan_in[0]``, the ``clk``
  walk at ``scan_in[1]``.
- The ``clk`` walk is cut into chains 1 to 7, whose lengths differ by one
  flop at most.
- A chain that would end on a synchronizer's first stage ends instead on
  the nearest flop before it, in a step of its own.
- Spare flops (clock tied) and the reset synchronizer stay off the chains.

Each chain keeps its scan ports and their buffers and the AND with
``scan_en`` in front of ``scan_out``. The tree stage writes the order
(``scan_chains.tsv``) and each chain's length and inversion
(``scan_chains.f``), and these are what the tester receives. On the
placement of release 1.0 the rule gives 372 leaf changes along the chains,
against 6,528 for the order stitched after placement (run 16).

SRAM clocks
~~~~~~~~~~~

The tree builder never sees the six macros: given them in run 03 it put all
eight register-file clock pins on one leaf, with a 449 ps slew. Each macro
gets an LVT ``BUFx12f`` of its own beside its clock pins, fed from the net
two buffers above the nearest leaf of ungated ``clk`` registers. The macros
then lead the mean register arrival at FF as follows (run 19):

.. list-table::
   :header-rows: 1

   * - Macros
     - Lead at FF, ps
     - Lead at SS, ps
   * - accumulator register files (8 clock pins)
     - 5.6 to 10.2
     - 15.3 to 19.7
   * - staging bank 0, bank 1
     - 16.5, 32.9
     - 23.8, 54.7

In release 1.0 the feed was one level lower and the register files were
clocked 7.4 to 12.0 ps after their registers at FF. Their 50 ps hold time
needed a lead of about 13 ps at the median input. The accumulator loop
keeps its setup slack at SS: 464.5 ps on the address, 387.0 ps on the
write data and 573.0 ps on the read data (run 19).

Hold repair
~~~~~~~~~~~

The flow repairs hold three times: after the tree on placement estimates,
after global routing on its route estimates, and in the ECO stage on the
extracted wires. Each repair works to a margin above the 10 ps uncertainty,
and the margin must cover the worst amount by which sign-off finds an end
worse than the repair's own estimate. ``make hold-gap`` measures that gap
at FF on every hold end of a signed-off block. A scan input is timed by the
flow in ``func`` with ``scan_en`` free and by sign-off in ``shift``, so the
flow's estimate is paired with sign-off's ``shift`` slack. Only ends whose
estimate lies below 40 ps count: no measured gap of the global-route or
extracted estimates, over all ends, takes an end above that below 0 ps.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Worst gap, release 1.0 (run 13), ps
     - Worst gap, run 19, ps
     - Margin, ps
   * - placement, after the tree
     - -19.3
     - -24.3
     - 13
   * - global routes
     - -10.4
     - -10.0
     - 13
   * - extracted wires, ECO
     - -5.3
     - -4.2
     - 8

The margin is the worst gap plus an allowance of 2 ps for the change in
wire and load when a repair adds a buffer, rounded up: 10.4 + 2 gives
13 ps for the global-route repair, and 5.3 + 2 gives 8 ps for the ECO,
which counts every end below 8 ps as failing and repairs it to 8 ps. The
repair after the tree uses the same 13 ps, below its own gap. Its worst
ends are port paths on long input wires (``rf_rd_data[19]`` in release
1.0, a chain's first scan input in run 19), which the placement estimate
rates too well, and every end is timed again and repaired to 13 ps after
global routing. By the medians of the hold-buffer record, a margin of
22 ps there would put a buffer on most scan links within one leaf, which
need 42 ps of data delay and have about 39 ps. In release 1.0 both
repairs worked to 15 ps and the ECO only below 0 ps.

Hold repair after the tree comes after setup repair and keeps a setup
guard of 60 ps: it puts no cell where the setup slack would fall below
that. A hold cell then goes on the branch of the load that needs it, not in
front of a gate that also drives a critical path. In release 1.0, two hold
buffers (91 ps at SS) sat between ``u_accum.a3_value[81]`` and the inverter
that drives both the worst setup path (to ``a3_value[94]``) and the
``a4_value[81]`` register and the register files' write data, which were
the loads that needed them.

Sizes
-----

The main sizes follow from the data path:

- Partial sums: a 9 x 9 product lies in [-32640, 65025]; eight of them in
  [-261120, 520200], which needs 21 bits signed.
- Weight vector: 8 stages x 4 channels x 8 bits = 256 bits, one GRF
  register.
- Staging word: four rows of 8 bytes = 256 bits; a tile of 8 rows is two
  words.
- Writeback FIFO depth (``WB_DEPTH`` = 17): the credit loop in cycles.
  From the feeder's row register, 8 array stages, 1 resolve stage, 4 for A0
  to A3 and 1 into the FIFO's output register make 14. The GRF takes the
  write and ``credit_return`` is registered (1), the credit counter takes
  it (1), and the next row enters the feeder's register (1), so 17. With 16
  credits the workload stalls 135 cycles on credits and runs at 8.5 cycles
  per instruction.
- Carry-save bits: stage 0 starts from a zero pair, so the correction
  constant fixes its top four sum bits at one and nine carry bits at zero
  for every operand, and every carry word's two low bits are zero. These
  bits take no flop.
- Planned size: with ``CHANNELS`` at 4, its largest value, the first
  synthesis gave 28,749 cells and 10,433 flops (5,006 um2). The routed
  block of run 13 (release 1.0) placed 38,630 cells besides its 468 spares,
  7,634 of them hold buffers, and that of run 20 (release 1.1) places
  33,006, 1,972 of them hold buffers. The plan's 48,000 placed cells
  assumed more logic than the function needs, and the block is not padded
  to reach them.
- Outline: the frozen RTL's synthesized area with scan flops, taps and the
  4,236 um2 of macros fills 54% of a core of 110.7 x 167.13 um, in a die of
  112.86 x 169.29 um (19,106 um2), 1.5 times as tall as wide.

1.2 GHz grade
-------------

Release 1.3 is a speed grade of the same block for the same slot: the
SoC's LPDDR5X-9600 part clocks ``clk`` at its data rate divided by eight,
1.2 GHz (833.3 ps). The grade carries release 1.2's function (the frozen
RTL with the handshake patch, ``ID`` version 1), outline, pins, macro
places and supply mesh, and the same corners, uncertainty, insertion and
skew limits, Vt mix and drop limit. It is synthesized and laid out anew in
its own build folder (``make grade-1200-TARGET``), and the 1.067 GHz part
is rebuilt unchanged beside it.

Port budgets
~~~~~~~~~~~~

The register file and the dispatcher close at the same grade, so each
port keeps the share of the period that the 1.067 GHz part gives it,
rounded up to 5 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.067 GHz, ps
     - Share
     - 1.2 GHz, ps
   * - ``rf_rd_data``, ``rf_rd_gnt``, ``rf_wr_ready`` in
     - 420
     - 44.8%
     - 375
   * - ``disp_*`` and other inputs
     - 470
     - 50.1%
     - 420
   * - ``rf_rd_req``, ``rf_rd_addr`` out
     - 330
     - 35.2%
     - 295
   * - ``rf_wr_*``, ``disp_ready``, ``disp_idle`` and other outputs
     - 375
     - 40.0%
     - 335
   * - ``ahb_*``; scan shift
     - 1,250; 2,500
     - 
     - unchanged

The core reset's bound is one period, 833.3 ps. Through the consensus
term of the ``test_mode`` bypass the timer follows ``rst_n`` to
``disp_ready`` and ``disp_idle``, so that bound counts their output
budget of 335 ps and leaves 498.3 ps inside the block. At sign-off these
two paths keep 47.7 and 49.8 ps at SS (run 28).

Time by path class
~~~~~~~~~~~~~~~~~~

Release 1.1 closed at SS with 64.7 ps on the accumulator's add, so the
internal paths needed 104.2 ps more and the port paths about 60 ps more.
The trial placement at 833.3 ps, with scan flops, clock gates, OCV and
uncertainty in and ideal clocks, met every path class with 50.6 ps or more
(run 27), so the plan kept the RTL and closed the grade with Vt and
sizing alone. The table gives the worst path of each class at SS, by the
worst path of each end (``scripts/path_classes.py`` on sign-off's timing
table). A class left blank at placement was not among the ten worst groups
of the placement report, whose tenth had 93.5 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2, 937.5 ps (run 24), ps
     - Grade placed, ideal clocks (run 27), ps
     - Grade at sign-off, 833.3 ps (run 28), ps
   * - Accumulator add and bypass (``a3_value``)
     - 64.7
     - 50.6
     - 20.0
   * - Array
     - 76.3
     - 91.3
     - 19.9
   * - Gather
     - 85.5
     - 62.1
     - 23.0
   * - Gather from ``rf_rd_data`` and ``rf_rd_gnt``
     - 100.3
     - 87.9
     - 33.9
   * - Other input ports (``rf_wr_ready``)
     - 82.0
     - 
     - 25.0
   * - Output ports
     - 277.7
     - 
     - 173.4
   * - SRAM inputs
     - 391.7
     - 
     - 217.6
   * - SRAM outputs
     - 
     - 
     - 459.1

Vt and sizing
~~~~~~~~~~~~~

Synthesis maps to RVT and LVT. Every setup repair of the grade runs twice:
first with SLVT barred, then with SLVT free where LVT left a path short.
Vt recovery then takes every LVT and SLVT logic cell back to RVT whose
pins keep 15 ps of setup slack on RVT, most slack first, before each hold
repair, so that no hold buffer is sized against a fast launch that later
goes back to RVT. The clock tree, the clock gates and dont_touch cells
keep their cells. The margin of 15 ps, under 2% of the period, is a
setting of the grade rather than a measured gap; sign-off found 19.9 ps
where the ECO stage's recovery left 15.0 ps by the flow's extraction. The
ECO stage repeats the order on the extracted wires,
where a cell that only changes Vt keeps its wires. The placement stage
itself chose 2,702 SLVT cells (540 of them port buffers), before these
repairs run.

.. list-table::
   :header-rows: 1

   * - Stage (run 27)
     - RVT
     - LVT
     - SLVT
     - Worst setup, ps
   * - After the tree, before repair
     - 78.0%
     - 13.5%
     - 8.5%
     - 
   * - After setup repair (LVT pass only)
     - 90.1%
     - 8.5%
     - 1.4%
     - 32.7
   * - After recovery
     - 95.4%
     - 3.3%
     - 1.3%
     - 12.9
   * - Global routes, after recovery
     - 95.9%
     - 2.9%
     - 1.1%
     - 14.9
   * - ECO, after recovery
     - 96.3%
     - 2.6%
     - 1.1%
     - 15.0

The LVT pass met its margin in every setup repair of the grade, so the
SLVT pass never ran. ``make vt-mix`` gives 1.09% SLVT and 95.49% RVT on
the routed database, against at most 28% and at least 35%.

The functional constraints hold ``scan_en`` at 0 in every session, as
sign-off does, and shift mode is timed in its own scenes at 10 ns. In
release 1.1 the flow timed ``scan_en`` against the 470 ps input budget
and built its tree of 486 buffers and inverters, 422 of them SLVT. In the
grade the tree is sized only for slew and load: 544 RVT buffers and
inverters (``scripts/scan_enable_tree.tcl``). The grade's flow reads the
kit's sequential libraries from copies whose clock gates pass an edge
while held open, as sign-off reads them, so the shift scenes clock the
registers behind the gates and time the paths through the ``scan_en``
gate to ``scan_out``. Their hold at FF keeps 73.3 ps (run 28).

Hold margins
~~~~~~~~~~~~

``make hold-gap`` on the grade's first closure (run 28) gives worst gaps
of -14.8 ps on the placement estimate, -9.2 ps on the global routes and
-4.0 ps on the extracted wires, against -24.3, -10.0 and -4.2 ps in run
19. With the allowance of 2 ps the margins of 13 ps and 8 ps still cover
them, so the grade keeps them. Its hold buffers after each stage:

.. list-table::
   :header-rows: 1

   * - Stage (run 27)
     - Hold buffers
     - Scan links
     - Data
     - SRAM inputs
   * - After the tree
     - 1,651
     - 55
     - 1,075
     - 521
   * - After global routing
     - 2,450
     - 76
     - 1,847
     - 527
   * - After the ECO
     - 2,450
     - 76
     - 1,847
     - 527

The classes above follow each buffer chain to the pins it ends on. By the
paths of ``make hold-buffers``, the 2,450 buffers divide into 1,156 on
port paths, 617 on SRAM inputs, 611 on other ``clk`` paths and 66 on scan
links, against the limit of 2,500 and against 1,095, 317, 490 and 70 in
release 1.1 (run 19). The SRAM inputs grew most: the SRAM feeds keep
their structure, but at FF the register files now lead their registers by
3.8 to 8.5 ps (5.6 to 10.2 ps in run 19), and their 50 ps hold time takes
the difference in buffers (``make grade-1200-sram-timing``, run 28). The
staging banks lead by 17.9 and 25.0 ps. The ECO stage repairs hold only where
an end misses its margin: on the first routed database none did, and an
unconditional repair padded 256 ends that met it.

Floorplan
~~~~~~~~~

The grade's floorplan does not size the die from its synthesized area. It
reads the die, the core rows, the six macro places and orientations and
every pin's layer, shape and place from release 1.2's final DEF, so a
larger netlist raises the utilization instead of the outline: 54.4% at
the floorplan, 55.6% after placement and 57.4% after routing, against 54%
for the 1.067 GHz part at its floorplan. The tree keeps release 1.1's
structure, LVT buffers and SRAM feeds.

Compact part
------------

Release 1.4 is area recovery for the 1.067 GHz part. It is the same engine
at 937.5 ps in a slot about 16% smaller, so that the GPU can pack its 32
execution units closer. It carries release 1.2's function (the frozen RTL
with the handshake patch, ``ID`` version 1) and every limit of the
specification for the 1.067 GHz part, including the ports' edges and their
order along each edge. It is synthesized and laid out in its own build
folder (``make compact-TARGET``) with the 1.2 GHz grade's flow at
937.5 ps, and releases 1.1 to 1.3 are rebuilt unchanged beside it.

Outline and rows
~~~~~~~~~~~~~~~~

The die keeps the aspect of 1.5 : 1 and is a whole number of steps of
0.54 x 0.81 um, as in the 1.067 GHz part, whose die is 209 steps. We take
192 steps, 103.68 x 155.52 um (16,124 um2), under the die goal of
16,130 um2. The core lies four rows (1.08 um) inside the die on every
side, 101.52 x 153.36 um (15,569 um2). The die is a setting of the compact
part. The sizing loop of the 1.067 GHz floorplan would choose 193 steps
(16,293 um2) from the synthesized area and fail the goal.

The cells must fit into the rows that the 2 um halos of the macros leave,
at the global placement density of 0.62. The floorplan computes both
figures and stops with an error when the cells exceed what the rows hold,
rather than growing the die or failing later on a utilization figure. The
cells at the floorplan, scan flops in, fill 87.5% of that room.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run 30
   * - Rows clear of the macro halos
     - about 10,627 um2
     - 10,523.9 um2
   * - Cells that they hold at a density of 0.62
     - about 6,589 um2
     - 6,524.8 um2
   * - Cells at the floorplan, with scan flops
     - 
     - 5,711.9 um2
   * - Utilization at the floorplan
     - about 64.6%
     - 64.3%
   * - Utilization after placement
     - about 66.1%
     - 65.7%
   * - Utilization after routing
     - about 68.2%
     - 67.8%

Utilization counts cells, taps and macros over the core, as
``make compact-check-floorplan`` does. The floorplan's own report leaves
the taps out and gives 63.9%. Each figure came out 0.3 to 0.4 points
under the plan's.

Macro places
~~~~~~~~~~~~

The macros keep their data-flow places: the staging banks stacked at the
north-east corner facing west, and the four accumulator halves along the
south edge at the east with their channels between them. Each macro moves
west of its place in release 1.2 by 22 steps of 0.432 um (9.504 um). One
step is 8 sites, 12 M3 pitches and 9 M5 pitches, so every macro pin meets
the M3, M4 and M5 tracks and the sites exactly as in release 1.2. The
core's east edge itself moves 9.18 um (from 111.78 to 102.6 um), which is
191.25 M5 pitches. A macro moved with the edge would put every pin a
quarter pitch off its M5 track, and a move of that kind once gave 476
router violations at the mirrored register-file pins. The macros therefore
end 0.324 um short of the core's east edge.

The core's top edge comes down 13.77 um (from 168.21 to 154.44 um), so
staging bank 0 would stand 13.75 um beyond it. Both staging banks move
south together by whole steps of eight rows (2.16 um, also 45 M4 pitches),
which keeps their M4 pins on their tracks and the gap between the banks.
Seven steps (15.12 um, 56 rows, 315 M4 pitches) are enough. Bank 0's top
then lies 1.368 um under the core's top edge (0.018 um in release 1.2).
That gap is within the 2 um row halo, so no row lies between the bank and
the edge, and the floorplan check counts the bank as flush. The
accumulator halves keep their height.

.. list-table::
   :header-rows: 1

   * - Macro
     - Release 1.2, lower left (um)
     - Compact part, lower left (um)
     - Orientation
   * - Accumulator bank 0, half 0
     - 41.168, 1.104
     - 31.664, 1.104
     - MY
   * - Accumulator bank 0, half 1
     - 67.996, 1.104
     - 58.492, 1.104
     - R0
   * - Accumulator bank 1, half 0
     - 76.592, 1.104
     - 67.088, 1.104
     - MY
   * - Accumulator bank 1, half 1
     - 103.420, 1.104
     - 93.916, 1.104
     - R0
   * - Staging bank 0
     - 78.530, 121.392
     - 69.026, 106.272
     - R0
   * - Staging bank 1
     - 78.530, 74.064
     - 69.026, 58.944
     - R0

The logic gets the west and the middle of the core, about 68 um wide
beside the staging banks.

Pins
~~~~

Each of the 585 signal pins keeps its edge, its layer (M4 on the west
edge, M5 on the north and south edges), its shape and its order along the
edge from release 1.2's final DEF. Along each edge the pins are spread
over the range that the macros leave free, as release 1.2's pin script set
it: from 2 um inside the die's corner to 2 um short of the first macro on
the north and south edges, and 2 um inside both corners on the west edge.
A pin's new place is in proportion to its old one, and it moves only by
whole tracks, so each pin stays on its own track.

Two passes keep the pins apart. A forward pass from the low end keeps each
pin at least two tracks after the one before it. A backward pass from the
high end then pulls the last pins back inside the range, two tracks apart.
With the forward pass alone, ``ahb_haddr[0]`` on the north edge landed
at 67.068 um against the range's end at 67.026 um, and the pin script
stopped.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Free range, compact (um)
     - Pins span, compact (um)
     - Free range, release 1.2 (um)
     - Pins span, release 1.2 (um)
   * - North
     - 163
     - M5
     - 2.0 to 67.026
     - 2.028 to 67.020
     - 2.0 to 76.53
     - 2.028 to 76.524
   * - South
     - 19
     - M5
     - 2.0 to 29.664
     - 2.124 to 29.628
     - 2.0 to 39.168
     - 2.124 to 39.084
   * - West
     - 403
     - M4
     - 2.0 to 153.52
     - 2.028 to 141.612
     - 2.0 to 167.29
     - 2.028 to 154.188

Sign-off's ``frozen`` check holds every port and the pin order to release
1.2's final DEF.

Spare cells
~~~~~~~~~~~

The clusters keep their mix and their 20 um grid. On the compact core the
grid's north row of centres, at 150 um above the core's bottom edge, lies
3.36 um under the core's top edge and so within the 5 um margin. Release
1.2's rule drops such a centre, and the north edge, where the register
handshake lives, would lose its spares. A centre closer than 5 um to the
core's edge now moves inward to that margin instead (the north row to
148.36 um). Centres near a macro move clear of it as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Compact part
   * - Clusters
     - 36
     - 35
   * - Spare cells
     - 468
     - 455
   * - Share of the other cells
     - 
     - 1.48% of 30,708
   * - Farthest point of the cell area from a cluster
     - 
     - 8.7 um

The placed-design check holds the cluster count at 35 and every point of
the cell area within 20 um of a cluster.

Supply mesh
~~~~~~~~~~~

The supply grid is the 1.067 GHz part's on the compact core. The upright
straps on M5, M7 and M9 start as far west as the macros moved, taken
modulo their pitch, so that every strap keeps its place over the macros.
The horizontal straps on M6 and M8 keep their offsets. The macro grids
are unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Offset, release 1.2 (um)
     - Offset, compact part (um)
   * - M5
     - 5.4
     - 0.3
     - 1.596
   * - M7
     - 5.4
     - 2.0
     - 3.296
   * - M9
     - 10.8
     - 4.0
     - 5.296

M8 and M9 keep their pitch of 10.8 um and width of 1.6 um. That gives 9
VDD and 9 VSS straps on M9 across the core, which are the block's supply
pins, and 14 VDD and 14 VSS straps on M8 up it. At sign-off the static
drop is 0.98% on VDD and 0.99% on VSS, with 2.5 and 4 mW per macro (run
31).

Routing
~~~~~~~

At about 68% the gather's 256-bit extraction and the array's operand
buses meet the most routing demand, so each layout change is judged at
global route. Global routing must end with no overflow short of tracks, and cell
padding or density screens are set only where its congestion map shows
the need. Signals stay on M1 to M7.

.. list-table::
   :header-rows: 1

   * - Global route (run 30)
     - Tracks over
     - Edges
     - Edges short of tracks
   * - First routes
     - 30,126
     - 4,010
     - 3,196
   * - After the router's own passes
     - 14
     - 14
     - 0

The 14 routing cells over capacity, each by one track, lie at two macro
pin edges: the west pin edge of accumulator bank 0, half 1 at its bottom
(x 58.1 to 61.6 um, y 1.1 to 4.0 um, capacity 3 to 6 tracks), and the
channel in front of the staging banks' pins (x 66.7 to 69.5 um, at y 90.1
and 106.0 um). After the repairs the report names 11 cells. The congestion
map of run 30 shows no hot spot away from the macro pin edges, so no
padding or density screen was set. Detailed routing ended with no
violation.

Slew of the test controls
~~~~~~~~~~~~~~~~~~~~~~~~~

Both modes hold ``scan_en`` by case analysis, at 0 in ``func`` and at 1
in ``shift``, as sign-off does. The timer then propagates no transition
on the ``scan_en`` tree, so neither design repair nor the flow's own slew
count looks at that tree. Sign-off measures slew on every pin all the
same. In run 30 it found 13 pins over its limit of 320 ps at SS in both
modes, all on one net of the ``scan_en`` tree, where an ``INVx1``
(``rebuffer543``) drives 12 loads across 25 x 87 um. The worst was
436.6 ps. With the case analysis lifted, the flow counts the same 13 pins
at 444 to 456 ps.

The repair lifts the case analysis of ``scan_en`` and ``test_mode`` in
both modes for one design repair, which then buffers their trees like any
other net, and sets it again as the constraints give it. It runs on the
global routes before the grade's repair, and in the ECO stage after the
ECO's own design repair. Each reports the slew misses before and after.
In run 31 the global routes had 13 misses and none after the repair, and
the ECO stage none before or after. Sign-off then found the worst slew at
253.3 ps.

Vt and hold
~~~~~~~~~~~

The Vt plan is the grade's. Setup repair takes LVT first, and Vt recovery
takes every LVT and SLVT logic cell that keeps 15 ps of setup slack on
RVT back to RVT before each hold repair. The placement stage itself chose
848 SLVT cells before these repairs run. The LVT pass left 38.7 ps after
the tree and 39.7 ps on the global routes.

.. list-table::
   :header-rows: 1

   * - Stage (runs 30 and 31)
     - RVT
     - LVT
     - SLVT
     - Worst setup, ps
   * - After the tree, before repair
     - 85.9%
     - 11.4%
     - 2.7%
     - 
   * - After setup repair (LVT pass only)
     - 94.1%
     - 5.4%
     - 0.5%
     - 38.7
   * - After recovery
     - 96.2%
     - 3.4%
     - 0.4%
     - 15.1
   * - Global routes, after recovery
     - 96.5%
     - 3.1%
     - 0.4%
     - 15.7
   * - ECO, after recovery (run 31)
     - 96.7%
     - 2.9%
     - 0.4%
     - 15.0

``make vt-mix`` gives 0.37% SLVT and 95.91% RVT of 33,994 cells on the
signed-off database, against at most 28% and at least 35%. The hold
repairs keep the grade's margins of 13 ps after the tree and on the global
routes and 8 ps in the ECO stage. ``make compact-hold-gap`` on the
signed-off database (run 31) gives worst gaps, among the ends within 40 ps
of the margin, of -20.6 ps on the placement estimate, -13.7 ps on the
global routes and -4.7 ps on the extracted wires, against -14.8, -9.2 and
-4.0 ps in the grade. The ECO stage's margin of 8 ps still covers the
extracted wires with the allowance of 2 ps.

The global routes' gap now exceeds their margin of 13 ps by 0.7 ps, and
the rule of the worst gap plus 2 ps would ask for 16 ps there. The margin
stays at 13 ps, a departure from that rule. A wider margin pads ends that
the extracted wires do not need, and the block has only 41 hold buffers
left under its limit of 2,500. Any end that the global routes leave short
is timed again on the extracted wires and repaired to 8 ps in the ECO
stage. In run 31 none was, and sign-off found +11.7 ps of hold at FF.

The flow counts the hold buffers by class after each stage. Its classes
follow each buffer chain to the pins it ends on. A chain that reaches an
output port counts as ``port``, else one that reaches an SRAM pin as
``sram``, else one that reaches any other data pin as ``data``, and one
that reaches only scan inputs as ``scan_link``. No chain of the compact
part ends on a port.

.. list-table::
   :header-rows: 1

   * - Stage (runs 30 and 31)
     - Hold buffers
     - Scan links
     - Data
     - SRAM inputs
   * - After the tree
     - 1,743
     - 54
     - 1,010
     - 679
   * - After global routing
     - 2,459
     - 69
     - 1,687
     - 703
   * - After the ECO
     - 2,459
     - 69
     - 1,687
     - 703

``make hold-buffers`` classes the same buffers differently, by the start
and end of the hold path that each one serves. A path that starts or ends
at a port is a port path, whatever pin the buffer chain ends on, and the
other paths count by their end (SRAM input, scan link, or a functional
path of ``clk`` or ``hclk``). The buffers on input ports' paths are
therefore ``data`` or ``sram`` in the flow's count and ``port`` in the
report. It splits the 2,459 buffers of the compact part as follows
(run 31), against the limit of 2,500.

.. list-table::
   :header-rows: 1

   * - Class of ``make hold-buffers``
     - Compact part (run 31)
     - Grade (run 28)
   * - Port paths
     - 1,008
     - 1,156
   * - SRAM inputs
     - 867
     - 617
   * - Other ``clk`` paths
     - 525
     - 611
   * - Scan links
     - 59
     - 66
   * - All
     - 2,459, 205.0 um2, 836 uW
     - 2,450, 204.4 um2, 935 uW

The SRAM inputs take 250 buffers more than in the grade. At FF the
register files' clocks now arrive 0.9 to 5.7 ps after the registers'
mean, where in the grade they led it by 3.8 to 8.5 ps, and the staging
banks lead by 14.7 and 9.6 ps, against 17.9 and 25.0 ps
(``make compact-sram-timing``, run 31). The macros' hold time of 50 ps
takes the difference in buffers.

Area saved
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Compact part
     - Saved
   * - Die per instance
     - 19,106 um2
     - 16,124 um2
     - 2,982 um2 (15.6%)
   * - 32 instances
     - 611,392 um2
     - 515,968 um2
     - 95,424 um2

Low-power part
--------------

Release 1.5 is power recovery for the compact part. It is the same engine
in the same slot, with the six SRAM macros clocked only in the cycles that
use them. The kit's SRAM views charge 1.345 pJ on each edge of each macro
clock pin, whatever the enables do, so in the compact part the ten macro
clock pins draw about 28.7 mW at TT, in the workload and in an idle block
alike. The low-power part keeps the compact part's outline, pins, macro
places, supply mesh and spare grid, its function (``ID`` version 1) and
every limit of the compact part, and adds a goal of at most 46.0 mW of
block power at TT in the workload. It is built in its own build folder
(``make low-power-TARGET``) from release 1.2's patched RTL with one more
patch, ``rtl/low_power.patch``, applied to its own copy.

The subsections up to Power describe revision A (release 1.5). Release
1.6, revision B, keeps its RTL, gates, feed rule and slot, and changes the
clock tree and the hold margins; where its figures differ they are in
Revision B, which replaces revision A's Hold repair of the low-power part.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro clock pin has its own gate inside the macro wrapper, on the
block's clock-gate wrapper ``sme_clock_gate``. The enable pins of the
macros stay connected as they were. On every edge that a gate passes, the
macro sees what it saw before, and on every edge that it stops, the macro
would have done nothing.

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - Gate
     - Enable
     - Enabled cycles in the workload (2,515 edges)
   * - register file ``rclk`` (4)
     - ``u_regfile.u_read_gate``
     - the read enable of that half
     - 25, in reset only
   * - register file ``wclk`` (4)
     - ``u_regfile.u_write_gate``
     - the write enable of that half
     - 1,113 (1,088 writes and 25 in reset), 44.3%
   * - staging bank ``clk`` (2)
     - ``u_sram.u_chip_gate``
     - the chip enable of that bank
     - 569 (544 accesses and 25 in reset), 22.6%

Every workload instruction clears its rows, and a cleared row is never
read, so the read gates open only in reset. Rows that accumulate onto an
earlier value, as in the bench's random and chain runs, open them too.

Read data holds its last value while ``rclk`` is stopped, as it did while
the read enable was low. The read and write clocks of one register file
now come from two gates, so a read and a write of one row at one edge no
longer share a clock net. The accumulator takes the write data from its
bypass when the row read is the row written at that edge, so the order of
the two macro clock edges does not reach the result.

The gates open in reset like every other gate. They are the one exception
to the rule that a gate's test enable is ``scan_en``: the test enable is
tied low and the enable is the macro's enable with ``scan_en`` low, so
shifting never clocks a macro with enables and addresses taken from the
shifted data (review finding G3). In capture and in functional mode they
follow their enables.

Clock feed of the macros
~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder never sees the macros or their gates, as in the compact
part. The gates are ``ICGx8DC_ASAP7_75t_L``, a strong LVT gate of the DC
class, and they are kept out of the sizing by sinks. An ICG sized by its
single sink would be an ``ICGx2``, about 40 ps into one 25 fF pin at FF,
against 19 to 25 ps for the compact part's ``BUFx12f``, and each ps of
later macro clock has cost 25 to 32 SRAM-input hold buffers (review
finding G1).

The gate alone at the compact part's feed point still clocked the register
files 10 to 20 ps later than in the compact part, and the hold buffers
rose to 2,597 (run 33). Each SRAM therefore keeps an LVT ``BUFx12f`` of
its own, 3 um beside its clock pins, and that buffer drives the macro's
gate or gates, which stand beside the pins they clock. The buffer is fed
three buffers above the nearest leaf of ungated ``clk`` registers, one
level higher than in the compact part, to make up for the gate's delay.
The buffers and gates are placed after the tree and kept from later
sizing and moves.

Every macro clock pin must arrive at FF no later than in the compact part.
``make low-power-sram-timing`` gives the arrivals at FF on extracted wires
(run 35), and the same script on the tree stage with estimated wires:

.. list-table::
   :header-rows: 1

   * - Macro clock pins, arrival at FF (ps)
     - Compact part, after the tree
     - Low-power part, after the tree
     - Compact part, sign-off database
     - Low-power part, sign-off database
   * - register files, 8 pins
     - 134.8 to 142.2
     - 124.4 to 132.5
     - 118.8 to 123.6
     - 109.5 to 115.1
   * - staging bank 0, bank 1
     - 116.7, 118.1
     - 115.6, 117.1
     - 103.3, 108.3
     - 102.7, 104.2

On the signed-off database the register files lead the mean register
arrival at FF by 16.1 to 21.7 ps and the staging banks by 28.5 and
27.0 ps. The earlier clock is harmless to setup, since the macro inputs
keep more than 240 ps of setup slack at SS.

The gates' enables are timed to the gates' clock pins. The worst enable
path of each kind of gate on the signed-off database (run 35) is:

.. list-table::
   :header-rows: 1

   * - Gates
     - Setup at SS, ps
     - Start of the worst setup path
     - Hold at FF, ps
     - Start of the worst hold path
   * - read gates
     - 212.6
     - ``u_reset_sync.core_q``
     - 113.9
     - ``u_accum.a0_read[0]``
   * - write gates
     - 207.7
     - ``u_reset_sync.core_q``
     - 143.5
     - ``u_accum.a3_write[1]``
   * - chip gates
     - 246.0
     - ``u_issue.stage_rd_valid``
     - 151.3
     - ``u_reset_sync.core_q``

The core reset, which holds every gate open, is the worst setup path into
the register files' gates.

Hold repair of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold repair keeps 13 ps after the tree and 8 ps in the ECO stage, and
takes 8 ps on the global routes, where the compact part takes 13 ps.
``make low-power-hold-gap`` gives worst gaps, among the ends within 40 ps of
the margin, of -14.8 ps on the placement estimate, -9.0 ps on the global
routes and -4.8 ps on the extracted wires (run 35). The rule of the worst
gap plus 2 ps asks for 11 ps on the global routes, so 8 ps is a departure
from the rule. The ECO stage's 8 ps still covers the extracted wires. Margins of 11 ps and more there padded ends that the extracted wires
do not need and took the block over its 2,500 hold buffers (run 33). Any
end that the global routes leave short is timed again on the extracted
wires and repaired to 8 ps in the ECO stage. In run 35 none was, and
sign-off found +10.8 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Hold buffers (flow classes)
     - Compact part (run 31)
     - Low-power part (run 35)
   * - After the tree
     - 1,743
     - 1,696
   * - After global routing
     - 2,459
     - 2,499
   * - After the ECO
     - 2,459
     - 2,499
   * - of which on SRAM inputs, after the ECO
     - 703
     - 162

``make low-power-hold-buffers`` classes the same 2,499 buffers by the
start and end of the hold path that each one serves (Compact part, Vt and
hold):

.. list-table::
   :header-rows: 1

   * - Class of ``make hold-buffers``
     - Compact part (run 31)
     - Low-power part (run 35)
   * - Port paths
     - 1,008
     - 1,615
   * - SRAM inputs
     - 867
     - 192
   * - Other ``clk`` paths
     - 525
     - 661
   * - Scan links
     - 59
     - 31
   * - All
     - 2,459, 205.0 um2, 836 uW
     - 2,499, 211.3 um2, 900 uW

The earlier macro clocks took the SRAM inputs from 867 buffers to 192, as
G1 asks. The port paths took 607 more. The tree has eight levels where the
compact part's has seven, and its insertion at SS is about 20 ps longer
(220.8 against 200.5 ps at sign-off). The total stays one buffer under
the limit of 2,500, which leaves no room for a later change to this
layout.

Power
~~~~~

The saving comes from the macro clock edges alone. ``make power-groups``
splits the power of the routed netlist at TT by group, on the bench's
activity on that netlist, for both parts (run 35's layouts). The stated
macro power is the 2.5 and 4 mW per macro that IR analysis assumes at
full rate, added whatever the macros do.

.. list-table::
   :header-rows: 1

   * - Group, mW at TT
     - Workload, compact part
     - Workload, low-power part
     - Idle, compact part
     - Idle, low-power part
   * - Macro clock edges
     - 28.68
     - 6.47
     - 28.68
     - 0.00
   * - Macro leakage
     - 0.77
     - 0.77
     - 0.77
     - 0.77
   * - Macro data pins
     - 0.12
     - 0.12
     - 0.00
     - 0.00
   * - Clock network
     - 3.02
     - 3.01
     - 0.84
     - 0.78
   * - Registers
     - 7.68
     - 7.73
     - 0.77
     - 0.77
   * - Logic
     - 4.68
     - 4.76
     - 0.34
     - 0.34
   * - Hold buffers
     - 0.83
     - 0.89
     - 0.48
     - 0.75
   * - All but the stated macro power
     - 45.77
     - 23.75
     - 31.89
     - 3.42
   * - Stated macro power
     - 18.00
     - 18.00
     - 18.00
     - 18.00
   * - Block
     - 63.77
     - 41.75
     - 49.89
     - 21.42

Sign-off's ``power`` gives 41.65 mW for the low-power part (run 35) and
63.67 mW for the compact part (run 31), within 0.3% of these totals. The
groups add up to the timer's total within 0.001%. The workload saves
22.0 mW of the 22.2 mW planned, and an idle block 28.5 mW, about 0.91 W
over 32 instances. By pin in the workload, each register file's ``wclk``
draws 1.27 mW and its ``rclk`` 0.03 mW, and each staging bank's clock
0.65 mW, against 2.87 mW each in the compact part. The ten gates draw
about 0.05 mW. The hold buffers draw 0.07 mW more in the workload and
0.28 mW more in the idle window. The rise lies in the port class: the
hold buffers on ``rf_rd_data``, whose inputs the bench keeps toggling in
the idle window, grow from 769 to 1,380 and their idle power from 0.38
to 0.66 mW, while the SRAM-input buffers, which fall from 867 to 192, are
quiet in that window (run 37).

The saving was checked at placement, before the tree and routing, with the
same report on each part's placed database and placement parasitics
(``make low-power-power-groups POWER_STAGE=place``): 61.14 mW for the
compact part and 38.90 mW for the low-power part in the workload, a saving
of 22.25 mW, and 22.21 mW of it in the macro clock edges. The placed
design has no clock tree and no hold buffers yet, so its totals lie about
2.8 mW under the routed ones.

Revision B
~~~~~~~~~~

Release 1.6 is the low-power part's revision B: the same RTL, configuration,
locked limits, frozen table, outline, macro places, pins, supply mesh and
spare grid, with a new clock tree and the compact part's hold margins
(architecture plan, Low-power part, revision B). Revision A clocked the
reference register 34.8 to 36.5 ps later at SS and 18.3 to 19.2 ps later
at FF than the compact part, so it was no drop-in for a top balanced to
the compact part, and its 2,499 hold buffers left no room for a metal
ECO's hold fixes.

*The tree and its depth.* 9,994 of the 10,242 ``clk`` registers sit behind
the RTL's 74 clock gates, so the level of the gates sets the tree's depth.
Revision A's tree builder, at its own slew aim of 37.8 ps, put a lone root
beside the ``clk`` port over one buffer at the die's centre, and reached
the gates at levels 5 to 7 (weighted by their registers 5.87, against the
compact part's 3.77), so its registers sat at levels 7 and 8 (run 38).
Revision B aims the tree at a slew of 30 ps (``SME_TREE_SLEW`` in
``flow/config_low_power.mk``). The lateness left once the lone root was
taken out grew 2.6 times from FF to SS, where the tree's own delay grows
1.6 times, the mark of slow edges on the upper levels; at the sharper aim
the tree builder puts the root at the centre, drives seven branches from
it and reaches the gates at levels 2 to 6 (weighted 3.81). The tree has
seven levels, with the registers at depths 5 to 7, and 625 buffers on
``clk`` against the compact part's 504. A sharper aim still (25 to 28 ps)
gained nothing at SS, and a 26 ps aim clocked the registers later once
routed (run 38).

.. list-table::
   :header-rows: 1

   * - ``clk`` at the reference register (clock files), ps
     - Compact part
     - Revision A
     - Revision B
   * - SS, early and late
     - 159.1, 191.0
     - 193.8, 227.5
     - 162.4, 194.7
   * - FF, early and late
     - 98.0, 116.0
     - 116.4, 135.2
     - 100.9, 119.3
   * - Sign-off's mean arrival at SS
     - 200.5
     - 220.8
     - 203.2
   * - Own script, insertion and skew at SS
     - 208.5, 38.5
     - 237.6, 34.6
     - 201.5, 26.7

The boundary is held to the compact part's clock files within 5 ps, early
against early and late against late, at SS and FF (``make
low-power-check-clock-files``). Sign-off's mean arrival stays 2.7 ps over
the compact part's, an open target (``signoff/pending``).

*The SRAM feed and leads.* Each SRAM's ``BUFx12f`` is still fed three
buffers above the nearest leaf of ungated ``clk`` registers, which on the
new tree is a level-3 net, and drives the macro's DC-class gates. Every
macro clock pin arrives earlier than in revision A (G1), and leads the
registers that launch into it (``launch_lead_FF.tsv`` of ``make
low-power-sram-timing``, signed-off database, FF):

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - Arrival, revision B (revision A), ps
     - Launching registers
     - Mean lead, least lead, ps
   * - register files, ``wclk``
     - 102.1 to 108.0 (109.5 to 114.7)
     - 72 each
     - 22.7 to 27.6, 15.8 to 20.4
   * - register files, ``rclk``
     - 102.2 to 108.3 (109.5 to 115.1)
     - 8 each
     - 11.8 to 17.9, 11.4 to 17.5
   * - staging banks 0 and 1
     - 100.4, 98.3 (102.7, 104.2)
     - 272 each
     - 21.3 and 23.4, 19.7 and 21.8

Fed one level higher, the pins reached the plan's aim (register files 93.2
to 98.7 ps, staging 87.0 and 87.5 ps), but the feed buffers on the higher
nets clocked the registers below them later and moved the reference
register 3.1 ps at FF, past the boundary's 5 ps (run 38, H1). On the
chosen tree the feeds cost the registers about 1.1 ps of mean arrival at
SS and 8.8 ps at the latest (run 38, the same tree built without them).

*The port-register offsets.* Input delays count from the reference
register, and every input is registered at its edge, so the port class of
hold buffers follows how far behind the reference the capture registers
are clocked at FF (H4). Late against late, mean and latest, in ps:

.. list-table::
   :header-rows: 1

   * - Port group
     - Compact part
     - Revision A
     - Revision B
   * - ``rf_rd_data`` (1,280)
     - +0.3, +5.6
     - +0.5, +8.0
     - -0.9, +5.8
   * - ``rf_rd_gnt`` (46)
     - +1.7, +3.9
     - -5.4, -2.5
     - +2.0, +3.1
   * - ``rf_wr_ready`` (23)
     - +11.7, +14.0
     - +5.5, +10.0
     - +2.9, +5.6
   * - ``disp_valid``, ``disp_instr`` (104)
     - +2.2, +4.9
     - -2.2, -1.2
     - -0.9, +3.0

The tree's shape brought them back; no register was pulled ahead. Two
figures stay a fraction of a ps over the compact part's (``signoff/pending``).

*Hold margins and budget.* The margins are the compact part's: 13 ps after
the tree and on the global routes, 8 ps in the ECO stage, which repairs
any end that the extracted wires leave under it (H3). The worst gaps near
the margin are -12.1, -9.1 and -5.0 ps on the placement, global-route and
extracted estimates (run 39). The budget is 2,350 hold buffers, 150 under
the cap for a later metal ECO, and at most 867 on SRAM inputs:

.. list-table::
   :header-rows: 1

   * - Hold buffers by class (``make hold-buffers``)
     - Compact part
     - Revision A
     - Revision B
   * - Port paths
     - 1,008
     - 1,615
     - 1,107
   * - SRAM inputs
     - 867
     - 192
     - 69
   * - Other ``clk`` paths
     - 525
     - 661
     - 548
   * - Scan links
     - 59
     - 31
     - 48
   * - All
     - 2,459
     - 2,499
     - 1,772

After the tree the flow had 856, after the global routes 1,772, and the
ECO stage added none. The block has 578 buffers of room under the cap.

*Power.* No saving was expected from revision B (H5): the locked
46.0 mW stands, and sign-off gave 41.72 mW against revision A's 41.65 mW.
By group (``make low-power-power-groups``, run 39) the clock network
draws 3.32 mW in the workload against revision A's 3.01 mW, for the
sharper tree's 625 buffers, and the hold buffers 0.57 mW against
0.89 mW. In the idle window the block draws 21.22 mW (3.22 mW without the
stated SRAM power) against revision A's 21.42 mW.

RTL freeze
----------

The RTL was frozen at commit 442a787. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit message. One has
been made since: commit f7f9e7a asserts the core reset on the clock (review
finding R14).
