# Tekoa-LB

Tekoa-LB is the loop-stream buffer of one core's front end. It sits between
predecode and the decode queue and passes every predecode bundle through,
until it sees a short loop whose trip count the loop predictor knows. It then
captures one iteration of the body into 32 SRAM macros, stalls predecode, and
replays the remaining iterations, 16 instructions per bundle and one bundle
per cycle, so that a four-instruction loop delivers four iterations a cycle.
On the last counted iteration the back branch is sent as not taken and fetch
is redirected to the exit. The block is one flat level, `tekoa_lb`, in ASAP7
at 1.1 GHz, with 36 kit SRAM macros.

![Routed layout](doc/layout_routed.png)

The sign-off command passes the block: the whole run signoff-6, on the
layout of commit 464b456 rebuilt from the frozen RTL, ended **SIGNOFF PASS**
with 28 checks passed and six not applicable. One of the project's own checks
misses on that layout: the clock spread is 61.8 ps at SS against the 60 ps
target, from one register on a long gated branch (see Status). The block is
one flat level, so there is no hierarchy to time flat.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 909 ps | WNS >= 0 | +67.9 ps | signoff-6 |
| Hold at FF | WNS >= 0 | +5.6 ps | signoff-6 |
| Clock insertion delay | <= 380 ps | 376 ps at SS, 239 ps at FF | checks on signoff-6 layout |
| Clock spread, flops and SRAMs | <= 60 ps at SS | **61.8 ps at SS (miss)**, 56.1 ps at FF | checks on signoff-6 layout |
| Clock port skew, clk | <= 45.5 ps | 16.2 ps at SS | signoff-6 |
| Clock slew | <= 60 ps at TT | 59.4 ps | signoff-6 |
| Data slew, capacitance | Liberty, 320 ps | 0 pins over, worst 310 ps at SS | signoff-6 |
| Hold buffers | < 7% of cell area | 5.31% | checks on signoff-6 layout |
| SLVT cells | <= 32% | 6.45% | checks on signoff-6 layout |
| Starting utilization | 62% | 62.02% (68.64% final) | checks on signoff-6 layout |
| Outline, 1.6:1 | from the frozen netlist | core 178.74 x 111.78 um, die 180.90 x 113.94 um | synthesis of 464b456 |
| Router and DRC | 0 | 0 router violations, DRC pass | signoff-6 |
| Static IR drop | <= 3% per rail | 2.58% (VSS), 2.48% (VDD) | signoff-6 |
| Power, workload at TT | reported | 191.0 mW | signoff-6 |
| Replay throughput | 1.0 bundle per cycle | 1.0 (15.97 instructions per cycle) | signoff-6 |
| Squash to corrected bundle | <= 7 cycles | squash_replay and squash_pass runs pass | signoff-6 |
| Coverage | 90% lines and branches | 99.1% lines, 97.8% branches | signoff-6 |
| Cells | about 46,000 planned at LANES = 16, 92,000 in the sign-off limits | 46,127 synthesized, 61,604 placed | signoff-6 |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Plan (`plan.rst`), interface specification (`interface.rst`), design review table, layout picture |
| `rtl/` | SystemVerilog, one module per file, top `tekoa_lb` |
| `model/` | Reference model of the block at its ports |
| `tb/` | Self-checking testbench, written from the interface specification |
| `tests/` | Model unit tests, the LANES = 8 test, and bad inputs for the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, placement, scan, clock tree, routing, ECO and GDS stages, and the frozen outline |
| `scripts/` | The project's own checks for targets that the sign-off command does not measure |
| `signoff/` | Sign-off configuration, the specification's locked limits, and the pending list |
| `tools/` | Everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | Table of flow runs, a record of each run that decided something, and `signoff.csv` |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage
and mutants), the bench at LANES = 8, synthesis, the flow at full size
through detailed routing, the ECO rounds and the final stage, a check of the
routed design's timing and router results with its bad-input counterpart,
the early sign-off on the placed design, the floorplan check and its
bad-input counterpart, and the equivalence of the routed netlist with the RTL.

    make signoff

rebuilds every result from the sources to GDS and the layout picture, then
runs the whole sign-off command (`signoff run signoff/tekoa_lb.toml`) and the
project's own checks (`make checks`): insertion delay and spread, hold-cell
area, SLVT share, starting and final utilization, pin sides and layers, the
scan chains traced and shifted on the routed netlist, and a four-state
simulation in which no control output is unknown after reset. Each own check
is seen to fail on a bad input by `make checks-fail`. Other targets:
`make synth`, `make place`, `make route`, `make gds`, `make equiv`,
`make -C tests lanes8-all`, `python3 -m unittest tests.test_model`.

Only SIGNOFF PASS from the sign-off command counts as signed off; the
project's own checks cover what it does not measure. The block is one flat
level, so there is no hierarchy to time flat.

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts'
ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3, GNU
make, and the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

## RTL freeze

The RTL was frozen at commit 21894e9. One change came after it, for a failing
bench run: the predictor's eight lookup blocks (commits 122b987 and ac16458).
The outline was derived again from that netlist at 62% starting utilization
and 1.6:1 (`flow/outline_frozen.json`, from `flow/outline.py`): die 180.90 x
113.94 um, core 178.74 x 111.78 um. Any later RTL change needs a reason from a
report, a review or a failing test, written in its commit.

## Status

Closed: specification, review table, reference model, RTL of all six units at
full size, testbench, constraints for both modes, synthesis, the flow through
floorplan, power grid, placement, scan, clock tree, routing, ECO and GDS, the
project's own checks and `make signoff`.

Open, or known weak:

- Clock spread misses by 1.8 ps at SS on the signed layout. The register
  `u_core_regs.replay_en`, behind the configuration clock gate in the west,
  is placed near its loads in the east, 110 um from the gate, so its leaf
  hangs on a 106 um wire. Without it the spread is 46.9 ps. A larger leaf
  buffer does not help; the gate's registers need to be kept near it, or the
  gate repeated near the register. Not fixed.
- The mutation check passes (signoff-6: 27 of 30, 19 of 20 in control), but
  four mutants survive and have no better test yet. Three sit in the new
  lookup blocks: entry 1 never cleared, the scan enable of one key gate
  inverted, and an entry's key comparison stuck at 1, so that one held block
  stops every lookup. The bench has no run in which two blocked loops are
  retrained in turn, or an unrelated loop replays while another is blocked.
  The fourth (the issue stage's head pop with its mode term stuck at 1)
  cannot be told apart at the ports, since nothing waits at the input head
  outside pass-through; the checker could not prove that in its time limit.
  The replacement of a ninth block is not covered (coverage lists its lines).
- The predictor holds eight lookup blocks; a ninth replaces one in turn, as
  the interface specification now states.
- `apb_penable` is not read: the register file takes the cycle after the
  setup phase as the access phase, as APB fixes it (interface specification,
  Registers).
- In the LANES = 8 test the resident run's tag goal is not required, since at
  8 lanes no tag is ever the only one keeping a slot live.
- Global route is allowed to start detailed routing within 60 ps of setup:
  on this design it reads pessimistic on the long lane-select wires (one end
  read -35.3 ps there and +18.7 ps in sign-off).
- The planned size is about 46,000 cells at LANES = 16, the top of the
  allowed range, as the first synthesis measured (synth-1: 45,780 cells), in
  place of the 80,000 first estimated. The sign-off limits carry twice the
  planned size, 92,000.
