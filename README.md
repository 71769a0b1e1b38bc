# Lufira-SME

The SME is the INT8 systolic matrix engine of one GPU execution unit. It takes
decoded multiply-add instructions from the dispatcher, gathers strided INT8 rows
out of the general register file, stages them in two SRAMs, runs them down a
weight-stationary array of 8 stages by 4 channels and adds the products into a
256-row INT32 accumulator held in four register-file macros. Finished rows go
back to the register file. Configuration, status and stall counters sit behind
an AHB-Lite slave on a 400 MHz fabric clock. The block is built flat in ASAP7 at
1.067 GHz (937.5 ps), with full scan and clock gating.

![Routed SME](doc/sme_layout.png)

## Targets and results

The block is signed off: `signoff run signoff/sme.toml` gave SIGNOFF PASS on
commit 649811c (run 10, `runs/10_reset_on_clock.rst`), and the project's own
checks (`make checks`) passed on the same database. Figures below are from
that run unless the row names another. Run 11 rebuilt the block from
synthesis on commit 1661bae, and run 12, on commit 3fbb954 with a better
bench sweep, passed again with every figure within 2% of run 10's
(`runs/11_rebuild_and_bench.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS (func) | 937.5 ps, slack >= 0 | +48.8 ps | sign-off `slack` |
| Hold at FF (func and shift) | slack >= 0 | +12.2 ps | sign-off `slack` |
| Shift mode, setup at SS | 10 ns, slack >= 0 | +1.84 ns | sign-off `slack` |
| Fabric clock, setup and hold | 2.5 ns | met | sign-off `slack` |
| Clock insertion delay, SS | <= 350 ps | 198.6 ps mean (sign-off); 199.2 ps (own script) | `make clock-tree` |
| Clock skew, SS | <= 80 ps | 30.7 ps (sign-off); 31.5 ps (own script) | `make clock-tree` |
| SLVT share of cells | <= 28% | 1.88% | `make vt-mix` |
| RVT share of cells | >= 35% | 93.14% | `make vt-mix` |
| Static IR drop per rail | <= 3% | 1.14% VDD, 1.13% VSS | sign-off `ir` |
| Issue interval, independent R = 8 | <= 8.0 cycles | 8.0 | bench `test=workload` |
| MACs per cycle | 32 at 4 channels | 32.0 | bench `test=workload` |
| Dependent chains, R = 4 and R = 5 | one every R cycles | 4.0 and 5.0 | bench `test=chains` |
| DRC, LVS | no error beyond a stock block's | 0, pass | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| Placed cells | about 48,000 planned | 39,339 | sign-off `placement` |
| Starting utilization | 54% | 53.7% (floorplan), 55.2% (placed) | `make check-floorplan` |
| Die | 1.5 : 1 | 112.86 x 169.29 um | sign-off `placement` |
| Power at TT, workload | report | 63.9 mW, of which 47.6 mW SRAMs (estimate) | sign-off `power` |
| TT leakage at sign-off | report | 17.98 uW cells, 773.4 uW SRAMs (estimate) | `make leakage-tt` |
| TT leakage at first closure (run 07) | report | 15.15 uW cells, 773.4 uW SRAMs (estimate) | `make leakage-tt` |
| Vt mix at first closure (run 07) | as above | SLVT 1.29%, RVT 93.19% | `make vt-mix` |

Figures that rest on the SRAM macros are estimates: the kit's macros have one
typical Liberty view, taken at every corner with a 10% derate.

## State

Closed: every sign-off check and every own check passes, and `signoff/pending`
is empty. Run 10 followed a second review of the plan (R13 to R15 in
`doc/design_review.rst`): the core reset now asserts on the clock, so the
handshake outputs change only just after a clock edge, and sign-off's
`faults` check plants the three review faults, each caught by the bench.
Earlier, on a fresh clone of commit 2899821, CI (`make ci`) passed in about
seven minutes and `make signoff` rebuilt the block from scratch with every
figure equal to run 08's (run 09).

Open, and known:

- The planned size of 48,000 placed cells was not reached. With `CHANNELS`
  at its largest value of 4 the block places 39,339 cells, so the planned size
  is corrected to about 39,000 rather than padded.
- Six mutants of the sign-off draws cannot be told apart at the ports: two
  clock gates' forced-on terms whose extra loads nothing reads, three staging
  tile-count and address bits that only alias tiles which are never live at
  once, and an accumulator row bit inverted alike on every read, write and
  compare. A seventh (`reg_req` raised before the acknowledge falls) shows
  only with a core clock far slower than stated. The bars pass in the
  default draw and in the draws of seeds 2 and 3.
- The register handshake needs the core clock at no less than a third of the
  fabric clock's rate; a bench probe with a 10 ns core clock hung the slave
  after a one-cycle fabric reset. The interface states the limit.
- 8,258 of the placed cells are hold buffers, 5,340 of them on scan links
  only, which takes utilization from 55% placed to 59.3% routed.

The RTL was frozen at commit 442a787. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. One has been made since: commit f7f9e7a asserts the core reset on
the clock (review finding R14).

## Building

The tools the project needs are on the `chip` machine: the `signoff` command
(the project's sign-off), the team's synthesis, place-and-route, simulation and
equivalence tools (named in `tools/README.rst`), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator, Yosys and KLayout.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks; the flow through global placement with its placed-design check; equivalence of the placed netlist with the RTL; sign-off's early run on the placed DEF; the floorplan and scan check. Its last line counts the steps passed and failed. |
| `make` | Every stage from synthesis to the hand-off views (`synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, `views`) under `build/`. A stage is redone when its inputs' content changes. |
| `make signoff` | The views, then the whole sign-off run and the project's own checks (`make checks`). |
| `make picture` | Draws `doc/sme_layout.png` from the signed-off layout. |

The hand-off views land in `build/views`: GDS, LEF, Liberty at SS and FF,
netlist, SPEF at SS and FF, and the SDC of each mode.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocking
  and the derived sizes.
- `doc/interface.rst`: ports, protocols, instruction format and registers.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `runs/runs.rst`: the table of runs, with a record of each.
- `tools/README.rst`: the team tools, their versions and the step each runs.
