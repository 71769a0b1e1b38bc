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

A clone of 0588fde with an empty ``build/`` started ``make signoff`` on
all five configurations at 22:07 UTC. It rebuilt all five databases from
synthesis, and by 01:00 it had given SIGNOFF PASS on ``signoff/sme.toml``
(30 passed), ``signoff/sme_eco.toml``, ``signoff/sme_1200.toml`` and
``signoff/sme_compact.toml`` (31 passed each), each ``record`` 25 of 25.
Every final DEF is byte-equal to the one it rebuilds: revision B's
(MD5 ``217d0d5e...``) to run 39's database, release 1.1's, the spare-cell
ECO's, the grade's and the compact part's to run 37's. Revision B's
rebuilt clock file gives ``clk`` at the reference register at 162.4 and
194.7 ps at SS, as in run 39. The sign-off of ``signoff/sme_low_power.toml``
and the own checks of ``make signoff-1.6`` were still running when this
record was written, and ``--release`` on ``signoff/sme_low_power.toml``
had not run.
