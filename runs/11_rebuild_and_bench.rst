Rebuild, and a better short-reset sweep
=======================================

Run 11 rebuilt the block from synthesis on commit 1661bae, whose only
change to a flow input was the comment on the ``rst_n`` bound in the
functional constraints. The whole sign-off then compared its figures with
runs/signoff.csv from run 10:

.. code-block:: text

   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check (``make checks``) passed on that database. The global
router ended with 18 tracks of overflow, and 17 after the repair rounds,
all on free tracks. The detailed router finished with no violation.

Mutants drawn with seeds 2 and 3 were run beside it on run 10's bench.
Seed 3 passed as before. Seed 2's control draw lost a mutant that it had
caught on commit 409d026:

.. code-block:: text

   survivor 102 (control): rtl/sme_ahb.sv:173: '!ahb_hresetn' inverted in '!ahb_hresetn && !core_ready_seen', in the logic of u_ahb.reg_tag

The mutant clears the request tag whenever the core is not ready. The
bench of 409d026 caught it in the sweep of short core resets across a
SCRATCH read, at the 2.5 ns core clock, where the core answers a read that
the slave has abandoned and the stale acknowledge matches the next
request. With the core reset now two edges later, the sweep's falls of
``rst_n`` came too late to reach that case. The sweep now starts 5 ns
before the read is pushed and covers 12.5 ns in 0.25 ns steps for both tag
values, and the mutant fails it:

.. code-block:: text

   BENCH FAIL handshake: ID reads 0x00000000 (at 84467.389 ns)

Run 12, the whole sign-off on commit 3fbb954 with the new bench and run
11's database, passed with every figure within the record:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   clk 2.5000 ns, short core reset beside a new read: 42 reads of ID OKAY of 100
   clk 2.5000 ns, core reset at the capture of a read: 127 ERROR, 113 OKAY with the right value

The draws of seeds 2 and 3 on commit 3fbb954 passed their bars, with the
survivors of commit 409d026 again: seed 2 keeps a clock gate's forced-on
term, a staging address bit, ``reg_req`` stuck high and a tile-count bit,
and seed 3 an accumulator control bit. Survivor 102 is caught.
