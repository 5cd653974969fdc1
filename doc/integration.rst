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
release 1.4's ``CTRL.NO_BLOCK`` into the RTL and changes the output stage's
data select (plan, Release 2.0), so that every cell is placed afresh. The top
takes each grade's own SDC and timing model (see Views); the GDS, LEF, netlist
and SPEF are the same for both. Where a section below gives release 1.4's
figures (signoff-19) and says so, release 2.0's recorded run renews them.

Each figure names the run or report it comes from. The layout handed off is that of
release 1.4, the layout of signoff-19, a whole sign-off run (``make signoff
SIGNOFF_ARGS=--record`` at commit fbf0d10, ``runs/signoff_run19.rst``) with the ECO's
configuration, ``signoff/tekoa_lb_no_block.toml``. Release 1.4 adds ``CTRL`` bit 3,
``NO_BLOCK`` (interface specification, Registers, as patched by ``eco/spec.patch``): while it
is set, a redirecting squash of a replay bundle blocks no loop. It is a metal-only change on
release 1.3's routed database. Every cell of release 1.3 stands where it stood, with the same
master, and the fill, the clock tree, the pins and their order and the outline are unchanged;
34 spare cells were taken into use and 73 nets rewired on M1 to M7 (see Spare cells). What the
top sees change is the register bit, the timing views' figures below, and the netlist and
parasitics of those nets. The LEF's pins and obstructions, the GDS's base layers and M8 and M9,
and the scan chains' order are release 1.3's. Where a section below gives signoff-17's figures
for the clock trees, port skew, scan, drop, power or DRC, signoff-19 measured the same within
0.1 ps or the figures' last digit (``apb_pclk``'s spread at SS 12.4 ps against 12.5, its FF
insertion 124.2 ps against 124.1), with two exceptions given where they stand: the views'
read-back and the worst data slew (288 ps against 286 ps at SS, within 320 ps).

Release 1.4.1 hands off the same layout. It changes the testbench, which now
takes its windows and the replay window's times from its own clock period, the
README and CI, and adds a trial of the 1.2 GHz grade that builds no layout for
hand-off. Its recorded run, signoff-21 (``runs/signoff_run21.rst``), rebuilt release 1.3's
base and release 1.4's ECO layout byte for byte, and the views, the clock
report and every figure below stand for it as written. The one figure that
moves is the replay window's power, whose window now starts and ends at the
simulation's times, 0.454 ns earlier than the cycle counts gave (146.0 mW against 145.9 mW, and the same drop).

Release 1.3 is commit 7874b49, the layout of signoff-17
(``runs/signoff_run17.rst``, ``runs/release_1_3.rst``). It is a re-spin from the RTL that put
release 1.2's ``MIN_TRIP`` into the RTL and 44 groups of spare cells into the layout; every cell
was placed afresh, with the die, the pins and their order, the macros and the power grid from the
same frozen outline and scripts.

Release 1.2 is commit 548aba8. It added ``MIN_TRIP`` as a functional ECO on
release 1.1's routed database, signed off in signoff-15 (commit 9d7bfdc,
``runs/signoff_run15.rst``), and its release run rebuilt the same layouts from a clean
checkout, byte for byte, and ended SIGNOFF PASS (``runs/release_1_2.rst``). Where these notes
compare, release 1.2's figures are those of signoff-15. Release 1.1 (commit f1e8d81, signoff-12) gates each SRAM's clock when the macro is idle; its figures stay in
``runs/signoff_run12.rst`` and ``runs/release_1_1.rst``. Release 1.0's figures are kept in
``runs/release_1_0.rst`` and come from commit ffd0b86. The clock report is
``doc/clock_report.txt``, renewed from signoff-21 (the same layout as signoff-19).

Views
-----

``make views-grades`` writes the hand-off views of the final layout for each
grade into ``build/flow/views/tekoa_lb/`` (1.1 GHz) and
``build/flow/views/tekoa_lb_1200mhz/`` (1.2 GHz), by ``make views`` with the
grade's functional constraints. The layout, netlist, SPEF and LEF in the two
folders are the same files; the SDC of each mode and the timing models are the
grade's own. It never rebuilds the layout, so ``make final gds`` has to come
first. The rules are in ``views.mk`` and ``grades.mk`` and the sessions in
``flow/views_abstract.tcl``, ``flow/views_model.tcl``, ``flow/views_sdc.tcl``
and ``flow/views_check.tcl``. Each view but the GDS is read back by the kind
of tool that takes it, and ``make views-fails`` shows each read-back failing on
copies with planted faults. CI runs both.

======================  ==========================================  ==========================================
File                    Contents                                    Read back
======================  ==========================================  ==========================================
``tekoa_lb.gds``        Layout, a copy of the flow's merged GDS     Not read back
``tekoa_lb.lef``        Abstract: size, signal and supply pins,     By the router with a one-instance wrapper
                        obstructions                                of the netlist's ports, then placed in a
                                                                    small top for pin access
``tekoa_lb.slow.lib``   Timing model at SS (0.63 V, 100 C),         Linked into the wrapper and timed
                        functional mode
``tekoa_lb.fast.lib``   Timing model at FF (0.77 V, 0 C),           As the SS model; each registered output
                        functional mode                             must also be faster than at SS
``tekoa_lb.v``          Final netlist, without taps, fill or        Timed with both SPEF files and each mode's
                        supply connections                          SDC
``tekoa_lb.slow.spef``  Parasitics for SS, the router's extraction  Every driver with a load annotated
``tekoa_lb.fast.spef``  Parasitics for FF, the same extraction      As above
``tekoa_lb.func.sdc``   Constraints of the functional mode, as the  Must be self-contained, define both
                        final layout resolves them                  clocks and time paths
``tekoa_lb.shift.sdc``  Constraints of the shift mode, likewise     As above
======================  ==========================================  ==========================================

The read-back of signoff-19's views (``make views FLOW=build/eco/flow``, which ``make signoff``
runs on the ECO's layout) gave:

=================================  =========================================================
Read-back                          Result on signoff-19 (release 1.3's signoff-17 in brackets)
=================================  =========================================================
Netlist, SPEF and func SDC         61,156 cells (the same), 2,006 ports; setup +17.7 ps at SS
                                   (+17.7), hold +13.0 ps at FF (+13.0)
Netlist, SPEF and shift SDC        Setup +362.8 ps at SS (+363.3), hold +13.0 ps at FF
                                   (+13.0)
LEF                                181.440 x 113.400 um; 2,006 signal pins; ``VDD`` and
                                   ``VSS`` with 17 shapes each on M9; obstructions on M1
                                   to M8; access found on every pin (all unchanged)
Liberty, each corner               2,006 pins and 3,968 arcs (the same); clock to output
                                   over the 1,083 outputs 288.2 to 1,210.0 ps at SS and
                                   160.9 to 589.3 ps at FF (288.0 to 1,153.0 and 160.8 to
                                   565.8 ps)
=================================  =========================================================

The latest outputs are ``apb_prdata``, which a read of the registers held on the APB side
drives with no wait state through the read logic, in the 10 ns ``apb_pclk`` period. In release
1.4 ``apb_prdata[3]`` takes ``NO_BLOCK`` through spare gates beside the register file, and the
latest clock to output of the model at SS rose from 1,153.0 ps to 1,210.0 ps; the read-back
does not print which output that is. The
two SPEF files have the same content, because the kit has one set of RC rules. The corners
therefore differ only in the cell libraries. Sign-off extracts the layout again, and in
signoff-19, as in signoff-17, it reads the worst hold at FF as +10.1 ps, against +13.0 ps by the
flow's own extraction of the handed-off SPEF, and setup at SS as +32.1 ps against +17.7 ps.

The GDS holds the two SRAM masters as empty cells, since the kit has no layout
for them, and the GDS merge (``flow/gds_merge.py``) allows empty cells for
them alone. The top's GDS merge has to treat them the same way.

Outline and macros
------------------

The top places the block as a 1.6:1 rectangle. The outline was frozen at RTL
freeze by ``flow/outline.py`` in ``flow/outline_frozen.json``, and the LEF has
the same size.

====================  ==========================================================
Item                  Figure
====================  ==========================================================
Die                   181.44 x 113.40 um, 1.600:1, 20,575.3 um2, origin at the
                      lower-left corner
Core                  179.28 x 111.24 um, 1.08 um inside the die on each side
Rows                  412 rows of 0.27 um, 3,320 sites of 0.054 um
====================  ==========================================================

``flow/macros.tcl`` computes the macro positions from the core and the
floorplan settings in ``flow/settings.tcl``. In the final DEF of signoff-17
(``build/flow/6_final.def``) the 36 macros stand where release 1.2 had them:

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
of signoff-17 (``build/flow/views/tekoa_lb.lef``), whose pins, shapes and order are those of
release 1.2's LEF.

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

The SS model of signoff-17 (``tekoa_lb.slow.lib``) gives the loads that the top drives:
23.0 fF on ``clk``, 2.6 fF on ``apb_pclk``, 12.5 fF on ``scan_en`` and up to 19.2 fF on
the other inputs (the largest on ``pd_slot``). The port buffers and trees behind them were
built afresh, so these loads differ from release 1.2's. The constraints assume that
each input is driven by ``BUFx4_ASAP7_75t_L`` and that each output sees 10 fF
(see Port budgets).

Supply
------

The supply pins ``VDD`` and ``VSS`` are on M9, 17 vertical shapes each, 1.6 um
wide and running from y 1.071 to 112.329 um. Their pitch is 10.8 um, the
``VSS`` shapes starting at x 2.28 um and the ``VDD`` shapes at x 4.88 um, so
each pair is 1.0 um apart (LEF of signoff-17, the same as release 1.2's). They are the block's top straps,
pins along their whole length, and the top's grid lands on them from above
(V9 from the Pad layer) or continues them on M9 at the same positions. Each
of the 34 shapes should be reached, because the IR-drop figures below treat
each one as an ideal source.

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

``make check-clock`` measures the clock tree of the final layout, one corner
a session, and writes ``build/checks/clock/clock_report.txt``. ``make signoff`` runs it, and
for signoff-19's layout it gave the figures below (``doc/clock_report.txt``). The counts
include the 88 spare flops. They are late arrivals counted from the clock port,
with the 5% late derate of the constraints and the ``BUFx4_ASAP7_75t_L``
driving cell on the port. The limits are 380 ps of insertion and 60 ps of
spread at SS (Tekoa-LB requirements, Targets).

======  ============  ======  =============  =========  ===========  ===========
Corner  Clock         Pins    Earliest (ps)  Mean (ps)  Latest (ps)  Spread (ps)
======  ============  ======  =============  =========  ===========  ===========
SS      ``clk``       13,488  317.0          330.2      356.2        39.2
SS      SRAMs only    36      324.3          330.2      338.5        14.2
SS      ``apb_pclk``  136     180.0          182.4      192.4        12.4
FF      ``clk``       13,488  190.9          201.4      221.2        30.2
FF      SRAMs only    36      193.1          204.1      213.4        20.4
FF      ``apb_pclk``  136     112.8          115.1      124.2        11.3
======  ============  ======  =============  =========  ===========  ===========

signoff-17 gave the same but for ``apb_pclk`` (earliest 179.9 ps and spread 12.5 ps at SS,
mean 115.0 ps and latest 124.1 ps at FF). Release 1.2's tree (signoff-15) reached 13,422 ``clk`` pins with 353.3 ps at most and 44.5 ps
of spread at SS, and 114 ``apb_pclk`` pins with 196.6 ps and 23.6 ps.

The ``clk`` tree starts at the north-centre pin with a ``BUFx24_ASAP7_75t_L``
root and runs its trunks on M5 to M7 at double width and spacing. The two
trees hold 248 clock gates (x2 to x5, LVT and SLVT, 186 from the RTL and 62 clones
placed beside distant groups of their registers), and ``clk`` reaches each
sink through 6 to 8 cells. Each SRAM clock pin hangs on its own clock gate and
a leaf buffer beside it. ``apb_pclk`` enters at the south end of the west edge
and reaches its 136 registers (114 in release 1.2) through 5 cells. Clock pin slew at
TT is at most 33.3 ps on the flops (sign-off) and 43.6 ps on the SRAMs
(``make report-clock-slew`` on signoff-17's layout), against 60 ps.

What the top balances
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers.
The top's tree should therefore see each instance's ``clk`` pin as a sink whose
registers are clocked that mean later, about 304 ps at SS and 187 ps at FF,
and likewise about 172 ps and 109 ps behind the ``apb_pclk`` pin. Sign-off
checks that the registers on port paths lie close to that mean. In
signoff-17 the items ``port_skew`` gave:

============  ======  =========  ==================================  ===========  ========  ==============
Clock         Corner  Mean       Farthest port register              Port skew    Limit     Port registers
============  ======  =========  ==================================  ===========  ========  ==============
``clk``       SS      303.9 ps   ``u_input.port_slot[511]``,         22.5 ps      45.5 ps   1,916
                                 326.4 ps
``clk``       TT      228.8 ps   ``u_input.port_slot[404]``,         15.9 ps      45.5 ps
                                 244.7 ps
``clk``       FF      186.7 ps   The same, 199.7 ps                  13.0 ps      45.5 ps
``apb_pclk``  SS      171.6 ps   ``u_sync_apb_reset.sync_stage1``,   4.2 ps       500 ps    85
                                 175.8 ps
``apb_pclk``  TT      132.0 ps   The same, 136.3 ps                  4.4 ps       500 ps
``apb_pclk``  FF      109.4 ps   The same, 113.8 ps                  4.4 ps       500 ps
============  ======  =========  ==================================  ===========  ========  ==============

In signoff-15 the means were 300.0 ps and 185.1 ps for ``clk`` and 173.1 ps and 101.6 ps for
``apb_pclk`` (SS and FF), with a port skew of 14.1 ps for ``clk`` at SS. The clock report
lists late arrivals, which carry the 5% late derate, so its mean for ``clk`` at SS is some
26 ps above sign-off's. The Liberty model carries the tree's delay as clock-tree-path arcs on
both clock pins, so a tree builder that reads the model sees it too.

SRAM clock pins
~~~~~~~~~~~~~~~

Each SRAM's clock passes its own clock gate, enabled by the chip enable that the
macro samples at that edge, and a leaf buffer beside the pin. Gate, tap and leaf
are chosen for an arrival up to 10 ps before the mean of the flops that the
macro exchanges data with, at SS. The clock report gives each of the 36 macros'
arrival against the mean of those flops, with the worst setup out of it and
hold into it. On signoff-17's layout (release 1.2's signoff-15 in brackets):

==============================  ==================================  ==================================
Figure                          SS                                  FF
==============================  ==================================  ==================================
Macro clock arrival             324.3 to 338.5 ps (312.9 to 330.4)  193.1 to 213.4 ps (191.0 to 205.8)
Earliest against its flops      -9.0 ps, ``g_bank[1].u_copy_b``     -9.3 ps, ``g_bank[1].u_copy_b``
                                (-9.2)                              (-6.6)
Latest against its flops        +6.8 ps, predictor way 1 (-0.4)     +11.2 ps, ``g_bank[8].u_copy_b``
                                                                    (+5.1)
Macros more than 20 ps away     0 (0)                               0 (0)
Worst setup, macro to flop      +84.5 ps by the report,
                                ``g_bank[14].u_copy_a`` (+17.9)
Worst hold, flop to macro                                           +13.3 ps by the report,
                                                                    +10.1 ps in sign-off,
                                                                    ``g_bank[10].u_copy_b``
                                                                    (+13.2, +10.3)
Clock pin slew at TT            16.0 to 43.6 ps (19.8 to 42.4)
==============================  ==================================  ==================================

The bank names are those of ``u_replay.u_store``. The offsets are internal to
the block, and the top sees them only when it times the block flat. The report gives setup
only out of each macro. Sign-off's worst setup in signoff-17, +32.1 ps at SS, runs into a
macro, from ``u_input.entry_valid[0]`` to the address of predictor way 1. Release
1.0 had macros from 25.5 ps early to 17.0 ps late at SS, three of them more
than 20 ps early.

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
909 ps, with the clock latency ignored and no hold check
(``constraints/tekoa_lb.async.sdc``).

Scan
----

All 13,588 flops are scan flops in 17 chains, 88 of them spare flops (see Spare cells). The
chains are stitched by location after the first global placement, once the spare cells are
made, and each spare flop joins the nearest chain of its clock. ``scan_in[i]`` feeds chain *i*
and ``scan_out[i]`` gives it out. The chain count and clocks are set in ``flow/settings.tcl``
(``scan_chains``, ``scan_chain_clocks``). ``make check-scan-shift``, which ``make signoff``
runs, traced and shifted the chains of signoff-17's netlist as follows (release 1.2 had 835 to
847 flops in each ``clk`` chain and 114 in chain 16). The pins are on the west edge, and an
inverting chain gives out the complement of what it was loaded with.

=====  ============  ======  ======  ==================  ==================  ==========
Chain  Clock         Flops   Spares  ``scan_in`` y (um)  ``scan_out`` y      Out
                                                         (um)
=====  ============  ======  ======  ==================  ==================  ==========
0      ``clk``       840     0       8.14, M6            9.04, M4            In phase
1      ``clk``       841     0       14.27, M4           15.12, M6           Inverted
2      ``clk``       841     16      20.37, M6           21.28, M4           Inverted
3      ``clk``       841     0       27.41, M6           28.28, M4           Inverted
4      ``clk``       840     8       33.52, M4           34.38, M6           In phase
5      ``clk``       841     8       40.52, M4           41.36, M6           Inverted
6      ``clk``       841     0       46.61, M6           47.53, M4           Inverted
7      ``clk``       841     12      52.76, M4           53.65, M6           Inverted
8      ``clk``       840     0       59.77, M4           60.62, M6           In phase
9      ``clk``       841     14      65.87, M6           66.78, M4           Inverted
10     ``clk``       841     4       72.01, M4           72.91, M6           Inverted
11     ``clk``       841     0       79.02, M4           79.89, M6           Inverted
12     ``clk``       840     0       85.14, M6           86.03, M4           In phase
13     ``clk``       841     4       92.11, M6           92.99, M4           Inverted
14     ``clk``       841     0       98.27, M4           99.15, M6           Inverted
15     ``clk``       841     0       104.40, M6          105.28, M4          Inverted
16     ``apb_pclk``  136     22      107.00, M4          107.86, M6          In phase
All                  13,588  88
=====  ============  ======  ======  ==================  ==================  ==========

In shift, ``scan_en`` is 1 and both clocks run at 100 MHz
(``constraints/tekoa_lb.shift.sdc``). No chain mixes the two clocks. The
check loads and unloads each chain with its own pattern in the simulator
(1,690 cycles, zero delay). Shift timing is checked by sign-off. In the shift mode
signoff-17 has setup +380.4 ps at SS and hold +10.1 ps at FF.

``scan_en`` is a static mode pin. Both modes hold it by case analysis, at 0 in
the functional mode and at 1 in shift, so its switching between shift and
capture is not timed. It drives a buffer tree, with 13 loads at the port by
``make check-floorplan``, to the scan flops and to the test enables of all 248 clock gates.

Spare cells
-----------

The layout carries spare cells for a later fix that changes metal only. They stand in 44
groups on a grid of about 20 um over the core, each group of two ``NAND2``, two ``NOR2``, two
inverters, an ``XOR2``, an ``AO22``, an ``OAI21``, a ``BUFx4``, two scan flops
(``SDFHx1``) and a tie-low cell, all RVT. The mix, the grid and the rule that picks each
group's clock are in the Tekoa-LB plan, Spare cells. ``make check-spares``, which
``make signoff`` runs, gave on signoff-17's layout:

=================================  ==============================================================
Figure                             signoff-17
=================================  ==============================================================
Groups                             44, 11 of them near the APB register file with ``apb_pclk``
                                   flops, 33 with ``clk`` flops
Cells                              572: 440 gates, 88 flops, 44 ties
Area                               76.3 um2, 0.77% of the 9,975.8 um2 of standard cells
Flops                              66 on ``clk`` in chains 2, 4, 5, 7, 9, 10 and 13, and 22 on
                                   ``apb_pclk`` in chain 16
Farthest logic cell from a group   17.3 um (the plan asks for 25 um at most)
Power on the workload at TT        0.09 mW of the library power, in sign-off's power run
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
within 10 um, so ten column and row pairs have no group. ``doc/layout_spares.png``
(``make picture-spares``, signoff-17's layout) draws the groups by clock.

A fix picks the spares near its logic by a name query, such as ``get_cells spare_*_nand*``,
and by their placement. It moves the inputs it needs from the tie onto its own nets and
connects the outputs. The cells stay where they are, so only metal and vias change. A spare
flop taken this way keeps its clock, balanced with the rest of its tree, and its place in the
chain.

Release 1.4 is such a fix (Tekoa-LB plan, Release 1.4). It takes 34 spares into use in seven
groups: 30 gates and a ``BUFx4`` build the new logic, and three flops hold ``CTRL.NO_BLOCK``
(``spare_1_4_flop1`` on ``apb_pclk``), its bit of the configuration word
(``spare_1_5_flop1``, ``apb_pclk``) and the core's copy (``spare_1_3_flop1``, ``clk``). These
keep their spare names in the netlist, the SPEF and the SDC that the top receives, so a top
that names the registers of ``CTRL`` finds the new bit under those names. The other 494 spares,
20 flops on ``apb_pclk`` and 65 on ``clk`` among them, are left for a later fix
(``make eco-spare-report`` lists the stock by group).

APB port
--------

The APB port is a 32-bit slave on ``apb_pclk`` with a 12-bit byte address,
holding the enables, the confidence threshold, the least trip count
(``MIN_TRIP`` at 0x030, an ECO in release 1.2 and part of the RTL from release 1.3) and seven
event counters. The
block takes the cycle after the setup phase as the access phase and does not
read ``apb_penable``, so the master must raise ``apb_penable`` in that cycle,
as the APB protocol requires. Writes to the configuration registers and reads
of the counters cross to the core and complete within 16 ``apb_pclk`` cycles.
Such an access ends with ``apb_pslverr`` if it overlaps a core reset. The
register map and the error cases are in the Tekoa-LB interface, Registers.

``apb_penable``, ``apb_paddr[1:0]`` and ``apb_pwdata[31:12]`` are not read, so
their timing does not matter to the block. ``MIN_TRIP`` reads ``apb_pwdata[11:0]``, where
release 1.1 read ``apb_pwdata[2:0]`` only, and each bit read has a port buffer. The registers
run of the testbench checks ``MIN_TRIP``, with the three cases that release 1.2's own run left
out, and signoff-17 ran it on the RTL and on both gate-level netlists.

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
the same 427 ps. Each input is assumed to be driven by ``BUFx4_ASAP7_75t_L``
and each output to see 10 fF.

The two clocks are asynchronous. Each crossing between them is bounded to one
core period of the grade (909 or 833 ps, and 833 ps in shift) with the clock
latency ignored and the hold check removed, and so are the reset ports
(``constraints/tekoa_lb.async.sdc``). The top needs the same
treatment for the wires that feed ``rst_n`` and ``apb_presetn``.

In the handed-off SDC each port delay counts from a named reference pin, the
clock pin of the register nearest the mean arrival of its clock. On signoff-17's layout
this is ``u_pass.x1_slot[176]`` for ``clk`` and ``u_apb_regs.word_q[1]`` for ``apb_pclk``
(``u_input.g_entry[1].slot_value[534]`` and ``u_apb_regs.word_q[8]`` in release 1.2), in both
modes. These are internal register clock pins, so the
handed-off SDC applies with the netlist and SPEF, not with the Liberty model,
which has no such pins. The pin follows the extraction and the corner, and at
SS signoff-17 picks ``u_replay.u_crossbar.g_lane[3].e2_offset[1]`` for ``clk``
and the same ``u_apb_regs.word_q[1]`` for ``apb_pclk``. With the Liberty model the top
times the port paths from the model's arcs, which count from the block's clock
pins and hold the tree's delay.

Power and IR drop
-----------------

Sign-off measured the power of the workload run (``test=workload``, seed 11,
6,781.5 ns) in the functional mode at TT, in signoff-17. ``power_mw`` holds the
specification's macro estimates, which sign-off adds for the drop. The library
power leaves them out.

==================================================================  ==========  ==========  ==========
Part                                                                1.0         signoff-15  signoff-17
==================================================================  ==========  ==========  ==========
Standard cells (clock tree, registers, logic, hold cells, spares)   19.6 mW     18.1 mW     18.7 mW
SRAMs, from their Liberty (gated clocks from 1.1)                   112.1 mW    34.4 mW     34.4 mW
Library power, the design's own                                     131.7 mW    52.5 mW     53.1 mW
SRAMs, the specification's estimates (32 x 1.5 mW and 4 x 3 mW)     60.0 mW     60.0 mW     60.0 mW
``power_mw``, with the estimates                                    191.7 mW    112.5 mW    113.1 mW
==================================================================  ==========  ==========  ==========

Of the 53.1 mW, 4.7 mW is leakage, 4.6 mW of it in the SRAMs, and the spare cells take
0.09 mW. Release 1.1 (signoff-12) had the same figures as signoff-15. With gated
clocks the average depends on the workload, and a long replay is the sustained
case: in a replay of a body of 16 instructions or more, both copies of every
bank are enabled every cycle. Over the workload's replay window alone
(3,845.1 to 6,503.9 ns, ``make signoff-replay``, which ``make signoff`` runs) sign-off
measured 145.9 mW with the estimates (85.9 mW by the libraries) in signoff-17, against
145.7 mW in signoff-15. At 0.7 V that is about 162 mA per instance on the workload and
208 mA over the replay window. Sign-off notes
that the activity comes from a run without cell delays, so glitch power is
left out, and that the SRAMs' power is only what their Liberty and the power
settings state, so the power and the IR drop are estimates.

The static IR drop of signoff-17, against 3% of 0.7 V (21 mV) on each rail, is within a
hundredth of a percent of signoff-15's:

==================  =====  ==========  =======  ================================================
Power window        Rail   Drop        mV       Worst point
==================  =====  ==========  =======  ================================================
Workload            VDD    1.3511 %    9.46     ``g_bank[3].u_copy_a`` at (48.12, 52.656) um
Workload            VSS    1.2513 %    8.76     ``g_bank[9].u_copy_a`` at (74.36, 52.656) um
Replay window       VDD    2.1139 %    14.8     ``g_bank[3].u_copy_a`` at (48.12, 52.656) um
Replay window       VSS    1.9514 %    13.7     ``g_bank[9].u_copy_a`` at (74.36, 52.656) um
==================  =====  ==========  =======  ================================================

The grid is that of release 1.0, which dropped 2.53% at the workload and 2.56%
at the replay window. The analysis is static, with an ideal supply on each of
the 17 M9 pin shapes of each rail. Whatever the top's grid drops before the
pins, or any difference between the shapes, adds to these figures. The top
should budget with the replay window's figures: if the 3% is to hold for the
sum of both levels, the top's share is 0.89% (6.2 mV) on VDD and 1.05%
(7.3 mV) on VSS.

Timing model
------------

``tekoa_lb.slow.lib`` and ``tekoa_lb.fast.lib`` model the block at its ports.
The top should keep the following in mind when it times with them.

* The SRAM views of the kit are typical only, so any figure that passes
  through an SRAM is an estimate at both corners.
* The model carries the block's derates, 5% on cells and nets and 10% on the
  SRAMs. The top must not derate the instance again.
* The ``minimum_period`` of ``clk`` in signoff-17's models (891.4 ps at SS, 682.5 ps at
  FF; 904.7 ps at SS in release 1.2) and of ``apb_pclk`` (1,208.2 ps and 591.7 ps) includes the
  block's 27 ps setup uncertainty. The port setup and hold arcs carry no uncertainty, so the
  uncertainty that the top sets is the only one on the port paths.
* The writer leaves out exceptions with ``-to`` or ``-through``, and says that
  the model may then be too tight. Paths that the block bounds across its two
  clocks are therefore timed as ordinary paths. At the ports this shows on
  ``rst_n`` and ``apb_presetn``, which have setup arcs to both clocks and no
  hold arcs, where the block's constraints set a 909 ps bound.
* The model is of the functional mode only. ``scan_en`` is held at 0 and has
  no arc, only its pin load. The ``scan_in`` and ``scan_out`` arcs are those of
  the functional mode at the ``clk`` period, not of shift. Shift timing at the
  top needs the netlist with the shift SDC.
* Each corner's model was written in a session with only that corner's
  libraries loaded, since with both loaded the fast model took the slow
  clock-to-output and hid hold misses. Both were written from constraints
  without ``set_driving_cell`` on the clock ports, so that the drive does not
  count into each arc.

The block keeps hold margin inside for flat timing at the top. In signoff-17
the worst hold inside the block is +10.1 ps at FF, into ``g_bank[10].u_copy_b`` of the body
store (release 1.2 had +10.3 ps into ``g_bank[12].u_copy_a``, release 1.1 +10.2 ps into
``u_predictor.g_way[2].u_ram``, release 1.0 +10.1 ps). The flow's last repair rounds on the
extracted routes mend every end under 12 ps by the router's figure to 13 ps
(``flow/settings.tcl``), because sign-off reads hold a few ps worse than the router
(+13.0 ps against +10.1 ps in signoff-17). Hold inside a block reads a few ps
worse in flat timing at the top than when the block is timed alone, and the
model cannot show that loss. If the top's margin is under that figure, the top
should be timed flat, with both netlists and both sets of SPEF.

Not checked
-----------

* The LEF's pin access was tested in a small top only. The read-back places
  one instance, unrotated, 20 um inside an otherwise empty die and finds
  access points on every pin. No wire was routed to a pin, and no neighbouring,
  mirrored or rotated instance was tried. The LEF states no ``SYMMETRY``.
* The GDS is copied and not read back by ``make views``, and its SRAM cells are
  empty. Sign-off's DRC of signoff-17 ran its deck on 46 of the die's 228
  windows and did not judge 54,824 markers in 13 rules that stock blocks also
  break (53,623 in signoff-15). Its LVS traced metal and vias to the cells' pins and extracted no
  devices, since the kit has no LVS deck.
* The LEF has no antenna data. The kit has no antenna rules, and sign-off's
  antenna check does not apply (signoff-17).
* Flat timing of the top has not been run, and the Liberty model has not been
  compared with timing of the netlist. Its read-back only links it, counts its
  pins and arcs, times it and compares the corners.
* SRAM timing and power come from typical-only views, and the SRAM power
  includes the specification's estimates.
* The power is that of one workload run, without glitches. The IR drop is
  static only, and no dynamic drop or electromigration was checked.
* The shift check runs at zero delay. The switching of ``scan_en`` is not
  timed, no capture timing other than the functional mode's was run, and no
  test patterns were generated, so there is no fault coverage. Sign-off's
  equivalence compares with ``scan_en`` at 0 and leaves the ``scan_out`` ports
  out, so the chains, spare flops included, are checked by the shift check
  alone.
* No reset shorter than 40 ns was tried, nor a reset with a stopped clock,
  which the design does not support.
* The power, IR drop, port skew, DRC and LVS figures above are signoff-17's,
  a whole sign-off run at commit 71c3ab1 (release 1.2's, signoff-15, where
  marked). The release run of 7874b49 rebuilt the same layout and gave the
  same figures (``runs/release_1_3.rst``).
* No fix has been made with the spare cells yet. ``make check-spares`` checks
  their groups, ties, clocks and reach on the routed layout, but no metal-only
  change has been routed on them, and no top-level flow has been tried on
  whether it keeps them.
* Copy b of bank 15 is written and clocked but never read, since a lane reads
  copy b only at body indexes up to 14. Its data reaches no output, and its
  gate still opens on reads across a body end.
