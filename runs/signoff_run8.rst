Eighth whole sign-off run
=========================

Run signoff-8: ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit 77f0b80, on the flow-8 layout, which ``make gds`` found up to date. It
differs from signoff-7's layout only in the ECO rounds, which now mend hold to
13 ps by the router's figure. The bench has the new ``blocks`` run. Verdict
**SIGNOFF PASS**: 28 checks passed, six not applicable (frozen, antenna,
rebuilt, levels, faults, record).

::

  PASS  slack        setup/func/SS 0.074371 ns, output_setup/func/SS 0.072673 ns, hold/func/FF 0.010051 ns
  PASS  clocks       slew/func/TT 30.1 ps (at most 60), port_skew/func/SS/clk 0.020931 ns (at most 0.04545)
  PASS  electrical   slew/func/SS 0 pins over; worst 0.2809 ns (at most 0.32)
  PASS  ir           drop/VDD 2.4259 %, drop/VSS 2.5334 % (at most 3)
  PASS  coverage     lines 99.601 %, branches 98.315 %
  PASS  mutants      all: 30 of 30 caught (1 proved equivalent, 1 set aside); control: 19 of 20
  PASS  bench        16 of 16 items; gatesim 24 of 24
  PASS  goals        die_area_um2 20575, die_aspect_ratio 1.6, replay_bundles_per_cycle 1
  SIGNOFF PASS tekoa_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths (``scripts/worst_paths.py``; clock pin arrivals in ps)::

  mode   check  corner  slack  launch  capture  class, group
  func   setup  SS       72.7   335.0   n/a     flop to port, clk: u_output.dq_lane_slot[278] -> dq_lane_slot[278]
  func   hold   FF       10.1   175.5   220.4   flop to macro, clk: u_replay.u_store.g_bank[5].data[42] -> u_replay.u_store.g_bank[5].u_copy_a.u_ram
  shift  setup  SS      407.0     0.0   n/a     flop to flop, path delay apb_pclk to clk: u_apb_regs.cmd_code[3] -> u_core_regs.g_counter[4].value[13]
  shift  hold   FF       10.1   175.5   220.4   flop to macro, as in func

The worst register-to-register setup path at SS has +74.4 ps, as in
signoff-7.

``make checks`` and ``make check-floorplan`` in the same checkout all passed::

  PASS clock tree: 13455 flops, 36 macros and 214 clock gates; latest insertion/spread in ps:
       apb_pclk slow 187/4, clk slow 354/51, apb_pclk fast 112/3, clk fast 226/38; widest gate reach 59.2 um
  PASS hold buffers: 476.1 um2, 4.77% of 9981.7 um2 of standard cells
  PASS SLVT share: 3904 SLVT cells of 60686, 6.43%
  PASS utilization: 62.08% at the start, 68.81% final
  PASS scan shift: 17 chains, 13455 flops, each loaded and unloaded with its own pattern
  PASS xprop: none unknown, from 40 ns of reset on

Macros against the flops they exchange data with, from the clock report of
the same layout: at SS from 25.5 ps early to 17.0 ps late (three of 36 more
than 20 ps from their flops), at FF from 21.2 ps early to 10.8 ps late. Worst
setup from a macro to a flop +89.1 ps at SS (predictor way 0), worst hold from
a flop into a macro +13.3 ps at FF by the report's timing (predictor way 2),
+10.1 ps in sign-off (bank 5, copy a).

==========================  ==============  ==============
Figure                      signoff-7       signoff-8
==========================  ==============  ==============
Setup, SS                   +72.4 ps        +72.7 ps
Hold, FF                    +4.6 ps         +10.1 ps
Hold cells                  3.41%           4.77%
Cell area                   9,841 um2       9,981.7 um2
Power, workload at TT       191.6 mW        191.7 mW
Mutants, all and control    28/30, 19/20    30/30, 19/20
Coverage, lines/branches    99.1/97.8%      99.6/98.3%
==========================  ==============  ==============

The one survivor, 100 in the control set (the issue stage's head pop with its
mode term stuck at 1), is shown to change no output by the proof that
``make -C tests formal`` runs; the sign-off command does not read that proof,
so it still lists the mutant as a survivor.
