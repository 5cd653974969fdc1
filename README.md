# Tekoa-LB

Tekoa-LB is the loop-stream buffer of one core's front end. It sits between
predecode and the decode queue and passes every predecode bundle through,
until it sees a short loop whose trip count the loop predictor knows. It then
captures one iteration of the body into 32 SRAM macros, stalls predecode, and
replays the remaining iterations, 16 instructions per bundle and one bundle
per cycle, so that a four-instruction loop delivers four iterations a cycle.
On the last counted iteration the back branch is sent as not taken and fetch
is redirected to the exit. The block is one flat level, `tekoa_lb`, in ASAP7
at 1.1 GHz, with 36 kit SRAM macros and about 46,000 cells.

![Routed layout, 181.44 x 113.40 um](doc/layout_routed.png)

The head is release 1.4.1, whose layouts are release 1.4's: release 1.3's layout, rebuilt from `rtl/`, with
`CTRL.NO_BLOCK` added in metal only from its spare cells by the patches in
`eco/` (the releases page, `doc/releases.rst`, and the plan, Release 1.4).

## Targets and results

The limits are the specification's. The measured figures are the head's, from
signoff-21, the whole recorded sign-off of the ECO's layout (commit b129f98,
**SIGNOFF PASS** with `signoff/tekoa_lb_no_block.toml`, `runs/signoff_run21.rst`): the
sign-off command, its replay-window run, or the project's checks in the same
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 909 ps | WNS >= 0 | +32.1 ps (flop to predictor SRAM address) | signoff-21 |
| Hold at FF | WNS >= 0, +10 ps kept for the top | +10.1 ps in both modes | signoff-21 |
| Clock insertion delay | <= 380 ps at SS | 356 ps at SS, 221 ps at FF | signoff-21, clock check |
| Clock spread, flops and SRAMs | <= 60 ps at SS | 39.2 ps at SS, 30.2 ps at FF | signoff-21, clock check |
| SRAM clock against its flops' mean | within 20 ps at SS (plan) | -9.0 to +6.8 ps | signoff-21, clock check |
| Clock gate reach | <= 70 um (plan) | 59.4 um | signoff-21, clock check |
| Clock port skew, `clk` | <= 45.5 ps | 22.5 ps at SS | signoff-21 |
| Clock slew at TT | <= 60 ps | 33.3 ps | signoff-21 |
| Data slew and capacitance | Liberty, 320 ps | no pin over, worst 288 ps at SS | signoff-21 |
| Hold buffers | < 7% of cell area | 4.18% | signoff-21, hold-buffer check |
| SLVT cells | <= 32% | 6.12% | signoff-21, Vt check |
| Starting utilization | 62% | 62.06% (68.78% final) | signoff-21, utilization check |
| Die | 1.6:1 at 62% of the frozen netlist | 181.44 x 113.40 um, 20,575 um2, 1.600 | frozen outline |
| Router, DRC and LVS | no violation | none; DRC and LVS pass | signoff-21 |
| Static IR drop, workload | <= 3% per rail | 1.35% VDD, 1.25% VSS | signoff-21 |
| Static IR drop, replay window | <= 3% per rail | 2.11% VDD, 1.95% VSS | signoff-21, replay window |
| Library power, workload at TT | <= 60 mW (project goal) | 53.1 mW | signoff-21 |
| Power with the macro estimates (`power_mw`) | reported | 113.1 mW, 146.0 mW over the replay window | signoff-21 |
| Replay throughput | 1.0 bundle per cycle | 1.0 (15.97 instructions per cycle) | signoff-21, bench |
| Squash to corrected bundle | <= 7 cycles | squash runs pass | signoff-21, bench |
| Coverage | 90% lines and branches | 99.6% lines, 98.9% branches | signoff-21 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | signoff-21 |
| Cells | about 46,000 | 45,940 synthesized, 61,120 placed (sign-off's counts) | signoff-21 |
| Scan | every chain shifts | 17 chains, 13,588 flops | signoff-21, scan check |
| Spare groups, base layout | complete by kind and clock, every logic cell within 25 um | 44 groups, 17.3 um at worst; 34 spares used by 1.4, 494 left | signoff-21, spare check |
| Metal-only change | no cell added, removed, moved or resized | none; 73 nets rerouted, M8 and M9 unchanged | signoff-21, `[frozen]` |

The library power is what the cell and SRAM libraries charge; `power_mw` adds
the specification's 60 mW of macro estimates. The releases page gives every
release's figures side by side.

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
clean checkout of that commit rebuilds and signs it off.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants) on the patched copy of the sources, the project's benches at 0.909
and 0.833 ns with their faulty copies, the two proofs, both syntheses, the
base flow and the ECO, the early sign-off and the `[frozen]` check of the
ECO's layout, the floorplan, route, spare, equivalence and view checks, each
with its bad input. Its steps run in lanes side by side: in a clean checkout
of the release commit d7ad104 it passed in 1,069 s alone on the machine, and
in 893 s at fbb8a7a, against 1,949 s at release 1.4's commit
(`runs/release_1_4_1.rst`).

    make signoff

rebuilds the base layout and the ECO from the sources to GDS and the hand-off
views, runs the whole sign-off command with the ECO's configuration and its
replay-window run, the project's own checks, the proofs and the NO_BLOCK runs,
and last every bad-input target. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`; `SIGNOFF_ARGS=--release` is the release run, which compares
its figures with that file. `make signoff-base` signs off the base layout alone
with `signoff/tekoa_lb.toml`. `make bench-periods` runs the function checks at
both grades' periods, and `make trial-1g2` the 1.2 GHz trial
(`runs/trial_1g2.rst`). The plan lists the other targets.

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
`MIN_TRIP` (1.2, merged into `rtl/` in 1.3), and `NO_BLOCK` as the patches in
`eco/` (1.4).

## Status

Release 1.4.1 is commit d7ad104. Its release run from a clean checkout,
`make signoff SIGNOFF_ARGS=--release`, rebuilt both layouts byte for byte and
ended **SIGNOFF PASS** (30 passed, four not applicable, nothing open; the
record check 24 of 24 against signoff-21), with every project check passing
and every bad input refused (`runs/release_1_4_1.rst`). signoff-21, the
recorded whole run at b129f98, passed the same way (`runs/signoff_run21.rst`).
Releases 1.0 to 1.4 each ended SIGNOFF PASS in their release runs.

Closed: the block from specification to signed-off GDS with its hand-off
views, the ECOs of releases 1.2 and 1.4, the testbench's timing at both
grades' periods, and the 1.2 GHz trial as a record.

Open, or known weak:

- The 1.2 GHz grade is a trial only (`runs/trial_1g2.rst`). Its placement
  meets 890.9 ps with ideal clocks, outside the 5% that lets it go on; a run
  past that limit closed at the tree (+28.8 ps) and read -15.3 ps at global
  route. The crossbar and the SRAM reads need placement and sizing there.
- The testbench cannot see a late `MIN_TRIP` floor before about 5,600 cycles
  after a core reset, nor a `NO_BLOCK` bit cleared 78 to 110 cycles after an
  APB reset; at 0.833 ns the workload's replay window has 2,049 cycles against
  its floor of 2,000 (`runs/testbench_period.rst`).
- Release 1.4's route moved 9 neighbours' wires and touched masks M1 to M7 and
  V1 to V6; only M8 and M9 are held by `[frozen]`. The next metal-only change
  should route its nets under a layer ceiling where timing allows, to change
  fewer masks.
- The NO_BLOCK checks cannot see the window between a core reset and the
  re-send; squashes in the bench's unknown windows are not checked, and two
  guards of the bench's own timing were not seen to fail on an RTL fault.
- The ECO's equivalence bad input ends INCONCLUSIVE rather than with a trace,
  and the spare flops are renamed for that check; the spare stage shares nets
  with more than 16 leaves on random words.
- Mutants 20 and 99 survive; the proofs of `make -C tests formal` show that
  they change no output, which the sign-off command does not read.
- The `MIN_TRIP` checks cannot see what the core uses between a core reset
  and the re-send, and some of their guards were not seen to fail.
- Release 1.3's spare clock rule (four north-centre `apb_pclk` groups), the
  floorplan check's bad input, the spare tree's power, the spare ties' 22 pins,
  `apb_penable` unread, the global-route slack allowance, the clone fold in
  equivalence, the model's ninth block, typical-only SRAM views and one
  workload for power and drop, as the plan and the releases page describe.
- Release 1.2's own commit stops at the netlist comparison on some machines of
  the same kind (releases page).
