Seventh whole sign-off run
==========================

Run signoff-7: ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit 541754b. It is the first layout on the 1.6:1 die (181.44 x 113.40 um),
with the clock gate wrapper on ICGx2 LVT and clock gates cloned beside distant
groups of their registers. Synthesis gave 46,131 cells, and the layout came
from flow-7, which ``make gds`` found up to date. Verdict **SIGNOFF PASS**:
28 checks passed, six not applicable (frozen, antenna, rebuilt, levels,
faults, record).

::

  PASS  slack        setup/func/SS 0.074445 ns, output_setup/func/SS 0.072422 ns, hold/func/FF 0.004635 ns
  PASS  clocks       slew/func/TT 30.1 ps (at most 60), port_skew/func/SS/clk 0.021 ns (at most 0.04545)
  PASS  electrical   slew/func/SS 0 pins over; worst 0.2809 ns (at most 0.32)
  PASS  ir           drop/VDD 2.4259 %, drop/VSS 2.5334 % (at most 3)
  PASS  coverage     lines 99.068 %, branches 97.753 %
  PASS  mutants      all: 28 of 30 caught (1 proved equivalent, 1 set aside); control: 19 of 20
  PASS  goals        die_area_um2 20575 (20500 to 20720), die_aspect_ratio 1.6 (1.592 to 1.608)
  SIGNOFF PASS tekoa_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths, from ``scripts/worst_paths.py`` on the run's timing reports
(arrivals are the clock pins' late arrivals in ps; a port has none)::

  mode   check  corner  slack  launch  capture  class, group
  func   setup  SS       72.4   335.2   n/a     flop to port, clk: u_output.dq_lane_slot[278] -> dq_lane_slot[278]
  func   hold   FF        4.6   169.8   208.7   flop to macro, clk: u_predictor.u_trainer.write_data[30] -> u_predictor.g_way[0].u_ram
  shift  setup  SS      407.0     0.0   n/a     flop to flop, path delay apb_pclk to clk: u_apb_regs.cmd_code[3] -> u_core_regs.g_counter[4].value[13]
  shift  hold   FF        4.6   169.8   208.7   flop to macro, as in func

The worst register-to-register setup path at SS has +74.4 ps
(``u_tracker.restore_length_m1[0]`` to ``u_tracker.track_s[45]``).

``make checks`` and ``make check-floorplan`` in the same checkout passed. The
clock check of commit f51578a, with the gate reach limit, was run on the same
layout as well::

  PASS clock tree: 13455 flops, 36 macros and 214 clock gates; latest insertion/spread in ps:
       apb_pclk slow 187/4, clk slow 354/51, apb_pclk fast 112/3, clk fast 226/38;
       widest gate reach 59.2 um (u_checkpoint.g_entry[27].u_gate.u_icg)
  PASS hold buffers: 335.4 um2, 3.41% of 9841.0 um2 of standard cells
  PASS SLVT share: 3899 SLVT cells of 58277, 6.69%
  PASS utilization: 62.08% at the start, 68.10% final
  PASS scan shift: 17 chains, 13455 flops, each loaded and unloaded with its own pattern
  PASS xprop: none unknown, from 40 ns of reset on

Equivalence of the routed netlist (``make equiv``): INCONCLUSIVE after 796 s
as first run, since the checker found no register relation across the cloned
gates. With each clone shown to repeat its original's inputs and folded into
it (69 clones), EQUIVALENT in 16.8 s.

Clock before and after
----------------------

The latest branch at SS, from the clock report on each layout (wire and cell
delay per stage in ps):

=====================  ========================================  ========================================
Stage                  signoff-6 (to ``replay_en``, 376.2 ps)    signoff-7 (to ``e3_slot[21]``, 353.9 ps)
=====================  ========================================  ========================================
Port to root buffer    32.0 + 45.4 (BUFx24)                      39.0 + 46.6 (BUFx24)
Tree buffers           11.4 + 38.6, 1.4 + 29.5, 10.4 + 39.3      40.8 + 49.1, 7.8 + 38.5, 7.7 + 40.2
Clock gate             7.5 + 40.2 (ICGx1 RVT)                    11.6 + 32.1 (ICGx2 LVT, a clone)
Below the gate         0.1 + 36.2 (BUFx24), 41.7 + 39.6 (leaf)   0.8 + 33.9 (BUFx24)
To the flop pin        2.9                                       5.8
=====================  ========================================  ========================================

=========================  ====================  ====================
Figure                     signoff-6             signoff-7
=========================  ====================  ====================
clk insertion, SS / FF     376.2 / 238.6 ps      353.9 / 226.1 ps
clk spread, SS / FF        61.8 (miss) / 56.1    51.3 / 37.7 ps
Clock slew at TT           59.4 ps               30.1 ps
Setup, hold (sign-off)     +67.9, +5.6 ps        +72.4, +4.6 ps
Hold cells                 5.31%                 3.41%
Power, workload at TT      191.0 mW              191.6 mW
Die                        180.90 x 113.94 um    181.44 x 113.40 um
=========================  ====================  ====================

The extra 20 ps over the plan's 355 ps came from two places: the 106 um leaf
to ``replay_en`` (41.7 ps of wire) and the x1 RVT gate (40 to 45 ps). Both are
gone. The longest stages are now the two trunk wires at the top of the tree
(39 and 41 ps).

Left open by this run: hold at FF is 4.6 ps, into a predictor SRAM. That is
less than the 4 to 6 ps by which hold inside a block reads worse in flat
timing at the top, so the ECO floor was raised for the next layout. The
survivors of the mutation draw were 5, 28 and 100 (16 was no longer drawn,
since the wrapper's line changed).
