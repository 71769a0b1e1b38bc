Run 42: release 1.7 from a fresh clone
======================================

Run 42 rebuilt release 1.7 from a fresh clone of commit 0f0a9ae with an
empty ``build/`` and ran ``make signoff`` once (7,938 s, 21:26 to 23:39
UTC), on this machine with 8 threads; ``.ci/run`` ran beside it from a
second fresh clone of the same commit with an empty HOME.

CI
--

``.ci/run``: 24 passed, 0 failed, in 431 s, the four new steps of the
1.067 GHz part among them.

``make signoff``
----------------

It built release 1.1's database and the four parts' databases from
synthesis, their views, and ran every sign-off and own check:

.. code-block:: text

   SIGNOFF OPEN sme (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals, faults
   SIGNOFF PASS sme_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sme_1200: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sme_compact: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sme_low_power: 31 passed; not applicable: antenna, rebuilt, levels

Each ``record`` check passed against run 41's figures: 25 of 25 on each
part, and 14 of 14 on release 1.1. The faults passed 16 of 16 on the
1.067 GHz part, the grade and the compact part and 19 of 19 on the
low-power part; release 1.1's open items are the rows of
``signoff/pending``. The final DEF of every database is byte-equal to run
41's (MD5 ``25e62e5f...`` release 1.1, ``3d6183dd...`` the 1.067 GHz part,
``c11d25b5...`` the grade, ``a762bbd3...`` the compact part,
``58d5113a...`` the low-power part).

Every own check passed, but three, each listed:

- ``make low-power-check-clock-files`` failed as in run 41 (+5.0 ps early at
  SS against the limit of 5 ps).
- ``make low-power-revision-b`` read OPEN, 17 passed and 6 open.
- ``make hold-buffers`` on release 1.1's database stopped at its power
  part: the workload of release 1.1's sign-off fails on its ``disp_idle``
  lag, so no activity file exists for it (1,994 buffers in its lists; the
  report is not written).

Passed: floorplan, clock tree, Vt mix, leakage, scan chains, scan shift
and white-box on all five databases; placed design, abstract against the
slot, ``check-tag-paths``, ``check-views-sdc``, hold buffers, hold gap and
the handshake cases, probe and stale-load check on each part's netlist;
``make eco-cases`` (30 of 30), ``make eco-cases-frozen`` (24 of 24) and
``make eco-four-phase``; the low-power part's macro clock edges, rows at
one edge, netlist equivalence and power by group of both parts on their
routed and placed databases. ``make`` exited 1 on the two failing own
checks.

``--release``
-------------

In the same clone, after ``make signoff``:

.. code-block:: text

   signoff run signoff/sme_eco.toml --release --out build/signoff-1067-release   (723 s)
   PASS  faults       16 of 16 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme_eco: 31 passed; not applicable: antenna, rebuilt, levels

The draw left survivors 8, 95 and 104, as in releases 1.5 and 1.6.

Release 1.7 is commit 0f0a9ae, with its documents in the commits after it.
