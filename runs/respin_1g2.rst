Re-spin at 1.2 GHz: merge, RTL and flow runs
============================================

This record follows release 2.0's re-spin from the merge of ``CTRL.NO_BLOCK``
to the flow at 833 ps: the function checks at both grades, the output stage's
RTL change and its proof, the spare clock rule, the frozen start, and every
flow run that decided something. Setup is at SS and hold at FF, in the
``func`` mode, in ps. Stage figures are the flow's own report lines
(``build/flow/reports``); sign-off figures are the sign-off command's.

Function checks at both grades
------------------------------

``make function-grades`` at commit 5b896e7 (the merged sources with the new
output stage), in a clean checkout:

==========================  =====================  =====================
Check                       ``tekoa_lb`` (909 ps)  ``tekoa_lb_1200mhz``
==========================  =====================  =====================
lock                        3 of 3                 3 of 3
design                      14 of 14               14 of 14
bench                       16 of 16               16 of 16
coverage (lines, branches)  99.6%, 98.9%           99.6%, 98.9%
mutants                     29 of 30, 19 of 20     29 of 30, 19 of 20
Replay window               2,416 cycles           2,049 cycles
Bundles per cycle           1.0 (15.97 IPC)        1.0 (15.96 IPC)
==========================  =====================  =====================

The survivors are mutants 20 and 99, which the proofs ``bank15_copy_b`` and
``issue_head`` stand behind, as in release 1.4. Before the output stage
changed (commit 0526466, lock, design and bench only) the figures were the
same. The NO_BLOCK runs (1, 3, 3 and 2 cases), the MIN_TRIP run (17 cases),
the 8-lane runs, and every faulty copy of the NO_BLOCK, MIN_TRIP and window
tests failed as it must, at 0.909 and at 0.833 ns, on the head's sources. The
window fault ``floor_late`` had to be rebased on the merged
``tekoa_core_regs.sv``, whose NO_BLOCK lines moved its context.

Output stage
------------

The bundle registers now select on the unflushed replay valid. The four
combinations of old and new RTL at both periods gave the same 24 logs, apart
from the simulator's times, with 7,460 and 8,405 workload cycles and the
window of 2,416 and 2,049 cycles. ``tests/formal/output_select.py`` proved the
stage against release 1.4's in 12 s; its faulty copy, with the gate on the
unflushed valid, failed at step 1. A separate k-induction run on the issue,
pass-through and replay stages, not kept in the project, showed that a
pass-through and a replay bundle never reach the output stage in one cycle;
the kept proof does not need it, since it leaves both valids free.

Spare clock rule and frozen start
---------------------------------

The mended rule leaves six synchronizer stages of ``u_apb_regs`` out of the
114 ``apb_pclk`` flops it measures from, and moves groups ``spare_4_4``,
``spare_3_5``, ``spare_4_5`` and ``spare_5_5`` (north centre, 3.3 to 23.3 um
from the core reset's synchronizer and 68 to 107 um from the register file's
own flops) from ``apb_pclk`` to ``clk``: 8 groups on ``apb_pclk`` and 36 on
``clk``. On a layout built at 3aad673 with the rule, the spare check passed,
and each of its three bad inputs failed: a group without its XOR, a group
taken out, and ``spare_4_5`` clocked by ``apb_pclk`` beside the synchronizer
alone.

The frozen start (``signoff/frozen/tekoa_lb_release_1_4.def``, written by
``scripts/frozen_start.py`` from release 1.4.1's routed DEF) passed
``--only frozen`` 6 of 6 on release 1.4.1's own layout, and failed on a copy
with ``apb_paddr[0]`` one track up (``pins``), one with a VDD strap on M9
moved by 80 nm (``layer/M9``), and one with that strap removed. The start has
to hold the 36 fixed macros, since the check refuses a start without cells,
and the via7_8 cuts, which the M8 item compares. Supply pin shapes are
compared by no item: a start with VDD's M9 pin moved by 80 nm passed all six.

Flow runs
---------

Runs h-0 to h-3 were made in a working copy whose flow edits were not yet
committed: h-0 at 3aad673 as committed, h-1 at 3aad673 with the edits, and
h-2 and h-3 at 5b896e7 with the edits. Those edits were committed as f3b666f,
together with two more (``repair_design`` with the scan enable free, and the
ECO's SRAM pin margin). Every other run is of a commit. The "GR" columns
give the stage's figures after its repair; "routed" is after detailed routing
and "ECO" after the ECO rounds.

.. list-table::
   :header-rows: 1
   :widths: 9 10 31 10 10 14 16

   * - Run
     - Commit
     - Flow
     - Place
     - Tree
     - GR
     - Routed, ECO
   * - h-0
     - 3aad673
     - release 1.3's flow, old output stage
     - -57.9
     - +28.8
     - -15.3
     - not run
   * - h-1
     - 3aad673 +
     - held lookup and output registers, hold rule
     - -12.3
     - +35.0
     - stopped, GRT-0232
     - not run
   * - h-2
     - 5b896e7 +
     - h-1 with the new output stage and deep-logic sizing
     - -92.0
     - +34.5
     - -86.7, stopped by the 60 ps gate
     - not run
   * - h-3
     - 5b896e7 +
     - h-2 with setup rounds on the re-laid routes
     - -92.0
     - +34.5
     - +16.7
     - +18.3 / +14.0, hold +12.7
   * - flow-1
     - 3d03874
     - release 1.3's flow, new output stage, mended spare rule
     - -8.6
     - +26.2
     - -24.3
     - -0.8 / +2.8, hold +13.0
   * - flow-2
     - f3b666f
     - h-3 with the two further edits
     - -92.0
     - +28.7
     - stopped, GRT-0232
     - not run
   * - flow-C
     - 0bc0241
     - flow-2 without the held registers and the setup rounds
     - -8.6
     - +32.4
     - -51.2
     - +37.4 / +23.9, hold +12.9

flow-1. The new output stage took placed setup from -57.9 to -8.6 ps, inside
the 5% guide, and the worst placed class became the crossbar (lane 10
``e2_select`` to ``e3_slot``). The tree closed every class at +26.2 ps, hold
+9.2 ps, with 4,689 hold cells (3.23%). At global route the worst end was
lane 14's ``e3_slot[24]`` at -24.3 ps, from ``e2_select[9]`` through a delay
cell of 93 ps (``hold_route_326``) on the select net, the case that the hold
rule below is for. Detailed routing ended clean in 1,303 s and read -0.8 ps,
hold -7.3 ps; the ECO's first round added 3,098 hold cells, and the layout
closed at +2.8 ps, hold +13.0 ps, with 8,184 hold cells (5.21% of cell area)
and 9.8% SLVT. Sign-off's timing group on it (``--only timing``):

=========================  =====================  =====================
Figure                     ``tekoa_lb_1200mhz``   ``tekoa_lb``
=========================  =====================  =====================
Setup at SS                +19.4 (input stage to  +72.8
                           predictor write
                           enable)
Hold at FF                 +9.84 (trainer to      +9.84
                           predictor write data)
Clock insertion, SS mean   314 ps                 314 ps
Clock skew                 42.5 ps                42.5 ps
Clock slew, TT             45.2 ps                45.2 ps
Port skew                  21.2 ps                21.2 ps
sdc                        failed: shift mode's   passed
                           909 ps bound
=========================  =====================  =====================

The 1.2 GHz limits hold every maximum delay to 833 ps, in every mode, so the
shift constraints' crossing bound became 833 ps (3dd201d). Two ends read
under the 10 ps kept for the top, both predictor write-data pins (9.84 and
9.89 ps), where the flow's own extraction had read 13.0 ps. Every end under
10 ps in this run and in h-3's sign-off run (8.7 ps, body write data) was an
SRAM input, which is why the ECO now mends SRAM input pins to 17 ps. The rest
of the checks at 1.2 GHz (``--only logic,layout,decks,gatesim``) passed on
flow-1's layout: crossings with the merged NO_BLOCK entry, frozen 6 of 6,
equivalence, LVS, routing, DRC, gate simulation, power and drop (1.33%).
Library power on the workload at 1.2 GHz was 53.3 mW (39.26 internal, 9.29
switching, 4.75 leakage), and ``power_mw`` with the macro estimates 118.9 mW.

h-1 to h-3. The held output registers took the ``dq_`` ports from +40.2 to
+86.0 ps at the tree, and the held lookup registers took the predictor's
address class from +35.5 to +40.4 ps. h-2 went to the tree at +34.5 ps but
read -86.7 ps at global route: the first repair closes inside an incremental
route, which times the new nets by placement, and the re-laid routes read
90 ps worse. Repairing again on the new routes (h-3) reached +16.7 ps. Its
sign-off timing at 909 ps failed ``electrical`` on one scan-enable net, where
a slew buffer of the ECO drove a buffer 89 um away (415 ps against 320 ps):
the ECO had repaired slew with the scan enable held by case analysis, which
sign-off lifts, so ``repair_design`` now runs with the enable free. The ECO
took 3,313 s, in three rounds of detailed routing around markers in the west
body channel.

flow-2 stopped at global route: the first repair inserted 1,731 buffers, the
incremental route left the die too crowded and fell back to a whole route,
and that ended with 13 gcell edges short of tracks (GRT-0232). The router
named the area west of the body array, where 3,033 nets must cross the edge
from (0, 0) to (50.2, 113.4) um, which holds 2,562 tracks. Two runs of the
global route stage alone on flow-2's tree database, from scratch copies of
the stage script that were not committed, stopped the same way: with
``-allow_congestion`` on the incremental routes (the fallback does not take
it), and with buffering barred in the first repair (the second setup round's
route then fell back). With the held registers the first routes' overflow was
7 to 8% higher than without (46,232 against 43,173 tracks on the place
stage's trial route, 140,879 against 130,509 at global route), and global
route stopped on congestion in two of the four runs that held them, and in
none of the two that did not. The held registers and the setup rounds
therefore left the flow (0bc0241).

flow-C (``make synth gds`` at 0bc0241) is the layout that goes on to sign-off.
Its placement is flow-1's (-8.6 ps, the same DEF). The tree read +32.4 ps
against flow-1's +26.2 ps: the deep-logic step moved 50 cells on 24 ends to
SLVT. Global route read -51.2 ps on lane 15's ``e3_slot[21]`` from
``e2_select[3]``, a path through two slew buffers (84 ps each) and no delay
cell, within the 60 ps gate, and with 3 gcell edges short of tracks near
(36.5, 53.6) um after the repair's incremental route, against 6 and then 3 in
flow-1. Detailed routing ended clean in 297 s, against 1,303 s for flow-1, and
read +37.4 ps, hold +1.5 ps: global route is pessimistic on those wires, as in
release 1.3. The ECO's first round added 2,588 hold cells and 24 delay cells
on the branches of 25 SRAM input pins under 17 ps, the second 27, and the
layout closed at +23.9 ps, hold +12.9 ps, no limit missed, 7,797 hold cells
(4.95% of cell area) and 10.2% SLVT. The stages took 22 s, 227 s, 130 s,
297 s, 99 s and 9 s, 13 minutes in all.

A fallback, flow-A, was started beside flow-C from a scratch clone of 0bc0241
with the hold rule and the sizing taken out (commit 800fed1 there, not kept),
so that a routed layout would stand if flow-C stopped. Its place, tree and
global route figures equalled flow-1's, and it was stopped in detailed
routing once flow-C had closed.

Hold at the top's margin
------------------------

Sign-off's timing of flow-C's layout at 909 ps (in signoff-22, below) read hold
at FF +9.3 ps on ``u_input.port_slot[30]``, from ``pd_slot[30]``, with ten
ends under the 10 ps kept for the top, all of them input port registers, where
the flow's extraction had read +12.9 ps. The SRAM pins, which had been the
worst ends in flow-1, stood at 10.8 ps and more. Two ECO rounds were tried on
flow-C's routed database (``5_route.odb``), in a scratch clone of ff4dcdb with
the stage scripts changed as said and not committed:

* eco-try-1: the branch repair of SRAM pins extended to ends whose worst hold
  path starts at an input port, to 17 ps, with the delay after the port
  buffer. It put 225 delay cells in the first round and 140 in the second,
  the second round's route left setup at -21.2 ps, and the third round took
  hold cells off the paths that missed setup, which left hold at -31.7 ps.
  Dropped.
* eco-try-2: the ECO's hold margin from 13 to 15 ps for every end, with the
  SRAM pins still at 17 ps. The first round added 4,135 hold cells (2,588 at
  13 ps), the second 111, and the flow read +21.5 ps, hold +14.6 ps, with
  9,427 hold cells (5.85% of cell area) and 9.9% SLVT. Sign-off's slack and
  electrical checks at 1.2 GHz on it (``--only slack,electrical``) passed:
  setup +38.8 ps (``pd_pc[13]`` into its port register) and hold +12.1 ps
  (``pd_slot[28]`` into its port register).

The ECO's margin is therefore 15 ps.

Cases of the plan review
------------------------

With a row ``tekoa_lb_1200mhz:slack`` in ``signoff/pending``, ``--only lock``
passed 3 of 3 at both grades (V-01). The route check, given a copy of the
flow's report with setup at -12.5 ps (``tests/cases/ci_route/bad_timing.py``),
reported the miss as open with a pending list holding
``tekoa_lb_1200mhz:slack:setup/func/SS`` and failed it with one holding
``tekoa_lb:slack:setup/func/SS`` (V-04), since CI now judges the flow under
the 1.2 GHz grade's name.

CI
--

``make ci`` in a clean checkout of ff4dcdb passed in 1,337 s, on a machine
that ran signoff-22 and the ECO trials beside it: the function checks at each
grade 473 and 487 s, the flow to its final stage 1,005 s, the early sign-off
262 s, the frozen check at both grades 168 s, and every other step under
150 s. It has not yet been timed alone on the machine.

signoff-22
----------

``make signoff SIGNOFF_ARGS=--record`` at ff4dcdb rebuilt flow-C's layout
(the same stages, already built) and signed it off at both grades. Both whole
runs ended **SIGNOFF PASS**, 29 passed, five not applicable (antenna,
rebuilt, levels, faults, record), and each wrote its 22 rows of
``runs/signoff.csv``.

=============================  =====================  =====================
Figure                         ``tekoa_lb`` (909 ps)  ``tekoa_lb_1200mhz``
=============================  =====================  =====================
Setup at SS                    +78.9 ps               +47.6 ps
Worst setup end                ``dq_lane_slot[287]``  ``u_predictor.read_allowed``
                               output                 from ``u_input.entry_valid[1]``
Hold at FF, both modes         +9.3 ps                +9.3 ps
Worst hold end                 ``pd_slot[30]`` into   the same
                               its port register
Clock insertion, SS mean       301 ps                 301 ps
Clock skew, SS                 35.3 ps                35.3 ps
Clock slew, TT                 42.6 ps                42.6 ps
Port skew                      18.2 ps                18.2 ps
Drop at the workload           1.35%                  1.33%
Drop, replay window            2.11%                  1.82%
Library power, workload        52.9 mW                53.2 mW
``power_mw``                   112.9 mW               118.8 mW
``power_mw``, replay window    145.8 mW               142.0 mW
Coverage, lines and branches   99.6%, 98.9%           99.6%, 98.9%
Mutants                        29 of 30, 19 of 20     29 of 30, 19 of 20
Cells, synthesized and placed  45,935 and 62,482      the same
Router and DRC violations      0                      0
=============================  =====================  =====================

The rest of the target passed in the same run, which took 85 minutes: each
grade's replay window (power and drop), the project's checks on the layout
(clock tree at both grades' constraints: insertion 345 ps and spread 39 ps
at SS for ``clk``, SRAM clocks -9.7 to +0.1 ps from their flops' mean, gate
reach 57.0 um; hold cells 4.95%; SLVT 10.16%; utilization 62.11% at the
start; 17 scan chains of 13,591 flops shifted; the four-state run; 44 spare
groups, 7 of them on ``apb_pclk``, every logic cell within 17.4 um), the
floorplan check, the equivalence of the routed netlist with the RTL, the three
proofs, the NO_BLOCK and MIN_TRIP runs at 0.909 and 0.833 ns, and every
bad-input target, each of which refused its bad input.

Hold stood 0.7 ps under the 10 ps kept for the top on ten input port
registers at both grades, which the sign-off command's slack check does not
hold the block to. The ECO's margin is therefore 15 ps from the commit after
signoff-22 (eco-try-2 above), which changes the layout, so the release needs a
recorded run of its own.

flow-D
------

``make gds`` at 4136a68, the head with the ECO's margin at 15 ps, rebuilt the
layout from the floorplan in 775 s (tree 243 s, global route 129 s, detailed
route 277 s, ECO 95 s) and gave eco-try-2's figures exactly: +21.5 ps, hold
+14.6 ps by the router, 9,427 hold cells (5.85% of cell area), 9.9% SLVT.
Sign-off's slack and electrical checks at 1.2 GHz on it
(``--only slack,electrical``) passed with setup +38.8 ps and hold +12.1 ps,
and at 1.1 GHz with setup +78.5 ps and hold +12.1 ps. No whole sign-off run
has been made of this layout yet.
