Runs
====

Every run of the flow that decided something, in order. Slack is in ps at
SS (setup) and FF (hold) with 5% OCV and the specification's uncertainty;
"flow" figures are the flow's own estimates or its extracted timing, "sign-off"
figures come from the whole sign-off run. Area is the standard-cell area in
um2, without macros. Overflow is the global router's, in tracks. A record of
each run is in the file named in the first column. The sign-off command
writes runs/signoff.csv with ``--record``; it holds run 41's figures:
release 1.7's of the 1.067 GHz part (``sme_eco``), the 1.2 GHz grade
(``sme_1200``, slack at 833.3 ps), the compact part (``sme_compact``) and
the low-power part (``sme_low_power``), and the twelve figures that release
1.1's failing run measured (``sme``). Each earlier run's record names the
figures that it recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``01_first_flow``
     - 4f8fef1
     - final (stock tree, no scan)
     - +81.8 (flow; placed +68.6)
     - 0
     - met (3,182 hold buffers)
     - not recorded
     - 0
     - 5,006 (synthesis)
   * - ``02_scan``
     - uncommitted scripts, RTL a7c21df
     - place
     - +29.3 (flow, placed)
     - 0
     - not timed
     - n/a
     - n/a
     - not recorded
   * - ``03_clock_tree``
     - uncommitted scripts, RTL a7c21df
     - cts
     - +6.6 to +23 (flow)
     - 0
     - -373 at the register files
     - n/a
     - n/a
     - not recorded
   * - ``04_accumulator_channel``
     - uncommitted scripts, RTL a7c21df
     - route
     - not recorded
     - not recorded
     - not recorded
     - 8, then 17 (free tracks)
     - 476, then 0
     - not recorded
   * - ``05_first_signoff``
     - uncommitted scripts, RTL a7c21df
     - sign-off
     - +47.5 (sign-off)
     - 0
     - +7.2 (sign-off)
     - not recorded
     - 0
     - not recorded
   * - ``06_second_signoff``
     - uncommitted scripts, RTL d1cf4ff
     - sign-off
     - +45.1 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 3
     - 0
     - 6,591
   * - ``07_third_signoff``
     - 1f8a8ad
     - sign-off
     - +37.8 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 4
     - 0
     - 6,623
   * - ``08_signoff_pass``
     - f69c376
     - sign-off, PASS
     - +18.0 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 3, then 4 after repair (free tracks)
     - 0
     - 6,654
   * - ``09_clean_rebuild``
     - 2899821
     - sign-off, PASS, from a fresh clone
     - +18.0 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 3, then 4 after repair (free tracks)
     - 0
     - 6,654
   * - ``10_reset_on_clock``
     - 649811c
     - sign-off, PASS
     - +48.8 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 18, then 17 after repair (free tracks)
     - 0
     - 6,664
   * - ``11_rebuild_and_bench`` (run 11)
     - 1661bae
     - sign-off, PASS, rebuilt from synthesis
     - +48.8 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 18, then 17 after repair (free tracks)
     - 0
     - 6,664
   * - ``11_rebuild_and_bench`` (run 12)
     - 3fbb954
     - sign-off, PASS, run 11's database
     - +48.8 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 18, then 17 after repair (free tracks)
     - 0
     - 6,664
   * - ``13_spares_and_views``
     - 7d05ef3
     - sign-off, PASS, with spare cells
     - +28.9 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 10, then 1 after repair (free tracks)
     - 0
     - 6,659
   * - ``14_hold_buffers``
     - 71bf7e0
     - hold buffers of run 13's database classed
     - n/a
     - n/a
     - 7,634 hold buffers
     - n/a
     - n/a
     - 597 (hold buffers)
   * - ``15_release_1_0``
     - c7c458e
     - sign-off, PASS, and ``--release`` PASS, from a fresh clone
     - +28.9 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 10, then 1 after repair (free tracks)
     - 0
     - 6,659
   * - ``16_hold_recovery`` (run 16)
     - 975befa
     - eco, from run 13's placement
     - +34.7 (flow)
     - 0
     - +14.3 (flow); 2,544 hold buffers
     - 28, then 58 after repair (free tracks)
     - 0
     - not recorded
   * - ``16_hold_recovery`` (run 17)
     - 0e1b1dd
     - eco, from run 13's placement
     - +47.1 (flow)
     - 0
     - +14.3 (flow); 2,026 hold buffers
     - 26, then 37 after repair (free tracks)
     - 0
     - not recorded
   * - ``16_hold_recovery`` (run 18)
     - 80742ba
     - eco, from run 13's placement
     - +58.1 (flow)
     - 0
     - +13.2 (flow); 2,119 hold buffers
     - 20, then 5 after repair (free tracks)
     - 0
     - not recorded
   * - ``16_hold_recovery`` (run 19)
     - 650f128
     - sign-off, all but ``record`` passed
     - +64.7 (sign-off)
     - 0
     - +12.4 (sign-off); 1,972 hold buffers
     - 18, then 9 after repair (free tracks)
     - 0
     - 6,217
   * - ``20_signoff_record``
     - a3dd043
     - sign-off with ``--record``, PASS
     - +64.7 (sign-off)
     - 0
     - +12.4 (sign-off); 1,972 hold buffers
     - 18, then 9 after repair (free tracks)
     - 0
     - 6,217
   * - ``16_hold_recovery`` (run 21)
     - not committed
     - eco; not kept
     - +64.5 (flow)
     - 0
     - +9.9 (flow); 1,805 hold buffers
     - 7, then 260 after repair (free tracks)
     - 0
     - not recorded
   * - ``22_release_1_1``
     - e5bb857
     - sign-off, PASS, and ``--release`` PASS, from a fresh clone
     - +64.7 (sign-off)
     - 0
     - +12.4 (sign-off); 1,972 hold buffers
     - 18, then 9 after repair (free tracks)
     - 0
     - 6,217
   * - ``23_spare_eco``
     - 0db8c0c
     - spare-cell ECO on run 20's final database, sign-off of
       ``signoff/sme_eco.toml`` with ``--record``, PASS
     - +64.7 (sign-off)
     - 0
     - +12.4 (sign-off); 1,972 hold buffers
     - none: 28 nets routed again, one neighbour moved
     - 0
     - 6,217
   * - ``24_handshake_probe``
     - 2224d8c
     - random probe of the handshake; release 1.1's early request planted
       again; sign-off of ``signoff/sme_eco.toml`` with ``--record``, PASS
       (faults 15 of 15)
     - +64.7 (sign-off)
     - 0
     - +12.4 (sign-off); 1,972 hold buffers
     - none: run 23's layout
     - 0
     - 6,217
   * - ``25_release_1_2`` (run 25)
     - 7a80c21
     - ``make signoff`` on both releases, then ``--release`` on both
       configurations, from a fresh clone; all PASS
     - +64.7 (sign-off)
     - 0
     - +12.4 (sign-off); 1,972 hold buffers
     - none: run 23's layout, rebuilt
     - 0
     - 6,217
   * - ``25_release_1_2`` (run 26)
     - 9a307cf
     - ``--release`` of ``signoff/sme_eco.toml`` with survivor 95 planted,
       PASS (faults 16 of 16)
     - +64.7 (sign-off)
     - 0
     - +12.4 (sign-off); 1,972 hold buffers
     - none: run 23's layout
     - 0
     - 6,217
   * - ``27_grade_first_closure``
     - 1d86018
     - 1.2 GHz grade, synthesis to the ECO stage at 833.3 ps; sign-off
       FAIL on the bench's ``test=core_reset`` alone (finding E6)
     - +19.9 (sign-off); flow +11.5; placed +50.6 with ideal clocks
     - 0
     - +12.4 (sign-off); 2,450 hold buffers
     - 16 tracks on 16 edges, none short
     - 0
     - 6,302
   * - ``28_grade_signoff``
     - 11c74ca
     - sign-off of ``signoff/sme_1200.toml`` with ``--record``, PASS, and
       the grade's own checks
     - +19.9 (sign-off)
     - 0
     - +12.4 (sign-off); 2,450 hold buffers
     - none: run 27's layout
     - 0
     - 6,302
   * - ``29_release_1_3``
     - 31a389e
     - ``make signoff`` on all three releases, then ``--release`` on all
       three configurations, from a fresh clone; all PASS
     - +19.9 (sign-off, grade at 833.3 ps); +64.7 (1.067 GHz)
     - 0
     - +12.4 (sign-off); 2,450 and 1,972 hold buffers
     - none: runs 27 and 23's layouts, rebuilt byte-equal
     - 0
     - 6,302 and 6,217
   * - ``30_compact_first_layout``
     - d107ffa's flow without the slew repair, not committed
     - compact part, synthesis to the ECO stage at 937.5 ps in 103.68 x
       155.52 um; sign-off FAIL on the slew of the ``scan_en`` tree alone
       (finding F4)
     - +15.9 (sign-off); flow +15.1; placed +45.7 with ideal clocks
     - 0
     - +11.6 (sign-off); 2,459 hold buffers
     - 14 tracks on 14 edges, none short
     - 0
     - 6,251
   * - ``31_compact_signoff``
     - 57508c2, recorded in 3389633
     - slew repair of the test controls, rebuilt from the floorplan;
       sign-off of ``signoff/sme_compact.toml`` with ``--record``, PASS,
       and the compact part's own checks
     - +17.6 (sign-off); flow +15.0
     - 0
     - +11.7 (sign-off); 2,459 hold buffers
     - 14 tracks on 14 edges, none short
     - 0
     - 6,251
   * - ``32_release_1_4``
     - 3389633
     - ``make signoff`` on all four releases, then ``--release`` on
       ``signoff/sme_compact.toml``, from a fresh clone; all PASS
     - +17.6 (sign-off, compact part); +19.9 (grade); +64.7 (1.067 GHz)
     - 0
     - +11.7 (sign-off); 2,459, 2,450 and 1,972 hold buffers
     - none: runs 31, 27 and 23's layouts, rebuilt byte-equal
     - 0
     - 6,251, 6,302 and 6,217
   * - ``33_low_power_first_layouts``
     - flows of ba5137b and its trials, not all committed
     - low-power part, synthesis to the ECO stage, trials of the macro
       clock feed and of the hold margins; no sign-off
     - not recorded per trial
     - 0
     - 2,597 to 2,858 hold buffers in the trials; 2,499 in the chosen flow
     - not recorded
     - not recorded
     - not recorded
   * - ``34_low_power_first_signoff``
     - ba5137b
     - first sign-off of ``signoff/sme_low_power.toml``, FAIL on
       ``crossings`` (a reset entry that named the macro gates); the
       machine was replaced while ``faults`` ran
     - slack 45 of 45 items passed (sign-off)
     - 0
     - 2,499 hold buffers
     - not recorded
     - 0
     - not recorded
   * - ``35_low_power_signoff``
     - e30407a and b6dddba, recorded in 19cb49e
     - compact and low-power parts rebuilt from synthesis on a new
       machine; sign-off FAIL on ``faults`` (harness), then
       ``--record`` PASS, and the own checks
     - +11.5 (sign-off); 41.65 mW at TT
     - 0
     - +10.8 (sign-off); 2,499 hold buffers
     - 4 tracks on 4 edges, none short
     - 0
     - 6,272
   * - ``36_release_1_5``
     - 19cb49e and 98ddcdb
     - ``--release`` on ``signoff/sme_low_power.toml``, then
       ``make signoff-1.1`` to ``signoff-1.3``, all PASS, with the
       low-power part's power report and CI from a fresh clone;
       ``make signoff-1.4`` stopped when the machine was shut down
     - +11.5 (sign-off, low-power part); +19.9 (grade); +64.7 (1.067 GHz)
     - 0
     - +10.8 (sign-off); 2,499, 2,450 and 1,972 hold buffers
     - none: runs 35, 27 and 23's layouts rebuilt on the new machine
     - 0
     - 6,272, 6,302 and 6,217
   * - ``37_release_1_5_clean``
     - f83e379 (code of 98ddcdb)
     - fresh clone, empty ``build/``: ``make signoff`` on all five
       configurations from synthesis, all PASS, each ``record`` 25 of 25,
       with every own check and the power report; ``--release`` on
       ``signoff/sme_low_power.toml`` PASS; CI from a fresh clone
     - +11.5 (low-power part); +17.6 (compact); +19.9 (grade); +64.7
       (1.067 GHz)
     - 0
     - +10.8 (sign-off); 2,499, 2,459, 2,450 and 1,972 hold buffers
     - none: runs 35, 31, 27 and 23's layouts rebuilt, final DEFs
       byte-equal to run 36's
     - 0
     - 6,272, 6,251, 6,302 and 6,217
   * - ``38_low_power_revision_b_layouts``
     - c973ff6 (flow); trials on the placement of f83e379
     - causes of revision A's clock traced from reports; tree trials at
       the tree stage (T1 to T12); layouts 38a (chosen), 38b and 38c to
       the ECO stage or final stage; views of 38a
     - +14.7 (flow, 38a); clock files within 3.7 ps of the compact part's
     - 0
     - +13.0 (flow); 1,772 hold buffers (38a), 1,678 (38b), 1,690 (38c)
     - 7 tracks on 7 edges, none short (38a)
     - not run
     - not recorded
   * - ``39_low_power_revision_b_signoff``
     - c973ff6, checks in the commit that records it
     - ``--record`` PASS on layout 38a, and every own check of
       ``make signoff-1.6``; the targets check open on three items
     - +15.2 (sign-off); 41.72 mW at TT
     - 0
     - +12.5 (sign-off); 1,772 hold buffers
     - 7 tracks on 7 edges, none short
     - 0
     - 6,256
   * - ``40_release_1_6``
     - 98ddcdb (release 1.5 rebuilt); 0588fde (``make signoff`` and
       ``--release``); e170bef (CI)
     - release 1.5's low-power layout rebuilt from its commit, final DEF
       byte-equal to run 37's; ``make signoff`` from a fresh clone on all
       five configurations, all PASS, each ``record`` 25 of 25, every
       final DEF byte-equal; ``--release`` on
       ``signoff/sme_low_power.toml`` PASS; CI 20 of 20
     - +15.2 (low-power part); +17.6 (compact); +19.9 (grade); +64.7
       (1.067 GHz)
     - 0
     - +12.5 (low-power part); 1,772, 2,459, 2,450 and 1,972 hold buffers
     - none: the layouts of runs 39, 31, 27 and 23 rebuilt byte-equal
     - 0
     - 6,256, 6,251, 6,302 and 6,217
   * - ``41_idle_mend``
     - fd566fe (flow), c6039e9 (own checks), 0f0a9ae (records)
     - engine-idle mend and tag bounds; a metal ECO of the mend on release
       1.2's database missed ``disp_idle``'s budget by 197.7 ps and was
       not kept; all four parts laid out again, each ``--record`` PASS;
       release 1.1 FAIL on its lag, listed; low-power part's clock files
       and revision B targets open
     - +22.9 (1.067 GHz); +15.2 (grade); +24.1 (compact); +20.4
       (low-power)
     - 0
     - +11.6, +11.8, +9.7, +11.5; 2,135, 2,431, 2,209 and 1,732 hold
       buffers
     - 19, 32, 10 and 13 tracks, none short
     - 0
     - 6,264, 6,273, 6,259 and 6,237
   * - ``42_release_1_7``
     - 0f0a9ae (``make signoff``, ``--release`` and CI)
     - ``make signoff`` from a fresh clone on all five configurations:
       four parts PASS, each ``record`` 25 of 25, release 1.1 OPEN on its
       listed items, every final DEF byte-equal to run 41's; ``--release`` on ``signoff/sme_eco.toml`` PASS; CI 24
       of 24
     - as run 41
     - 0
     - as run 41
     - as run 41
     - 0
     - as run 41
