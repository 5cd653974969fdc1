Twelfth whole sign-off run: gated SRAM clocks
=============================================

Run signoff-12: ``make signoff SIGNOFF_ARGS=--record`` in this checkout at commit 56b95c5,
the first whole run of release 1.1's design. Its RTL gates each SRAM's clock on the chip
enable that the macro samples at the same edge (commit 8afa3b6) and five idle register groups
of the loop tracker and the issue stage (e30d7b7). Its flow builds each SRAM clock as a gate
and a leaf buffer beside the pin, aimed at the flops that the macro exchanges data with
(dacd54c). Synthesis, the flow, the views, the sign-off command, ``make signoff-replay``,
``make checks`` and ``make check-floorplan`` ran from one command. The later commits up to
the release change only documents, reports and a bad-input test, so they build the same
layout.

Verdict **SIGNOFF PASS**: 28 checks passed, six not applicable (frozen, antenna, rebuilt,
levels, faults, record). ``--record`` wrote ``runs/signoff.csv``. The replay-window run
(power and ir only) passed both, and every project check passed.

::

  PASS  slack        setup/func/SS 0.03511 ns, output_setup/func/SS 0.078855 ns, hold/func/FF 0.010155 ns
  PASS  clocks       slew/func/TT 42.901 ps (at most 60), port_skew/func/SS/clk 0.013803 ns (at most 0.04545)
  PASS  electrical   slew/func/SS 0 pins over; worst hold_cts_376/Y 0.2775 ns (at most 0.32)
  PASS  ir           drop/VDD 1.3519 %, drop/VSS 1.2511 % (at most 3)
  PASS  power        112.5 mW on test=workload,seed=11, func, TT
  PASS  coverage     lines 99.599 %, branches 98 %
  PASS  mutants      all: 29 of 30 caught (1 others proved equivalent); control: 19 of 20 (1 set aside)
  PASS  goals        6 of 6: library_power_mw 52.499 (at most 60), die area, aspect, throughput
  SIGNOFF PASS tekoa_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  make signoff-replay (test=workload, 3845.1 to 6503.9 ns):
  PASS  power        145.6 mW (library part 85.6 mW)
  PASS  ir           drop/VDD 2.1153 %, drop/VSS 1.9513 % (at most 3)

Before and after
----------------

The 1.0 column is signoff-11, a whole run of commit ffd0b86 rebuilt from an empty build
folder, which gave release 1.0's figures (runs/power_1_0.rst); its replay window was run
with ``signoff/tekoa_lb_replay.toml`` on that layout. Power is on the workload at TT.

=============================================  ======================  ======================
Figure                                         signoff-11, ffd0b86     signoff-12, 56b95c5
=============================================  ======================  ======================
Body SRAMs                                     99.7 mW                 28.5 mW
Predictor SRAMs                                12.4 mW                 5.9 mW
Clock network (tree, SRAM leaves, gates)       6.1 mW                  5.0 mW
Registers                                      8.1 mW                  7.7 mW
Logic and hold cells                           5.4 mW                  5.5 mW
Leakage, all parts (in the rows above)         4.7 mW                  4.7 mW
Library power (goal at most 60 mW)             131.7 mW                52.5 mW
``power_mw``, with the 60 mW of estimates      191.7 mW                112.5 mW
Replay window, ``power_mw``                    193.0 mW                145.6 mW
Static drop, workload (VDD / VSS)              2.43% / 2.53%           1.35% / 1.25%
Static drop, replay window (VDD / VSS)         2.45% / 2.56%           2.12% / 1.95%
Setup at SS                                    +72.7 ps                +35.1 ps
Hold at FF                                     +10.1 ps                +10.2 ps
``clk`` insertion / spread at SS               353.6 / 51.2 ps         352.8 / 44.6 ps
``clk`` insertion / spread at FF               225.9 / 37.7 ps         225.0 / 39.5 ps
Macro offset against its flops, SS             -25.5 to +17.0 ps       -9.3 to -0.4 ps
Macro offset against its flops, FF             -21.2 to +10.8 ps       -6.6 to +5.0 ps
Macro clock pin slew at TT, worst              not measured            42.4 ps
Clock slew at TT, sign-off (register pins)     30.1 ps                 42.9 ps
Standard-cell area                             9,981.7 um2             9,910.8 um2
Hold cells                                     7,351, 4.77%            6,463, 4.36%
SLVT share                                     6.43%                   6.46%
Starting / final utilization                   62.08% / 68.81%         61.95% / 68.45%
Clock gates                                    214                     249
=============================================  ======================  ======================

The SRAMs fell from 112.1 to 34.4 mW. Each copy a is now clocked 34.4% of cycles
(1.17 mW), each copy b 16.2% (0.61 mW) and each predictor way 45.4% (1.48 mW), which is
what the enabled shares of 1.0 predicted. The 4.6 mW of SRAM leakage is unchanged.
The cells fell from 19.6 to 18.1 mW: the five gated register groups saved 0.43 mW, and the
clock tree is 1.1 mW lighter with 36 macro pins behind gates. The drop at the replay window
is the sustained case for the grid, and stays under 3% on both rails.

Clock
-----

``make check-clock`` passed with every macro within 9.3 ps of its flops' mean at SS
(``g_bank[0].u_copy_b`` the earliest), so the 20 ps limit is met by all 36. The latest macro
branch at SS is five tree buffers to the gate's tap (259.9 ps), an ``ICGx3_ASAP7_75t_L``
gate (32.8 ps) and a ``BUFx16f_ASAP7_75t_L`` leaf (37.3 ps with its wire), 330.0 ps at
``g_bank[5].u_copy_b``. ``make report-clock-slew`` gave the macro clock pins 19.8 to
42.4 ps at TT (predictor way 2 the worst) and the gates' clock pins 55.7 ps at most. By the
router's figure on the final layout, the predictor's gate enables had +80.3 ps of setup at
SS and the body store's +497.9 ps.

Hold cells by the kind of path they delay (``make report-hold-classes``), against the same
script on the 1.0 layout: flop to macro 1,373 (94.6 um2; 1.0 had 1,411), ports 2,025
(2,114), scan 2,948 (3,712), flop to flop 117 (114), and 11 cells reach endpoints of more
than one kind. Aiming the body macros some 17 ps later than in 1.0 cost no hold cells that
can be seen, because the ECO mends every end to 13 ps in both.

Worst paths (``scripts/worst_paths.py``; clock pin arrivals in ps)::

  mode   check  corner  slack  launch  capture  class, start -> end
  func   setup  SS       35.1   327.7   277.3   flop to flop: u_issue.block_start[0] -> u_predictor.read_allowed
  func   hold   FF       10.2   166.7   204.4   flop to macro: u_predictor.u_trainer.write_data[87] -> g_way[2].u_ram
  shift  setup  SS      384.5     0.0   n/a     path delay apb_pclk to clk: u_apb_regs.cmd_code[3] -> u_core_regs.g_counter[1].u_count_gate
  shift  hold   FF       10.2   166.7   204.4   flop to macro, as in func

The setup margin is 37.6 ps smaller than in 1.0. The worst path is the lookup block's
compare of the refetched PC in the predictor (``block_pc`` against ``lookup_pc``), about
775 ps of logic at SS into a register whose clock arrives early. It does not pass through
the new gates, and the worst output path kept +78.9 ps. Setup still passes, so no repair was
tried beyond the flow's own.

Mutants and what is weak
------------------------

The mutation check passed, with one new survivor: mutant 20, ``enable_b`` stuck at 0 at
the gate of ``g_bank[15].u_copy_b``. Copy b of bank 15 is never read: a lane reads copy b
at body index offset + j - L, which is at most 14 since the offset is below L and j at
most 15. So that macro's writes and its clock change no output, and the mutant cannot be
caught at the ports. The testbench is locked for this release, and no proof was written,
so the survivor stays listed. Its gate still opens whenever a bundle reads across a body
end, about 16% of cycles (0.61 mW for a macro whose data is never used). Mutant 100 of the
control set still survives as in 1.0, with its proof in ``make -C tests formal``.

Not run by this record: a flat timing of the block in a top, and the SRAMs' timing and
power beyond their typical-only views. The power and drop are estimates as sign-off notes.
