# Lufira-SME

The SME is the INT8 systolic matrix engine of one GPU execution unit. It takes
decoded multiply-add instructions from the dispatcher, gathers strided INT8 rows
out of the general register file, stages them in two SRAMs, runs them down a
weight-stationary array of 8 stages by 4 channels and adds the products into a
256-row INT32 accumulator held in four register-file macros. Finished rows go
back to the register file. Configuration, status and stall counters sit behind
an AHB-Lite slave on a 400 MHz fabric clock. The block is built flat in ASAP7 at
1.067 GHz (937.5 ps), with full scan and clock gating. Release 1.3 adds a 1.2 GHz
grade (833.3 ps) of the same block for the same slot, laid out in its own build
folder (`doc/sme_1200_layout.png`). Release 1.4 is the compact part, the 1.067 GHz
block with release 1.2's function in a die of 103.68 x 155.52 um, 2,982 um2
(15.6%) smaller than release 1.2's, laid out in its own build folder
(`doc/sme_compact_layout.png`). Release 1.5 is the low-power part, the
compact part with each SRAM clock pin behind its own clock gate, which
draws 41.65 mW at TT in the workload against the compact part's 63.67 mW,
in the same slot (`doc/sme_low_power_layout.png`).

![Routed SME](doc/sme_layout.png)

## Releases

| Version | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | c7c458e | run 15, `runs/15_release_1_0.rst` | SIGNOFF PASS, and `--release` PASS, from a fresh clone |
| 1.1 | e5bb857 | run 22, `runs/22_release_1_1.rst` | SIGNOFF PASS, and `--release` PASS, from a fresh clone |
| 1.2 | 7a80c21; faults of 9a307cf | run 25, `runs/25_release_1_2.rst`; run 26 | SIGNOFF PASS on both configurations, and `--release` PASS on both, from a fresh clone (run 25); `--release` PASS on 9a307cf, which plants one more fault (run 26) |
| 1.3 (1.2 GHz grade) | 31a389e | run 29, `runs/29_release_1_3.rst` | SIGNOFF PASS on all three configurations, and `--release` PASS on all three, from a fresh clone (run 29); the grade's `--record` run is run 28 |
| 1.4 (compact part) | 3389633; documents in 4b372f6 and afc5f36 | run 32, `runs/32_release_1_4.rst` | SIGNOFF PASS on all four configurations, and `--release` PASS on `signoff/sme_compact.toml`, from a fresh clone (run 32); the compact part's `--record` run is run 31 |
| 1.5 (low-power part) | 98ddcdb; documents in f83e379 and the commits after it | runs 35 to 37, `runs/35_low_power_signoff.rst`, `runs/36_release_1_5.rst`, `runs/37_release_1_5_clean.rst` | SIGNOFF PASS with `--record` (run 35); `--release` PASS on `signoff/sme_low_power.toml` (run 36); SIGNOFF PASS on all five configurations and `--release` PASS on `signoff/sme_low_power.toml`, from a fresh clone (run 37) |

Release 1.2 is a metal-only ECO on release 1.1's routed database. The
register handshake now closes across a fabric reset at any ratio of the core
clock to the fabric clock, so the chip's clock control may slow `clk`
freely, and `ID` reads version 1. Twelve spare gates joined the logic and 29
nets were routed again; no cell was added, moved or removed. Its figures
below come from run 23, the sign-off of `signoff/sme_eco.toml` with
`--record` (`runs/23_spare_eco.rst`), which run 24 repeated on the same
layout with equal figures after release 1.1's early request was planted
again (`runs/24_handshake_probe.rst`). Release 1.1's figures come from run 20
and its release run 22, release 1.0's from runs 13 and 15. Figures that
rest on the SRAM macros are estimates: the kit's macros have one typical
Liberty view, taken at every corner with a 10% derate.

## Targets and results

| Target | Limit | Low-power part, release 1.5 (runs 33 to 35) | Compact part, release 1.4 (runs 30 and 31) | 1.2 GHz grade, release 1.3 (runs 27 and 28) | Release 1.2 (runs 23 and 24) | Release 1.1 (run 20) | Release 1.0 (run 13) | Source |
|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS (func) | 937.5 ps (grade 833.3 ps), slack >= 0 | +11.5 ps | +17.6 ps | +19.9 ps | +64.7 ps | +64.7 ps | +28.9 ps | sign-off `slack` |
| Core clock, setup at TT and FF (func) | slack >= 0 | +167.2 ps, +247.7 ps | +168.1 ps, +247.3 ps | +146.7 ps, +210.3 ps | +203.6 ps, +259.5 ps | +203.5 ps, +260.8 ps | +187.3 ps, +248.4 ps | sign-off `slack` |
| Hold at FF (func and shift) | slack >= 0 | +10.8 ps (SS +34.5 ps) | +11.7 ps (SS +34.7 ps) | +12.4 ps (SS +33.4 ps) | +12.4 ps (SS +32.2 ps) | +12.4 ps (SS +32.2 ps) | +12.4 ps (SS +36.2 ps) | sign-off `slack` |
| Shift mode, setup at SS and FF | 10 ns, slack >= 0 | +1.72 ns, +2.12 ns | +1.83 ns, +2.17 ns | +1.82 ns, +2.17 ns | +1.80 ns, +2.16 ns | +1.80 ns, +2.16 ns | +1.82 ns, +2.16 ns | sign-off `slack` |
| Fabric clock, setup and hold | 2.5 ns | met | met | met | met | met | met | sign-off `slack` |
| Port budgets, core clock | in 420 and 470 ps, out 330 and 375 ps (grade 375 and 420, 295 and 335) | met; views' models 55 of 55 | met; views' models 55 of 55 | met; views' models 55 of 55 | met | met | met | sign-off `slack`, `make check-views` |
| Clock ratio (release 1.2) | any ratio of `clk` to `hclk` while `clk` runs | cases pass at 0.9375 to 100 ns, 30 of 30 on the low-power netlist; probe 48 of 48 draws on the netlist | cases pass at 0.9375 to 100 ns, 30 of 30 on the compact netlist; probe 48 of 48 draws on the netlist | cases pass at 0.8333 to 100 ns, 35 of 35 on the grade's netlist; probe 56 of 56 on the netlist | handshake cases pass at 0.9375 to 100 ns, 30 of 30 on RTL and on the final netlist; random probe 48 of 48 on RTL (run 24) | needs `clk` of at least a third of `hclk`'s rate; hangs at 10, 25 and 100 ns | same as 1.1 | `make eco-cases`, `make eco-cases-netlist`, `make eco-cases-frozen`, `make eco-four-phase` |
| Core register read, 937.5 ps | at most one `hclk` cycle longer (release 1.2) | not measured on this part; the register path is the compact part's RTL | 6 wait states | 6 wait states at 833.3 ps | 6 wait states; 8 at most back to back | 6; 7 at most back to back | 6 | bench start-up, `test=ratio_back_to_back` |
| Clock insertion delay, SS | <= 350 ps | 220.8 ps mean; 237.6 ps (own script) | 200.5 ps mean; 208.5 ps (own script) | 204.3 ps mean; 206.0 ps (own script) | 202.3 ps mean; 225.9 ps latest (own script) | 202.3 ps mean; 225.6 ps latest (own script) | 201.1 ps; 225.9 ps | sign-off, `make clock-tree` |
| Clock skew, SS | <= 80 ps | 31.1 ps; 34.6 ps (own script); port registers 15.6 ps of 46.9 | 36.5 ps; 38.5 ps (own script); port registers 25.6 ps of 46.9 | 33.3 ps; 34.7 ps (own script); port registers 20.3 ps of 41.7 | 38.3 ps; 40.8 ps spread (own script) | 38.0 ps; 40.5 ps spread (own script) | 37.0 ps; 40.5 ps | sign-off, `make clock-tree` |
| Hold buffers | at most 2,500 (release 1.1) | 2,499: 211.3 um2, 900 uW per instance; 1,615 port, 192 SRAM input (at most 867), 661 other clk, 31 scan link | 2,459: 205.0 um2, 836 uW per instance, 26.8 mW over 32; 1,008 port, 867 SRAM input, 525 other clk, 59 scan link | 2,450: 204.4 um2, 935 uW per instance | 1,972: 160 um2, 625 uW per instance, 20.0 mW over 32 | 1,972: 160 um2, 626 uW per instance, 20.0 mW over 32 | 7,634: 597 um2, 1,080 uW, 34.5 mW | `make hold-buffers` |
| Vt mix at sign-off | SLVT <= 28%, RVT >= 35% of cells | SLVT 0.18%, LVT 3.69%, RVT 96.13% | SLVT 0.37%, LVT 3.72%, RVT 95.91% | SLVT 1.09%, LVT 3.42%, RVT 95.49% | SLVT 2.54%, LVT 6.06%, RVT 91.39% | SLVT 2.54%, LVT 6.06%, RVT 91.39% | SLVT 0.69%, RVT 94.39% | `make vt-mix` |
| Vt mix at first closure (run 07) | as above | first closure is the signed-off database (run 35) | first closure is the signed-off database (run 31) | first closure is the signed-off database (run 27) | same | SLVT 1.29%, RVT 93.19% | same | `make vt-mix` |
| TT leakage | report | 8.77 uW cells, 773.4 uW SRAMs (estimate) | 10.27 uW cells, 773.4 uW SRAMs (estimate) | 18.67 uW cells, 773.4 uW SRAMs (estimate) | 19.96 uW cells, 773.4 uW SRAMs (estimate) | 19.96 uW cells, 773.4 uW SRAMs (estimate) | 12.38 uW, 773.4 uW | `make leakage-tt` |
| TT leakage at first closure (run 07) | report | same (run 35) | same (run 31) | same (run 27) | same | 15.15 uW cells | same | `make leakage-tt` |
| Static IR drop per rail | <= 3% | 0.59% VDD, 0.57% VSS | 0.98% VDD, 0.99% VSS | 1.06% VDD, 1.09% VSS, with 2.82 and 4.5 mW per macro | 1.41% VDD, 1.21% VSS | 1.41% VDD, 1.21% VSS | 1.41% VDD, 1.27% VSS | sign-off `ir` |
| Issue interval, independent R = 8 | <= 8.0 cycles | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | bench `test=workload` |
| MACs per cycle | 32 at 4 channels | 32.0 | 32.0 | 32.0 (38.4 GMAC/s) | 32.0 | 32.0 | 32.0 | bench `test=workload` |
| Dependent chains, R = 4 and R = 5 | one every R cycles | 4.0 and 5.0 | 4.0 and 5.0 | 4.0 and 5.0 | 4.0 and 5.0 | 4.0 and 5.0 | 4.0 and 5.0 | bench `test=chains` |
| DRC, LVS | no error beyond a stock block's | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Placed cells | about 48,000 planned | 34,014 with 455 spares | 33,994 with 455 spares | 34,713 with 468 spares | 33,474 with 468 spares, 12 of them now in the logic | 33,474 with 468 spares | 39,098 with 468 spares | sign-off `placement` |
| Utilization | 54% at the start | 64.3% at floorplan, 65.7% placed, 67.9% routed, on the compact core | 64.3% at floorplan, 65.7% placed, 67.8% routed, on a core of 101.52 x 153.36 um | 54.4% at floorplan, 55.6% placed, 57.4% routed, on release 1.2's die | as release 1.1 | 53.7% at floorplan, 55.5% placed, 56.9% routed | 53.7%, 55.5%, 59.3% | `make check-floorplan`, sign-off `placement` |
| Die | at most 19,110 um2 (compact part 16,130 um2), 1.5 : 1 | the compact part's slot; ports, pins, pin order and outline frozen, 4 of 4 | 103.68 x 155.52 um, 16,124 um2; ports and pin order frozen, 2 of 2 | release 1.2's outline and pins, frozen 8 of 8 | same | 112.86 x 169.29 um, 19,106 um2 | same | sign-off `goals` |
| Power at TT, workload | report (low-power part at most 46.0 mW) | 41.65 mW, of which 25.37 mW SRAMs (estimate) | 63.67 mW, of which 47.57 mW SRAMs (estimate) | 71.45 mW, of which 53.44 mW SRAMs (estimate) | 63.37 mW, of which 47.57 mW SRAMs (estimate) | 63.45 mW, of which 47.57 mW SRAMs (estimate) | 63.80 mW | sign-off `power` |
| Power at TT, idle window of the bench | report (release 1.5) | 21.42 mW; 3.42 mW without the stated SRAM power | n/a | n/a | n/a | n/a | n/a | `make low-power-power-groups`; the compact part 49.89 and 31.89 mW (`make compact-power-groups`) |
| Macro clock edges per cycle, workload | on enabled cycles only; none idle or in shift (release 1.5) | `rclk` 0.010 (reset only), `wclk` 0.443, staging 0.226; 0 in the idle window; 0 in 1,527 shift cycles | n/a | n/a | n/a | n/a | n/a | `make low-power-macro-clocks`, `make low-power-scan-shift` |
| Global routing | no overflow short of tracks | 4 tracks on 4 edges, none short; 0 router violations | 14 tracks on 14 edges, none short (run 30); 0 router violations | 16 tracks on 16 edges, none short; 0 router violations | 29 nets routed again by the ECO; 0 router violations | 18 tracks, 9 after repair, all on free tracks; 0 router violations | 10, then 1 | flow logs, sign-off `routing` |
| Metal-only change (release 1.2) | no cell added, removed or moved; M8 and M9 unchanged | n/a: a new layout in the compact part's slot | n/a: a new layout in a smaller slot | n/a: a new layout in the same slot | 0 added, 0 removed, 0 moved, 0 resized; frozen 10 of 10 | n/a | n/a | sign-off `frozen`, `goals` |

## State

Release 1.5 is the low-power part: the compact part with each of the six
SRAM macros' ten clock pins behind its own clock gate, enabled by the
macro's own enable, in the compact part's slot and with release 1.2's
function. It is built in its own build folder (`make low-power-TARGET`,
settings in `flow/grade_low_power.mk` and `flow/config_low_power.mk`, RTL
as `rtl/low_power.patch` on release 1.2's patched copy). The gates are
strong LVT ICGs kept out of the tree builder's sizing, each driven by the
SRAM's own clock buffer, fed one tree level higher than in the compact
part, so that every macro clock pin arrives earlier at FF than there
(finding G1). Shifting never clocks a macro (finding G3). Block power at
TT in the workload falls from 63.67 to 41.65 mW, against the goal of at
most 46.0 mW, and an idle block's from 49.89 to 21.42 mW (31.89 to
3.42 mW without the power that the specification states for the SRAMs).
`signoff run signoff/sme_low_power.toml --record` gave SIGNOFF PASS, 30
passed, on the layout of the flow of commit ba5137b rebuilt from
synthesis on a new machine (run 35, record in 19cb49e), and every own
check of `make signoff-1.5` passed on its database: the compact part's
checks, the macro clock edges on RTL and on the routed netlist, the rows
read and written at one edge, the equivalence of the netlist with its RTL
and of its RTL with release 1.2's, views and their constraints, hold
buffers (2,499, 192 of them on SRAM inputs) and hold gap, and the
handshake cases on its netlist. Release 1.5 is commit 98ddcdb, with its
documents in f83e379 and the commits that record run 37. It was released
in runs 36 and 37. In run 36, `signoff run signoff/sme_low_power.toml
--release` passed (1,889 s, `record` 25 of 25 against run 35), and
`make signoff-1.1` to `make signoff-1.3` passed; the machine was shut
down during `make signoff-1.4`. In run 37, on the next machine, `make
signoff` ran once from a fresh clone of f83e379 with an empty `build/`
(15,149 s): it rebuilt all five databases from synthesis and gave
SIGNOFF PASS on all five configurations, each `record` 25 of 25, with
every own check passing and the power report of both parts. Every final
DEF is byte-equal to run 36's, built on the machine before; run 32's
DEFs were lost with an earlier machine, so byte-equality with them is
not shown, and the `record` checks hold each configuration's figures to
its row. After it, `signoff run signoff/sme_low_power.toml --release`
passed again in the same clone (1,788 s, faults 19 of 19). `.ci/run`
with an empty HOME passed 20 of 20 steps from an empty `build/` on a
fresh clone of f83e379, in 980 s, beside `make signoff`. The specification
(Low-power part) derives the gates, the clock feed, the hold plan and the
power by group, and findings G1 to G3 give the test or run of each point.

Release 1.4 is the compact part: release 1.2's RTL synthesized and laid
out at 937.5 ps in a die of 103.68 x 155.52 um (16,124 um2, against the
locked goal of 16,130), in its own build folder (`make compact-TARGET`,
settings in `flow/grade_compact.mk` and `flow/config_compact.mk`,
constraints `constraints/sme_compact_*.sdc`). It runs the grade's flow
with a die set by its settings, a stop when the rows left by the macro
halos cannot hold the cells at the placement density, every macro 22
steps of 0.432 um west of its release 1.2 place, pins on release 1.2's
edges and in its order, a supply grid whose straps keep their places over
the macros, and spare clusters at the core's edges moved inward. It saves
2,982 um2 per instance, 95,424 um2 over a GPU's 32. The first layout (run
30) failed sign-off only on the slew of one net of the `scan_en` tree,
which the flow never timed because both modes hold `scan_en` by case
analysis (finding F4). The trees of `scan_en` and `test_mode` are now
repaired for slew with the case analysis lifted, and the next layout
closed: `signoff run signoff/sme_compact.toml --record` gave SIGNOFF PASS,
30 passed (run 31, flow of commit d107ffa, checks of 57508c2, figures
recorded in 3389633), and every own check of `make signoff-1.4` passed on
its database. Release 1.4 is commit 3389633, released in run 32 from a
fresh clone: `make signoff` (10,261 s) gave SIGNOFF PASS on all four
configurations, each `record` check 25 of 25, with every own check passing
on all four databases, and `--release` then passed on
`signoff/sme_compact.toml` (1,379 s, `runs/32_release_1_4.rst`). The final
DEFs of releases 1.1, 1.2 and 1.3 rebuilt byte-equal to their release
runs, and the compact part's to run 31's. The documents followed in
4b372f6 and afc5f36, which change no build input. `.ci/run` with an empty
HOME passed 16 of 16 steps from an empty `build/` on a fresh clone of
afc5f36, in 655 s; the compact part's four steps took 87, 84, 31 and
171 s beside the grade's. The specification (Compact part) derives the
outline, the rows, the macro and pin places, the spare grid, the supply
mesh and the routing plan, and findings F1 to F4 give the test or run of
each point.

Release 1.3 is the 1.2 GHz grade, for the SoC's LPDDR5X-9600 part. It is
release 1.2's RTL synthesized and laid out at 833.3 ps in its own build
folder (`make grade-1200-TARGET`, settings in `flow/grade_1200.mk` and
`flow/config_1200.mk`, constraints `constraints/sme_1200_*.sdc`), with the
die, core, macro places and pins read from release 1.2's final DEF. The
flow holds `scan_en` at 0 in its functional session, times shift mode in
its own scenes on mended sequential libraries, repairs setup with LVT
first and SLVT only where LVT is not enough, and takes every cell with
slack back to RVT before each hold repair. The first pass closed (run 27):
`signoff run signoff/sme_1200.toml --record` gave SIGNOFF PASS, 30 passed
(run 28, commit 11c74ca with the layout of run 27), and every own check of
`make signoff-1.3` passed on its database. Release 1.3 is commit 31a389e,
released in run 29 from a fresh clone: `make signoff` (6,967 s) gave
SIGNOFF PASS on `signoff/sme.toml`, `signoff/sme_eco.toml` and
`signoff/sme_1200.toml`, each `record` check 25 of 25, with every own check
passing on all three databases, and `--release` then passed on all three
configurations (`runs/29_release_1_3.rst`). The RTL is unchanged. The
locked bench's core-reset test failed at 0.8333 ns because it counts its
wait for `FSTAT` from before the reset falls; the grade's bench copy
(`tb/grade_1200.patch`) counts from the fall, and the locked bench's run
stays a listed miss (finding E6). The specification (1.2 GHz grade)
derives the budgets and the Vt, sizing and hold plan, and findings E1 to
E6 give the test or run of each point. The 1.067 GHz part is rebuilt
unchanged: after the Makefile took its settings from variables, a rebuild
of releases 1.1 and 1.2 gave byte-equal final DEFs to release 1.2's
release run.

CI now also places the grade and checks it. `.ci/run` with an empty HOME
passed 12 of 12 steps from an empty `build/` on a fresh clone of 9fdd818,
in 688 s, against the aim of 20 minutes; the grade's four steps took 75,
61, 21 and 141 s beside the ECO step. `signoff/pending` is empty, and no
locked limit misstates the requirements.

Release 1.2 was signed off in run 23 on commit 0db8c0c:
`signoff run signoff/sme_eco.toml --record` gave SIGNOFF PASS (30
passed), and every own check passed on the ECO's database and the patched
copy (`make checks`, `make check-views`, `make check-views-sdc`,
`make hold-buffers`, `make eco-equiv`, and the handshake cases of
`make eco-cases`, `make eco-cases-netlist` and `make eco-cases-frozen`).
Run 24, on commit 2224d8c, found release 1.1's planted early request
observable after a short core reset, planted it again with a random probe
of the handshake (`make eco-four-phase`) that kills it, and signed off
again with `--record`: SIGNOFF PASS, faults 15 of 15, every figure equal
to run 23's.

Release 1.2 is commit 7a80c21, released in run 25 from a fresh clone:
`make signoff` (4,345 s) gave SIGNOFF PASS on `signoff/sme.toml` and on
`signoff/sme_eco.toml`, and every own check passed on both databases, with
the handshake cases and the random probe; `--release` then passed on both
configurations (`runs/25_release_1_2.rst`). Its release draw left mutant
95 standing (the request without its hold term, new in release 1.2's
logic); commit 9a307cf plants it as a fault, which the 10 ns case catches,
and `signoff run signoff/sme_eco.toml --release` passed on that commit
(run 26). `.ci/run` with an empty HOME passed 8 of 8 steps from an empty
`build/` on a fresh clone of 83a7929, in 679 s.

Release 1.2 changes wires only. Release 1.1's RTL, bench, constraints and
flow scripts stay as they were, so `make` still builds its database and
`signoff/sme.toml` still signs it off. In `eco/`:

- `rtl.patch` fixes the register handshake: a raised request falls only on
  its own acknowledge or while the core is in reset, the next access loads
  its fields only once the request and the synchronized acknowledge are
  low, and the acknowledge synchronizers run through the fabric reset.
  `ID` bits 7:4 read 1. `tb.patch` names the version in the bench and adds
  five handshake cases. Make applies both to a copy under `build/patched`.
- `spare_eco.tcl` is the ECO stage on release 1.1's final database. It
  finds every net by query, joins the nearest free spare of each type
  (clusters r07c00 to r07c02, 11 to 25 um from the logic), ties the fabric
  reset input of the acknowledge synchronizers low, and routes the touched
  nets again. It takes under a minute.
- `signoff/sme_eco.toml` signs it off with the same locked limits, a
  `[frozen]` table against release 1.1's DEF, and goals of no cell added,
  removed or moved. The hand-off views now come from this database.

The specification (Registers and handshake, Functional ECO) and the
interface document state the handshake across a fabric reset, the wait a
transfer may see and what happens to a write caught by the reset. The
integration notes drop the clock-ratio requirement for release 1.2. Review
findings D1 to D5 in `doc/design_review.rst` give the test or run of each
point of the plan.

Release 1.1 is commit e5bb857, signed off in run 20 and released from a
fresh clone in run 22 (`make signoff`, `--release` and `make ci` passed).
It changes the flow only. Since release 1.0:

- The scan chains are stitched again on the built clock tree, with the
  flops of one leaf consecutive, so 372 links cross leaves instead of
  6,528. The chain rules and the scan shift run check the final netlist
  against the order handed to the tester, which the views now carry
  (`make scan-chains`, `make scan-shift`).
- Each SRAM's clock buffer is fed a tree level higher, so the register
  files are clocked 5.6 to 10.2 ps ahead of their registers at FF.
- Hold repair after the tree comes after setup repair and keeps a setup
  guard of 60 ps, which took the two hold buffers off the worst setup path
  of release 1.0.
- The hold margins come from the measured gap between the flow's estimates
  and sign-off (`make hold-gap`): 13 ps in the repairs after the tree and
  global routing, 8 ps in the ECO, which now counts and repairs every end
  below it.
- The hold-buffer report times shift mode as sign-off does, through the
  open clock gates, and its record is corrected.

The specification (Clock tree, scan order and hold repair) derives the
order rule, the SRAM clock lead and the margins. Review findings B1 to B3
and C1 to C5 in `doc/design_review.rst` give the test or run of each change.

Open, and known:

- The low-power part has 2,499 hold buffers, one under the limit of
  2,500. Its global routes repair hold to 8 ps, where the rule of the
  worst gap plus 2 ps asks for 11 ps (-9.0 ps, run 35); wider margins
  took the block over the limit (run 33). The ECO stage repairs any end
  left short to 8 ps on the extracted wires, and none was.
- The low-power part's tree has eight levels, one more than the compact
  part's, and its `clk` insertion at SS is 220.8 ps against 200.5 ps; a
  top balanced to the compact part's views must balance again to the
  low-power part's (integration notes, Low-power part).
- The proof of the low-power RTL against release 1.2's
  (`make equiv-gated`) rests on a script that folds each macro gate into
  the enable of the macro pins it clocks, and covers functional mode with
  `scan_en` at 0. The white-box bench cannot raise a macro enable while
  shifting on the RTL, so the shift rule is shown on the routed netlist
  alone (1,306 enables high in 1,527 shift cycles, no edge). The macro
  clock count allows any edge in a reset cycle.
- The power report (`make low-power-power-groups`) takes the activity of
  420 unconnected cell outputs from their inputs, not from the bench. In
  the idle window the low-power part's hold buffers draw 0.75 mW against
  the compact part's 0.48 mW: the port buffers on `rf_rd_data`, whose
  inputs the bench keeps toggling there, are 1,380 against 769 (run 37).
- The compact part keeps the global routes' hold margin at 13 ps although
  their worst gap near the margin is -13.7 ps, where the rule of the gap
  plus 2 ps would ask for 16 ps. A wider margin pads ends that the
  extracted wires do not need, and the compact part has only 41 hold
  buffers left under its limit of 2,500; the ECO stage repairs any end
  left short to 8 ps on the extracted wires, and none was (run 31).
- The 1.2 GHz grade's flow has the blind spot of finding F4: it never
  looks at the slew of the `scan_en` and `test_mode` trees. Its sign-off
  found no slew miss (run 28), and its layout stands as released.
- The compact part's SRAM inputs take 867 hold buffers, against 617 in the
  grade: its register files are clocked 0.9 to 5.7 ps after their
  registers at FF, where the grade's led by 3.8 to 8.5 ps.

- The planned size of 48,000 placed cells was not reached. With `CHANNELS`
  at its largest value of 4 the block places 33,006 cells besides its 468
  spares, the 1.2 GHz grade 34,245, the compact part 33,539 and the low-power
  part 33,559 besides their 455; the planned size is not padded.
- The locked bench's `test=core_reset` fails at 0.8333 ns on every seed
  (finding E6, `runs/27_grade_first_closure.rst`): it reads `FSTAT` 5.2 ns
  after `rst_n` falls, before the reset can show through the synchronizer.
  The grade signs off with its own bench copy, which counts from the fall;
  the locked bench's run is a listed miss.
- In the grade, the placement stage itself chose 2,702 SLVT cells (540 of
  them port buffers) before its own repairs, which use LVT first; the
  repair after the tree and Vt recovery left 377 (1.09%).
- In the grade, ports carry 1,156 of the 2,450 hold buffers, and the total
  is only 50 under the target of 2,500.
- Ports carry 1,095 of the 1,972 hold buffers, up from 993 in release 1.0.
  They come from the 0 ps minimum input delay of the port budgets, and
  the integration notes give what a stated minimum input delay would save
  (Hold buffers). The rise is traced in `runs/16_hold_recovery.rst`: the
  SRAM clock feed added 55 on `disp_*`, the split repair 83 on `rf_rd_*`,
  and the smaller margins took 38 back.
- Cell leakage at TT rose from 12.38 to 19.96 uW, and SLVT from 0.69% to
  2.54% of the cells, in release 1.1. Of the 851 SLVT cells, 421 are
  setup-repair buffers in the `scan_en` tree, which the flow's functional
  session times against the 470 ps input budget that sign-off never
  applies to it. This is the first item of the next power recovery; run 21
  showed that a false path alone moves the SLVT cells into logic. The
  layout is frozen in release 1.2. The 1.2 GHz grade holds `scan_en` at 0
  in its functional session, and its tree is 544 RVT buffers and inverters
  (`scripts/scan_enable_tree.tcl`).
- The repair after the tree works to 13 ps, less than the worst gap of its
  placement estimate (-24.3 ps on a port path in run 19). Every end is
  timed again and repaired to 13 ps after global routing, whose worst gap
  is -10.0 ps.
- Sign-off's `mutants` check still counts the port-invisible survivors of
  release 1.0 where its draw holds them, because it runs only the main
  testbench, which cannot see inside the block. Each of them fails
  `make whitebox`, and sign-off's `faults` check shows that. The
  stall-tile event register kept out of reset (seed 5) cannot differ from
  the reset value in functional mode and has no test
  (`runs/22_release_1_1.rst`). In release 1.2 the check also counts
  survivor 95 (the request without its hold term), which the main bench
  cannot see at 0.9375 ns; the fault `request_without_hold` shows that the
  10 ns handshake case catches it (`runs/25_release_1_2.rst`).
- The white-box monitor of the handshake cases fails the random probe
  (`make eco-random-monitor`, 38 of 48 draws, a listed miss, finding P2):
  after a core reset the slave may load the next transfer while the core's
  request synchronizer still holds the old request. Each of the 205 such
  loads came with the core's ready low, so nothing was performed from
  them, and the design is unchanged (`runs/24_handshake_probe.rst`). A
  check now asserts, at each such load, that the core's ready is low and
  that the core performs nothing at the next two edges (`make
  eco-stale-load`, and on the grade's netlist `make
  grade-1200-eco-handshake`): it passes 56 of 56 draws with 205 such loads.
  It decides the draws that ran, not every sequence, so P2 stays listed.
- The equivalence checker's trace of the early-request mutant
  (`make eco-mutant-equiv`) does not reproduce in simulation; the probe's
  trace shows the difference instead; the grade's work did not bear on
  it. The probe runs on RTL and on the grade's netlist.
- Release 1.1 itself still needs the core clock at no less than a third of
  the fabric clock's rate; release 1.2 does not.

The RTL was frozen at commit 442a787. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. One has been made since: commit f7f9e7a asserts the core reset on
the clock (review finding R14). Release 1.1 changed no RTL, and release
1.2 changes it only as the patch `eco/rtl.patch`, for the clock-ratio hang
that the integration notes of release 1.1 had made a chip requirement.

## Building

The tools the project needs are on the `chip` machine: the `signoff` command
(the project's sign-off), the team's synthesis, place-and-route, simulation and
equivalence tools (named in `tools/README.rst`), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenSTA, Verilator, Yosys and KLayout.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks; the flow through global placement with its placed-design check; equivalence of the placed netlist with the RTL; sign-off's early run on the placed DEF; the floorplan check; the flow to the final database and the chain rules on its netlist; release 1.2's ECO, its patched design and bench, its handshake cases and the random probe's four-phase rule; the 1.2 GHz grade and the compact part side by side through global placement, each with its placed-design check, sign-off's early run on its placed DEF and equivalence of its placed netlist with the patched RTL. Its last line counts the steps passed and failed. |
| `make` | Every stage from synthesis to the hand-off views (`synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, then release 1.2's `spare-eco`, and `views`) under `build/`, ending with `make check-views`. A stage is redone when its inputs' content changes. |
| `make signoff` | All five releases: `signoff-1.1` runs the whole sign-off of `signoff/sme.toml`, the project's own checks and `make hold-buffers` on release 1.1's database; `signoff-1.2` runs `signoff/sme_eco.toml`, the own checks on the ECO's database and the patched copy, `make check-views-sdc`, `make hold-buffers`, the handshake cases and `make eco-four-phase`; `signoff-1.3` builds the grade's views and runs `signoff/sme_1200.toml`, the own checks on the grade's database, the views' constraints, hold buffers, hold gap and the handshake cases on the grade's netlist; `signoff-1.4` does the same for the compact part with `signoff/sme_compact.toml`, and `signoff-1.5` for the low-power part with `signoff/sme_low_power.toml`, with its gated-clock checks and the power by group of both parts on their routed and placed databases. |
| `make low-power-TARGET` | Any target above for the low-power part, in `build/low_power`, from its own patched RTL in `build/low_power_rtl`: `low-power-eco` builds its database from synthesis, `low-power-views` its views, `low-power-checks` its own checks, `low-power-gated-clock-checks` the macro clock edges on RTL and on the routed netlist, the rows read and written at one edge and the netlist's equivalence with its RTL, `low-power-power-groups` its power by group and unit in the workload and the idle window. `low-power-rtl-TARGET` runs a check of the RTL alone without the layouts. |
| `make equiv-gated` | Proves the low-power part's RTL equal to release 1.2's patched RTL, with each macro gate folded into its macro's enable; `make equiv-gated-bad` must refute a copy with a read gate on the write enable. |
| `make compact-TARGET` | Any target above for the compact part, in `build/compact`: `compact-eco` builds its database from synthesis, `compact-views` its views, `compact-checks` its own checks, `compact-eco-handshake` the handshake cases, probe and stale-load check on its netlist at six periods, `compact-congestion-picture` the congestion picture at global routing. |
| `make grade-1200-TARGET` | Any target above for the 1.2 GHz grade, in `build/g1200`: `grade-1200-eco` builds its database from synthesis, `grade-1200-views` its views, `grade-1200-checks` its own checks, `grade-1200-eco-handshake` the handshake cases, probe and stale-load check on its netlist at seven periods. |
| `make eco-cases`, `make eco-cases-frozen`, `make eco-cases-netlist` | Release 1.2's handshake cases at six core clock periods: on the patched RTL with the white-box monitor, on release 1.1's RTL (cases 1 and 2 must fail), and on the ECO's final netlist. |
| `make eco-four-phase`, `make eco-random-monitor` | Release 1.2's random probe (`eco/handshake_random.sv`): 600 transfers under random core and fabric resets, eight seeds at each of the six core periods. `eco-four-phase` judges hangs, ID and FSTAT read data and the four-phase rule; `eco-random-monitor` binds the white-box monitor to the same draws, and fails (a listed miss). |
| `make eco-mutant-equiv` | Synthesizes the patched copy with a planted change (`ECO_MUTANT_PATCH`) and holds it to the patched RTL from both resets; only a proof passes. |
| `make picture`, `make eco-picture` | Draw `doc/sme_layout.png` from the hand-off layout, and `doc/sme_eco.png` with the ECO's gates and nets marked. |
| `make hold-buffers`, `make hold-gap`, `make sram-timing` | Reports on the routed block: hold buffers by the end they serve, the gap between the flow's hold estimates and sign-off's, and the SRAM paths with each macro clock's lead. |

The hand-off views of the 1.2 GHz grade land in `build/g1200/views`,
those of the compact part in `build/compact/views` and those of the
low-power part in `build/low_power/views`, with the same files. The hand-off views of release 1.2 land in `build/views`: GDS, LEF, Liberty at SS and FF
with each corner's clock arrival at the reference register, netlist, SPEF at
SS and FF, the constraints of each mode as sign-off reads them, and the scan
chain order.
`doc/integration.rst` describes them.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocking
  and the derived sizes.
- `doc/interface.rst`: ports, protocols, instruction format and registers.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `runs/runs.rst`: the table of runs, with a record of each.
- `tools/README.rst`: the team tools, their versions and the step each runs.
