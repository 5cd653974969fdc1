First synthesis and the lane count
==================================

Run synth-1, ``make synth`` on the RTL at commit e7a6492, slow-corner
libraries (LVT, RVT, SLVT), every register kept.

=====================  ===========
Figure                 LANES = 16
=====================  ===========
Standard cells         45,780
Flops                  13,325
Clock gates (RTL)      138
SLVT cells             297 (0.6%)
Standard-cell area     7,550 um2
Macros                 36
=====================  ===========

The lane count is the design's sizing parameter, 8 to 16, to be set so that
the block comes nearest the planned 80,000 cells. At 16 lanes, the top of the
range, the netlist has 45,780 cells, so 16 is the nearest value and stays the
RTL's default. The plan's estimate was high: it assumed about 8,000 flops in
80,000 cells, while the netlist has 13,325 flops in 45,780 cells. The flops
sit mostly in the replay engine (3,376), the checkpoint queue (3,008) and the
predecode input stage with its skid entries (2,359); the lane crossbar and the
capture rotation came out smaller than estimated.

We did not synthesize other lane counts; the trial synthesis of the replay
engine alone gave 24,489 cells at 16 lanes and 15,857 at 8.

Synthesis estimated the 909 ps clock met with 7 ps to spare, with the worst
path from the registered squash tag into a clock-gate enable of the lane
select. That estimate has no placement behind it; run place-1 measured it.
