Run 40: release runs of 1.6, the low-power part's revision B
============================================================

Run 40 holds the release runs of revision B and the rebuild of release
1.5 from its own commit, each from a fresh clone with an empty ``build/``
on this machine.

Release 1.5 rebuilt from its commit
-----------------------------------

A clone of 98ddcdb, in a folder of its own with an empty ``build/``,
ran ``make low-power-eco`` (656 s with 8 threads, beside the runs below):
release 1.1's flow, release 1.2's spare-cell ECO and the low-power part's
flow of revision A from synthesis. Its final DEF is byte-equal to run
37's (MD5 ``5948b706...``), with 2,499 hold buffers, and the spare-cell
ECO's DEF is byte-equal to run 37's too. Release 1.5 therefore still
rebuilds from its commit, beside revision B, which replaces it in
``signoff/sme_low_power.toml``.

CI
--

``.ci/run`` with an empty HOME passed 20 of 20 steps from an empty
``build/`` on a fresh clone of e170bef, in 688 s (run 39's record).

``make signoff`` from a fresh clone
-----------------------------------

A clone of 0588fde with an empty ``build/`` ran ``make signoff`` on all
five configurations (14,271 s, 22:07 to 02:05 UTC): it rebuilt all five
databases from synthesis and gave SIGNOFF PASS on ``signoff/sme.toml``
(30 passed), ``signoff/sme_eco.toml``, ``signoff/sme_1200.toml``,
``signoff/sme_compact.toml`` and ``signoff/sme_low_power.toml`` (31
passed each), each ``record`` 25 of 25, and every own check of the five
targets passed, but ``make low-power-revision-b``, which is open on its
three listed items (20 passed, 3 open, 0 failed), as in run 39. Every
final DEF is byte-equal to the one it rebuilds: revision B's (MD5
``217d0d5e...``) to run 39's database, release 1.1's, the spare-cell
ECO's, the grade's and the compact part's to run 37's. Revision B's
rebuilt clock file gives ``clk`` at the reference register at 162.4 and
194.7 ps at SS, its 1,772 hold buffers class as in run 39, and its power
by group is run 39's (41.818 mW in the workload, 21.221 mW idle).
``make`` exited 0.

``--release``
-------------

In the same clone, after ``make signoff``:

.. code-block:: text

   signoff run signoff/sme_low_power.toml --release --out build/signoff-low-power-release   (1,560 s)
   PASS  faults       19 of 19 items passed (the draw left survivors 8, 95 and 104, as before)
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme_low_power

Release 1.6 is commit 0588fde, with its documents in efb1d38 and the
commits after it.
