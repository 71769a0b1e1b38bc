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
in the same slot. Release 1.6 is its revision B, laid out again in the
same slot so that its clock at the boundary is the compact part's and
its hold repair leaves room for a metal ECO
(`doc/sme_low_power_layout.png`).

![Routed SME](doc/sme_layout.png)

## Current state

| Part | Release | Commit | Runs | State |
|---|---|---|---|---|
| 1.067 GHz part (`signoff/sme.toml`, `signoff/sme_eco.toml`) | 1.2 (metal ECO of 1.1) | 7a80c21 | 23 to 25 | released; rebuilt byte-equal and signed off again in run 40 |
| 1.2 GHz grade (`signoff/sme_1200.toml`) | 1.3 | 31a389e | 27 to 29 | released; rebuilt byte-equal and signed off again in run 40 |
| Compact part (`signoff/sme_compact.toml`) | 1.4 | 3389633 | 30 to 32 | released; rebuilt byte-equal and signed off again in run 40 |
| Low-power part, revision A | 1.5 | 98ddcdb | 33 to 37 | released; rebuilds byte-equal from its own commit (run 40); no longer in `signoff/sme_low_power.toml` |
| Low-power part, revision B (`signoff/sme_low_power.toml`) | 1.6 | 0588fde (flow of c973ff6); documents efb1d38 and after | 38 to 40 | released (run 40); every own check passes but the targets check, open on three items in `signoff/pending` |

## Releases

| Version | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | c7c458e | run 15, `runs/15_release_1_0.rst` | SIGNOFF PASS, and `--release` PASS, from a fresh clone |
| 1.1 | e5bb857 | run 22, `runs/22_release_1_1.rst` | SIGNOFF PASS, and `--release` PASS, from a fresh clone |
| 1.2 | 7a80c21; faults of 9a307cf | run 25, `runs/25_release_1_2.rst`; run 26 | SIGNOFF PASS on both configurations, and `--release` PASS on both, from a fresh clone (run 25); `--release` PASS on 9a307cf, which plants one more fault (run 26) |
| 1.3 (1.2 GHz grade) | 31a389e | run 29, `runs/29_release_1_3.rst` | SIGNOFF PASS on all three configurations, and `--release` PASS on all three, from a fresh clone (run 29); the grade's `--record` run is run 28 |
| 1.4 (compact part) | 3389633; documents in 4b372f6 and afc5f36 | run 32, `runs/32_release_1_4.rst` | SIGNOFF PASS on all four configurations, and `--release` PASS on `signoff/sme_compact.toml`, from a fresh clone (run 32); the compact part's `--record` run is run 31 |
| 1.5 (low-power part) | 98ddcdb; documents in f83e379 and the commits after it | runs 35 to 37, `runs/35_low_power_signoff.rst`, `runs/36_release_1_5.rst`, `runs/37_release_1_5_clean.rst` | SIGNOFF PASS with `--record` (run 35); `--release` PASS on `signoff/sme_low_power.toml` (run 36); SIGNOFF PASS on all five configurations and `--release` PASS on `signoff/sme_low_power.toml`, from a fresh clone (run 37) |
| 1.6 (low-power part, revision B) | 0588fde (flow of c973ff6); documents in efb1d38 and the commits after it | run 40, `runs/40_release_1_6.rst`; runs 38 and 39 | SIGNOFF PASS with `--record` (run 39); SIGNOFF PASS on all five configurations from a fresh clone, and `--release` PASS on `signoff/sme_low_power.toml` (run 40); three own targets open in `signoff/pending` |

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

| Target | Limit | Low-power part, revision B, release 1.6 (runs 38 and 39) | Low-power part, revision A, release 1.5 (runs 33 to 35) | Compact part, release 1.4 (runs 30 and 31) | 1.2 GHz grade, release 1.3 (runs 27 and 28) | Release 1.2 (runs 23 and 24) | Release 1.1 (run 20) | Release 1.0 (run 13) | Source |
|---|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS (func) | 937.5 ps (grade 833.3 ps), slack >= 0 | +15.2 ps | +11.5 ps | +17.6 ps | +19.9 ps | +64.7 ps | +64.7 ps | +28.9 ps | sign-off `slack` |
| Core clock, setup at TT and FF (func) | slack >= 0 | +165.5 ps, +246.8 ps | +167.2 ps, +247.7 ps | +168.1 ps, +247.3 ps | +146.7 ps, +210.3 ps | +203.6 ps, +259.5 ps | +203.5 ps, +260.8 ps | +187.3 ps, +248.4 ps | sign-off `slack` |
| Hold at FF (func and shift) | slack >= 0 | +12.5 ps (SS +33.5 ps) | +10.8 ps (SS +34.5 ps) | +11.7 ps (SS +34.7 ps) | +12.4 ps (SS +33.4 ps) | +12.4 ps (SS +32.2 ps) | +12.4 ps (SS +32.2 ps) | +12.4 ps (SS +36.2 ps) | sign-off `slack` |
| Shift mode, setup at SS and FF | 10 ns, slack >= 0 | +1.73 ns, +2.12 ns | +1.72 ns, +2.12 ns | +1.83 ns, +2.17 ns | +1.82 ns, +2.17 ns | +1.80 ns, +2.16 ns | +1.80 ns, +2.16 ns | +1.82 ns, +2.16 ns | sign-off `slack` |
| Fabric clock, setup and hold | 2.5 ns | met | met | met | met | met | met | met | sign-off `slack` |
| Port budgets, core clock | in 420 and 470 ps, out 330 and 375 ps (grade 375 and 420, 295 and 335) | met; views' models 55 of 55; `clk` at the reference register within 3.7 ps of the compact part's at SS and FF (`make low-power-check-clock-files`) | met; views' models 55 of 55 | met; views' models 55 of 55 | met; views' models 55 of 55 | met | met | met | sign-off `slack`, `make check-views` |
| Clock ratio (release 1.2) | any ratio of `clk` to `hclk` while `clk` runs | cases pass at 0.9375 to 100 ns, 30 of 30 on the netlist; probe 48 of 48 draws on the netlist | cases pass at 0.9375 to 100 ns, 30 of 30 on the low-power netlist; probe 48 of 48 draws on the netlist | cases pass at 0.9375 to 100 ns, 30 of 30 on the compact netlist; probe 48 of 48 draws on the netlist | cases pass at 0.8333 to 100 ns, 35 of 35 on the grade's netlist; probe 56 of 56 on the netlist | handshake cases pass at 0.9375 to 100 ns, 30 of 30 on RTL and on the final netlist; random probe 48 of 48 on RTL (run 24) | needs `clk` of at least a third of `hclk`'s rate; hangs at 10, 25 and 100 ns | same as 1.1 | `make eco-cases`, `make eco-cases-netlist`, `make eco-cases-frozen`, `make eco-four-phase` |
| Core register read, 937.5 ps | at most one `hclk` cycle longer (release 1.2) | 6 wait states on the routed netlist (sign-off `gatesim`, 48 of 48 runs); back to back not measured on this netlist | not measured on this part; the register path is the compact part's RTL | 6 wait states | 6 wait states at 833.3 ps | 6 wait states; 8 at most back to back | 6; 7 at most back to back | 6 | bench start-up, `test=ratio_back_to_back` |
| Clock insertion delay, SS | <= 350 ps | 203.2 ps mean (compact part 200.5: open, `signoff/pending`); 201.5 ps (own script); 7 levels | 220.8 ps mean; 237.6 ps (own script) | 200.5 ps mean; 208.5 ps (own script) | 204.3 ps mean; 206.0 ps (own script) | 202.3 ps mean; 225.9 ps latest (own script) | 202.3 ps mean; 225.6 ps latest (own script) | 201.1 ps; 225.9 ps | sign-off, `make clock-tree` |
| Clock skew, SS | <= 80 ps | 26.7 ps (own script); port registers 13.1 ps of 46.9 | 31.1 ps; 34.6 ps (own script); port registers 15.6 ps of 46.9 | 36.5 ps; 38.5 ps (own script); port registers 25.6 ps of 46.9 | 33.3 ps; 34.7 ps (own script); port registers 20.3 ps of 41.7 | 38.3 ps; 40.8 ps spread (own script) | 38.0 ps; 40.5 ps spread (own script) | 37.0 ps; 40.5 ps | sign-off, `make clock-tree` |
| Hold buffers | at most 2,500 (release 1.1); revision B at most 2,350, 867 on SRAM inputs | 1,772 (budget 2,350): 146.3 um2, 567 uW per instance; 1,107 port, 69 SRAM input (at most 867), 548 other clk, 48 scan link | 2,499: 211.3 um2, 900 uW per instance; 1,615 port, 192 SRAM input (at most 867), 661 other clk, 31 scan link | 2,459: 205.0 um2, 836 uW per instance, 26.8 mW over 32; 1,008 port, 867 SRAM input, 525 other clk, 59 scan link | 2,450: 204.4 um2, 935 uW per instance | 1,972: 160 um2, 625 uW per instance, 20.0 mW over 32 | 1,972: 160 um2, 626 uW per instance, 20.0 mW over 32 | 7,634: 597 um2, 1,080 uW, 34.5 mW | `make hold-buffers` |
| Vt mix at sign-off | SLVT <= 28%, RVT >= 35% of cells | SLVT 0.18%, LVT 3.91%, RVT 95.90% | SLVT 0.18%, LVT 3.69%, RVT 96.13% | SLVT 0.37%, LVT 3.72%, RVT 95.91% | SLVT 1.09%, LVT 3.42%, RVT 95.49% | SLVT 2.54%, LVT 6.06%, RVT 91.39% | SLVT 2.54%, LVT 6.06%, RVT 91.39% | SLVT 0.69%, RVT 94.39% | `make vt-mix` |
| Vt mix at first closure (run 07) | as above | first closure is the signed-off database (run 39) | first closure is the signed-off database (run 35) | first closure is the signed-off database (run 31) | first closure is the signed-off database (run 27) | same | SLVT 1.29%, RVT 93.19% | same | `make vt-mix` |
| TT leakage | report | 9.19 uW cells, 773.4 uW SRAMs (estimate) | 8.77 uW cells, 773.4 uW SRAMs (estimate) | 10.27 uW cells, 773.4 uW SRAMs (estimate) | 18.67 uW cells, 773.4 uW SRAMs (estimate) | 19.96 uW cells, 773.4 uW SRAMs (estimate) | 19.96 uW cells, 773.4 uW SRAMs (estimate) | 12.38 uW, 773.4 uW | `make leakage-tt` |
| TT leakage at first closure (run 07) | report | same (run 39) | same (run 35) | same (run 31) | same (run 27) | same | 15.15 uW cells | same | `make leakage-tt` |
| Static IR drop per rail | <= 3% | 0.54% VDD, 0.57% VSS | 0.59% VDD, 0.57% VSS | 0.98% VDD, 0.99% VSS | 1.06% VDD, 1.09% VSS, with 2.82 and 4.5 mW per macro | 1.41% VDD, 1.21% VSS | 1.41% VDD, 1.21% VSS | 1.41% VDD, 1.27% VSS | sign-off `ir` |
| Issue interval, independent R = 8 | <= 8.0 cycles | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | bench `test=workload` |
| MACs per cycle | 32 at 4 channels | 32.0 | 32.0 | 32.0 | 32.0 (38.4 GMAC/s) | 32.0 | 32.0 | 32.0 | bench `test=workload` |
| Dependent chains, R = 4 and R = 5 | one every R cycles | 4.0 and 5.0 | 4.0 and 5.0 | 4.0 and 5.0 | 4.0 and 5.0 | 4.0 and 5.0 | 4.0 and 5.0 | 4.0 and 5.0 | bench `test=chains` |
| DRC, LVS | no error beyond a stock block's | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Placed cells | about 48,000 planned | 33,513 with 455 spares | 34,014 with 455 spares | 33,994 with 455 spares | 34,713 with 468 spares | 33,474 with 468 spares, 12 of them now in the logic | 33,474 with 468 spares | 39,098 with 468 spares | sign-off `placement` |
| Utilization | 54% at the start | 64.3% at floorplan, 65.7% placed, 67.8% routed, on the compact core | 64.3% at floorplan, 65.7% placed, 67.9% routed, on the compact core | 64.3% at floorplan, 65.7% placed, 67.8% routed, on a core of 101.52 x 153.36 um | 54.4% at floorplan, 55.6% placed, 57.4% routed, on release 1.2's die | as release 1.1 | 53.7% at floorplan, 55.5% placed, 56.9% routed | 53.7%, 55.5%, 59.3% | `make check-floorplan`, sign-off `placement` |
| Die | at most 19,110 um2 (compact part 16,130 um2), 1.5 : 1 | the compact part's slot; ports, pins, pin order and outline frozen, 4 of 4 | the compact part's slot; ports, pins, pin order and outline frozen, 4 of 4 | 103.68 x 155.52 um, 16,124 um2; ports and pin order frozen, 2 of 2 | release 1.2's outline and pins, frozen 8 of 8 | same | 112.86 x 169.29 um, 19,106 um2 | same | sign-off `goals` |
| Power at TT, workload | report (low-power part at most 46.0 mW) | 41.72 mW, of which 25.36 mW SRAMs by `make low-power-power-groups` (estimate) | 41.65 mW, of which 25.37 mW SRAMs (estimate) | 63.67 mW, of which 47.57 mW SRAMs (estimate) | 71.45 mW, of which 53.44 mW SRAMs (estimate) | 63.37 mW, of which 47.57 mW SRAMs (estimate) | 63.45 mW, of which 47.57 mW SRAMs (estimate) | 63.80 mW | sign-off `power` |
| Power at TT, idle window of the bench | report (release 1.5) | 21.22 mW; 3.22 mW without the stated SRAM power | 21.42 mW; 3.42 mW without the stated SRAM power | n/a | n/a | n/a | n/a | n/a | `make low-power-power-groups`; the compact part 49.89 and 31.89 mW (`make compact-power-groups`) |
| Macro clock edges per cycle, workload | on enabled cycles only; none idle or in shift (release 1.5) | `rclk` 0.010 (reset only), `wclk` 0.443, staging 0.226; 0 in the idle window; 0 in 1,527 shift cycles | `rclk` 0.010 (reset only), `wclk` 0.443, staging 0.226; 0 in the idle window; 0 in 1,527 shift cycles | n/a | n/a | n/a | n/a | n/a | `make low-power-macro-clocks`, `make low-power-scan-shift` |
| Global routing | no overflow short of tracks | 7 tracks on 7 edges, none short; 0 router violations | 4 tracks on 4 edges, none short; 0 router violations | 14 tracks on 14 edges, none short (run 30); 0 router violations | 16 tracks on 16 edges, none short; 0 router violations | 29 nets routed again by the ECO; 0 router violations | 18 tracks, 9 after repair, all on free tracks; 0 router violations | 10, then 1 | flow logs, sign-off `routing` |
| Metal-only change (release 1.2) | no cell added, removed or moved; M8 and M9 unchanged | n/a: a new layout in the same slot | n/a: a new layout in the compact part's slot | n/a: a new layout in a smaller slot | n/a: a new layout in the same slot | 0 added, 0 removed, 0 moved, 0 resized; frozen 10 of 10 | n/a | n/a | sign-off `frozen`, `goals` |

## State

Release 1.6 is the low-power part's revision B: release 1.5's RTL,
configuration name, locked limits and frozen table, laid out again in the
compact part's slot with a new clock tree and the compact part's hold
margins. Revision A's tree had eight levels and clocked the reference
register 35 to 37 ps later at SS than the compact part's, so a top
balanced to the compact part had to balance again, and its hold buffers
stood one under the cap of 2,500. Run 38 traced both from reports before
any change: the tree builder, at its own slew aim, put a lone root
beside the `clk` port over one buffer at the die's centre and every
clock gate a level deeper, and the 607 more port buffers were all on
`rf_rd_data`. At a slew aim of 30 ps (`flow/config_low_power.mk`) the
tree has the compact part's shape and seven levels, every macro clock pin
still arrives earlier than in revision A, and hold is repaired to 13, 13
and 8 ps as in the compact part. The clock files put `clk` at the
reference register within 3.7 ps of the compact part's, early and late,
at SS and FF (`make low-power-check-clock-files`, which fails on revision
A's files), so a top balanced to the compact part needs no new balance.
The block has 1,772 hold buffers (budget 2,350), 69 of them on SRAM
inputs. `signoff run signoff/sme_low_power.toml --record` gave SIGNOFF
PASS, 30 passed, on the layout of commit c973ff6 (run 39), with setup
+15.2 ps at SS and hold +12.5 ps at FF, and 41.72 mW at TT in the
workload. Every own check of `make signoff-1.6` passed on its database
but `make low-power-revision-b`, which holds the revision to its targets
and is open on three items, each in `signoff/pending` with its figure and
cause: sign-off's mean `clk` arrival at SS is 203.2 ps against the
compact part's 200.5 ps, the latest `rf_rd_data` capture register lies
5.8 ps behind the reference register at FF against 5.6 ps, and the
`rf_rd_gnt` registers 2.0 ps on average against 1.7 ps. Release 1.6 is
commit 0588fde, with its documents in efb1d38 and the commits after it,
released in run 40: `make signoff` from a fresh clone with an empty
`build/` (14,271 s) rebuilt all five databases byte-equal (revision B's to
run 39's, the others to run 37's) and gave SIGNOFF PASS on all five
configurations, each `record` 25 of 25, with every own check passing but
the targets check's three listed items, and `signoff run
signoff/sme_low_power.toml --release` then passed in the same clone
(1,560 s). `.ci/run` with an empty HOME passed 20 of 20 steps
from an empty `build/` on a fresh clone of e170bef, in 688 s, beside it.
Release 1.5 still rebuilds from its own commit: a fresh clone of 98ddcdb
gave revision A's final DEF byte-equal to run 37's (run 40).
The specification (Low-power part, Revision B) gives the tree,
the SRAM feed and leads, the port-register offsets and the hold budget,
and findings H1 to H5 give the test or run of each point.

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

The narratives of releases 1.1 to 1.4 are in the release notes
(`doc/release_notes.rst`).

Open, and known:

- Revision B misses three of its own targets by small amounts, each in
  `signoff/pending`: sign-off's mean `clk` arrival at SS (203.2 against
  200.5 ps; the SRAM feed buffers add about 1.1 ps of it), the latest
  `rf_rd_data` capture register (+5.8 against +5.6 ps behind the
  reference at FF) and the mean `rf_rd_gnt` register (+2.0 against
  +1.7 ps). Sharper slew aims, a wider spacing of tree cells and a
  collapsed level gained nothing at SS (run 38).
- Revision B's SRAM clock pins lead the mean `clk` register by 11.9 to
  21.9 ps at FF, not by revision A's 16.1 to 28.5 ps: feeding their
  buffers a level higher reached revision A's leads but moved the
  reference register 3.1 ps later at FF (run 38, layout 38b). They still
  arrive earlier than revision A's, and the SRAM inputs take 69 hold
  buffers.
- Revision B's port paths take 1,107 hold buffers against the compact
  part's 1,008 although the capture registers' offsets are back: their
  median timed skew against the reference register's early arrival
  stayed at 23.2 ps (compact part 17.8).
- The hold repair after the tree keeps 13 ps where the rule of the worst
  gap plus 2 ps asks 14.1 ps (-12.1 ps on the placement estimate, run
  39); the global routes repair every end again to 13 ps, and the ECO
  stage found no end short.
- Revision A (release 1.5) had 2,499 hold buffers and an eight-level tree;
  it stays as released and rebuilds from its own commit, and its views
  are no longer handed off.
- The proof of the low-power RTL against release 1.2's
  (`make equiv-gated`) rests on a script that folds each macro gate into
  the enable of the macro pins it clocks, and covers functional mode with
  `scan_en` at 0. The white-box bench cannot raise a macro enable while
  shifting on the RTL, so the shift rule is shown on the routed netlist
  alone (1,306 enables high in 1,527 shift cycles, no edge). The macro
  clock count allows any edge in a reset cycle.
- The power report (`make low-power-power-groups`) takes the activity of
  unconnected cell outputs from their inputs, not from the bench (420 of
  them in revision A; not counted again on revision B). In the idle
  window revision B's hold buffers draw 0.52 mW against the compact
  part's 0.48 mW (revision A 0.75 mW): the port buffers on `rf_rd_data`,
  whose inputs the bench keeps toggling there, are 884 against 769
  (1,380 in revision A; run 39).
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
  part 33,559 (revision A) and 33,058 (revision B) besides their 455; the planned size is not padded.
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

The RTL freeze and the one RTL change made since are in the release notes.

## Building

The tools the project needs are on the `chip` machine: the `signoff` command
(the project's sign-off), the team's synthesis, place-and-route, simulation and
equivalence tools (named in `tools/README.rst`), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenSTA, Verilator, Yosys and KLayout.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks; the flow through global placement with its placed-design check; equivalence of the placed netlist with the RTL; sign-off's early run on the placed DEF; the floorplan check; the flow to the final database and the chain rules on its netlist; release 1.2's ECO, its patched design and bench, its handshake cases and the random probe's four-phase rule; the 1.2 GHz grade and the compact part side by side through global placement, each with its placed-design check, sign-off's early run on its placed DEF and equivalence of its placed netlist with the patched RTL. Its last line counts the steps passed and failed. |
| `make` | Every stage from synthesis to the hand-off views (`synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, then release 1.2's `spare-eco`, and `views`) under `build/`, ending with `make check-views`. A stage is redone when its inputs' content changes. |
| `make signoff` | All five releases: `signoff-1.1` runs the whole sign-off of `signoff/sme.toml`, the project's own checks and `make hold-buffers` on release 1.1's database; `signoff-1.2` runs `signoff/sme_eco.toml`, the own checks on the ECO's database and the patched copy, `make check-views-sdc`, `make hold-buffers`, the handshake cases and `make eco-four-phase`; `signoff-1.3` builds the grade's views and runs `signoff/sme_1200.toml`, the own checks on the grade's database, the views' constraints, hold buffers, hold gap and the handshake cases on the grade's netlist; `signoff-1.4` does the same for the compact part with `signoff/sme_compact.toml`, and `signoff-1.6` for the low-power part's revision B with `signoff/sme_low_power.toml`, with its gated-clock checks, its clock files against the compact part's, both parts' trees by level, the targets of revision B (`low-power-revision-b`) and the power by group of both parts on their routed and placed databases. |
| `make low-power-TARGET` | Any target above for the low-power part, in `build/low_power`, from its own patched RTL in `build/low_power_rtl`: `low-power-eco` builds its database from synthesis, `low-power-views` its views, `low-power-checks` its own checks, `low-power-gated-clock-checks` the macro clock edges on RTL and on the routed netlist, the rows read and written at one edge and the netlist's equivalence with its RTL, `low-power-power-groups` its power by group and unit in the workload and the idle window, `low-power-check-clock-files` its `clk` arrival at the reference register against the compact part's clock files (within 5 ps), `low-power-tree-levels` its tree level by level with the SRAM feeds and the port groups' capture registers, `low-power-revision-b` the targets of revision B. `low-power-rtl-TARGET` runs a check of the RTL alone without the layouts. |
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
- `doc/release_notes.rst`: the narratives of releases 1.1 to 1.4.
- `runs/runs.rst`: the table of runs, with a record of each.
- `tools/README.rst`: the team tools, their versions and the step each runs.
