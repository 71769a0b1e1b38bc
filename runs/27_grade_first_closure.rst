Run 27: first closure of the 1.2 GHz grade
==========================================

Run 27 is the grade's first pass through the flow at 833.3 ps, from
synthesis to the ECO stage, and its first whole sign-off. The flow is the
1.067 GHz part's with the grade's settings (commits 7e7d40e and 1d86018):
die, rows, macros and pins read from release 1.2's final DEF, ``scan_en``
held at 0 in the functional session, mended sequential libraries, and
setup repair with LVT first, then Vt recovery, before each hold repair.
With 8 threads the stages took 10, 15, 36, 79, 76, 21 and 33 s.

Trial synthesis and placement
-----------------------------

Synthesis of release 1.2's RTL against the grade's constraints gave 29,058
cells (10,327 flops), 4,992 um2, 26,045 RVT and 3,013 LVT, and its own
estimate met 833.3 ps with 1 ps. Its netlist report rated the worst path,
the accumulator's add from ``a3_value[96]`` to ``a3_value[117]``, at
-152.2 ps, mostly for an ``INVx1`` driving 20 pins, which placement
buffers. Placement with scan flops, clock gates, derates and uncertainty
in, and ideal clocks, reported every class met:

.. code-block:: text

   rank  slack ps   ends  depth  startpoint -> endpoint
   1         50.6     44     18  u_accum.a3_value[*] -> u_accum.a3_value[*]
   2         53.0     47     21  u_accum.a2_take_near1 -> u_accum.a3_value[*]
   3         62.1    114     13  u_gather.source_count[*] -> u_gather.select_data[*]
   8         87.9      3      8  rf_rd_gnt -> u_gather.seq_waiting[*]
   9         91.3     43     17  u_issue.row_first -> u_array...carry_flop.held

With 50.6 ps in hand before the tree, against 29.5 ps for release 1.1 at
937.5 ps, the plan kept the RTL and went on to route with Vt and sizing
alone. Placement itself chose 2,702 SLVT cells, 540 of them the port
buffers, before any repair of the grade's own.

Tree, global routes and ECO
---------------------------

.. code-block:: text

   VT: tree, before repair: 31898 cells RVT 24878 (78.0%) LVT 4318 (13.5%) SLVT 2702 (8.5%)
   VT: after the LVT pass the worst setup slack is 32.7 ps
   VT: tree, after setup repair: 32011 cells RVT 28841 (90.1%) LVT 2714 (8.5%) SLVT 456 (1.4%)
   VT: tree: recovery took 1700 of 2199 LVT and SLVT logic cells to RVT, 499 kept, worst setup slack 12.9 ps
   HOLD: tree: 1651 hold buffers scan_link 55 data 1075 sram 521 port 0 other 0
   VT: global route: recovery took 1285 of 1687 LVT and SLVT logic cells to RVT, 402 kept, worst setup slack 14.9 ps
   HOLD: global route: 2450 hold buffers scan_link 76 data 1847 sram 527 port 0 other 0
   VT: ECO: recovery took 82 of 402 LVT and SLVT logic cells to RVT, 320 kept, worst setup slack 15.0 ps
   VT: ECO, final: 34399 cells RVT 33113 (96.3%) LVT 909 (2.6%) SLVT 377 (1.1%)

The LVT pass met the margin in each setup repair, so SLVT was never
added after placement. The global router ended with 16 tracks of overflow
on 16 edges, and detailed routing with no violation. The flow's own
extraction gave +11.5 ps of setup at SS and +12.9 ps of hold at FF after
the ECO stage.

The first version of the ECO stage repaired hold unconditionally. With no
end below its 8 ps margin, the repair still padded 367 ends that met it
narrowly and added 256 buffers, 2,706 in all against the target of 2,500.
The stage now repairs hold only where an end misses the margin, and keeps
2,450.

First sign-off
--------------

``signoff run signoff/sme_1200.toml`` on this database failed on the bench
alone:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   FAIL  bench        15 of 16 items passed
         fail run/test=core_reset: BENCH FAIL core_reset: FSTAT in core reset: 0x008 reads
         0x00000000, expected 0x00000001 (at 493.039 ns), after: test core_reset, seed 1, clk 0.8333 ns
   FAIL  gatesim      22 of 24 items passed
   ERROR coverage, mutants (the same run fails with no mutant on)

Every other check passed, with setup +19.9 ps at SS, hold +12.4 ps at FF,
insertion 204.3 ps, skew 33.3 ps and port skew 20.3 ps. A trace of the
failing run in the same simulator showed ``rst_n`` falling at 484.117 ns,
the ``FSTAT`` address phase at 489.289 ns, and the synchronized core
status falling at 491.789 ns. The test counts six ``hclk`` cycles from the
start of its fork, but the pulse of style 0 first waits for a handshake,
and at 0.8333 ns the read came 5.2 ns after the fall. The design answers
as the interface states, and the run passes at 0.85, 0.9 and 0.9375 ns.
The grade's bench copy waits for the fall and then the bench's own
``core_entered()`` count (review finding E6, commit ccd777a). The locked
bench's run stays a listed miss; it is reproduced by the sign-off bench
binary with ``+verilator+seed+1 +test=core_reset +period_ns=0.8333``.

What was not checked here: the grade's own checks ran on this database
after the sign-off (run 28).
