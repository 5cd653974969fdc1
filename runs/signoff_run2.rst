Second whole sign-off run
=========================

Run signoff-2: ``signoff run signoff/tekoa_lb.toml --record`` in a clean
checkout of commit af4dd11 (the RTL freeze), on the layout that ``make gds``
built there from the frozen RTL and outline. Verdict SIGNOFF FAIL: 27 checks
passed, one failed (electrical), six not applicable (frozen, antenna, rebuilt,
levels, faults, record). The figures are in ``runs/signoff.csv``.

Every function check passed: bench 11 of 11 runs, gate simulation of both
netlists from four start states each, coverage, mutants, power, IR drop and
the throughput goal. Some lines of the report::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
     all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
     control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)
  PASS  coverage     lines 99.593 % (734 of 737), branches 98.271 % (341 of 347)
  PASS  ir           drop/VDD 2.4481 %, drop/VSS 2.547 % (at most 3)
  FAIL  electrical   12 of 13 items passed
     fail port_buffers: 30 ports meet logic with no buffer or pad between:
       apb_prdata[10], apb_prdata[11], apb_prdata[12], apb_prdata[13], apb_prdata[14] and 25 more

==============================  ========================  ==========================
Figure                          Sign-off                  Flow's own report
==============================  ========================  ==========================
Setup slack, func SS            +18.7 ps                  +2.7 ps
Hold slack, func FF             +4.7 ps                   +7.5 ps
Output setup / hold, func       +75.8 ps SS / +47.9 ps FF
Clock port skew (clk), SS       15.8 ps (at most 45.5)
Clock slew, TT                  39.4 ps (at most 60)
clk arrivals, SS                                          291 to 334 ps, mean 303 ps
Worst data slew, SS             277 ps (at most 320)
Power, workload at TT           191.2 mW
Replay throughput               1.0 bundle per cycle
Cells, cell area                                          60,597, 9,834.5 um2
Router violations               0                         0
==============================  ========================  ==========================

The electrical miss comes from the RTL fix of 21894e9: local register reads
now answer in the access cycle through a mux, so ``apb_prdata`` leaves a
gate, not a register. The port-buffer stage buffered inputs only. It now
buffers every output that a gate drives or that other cells load, after the
tree and again in each ECO round.

Own checks on this layout (``make checks``): hold cells 5.44% of cell area
(limit under 7%), SLVT 7.01% of cells (limit 32%), utilization 62.01% at the
start and 68.63% final, 17 scan chains traced and each shifted with its own
pattern, no unknown control output after reset. The clock check was not
judged on this layout: its fast-corner session stopped because the flow
settings were edited while it ran, and the layout was rebuilt before it could
be run again. signoff-3 records the clock check on the next layout.

Seven mutants survived, though the check passed. Six were killed by the bench
checks of commit a03516f, and signoff-4 caught 30 of 30; the seventh cannot be
told apart at the ports (see signoff-4).
