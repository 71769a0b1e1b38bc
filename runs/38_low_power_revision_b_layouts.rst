Run 38: causes in revision A's clock, and the layouts of revision B
===================================================================

Run 38 traced, before any change to the flow, why the low-power part's
revision A (release 1.5) clocks its registers later than the compact part,
why its tree has eight levels and why it has 607 more port-path hold
buffers, and then tried the tree and feed settings that chose revision B's
flow (commit c973ff6). Every figure was taken on this machine with 8
threads. The released layouts were read from the build of run 37 (a fresh
clone of f83e379, kept under ``/var/cache``), whose flow rebuilt
revision A's final DEF byte-equal to run 36's; nothing of releases 1.0 to
1.5 was changed or laid out again in this run.

How the trees were read
-----------------------

``scripts/tree_levels.tcl`` (``make tree-levels``, new in this run) walks
the ``clk`` tree from the port, level by level: a level counts the cells
between the port and a pin, so that a register whose clock net is driven by
the seventh buffer sits at depth 7, and a clock gate counts as a level. It
reports the buffers, gates and registers of each level, the tree net that
each SRAM clock buffer taps, and the arrivals of the reference register and
of each input group's capture registers. On a routed layout it reads the
hand-off's written functional constraints without their input drivers and
the hand-off's extracted wires, each corner in a session of its own, which
is how the clock files of the views are written, so that its reference
arrival equals the clock file's (191.0 and 115.9 ps late for the compact
part, 227.5 and 135.2 ps for revision A). At the tree stage it reads
estimated wires. It was seen to fail, as it must, on the written
constraints without their reference register (``make tree-levels-bad``).

The eighth level
----------------

The tree by level on the two released layouts at SS (late arrivals in ps;
``b`` is a buffer level, ``g`` the clock gates at that level):

.. list-table::
   :header-rows: 1

   * - Level
     - Compact part: buffers, gates, registers
     - Revision A: buffers, gates, registers
   * - 1
     - 1 root (``BUFx16f``) at the die's centre, input at 3.9
     - 1 root (``BUFx16f``) beside the ``clk`` port, input at 0.2
   * - 2
     - 6 buffers, input at 39.1
     - 1 buffer (``BUFx12f``) at the die's centre, input at 23.5
   * - 3
     - 17 buffers, 20 gates
     - 4 buffers
   * - 4
     - 43 buffers, 26 gates
     - 18 buffers
   * - 5
     - 192 buffers, 19 gates, 4,547 registers at 187.7
     - 31 buffers, 11 gates
   * - 6
     - 211 buffers, 9 gates, 5,119 registers at 191.7
     - 26 buffers, 49 gates (10 of them the macro gates)
   * - 7
     - 34 buffers, 576 registers at 197.7
     - 150 buffers, 24 gates, 3,550 registers at 227.9
   * - 8
     - none
     - 262 buffers, 6,692 registers at 227.9

9,994 of the 10,242 ``clk`` registers sit behind the RTL's 74 clock gates,
so the depth of the gates sets the tree's. Weighted by their registers, the
compact part's gates sit at level 3.77 on average and revision A's at
5.87. Two changes made the eighth level, both the tree builder's own:

* The root. The compact part's root sits at the die's centre and the port
  drives it over 53 um; revision A's root sits beside the port and drives a
  single ``BUFx12f`` at the centre over 57 um. That lone buffer is a level
  through which every path runs.
* The gates. Below the centre revision A's tree reaches its gates one
  level later again (levels 5 to 7 against 3 to 6), through a narrow top:
  1, 4, 18 and 31 buffers on levels 2 to 5 against the compact part's 6,
  17, 43 and 192.

The SRAM feeds did not make it. Both flows hang the SRAM clock buffers on
the finished tree, which the tree builder never sees: the compact part's
four register-file buffers tap ``clknet_leaf_18_clk`` (level 4, seven
loads, 16.0 fF of pins at FF), revision A's tap ``clknet_leaf_0_clk``
(level 4, nine loads, 21.7 fF), each ``BUFx12f`` input adding 2.7 fF. The
feeds load the tree and slow the branch below them (trial T10 measures
that on revision B's tree), but the levels were set before they were
attached. The placements of
the gates do not explain it either: each gate sits 22.0 um (compact part)
and 22.4 um (revision A) on average from the centre of its registers. Run
33's record gave "from the changed placement" as the cause without a
report; the tree builder, given the low-power part's placement, chose that
topology, and the trials below show which of its settings change it.

At the reference register the two parts' clock files differ by 34.8 and
36.5 ps at SS (early, late) and 18.3 and 19.2 ps at FF. Both files give
late arrivals at SS (191.0 and 227.5 ps); the integration notes' table
compared late with late. The design review's H2 read the 191.0 ps as a
midway arrival; the clock files show that it is not, and the move is
36.5 ps at SS, not about 20 ps.

The port-path hold buffers
--------------------------

``make hold-buffers`` of run 37 on both released layouts, by port group:

.. list-table::
   :header-rows: 1

   * - Port group
     - Compact part: buffers, ends
     - Revision A: buffers, ends
   * - ``rf_rd_data``
     - 769, 348
     - 1,380, 595
   * - ``disp_instr``
     - 148, 49
     - 150, 50
   * - ``ahb_hwdata``
     - 64, 32
     - 64, 32
   * - ``rf_wr_ready``, ``rf_rd_gnt``, ``scan_in``, other
     - 27, 19
     - 21, 15
   * - All port ends
     - 1,008, 448
     - 1,615, 692

The whole rise is ``rf_rd_data``: 611 more buffers on 247 more ends. Over
the port ends, medians at FF, the data delay that the repair worked to
rose from 46.0 to 52.4 ps: the timed skew (late capture less early launch
at the reference register) from 17.8 to 23.3 ps, the library's hold time
at the capture pins from 4.5 to 7.5 ps, while the bare path from port to
register fell from 18.8 to 14.0 ps in revision A's placement. The capture
registers' offsets behind the reference register at FF (late against
late, ``make tree-levels``):

.. list-table::
   :header-rows: 1

   * - Port group (registers)
     - Compact part: mean, latest, depth
     - Revision A: mean, latest, depth
   * - ``rf_rd_data`` (1,280)
     - +0.3, +5.6 ps, all at 5
     - +0.5, +8.0 ps, 1,024 at 7 and 256 at 8
   * - ``rf_rd_gnt`` (46)
     - +1.7, +3.9 ps, at 7
     - -5.4, -2.5 ps, at 8
   * - ``rf_wr_ready`` (23)
     - +11.7, +14.0 ps, at 7
     - +5.5, +10.0 ps, at 8
   * - ``disp_valid``, ``disp_instr`` (104)
     - +2.2, +4.9 ps, at 7
     - -2.2, -1.2 ps, at 8

So only ``rf_rd_data``'s registers lay later behind the reference in
revision A, by 2.4 ps at the latest, with its registers split over two
depths; the rest of the 5.5 ps of timed skew came from the reference
register's own spread of early and late arrival on the deeper tree
(17.9 ps in the compact part, 18.8 ps in revision A) and from the ends
that need buffers being the later ones. The rise of the library's hold
time follows the slower edges at the registers on the deeper tree.

Trials at the tree stage
------------------------

Each trial ran the tree stage of the low-power part's flow (tree,
post-tree repair) from revision A's unchanged placement, and was read by
``make tree-levels`` on estimated wires without input drivers, against
the compact part's tree stage read the same way. Register arrivals are the
mean over the 10,242 ``clk`` registers, in ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Levels
     - SS late, early
     - FF late, early
     - Result
   * - Compact part's tree stage
     - 7
     - 208.3, 175.9
     - 130.6, 111.1
     - target
   * - Revision A's tree stage
     - 8
     - 247.8, 211.6
     - 149.8, 129.1
     - as released
   * - T1: the lone root removed, the port drives the centre buffer
     - 7
     - 224.8, 190.9
     - 136.9, 117.4
     - one level less; 16.5 ps late at SS, 6.3 at FF
   * - T2: T1 with a skew limit of 48 ps (the tree builder's message said
       its routing reserve took up the 40 ps limit)
     - 7
     - 224.8, 190.9
     - 136.9, 117.4
     - the same tree: the limit did not bind
   * - T3: T1 with the tree built without data paths
     - 8
     - 243.3, 207.3
     - 151.9, 130.5
     - worse
   * - T4, T5: T1 with 60 and 100 um the longest way between tree cells
     - 7
     - 221.4, 187.2; 224.8, 190.9
     - 137.5, 117.3; 136.9, 117.4
     - no real change
   * - T6: T1 with the four buffers under the root removed and the root a
       ``BUFx16f``
     - 6
     - 221.8, 186.8
     - 141.0, 119.8
     - the root's load slowed FF
   * - T7: the tree aimed at a slew of 30 ps (tool's own aim 37.8 ps)
     - 7
     - 213.7, 180.2
     - 134.5, 114.5
     - chosen
   * - T8: aimed at 25 ps
     - 7
     - 213.2, 180.4
     - 132.0, 112.7
     - 734 tree buffers against 619, nothing gained at SS
   * - T9: T7 with 60 um the longest way
     - 8
     - 223.0, 188.2
     - 138.4, 118.0
     - worse
   * - T10: T7 built without the SRAM feeds (a diagnostic, not a layout)
     - 7
     - 212.6, 179.3
     - 134.0, 114.0
     - the feeds cost 1.1 ps of the mean at SS and 8.8 ps at the latest
       register (233.6 against 224.8)
   * - T11, T12: aimed at 28 and 26 ps
     - 7
     - 216.5, 183.3; 213.7, 180.6
     - 134.5, 114.8; 132.6, 113.0
     - no gain at SS; 26 ps taken on to layout 38c for its port offsets

T1's lateness left over, 16.5 ps at SS against 6.3 ps at FF, grew 2.6
times from FF to SS, where the tree's own delay grows 1.6 times: the
signature of slow edges on the tree's upper levels, where 14 of T1's 18
level-3 buffers were ``BUFx6f`` driving long wires. A sharper slew aim is
the setting that acts on edges. At 30 ps the tree builder put the root at
the centre itself (T7 needed no removal, and the removal was taken out of
the flow), drove seven branches from it as in the compact part, and put
the gates at levels 2 to 6 (weighted 3.81 against the compact part's 3.77):
seven levels, with the registers at depths 5 to 7. T7 is the tree of
commit c973ff6.

Layouts
-------

Both ran the whole flow, tree to ECO stage, with hold repair at the
compact part's margins (13 ps after the tree and on the global routes,
8 ps in the ECO stage), and wrote the hand-off views.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers after tree, global routes, ECO
     - Clock files against the compact part's (SS early, late; FF early, late)
     - SRAM clock pins at FF (flow's extraction)
     - Result
   * - 38a: T7, each SRAM buffer fed three levels above its nearest leaf,
       as in revision A
     - 856, 1,772, 1,772
     - +3.4, +3.7; +2.9, +3.3 ps
     - register files 102.1 to 108.3 ps, staging 100.4 and 98.3 ps
     - chosen (commit c973ff6)
   * - 38b: 38a with each SRAM buffer fed four levels up
     - 899, 1,678, 1,678
     - +4.1, +4.7; +5.3, +6.4 ps
     - register files 93.2 to 98.7 ps, staging 87.0 and 87.5 ps
     - rejected: over 5 ps at FF
   * - 38c: T12's tree (26 ps), to the final stage in a scratch folder
     - 971, 1,690, not run
     - no views written; the registers' mean arrival, read as for the
       trials on the flow's extracted wires, 196.6 ps at SS and 120.4 ps
       at FF against 38a's 194.1 and 119.6 and the compact part's 190.3
       and 117.3
     - not read
     - rejected: later at both corners once routed

38b reached the plan's aim for the SRAM pins (register files about 96 to
102 ps, staging about 89 to 91 ps), but its feed buffers, on nets a level
higher, slowed the registers below them so that the reference register
moved 3.1 ps later at FF, which H1 warned of; the boundary target binds
and the aim does not. 38a keeps every macro clock pin earlier than in
revision A (109.5 to 115.1 and 102.7, 104.2 ps at sign-off) and leads the
registers that launch into each macro by 11.8 to 27.6 ps on average
(``make sram-timing``, new table ``launch_lead_FF.tsv``).

At the tree stage 38c's port registers looked better placed than 38a's
(every group's offset at or under the compact part's), which is why it
was routed; once routed its ``rf_rd_gnt`` registers' latest offset was
3.4 ps against the compact part's 2.7 ps read the same way, and its
registers later at both corners.

``make check-clock-files`` (``scripts/clock_files.py``, new in this run)
passes on 38a and was seen to fail on revision A's clock files, by 34.8,
36.5, 18.3 and 19.2 ps (``make check-clock-files-bad``, which reads them
from ``tests/cases/clock_files_revision_a``).

Left unchecked in this run
--------------------------

No sign-off ran on 38b or 38c. The hold-buffer classes need a sign-off's
activity and were taken on 38a in run 39. The trials' hold-buffer counts
after the tree were not kept. Trials T10 to T12 and layout 38c ran in a
scratch folder from a copy of the placement, with the flow's tree stage
and settings given on make's command line; their results stand only in
this record.
