Core reset on the clock
=======================

A second review of the plan gave three cases (R13 to R15 in the review
table). Each got a bench check first, run on the design as it stood:

- R13, ``disp_idle`` high in the cycle after a take. The RTL already
  clears the flop at the take, and the port monitor of every run already
  failed the case. ``test=chains`` now also offers 96 dependent pairs on
  ``disp_idle`` alone. Nothing changed in the RTL.
- R14, handshake outputs changing between edges at a core reset. The case
  holds for the design of commit 409d026, whose gate asserted
  asynchronously. The new monitor fails any change of ``disp_ready``,
  ``disp_idle``, ``rf_rd_req`` or ``rf_wr_valid`` away from a rising edge
  of ``clk``. With the asynchronous gate put back into the fixed
  synchronizer, ``test=core_reset`` fails:

  .. code-block:: text

     BENCH FAIL core_reset: rf_rd_req changed at 581.071 ns, -0.030 ns after the last rising edge of clk

  The new bench was not run on the RTL of 409d026 as a whole, because it
  expects the new reset timing and fails that RTL at start-up.

- R15, held read data cleared while the slave captures it. The RTL already
  keeps the read data and tag without reset, and the new capture sweep in
  ``test=handshake`` passed.

Fix for R14 (commit f7f9e7a): the reset synchronizer resolves the
asynchronous clear in a third flop, and loads the core reset and the output
gate from it at the same edge. The core now enters reset two edges after
the first edge that sees ``rst_n`` low, and leaves it four edges after the
release. The three new flops stay out of the scan chains.

The whole flow ran again from synthesis. Sign-off's ``crossings`` check
then failed once: it follows ``rst_n`` through the ``test_mode`` bypass of
the synchronizer to the clock gates and to the flops that read
``disp_ready`` or ``disp_idle``, a path that is open only with
``test_mode`` high. The two entries that the earlier design had listed for
its asynchronous gate came back with that reason. Sign-off's ``faults``
check now plants the three faults of the review in copies of the project,
and each fails its bench run.

The whole sign-off with ``--record`` on commit 649811c took 16 minutes:

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  faults       3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   slack setup/func/SS 0.048792 ns (at least 0), u_accum.a2_take_near1$_DFF_P_/QN to u_accum.a3_value[94]$_DFF_P_/D
   slack hold/func/FF 0.012202 ns (at least 0), u_writeback.output_entry[120]$_DFF_P_/QN to u_writeback.slot[6].value[131]$_DFF_P_/SI
   slack output_setup/func/SS 0.065782 ns (at least 0), rst_n to disp_idle
   faults fault_reset_async_gate | caught by bench:run/test=core_reset: BENCH FAIL core_reset: disp_ready changed at 521.039 ns, -0.030 ns after the last rising edge of clk

The output setup line is a path that the timer follows through a
consensus term that synthesis puts into the ``test_mode`` bypass. With
``test_mode`` at 0 the outputs do not depend on ``rst_n``, and the bench
shows none of them moving between edges. The one-period bound on
``rst_n`` covers the path, and the constraints now say so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - Setup SS / hold FF (ps, sign-off)
     - +18.0 / +9.8
     - +48.8 / +12.2
   * - Clock mean insertion / skew at SS (ps, sign-off)
     - 210.8 / 34.5
     - 198.6 / 30.7
   * - Placed cells, hold buffers
     - 39,148, about 7,800
     - 39,339, 8,258
   * - SLVT / RVT share
     - 1.08% / 93.67%
     - 1.88% / 93.14%
   * - TT leakage of the cells (uW)
     - 14.86
     - 17.98
   * - IR drop VDD / VSS
     - 1.05% / 1.03%
     - 1.14% / 1.13%
   * - Power at TT (mW)
     - 63.9
     - 63.9

The project's own checks (``make checks``) passed on the same database.
