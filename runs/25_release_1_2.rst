Release 1.2
===========

Run 25 is the release run of commit 7a80c21. The repository was cloned
afresh beside the shared folder, ``build/`` was linked to an empty folder,
and ``make signoff`` ran, then ``signoff run signoff/sme_eco.toml
--release``, then ``signoff run signoff/sme.toml --release``, one at a
time. Run 26 is the release bar on commit 9a307cf, which plants one more
fault, and CI from an empty folder.

Run 25: make signoff
--------------------

``make signoff`` rebuilt both releases' databases from synthesis, ran the
whole sign-off of each configuration and every own check on each, and took
4,345 s:

.. code-block:: text

   views: PASS (55 passed, 0 open, 0 failed)
   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   floorplan, reset4state, reset4state_netlist, clock_tree, vt_mix,
   leakage_tt, scan_chains, scan_shift, whitebox: PASS on release 1.1
   buffers          1972, in 1269 trees
   SIGNOFF PASS sme_eco: 31 passed; not applicable: antenna, rebuilt, levels
   the same nine own checks: PASS on the ECO's database and the patched copy
   views_sdc: PASS (35 passed, 0 open, 0 failed)
   buffers          1972, in 1269 trees
   make eco-equiv   EQUIVALENT (2 min)
   eco_cases: PASS (30 passed, 0 open, 0 failed)
   eco_cases_frozen: PASS (24 passed, 0 open, 0 failed)
   eco_cases_netlist: PASS (30 passed, 0 open, 0 failed)
   eco_four_phase: PASS (48 passed, 0 open, 0 failed)

Both ``record`` checks passed 25 of 25: the figures of the fresh clone lie
within the limits of ``runs/signoff.csv`` (runs 20 and 24). Setup slack at
SS +64.7 ps and hold slack at FF +12.4 ps on both databases; 63.45 mW for
release 1.1 and 63.37 mW for release 1.2; 2,498 and 2,514 bench cycles.

Run 25: release bars
--------------------

.. code-block:: text

   signoff run signoff/sme_eco.toml --release   (1,402 s)
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       15 of 15 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme_eco: 31 passed; not applicable: antenna, rebuilt, levels

   signoff run signoff/sme.toml --release       (1,134 s)
   PASS  mutants      2 of 2 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release draw of ``sme_eco`` left three mutants standing, within the
check's bar:

- 8 (all): the inverted core reset of an accumulator row gate, planted by
  an existing ``[[fault]]`` since release 1.1;
- 104 (control): bit 2 of the tile count stuck at 1, planted by
  ``mutant_tile_count_bit2``;
- 95 (control): the hold term of ``u_ahb.reg_req`` stuck at 0, so the
  request falls whenever the slave leaves the wait or sees a fabric reset,
  as in release 1.1. New in release 1.2's logic. The main bench runs at
  0.9375 ns, where that does no harm.

Survivor 95 gets its test in commit 9a307cf:
``tests/cases/eco_mutant_reg_req_hold.patch`` writes it in the patched
RTL, and the fault ``request_without_hold`` runs ``make eco-case-fields``.
On that mutant the case at 10 ns saw 928 loads under a live request, and
``make eco-four-phase`` failed 9 of 48 draws on ID reads that returned
another access's data (0x0000_0000 or 0x0000_0001).

Run time
--------

Each stage's tool time (``build/STAGE/runtime.txt``) and the wall time of
the clone's first build, from its stamps and outputs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tool time
   * - synthesis
     - 9.1 s
   * - floorplan
     - 16.6 s
   * - placement
     - 34.6 s
   * - clock tree
     - 39.2 s
   * - routing
     - 49.7 s
   * - finishing
     - 25.1 s
   * - hold ECO of release 1.1
     - 10.4 s
   * - the whole flow to release 1.1's final database, wall time with
       reports
     - 250 s
   * - spare-cell ECO script (``eco/spare_eco.tcl``)
     - 5.5 s
   * - spare-cell ECO stage, wall time: script, report, GDS and mode
       reports
     - 35 s

The functional ECO takes 5.5 s of the router's time and 35 s in all, one
seventh of the flow that it spares.

Run 26: release bar on 9a307cf and CI
-------------------------------------

``signoff run signoff/sme_eco.toml --release --out build/signoff-release-eco``
on commit 9a307cf, on the database that ``make views`` had built for run
24 (the flow, ECO and patches are the same as 7a80c21's), took 1,178 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       16 of 16 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme_eco: 31 passed; not applicable: antenna, rebuilt, levels

``request_without_hold`` is caught. The mutant check still lists 95 among
its survivors, since it runs only the main bench; the fault shows that the
handshake case catches it. This run was not made from a fresh clone.

CI: ``.ci/run``, with an empty HOME, on a fresh clone of 83a7929 with
``build/`` linked to an empty folder, passed 8 of 8 steps in 679 s
(``ci-eco`` 308 s, with the handshake cases and the random probe's 48
draws). The same run on 368f040, before the probe, passed 8 of 8 in
642 s.
