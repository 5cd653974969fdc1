First whole sign-off run
========================

Run signoff-1: ``signoff run signoff/tekoa_lb.toml --record`` on the routed
layout of commit 0709d0e (the flow's stages run one by one on the netlist of
synth-1), with the bench as it stood in the work tree then. Verdict SIGNOFF
FAIL: 17 checks passed, 10 failed, the bench open, 6 not applicable. The
figures are in ``runs/signoff.csv``.

Passed: lock, placement, size, grid, crossings, macros, lvs, equiv, rtl,
parasitics, corners, routing, drc, exceptions, clocks, constrained, sdc. Some
lines of the report::

  PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
  PASS  equiv        6 of 6 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 44 of the die's 216 windows; --seed draws others
  PASS  routing      6 of 6 items passed

==========================  ================  ===================================
Figure                      Sign-off          Flow's own report
==========================  ================  ===================================
Setup slack, func SS        +57.6 ps          +17.2 ps
Hold slack, func FF         -3.7 ps           +0.6 ps
Clock latency / skew (clk)  280 ps / 36 ps    268 to 306 ps at SS
Router violations           0                 0
Cell area                   9,806 um2
Utilization (final)         68.5%
==========================  ================  ===================================

Misses, by class, with their cause as far as it is known:

* Function (bench, coverage, mutants, gatesim, goals, power, ir): eight bench
  runs fail on the RTL, so coverage and mutants cannot run and the workload
  prints no ``replay_bundles_per_cycle``; power and IR drop need the workload
  to pass on the final netlist. Gate simulation fails every run early, with
  ``apb_pslverr`` on the first configuration write, on both netlists and from
  every start state, while some RTL runs pass: the RTL depends on its start
  state or on a race at a gated clock. Under investigation in the RTL.
* Hold (slack): 4 of 28,498 endpoints miss by up to 3.7 ps at FF, scan paths
  from the crossbar's e3 registers into the lane-select registers. Sign-off's
  extraction is slightly more pessimistic than the flow's; the ECO round will
  keep a margin against it.
* Electrical: 357 scan-enable pins are over the 320 ps slew limit at SS (worst
  539 ps), because the scan-enable tree is not sized for it; and four ports
  (``apb_presetn``, ``apb_psel``, ``rst_n``, ``scan_in[16]``) have no buffer.
* Structure: 31 inputs are unread, ``apb_paddr[1:0]`` and ``apb_pwdata[31:3]``,
  which the interface specification says are ignored; they go under
  ``[[allow]]`` with that reason.
* Design: the pending row for the missing bench no longer had a failure under
  it and must be removed.
