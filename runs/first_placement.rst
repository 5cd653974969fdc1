First placement
===============

Run place-1, ``make place`` at commit 6ac8aa3 on the netlist of synth-1, with
scan flops swapped in and 17 chains stitched, timed at SS with the func
constraints (5% derates, 10% on the macros, 27 ps uncertainty) and ideal
clocks.

===========================  ==========================
Figure                       Result
===========================  ==========================
Core                         177.82 x 111.24 um
Utilization                  62.0% start, 64.0% placed
Setup WNS / TNS              +31.9 ps / 0
Hold WNS                     -6.8 ps (before the tree)
Trial global route           0 overflow, 39% usage
Standard-cell area           8,929 um2
SLVT                         4.0% of cells
===========================  ==========================

The first try ended the chains at their east ends, far from the
``scan_out`` pins on the west edge, and the chain tail to port path set the
worst slack at -49.6 ps. The chains now end at the end nearer the west edge;
``scan_out`` has +96 ps and ``scan_in`` +170 ps.

The worst path after the fix runs from the registered squash tag through the
restart decision into the lane constants of the replay engine::

  squash_tag[1]/QN (SDFHx1)                 96.9   96.9
  rebuffer6312/Y (BUFx3, fanout 20)         70.2  320.3
  _076413_/Y (OR2x2)                        98.5  738.2
  u_replay.u_lanes.base_minus_length[4][1]  39.0  777.2
  slack (MET)                                      31.9

The trial global route has no overflow, but the router's estimate puts the
tightest area at 126% of what detailed routing can fill, in the body-array
channels near (63, 80) um, and 28.9% of the die above 100%. This is the
first thing to watch at detailed routing. Clock tree, hold and routing are
not part of this run.
