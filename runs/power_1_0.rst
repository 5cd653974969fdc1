Power of release 1.0 by part and unit
=====================================

This record gives the workload power of the release 1.0 layout (commit ffd0b86) by part and
by unit, as the reason for gating the SRAM clocks in release 1.1. The figures come from a
whole sign-off run of ffd0b86 rebuilt from a clean checkout on this machine (run
signoff-11, SIGNOFF PASS, with all 23 figures of the record check within 2% of release 1.0's): its per-instance
power at TT on the workload (``test=workload``, seed 11) and the pin activity that the power
was computed with. The tables were written by ``scripts/power_report.py`` from that run's
``power/instances.tsv``, ``activity/activity.tcl`` and the final netlist.

The libraries give 131.7 mW. The sign-off figure ``power_mw``, 191.7 mW, adds the
specification's macro estimates for the static drop (1.5 mW for each body macro and 3 mW for
each predictor macro, 60 mW in all) on top.

::

  Part                                                Instances  Internal  Switching  Leakage    Total
  Body SRAMs                                                 32    94.723      0.823    4.125   99.671
  Predictor SRAMs                                             4    11.849      0.028    0.516   12.393
  Clock network                                            1676     2.811      3.277    0.007    6.095
    tree buffers and inverters                             1462     2.655      3.198    0.006    5.859
    clock gates                                             214     0.156      0.079    0.001    0.236
  Registers                                               13455     7.347      0.724    0.007    8.078
  Hold cells                                               7351     0.169      0.185    0.001    0.355
  Logic                                                   38204     1.182      3.855    0.056    5.093
  Total by the libraries                                 188045   118.081      8.893    4.711  131.685
  Specification's macro estimates (32 x 1.5 + 4 x 3)                                            60.000
  power_mw (libraries + estimates)                                                             191.685

The 36 SRAMs take 112.1 mW, 85% of the libraries' total. Both SRAM views charge 1.345 pJ on
every clock transition with no condition on the chip enable, about 2.96 mW a macro at
1.1 GHz, so 106.5 of the 106.6 mW of SRAM internal power is clock energy, taken whether the
macro is enabled or not. The enabled share of each macro, the static probability of its
``ce_in`` on the workload, is far below one::

  Kind           Macros  Enabled %   min   max  Power mW    min    max     sum
  body copy a        16       34.4  34.3  34.5     3.113  3.107  3.124  49.805
  body copy b        16       16.2  16.2  16.3     3.117  3.111  3.124  49.866
  predictor way       4       45.4  45.3  45.7     3.098  3.097  3.099  12.393

By unit (mW; clock gates in their unit, the tree in its own row, and the 32,351 cells that
synthesis left unnamed in a row of their own)::

  Unit                      Instances   SRAMs  Registers  Clock gates  Other cells   Total
  u_input                        2365   0.000      1.576        0.003        0.000   1.578
  u_pass                         1798   0.000      1.985        0.018        0.000   2.003
  u_issue                         124   0.000      0.171        0.000        0.000   0.171
  u_predictor                     500  12.393      0.080        0.009        0.000  12.482
  u_tracker                       497   0.000      0.598        0.007        0.000   0.605
  u_directory                     464   0.000      0.051        0.003        0.000   0.054
  u_replay.u_store               1008  99.671      0.241        0.038        0.000  99.951
  u_replay.u_crossbar            1712   0.000      1.053        0.097        0.000   1.151
  u_replay.u_lanes                575   0.000      0.158        0.005        0.000   0.163
  u_replay, sequencer and rest    268   0.000      0.095        0.005        0.000   0.100
  u_checkpoint                   3058   0.000      0.187        0.028        0.000   0.214
  u_output                       1040   0.000      1.698        0.015        0.000   1.713
  u_core_regs, u_apb_regs,        376   0.000      0.088        0.008        0.000   0.096
    synchronizers
  clock tree                     1462   0.000      0.000        0.000        5.859   5.859
  top level, RTL registers         70   0.000      0.097        0.000        0.000   0.097
  top level, flow buffers        5703   0.000      0.000        0.000        2.095   2.095
  top level, hold cells          7351   0.000      0.000        0.000        0.355   0.355
  top level, unnamed logic      32351   0.000      0.000        0.000        2.998   2.998

Registers that take clock edges without loading
-----------------------------------------------

A flop counts as idle when its output toggles in under 5% of its clock pin's rising edges.
Of the 13,455 flops, 11,935 are already behind a clock gate, and 741 idle flops are not,
which take 0.95 mW::

  Unit                      Flops  Idle  Ungated idle  Ungated idle mW  Gated  DFFE
  u_tracker                   494   418           355            0.467    134   358
  u_issue                     124   110           110            0.143      0    97
  top level, RTL registers     70    63            63            0.083      0     0
  u_input                    2359    57            57            0.076   1568     4
  u_directory                 456   311            40            0.051    416    32
  u_predictor                 483   256            36            0.048    444    34
  u_replay.u_store            944   161            32            0.041    896     0
  u_core_regs                 278   250            16            0.021    262     3
  (nine units with 17 idle ungated flops or fewer, 0.014 mW together)
  All                       13455  4482           741            0.950  11935   541

The wide ungated groups with a load enable already in the RTL are five register blocks of the
loop tracker and the issue stage, 424 flops and 0.56 mW in 1.0:

=============================================  =====  ========  =====================================
Registers                                      Flops  1.0 mW    Load enable in the RTL
=============================================  =====  ========  =====================================
Tracker, tracked loop (``track_*``,            153    0.204     reset, forget, restore, resume or a
``tracking``, ``expect_block``)                                 bundle's last part
Tracker, replay start (``start_*``)            81     0.105     resident or captured replay start
Tracker, restore (``restore_*``)               68     0.091     clear squash restore
Tracker, capture fields (``capture_*``)        55     0.072     capture claim
Issue, sequencer load (``loop_*``)             66     0.086     sequencer load
=============================================  =====  ========  =====================================

The rest is not worth a gate or has no enable. The issue stage's ``block_*`` (30 flops,
0.039 mW) and the directory's ``use_order`` (24 flops, 0.030 mW) are under 50 flops. The
input port registers (785 flops, 1.38 mW) and the top-level back end port registers (69
flops, 0.096 mW) load every cycle by design, with no enable.

Not run for this record: the replay window alone (see the release 1.1 record), and any
corner other than TT.
