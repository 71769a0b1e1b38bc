Release 1.3
===========

Run 29 is the release run of commit 31a389e. The repository was cloned
afresh beside the shared folder, ``build/`` was linked to an empty folder,
and ``make signoff`` ran, then ``signoff run ... --release`` on
``signoff/sme_1200.toml``, ``signoff/sme_eco.toml`` and
``signoff/sme.toml``, one at a time. CI ran from another fresh clone, of
commit 9fdd818, with an empty HOME and an empty ``build/``, beside the
first part of this run.

make signoff
------------

``make signoff`` rebuilt all three databases from synthesis, ran the whole
sign-off of each configuration and every own check on each, and took
6,967 s:

.. code-block:: text

   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sme_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sme_1200: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.1: floorplan, reset4state, reset4state_netlist, clock_tree, vt_mix, leakage_tt,
                scan_chains, scan_shift, whitebox: PASS; buffers 1972
   release 1.2: the same nine, views_sdc (35), buffers 1972, eco-equiv EQUIVALENT,
                eco_cases (30), eco_cases_frozen (24), eco_cases_netlist (30), eco_four_phase (48): PASS
   grade:       the same nine, placed (7), views_lef (3), views_sdc (35), buffers 2450,
                hold gap, SRAM timing, eco_cases_netlist (35), eco_four_phase_netlist (56),
                eco_stale_load and eco_stale_load_netlist (56 each): PASS

Each ``record`` check passed 25 of 25, so every configuration's figures
lie within the limits of ``runs/signoff.csv`` (runs 20, 24 and 28). The
grade's fresh-clone figures equal run 28's: setup +19.9 ps at SS, hold
+12.4 ps at FF, 71.45 mW, 2,552 bench cycles, 34,713 placed cells.

The 1.067 GHz part after the grade
-----------------------------------

The Makefile now takes its configuration, constraints, ECO script and
hand-off stage from variables, which only a grade's own file sets. The
fresh clone's final DEFs of release 1.1 (``build/final``, ``build/eco``)
and of release 1.2 (``build/spare_eco``) are byte-equal to those of
release 1.2's own release run (run 25), and the grade's final DEF is
byte-equal to run 27's.

.. code-block:: text

   DEF final against release 1.2's run 25: equal
   DEF eco against release 1.2's run 25: equal
   DEF spare_eco against release 1.2's run 25: equal

Release bars
------------

Each release bar ran alone, after ``make signoff``:

.. code-block:: text

   signoff run signoff/sme_1200.toml --release   (1,438 s)
   SIGNOFF PASS sme_1200: 31 passed; not applicable: antenna, rebuilt, levels
   signoff run signoff/sme_eco.toml --release    (1,381 s)
   SIGNOFF PASS sme_eco: 31 passed; not applicable: antenna, rebuilt, levels
   signoff run signoff/sme.toml --release        (1,123 s)
   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release draws of the grade and of release 1.2 left survivors 8, 95
and 104, and release 1.1's left 8 and 103, the same as before; each has a
``[[fault]]`` that catches it, and faults passed 16 of 16 on the grade.

CI
--

``.ci/run`` passed 12 of 12 steps in 688 s, against the aim of 20
minutes, beside this run's first sign-off:

.. code-block:: text

   ci-function 199 s, ci-place 210 s, ci-equiv 26 s, ci-early 136 s, ci-floorplan 3 s,
   ci-final 254 s, ci-scan 10 s, ci-eco 222 s,
   ci-grade-place 75 s, ci-grade-placed 61 s, ci-grade-equiv 21 s, ci-grade-early 141 s
   12 passed, 0 failed
