Tekoa-LB integration
====================

Tekoa-LB is the loop-stream buffer of one core's front end. It is one flat
level, ``tekoa_lb``, in ASAP7 with 36 kit SRAM macros, and the processor
places it 96 times, once per core. One layout serves two grades of the core
clock: ``clk`` at 909 ps (1.1 GHz) and at 833 ps (1.2 GHz). The APB port runs
on ``apb_pclk`` at 10 ns, asynchronous to ``clk``, at both grades. The
outline, the pins and their order, and the M8 and M9 supply wires are release
1.4's, so the top places either grade in the same spot. These notes give what
the top needs to place, connect, clock, constrain and time an instance. What
is seen at the ports and registers is specified in the Tekoa-LB interface,
and the block's sizes and margins are derived in the Tekoa-LB plan.

Release 2.0 is a re-spin from the RTL, built against the 1.2 GHz constraints
and signed off with each grade's own configuration,
``signoff/tekoa_lb_1200mhz.toml`` and ``signoff/tekoa_lb.toml``. It merges
release 1.4's ``CTRL.NO_BLOCK`` into the RTL and moves the output stage's data
select off the registered squash (Tekoa-LB plan, Release 2.0). It also mends
two faults of the RTL. A loop that is already held takes no second lookup
block (Tekoa-LB interface, Training), and the loop directory's liveness leaves
out the pass-through bundle in x1 whose checkpoint is not yet written
(Tekoa-LB interface, Capture). Every cell is placed afresh. The top takes each
grade's own functional SDC (see Views). The GDS, LEF, netlist and SPEF are the
same for both grades, and in signoff-25 so are the timing models, but for the
last digits of one figure (see Views).

The layout described here is release 2.1's, that of commit cf2d7f0, built by
``make gds`` in the flow run flow-J. Its RTL also mends a held loop blocked
again in the cycle of its trainer write, which now reloads its own lookup-block
entry. Its recorded whole run is signoff-25 (``make signoff
SIGNOFF_ARGS=--record`` at 48e77dd, which adds a test to cf2d7f0), which ended
SIGNOFF PASS at both grades, with 29 checks passed and five not applicable at
each. The other steps of that ``make signoff`` passed but for one bad input
of the clock check, which was made stronger after it (``runs/block_write.rst``).
Every figure below is signoff-25's unless it names flow-J. The layout's
record is ``runs/block_write.rst``, and release 2.0's is
``runs/blocks_liveness.rst`` and ``runs/release_2_0.rst``.

Releases 1.0 (commit ffd0b86), 1.1 (f1e8d81), 1.2 (548aba8), 1.3 (7874b49),
1.4 (86dacbe) and 1.4.1 (d7ad104) are recorded in ``runs/release_1_0.rst`` to
``runs/release_1_4_1.rst``, and the Tekoa-LB releases page sets their figures
side by side. Releases 1.4 and 1.4.1 hand off release 1.3's layout with
``NO_BLOCK`` added in metal (signoff-19), which release 2.0 replaces.

Views
-----

``make views-grades`` writes the hand-off views of the final layout for each
grade into ``build/flow/views/tekoa_lb/`` (1.1 GHz) and
``build/flow/views/tekoa_lb_1200mhz/`` (1.2 GHz), by ``make views`` with the
grade's functional constraints. The layout, netlist, SPEF, LEF and shift SDC in
the two folders are the same files, and the functional SDC and the timing
models are written with the grade's constraints. It never rebuilds the layout,
so ``make final gds`` has to come first. The rules are in ``views.mk`` and
``grades.mk`` and the sessions in ``flow/views_abstract.tcl``,
``flow/views_model.tcl``, ``flow/views_sdc.tcl`` and ``flow/views_check.tcl``. Each view but the GDS is
read back by the kind of tool that takes it, and ``make views-fails`` shows
each read-back failing on copies with planted faults. CI runs both.

======================  ==========================================  ==========================================
File                    Contents                                    Read back
======================  ==========================================  ==========================================
``tekoa_lb.gds``        Layout, a copy of the flow's merged GDS     Not read back
``tekoa_lb.lef``        Abstract: size, signal and supply pins,     By the router with a one-instance wrapper
                        obstructions                                of the netlist's ports, then placed in a
                                                                    small top for pin access
``tekoa_lb.slow.lib``   Timing model at SS (0.63 V, 100 C),         Linked into the wrapper and timed
                        functional mode
``tekoa_lb.fast.lib``   Timing model at FF (0.77 V, 0 C),           As the SS model, and each registered
                        functional mode                             output must also be faster than at SS
``tekoa_lb.v``          Final netlist, without taps, fill or        Timed with both SPEF files and each mode's
                        supply connections                          SDC
``tekoa_lb.slow.spef``  Parasitics for SS, the router's extraction  Every driver with a load annotated
``tekoa_lb.fast.spef``  Parasitics for FF, the same extraction      As above
``tekoa_lb.func.sdc``   Constraints of the functional mode, as the  Must be self-contained, define both
                        final layout resolves them                  clocks and time paths
``tekoa_lb.shift.sdc``  Constraints of the shift mode, likewise     As above
======================  ==========================================  ==========================================

The views' read-back in signoff-25 (``make views-grades``, which ``make signoff`` runs) passed
at both grades and gave the figures below. The grades differ only in the setup of the
functional mode.

=================================  =========================================================
Read-back                          Result in signoff-25
=================================  =========================================================
Netlist, SPEF and func SDC         63,557 cells, 2,006 ports, 65,923 nets. Setup at SS
                                   +47.2 ps at 1.1 GHz and +0.1 ps at 1.2 GHz, hold at FF
                                   +14.8 ps at both
Netlist, SPEF and shift SDC        Setup +304.6 ps at SS, hold +14.8 ps at FF
LEF                                181.440 x 113.400 um, 2,006 signal pins (93 on M4, 911
                                   on M5, 93 on M6, 909 on M7), ``VDD`` and ``VSS`` with
                                   17 shapes each on M9, obstructions on M1 to M8, access
                                   found on every pin
Liberty, each corner               2,006 pins and 3,968 arcs. Clock to output over the
                                   1,083 outputs 264.3 to 972.0 ps at SS and 142.8 to
                                   481.9 ps at FF
=================================  =========================================================

In signoff-25 the two grades' Liberty models came out the same, because no arc of the model
depends on the period, but for the last digits of the ``clk`` minimum period (833.07849 ps
at 1.1 GHz and 833.07855 ps at 1.2 GHz, at SS). The latest outputs are ``apb_prdata``, which
a read of the registers held on the APB side drives with no wait state through the read
logic, in the 10 ns ``apb_pclk`` period. The two SPEF files have the same content, because
the kit has one set of RC rules. The corners therefore differ only in the cell libraries.
Sign-off extracts the layout again. In signoff-25 it read hold at FF as +12.0 ps at both
grades, against +14.8 ps by the flow's extraction of the handed-off SPEF, and setup at SS as
+81.3 ps at 1.1 GHz (the output ``dq_lane_slot[617]``) and +13.2 ps at 1.2 GHz (the read of
``u_replay.u_store.g_bank[15].u_copy_b`` into
``u_replay.u_crossbar.g_lane[14].e3_slot[31]``), against +47.2 ps and +0.1 ps.

The GDS holds the two SRAM masters as empty cells, since the kit has no layout
for them, and the GDS merge (``flow/gds_merge.py``) allows empty cells for
them alone. The top's GDS merge has to treat them the same way.

Outline and macros
------------------

The top places the block as a 1.6:1 rectangle. The outline was frozen at RTL
freeze by ``flow/outline.py`` in ``flow/outline_frozen.json``, and the LEF has
the same size. The figures below are release 1.4's frozen outline, which the
``[frozen]`` check of signoff-25 found unchanged at both grades.

====================  ==========================================================
Item                  Figure
====================  ==========================================================
Die                   181.44 x 113.40 um, 1.600:1, 20,575.3 um2, origin at the
                      lower-left corner
Core                  179.28 x 111.24 um, 1.08 um inside the die on each side
Rows                  412 rows of 0.27 um, 3,320 sites of 0.054 um
====================  ==========================================================

``flow/macros.tcl`` computes the macro positions from the core and the
floorplan settings in ``flow/settings.tcl``. In flow-J's final DEF the 36
macros stand where release 1.4 had them:

===========================  ==========================  ================  =================
Macros                       Master and size             x                 y
===========================  ==========================  ================  =================
Body store, 4 rows of 8      32 ``fakeram_32x46``,       33.00 to 108.64   34.94 to 82.96
                             6.08 x 11.20 um
Loop predictor, one row      4 ``fakeram7_256x34``,      129.64 to 180.36  70.32 to 112.32
                             8.93 x 42.00 um
===========================  ==========================  ================  =================

The body store's columns are mirrored in pairs around 6 um pin channels, and
the predictor is flush with the core's north and east edges, 5 um between
macros. The LEF hides the macros under its obstructions, but they carry most of
the block's power and both points of worst IR drop.

Pins
----

``flow/pins.py`` places the signal pins from the outline and from the edge and
layer settings in ``flow/settings.tcl`` (``pin_sides``,
``pin_layers_north_south``, ``pin_layers_east_west``, ``centre_pins``). Each
edge spreads its pins evenly over a span, alternating between its two layers
pin by pin, on each layer's track grid. The counts below are those of the LEF
of signoff-25's views. The pins, their shapes and their order are release
1.4's frozen figures, which the ``[frozen]`` check of signoff-25 found
unchanged at both grades.

=====  =============================================  =====  ===============  ==================  ================
Edge   Ports                                          Pins   Layers           Span                Mean pitch
=====  =============================================  =====  ===============  ==================  ================
North  ``pd_`` (785 in, 50 out), ``clk``, ``rst_n``   837    M5 419, M7 418   x 2.08 to 179.36    0.21 um (0.42 on
                                                                                                  each layer)
South  ``dq_`` (982 out), ``dq_credit``               983    M5 492, M7 491   x 2.08 to 179.36    0.18 um (0.36)
East   ``be_`` (68 in)                                68     M4 34, M6 34     y 5.08 to 66.32     0.90 um (1.80)
West   ``apb_`` (83), ``scan_`` (35)                  118    M4 59, M6 59     y 5.08 to 108.32    0.87 um (1.75)
All                                                   2,006  M4 93, M5 911,
                                                             M6 93, M7 909
=====  =============================================  =====  ===============  ==================  ================

Each pin is a rectangle 0.24 um deep from the die edge, 0.024 um wide on M4
and M5 and 0.032 um on M6 and M7. The predecode slots run in slot order from
west to east along the north edge and the lanes in lane order along the south
edge, with the 46 bits of one slot or lane side by side. The east edge stops
4 um below the predictor row.

=================================  ======  ======  ===================  ==================================
Port                               Edge    Layer   Position (um)        Notes
=================================  ======  ======  ===================  ==================================
``clk``                            North   M7      x 90.51              Centre of the north edge
``rst_n``                          North   M5      x 90.73              Beside ``clk``
``apb_pclk``                       West    M4      y 5.53               South end of the west edge
``apb_presetn``                    West    M6      y 6.42
``scan_in[i]``, ``scan_out[i]``    West    M4, M6  y 8.14 (chain 0) to  Chains 0 to 15, each pair at the
                                                   105.28 (chain 15)    height of its chain's strip (see
                                                                        Scan)
``scan_en``                        West    M6      y 106.13
``scan_in[16]``, ``scan_out[16]``  West    M4, M6  y 107.00, 107.86     Chain 16, on ``apb_pclk``
=================================  ======  ======  ===================  ==================================

The SS model of signoff-25's views (``tekoa_lb.slow.lib``, the same loads at both grades) gives
the loads that the top drives: 19.9 fF on ``clk``, 12.4 fF on ``apb_pclk``, 9.3 fF on
``scan_en`` and up to 29.8 fF on the other inputs (the largest on ``pd_slot[662]``). The port
buffers and trees behind them were built afresh, so these loads differ from release 1.4's. The
constraints assume that each input is driven by ``BUFx4_ASAP7_75t_L`` and that each output
sees 10 fF (see Port budgets).

Supply
------

The supply pins ``VDD`` and ``VSS`` are on M9, 17 vertical shapes each, 1.6 um
wide and running from y 1.071 to 112.329 um. Their pitch is 10.8 um, the
``VSS`` shapes starting at x 2.28 um and the ``VDD`` shapes at x 4.88 um, so
each pair is 1.0 um apart (LEF of signoff-25's views). These are release 1.4's
frozen supply wires, and the ``[frozen]`` check of signoff-25 found M8 and M9
unchanged at both grades. They are the block's top straps, pins along their
whole length, and the top's grid lands on them from above (V9 from the Pad
layer) or continues them on M9 at the same positions. Each of the 34 shapes
should be reached, because the IR-drop figures below treat each one as an
ideal source.

The grid below them, from ``flow/pdn.tcl``, with the pitch of one VDD and VSS
pair:

=====  ============  =========  =========  ===============================================
Layer  Direction     Width      Pitch      Role
=====  ============  =========  =========  ===============================================
M1/M2  along rows    0.018 um   each row   Cell rails
M5     vertical      0.12 um    2.7 um     Straps over the cells
M5     vertical      0.12 um    1.2 um     Over each macro, down to its M4 supply pins
M6     horizontal    0.288 um   5.4 um     Straps
M7     vertical      0.288 um   5.4 um     Straps, shared with signals
M8     horizontal    1.6 um     10.8 um    Mesh
M9     vertical      1.6 um     10.8 um    Mesh, the supply pins
=====  ============  =========  =========  ===============================================

The LEF blocks M1 to M8 over the whole die, from (0, 0) to (181.44, 113.40).
Signals use M1 to M7 and the block's M8 mesh crosses the whole die, so M8 is
blocked as well. M9 holds nothing but the 34 pin shapes, and the top may route
over the block on M9 between them and on the Pad layer.

Clocks
------

``make check-clock`` measures the clock tree of the final layout, one corner a
session, writes the clock report and judges it against 380 ps of insertion and
60 ps of spread at SS (Tekoa-LB requirements, Targets), 70 um of clock gate
reach and 20 ps of SRAM clock offset. ``make signoff`` runs it with each
grade's functional constraints, and in signoff-25 it passed at both. The report
at 1.2 GHz is ``doc/clock_report.txt``. The arrivals do not depend on the
period, so the 1.1 GHz report (``build/checks/clock_tekoa_lb/``) differs only in
the setup columns of its macro table. The figures are late arrivals counted from
the clock port, with the 5% late derate of the constraints and the
``BUFx4_ASAP7_75t_L`` driving cell on the port.

======  ============  ======  =============  =========  ===========  ===========
Corner  Clock         Pins    Earliest (ps)  Mean (ps)  Latest (ps)  Spread (ps)
======  ============  ======  =============  =========  ===========  ===========
SS      ``clk``       13,495  292.2          312.8      330.1        37.9
SS      SRAMs only    36      306.2          312.8      316.9        10.7
SS      ``apb_pclk``  132     148.2          150.0      152.7        4.5
FF      ``clk``       13,495  181.4          194.1      205.8        24.4
FF      SRAMs only    36      188.5          196.2      203.3        14.7
FF      ``apb_pclk``  132     87.2           89.5       92.3         5.1
======  ============  ======  =============  =========  ===========  ===========

The ``clk`` pins are 13,459 flops and the 36 SRAMs. The counts include the 88
spare flops, 72 on ``clk`` and 16 on ``apb_pclk``.

The ``clk`` tree starts at the north-centre pin with a ``BUFx24_ASAP7_75t_L``
root and runs its trunks on M5 to M7 at double width and spacing. The two trees
hold 258 clock gates in flow-J's netlist (x2 to x4, 186 from the RTL and 72
clones placed beside distant groups of their registers), and the widest reach
from a gate to its registers is 61.4 um. ``clk`` reaches each pin through 5 or
6 cells, and ``apb_pclk`` reaches its 132 flops through 4. Each SRAM clock pin
hangs on its own clock gate and a leaf buffer beside it.

No register has a leaf buffer of its own in this layout. The ECO gives one to
a register whose clock pin slew is over 60 ps at SS by the flow's extraction,
and in flow-J's ECO no register clock pin was over it in either round, so no
leaf was split. Clock pin slew at TT is at most 34.9 ps on the flops
(sign-off, on ``u_replay.u_crossbar.g_lane[6].e3_offset[1]``) and 43.9 ps on
the SRAMs (body bank 11 copy A), against 60 ps. The clock pins of the clock
gates reach 50.7 ps (body bank 4's data gate), which no check limits. The SRAM
and gate figures come from ``make report-clock-slew`` on flow-J's layout.

What the top balances
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers.
The top's tree should therefore see each instance's ``clk`` pin as a sink whose
registers are clocked that mean later, about 292 ps at SS and 183 ps at FF,
and likewise about 142 ps and 85 ps behind the ``apb_pclk`` pin. Sign-off
checks that the registers on port paths lie close to that mean. In
signoff-25 the items ``port_skew`` gave the same figures at both grades:

============  ======  =========  ===============================================  =========  ==============
Clock         Corner  Mean       Farthest port register                           Port skew  Port registers
============  ======  =========  ===============================================  =========  ==============
``clk``       SS      292.2 ps   ``u_output.dq_lane_slot[168]``, 306.5 ps         14.4 ps    1,916
``clk``       TT      222.5 ps   ``u_input.port_pc[47]``, 212.0 ps                10.5 ps
``clk``       FF      183.5 ps   ``u_input.g_entry[0].slot_value[12]``, 193.0 ps  9.6 ps
``apb_pclk``  SS      141.5 ps   ``u_sync_apb_reset.sync_stage1``, 144.4 ps       2.9 ps     86
``apb_pclk``  TT      105.6 ps   The same, 108.1 ps                               2.5 ps
``apb_pclk``  FF      85.1 ps    The same, 87.4 ps                                2.3 ps
============  ======  =========  ===============================================  =========  ==============

The limit for ``clk`` is 5% of the period, 45.5 ps at 1.1 GHz and 41.7 ps at
1.2 GHz, and for ``apb_pclk`` it is 500 ps. The clock report lists late
arrivals, which carry the 5% late derate, so its mean for ``clk`` at SS is some
21 ps above sign-off's. The Liberty model carries the tree's delay as
clock-tree-path arcs on both clock pins, so a tree builder that reads the
model sees it too.

SRAM clock pins
~~~~~~~~~~~~~~~

Each SRAM's clock passes its own clock gate, enabled by the chip enable that the
macro samples at that edge, and a leaf buffer beside the pin. Gate, tap and leaf
are chosen for an arrival up to 10 ps before the mean of the flops that the
macro exchanges data with, at SS. The clock report gives each of the 36 macros'
arrival against the mean of those flops, with the worst setup out of it and
hold into it. In signoff-25:

==============================  ==================================  ==================================
Figure                          SS                                  FF
==============================  ==================================  ==================================
Macro clock arrival             306.2 to 316.9 ps                   188.5 to 203.3 ps
Earliest against its flops      -7.4 ps, predictor way 0            -6.0 ps, predictor way 0
Latest against its flops        -0.2 ps, predictor way 3            +8.7 ps, predictor way 3
Macros more than 20 ps away     0                                   0
Worst setup, macro to flop      +76.2 ps at 1.1 GHz and +0.2 ps at
                                1.2 GHz by the report,
                                ``g_bank[15].u_copy_b``
Worst hold, flop to macro                                           +17.1 ps by the report,
                                                                    ``g_bank[7].u_copy_b`` and
                                                                    ``g_bank[12].u_copy_a``, and
                                                                    +12.7 ps in sign-off,
                                                                    ``g_bank[0].u_copy_b``, at both
                                                                    grades
Clock pin slew at TT            16.8 to 43.9 ps (flow-J)
==============================  ==================================  ==================================

The bank names are those of ``u_replay.u_store``. No SRAM clock was moved to
another tap in this layout. In flow-J the ECO brought each SRAM clock that
routing had left outside its window back by a trim of its gate and leaf buffer
(15 in its first round, and one of them again in its second). The report gives
setup only out of each macro. Sign-off's worst setup through a macro runs from
``g_bank[15].u_copy_b`` into lane 14's ``e3_slot[31]``, +89.2 ps at 1.1 GHz
and +13.2 ps at 1.2 GHz, and its worst setup into a macro is +119.2 ps and
+43.2 ps, from ``u_input.read_ptr`` to the address of predictor way 3. The
offsets are internal to the block, and the top sees them only when it times the
block flat.

Resets
------

=================  =========  ============  ==================================
Port               Edge       Domain        Minimum time low
=================  =========  ============  ==================================
``rst_n``          North, M5  ``clk``       4 ``apb_pclk`` periods, 40 ns
``apb_presetn``    West, M6   ``apb_pclk``  4 ``apb_pclk`` periods, 40 ns
=================  =========  ============  ==================================

Both resets are active low and asynchronous at their ports, so the top may
assert and release them at any time. Inside, each port drives only two-flop
synchronizers, one in its own domain and one in the other, and the logic is
reset synchronously from their outputs, because ASAP7 has no scan flop with an
asynchronous reset. Assertion therefore passes through the synchronizer as
well as release, and ``pd_ready``, ``dq_valid`` and ``pd_redirect_valid`` are
low from the third ``clk`` edge after ``rst_n`` falls. Both clocks must run while a reset is held, or
nothing is reset. The minimum length, 4 ``apb_pclk`` periods, is the
specification's (Tekoa-LB interface, Resets), derived from the slower APB side
in the Tekoa-LB plan, Clocks and resets. What each reset alone does at the
ports is in the interface.

The testbench holds each reset for 40 ns, the minimum, from a random point in
the clock period, in its core, APB and both-resets runs (``RESET_MIN_NS`` in
``tb/tekoa_lb_bench.svh``). One APB run holds 80 ns across a transfer, and
power-on holds ``apb_presetn`` for 43 ns and ``rst_n`` for 44.3 ns.

The constraints bound the wire from each reset port to its synchronizers to
one core period of the grade (909 ps or 833 ps, and 833 ps in shift), with the
clock latency ignored and no hold check (``constraints/tekoa_lb.async.sdc``).

Scan
----

Every flop is a scan flop. flow-J's netlist holds 13,591 scan flops and no
other flop, 88 of them spare flops (see Spare cells). They stand in 17 chains,
chains 0 to 15 on ``clk`` and chain 16 on ``apb_pclk``. The chains are stitched
by location after the first global placement, once the spare cells are made,
and each spare flop joins the nearest chain of its clock. ``scan_in[i]`` feeds
chain *i* and ``scan_out[i]`` gives it out. The chain count and clocks are set
in ``flow/settings.tcl`` (``scan_chains``, ``scan_chain_clocks``).

``make check-scan-shift``, which ``make signoff`` runs, traced and shifted the
chains of the final netlist in signoff-25 as below. The pins are on the west
edge, at release 1.4's frozen positions. An inverting chain gives out the
complement of what it was loaded with.

=====  ============  ======  ======  ==================  ==================  ==========
Chain  Clock         Flops   Spares  ``scan_in`` y (um)  ``scan_out`` y      Out
                                                         (um)
=====  ============  ======  ======  ==================  ==================  ==========
0      ``clk``       841     0       8.14, M6            9.04, M4            Inverted
1      ``clk``       841     0       14.27, M4           15.12, M6           Inverted
2      ``clk``       841     16      20.37, M6           21.28, M4           Inverted
3      ``clk``       841     0       27.41, M6           28.28, M4           Inverted
4      ``clk``       841     16      33.52, M4           34.38, M6           Inverted
5      ``clk``       842     0       40.52, M4           41.36, M6           In phase
6      ``clk``       841     0       46.61, M6           47.53, M4           Inverted
7      ``clk``       841     10      52.76, M4           53.65, M6           Inverted
8      ``clk``       841     0       59.77, M4           60.62, M6           Inverted
9      ``clk``       841     8       65.87, M6           66.78, M4           Inverted
10     ``clk``       842     10      72.01, M4           72.91, M6           In phase
11     ``clk``       841     0       79.02, M4           79.89, M6           Inverted
12     ``clk``       841     0       85.14, M6           86.03, M4           Inverted
13     ``clk``       841     12      92.11, M6           92.99, M4           Inverted
14     ``clk``       841     0       98.27, M4           99.15, M6           Inverted
15     ``clk``       842     0       104.40, M6          105.28, M4          In phase
16     ``apb_pclk``  132     16      107.00, M4          107.86, M6          In phase
All                  13,591  88
=====  ============  ======  ======  ==================  ==================  ==========

In shift, ``scan_en`` is 1 and both clocks run at 100 MHz
(``constraints/tekoa_lb.shift.sdc``). No chain mixes the two clocks. The
check loads and unloads each chain with its own pattern in the simulator
(1,692 cycles, zero delay). Shift timing is checked by sign-off. In the shift
mode signoff-25 has setup +312.8 ps at SS and hold +12.0 ps at FF, at both
grades.

``scan_en`` is a static mode pin. Both modes hold it by case analysis, at 0 in
the functional mode and at 1 in shift, so its switching between shift and
capture is not timed. It drives a buffer tree, with 12 loads at the port by
``make check-floorplan`` in signoff-25, to the scan flops and to the test
enables of all 258 clock gates.

Spare cells
-----------

The layout carries spare cells for a later fix that changes metal only. They stand in 44
groups on a grid of about 20 um over the core, each group of two ``NAND2``, two ``NOR2``, two
inverters, an ``XOR2``, an ``AO22``, an ``OAI21``, a ``BUFx4``, two scan flops
(``SDFHx1``) and a tie-low cell, all RVT. The mix, the grid and the rule that picks each
group's clock are in the Tekoa-LB plan, Spare cells. ``make check-spares``, which ``make
signoff`` runs, judges the groups, ties, clocks and reach on the routed layout, and in
signoff-25 it gave:

=================================  ==============================================================
Figure                             signoff-25
=================================  ==============================================================
Groups                             44, 8 of them with ``apb_pclk`` flops (``spare_0_0`` to
                                   ``spare_0_5``, ``spare_1_3`` and ``spare_1_4``, in the two
                                   western columns), 36 with ``clk`` flops
Cells                              572: 440 gates, 88 flops, 44 ties
Area                               76.3 um2, 0.75% of the 10,164.1 um2 of standard cells
Flops                              72 on ``clk`` in chains 2, 4, 7, 9, 10 and 13, and 16 on
                                   ``apb_pclk`` in chain 16
Farthest logic cell from a group   17.1 um (the plan asks for 25 um at most)
Power on the workload at TT        0.10 mW of the library power at 1.1 GHz and 0.11 mW at
                                   1.2 GHz, in sign-off's power runs
=================================  ==============================================================

Every gate input and every flop's D input is on the group's own tie-low net, and the gate
outputs are open, so the spares do nothing in operation. The flops are not idle in test. Each
takes its clock from the tree like any other register and sits in a scan chain of its clock,
so the top's clock trees and scan see 88 flops more than the RTL has. The figures in Clocks
and Scan include them. A spare flop shifts like any other and captures 0.

The gates, the ties and the tie nets are ``dont_touch`` in the block's database
(``flow/spare_cells.tcl``), so that the block's repair and buffer removal leave them. The flops
are left free, since a ``dont_touch`` flop would stop the tree builder. Neither the netlist nor
the SDC that the top receives carries ``dont_touch``. A top that optimizes across the block
with ``tekoa_lb.v`` must set it on the spare gates, ties and tie nets itself, because gates
with open outputs look like dead logic to an optimizer.

Each cell is named ``spare_<column>_<row>_<kind><index>``, with columns 0 to 8 from west to
east, rows 0 to 5 from south to north, kinds ``nand``, ``nor``, ``inv``, ``xor``, ``ao``,
``oai``, ``buf``, ``flop`` and ``tie``, and indexes from 0 (``spare_4_0_nand1``). A grid
point that fell on a macro or channel was moved off it, or dropped where another group stood
within 10 um, so ten column and row pairs have no group. ``make picture-spares`` draws the
groups by clock into ``doc/layout_spares.png``, which signoff-25 redrew from this layout.

A fix picks the spares near its logic by a name query, such as ``get_cells spare_*_nand*``,
and by their placement. It moves the inputs it needs from the tie onto its own nets and
connects the outputs. The cells stay where they are, so only metal and vias change. A spare
flop taken this way keeps its clock, balanced with the rest of its tree, and its place in the
chain. No spare is in use in this layout.

APB port
--------

The APB port is a 32-bit slave on ``apb_pclk`` with a 12-bit byte address,
holding the enables (``CTRL``, with ``NO_BLOCK`` in bit 3), the confidence
threshold, the least trip count (``MIN_TRIP`` at 0x030) and seven event
counters. The block takes the cycle after the setup phase as the access phase
and does not read ``apb_penable``, so the master must raise ``apb_penable`` in
that cycle, as the APB protocol requires. Writes to the configuration
registers and reads of the counters cross to the core and complete within 16
``apb_pclk`` cycles. Such an access ends with ``apb_pslverr`` if it overlaps a
core reset. The register map and the error cases are in the Tekoa-LB
interface, Registers.

``apb_penable``, ``apb_paddr[1:0]`` and ``apb_pwdata[31:12]`` are not read, so
their timing does not matter to the block. ``MIN_TRIP`` reads
``apb_pwdata[11:0]``, and each bit read has a port buffer. The registers run of
the testbench checks ``MIN_TRIP``, and signoff-25 ran it on the RTL and on both
gate-level netlists at both grades. The ``NO_BLOCK`` runs under ``tests/``
(its cases in the registers, blocks, core reset and APB reset runs) and the
``MIN_TRIP`` run there (17 cases) passed in signoff-25 at 0.909 and 0.833 ns.

Port budgets
------------

``make views`` hands off the constraints of each mode as
``tekoa_lb.func.sdc`` and ``tekoa_lb.shift.sdc``. They are written from the
final layout by ``flow/views_sdc.tcl`` and are self-contained, with times in ps
and loads in fF. They hold the clocks with their uncertainty (27 ps setup,
8 ps hold), propagated clocks, the derates (5% on cells and nets, 10% on the
SRAMs), the case analysis on ``scan_en``, the driving cell and load of each
port, the port delays and the exceptions.

The port delays that the top must meet are those of
``constraints/tekoa_lb.ports.sdc``, derived in the Tekoa-LB plan, Timing
budgets. An input delay is the latest time, after the clock edge at the block's
mean register arrival (see Clocks), at which the top delivers the signal to the
pin. An output delay is the time that the top needs from the pin to its own
capturing register, counted to the next edge at the same point. The minimum
delays are all zero.

======  ===================================  ============  ==================  ======================
Mode    Ports                                Clock         Outside, 1.1 GHz    Inside, after 27 ps
                                                           and 1.2 GHz         uncertainty
======  ===================================  ============  ==================  ======================
func    ``dq_`` outputs and ``dq_credit``    ``clk``       590 ps, 542 ps      292 ps, 264 ps
func    ``pd_`` inputs and outputs           ``clk``       410 ps, 376 ps      472 ps, 430 ps
func    ``be_`` inputs                       ``clk``       455 ps, 417 ps      427 ps, 389 ps
func    ``apb_`` inputs and outputs          ``apb_pclk``  5,000 ps            4,973 ps
func    ``scan_in`` and ``scan_out`` 0 to    ``clk``       454.5 ps, 416.5 ps  427.5 ps, 389.5 ps
        15, ``scan_en``
func    ``scan_in[16]``, ``scan_out[16]``,   ``apb_pclk``  5,000 ps            4,973 ps
        ``scan_en``
shift   Every port                           Its clock,    5,000 ps            4,973 ps
                                             10 ns
======  ===================================  ============  ==================  ======================

Each grade's functional constraints are its own file:
``constraints/tekoa_lb.func.sdc`` at 909 ps and
``constraints/tekoa_lb_1200mhz.func.sdc`` at 833 ps. Both source the same
clocks, ports and crossings files, and both grades share
``constraints/tekoa_lb.shift.sdc``.

The ``be_squash_valid`` and ``be_squash_tag`` inputs also reach the D inputs of
``dq_valid`` and ``pd_redirect_valid`` through logic in the same cycle, within
the same inside budget (427 ps at 1.1 GHz, 389 ps at 1.2 GHz). Each input is
assumed to be driven by ``BUFx4_ASAP7_75t_L`` and each output to see 10 fF.

The two clocks are asynchronous. Each crossing between them is bounded to one
core period of the grade (909 or 833 ps, and 833 ps in shift) with the clock
latency ignored and the hold check removed, and so are the reset ports
(``constraints/tekoa_lb.async.sdc``). The top needs the same
treatment for the wires that feed ``rst_n`` and ``apb_presetn``.

In the handed-off SDC each port delay counts from a named reference pin, the
clock pin of the register nearest the mean arrival of its clock. In signoff-25's
views this is ``u_checkpoint.g_entry[25].value[48]`` for ``clk`` and
``u_apb_regs.cfg_data[7]`` for ``apb_pclk``, in both modes and at both grades. These
are internal register clock pins, so the handed-off SDC applies with the netlist
and SPEF, not with the Liberty model, which has no such pins. The pin follows
the extraction and the corner, and at SS sign-off's own extraction in
signoff-25 picks ``u_replay.u_lanes.e1_lane_index[28]`` for ``clk`` and
``u_apb_regs.state[0]`` for ``apb_pclk``, at both grades. With the Liberty
model the top times the port paths from the model's arcs, which count from the
block's clock pins and hold the tree's delay.

Power and IR drop
-----------------

Sign-off measured the power of the workload run (``test=workload``, seed 11,
6,781.5 ns at 1.1 GHz and 7,001.5 ns at 1.2 GHz) in the functional mode at TT,
and ``make signoff-replay``, which ``make signoff`` runs, measured it over the
workload's replay window alone (3,844.6 to 6,503.4 ns at 1.1 GHz and 3,548.2 to
6,726.9 ns at 1.2 GHz). ``power_mw`` holds the specification's macro estimates,
which sign-off adds for the drop. The library power leaves them out.

==================================================================  ==========  ==========  ==========  ==========
Part                                                                Workload    Workload    Replay      Replay
                                                                    1.1 GHz     1.2 GHz     1.1 GHz     1.2 GHz
==================================================================  ==========  ==========  ==========  ==========
Standard cells (clock tree, registers, logic, hold cells, spares)   18.2 mW     20.0 mW     18.1 mW     20.5 mW
SRAMs, from their Liberty (gated clocks)                            34.4 mW     32.7 mW     67.4 mW     55.5 mW
Library power, the design's own                                     52.5 mW     52.7 mW     85.5 mW     76.0 mW
SRAMs, the specification's estimates (32 body and 4 predictor)      60.0 mW     65.6 mW     60.0 mW     65.6 mW
``power_mw``, with the estimates                                    112.5 mW    118.3 mW    145.5 mW    141.6 mW
==================================================================  ==========  ==========  ==========  ==========

The estimates are 1.5 mW per body macro and 3 mW per predictor macro at
1.1 GHz, and 1.64 mW and 3.28 mW at 1.2 GHz, scaled by the clock. Of the
library power, 4.7 mW is leakage at both grades, 4.6 mW of it in the SRAMs, and
the spare cells take 0.10 mW at 1.1 GHz and 0.11 mW at 1.2 GHz. With gated
clocks the average depends on the workload, and a long replay is the sustained
case. In a replay of a body of 16 instructions or more, both copies of every
bank are enabled every cycle. The bench's replay window holds 2,416 cycles of
steady replay in its 2,925 core cycles at 1.1 GHz, but 2,049 in 3,816 at
1.2 GHz, so at 1.2 GHz the window's SRAM power and drop are lower than those of
a replay that never pauses. At 0.7 V the workload draws about 161 mA per
instance at 1.1 GHz and 169 mA at 1.2 GHz, and the replay window 208 mA and
202 mA. Sign-off notes that the activity comes from a run without cell delays,
so glitch power is left out, and that the SRAMs' power is only what their
Liberty and the power settings state, so the power and the IR drop are
estimates.

The static IR drop of signoff-25, against 3% of 0.7 V (21 mV) on each rail:

========================  =====  ==========  =======  ================================================
Power window              Rail   Drop        mV       Worst point
========================  =====  ==========  =======  ================================================
Workload, 1.1 GHz         VDD    1.3513 %    9.46     ``g_bank[3].u_copy_a`` at (48.12, 52.656) um
Workload, 1.1 GHz         VSS    1.2506 %    8.75     ``g_bank[9].u_copy_a`` at (74.36, 52.656) um
Workload, 1.2 GHz         VDD    1.3344 %    9.34     ``g_bank[3].u_copy_a`` at (48.12, 52.656) um
Workload, 1.2 GHz         VSS    1.2567 %    8.80     ``g_bank[5].u_copy_b`` at (55.2, 40.368) um
Replay window, 1.1 GHz    VDD    2.1143 %    14.8     ``g_bank[3].u_copy_a`` at (48.12, 52.656) um
Replay window, 1.1 GHz    VSS    1.9503 %    13.7     ``g_bank[9].u_copy_a`` at (74.36, 52.656) um
Replay window, 1.2 GHz    VDD    1.8171 %    12.7     ``g_bank[3].u_copy_a`` at (48.12, 52.656) um
Replay window, 1.2 GHz    VSS    1.6806 %    11.8     ``g_bank[9].u_copy_a`` at (74.36, 52.656) um
========================  =====  ==========  =======  ================================================

The analysis is static, with an ideal supply on each of the 17 M9 pin shapes of
each rail. Whatever the top's grid drops before the pins, or any difference
between the shapes, adds to these figures. The top should budget with the
replay window's figures at its grade. If the 3% is to hold for the sum of both
levels, the top's share at 1.1 GHz is 0.89% (6.2 mV) on VDD and 1.05% (7.3 mV)
on VSS. At 1.2 GHz the window's figures would leave 1.18% (8.3 mV) and 1.32%
(9.2 mV), but that window pauses its replay more often, so no share has been
measured at 1.2 GHz for a replay that never pauses.

Timing model
------------

``tekoa_lb.slow.lib`` and ``tekoa_lb.fast.lib`` model the block at its ports.
The top should keep the following in mind when it times with them.

* The SRAM views of the kit are typical only, so any figure that passes
  through an SRAM is an estimate at both corners.
* The model carries the block's derates, 5% on cells and nets and 10% on the
  SRAMs. The top must not derate the instance again.
* The ``minimum_period`` of ``clk`` in signoff-25's models (833.1 ps at SS and
  656.1 ps at FF, at both grades) and of ``apb_pclk`` (1,087.7 ps and 534.9 ps)
  includes the block's 27 ps setup uncertainty. The port setup and hold arcs
  carry no uncertainty, so the uncertainty that the top sets is the only one on
  the port paths. At SS the ``clk`` figure is 0.1 ps over the 833 ps period of
  the 1.2 GHz grade, so a top that checks the model's minimum period at that
  grade will flag it, although sign-off's own extraction reads setup +13.2 ps
  there (see Views).
* The writer leaves out exceptions with ``-to`` or ``-through``, and says that
  the model may then be too tight. Paths that the block bounds across its two
  clocks are therefore timed as ordinary paths. At the ports this shows on
  ``rst_n`` and ``apb_presetn``, which have setup arcs to both clocks and no
  hold arcs, where the block's constraints set a bound of one core period
  (909 or 833 ps).
* The model is of the functional mode only. ``scan_en`` is held at 0 and has
  no arc, only its pin load. The ``scan_in`` and ``scan_out`` arcs are those of
  the functional mode at the ``clk`` period, not of shift. Shift timing at the
  top needs the netlist with the shift SDC.
* Each corner's model was written in a session with only that corner's
  libraries loaded, since with both loaded the fast model took the slow
  clock-to-output and hid hold misses. Both were written from constraints
  without ``set_driving_cell`` on the clock ports, so that the drive does not
  count into each arc.

The block keeps hold margin inside for flat timing at the top. In signoff-25
the worst hold inside the block is +12.0 ps at FF at both grades, on the data
input of ``u_pass.x2_lane_slot[369]`` from ``u_pass.x1_slot[369]``, and the
worst into a macro is +12.7 ps, the address of ``g_bank[0].u_copy_b``. The
flow's ECO rounds on the extracted routes run while an end is under 12 ps by
the router's figure, and mend such ends to 15 ps and the SRAM input pins to
17 ps (``flow/settings.tcl``), because sign-off reads hold a few ps worse than
the router (+12.0 ps in signoff-25 against +15.0 ps after flow-J's ECO). Hold
inside a block reads a few ps worse in flat timing at the top than when the
block is timed alone, and the model cannot show that loss. If the top's margin
is under that figure, the top should be timed flat, with both netlists and both
sets of SPEF.

Not checked
-----------

* The LEF's pin access was tested in a small top only. The read-back places
  one instance, unrotated, 20 um inside an otherwise empty die and finds
  access points on every pin. No wire was routed to a pin, and no neighbouring,
  mirrored or rotated instance was tried. The LEF states no ``SYMMETRY``.
* The GDS is copied and not read back by ``make views``, and its SRAM cells are
  empty. Sign-off's DRC in signoff-25 ran its deck on 46 of the die's 228
  windows at each grade and did not judge 57,546 markers in 13 rules that stock
  blocks also break. Its LVS traced metal and vias to the cells' pins and extracted no
  devices, since the kit has no LVS deck.
* The LEF has no antenna data. The kit has no antenna rules, and sign-off's
  antenna check does not apply (signoff-25).
* Flat timing of the top has not been run, and the Liberty model has not been
  compared with timing of the netlist. Its read-back only links it, counts its
  pins and arcs, times it and compares the corners.
* SRAM timing and power come from typical-only views, and the SRAM power
  includes the specification's estimates.
* The power is that of one workload run at each grade, without glitches. At
  1.2 GHz the replay window is steady replay for only 54% of its cycles (83% at
  1.1 GHz), so no figure covers unbroken replay at that grade. The IR drop is
  static only, and no dynamic drop or electromigration was checked.
* The shift check runs at zero delay. The switching of ``scan_en`` is not
  timed, no capture timing other than the functional mode's was run, and no
  test patterns were generated, so there is no fault coverage. Sign-off's
  equivalence compares with ``scan_en`` at 0 and leaves the ``scan_out`` ports
  out, so the chains, spare flops included, are checked by the shift check
  alone.
* No reset shorter than 40 ns was tried, nor a reset with a stopped clock,
  which the design does not support.
* No fix has been made with the spare cells yet. No metal-only change has been
  routed on them, and no top-level flow has been tried on whether it keeps
  them.
* Copy b of bank 15 is written and clocked but never read, since a lane reads
  copy b only at body indexes up to 14. Its data reaches no output, and its
  gate still opens on reads across a body end.
