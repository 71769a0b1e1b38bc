Release notes
=============

The narratives of releases 1.1 to 1.4, as the README of release 1.5 gave them.
Each figure names the run that made it; the run records in
``runs/`` hold the detail. The README keeps the current state of each part,
the releases table and the targets table, and the narratives of release 1.5
and later.

Release 1.4 is the compact part: release 1.2's RTL synthesized and laid
out at 937.5 ps in a die of 103.68 x 155.52 um (16,124 um2, against the
locked goal of 16,130), in its own build folder (``make compact-TARGET``,
settings in ``flow/grade_compact.mk`` and ``flow/config_compact.mk``,
constraints ``constraints/sme_compact_*.sdc``). It runs the grade's flow
with a die set by its settings, a stop when the rows left by the macro
halos cannot hold the cells at the placement density, every macro 22
steps of 0.432 um west of its release 1.2 place, pins on release 1.2's
edges and in its order, a supply grid whose straps keep their places over
the macros, and spare clusters at the core's edges moved inward. It saves
2,982 um2 per instance, 95,424 um2 over a GPU's 32. The first layout (run
30) failed sign-off only on the slew of one net of the ``scan_en`` tree,
which the flow never timed because both modes hold ``scan_en`` by case
analysis (finding F4). The trees of ``scan_en`` and ``test_mode`` are now
repaired for slew with the case analysis lifted, and the next layout
closed: ``signoff run signoff/sme_compact.toml --record`` gave SIGNOFF PASS,
30 passed (run 31, flow of commit d107ffa, checks of 57508c2, figures
recorded in 3389633), and every own check of ``make signoff-1.4`` passed on
its database. Release 1.4 is commit 3389633, released in run 32 from a
fresh clone: ``make signoff`` (10,261 s) gave SIGNOFF PASS on all four
configurations, each ``record`` check 25 of 25, with every own check passing
on all four databases, and ``--release`` then passed on
``signoff/sme_compact.toml`` (1,379 s, ``runs/32_release_1_4.rst``). The final
DEFs of releases 1.1, 1.2 and 1.3 rebuilt byte-equal to their release
runs, and the compact part's to run 31's. The documents followed in
4b372f6 and afc5f36, which change no build input. ``.ci/run`` with an empty
HOME passed 16 of 16 steps from an empty ``build/`` on a fresh clone of
afc5f36, in 655 s; the compact part's four steps took 87, 84, 31 and
171 s beside the grade's. The specification (Compact part) derives the
outline, the rows, the macro and pin places, the spare grid, the supply
mesh and the routing plan, and findings F1 to F4 give the test or run of
each point.

Release 1.3 is the 1.2 GHz grade, for the SoC's LPDDR5X-9600 part. It is
release 1.2's RTL synthesized and laid out at 833.3 ps in its own build
folder (``make grade-1200-TARGET``, settings in ``flow/grade_1200.mk`` and
``flow/config_1200.mk``, constraints ``constraints/sme_1200_*.sdc``), with the
die, core, macro places and pins read from release 1.2's final DEF. The
flow holds ``scan_en`` at 0 in its functional session, times shift mode in
its own scenes on mended sequential libraries, repairs setup with LVT
first and SLVT only where LVT is not enough, and takes every cell with
slack back to RVT before each hold repair. The first pass closed (run 27):
``signoff run signoff/sme_1200.toml --record`` gave SIGNOFF PASS, 30 passed
(run 28, commit 11c74ca with the layout of run 27), and every own check of
``make signoff-1.3`` passed on its database. Release 1.3 is commit 31a389e,
released in run 29 from a fresh clone: ``make signoff`` (6,967 s) gave
SIGNOFF PASS on ``signoff/sme.toml``, ``signoff/sme_eco.toml`` and
``signoff/sme_1200.toml``, each ``record`` check 25 of 25, with every own check
passing on all three databases, and ``--release`` then passed on all three
configurations (``runs/29_release_1_3.rst``). The RTL is unchanged. The
locked bench's core-reset test failed at 0.8333 ns because it counts its
wait for ``FSTAT`` from before the reset falls; the grade's bench copy
(``tb/grade_1200.patch``) counts from the fall, and the locked bench's run
stays a listed miss (finding E6). The specification (1.2 GHz grade)
derives the budgets and the Vt, sizing and hold plan, and findings E1 to
E6 give the test or run of each point. The 1.067 GHz part is rebuilt
unchanged: after the Makefile took its settings from variables, a rebuild
of releases 1.1 and 1.2 gave byte-equal final DEFs to release 1.2's
release run.

CI now also places the grade and checks it. ``.ci/run`` with an empty HOME
passed 12 of 12 steps from an empty ``build/`` on a fresh clone of 9fdd818,
in 688 s, against the aim of 20 minutes; the grade's four steps took 75,
61, 21 and 141 s beside the ECO step. ``signoff/pending`` is empty, and no
locked limit misstates the requirements.

Release 1.2 was signed off in run 23 on commit 0db8c0c:
``signoff run signoff/sme_eco.toml --record`` gave SIGNOFF PASS (30
passed), and every own check passed on the ECO's database and the patched
copy (``make checks``, ``make check-views``, ``make check-views-sdc``,
``make hold-buffers``, ``make eco-equiv``, and the handshake cases of
``make eco-cases``, ``make eco-cases-netlist`` and ``make eco-cases-frozen``).
Run 24, on commit 2224d8c, found release 1.1's planted early request
observable after a short core reset, planted it again with a random probe
of the handshake (``make eco-four-phase``) that kills it, and signed off
again with ``--record``: SIGNOFF PASS, faults 15 of 15, every figure equal
to run 23's.

Release 1.2 is commit 7a80c21, released in run 25 from a fresh clone:
``make signoff`` (4,345 s) gave SIGNOFF PASS on ``signoff/sme.toml`` and on
``signoff/sme_eco.toml``, and every own check passed on both databases, with
the handshake cases and the random probe; ``--release`` then passed on both
configurations (``runs/25_release_1_2.rst``). Its release draw left mutant
95 standing (the request without its hold term, new in release 1.2's
logic); commit 9a307cf plants it as a fault, which the 10 ns case catches,
and ``signoff run signoff/sme_eco.toml --release`` passed on that commit
(run 26). ``.ci/run`` with an empty HOME passed 8 of 8 steps from an empty
``build/`` on a fresh clone of 83a7929, in 679 s.

Release 1.2 changes wires only. Release 1.1's RTL, bench, constraints and
flow scripts stay as they were, so ``make`` still builds its database and
``signoff/sme.toml`` still signs it off. In ``eco/``:

- ``rtl.patch`` fixes the register handshake: a raised request falls only on
  its own acknowledge or while the core is in reset, the next access loads
  its fields only once the request and the synchronized acknowledge are
  low, and the acknowledge synchronizers run through the fabric reset.
  ``ID`` bits 7:4 read 1. ``tb.patch`` names the version in the bench and adds
  five handshake cases. Make applies both to a copy under ``build/patched``.
- ``spare_eco.tcl`` is the ECO stage on release 1.1's final database. It
  finds every net by query, joins the nearest free spare of each type
  (clusters r07c00 to r07c02, 11 to 25 um from the logic), ties the fabric
  reset input of the acknowledge synchronizers low, and routes the touched
  nets again. It takes under a minute.
- ``signoff/sme_eco.toml`` signs it off with the same locked limits, a
  ``[frozen]`` table against release 1.1's DEF, and goals of no cell added,
  removed or moved. The hand-off views now come from this database.

The specification (Registers and handshake, Functional ECO) and the
interface document state the handshake across a fabric reset, the wait a
transfer may see and what happens to a write caught by the reset. The
integration notes drop the clock-ratio requirement for release 1.2. Review
findings D1 to D5 in ``doc/design_review.rst`` give the test or run of each
point of the plan.

Release 1.1 is commit e5bb857, signed off in run 20 and released from a
fresh clone in run 22 (``make signoff``, ``--release`` and ``make ci`` passed).
It changes the flow only. Since release 1.0:

- The scan chains are stitched again on the built clock tree, with the
  flops of one leaf consecutive, so 372 links cross leaves instead of
  6,528. The chain rules and the scan shift run check the final netlist
  against the order handed to the tester, which the views now carry
  (``make scan-chains``, ``make scan-shift``).
- Each SRAM's clock buffer is fed a tree level higher, so the register
  files are clocked 5.6 to 10.2 ps ahead of their registers at FF.
- Hold repair after the tree comes after setup repair and keeps a setup
  guard of 60 ps, which took the two hold buffers off the worst setup path
  of release 1.0.
- The hold margins come from the measured gap between the flow's estimates
  and sign-off (``make hold-gap``): 13 ps in the repairs after the tree and
  global routing, 8 ps in the ECO, which now counts and repairs every end
  below it.
- The hold-buffer report times shift mode as sign-off does, through the
  open clock gates, and its record is corrected.

The specification (Clock tree, scan order and hold repair) derives the
order rule, the SRAM clock lead and the margins. Review findings B1 to B3
and C1 to C5 in ``doc/design_review.rst`` give the test or run of each change.

The RTL was frozen at commit 442a787. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. One has been made since: commit f7f9e7a asserts the core reset on
the clock (review finding R14). Release 1.1 changed no RTL, and release
1.2 changes it only as the patch ``eco/rtl.patch``, for the clock-ratio hang
that the integration notes of release 1.1 had made a chip requirement.
