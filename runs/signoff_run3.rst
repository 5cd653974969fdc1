Third whole sign-off run
========================

Run signoff-3: ``signoff run signoff/tekoa_lb.toml --record`` in a clean
checkout of commit 897af58, on the layout that ``make gds`` built from it.
Verdict **SIGNOFF PASS**: 28 checks passed, six not applicable (frozen,
antenna, rebuilt, levels, faults, record). This is the first run that the
sign-off command passed. Some lines of the report::

  PASS  slack        36 of 36 items passed
     setup/func/SS: 0.018667 ns, squash_tag[1] to u_replay.u_lanes.base_minus_length[3][2]
     hold/func/FF: 0.004234 ns, u_input.g_entry[0].slot_value[244] to u_input.g_entry[1].slot_value[398]/SI
  PASS  electrical   13 of 13 items passed
     port_buffers: 0 ports meet logic with no buffer or pad between
  PASS  clocks       16 of 16 items passed
  PASS  ir           drop/VDD 2.4483 %, drop/VSS 2.5469 % (at most 3)
  SIGNOFF PASS tekoa_lb: 28 passed

==============================  ========================
Figure                          Sign-off
==============================  ========================
Setup slack, func SS            +18.7 ps
Hold slack, func FF             +4.2 ps
Output setup / hold, func       +77.9 ps SS / +46.2 ps FF
Clock latency and skew (clk)    302 ps mean at SS, 41 ps
Clock port skew (clk), SS       15.3 ps (at most 45.5)
Clock slew, TT                  35.1 ps (at most 60)
Worst data slew, SS             290 ps (at most 320)
Power, workload at TT           191.1 mW
IR drop                         2.55% (VSS)
Cells placed, cell area         60,704, 9,842.9 um2, 68.6% utilization
Router and deck violations      0 and 0
==============================  ========================

The project's own checks on the same layout (``make checks``) did not all
pass. The clock check failed: spread over every flop and SRAM clock pin was
60.7 ps at SS against a limit of 60 ps, because four SRAMs sat 22 to 30 ps
ahead of the flops' mean after routing. The tree stage had tuned them on
placement estimates. The other checks passed: hold cells 5.39% of cell area,
SLVT 7.05%, utilization 62.01% at the start and 68.64% final, 17 scan chains
traced and shifted, no unknown control output after reset.

The fix is an SRAM clock trim in the ECO rounds (commit 0dacd5b). On a trial
build of it, the own clock check measured a spread of 54 ps at SS and 39 ps
at FF, with 357 ps of insertion. The layout of signoff-3 is therefore not the
one the project hands off; signoff-4 judges the layout with the trim.

The bench then still missed squash_replay at seeds 11, 30 and 35 (the signed
runs use seed 5): the predictor held one lookup block, where the interface
specification blocks every loop after a redirecting squash of its replay.
