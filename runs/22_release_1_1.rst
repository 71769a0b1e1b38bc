Release 1.1
===========

Run 22 is the release run of commit e5bb857. We cloned the repository
afresh beside the shared folder, linked ``build/`` to an empty folder, and
ran ``make signoff``, then ``signoff run signoff/sme.toml --release``, then
``make ci``, and then the DRC and mutant checks of four more draws.

``make signoff`` rebuilt every stage from synthesis to the views and ran the
whole sign-off, the project's own checks, the check of the written
constraints and the hold-buffer report. It took 1,832 s and passed every
step:

.. code-block:: text

   views: PASS (55 passed, 0 open, 0 failed)
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   floorplan: PASS (28 passed, 0 open, 0 failed)
   reset4state: PASS (7 passed, 0 open, 0 failed)
   reset4state_netlist: PASS (7 passed, 0 open, 0 failed)
   clock_tree: PASS (4 passed, 0 open, 0 failed)
   vt_mix: PASS (2 passed, 0 open, 0 failed)
   leakage_tt: PASS (3 passed, 0 open, 0 failed)
   scan_chains: PASS (9 passed, 0 open, 0 failed)
   scan_shift: PASS (10 passed, 0 open, 0 failed)
   whitebox: PASS (14 passed, 0 open, 0 failed)
   views_sdc: PASS (35 passed, 0 open, 0 failed)
   buffers          1972, in 1269 trees
   area             160.23 um2, 0.87% of the core's 18501.3 um2

Every figure of its sign-off report equals run 20's, the simulation time of
the RTL bench aside (118 figures compared), and the hold-buffer report's
classes are the same. The release bars then passed:

.. code-block:: text

   signoff run signoff/sme.toml --release   (950 s)

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make ci`` passed 7 of 7 steps in 217 s on the same clone, with the
flow's stages already built, so this time says nothing about CI on an
empty folder.

Further draws
-------------

Sign-off's DRC runs on 41 of the die's 204 windows, and its mutant check on
one draw. Each further draw ran as
``signoff run signoff/sme.toml --only drc,mutants --seed N`` with an output
folder of its own, on the clone's database:

.. list-table::
   :header-rows: 1

   * - Seed
     - DRC (41 windows)
     - Mutants, all / control
     - Survivors
   * - 2
     - PASS, 44,936 markers of stock rules
     - 28 of 30 / 19 of 20
     - 8, 13 and 90: a row gate's forced-on term, a staging address bit, a
       tile-count bit, each planted by an existing ``[[fault]]``
   * - 3
     - PASS, 46,065 markers of stock rules
     - 29 of 30 / 20 of 20
     - 7: an accumulator row bit, planted by an existing ``[[fault]]``
   * - 4
     - PASS, 45,037 markers of stock rules
     - 29 of 30 / 20 of 20
     - 1: counter 5's carry from its low half cleared for ever (new)
   * - 5
     - PASS, 45,801 markers of stock rules
     - 30 of 30 / 17 of 20
     - 91, 101 and 109: the stall-tile event held in reset, the issue
       unit's word-arrival flag, bit 8 of counter 5's high half (new)

No DRC error lies outside the rules that stock blocks break too, in any
draw. Every draw passes the mutant bars (85% of all, 70% of control
mutants). The seeds 2 and 3 draws left the survivors of release 1.0, which
its white-box check and ``[[fault]]`` entries already cover. Of the four
new ones, commit 8f7d8c6 gives three a test, with the design, the bench and
the draw unchanged (the bench is locked for this release):

- Counter 5 (``CNT_STALL_CREDIT``) with its low-half carry never set, and
  with bit 8 of its high half stuck at 0: the white-box check now presets
  every counter two events short of the carry into its high half, counts
  the events it receives and reads it over AHB. The two mutants read
  ``0x00ff0022`` and ``0x00000022`` where ``0x01000022`` is expected. The
  main bench never reaches 65,536 events of one counter.
- The word-arrival flag held at 1: the feeder's word gate stays open while
  the feeder rests, which the white-box gating check already failed on
  (438 cycles open).
- The stall-tile event register kept out of reset (survivor 91) gets no
  test. The core reset lasts at least two clock edges in functional mode,
  and at the second edge the register loads 0 from the queue and gather
  units, which the first edge reset, so its value matches the reset's. It
  can differ only with ``test_mode`` high and a single-edge reset, where
  the interface defines no counter behaviour. It stays a survivor.

Sign-off's ``faults`` check plants each ``[[fault]]``, now 13, on commit
8f7d8c6: 13 of 13 passed, each planted fault failing its named check.


The figures of this release are in the README and in the run record
"Hold-buffer recovery".
