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

![Placed layout](doc/layout_placed.png)

The block is **not signed off**. The layout has been placed; the clock tree,
routing and a whole sign-off run are the next work (see Status).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 909 ps, WNS >= 0 | +31.9 ps, ideal clocks, placed | place-1 (6ac8aa3) |
| Hold at FF | WNS >= 0 | not measured yet (no clock tree) | |
| Insertion delay | <= 380 ps | not measured yet | |
| Clock skew | <= 60 ps at SS | not measured yet | |
| Hold buffers | < 7% of cell area | 0% (no hold repair yet) | place-1 |
| SLVT cells | <= 32% | 4.0% | place-1 |
| Starting utilization | 62% | 62.0% | place-1 |
| Aspect ratio | 1.6:1 | 177.82 x 111.24 um core | place-1 |
| Static IR drop | <= 3% per rail | 1.07% (router's estimate, placed) | place-1 |
| Replay throughput | 1.0 bundle per cycle | not measured yet (bench) | |
| Squash to corrected bundle | <= 7 cycles | not measured yet (bench) | |
| Cells | about 80,000 planned | 45,780 at LANES = 16 | synth-1 (e7a6492) |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Plan (`plan.rst`), interface specification (`interface.rst`), design review table |
| `rtl/` | SystemVerilog, one module per file, top `tekoa_lb` |
| `model/` | Reference model of the block at its ports |
| `tb/` | Self-checking testbench, written from the interface specification |
| `tests/` | Model unit tests, the LANES = 8 test, and bad inputs for the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, placement, clock tree and routing stages |
| `scripts/` | The project's own checks for targets that the sign-off command does not measure |
| `signoff/` | Sign-off configuration, the specification's locked limits, and the pending list |
| `tools/` | Everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | Table of flow runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off command (lock, design, bench),
synthesis, the flow at full size as far as it goes, the early sign-off on the
placed design, the floorplan check and its bad-input counterpart, and the
equivalence of the last netlist with the RTL. Other targets: `make synth`,
`make place`, `make checks`, `make checks-fail`, `make equiv`,
`python3 -m unittest tests.test_model`.

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts'
ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3, GNU
make, and the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

## Status

Closed so far: specification and review table, reference model, RTL of all
six units at full size, constraints, synthesis, and the flow through
placement with scan chains stitched.

Open, each listed in `signoff/pending` where it is a sign-off item:

- The testbench has not yet passed on the RTL.
- Clock tree, routing, GDS and the whole sign-off run.
