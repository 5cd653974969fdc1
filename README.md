# Tekoa-LB

Tekoa-LB is the loop-stream buffer of one core's front end. It sits between
predecode and the decode queue and passes every predecode bundle through,
until it sees a short loop whose trip count the loop predictor knows. It then
captures one iteration of the body into 32 SRAM macros, stalls predecode, and
replays the remaining iterations, 16 instructions per bundle and one bundle
per cycle, so that a four-instruction loop delivers four iterations a cycle.
On the last counted iteration the back branch is sent as not taken and fetch
is redirected to the exit. The block is one flat level, `tekoa_lb`, in ASAP7
with 36 kit SRAM macros and about 46,000 cells. One layout serves two grades
of the core clock, 1.1 GHz (909 ps) and 1.2 GHz (833 ps).

![Routed layout of signoff-22, 181.44 x 113.40 um](doc/layout_routed.png)

The head is the re-spin towards release 2.0, the 1.2 GHz grade: release 1.4's
`CTRL.NO_BLOCK` merged into `rtl/`, the output stage's data select moved off
the registered squash, and a layout built against the 1.2 GHz constraints in
release 1.3's outline, pins and pin order (the plan, Release 2.0). Release
2.0 has not yet been made; the last release is 1.4.1, commit d7ad104.

## Targets and results

The limits are the specification's. The measured figures are from
signoff-22, the whole recorded sign-off at commit ff4dcdb, which ended
**SIGNOFF PASS** with `signoff/tekoa_lb.toml` and with
`signoff/tekoa_lb_1200mhz.toml` on the same layout (`runs/respin_1g2.rst`):
the sign-off command, its replay-window runs, or the project's checks in the
same run. The head differs from ff4dcdb in the ECO's hold margin alone (15 ps
for 13 ps), which changes the layout; its recorded run is still to be made.

| Target | Limit | 1.1 GHz | 1.2 GHz | Run |
|---|---|---|---|---|
| Setup at SS | WNS >= 0 | +78.9 ps | +47.6 ps (input stage to predictor read) | signoff-22 |
| Hold at FF | +10 ps kept for the top | +9.3 ps, a miss (input port registers) | +9.3 ps, a miss | signoff-22 |
| Hold at FF with the head's ECO margin | +10 ps | +12.1 ps, setup +78.5 ps (slack check only) | +12.1 ps, setup +38.8 ps (slack check only) | flow-D |
| Clock insertion delay | <= 380 ps at SS | 345 ps at SS, 217 ps at FF | the same tree | signoff-22, clock check |
| Clock spread, flops and SRAMs | <= 60 ps at SS | 39 ps at SS, 36 ps at FF | the same | signoff-22, clock check |
| SRAM clock against its flops' mean | within 20 ps at SS (plan) | -9.7 to +0.1 ps | the same | signoff-22, clock check |
| Clock gate reach | <= 70 um (plan) | 57.0 um | the same | signoff-22, clock check |
| Clock slew at TT | <= 60 ps | 42.6 ps | 42.6 ps | signoff-22 |
| Clock port skew, `clk` | <= 5% of the period | 18.2 ps | 18.2 ps | signoff-22 |
| Hold buffers | < 7% of cell area | 4.95% | the same cells | signoff-22, hold-buffer check |
| SLVT cells | <= 32% | 10.16% | the same cells | signoff-22, Vt check |
| Starting utilization | 62% | 62.11% (69.52% final) | the same | signoff-22, utilization check |
| Die | 1.6:1, frozen outline | 181.44 x 113.40 um, 20,575 um2 | the same | signoff-22, `[frozen]` |
| Router, DRC and LVS | no violation | none | none | signoff-22 |
| Static IR drop, workload | <= 3% per rail | 1.35% | 1.33% | signoff-22 |
| Static IR drop, replay window | <= 3% per rail | 2.11% | 1.82% | signoff-22, replay window |
| Library power, workload at TT | <= 60 mW, <= 65 mW | 52.9 mW | 53.2 mW | signoff-22 |
| Power with the macro estimates | reported | 112.9 mW | 118.8 mW | signoff-22 |
| Replay throughput | 1.0 bundle per cycle | 1.0 (15.97 per cycle) | 1.0 (15.96) | signoff-22, bench |
| Coverage | 90% lines and branches | 99.6%, 98.9% | 99.6%, 98.9% | signoff-22 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | signoff-22 |
| Cells | about 46,000 | 45,935 synthesized, 62,482 placed | the same | signoff-22 |
| Scan | every chain shifts | 17 chains, 13,591 flops | the same | signoff-22, scan check |
| Spare groups | by kind and clock, every cell within 25 um | 44 groups, 17.4 um at worst | the same | signoff-22, spare check |

The library power is what the cell and SRAM libraries charge; `power_mw` adds
the specification's macro estimates, scaled by the clock at 1.2 GHz: 145.8
and 142.0 mW over the replay window, whose 2,049 cycles at 833 ps hold a
different stretch of the workload from the 2,416 at 909 ps.

## Releases

| Release | Commit | Change | Verdict | Record |
|---|---|---|---|---|
| 1.0 | ffd0b86 | First signed-off layout | SIGNOFF PASS | `runs/release_1_0.rst` |
| 1.1 | f1e8d81 | Clock gates on idle SRAMs and register groups | SIGNOFF PASS | `runs/release_1_1.rst` |
| 1.2 | 548aba8 | `CTRL.MIN_TRIP` as an ECO with new cells | SIGNOFF PASS | `runs/release_1_2.rst` |
| 1.3 | 7874b49 | Re-spin with `MIN_TRIP` in the RTL and 44 spare groups | SIGNOFF PASS | `runs/release_1_3.rst` |
| 1.4 | 86dacbe | `CTRL.NO_BLOCK` in metal only on 34 spares | SIGNOFF PASS | `runs/release_1_4.rst` |
| 1.4.1 | d7ad104 | 1.4's layouts; testbench timed from its own clock, 1.2 GHz trial, CI under 30 minutes | SIGNOFF PASS | `runs/release_1_4_1.rst` |

A release is named by its commit: `make signoff SIGNOFF_ARGS=--release` in a
clean checkout of that commit rebuilds and signs it off. Since the testbench
and the 1.2 GHz limits were locked, a release 1.x commit still rebuilds its
layout but fails its own lock check (releases page).

## Building and testing

The test command, which CI runs, is

    make ci

It runs, in lanes side by side, the sign-off command's function checks
(lock, design, bench, coverage, mutants) at each grade, the project's benches
at 0.909 and 0.833 ns with their faulty copies, the three proofs, synthesis
and the flow to its final stage, then the early sign-off at 1.2 GHz, the
route check under the 1.2 GHz grade's name, the `[frozen]` check at both
grades, the floorplan, spare, equivalence and view checks, each with its bad
input. In a clean checkout of ff4dcdb it passed in 1,337 s on a busy machine
(`runs/respin_1g2.rst`).

    make signoff

rebuilds the layout from the sources to GDS, the pictures and both grades'
hand-off views, runs the whole sign-off command with each grade's
configuration and each grade's replay-window run, the project's own checks
(the clock check at both grades), the equivalence of the routed netlist with
the RTL, the proofs and the NO_BLOCK and MIN_TRIP runs at both periods, and
last every bad-input target. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`; `SIGNOFF_ARGS=--release` is the release run, which compares
its figures with that file. The plan lists the other targets.

How the top places, connects, clocks and times the block is in the integration
notes (`doc/integration.rst`), with the clock report `doc/clock_report.txt`.

## Required tools

The sign-off command `signoff` (1.6d), OpenROAD-flow-scripts' ASAP7 platform
in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, SymbiYosys with Yices, Python 3,
GNU make, patch, ImageMagick's `convert`, and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step. Only SIGNOFF PASS from the sign-off command counts
as signed off; the project's own checks cover what it does not measure.

## RTL freeze

The RTL was frozen at commit 21894e9, and the outline was derived from the
netlist of 464b456 at 62% starting utilization with a 1.6:1 die
(`flow/outline_frozen.json`). Each later change carries its reason from a
report, a review or a failing test in its commit: the predictor's lookup
blocks and the clock gate's cell before release 1.0, the clock gates of 1.1,
`MIN_TRIP` (1.2, merged into `rtl/` in 1.3), `NO_BLOCK` (1.4, merged in 2.0),
and the output stage's select on the unflushed replay valid (2.0).

## Status

Release 1.4.1 is commit d7ad104, and its release run ended **SIGNOFF PASS**
(`runs/release_1_4_1.rst`). Releases 1.0 to 1.4 each ended SIGNOFF PASS in
their release runs.

Release 2.0, the 1.2 GHz grade, is under way. Done at the head: the merge of
`NO_BLOCK` with the locked testbench, both grades' configurations and
constraints, the output stage's change with its proof, the spare clock rule
mended and checked on the layout, the frozen start of release 1.4's pins and
supply wires, the hold rule and sizing in the flow, and signoff-22, which
passed at both grades. Open:

- Hold at FF was +9.3 ps in signoff-22, under the 10 ps kept for the top, on
  ten input port registers. The ECO's margin is now 15 ps, and the head's
  layout (flow-D) read +12.1 ps in sign-off's slack check at both grades; the
  head's whole recorded run, the release run and CI alone on the machine are
  still to be made.
- Three placements from the data flow were tried and are not in the flow:
  the crossbar's lane registers beside their slot registers (the gathers lost
  their room, -410 ps on a trial route), and the predictor's lookup registers
  and the output registers held at their pins, with which global route
  stopped on congestion west of the body array in two of four runs (plan,
  Release 2.0).
- The integration notes give release 1.4's figures in the sections that the
  release's recorded run is to renew, and say so; the clock report is still
  release 1.4's.
- The frozen check compares no supply pin shapes; the M8 and M9 wires under
  the pins stand for them.
- The testbench cannot see a late `MIN_TRIP` floor before about 5,600 cycles
  after a core reset, nor a `NO_BLOCK` bit cleared 78 to 110 cycles after an
  APB reset; at 0.833 ns the workload's replay window has 2,049 cycles against
  its floor of 2,000 (`runs/testbench_period.rst`).
- The NO_BLOCK checks cannot see the window between a core reset and the
  re-send; squashes in the bench's unknown windows are not checked, and two
  guards of the bench's own timing were not seen to fail on an RTL fault.
- Mutants 20 and 99 survive; the proofs of `make -C tests formal` show that
  they change no output, which the sign-off command does not read.
- Carried from earlier releases: the ECO stages' bad inputs need an ECO and do
  not run at the head, a layer ceiling for the next metal-only change, the
  floorplan check's bad input, the spare tree's power, the spare ties' 22
  pins, `apb_penable` unread, the global-route slack allowance, the clone fold
  in equivalence, the model's ninth block, typical-only SRAM views, one
  workload for power and drop, and release 1.2's commit on some machines
  (releases page).
