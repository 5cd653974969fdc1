Fourth whole sign-off run
=========================

Run signoff-4: ``signoff run signoff/tekoa_lb.toml --record`` in a clean
checkout of commit 0dacd5b, on the layout that ``make gds`` built from it,
with the SRAM clock trim in the ECO rounds and the bench with the checks for
the surviving mutants. Verdict **SIGNOFF PASS**: 28 checks passed, six not
applicable (frozen, antenna, rebuilt, levels, faults, record). ``make checks``
on the same layout passed every check.

::

  PASS  slack        setup/func/SS 0.019671 ns, hold/func/FF 0.004027 ns
  PASS  mutants      all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
                     control: 95 % (at least 70), 19 of 20 caught
  PASS  electrical   port_buffers: 0 ports meet logic with no buffer or pad between
  PASS clock insertion and skew: clk slow 357/54, clk fast 216/39 (latest insertion/spread, ps)
  PASS hold buffers: 531.1 um2, 5.40% of 9843.0 um2 of standard cells
  SIGNOFF PASS tekoa_lb: 28 passed

==============================  ==========================
Figure                          signoff-4 and own checks
==============================  ==========================
Setup slack, func SS            +19.7 ps
Hold slack, func FF             +4.0 ps
Clock insertion (clk)           357 ps at SS, 216 ps at FF
Clock spread (clk)              54 ps at SS, 39 ps at FF
Clock port skew (clk), SS       15.3 ps (at most 45.5)
Power, workload at TT           191.1 mW
IR drop                         2.55% (VSS)
Cells placed, cell area         60,709, 9,843.0 um2, 68.6% utilization
Hold cells, SLVT                5.40% of cell area, 7.05% of cells
Router and deck violations      0 and 0
==============================  ==========================

Not covered by this run: the bench's squash_replay run failed at seeds 11, 30
and 35 (the signed runs use seed 5), because the predictor held a single
lookup block. That was fixed after this run, and signoff-5 judges the result.
