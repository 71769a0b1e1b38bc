Release notes
=============

The narratives of releases 1.1 to 1.6 and the targets table of releases 1.0
to 1.6, as the READMEs of releases 1.5 and 1.6 gave them. Each figure names
the run that made it; the run records in ``runs/`` hold the detail. The
README keeps the current state of each part, the releases table, the targets
table of the current release and its narrative.

Releases 1.5 and 1.6
--------------------

The narratives of releases 1.6 and 1.5, as the README of release 1.6 gave them.


Release 1.6 is the low-power part's revision B: release 1.5's RTL,
configuration name, locked limits and frozen table, laid out again in the
compact part's slot with a new clock tree and the compact part's hold
margins. Revision A's tree had eight levels and clocked the reference
register 35 to 37 ps later at SS than the compact part's, so a top
balanced to the compact part had to balance again, and its hold buffers
stood one under the cap of 2,500. Run 38 traced both from reports before
any change: the tree builder, at its own slew aim, put a lone root
beside the ``clk`` port over one buffer at the die's centre and every
clock gate a level deeper, and the 607 more port buffers were all on
``rf_rd_data``. At a slew aim of 30 ps (``flow/config_low_power.mk``) the
tree has the compact part's shape and seven levels, every macro clock pin
still arrives earlier than in revision A, and hold is repaired to 13, 13
and 8 ps as in the compact part. The clock files put ``clk`` at the
reference register within 3.7 ps of the compact part's, early and late,
at SS and FF (``make low-power-check-clock-files``, which fails on revision
A's files), so a top balanced to the compact part needs no new balance.
The block has 1,772 hold buffers (budget 2,350), 69 of them on SRAM
inputs. ``signoff run signoff/sme_low_power.toml --record`` gave SIGNOFF
PASS, 30 passed, on the layout of commit c973ff6 (run 39), with setup
+15.2 ps at SS and hold +12.5 ps at FF, and 41.72 mW at TT in the
workload. Every own check of ``make signoff-1.6`` passed on its database
but ``make low-power-revision-b``, which holds the revision to its targets
and is open on three items, each in ``signoff/pending`` with its figure and
cause: sign-off's mean ``clk`` arrival at SS is 203.2 ps against the
compact part's 200.5 ps, the latest ``rf_rd_data`` capture register lies
5.8 ps behind the reference register at FF against 5.6 ps, and the
``rf_rd_gnt`` registers 2.0 ps on average against 1.7 ps. Release 1.6 is
commit 0588fde, with its documents in efb1d38 and the commits after it,
released in run 40: ``make signoff`` from a fresh clone with an empty
``build/`` (14,271 s) rebuilt all five databases byte-equal (revision B's to
run 39's, the others to run 37's) and gave SIGNOFF PASS on all five
configurations, each ``record`` 25 of 25, with every own check passing but
the targets check's three listed items, and `signoff run
signoff/sme_low_power.toml --release` then passed in the same clone
(1,560 s). ``.ci/run`` with an empty HOME passed 20 of 20 steps
from an empty ``build/`` on a fresh clone of e170bef, in 688 s, beside it.
Release 1.5 still rebuilds from its own commit: a fresh clone of 98ddcdb
gave revision A's final DEF byte-equal to run 37's (run 40).
The specification (Low-power part, Revision B) gives the tree,
the SRAM feed and leads, the port-register offsets and the hold budget,
and findings H1 to H5 give the test or run of each point.

Release 1.5 is the low-power part: the compact part with each of the six
SRAM macros' ten clock pins behind its own clock gate, enabled by the
macro's own enable, in the compact part's slot and with release 1.2's
function. It is built in its own build folder (``make low-power-TARGET``,
settings in ``flow/grade_low_power.mk`` and ``flow/config_low_power.mk``, RTL
as ``rtl/low_power.patch`` on release 1.2's patched copy). The gates are
strong LVT ICGs kept out of the tree builder's sizing, each driven by the
SRAM's own clock buffer, fed one tree level higher than in the compact
part, so that every macro clock pin arrives earlier at FF than there
(finding G1). Shifting never clocks a macro (finding G3). Block power at
TT in the workload falls from 63.67 to 41.65 mW, against the goal of at
most 46.0 mW, and an idle block's from 49.89 to 21.42 mW (31.89 to
3.42 mW without the power that the specification states for the SRAMs).
``signoff run signoff/sme_low_power.toml --record`` gave SIGNOFF PASS, 30
passed, on the layout of the flow of commit ba5137b rebuilt from
synthesis on a new machine (run 35, record in 19cb49e), and every own
check of ``make signoff-1.5`` passed on its database: the compact part's
checks, the macro clock edges on RTL and on the routed netlist, the rows
read and written at one edge, the equivalence of the netlist with its RTL
and of its RTL with release 1.2's, views and their constraints, hold
buffers (2,499, 192 of them on SRAM inputs) and hold gap, and the
handshake cases on its netlist. Release 1.5 is commit 98ddcdb, with its
documents in f83e379 and the commits that record run 37. It was released
in runs 36 and 37. In run 36, `signoff run signoff/sme_low_power.toml
--release`` passed (1,889 s, ``record` 25 of 25 against run 35), and
``make signoff-1.1`` to ``make signoff-1.3`` passed; the machine was shut
down during ``make signoff-1.4``. In run 37, on the next machine, `make
signoff`` ran once from a fresh clone of f83e379 with an empty ``build/`
(15,149 s): it rebuilt all five databases from synthesis and gave
SIGNOFF PASS on all five configurations, each ``record`` 25 of 25, with
every own check passing and the power report of both parts. Every final
DEF is byte-equal to run 36's, built on the machine before; run 32's
DEFs were lost with an earlier machine, so byte-equality with them is
not shown, and the ``record`` checks hold each configuration's figures to
its row. After it, ``signoff run signoff/sme_low_power.toml --release``
passed again in the same clone (1,788 s, faults 19 of 19). ``.ci/run``
with an empty HOME passed 20 of 20 steps from an empty ``build/`` on a
fresh clone of f83e379, in 980 s, beside ``make signoff``. The specification
(Low-power part) derives the gates, the clock feed, the hold plan and the
power by group, and findings G1 to G3 give the test or run of each point.

Open items of earlier layouts
-----------------------------

Items of the README's open list that describe the layouts of releases 1.1
to 1.3, as the README of release 1.6 gave them. Release 1.7 laid every part
out again; its own figures are in the README.

- In the grade, the placement stage itself chose 2,702 SLVT cells (540 of
  them port buffers) before its own repairs, which use LVT first; the
  repair after the tree and Vt recovery left 377 (1.09%).
- In the grade, ports carry 1,156 of the 2,450 hold buffers, and the total
  is only 50 under the target of 2,500.
- Ports carry 1,095 of the 1,972 hold buffers, up from 993 in release 1.0.
  They come from the 0 ps minimum input delay of the port budgets, and
  the integration notes give what a stated minimum input delay would save
  (Hold buffers). The rise is traced in ``runs/16_hold_recovery.rst``: the
  SRAM clock feed added 55 on ``disp_*``, the split repair 83 on ``rf_rd_*``,
  and the smaller margins took 38 back.
- Cell leakage at TT rose from 12.38 to 19.96 uW, and SLVT from 0.69% to
  2.54% of the cells, in release 1.1. Of the 851 SLVT cells, 421 are
  setup-repair buffers in the ``scan_en`` tree, which the flow's functional
  session times against the 470 ps input budget that sign-off never
  applies to it. This is the first item of the next power recovery; run 21
  showed that a false path alone moves the SLVT cells into logic. The
  layout is frozen in release 1.2. The 1.2 GHz grade holds ``scan_en`` at 0
  in its functional session, and its tree is 544 RVT buffers and inverters
  (``scripts/scan_enable_tree.tcl``).
- The repair after the tree works to 13 ps, less than the worst gap of its
  placement estimate (-24.3 ps on a port path in run 19). Every end is
  timed again and repaired to 13 ps after global routing, whose worst gap
  is -10.0 ps.

Targets of releases 1.0 to 1.6
------------------------------

The targets table of the README of release 1.6, with each release's figures and the runs that made them.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Low-power part, revision B, release 1.6 (runs 38 and 39)
     - Low-power part, revision A, release 1.5 (runs 33 to 35)
     - Compact part, release 1.4 (runs 30 and 31)
     - 1.2 GHz grade, release 1.3 (runs 27 and 28)
     - Release 1.2 (runs 23 and 24)
     - Release 1.1 (run 20)
     - Release 1.0 (run 13)
     - Source
   * - Core clock, setup at SS (func)
     - 937.5 ps (grade 833.3 ps), slack >= 0
     - +15.2 ps
     - +11.5 ps
     - +17.6 ps
     - +19.9 ps
     - +64.7 ps
     - +64.7 ps
     - +28.9 ps
     - sign-off ``slack``
   * - Core clock, setup at TT and FF (func)
     - slack >= 0
     - +165.5 ps, +246.8 ps
     - +167.2 ps, +247.7 ps
     - +168.1 ps, +247.3 ps
     - +146.7 ps, +210.3 ps
     - +203.6 ps, +259.5 ps
     - +203.5 ps, +260.8 ps
     - +187.3 ps, +248.4 ps
     - sign-off ``slack``
   * - Hold at FF (func and shift)
     - slack >= 0
     - +12.5 ps (SS +33.5 ps)
     - +10.8 ps (SS +34.5 ps)
     - +11.7 ps (SS +34.7 ps)
     - +12.4 ps (SS +33.4 ps)
     - +12.4 ps (SS +32.2 ps)
     - +12.4 ps (SS +32.2 ps)
     - +12.4 ps (SS +36.2 ps)
     - sign-off ``slack``
   * - Shift mode, setup at SS and FF
     - 10 ns, slack >= 0
     - +1.73 ns, +2.12 ns
     - +1.72 ns, +2.12 ns
     - +1.83 ns, +2.17 ns
     - +1.82 ns, +2.17 ns
     - +1.80 ns, +2.16 ns
     - +1.80 ns, +2.16 ns
     - +1.82 ns, +2.16 ns
     - sign-off ``slack``
   * - Fabric clock, setup and hold
     - 2.5 ns
     - met
     - met
     - met
     - met
     - met
     - met
     - met
     - sign-off ``slack``
   * - Port budgets, core clock
     - in 420 and 470 ps, out 330 and 375 ps (grade 375 and 420, 295 and 335)
     - met; views' models 55 of 55; ``clk`` at the reference register within 3.7 ps of the compact part's at SS and FF (``make low-power-check-clock-files``)
     - met; views' models 55 of 55
     - met; views' models 55 of 55
     - met; views' models 55 of 55
     - met
     - met
     - met
     - sign-off ``slack``, ``make check-views``
   * - Clock ratio (release 1.2)
     - any ratio of ``clk`` to ``hclk`` while ``clk`` runs
     - cases pass at 0.9375 to 100 ns, 30 of 30 on the netlist; probe 48 of 48 draws on the netlist
     - cases pass at 0.9375 to 100 ns, 30 of 30 on the low-power netlist; probe 48 of 48 draws on the netlist
     - cases pass at 0.9375 to 100 ns, 30 of 30 on the compact netlist; probe 48 of 48 draws on the netlist
     - cases pass at 0.8333 to 100 ns, 35 of 35 on the grade's netlist; probe 56 of 56 on the netlist
     - handshake cases pass at 0.9375 to 100 ns, 30 of 30 on RTL and on the final netlist; random probe 48 of 48 on RTL (run 24)
     - needs ``clk`` of at least a third of ``hclk``'s rate; hangs at 10, 25 and 100 ns
     - same as 1.1
     - ``make eco-cases``, ``make eco-cases-netlist``, ``make eco-cases-frozen``, ``make eco-four-phase``
   * - Core register read, 937.5 ps
     - at most one ``hclk`` cycle longer (release 1.2)
     - 6 wait states on the routed netlist (sign-off ``gatesim``, 48 of 48 runs); back to back not measured on this netlist
     - not measured on this part; the register path is the compact part's RTL
     - 6 wait states
     - 6 wait states at 833.3 ps
     - 6 wait states; 8 at most back to back
     - 6; 7 at most back to back
     - 6
     - bench start-up, ``test=ratio_back_to_back``
   * - Clock insertion delay, SS
     - <= 350 ps
     - 203.2 ps mean (compact part 200.5: open, ``signoff/pending``); 201.5 ps (own script); 7 levels
     - 220.8 ps mean; 237.6 ps (own script)
     - 200.5 ps mean; 208.5 ps (own script)
     - 204.3 ps mean; 206.0 ps (own script)
     - 202.3 ps mean; 225.9 ps latest (own script)
     - 202.3 ps mean; 225.6 ps latest (own script)
     - 201.1 ps; 225.9 ps
     - sign-off, ``make clock-tree``
   * - Clock skew, SS
     - <= 80 ps
     - 26.7 ps (own script); port registers 13.1 ps of 46.9
     - 31.1 ps; 34.6 ps (own script); port registers 15.6 ps of 46.9
     - 36.5 ps; 38.5 ps (own script); port registers 25.6 ps of 46.9
     - 33.3 ps; 34.7 ps (own script); port registers 20.3 ps of 41.7
     - 38.3 ps; 40.8 ps spread (own script)
     - 38.0 ps; 40.5 ps spread (own script)
     - 37.0 ps; 40.5 ps
     - sign-off, ``make clock-tree``
   * - Hold buffers
     - at most 2,500 (release 1.1); revision B at most 2,350, 867 on SRAM inputs
     - 1,772 (budget 2,350): 146.3 um2, 567 uW per instance; 1,107 port, 69 SRAM input (at most 867), 548 other clk, 48 scan link
     - 2,499: 211.3 um2, 900 uW per instance; 1,615 port, 192 SRAM input (at most 867), 661 other clk, 31 scan link
     - 2,459: 205.0 um2, 836 uW per instance, 26.8 mW over 32; 1,008 port, 867 SRAM input, 525 other clk, 59 scan link
     - 2,450: 204.4 um2, 935 uW per instance
     - 1,972: 160 um2, 625 uW per instance, 20.0 mW over 32
     - 1,972: 160 um2, 626 uW per instance, 20.0 mW over 32
     - 7,634: 597 um2, 1,080 uW, 34.5 mW
     - ``make hold-buffers``
   * - Vt mix at sign-off
     - SLVT <= 28%, RVT >= 35% of cells
     - SLVT 0.18%, LVT 3.91%, RVT 95.90%
     - SLVT 0.18%, LVT 3.69%, RVT 96.13%
     - SLVT 0.37%, LVT 3.72%, RVT 95.91%
     - SLVT 1.09%, LVT 3.42%, RVT 95.49%
     - SLVT 2.54%, LVT 6.06%, RVT 91.39%
     - SLVT 2.54%, LVT 6.06%, RVT 91.39%
     - SLVT 0.69%, RVT 94.39%
     - ``make vt-mix``
   * - Vt mix at first closure (run 07)
     - as above
     - first closure is the signed-off database (run 39)
     - first closure is the signed-off database (run 35)
     - first closure is the signed-off database (run 31)
     - first closure is the signed-off database (run 27)
     - same
     - SLVT 1.29%, RVT 93.19%
     - same
     - ``make vt-mix``
   * - TT leakage
     - report
     - 9.19 uW cells, 773.4 uW SRAMs (estimate)
     - 8.77 uW cells, 773.4 uW SRAMs (estimate)
     - 10.27 uW cells, 773.4 uW SRAMs (estimate)
     - 18.67 uW cells, 773.4 uW SRAMs (estimate)
     - 19.96 uW cells, 773.4 uW SRAMs (estimate)
     - 19.96 uW cells, 773.4 uW SRAMs (estimate)
     - 12.38 uW, 773.4 uW
     - ``make leakage-tt``
   * - TT leakage at first closure (run 07)
     - report
     - same (run 39)
     - same (run 35)
     - same (run 31)
     - same (run 27)
     - same
     - 15.15 uW cells
     - same
     - ``make leakage-tt``
   * - Static IR drop per rail
     - <= 3%
     - 0.54% VDD, 0.57% VSS
     - 0.59% VDD, 0.57% VSS
     - 0.98% VDD, 0.99% VSS
     - 1.06% VDD, 1.09% VSS, with 2.82 and 4.5 mW per macro
     - 1.41% VDD, 1.21% VSS
     - 1.41% VDD, 1.21% VSS
     - 1.41% VDD, 1.27% VSS
     - sign-off ``ir``
   * - Issue interval, independent R = 8
     - <= 8.0 cycles
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - bench ``test=workload``
   * - MACs per cycle
     - 32 at 4 channels
     - 32.0
     - 32.0
     - 32.0
     - 32.0 (38.4 GMAC/s)
     - 32.0
     - 32.0
     - 32.0
     - bench ``test=workload``
   * - Dependent chains, R = 4 and R = 5
     - one every R cycles
     - 4.0 and 5.0
     - 4.0 and 5.0
     - 4.0 and 5.0
     - 4.0 and 5.0
     - 4.0 and 5.0
     - 4.0 and 5.0
     - 4.0 and 5.0
     - bench ``test=chains``
   * - DRC, LVS
     - no error beyond a stock block's
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - sign-off ``drc``, ``lvs``
   * - Coverage
     - 90% of lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - sign-off ``coverage``
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - sign-off ``mutants``
   * - Placed cells
     - about 48,000 planned
     - 33,513 with 455 spares
     - 34,014 with 455 spares
     - 33,994 with 455 spares
     - 34,713 with 468 spares
     - 33,474 with 468 spares, 12 of them now in the logic
     - 33,474 with 468 spares
     - 39,098 with 468 spares
     - sign-off ``placement``
   * - Utilization
     - 54% at the start
     - 64.3% at floorplan, 65.7% placed, 67.8% routed, on the compact core
     - 64.3% at floorplan, 65.7% placed, 67.9% routed, on the compact core
     - 64.3% at floorplan, 65.7% placed, 67.8% routed, on a core of 101.52 x 153.36 um
     - 54.4% at floorplan, 55.6% placed, 57.4% routed, on release 1.2's die
     - as release 1.1
     - 53.7% at floorplan, 55.5% placed, 56.9% routed
     - 53.7%, 55.5%, 59.3%
     - ``make check-floorplan``, sign-off ``placement``
   * - Die
     - at most 19,110 um2 (compact part 16,130 um2), 1.5 : 1
     - the compact part's slot; ports, pins, pin order and outline frozen, 4 of 4
     - the compact part's slot; ports, pins, pin order and outline frozen, 4 of 4
     - 103.68 x 155.52 um, 16,124 um2; ports and pin order frozen, 2 of 2
     - release 1.2's outline and pins, frozen 8 of 8
     - same
     - 112.86 x 169.29 um, 19,106 um2
     - same
     - sign-off ``goals``
   * - Power at TT, workload
     - report (low-power part at most 46.0 mW)
     - 41.72 mW, of which 25.36 mW SRAMs by ``make low-power-power-groups`` (estimate)
     - 41.65 mW, of which 25.37 mW SRAMs (estimate)
     - 63.67 mW, of which 47.57 mW SRAMs (estimate)
     - 71.45 mW, of which 53.44 mW SRAMs (estimate)
     - 63.37 mW, of which 47.57 mW SRAMs (estimate)
     - 63.45 mW, of which 47.57 mW SRAMs (estimate)
     - 63.80 mW
     - sign-off ``power``
   * - Power at TT, idle window of the bench
     - report (release 1.5)
     - 21.22 mW; 3.22 mW without the stated SRAM power
     - 21.42 mW; 3.42 mW without the stated SRAM power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``make low-power-power-groups``; the compact part 49.89 and 31.89 mW (``make compact-power-groups``)
   * - Macro clock edges per cycle, workload
     - on enabled cycles only; none idle or in shift (release 1.5)
     - ``rclk`` 0.010 (reset only), ``wclk`` 0.443, staging 0.226; 0 in the idle window; 0 in 1,527 shift cycles
     - ``rclk`` 0.010 (reset only), ``wclk`` 0.443, staging 0.226; 0 in the idle window; 0 in 1,527 shift cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``make low-power-macro-clocks``, ``make low-power-scan-shift``
   * - Global routing
     - no overflow short of tracks
     - 7 tracks on 7 edges, none short; 0 router violations
     - 4 tracks on 4 edges, none short; 0 router violations
     - 14 tracks on 14 edges, none short (run 30); 0 router violations
     - 16 tracks on 16 edges, none short; 0 router violations
     - 29 nets routed again by the ECO; 0 router violations
     - 18 tracks, 9 after repair, all on free tracks; 0 router violations
     - 10, then 1
     - flow logs, sign-off ``routing``
   * - Metal-only change (release 1.2)
     - no cell added, removed or moved; M8 and M9 unchanged
     - n/a: a new layout in the same slot
     - n/a: a new layout in the compact part's slot
     - n/a: a new layout in a smaller slot
     - n/a: a new layout in the same slot
     - 0 added, 0 removed, 0 moved, 0 resized; frozen 10 of 10
     - n/a
     - n/a
     - sign-off ``frozen``, ``goals``


Releases 1.1 to 1.4
-------------------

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
