Release 1.5 from a fresh clone
==============================

Run 37 is the fresh-clone release run of release 1.5, after run 36 was
cut short when its machine was shut down during ``make signoff-1.4``. The
machine's ``build/`` cache was empty again. The repository was cloned
afresh from commit f83e379, which adds only documents, the layout
pictures and the run records to the code of 98ddcdb, ``build/`` was
linked to an empty folder, and ``make signoff`` ran once, all five
targets ``signoff-1.1`` to ``signoff-1.5`` one after the other, from
synthesis. The checkout held no uncommitted change while it ran. CI ran
beside it, from another fresh clone of f83e379 with an empty HOME and an
empty ``build/``.

make signoff
------------

``make signoff`` rebuilt all five databases from synthesis, ran the whole
sign-off of each configuration, without ``--record``, and every own check
on each, and took 15,149 s:

.. code-block:: text

   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sme_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sme_1200: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sme_compact: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sme_low_power: 31 passed; not applicable: antenna, rebuilt, levels
   release 1.1:  floorplan (28 items), reset4state, reset4state_netlist, clock_tree, vt_mix, leakage_tt,
                 scan_chains, scan_shift, whitebox: PASS; views (55): PASS; buffers 1972
   release 1.2:  the same nine, views_sdc (35), buffers 1972, eco-equiv EQUIVALENT,
                 eco_cases (30), eco_cases_frozen (24), eco_cases_netlist (30), eco_four_phase (48): PASS
   grade:        the same nine (floorplan 33 items), placed (7), views (55), views_lef (3), views_sdc (35),
                 buffers 2450, hold gap, SRAM timing, eco_cases_netlist (35), eco_four_phase_netlist,
                 eco_stale_load and eco_stale_load_netlist (57 items each): PASS
   compact part: the same nine (floorplan 33 items), placed (7), views (55), views_lef (5),
                 views_sdc (35), buffers 2459, hold gap, SRAM timing, eco_cases_netlist (30),
                 eco_four_phase_netlist, eco_stale_load and eco_stale_load_netlist (49 items each): PASS
   low-power:    the same nine (floorplan 33, scan_shift 12, whitebox 17 items), placed (7), views (55),
                 views_lef (3), views_sdc (35), SRAM timing, macro_clocks (19), same_row (4),
                 equivalence of the netlist with its RTL EQUIVALENT, buffers 2499, hold gap,
                 eco_cases_netlist (30), eco_four_phase_netlist, eco_stale_load and
                 eco_stale_load_netlist (49 items each): PASS
   power:        compact-power-groups and low-power-power-groups at the eco and place stages: PASS

The low-power part's sign-off passed ``faults`` 19 of 19 (749 s). Each
``record`` check passed 25 of 25, against the rows of runs 20, 23 and 24,
28, 31 and 35 in ``runs/signoff.csv``. Every recorded figure of the five
configurations equals that of this run to the rounding of the file:
setup +11.5 ps at SS, hold +10.8 ps at FF and 41.655 mW at TT for the
low-power part, +17.6 ps, +11.7 ps and 63.668 mW for the compact part.

Rebuilt layouts
---------------

The final DEF of each configuration is byte-equal to that of run 36's
build, which was made on the machine before this one:

.. code-block:: text

   62aa1336ebdd9f0dc74d4bdaa634c9a187efe1355de9e3276fe717d0504cd1cb  eco/sme.def (release 1.1): equal
   0aada9af12ca3ccb2b5c09f0e74f885e5765ee82d2a8e51ab9f7d0a2c964b9de  spare_eco/sme.def (release 1.2): equal
   5cadcfe11922b499353e044140663806b8b877a1f69e6b5ee8d67eb543e74293  g1200/eco/sme.def (release 1.3): equal
   561b717dbce2e88c63f8c7a0789162214aaec943317b42d8a445d705e1ac62d3  compact/eco/sme.def (release 1.4): equal
   3cd51d349bed90292324080f952aa88db8c06110780044beaac7040ac12b2939  low_power/eco/sme.def (release 1.5): equal

The CI clone's ECO DEFs of releases 1.1 and 1.2 are byte-equal to these
too. Run 32's DEFs were lost with an earlier machine, so byte-equality
with them is still not shown; release 1.4's figures equal run 31's row.

SRAM clock arrival
------------------

``make compact-sram-timing`` and ``make low-power-sram-timing`` on the
signed-off databases, at FF:

.. code-block:: text

   arrival at FF, ps          compact part  low-power part
   register files (8 pins)    118.8-123.6   109.5-115.1
   staging bank 0, bank 1     103.3, 108.3  102.7, 104.2
   registers' mean            117.9         131.2

Every macro clock pin of the low-power part arrives earlier than the same
pin of the compact part: the register-file pins by 8.5 to 9.3 ps, the
staging banks by 0.6 and 4.1 ps. In the compact part the register-file
pins trail the registers' mean by 0.9 to 5.7 ps; in the low-power part
they lead it by 16.1 to 21.7 ps.

Bad input of the shift count
----------------------------

``make low-power-scan-shift-macro-clocks-bad``, which had not run in run
35, ran after the compact part's checks had built its netlist. The scan
shift simulation with macro clock edges counted failed on the compact
part's routed netlist, as it must, in 10 s:

.. code-block:: text

   PASS  scan_shift.macro_clocks.pins  10 macro clock pins watched over 1527 cycles
   FAIL  scan_shift.macro_clocks.scan  15270 macro clock edges in the 1527 cycles outside reset
                                       with scan_en high, with 4903 enables high in them
   scan-shift failed on the compact part's macro clock edges, as it must

Power
-----

The power part of ``make signoff-1.5``, on the routed (eco) and the
placed databases of both parts, gave the same figures as runs 35 and 36:

.. code-block:: text

   stage   part        workload mW  idle mW   workload without the stated SRAM power
   eco     compact     63.772       49.888    45.772
   eco     low-power   41.747       21.421    23.747
   place   compact     61.143       48.681
   place   low-power   38.897       19.985

On the routed databases the workload saves 22.025 mW, 22.213 mW of it in
the macro clock edges, and the idle window 28.466 mW. The groups add up
to the timer's totals within 0.0005%, and the routed low-power total lies
0.22% above sign-off's 41.655 mW. The macro clock pins toggle 25 (read),
1,113 (write) and 569 (staging) times in the 2,515 cycles of the
workload, and not at all in the idle window of 195 cycles from
2,176.170 ns, which is the same window as the RTL run's.

The hold buffers draw 0.894 mW in the workload and 0.753 mW in the idle
window, against the compact part's 0.827 and 0.477 mW. Their power by
class, from each part's ``make hold-buffers`` classes and the power
report's per-instance table of the same run (``classes.tsv`` joined with
``instances.tsv`` on the buffer's name, in a short reading of the two
files, not a committed check):

.. code-block:: text

   class            compact: count  workload  idle     low-power: count  workload  idle
   port                     1,008     0.419  0.477                1,615     0.701  0.752
   SRAM input                 867     0.320  0.000                  192     0.076  0.000
   functional clk             525     0.080  0.000                  661     0.114  0.000
   scan link                   59     0.008  0.000                   31     0.004  0.000

   port buffers by port     compact: count  idle   low-power: count  idle
   rf_rd_data                        769  0.383               1,380  0.664
   disp_instr                        148  0.079                 150  0.074
   ahb_hwdata                         64  0.011                  64  0.010

The rise of 0.28 mW in the idle window lies on the port buffers of
``rf_rd_data``, whose inputs the bench keeps toggling while no
instruction is in flight; the SRAM-input buffers, which the low-power
part cut from 867 to 192, are quiet in that window. This traces the rise
that run 35 left untraced.

CI
--

``.ci/run`` from a fresh clone of f83e379, with an empty HOME and an
empty ``build/``, passed 20 of 20 steps in 980 s, beside ``make
signoff``, against the aim of 20 minutes:

.. code-block:: text

   ci-function 150 s, ci-place 161 s, ci-equiv 20 s, ci-early 150 s, ci-floorplan 3 s,
   ci-final 249 s, ci-scan 10 s, ci-eco 447 s,
   ci-grade-place 130 s, ci-grade-equiv 50 s, ci-grade-early 326 s, ci-grade-placed 161 s,
   ci-compact-place 133 s, ci-compact-equiv 48 s, ci-compact-early 329 s, ci-compact-placed 160 s,
   ci-low-power-place 173 s, ci-low-power-equiv 44 s, ci-low-power-early 261 s, ci-low-power-placed 155 s
   20 passed, 0 failed

Release bar
-----------

The release bar ran alone, after ``make signoff``, in the same clone and
build, on the low-power configuration:

.. code-block:: text

   signoff run signoff/sme_low_power.toml --release --out build/signoff-low-power-release   (1,788 s)
   PASS  mutants      2 of 2 items passed
   PASS  faults       19 of 19 items passed, 812 s
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme_low_power: 31 passed; not applicable: antenna, rebuilt, levels

Its draw left survivors 8, 95 and 104, as in run 36, and each has a
``[[fault]]`` that catches it.

Not run
-------

- The release bar did not run again on ``signoff/sme.toml``,
  ``signoff/sme_eco.toml``, ``signoff/sme_1200.toml`` and
  ``signoff/sme_compact.toml``. Their configurations, constraints, RTL
  and layouts are those of run 32, but shared make files and check
  scripts that their faults call have changed since (the white-box bench
  and the scan shift rule among them). In this run each of their whole
  sign-offs passed ``mutants``, ``faults`` (13 of 13, and 16 of 16 on
  each of the other three) and ``record`` under the present scripts.
