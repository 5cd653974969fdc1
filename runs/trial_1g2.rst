Trial of the 1.2 GHz grade
==========================

The next re-spin is to close Tekoa-LB at 1.2 GHz (833 ps) in release 1.3's
frozen outline, with its pins in the same order. In this trial we synthesized
release 1.4's sources (the patched copy that ``make eco-src`` writes) at 833 ps
and ran the flow's own floorplan, grid and place stages on that netlist, with
the same scan flops, clock gates, spare groups, derates and uncertainty as the
base. Nothing in the base flow or its results was changed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - Command, at commit e4f92d8
     - Stages
   * - trial-1g2-1
     - ``make trial-1g2``
     - synthesis to place, stopped
   * - trial-1g2-2
     - ``make trial-1g2 TRIAL=build/trial_1g2/beyond_gate TRIAL_PLACE_LIMIT=-1000``
     - synthesis to global route

Both runs wrote the same netlist and the same placed DEF, byte for byte. The
second run takes the same placement past the target's limit, to see what the
clock tree stage's repair makes of it. Each run's figures are in its
``report.txt``, written by ``scripts/trial_report.py`` from the stage reports
and from ``flow/trial_paths.tcl``, which lists the worst path to each endpoint
(every failing endpoint and at least the worst 500) and the worst 20 into and
out of the macros and each interface's ports.

Times at e4f92d8, on a machine shared with other runs: synthesis 11.3 s,
floorplan 1.4 s, grid 0.9 s, place 26.4 s, and in trial-1g2-2 clock tree
398.9 s and global route 122.2 s. The same target at the working tree before
that commit, with the same trial files, gave the same netlist, placement and
figures.

Constraints
-----------

The trial's constraints source the base clocks and ports, so only the figures
below differ from the base. The port budgets are the specification's shares of
the period, rounded up. APB and scan budgets follow the base rules, so the scan
ports on ``clk`` in ``func`` get half the period, 416.5 ps.

====================================  =========  =========
Figure                                909 ps     833 ps
====================================  =========  =========
``dq_`` outputs and ``dq_credit``     590 ps     542 ps
``pd_`` inputs and outputs            410 ps     376 ps
``be_`` inputs                        455 ps     417 ps
Crossing and reset bound              909 ps     833 ps
====================================  =========  =========

No flow setting scales with the period. The setup and hold margins, the clock
skew target, the SRAM clock lead, window and enable margin and the global route
limit are all fixed times, so the trial runs with the base settings.

Results
-------

Setup is at SS and hold at FF, in the ``func`` mode. Place uses ideal clocks
and no setup repair, as in the base flow. The tree and global route figures are
the stages' own report lines. Release 1.3's figures are from its flow reports
and, for place, from the same path listing on its placed database.

==========================  ===================  ===================
Figure                      Trial, 833 ps        Release 1.3, 909 ps
==========================  ===================  ===================
Synthesized cell area       7,642.3 um2          7,652.3 um2
Starting utilization        62.0%                62.1%
Place WNS / TNS             -57.9 / -102.5 ps    -54.6 / -120.4 ps
Place failing endpoints     3                    3
Place SLVT share            6.3%                 3.1%
Place cell area             9,126.8 um2          9,120.4 um2
Tree WNS / TNS              +28.8 / 0 ps         +26.8 / 0 ps
Tree hold at FF             +10.0 ps             +9.5 ps
Hold cells after the tree   3,889 (2.78%)        3,668 (2.64%)
Tree SLVT share             5.2%                 4.1%
Global route WNS / TNS      -15.3 / -38.1 ps     -8.8 / -10.8 ps
Global route hold at FF     +1.2 ps              +4.0 ps
Global route SLVT share     9.8%                 6.3%
Global route cell area      9,861.4 um2          9,856.9 um2
==========================  ===================  ===================

Placed setup misses by 57.9 ps, more than the 41.65 ps (5% of the period) that
the target allows before it goes on, so trial-1g2-1 stopped after place. As it
stands, the placement meets a period of 890.9 ps (833 + 57.9), or 1.12 GHz.
Release 1.3's own placement missed 909 ps by a similar 54.6 ps (6.0% of its
period) and closed at +26.8 ps after the tree. Timed at 833 ps, release 1.3's
placement misses by 130.6 ps on 103 endpoints, so synthesis at the new period
already does most of the work.

In trial-1g2-2 the tree stage's repair closed setup with +28.8 ps and hold with
+10.0 ps. Global route left 23,895 tracks of overflow on M2 to M7 before its
repair, against 23,952 in release 1.3's own global route, which then routed
clean, so the denser timing at 833 ps does not crowd the routes. Global route then reads -15.3 ps, within the route limit, so the
stage ended without an error. Our own session on the saved routes reads
-16.7 ps and 5 failing endpoints, close to the stage's figure.

Worst paths by class
--------------------

Endpoints are counted from the listed paths. "Near" counts endpoints under
41.7 ps, 5% of the period.

=====================  ====================  =====================  ====================
Class                  Place (failing/near,  Tree (failing/near,    Global route
                       worst)                worst)                 (failing/near, worst)
=====================  ====================  =====================  ====================
Unit to unit           3 / 33, -57.9 ps      0 / 26, +28.8 ps       4 / 61, -14.7 ps
Flop to macro          0 / 0, +98.6 ps       0 / 3, +35.5 ps        0 / 3, +13.9 ps
Macro to flop          0 / 0, +64.8 ps       0 / 0, +59.9 ps        1 / 1, -16.7 ps
Ports                  0 / 3, +13.6 ps       0 / 1, +40.2 ps        0 / 16, +16.8 ps
Crossings and resets   0 / 0, +322.6 ps      0 / 0, +249.7 ps       0 / 0, +311.0 ps
=====================  ====================  =====================  ====================

At place, all three failing endpoints start at the registered squash
(``squash_port``) and end in the output stage's bundle registers. The
registered squash flushes the replay valid, and that valid selects between the
replay and the pass-through data of about a thousand bundle register bits
along the south edge::

  -57.9 ps  squash_port -> u_output.dq_lane_slot[479]
            9 cells (3 logic, 6 buffers), 386 um between cells
            OR2x2_SL AND2x4_SL BUFx10_SL BUFx5_SL BUFx3_SL BUFx5_R BUFx5_R OAI22x1_R BUFx2_R

The tree stage's repair mends this path, and at global route it has +35.2 ps.
The other near paths at place are the crossbar (e2 select to e3 slot,
+10.8 ps, up to 309 um), the pass-through stage into the loop tracker
(+26.2 ps, up to 25 cells in 71 um) and the registered squash tag into the
replay lanes (+27.2 ps).

After the tree, the worst paths are deep logic in short wires: the tracker's
restore arithmetic (+28.8 ps, 22 cells with full adders in 51 um), issue into
the predictor's read enable (+29.4 ps) and the loop directory's use order
(+35.2 ps). At global route the crossbar returns as the worst class::

  -14.7 ps  u_replay.u_crossbar.g_lane[15].e2_select[0] -> g_lane[15].e3_slot[25]
            11 cells (3 logic, 8 buffers), 303 um
            HB1xp67_SL INVx3_L BUFx2_L BUFx3_L BUFx3_L BUFx2_L BUFx3_L AO332x1_SL OR4x2_SL OR5x2_SL BUFx3_SL
  -16.7 ps  u_replay.u_store.g_bank[14].u_copy_a.u_ram/rd_out[0] -> g_lane[14].e3_slot[0]
            11 cells (4 logic, 7 buffers), 236 um, one HB1xp67_SL among them

Both of these carry a hold cell that hold repair on the routes added. The
``dq_`` outputs keep +13.6 to +40.2 ps with one or two buffers over up to
133 um from register to pin, and the ``be_`` inputs, the unregistered squash
included, keep more than 150 ps at every stage.

What each class needs at 1.2 GHz
--------------------------------

The squash bound stays as it is, with the re-sent bundle on the ports in the
sixth cycle of seven, so the crossbar gets no stage and must still close
between e2 and e3. The sequencer keeps its one-cycle step. Its paths are not
among the near ones in this trial.

* Unit to unit. The squash into the bundle registers needs only the buffering
  and sizing that the tree stage's repair already gives it. An RTL change would
  take it off the critical list for good: the bundle registers can select on
  the unflushed replay valid, because the squash already closes their clock
  gate (the gate's enable is the flushed valid), so every port keeps its cycle
  behaviour. That needs an equivalence proof first. The crossbar needs
  placement, with each lane's select registers near its slot registers, and
  its hold cells kept off the select nets. The tracker, directory and issue
  paths are deep logic in short wires and need sizing and SLVT, which stays far
  under the 32% limit (9.8% at global route).
* Flop to macro. The predictor's lookup address comes from the input stage
  through 17 SLVT cells over up to 296 um. It needs placement, with the input
  stage's lookup registers nearer the predictor.
* Macro to flop. The body SRAM read into the crossbar has about 566 ps
  (833 - 27 - 240) and misses only where a hold cell and a long buffer chain
  sit on it. It needs the hold cells kept off it and sizing, not a new stage.
* Ports. The ``dq_`` outputs have 264 ps inside the block (833 - 542 - 27) and
  keep it only while the output registers sit near their south edge pins. This
  needs placement.
* Crossings and resets keep more than 249 ps and need nothing.

As it stands, the trial's placement meets a period of 890.9 ps (1.12 GHz) at
SS with ideal clocks. After the tree stage's repair it met 833 ps with
+28.8 ps, and at global route it missed by 15.3 ps, which is the gap the
re-spin has to close by the placement and sizing above before detailed
routing.

Checks and gaps
---------------

* Detailed routing, the ECO rounds and sign-off were not run, so no figure here
  is a sign-off figure. The clock checks (insertion, spread, slew) were not
  made on the trial's tree.
* Trial-1g2-2 went past the target's placed limit on purpose. Its figures show
  what the tree stage's repair does, and the target's own verdict stays that of
  trial-1g2-1.
* Release 1.3's placed database would itself have failed the placed limit at
  its own period (54.6 ps against 45.45 ps), and it closed after the tree. The
  limit at place is therefore a coarse guide for this flow. It was kept as
  given.
* The wire figures are Manhattan distances between the cells along each path,
  not routed lengths. The path classes cover only the listed paths.
* Our global route figures come from the routes saved in the database and read
  1.4 ps worse than the stage's own report.
* The RTL change above was neither made nor proved.
* The target's placed limit was seen both to stop a run and to let one through.
  The report script was seen to stop on an unparsed line and on a missing path
  list. The target's judgement of a global route that ends in an error was
  tried on made-up logs only, since the one global route ended within the
  route limit.
* The patched copy is made from the working tree. In these runs ``rtl/`` and
  ``eco/rtl.patch`` matched the commit, while the bench and its patch held
  uncommitted edits, which synthesis does not read.
