Sixth whole sign-off run
========================

Run signoff-6: ``signoff run signoff/tekoa_lb.toml --record`` in a clean
checkout of commit 464b456, on the layout that ``make gds`` built from it
(frozen RTL with the eight lookup blocks, outline derived from its netlist).
The layout came out the same as signoff-5's, step for step. Verdict
**SIGNOFF PASS**: 28 checks passed, six not applicable (frozen, antenna,
rebuilt, levels, faults, record). The figures are in ``runs/signoff.csv``.

::

  PASS  slack        setup/func/SS 0.067875 ns, hold/func/FF 0.005594 ns
  PASS  clocks       port_skew/func/SS/clk 0.016179 ns (at most 0.04545), slew/func/TT 59.427 ps (at most 60)
  PASS  electrical   slew/func/SS 0 pins over; worst 0.3098 ns (at most 0.32)
  PASS  ir           drop/VDD 2.4816 %, drop/VSS 2.5759 % (at most 3)
  PASS  coverage     lines 99.068 %, branches 97.753 %
  PASS  mutants      all: 90 %, 27 of 30 caught (1 other proved equivalent); control: 95 %, 19 of 20
  SIGNOFF PASS tekoa_lb: 28 passed

``make checks`` and ``make check-floorplan`` on the same layout::

  FAIL clock insertion and skew: clk skew 61.8 ps over 60; latest insertion/spread in ps:
       apb_pclk slow 188/6, clk slow 376/62, apb_pclk fast 113/8, clk fast 239/56
  PASS hold buffers: 529.9 um2, 5.31% of 9973.3 um2 of standard cells
  PASS SLVT share: 3974 SLVT cells of 61604, 6.45%
  PASS utilization: 62.02% at the start, 68.64% final
  PASS scan shift: 17 chains, 13455 flops, each loaded and unloaded with its own pattern
  PASS xprop: none unknown, from 40 ns of reset on
  PASS pin sides, routing layers, keep-outs, macro orientation (floorplan check)

==============================  ========================  ==========================
Figure                          Sign-off                  Flow's own report
==============================  ========================  ==========================
Setup slack, func SS            +67.9 ps                  +50.3 ps
Hold slack, func FF             +5.6 ps                   +8.0 ps
Clock insertion (clk)                                     376 ps SS, 239 ps FF
Clock spread (clk)                                        61.8 ps SS (miss), 56.1 FF
Power, workload at TT           191.0 mW
Cells placed, cell area         61,604, 9,973.3 um2
Router and deck violations      0 and 0                   0
==============================  ========================  ==========================

The clock spread miss is the one found in signoff-5: ``u_core_regs.replay_en``
sits 110 um from the configuration clock gate. It was not fixed in this
session.

Surviving mutants of this run: 5 (entry 1 of the lookup blocks never
cleared), 16 (the scan enable of one key gate inverted), 28 (an entry's key
comparison stuck at 1, so one held block stops every lookup), and 100 in the
control set (the issue stage's head pop, not visible at the ports). The bench
has no run in which two blocked loops are retrained in turn, or in which an
unrelated loop replays while another is blocked; those are the tests the
survivors call for.
