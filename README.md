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

![Routed layout of signoff-25, 181.44 x 113.40 um](doc/layout_routed.png)

Release 2.1, commit 8e7567e, mends one more case of a lookup-block fault: a
loop already held, blocked again in the cycle in which the trainer writes its
entry, took another held loop's entry. The layout was built again from the
mended RTL in the same outline, pins and pin order (`runs/block_write.rst`).
Its release run ended **SIGNOFF PASS** with both grades' configurations
(`runs/release_2_1.rst`). Release 2.0, commit 3ae22a1, is the 1.2 GHz grade: release 1.4's
`CTRL.NO_BLOCK` merged into `rtl/`, the output stage's data select moved off
the registered squash, two RTL faults mended, and a layout built against the
1.2 GHz constraints in release 1.4's outline, pins and pin order (the plan,
Release 2.0).

## Targets and results

The limits are the specification's. The measured figures are from
signoff-25, the whole recorded sign-off at commit 48e77dd, which ended
**SIGNOFF PASS** with `signoff/tekoa_lb.toml` and with
`signoff/tekoa_lb_1200mhz.toml` on the same layout, 29 checks passed and five
not applicable in each (`runs/block_write.rst`): the sign-off command, its
replay-window runs, or the project's checks on the same layout.

| Target | Limit | 1.1 GHz | 1.2 GHz | Run |
|---|---|---|---|---|
| Setup at SS | WNS >= 0 | +81.3 ps (output port register) | +13.2 ps (body SRAM read into the crossbar) | signoff-25 |
| Hold at FF | +10 ps kept for the top | +12.0 ps | +12.0 ps | signoff-25 |
| Clock insertion delay | <= 380 ps at SS | 330 ps at SS, 206 ps at FF | the same tree | signoff-25, clock check |
| Clock spread, flops and SRAMs | <= 60 ps at SS | 38 ps at SS, 24 ps at FF | the same | signoff-25, clock check |
| SRAM clock against its flops' mean | within 20 ps at SS (plan) | -7.4 to -0.2 ps | the same | signoff-25, clock check |
| Clock gate reach | <= 70 um (plan) | 61.4 um | the same | signoff-25, clock check |
| Clock slew at TT | <= 60 ps | 34.9 ps | 34.9 ps | signoff-25 |
| Clock port skew, `clk` | <= 5% of the period | 14.4 ps | 14.4 ps | signoff-25 |
| Hold buffers | < 7% of cell area | 5.26% (8,415 cells) | the same cells | signoff-25, hold-buffer check |
| SLVT cells | <= 32% | 8.72% | the same cells | signoff-25, Vt check |
| Starting utilization | 62% | 62.29% (69.72% final) | the same | signoff-25, utilization check |
| Die | 1.6:1, frozen outline | 181.44 x 113.40 um, 20,575 um2 | the same | signoff-25, `[frozen]` |
| Router, DRC and LVS | no violation | none | none | signoff-25 |
| Static IR drop, workload | <= 3% per rail | 1.35% | 1.33% | signoff-25 |
| Static IR drop, replay window | <= 3% per rail | 2.11% | 1.82% | signoff-25, replay window |
| Library power, workload at TT | <= 60 mW, <= 65 mW | 52.5 mW | 52.7 mW | signoff-25 |
| Power with the macro estimates | reported | 112.5 mW | 118.3 mW | signoff-25 |
| Replay throughput | 1.0 bundle per cycle | 1.0 (15.97 per cycle) | 1.0 (15.96) | signoff-25, bench |
| Coverage | 90% lines and branches | 99.6%, 98.9% | 99.6%, 98.9% | signoff-25 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | signoff-25 |
| Cells | about 46,000 | 46,477 synthesized, 63,521 placed | the same | signoff-25 |
| Scan | every chain shifts | 17 chains, 13,591 flops | the same | signoff-25, scan check |
| Spare groups | by kind and clock, every cell within 25 um | 44 groups, 17.1 um at worst | the same | signoff-25, spare check |

The library power is what the cell and SRAM libraries charge; `power_mw` adds
the specification's macro estimates, scaled by the clock at 1.2 GHz: 145.5
and 141.6 mW over the replay window, whose 2,049 cycles at 833 ps hold a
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
| 2.0 | 3ae22a1 | 1.2 GHz grade: one layout signed off at 909 and 833 ps, `NO_BLOCK` in the RTL, two RTL faults mended | SIGNOFF PASS at both grades | `runs/release_2_0.rst` |
| 2.1 | 8e7567e | A held loop blocked again in the cycle of its trainer write no longer takes another loop's entry; layout built again | SIGNOFF PASS at both grades | `runs/release_2_1.rst` |

A release is named by its commit: `make signoff SIGNOFF_ARGS=--release` in a
clean checkout of that commit rebuilds and signs it off. Since the testbench
and the 1.2 GHz limits were locked, a release 1.x commit still rebuilds its
layout but fails its own lock check (releases page).

## Building and testing

The test command, which CI runs, is

    make ci

It runs, in lanes side by side, the sign-off command's function checks
(lock, design, bench, coverage, mutants) at each grade, the project's benches
and directed runs at 0.909 and 0.833 ns with their faulty copies, the three
proofs, synthesis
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
the RTL, the proofs, the NO_BLOCK, MIN_TRIP and directed runs at both
periods, and last every bad-input target. `SIGNOFF_ARGS=--record` renews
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
the output stage's select on the unflushed replay valid (2.0), and two faults
mended in 2.0: a held loop blocked again took a second lookup block, and the
loop directory read a stale checkpoint entry as live
(`runs/blocks_liveness.rst`), and in 2.1 a held loop blocked again in the
cycle of its trainer write, which took another loop's entry
(`runs/block_write.rst`).

## Status

Release 2.1 is commit 8e7567e, and its release run ended **SIGNOFF PASS** with
`signoff/tekoa_lb.toml` and `signoff/tekoa_lb_1200mhz.toml`
(`runs/release_2_1.rst`). Releases 1.0 to 2.0 each ended SIGNOFF PASS in their
release runs. CI (`.ci/run`) was not run on the release commit here. Open or
weak:

- Three placements from the data flow were tried and are not in the flow:
  the crossbar's lane registers beside their slot registers (the gathers lost
  their room, -410 ps on a trial route), and the predictor's lookup registers
  and the output registers held at their pins, with which global route
  stopped on congestion west of the body array in two of four runs (plan,
  Release 2.0).
- The global route gate is 75 ps, set from two readings of one class of
  path (flow-C and flow-E); flow-E stopped at the old 60 ps gate.
- The gate clones' reach (60 um) can let a leaf net run far from its buffer
  (56 um in flow-F), and then the ECO, not the tree, mends the clock slew.
  The ECO's SRAM retap guesses the new tap's arrival without its wire. On
  flow-J's layout the ECO split no leaf and retapped no SRAM.
- The directed runs of the three mended faults have a testbench of their
  own, deterministic, without the locked bench's latency, credit and counter
  checks; `block_write` finds its case by reading the predictor's signals and
  judges the victim pointer only through the displaced loop's replay, and no
  run aims at a new loop's block in the cycle in which the trainer frees
  another entry with all eight held. The three model tests of the same rules
  exercise none of the faults, and the model holds blocks without the bound
  of eight (`runs/blocks_liveness.rst`, `runs/block_write.rst`).
- At 1.2 GHz the worst setup path, +13.2 ps, reads a body SRAM, whose timing
  views are typical only, so sign-off marks it an estimate; the router's own
  extraction read the same path at +0.1 ps. The timing model's minimum period
  of `clk` at SS is 833.1 ps, 0.1 ps over the 1.2 GHz period, where sign-off
  reads setup +13.2 ps; the difference was not traced, and a top that checks
  the model's minimum period at that grade will flag it (integration notes,
  Timing model).
- The clock gates' clock pins reach 50.7 ps of slew at TT, which no check
  limits, and the 1.2 GHz replay window holds 2,049 steady replay cycles of
  its 3,816, so the integration notes give no drop share for it.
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
  pins, `apb_penable` unread, the clone fold in equivalence, typical-only SRAM
  views, one workload for power and drop, and release 1.2's commit on some
  machines (releases page). Release 1.4's ECO patches and configurations stay
  in `eco/release_1_4/`, outside the build and CI; they run at d7ad104.
