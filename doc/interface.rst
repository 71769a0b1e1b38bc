SME interface
=============

The SME (systolic matrix engine) executes INT8 matrix multiply-add
instructions for one GPU execution unit. It takes decoded instructions from
the dispatcher, reads its source rows and weights from the general register
file (GRF), accumulates into its own 256-row accumulator and writes finished
rows back to the GRF. Configuration, status and counters are reached over an
AHB-Lite slave on the fabric clock. This document gives everything that can
be seen at the ports and registers, and is the reference for the testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 937.5 ps (1.067 GHz). Every port except ``ahb_*`` is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous. The block synchronizes both
       edges. Counting the first rising edge of ``clk`` that sees ``rst_n``
       low as edge 1, the core is in reset from edge 3. Counting the first
       edge that sees it high again as edge 1, the core works normally from
       edge 5. A pulse shorter than a cycle is still seen. A change of
       ``rst_n`` close to an edge may be seen one edge later.
   * - ``hclk``
     - in
     - Fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``. Clocks the
       AHB-Lite slave only.
   * - ``ahb_hresetn``
     - in
     - Fabric reset, active low. Asserted and released synchronously to
       ``hclk`` as AHB-Lite requires. It resets the slave directly, so a
       transfer whose address phase is in the first ``hclk`` cycle after
       its release is taken.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset (``rst_n`` low) alone:

- drops every instruction in the engine, GRF read data still in flight and
  every writeback row not yet taken by the GRF;
- holds ``disp_ready``, ``rf_rd_req``, ``rf_wr_valid`` and ``disp_idle``
  low at every edge at which the core is in reset, so that no handshake
  completes there. They fall just after edge 2 of the assertion and may
  rise again just after edge 4 of the release. Like every output they
  change only just after a rising edge of ``clk``, so a neighbour that
  keeps running never sees one change inside its setup window;
- completes handshakes at edges 1 and 2 of the assertion as usual. A GRF
  write then taken is done; an instruction or GRF read data then taken is
  dropped with the rest;
- returns ``CTRL`` to its reset value (``count_en`` set) and clears
  ``SCRATCH`` and every counter;
- leaves the accumulator SRAM contents undefined. Software starts a row with
  ``clear`` after a core reset;
- leaves the AHB slave running. An access to a core register while the core
  is in reset ends with an ERROR response without waiting for the core.
  ``FSTAT`` still answers. At the stated clocks, ``FSTAT`` reads 0 after a
  core reset from the later of two ``hclk`` edges: the third after edge 5
  of the release, and the third after the end of the last access that the
  slave passed to the core.

A fabric reset (``ahb_hresetn`` low) alone:

- returns the slave to idle and ends the master's view of an access in
  flight. A read in flight returns nothing. A write in flight is done whole
  or not at all, never torn. Once its request has been raised to the core,
  the write is done whole, because the request stays up across the reset
  until the core acknowledges it. The request is raised at the second
  ``hclk`` edge after the address phase, or later while the previous
  handshake closes;
- leaves the core running. Instructions, GRF traffic and counters go on.

From the first ``hclk`` edge that samples ``ahb_hresetn`` low until its
release, the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low. It
takes no transfer while ``ahb_hresetn`` is low.

The core needs neither ``hclk`` nor a fabric reset. It works with ``hclk``
stopped or the slave never reset, and the registers answer after the first
fabric reset.

Dispatcher port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``disp_valid``
     - in
     - An instruction is on ``disp_instr``.
   * - ``disp_instr[63:0]``
     - in
     - The instruction (format below).
   * - ``disp_ready``
     - out
     - The engine takes the instruction at this edge if ``disp_valid`` is
       high. Driven from a flop, gated low while the core is in reset.
       Changes only after a rising edge of ``clk``.
   * - ``disp_idle``
     - out
     - High when no instruction is in the engine: the queues are empty, no
       row is in the array or the accumulator pipe, and every writeback
       row has been taken by the GRF. The take itself clears it, so it is
       low from the cycle after an instruction is taken until after the
       edge that takes that instruction's last GRF write. A dispatcher may
       therefore issue an instruction that reads any register in a cycle
       in which ``disp_idle`` is high. Low while the core is in reset.

An instruction is taken at a rising edge of ``clk`` where ``disp_valid`` and
``disp_ready`` are both high. ``disp_valid`` may rise or fall in any cycle,
and ``disp_instr`` may change while ``disp_ready`` is low. Instructions
execute in the order in which they are taken.

Instruction format
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``repeat``
     - Rows minus one: the instruction processes R = ``repeat`` + 1 source
       rows, 1 to 8.
   * - 3
     - ``src_signed``
     - Source bytes are signed (two's complement) when 1, unsigned when 0.
   * - 4
     - ``wgt_signed``
     - Weight bytes are signed when 1, unsigned when 0.
   * - 5
     - ``clear``
     - Each row of the instruction starts from zero instead of the stored
       accumulator row.
   * - 6
     - ``writeback``
     - Each row, once added, is also written to the GRF.
   * - 13:7
     - ``src_reg``
     - First GRF register of the source region.
   * - 18:14
     - ``src_offset``
     - Byte offset of row 0 within ``src_reg``.
   * - 26:19
     - ``src_stride``
     - Bytes from the start of one row to the start of the next, 0 to 255.
   * - 33:27
     - ``wgt_reg``
     - GRF register holding the weights.
   * - 41:34
     - ``acc_row``
     - Accumulator row of source row 0.
   * - 48:42
     - ``dst_reg``
     - GRF register of the writeback of rows 0 and 1.
   * - 63:49
     - reserved
     - Must be zero. The engine ignores these bits.

Arithmetic
~~~~~~~~~~

The GRF is a byte array of 128 x 32 = 4096 bytes. Byte ``b`` lies in
register ``b / 32`` at bits ``[8*(b mod 32)+7 : 8*(b mod 32)]``. Row ``r`` of
an instruction (0 to R-1) starts at byte address

``A(r) = (32 * src_reg + src_offset + r * src_stride) mod 4096``

and its eight source bytes are ``src[r][d] = GRF byte (A(r) + d) mod 4096``
for ``d`` = 0 to 7. A row may therefore straddle two registers, and the
region wraps from register 127 to register 0.

The weights are ``CHANNELS`` columns of eight bytes, stored stage-major:
``wgt[d][c]`` is byte ``d * CHANNELS + c`` of register ``wgt_reg``. The
engine is built with ``CHANNELS`` = 4. Bytes above ``8 * CHANNELS`` are
ignored.

For each row ``r`` and channel ``c``:

``acc[(acc_row + r) mod 256][c] = old + sum over d of src[r][d] * wgt[d][c]``

where each byte is sign- or zero-extended as its flag says, ``old`` is zero
when ``clear`` is set and the accumulator's current value otherwise, and the
32-bit sum wraps (two's complement). The current value includes every
earlier row of every earlier instruction, whatever the distance between
them.

With ``writeback``, each row's new value is written to GRF register
``(dst_reg + r / 2) mod 128``, half ``r mod 2``, with channel ``c`` at bits
``[32*c+31 : 32*c]`` of the 128-bit half. Channels at and above
``CHANNELS`` write zero.

The engine keeps no scoreboard of GRF registers. The dispatcher must not
issue an instruction that reads a register which an earlier instruction
still in the engine will write; ``disp_idle`` tells it when the engine is
empty. An instruction reads all its registers before it writes any, so its
writeback may name its own source and weight registers. Rows of one instruction, and instructions, may hit the same
accumulator row: each update sees every earlier one.

Throughput
~~~~~~~~~~

The array takes one row per cycle. Independent R = 8 instructions whose
rows are packed (``src_stride`` = 8) are taken one every 8 cycles in the
steady state, with every GRF read granted at once and ``rf_wr_ready`` high,
with or without ``writeback``. Dependent instructions (one that reads the
accumulator rows of the one before) issue back to back as well, so a chain
of R = 4 instructions runs at one instruction every 4 cycles.

GRF read port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``rf_rd_req``
     - out
     - A read of register ``rf_rd_addr`` is requested. Low while the core is
       in reset, and changes only after a rising edge of ``clk``.
   * - ``rf_rd_addr[6:0]``
     - out
     - Register number.
   * - ``rf_rd_gnt``
     - in
     - The request is taken at this edge.
   * - ``rf_rd_data[255:0]``
     - in
     - Data of the read taken two edges earlier.

A read is taken at an edge where ``rf_rd_req`` and ``rf_rd_gnt`` are both
high. Its data is on ``rf_rd_data`` in the cycle that ends two edges later:
a read taken at edge ``n`` has its data sampled at edge ``n + 2``. One read
is taken at most per cycle. Until it is granted, a request holds its
address. A granted request is never presented again; the next request may
follow in the next cycle. ``rf_rd_gnt`` is ignored while ``rf_rd_req`` is
low, and ``rf_rd_data`` is ignored in cycles that carry no data.

Each instruction reads its weight register first, then, in ascending order
(modulo 128), every register that holds a byte of one of its rows, each
once. Registers that hold no byte of the region are not read, so an
instruction with R = 8 and ``src_stride`` = 8 reads three registers when
``src_offset`` is 0 and four otherwise. A register is read again by every
instruction that needs it. The reads of an instruction all come before those
of the next.

GRF write port
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``rf_wr_valid``
     - out
     - A row half is on ``rf_wr_addr``, ``rf_wr_half`` and ``rf_wr_data``.
       Driven from a flop, gated low while the core is in reset. Changes
       only after a rising edge of ``clk``.
   * - ``rf_wr_ready``
     - in
     - The GRF takes the write at this edge.
   * - ``rf_wr_addr[6:0]``
     - out
     - Register number.
   * - ``rf_wr_half``
     - out
     - 0 for bits 127:0 of the register, 1 for bits 255:128.
   * - ``rf_wr_data[127:0]``
     - out
     - Four INT32 accumulator values, channel 0 in the low bits.

A write is taken at an edge where ``rf_wr_valid`` and ``rf_wr_ready`` are
both high. Once raised, ``rf_wr_valid`` stays high with the same address and
data until the write is taken, except at a core reset. Writes leave in the
order of the rows that made them. ``rf_wr_ready`` may be low for any number
of cycles. The engine then stops taking rows with writeback into the array
once its writeback buffer is committed; nothing is dropped.

A GRF read and a GRF write of one register are independent at this port.
Which one the GRF performs first is the GRF's choice; the dispatcher
guarantees that no instruction reads a register that an earlier unfinished
one writes.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[11:0]``
     - in
     - Byte address. Bits 1:0 are ignored.
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE (00) and BUSY (01) are answered OKAY with no wait state. NONSEQ
       (10) and SEQ (11) are transfers.
   * - ``ahb_hwrite``
     - in
     - Write when 1.
   * - ``ahb_hsize[2:0]``
     - in
     - Only 010 (32 bits) is supported.
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - Ignored. Each beat of a burst is a transfer of its own.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - The previous transfer on the bus has ended.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, valid in the last cycle of an OKAY read. Zero otherwise.
   * - ``ahb_hreadyout``
     - out
     - Low while the slave inserts wait states.
   * - ``ahb_hresp``
     - out
     - High for an ERROR response (two cycles, the first with
       ``ahb_hreadyout`` low).

A transfer's address phase is taken at an ``hclk`` edge where ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. A transfer ends with ERROR,
after the two-cycle ERROR response and without reaching the core, when any
of these holds, in this order:

1. ``ahb_hsize`` is not 010;
2. the address is not in the register map;
3. the register is in the core domain and the core is in reset, as the
   slave sees it through its synchronizer (``FSTAT.core_reset``).

Any other transfer to a core register is passed to the core. The slave
holds ``ahb_hreadyout`` low until the core answers, which takes several
``hclk`` cycles, and then ends with OKAY. At the stated clocks a read or
write of a core register has 6 wait states when its address phase comes two
or more ``hclk`` cycles after the end of the previous transfer to a core
register, at most 7 when it comes one cycle after, and at most 8 back to
back. If the core enters reset while the slave
waits, the transfer ends with ERROR and the core's late answer, if any, is
discarded. A write that ends with ERROR this way may still have been done,
at edge 1 or 2 of the core reset, or, when the request reached the core in
its last reset cycle, at the first edges after the release: the slave sees
the reset two ``hclk`` cycles late (run 24). A read that ends OKAY returns the
register's value at the moment the core performed it, even when a core
reset follows before the slave has taken the answer. The next transfer is
never answered with an earlier transfer's data. A write to a read-only
register ends OKAY and changes nothing.

The handshake works at any ratio of the two clocks, as long as ``clk``
runs. The slave passes a transfer to the core only once the previous
handshake has closed: the previous request is low and the slave has seen
the core's acknowledge fall. Until then the transfer waits with
``ahb_hreadyout`` low. Back-to-back transfers are supported: a new address
phase may be taken in the last cycle of the previous transfer. After a fabric reset that
caught an access whose request was up, the next transfer waits until the
core has answered that request and seen it fall. This takes at most about
eight ``clk`` cycles and five ``hclk`` cycles, about 37 ``hclk`` cycles at
a 10 ns ``clk``.

Release 1.1 differs here. Its slave drops the request at a fabric reset,
and needs ``clk`` at no less than a third of ``hclk``'s rate: with a slower
core clock, a fabric reset of one ``hclk`` cycle during a core register
access can end before the core sees the request fall, and the slave then
waits for ever.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - core
     - RO
     - 0x534D_E114
     - Bits 31:8 0x534DE1, bits 7:4 the version, bits 3:0 ``CHANNELS``.
       The version is 1 in release 1.2 and 0 in releases 1.0 and 1.1.
   * - 0x004
     - ``CTRL``
     - core
     - RW
     - 0x0000_0001
     - Bit 0 ``count_en``: counters count while 1. Bit 1 ``count_clear``:
       writing 1 clears every counter; it reads 0. Other bits read 0.
   * - 0x008
     - ``FSTAT``
     - fabric
     - RO
     - see text
     - Bit 0 ``core_reset``: the core is in reset, as seen through the
       synchronizer. Other bits read 0. Answers OKAY also while the core is
       in reset.
   * - 0x00C
     - ``SCRATCH``
     - core
     - RW
     - 0
     - 32 bits with no function.
   * - 0x010
     - ``STATUS``
     - core
     - RO
     - 0x0000_0001
     - Bit 0 ``idle``, the value of ``disp_idle``. Other bits read 0.
   * - 0x020
     - ``CNT_BUSY``
     - core
     - RO
     - 0
     - Cycles with ``disp_idle`` low.
   * - 0x024
     - ``CNT_INSTR``
     - core
     - RO
     - 0
     - Instructions taken at the dispatcher port.
   * - 0x028
     - ``CNT_ROWS``
     - core
     - RO
     - 0
     - Rows entered into the array.
   * - 0x02C
     - ``CNT_STALL_GRANT``
     - core
     - RO
     - 0
     - Cycles with ``rf_rd_req`` high and ``rf_rd_gnt`` low.
   * - 0x030
     - ``CNT_STALL_TILE``
     - core
     - RO
     - 0
     - Cycles in which the array takes a bubble while an instruction has
       been taken but its tile or weights are not staged.
   * - 0x034
     - ``CNT_STALL_CREDIT``
     - core
     - RO
     - 0
     - Cycles in which a row with ``writeback`` waits for writeback space.
   * - 0x038
     - ``CNT_STALL_EMPTY``
     - core
     - RO
     - 0
     - Cycles in which the array takes a bubble because no instruction is
       in the engine ahead of it.

Every counter is 32 bits, counts while ``CTRL.count_en`` is 1 and wraps.
A cycle counts in at most one of ``CNT_ROWS``, ``CNT_STALL_CREDIT``,
``CNT_STALL_TILE`` and ``CNT_STALL_EMPTY``, in that order of precedence.
Addresses not in the table answer ERROR.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A counter read while it counts returns its value at one cycle between the
  address phase and the end of the transfer. Which cycle is free.
- A ``count_clear`` write and a count in the same cycle: the clear wins.
- Two AHB transfers never overlap in the core; they are handled in the order
  taken.
- GRF read and write of one register: see the GRF write port.
- Rows of instructions on one accumulator row: every update sees every
  earlier update, at any distance, and ``clear`` discards all of them.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Also the test enable of every clock gate. Low in
       functional mode.
   * - ``test_mode``
     - in
     - High in scan modes. Takes the core reset synchronizer out of the path
       so that ``rst_n`` acts directly. Low in functional mode.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs. Chain 0 holds the ``hclk`` flops, chains 1 to 7
       the ``clk`` flops.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Tied low in the RTL; driven by the chains after
       stitching.

In the shift mode both clocks run at 100 MHz, ``scan_en`` and ``test_mode``
are 1, and every scan flop shifts from ``scan_in[k]`` to ``scan_out[k]``.
