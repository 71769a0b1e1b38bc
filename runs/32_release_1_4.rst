Release 1.4
===========

Run 32 is the release run of commit 3389633, the compact part's flow,
checks and recorded figures. The repository was cloned afresh beside the
shared folder, ``build/`` was linked to an empty folder, and ``make
signoff`` ran, then ``signoff run signoff/sme_compact.toml --release``.
The documents of release 1.4 came after, in 4b372f6 and afc5f36, and
change no input of a build or a check. CI ran after both, from another
fresh clone, of commit afc5f36, with an empty HOME and an empty
``build/``.

make signoff
------------

``make signoff`` rebuilt all four databases from synthesis, ran the whole
sign-off of each configuration and every own check on each, and took
10,261 s:

.. code-block:: text

   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sme_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sme_1200: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sme_compact: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.1:  floorplan, reset4state, reset4state_netlist, clock_tree, vt_mix, leakage_tt,
                 scan_chains, scan_shift, whitebox: PASS; buffers 1972
   release 1.2:  the same nine, views_sdc (35), buffers 1972, eco-equiv EQUIVALENT,
                 eco_cases (30), eco_cases_frozen (24), eco_cases_netlist (30), eco_four_phase (48): PASS
   grade:        the same nine, placed (7), views_lef (3), views_sdc (35), buffers 2450,
                 hold gap, SRAM timing, eco_cases_netlist (35), eco_four_phase_netlist,
                 eco_stale_load and eco_stale_load_netlist (57 items each): PASS
   compact part: the same nine, floorplan (33), placed (7), views (55), views_lef (5),
                 views_sdc (35), buffers 2459, hold gap, SRAM timing, eco_cases_netlist (30),
                 eco_four_phase_netlist, eco_stale_load and eco_stale_load_netlist (49 items each): PASS

Each ``record`` check passed 25 of 25, the compact part's against run
31's row of ``runs/signoff.csv``. The compact part's fresh-clone figures
equal run 31's: setup +17.6 ps at SS, hold +11.7 ps at FF, 63.67 mW,
2,514 bench cycles, 6,251.3 um2 of cells in a die of 16,124 um2.

Rebuilt layouts
---------------

The fresh clone's final DEFs of release 1.1 and 1.2 are byte-equal to
those of release 1.2's release run (run 25), as they were in run 29. The
grade's final DEF is byte-equal to run 27's, and the compact part's to
run 31's.

.. code-block:: text

   DEF final against release 1.2's run 25: equal
   DEF eco against release 1.2's run 25: equal
   DEF spare_eco against release 1.2's run 25: equal
   DEF g1200/eco against release 1.3's run 29: equal
   DEF compact/eco against run 31: equal

Release bar
-----------

The release bar ran alone, after ``make signoff``:

.. code-block:: text

   signoff run signoff/sme_compact.toml --release   (1,379 s)
   SIGNOFF PASS sme_compact: 31 passed; not applicable: antenna, rebuilt, levels

Its draw left survivors 8, 95 and 104, as release 1.2's and the grade's
did, and each has a ``[[fault]]`` that catches it. Faults passed 16 of 16.

The release bar did not run again on ``signoff/sme.toml``,
``signoff/sme_eco.toml`` and ``signoff/sme_1200.toml``. Their
configurations, constraints, design descriptions, RTL, benches and
layouts are those of run 29, whose bars passed on all three, and the make
targets that their faults call run as before: the changes to the shared
check scripts only add settings whose defaults are the old values.

CI
--

``.ci/run`` passed 16 of 16 steps in 655 s, against the aim of 20
minutes. The compact part's four steps ran beside the grade's:

.. code-block:: text

   ci-function 147 s, ci-place 153 s, ci-equiv 18 s, ci-early 129 s, ci-floorplan 2 s,
   ci-final 241 s, ci-scan 10 s, ci-eco 252 s,
   ci-grade-place 85 s, ci-grade-placed 82 s, ci-grade-equiv 32 s, ci-grade-early 173 s,
   ci-compact-place 87 s, ci-compact-placed 84 s, ci-compact-equiv 31 s, ci-compact-early 171 s
   16 passed, 0 failed
