Run 30: first layout of the compact part
========================================

Run 30 is the compact part's first pass through the flow at 937.5 ps, from
synthesis to the ECO stage in the outline of 103.68 x 155.52 um, and its
first whole sign-off. The flow is the 1.2 GHz grade's with the compact
part's settings: the die as a setting, the macros 22 steps of 0.432 um
west of their places in release 1.2, the pins spread over the free ranges
in their old order, the spare grid with its edge clusters moved inward and
the supply straps shifted with the macros. ``make compact-eco`` ran with 8
threads, and the stages took 10, 15, 49, 79, 76, 21 and 33 s (4 min 31 s
in all).

Synthesis, floorplan and placement
----------------------------------

Synthesis of release 1.2's patched RTL at 937.5 ps gave 28,535 cells
(10,327 flops, 75 clock gates, 6 macros), 4,959.4 um2, 26,679 RVT and
1,856 LVT and no SLVT, and its own estimate met 938 ps with 8 ps. The
floorplan reported:

.. code-block:: text

   Macro u_accum.bank\[0\].half\[0\].u_regfile.u_macro at (31.664, 1.104) MY, 0 row steps south of release 1.2
   Macro u_staging.bank\[0\].u_sram.u_macro at (69.026, 106.272) R0, 7 row steps south of release 1.2
   Outline: die 103.68 x 155.52 um, 10523.9 um2 of rows clear of the macro halos, which hold 6524.8 um2 of cells at a density of 0.62; cells 5711.9 um2, macros 4235.8 um2, 63.9% of the core
   Pins: 163 on the north edge from 2.028 to 67.020 um, within 2.000 to 67.026 um
   Pins: 19 on the south edge from 2.124 to 29.628 um, within 2.000 to 29.664 um
   Pins: 403 on the west edge from 2.028 to 141.612 um, within 2.000 to 153.520 um
   Spare cells: 455 in 35 clusters at a pitch of 20.0 um

A first version of the pin script placed the pins in a forward pass
alone. It pushed ``ahb_haddr[0]`` on the north edge to 67.068 um,
against the range's end at 67.026 um, and stopped (FLW-0937).
The backward pass that pulls the last pins back inside the range, two
tracks apart, was added before this run.

``make compact-check-floorplan`` counts cells, taps and macros over the
core:

.. list-table::
   :header-rows: 1

   * - Utilization
     - Run 30
     - Plan
     - Release 1.2
   * - At the floorplan
     - 64.3%
     - about 64.6%
     - 53.7%
   * - After placement
     - 65.7%
     - about 66.1%
     - 55.5%
   * - After routing
     - 67.8%
     - about 68.2%
     - 56.9%

The placed-design check found every point of the cell area within 8.7 um
of a spare cluster, against its rule of 20 um, and its cluster count was
set to 35 from this result. Placement with scan flops, clock gates, derates
and uncertainty in, and ideal clocks, met every class:

.. code-block:: text

   rank  slack ps   ends  depth  startpoint -> endpoint
   1         45.7      5      9  rf_wr_ready -> u_writeback.count[*]
   2         48.6     46     20  u_accum.a3_value[*] -> u_accum.a3_value[*]
   3         65.2     50     21  u_accum.a2_take_near1 -> u_accum.a3_value[*]
   4         85.7     22     25  u_array.stage[*].word[*].position[*].sum_flop.held -> u_array.sum_data[*]
   5         97.9      3      9  rf_rd_gnt -> u_gather.seq_waiting[*]
   6        105.4    200     13  u_array.byte_line[*].hop[*].value[*] -> u_array.stage[*].word[*].position[*].sum_flop.held
   8        110.5     82     11  u_gather.source_count[*] -> u_gather.select_data[*]

The worst class is the other input ports (``rf_wr_ready``), then the
accumulator's add, the array and the gather from ``rf_rd_gnt``. No class
needed an RTL change.

Tree, global routes and ECO
---------------------------

Placement itself chose 848 SLVT cells before the repairs. The Vt mix and
the hold buffers after each stage, with the hold buffers in the flow's
classes (each buffer chain followed to the pins it ends on):

.. list-table::
   :header-rows: 1

   * - Stage
     - RVT
     - LVT
     - SLVT
     - Worst setup, ps
     - Hold buffers (scan links, data, SRAM inputs)
   * - Tree, before repair
     - 85.9%
     - 11.4%
     - 2.7%
     - 
     - 
   * - Tree, after setup repair (LVT pass)
     - 94.1%
     - 5.4%
     - 0.5%
     - 38.7
     - 
   * - Tree, after recovery (653 of 944 to RVT)
     - 96.2%
     - 3.4%
     - 0.4%
     - 15.1
     - 1,743 (54, 1,010, 679)
   * - Global routes, after recovery (637 of 890 to RVT)
     - 96.5%
     - 3.1%
     - 0.4%
     - 15.7
     - 2,459 (69, 1,687, 703)
   * - ECO (41 of 253 to RVT)
     - 96.7%
     - 2.9%
     - 0.4%
     - 
     - 2,459 (69, 1,687, 703)

The LVT pass left 39.7 ps on the global routes. The ECO stage found no
end failing setup, hold, slew or capacitance by the flow's extraction and
routed no net again. The flow then gave +15.1 ps of setup at SS and
+11.9 ps of hold at FF.

The first global routes overflowed 30,126 tracks on 4,010 edges, 3,196 of
them short of tracks. The router's own passes left 14 tracks on 14 edges,
none short of tracks, and after the repairs the report named 11 cells.
The 14 routing cells over capacity by one track lie at two macro pin
edges: the west pin edge of accumulator bank 0, half 1 at its bottom (x
58.1 to 61.6 um, y 1.1 to 4.0 um, capacity 3 to 6 tracks), and the
channel in front of the staging banks' pins (x 66.7 to 69.5 um, at y 90.1
and 106.0 um). The congestion picture (``doc/sme_compact_congestion.png``,
the placed and clocked design as global routing starts) shows the band in
front of the staging banks and no hot spot away from the macro pin edges,
so no cell padding or density screen was set. Detailed routing ended with
0 violations.

First sign-off
--------------

``signoff run signoff/sme_compact.toml`` on this database failed on
electrical alone:

.. code-block:: text

   signoff run signoff/sme_compact.toml --out build/signoff-compact   (1,400 s)
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 13 pins over; worst rebuffer847/A 0.4366 ns (at most 0.32)
         fail slew/shift/SS: 13 pins over; worst rebuffer847/A 0.4366 ns (at most 0.32)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for sme_compact: run once with --record, and commit it
   SIGNOFF FAIL sme_compact (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels

The ``record`` error is expected on a configuration that has no row in
``runs/signoff.csv`` yet. Every other check passed, with setup +15.9 ps at
SS, hold +11.6 ps at FF, 63.67 mW at TT, 6,251.2 um2 of cells and
227.4 mm of wire.

All 13 pins are on one net of the ``scan_en`` tree, where an ``INVx1``
(``rebuffer543``) drives 12 loads across 25 x 87 um. Both modes hold
``scan_en`` by case analysis, at 0 in ``func`` and at 1 in ``shift``, so
the flow's timer propagates no transition on that tree, and neither design
repair nor the flow's own slew count looks at it. Sign-off measures slew on
every pin regardless. With the case analysis in place the flow counts 0
slew misses, and with it lifted 13, at 444 to 456 ps. The repair of run
31 lifts it for one design repair on the global routes and in the ECO
stage (review finding F4).

What was not checked here: the compact part's own checks, ``make
vt-mix``, TT leakage, the hold-buffer report and the hold gap did not run
on this database, which run 31 replaced. Since it failed sign-off, it is
not counted as the first closure: that is run 31's database, so the Vt mix
and TT leakage at first closure are run 31's.
