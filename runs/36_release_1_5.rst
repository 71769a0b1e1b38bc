Release 1.5
===========

Run 36 is the release run of the low-power part. The machine was new at
the start of run 35, so ``build/`` began empty and every database of
releases 1.1 to 1.5 was rebuilt from synthesis out of committed files in
runs 35 and 36. The checkout held no uncommitted change while they ran.
Run 36 went in three parts, one whole sign-off at a time:

- on commit 19cb49e, which holds run 35's record, ``signoff run
  signoff/sme_low_power.toml --release``, then ``make signoff-1.1``,
  ``make signoff-1.2``, ``make signoff-1.3`` and ``make signoff-1.4``, one
  after the other;
- beside them, CI from a fresh clone of 19cb49e with an empty HOME and an
  empty ``build/``;
- the power part of ``make signoff-1.5`` (``make compact-power-groups``
  and ``make low-power-power-groups`` on the routed and the placed
  databases) from a checkout of 98ddcdb, which adds that part to the
  target, on the same build, beside them.

``make signoff`` is the five targets ``signoff-1.1`` to ``signoff-1.5``
one after the other. It did not run as one command in this release, and
``make signoff-1.5`` did not run as one target: its sign-off is run 35's
``--record`` run, its own checks ran in run 35, and its power part here.
Run 37, on the next machine, ran ``make signoff`` once, all five
targets, from a fresh clone of f83e379 with an empty ``build/``
(``runs/37_release_1_5_clean.rst``).

Release bar
-----------

.. code-block:: text

   signoff run signoff/sme_low_power.toml --release --out build/signoff-low-power-release   (1,889 s)
   PASS  mutants      2 of 2 items passed
   PASS  faults       19 of 19 items passed, 912 s
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme_low_power: 31 passed; not applicable: antenna, rebuilt, levels

Its draw left survivors 8, 95 and 104, as release 1.4's did, and each has
a ``[[fault]]`` that catches it. The ``record`` check held the run's
figures to run 35's row of ``runs/signoff.csv``.

Releases 1.1 to 1.4
-------------------

Each target rebuilt its database where needed, ran the whole sign-off of
its configuration without ``--record``, and ran every own check:

.. code-block:: text

   make signoff-1.1   (1,602 s)  SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   make signoff-1.2   (2,679 s)  SIGNOFF PASS sme_eco: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff-1.3   (2,729 s)  SIGNOFF PASS sme_1200: 31 passed; not applicable: antenna, rebuilt, levels
   make signoff-1.4   stopped in its sign-off when the machine was shut down; no result

   release 1.1:  floorplan, reset4state, reset4state_netlist, clock_tree, vt_mix, leakage_tt,
                 scan_chains, scan_shift, whitebox: PASS; buffers 1972
   release 1.2:  the same nine, views_sdc (35), buffers 1972, eco-equiv EQUIVALENT,
                 eco_cases (30), eco_cases_frozen (24), eco_cases_netlist (30), eco_four_phase (48): PASS
   grade:        the same nine, placed (7), views (55), views_lef (3), views_sdc (35), buffers 2450,
                 hold gap, SRAM timing, eco_cases_netlist (35), eco_four_phase_netlist,
                 eco_stale_load and eco_stale_load_netlist (57 items each): PASS
   compact part: not reached

Each ``record`` check passed 25 of 25 against the rows of runs 20, 23 and
24, and 28. The hold-buffer counts equal those of run 32.

Rebuilt layouts
---------------

Run 32's final DEFs were on the replaced machine, so this release cannot
say whether the rebuilt DEFs of releases 1.1 to 1.4 are byte-equal to
them. The ``record`` check of each configuration holds its figures to the
recorded row within 2%, and every one passed 25 of 25. The CI clone
rebuilt the floorplan, placement, tree, routes, final and ECO DEFs of
release 1.1, release 1.2's ECO DEF and the placed DEFs of the grade, the
compact part and the low-power part on its own, and each is byte-equal to
the same DEF of this build. The final DEFs of this build, for later
releases to compare against:

.. code-block:: text

   62aa1336ebdd9f0dc74d4bdaa634c9a187efe1355de9e3276fe717d0504cd1cb  eco/sme.def (release 1.1)
   0aada9af12ca3ccb2b5c09f0e74f885e5765ee82d2a8e51ab9f7d0a2c964b9de  spare_eco/sme.def (release 1.2)
   5cadcfe11922b499353e044140663806b8b877a1f69e6b5ee8d67eb543e74293  g1200/eco/sme.def (release 1.3)
   561b717dbce2e88c63f8c7a0789162214aaec943317b42d8a445d705e1ac62d3  compact/eco/sme.def (release 1.4)
   3cd51d349bed90292324080f952aa88db8c06110780044beaac7040ac12b2939  low_power/eco/sme.def (release 1.5)

CI
--

``.ci/run`` from a fresh clone of 19cb49e, with an empty HOME and an
empty ``build/``, passed 20 of 20 steps in 895 s, beside the release bar,
against the aim of 20 minutes. The low-power part's four steps took 161,
32, 171 and 95 s:

.. code-block:: text

   ci-function 156 s, ci-place 160 s, ci-equiv 22 s, ci-early 180 s, ci-floorplan 2 s,
   ci-final 303 s, ci-scan 10 s, ci-eco 366 s,
   ci-grade-place 95 s, ci-grade-equiv 46 s, ci-grade-early 263 s, ci-grade-placed 139 s,
   ci-compact-place 97 s, ci-compact-equiv 45 s, ci-compact-early 263 s, ci-compact-placed 137 s,
   ci-low-power-place 161 s, ci-low-power-equiv 32 s, ci-low-power-early 171 s, ci-low-power-placed 95 s
   20 passed, 0 failed

Power
-----

.. code-block:: text

   make compact-power-groups POWER_STAGE=eco      596 s   63.772 mW workload, 49.888 mW idle
   make low-power-power-groups POWER_STAGE=eco    570 s   41.747 mW workload, 21.421 mW idle
   make compact-power-groups POWER_STAGE=place    469 s   61.143 mW workload, 48.681 mW idle
   make low-power-power-groups POWER_STAGE=place  515 s   38.897 mW workload, 19.985 mW idle

Each passed, and each figure equals that of the same report in run 35.
The routed low-power part's workload total lies 0.22% above sign-off's
41.655 mW. The placed stage's lies 6.6% under it, because the placed
database has no clock tree and no hold buffers, and the report does not
hold it to sign-off's figure.
