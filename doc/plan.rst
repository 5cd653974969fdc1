Tekoa-LB plan
=============

Tekoa-LB is the loop-stream buffer of one core's front end. It sits between
predecode and the decode queue, and most of the time it simply passes each
predecode bundle through. When the loop predictor is confident about a short
backward branch, the block copies one iteration of the loop body into its body
store, holds predecode off, and replays the remaining iterations from the store
at one bundle per cycle. Each bundle is packed with as many instructions as
there are lanes, so a four-instruction loop goes out four iterations at a time.
On the last counted iteration the back branch is sent as not taken and the
front end is redirected to the exit.

The block is one flat level, ``tekoa_lb``, in ASAP7 at 1.1 GHz (909 ps). It
holds 36 SRAM macros from the kit and about 46,000 cells at 16 lanes, with no
hardened partition, so there is one sign-off configuration and one limits file.
What is seen at the ports and registers is specified in the Tekoa-LB interface,
and we refer to its sections rather than repeat them. This document says how the
block is built and derives its sizes and margins. A figure that a flow run has
measured is given with that run and its commit, and a figure that no run has
measured yet is called an estimate.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Contents and operation
   * - Loop predictor
     - 4 ways of 256 sets, one ``fakeram7_256x34`` macro per way, indexed by PC
       bits 9:2. An entry holds valid, a 16-bit tag (PC bits 25:10), a 12-bit
       trip count, a 3-bit confidence and a 2-bit age, 34 bits in all. It is
       looked up with the first predicted-taken short backward branch of a
       predecode bundle. A trainer counts iterations of retired backward
       branches in flops and writes the predictor once per loop execution.
       After a core reset a sweep clears the 256 sets.
   * - Capture writer
     - Writes one iteration of the body into both copies of the body store
       while it passes through. Since ``pd_pc`` is always 64-byte aligned, each
       bundle is rotated by bits 5:2 of the loop start *S*, so that body
       instruction *i* lands in bank *i* mod 16, row *i* div 16. A capture that
       is not straight-line up to the back branch is abandoned.
   * - Body store
     - 16 banks in two copies (A and B), 32 ``fakeram_32x46`` macros. The row
       address is {loop slot, body row}, 3 + 2 bits, which gives 8 loops of up
       to 64 instructions. A loop directory in flops holds, for each loop slot,
       *S*, the length *L*, the constants *q* and *r* below and a live bit.
       The live bits are registered each cycle from the replay flag and slot
       of every checkpoint entry in the outstanding window, less the
       pass-through bundle in x1, whose entry is written only at the end of
       that cycle. Writes happen only in pass-through and reads only in
       replay.
   * - Iteration sequencer
     - Holds offset (6 bits, body index of lane 0), iteration (6 bits) and
       remaining trips (12 bits), and steps them once per cycle.
   * - Lane crossbar
     - Gives each lane one of the 32 macro outputs, and stamps it with its PC
       offset and iteration tag.
   * - Checkpoint queue
     - 32 entries of flops, indexed by bundle tag. A replay bundle's entry is
       written as the bundle is issued and a pass-through bundle's in x1, the
       cycle after. Entries are freed in order by retire and read by a squash
       and by the loop directory's liveness.
   * - APB register file
     - Enables, the confidence threshold and the event counters, in the
       ``apb_pclk`` domain, with a toggle handshake to the core.

The lane count ``LANES`` is the sizing parameter, 8 to 16, planned at 16. The
16 predecode slots and the 16 banks do not change with it. Below 16 lanes,
pass-through packs the valid slots into lanes in order and takes a second cycle
only when more than ``LANES`` slots are valid (Tekoa-LB interface,
Pass-through). Everything below is sized for 16 lanes unless it says otherwise.

Size
~~~~

We first estimated the block at about 80,000 cells with about 8,000 flops.
Synthesis at 16 lanes, the top of the range, gave far fewer cells but more
flops. The lane crossbar and the capture rotation came out smaller than
estimated, and the replay engine, the checkpoint queue and the predecode input
stage hold most of the flops.

===============================  ==============  ===============  ========================
Figure                           First estimate  Measured         Run
===============================  ==============  ===============  ========================
Cells, synthesized               about 80,000    45,780           synth-1, commit e7a6492
Cells, frozen netlist                            46,127           signoff-6, commit 464b456
Cells, final netlist                             46,131           signoff-8, commit 77f0b80
Flops                            about 8,000     13,325           synth-1, commit e7a6492
Scan flops, routed                               13,455           signoff-8, commit 77f0b80
Cells placed and routed                          60,686           signoff-8, commit 77f0b80
Standard-cell area               9,500 um2       7,550 um2        synth-1, commit e7a6492
Standard-cell area, final                        9,981.7 um2      signoff-8, commit 77f0b80
Cells, synthesized, 1.3                          46,353           signoff-17, commit 71c3ab1
Scan flops, routed, 1.3                          13,588           signoff-17, 88 of them spares
Cells placed and routed, 1.3                     60,922           signoff-17, 572 of them spares
Standard-cell area, final, 1.3                   9,975.8 um2      signoff-17, 76.3 um2 of spares
===============================  ==============  ===============  ========================

The planned size is therefore about 46,000 cells at 16 lanes, in place of the
80,000 first estimated. The sign-off limits set the block's cell figure at
twice the planned size, 92,000 cells.

Replay
~~~~~~

When a loop is entered we compute *q* = ``LANES`` div *L* and *r* = ``LANES``
mod *L*. Each cycle the offset moves on by *r* and wraps at most once, and the
iteration and remaining counts move by *q*, or by *q* + 1 when the offset
wrapped. That is the whole one-cycle recurrence, and it is what lets one bundle
leave per cycle.

As an example take the interface's five-instruction body with *N* = 10, whose
replay starts at iteration 2. With 16 lanes *q* = 3 and *r* = 1.

=======  ======  =========  =========  ==========================================
Bundle   Offset  Iteration  Remaining  Lanes
=======  ======  =========  =========  ==========================================
1        0       2          8          Iterations 2 to 4, then offset 0 of 5
2        1       5          5          Offsets 1 to 4 of 5, iterations 6 and 7,
                                       offsets 0 and 1 of 8
3        2       8          2          Offsets 2 to 4 of 8 and iteration 9. The
                                       back branch in lane 7 ends the loop
=======  ======  =========  =========  ==========================================

For a body of 16 or more, lane *j* reads body index offset + *j* from copy A
up to the end of the body, and index offset + *j* - *L* from copy B after it.
Copy B is only ever read at row 0. For a body under 16 every lane reads row 0
of copy A. Take *L* = 20 at offset 10. Lanes 0 to 9 read indices 10 to 19 from
copy A, which is banks 10 to 15 in row 0 and banks 0 to 3 in row 1. Lanes 10
to 15 read indices 0 to 5 from copy B, banks 0 to 5 in row 0. Bank 0 is needed
at two rows in one cycle, which is why the store keeps two copies. The lane
selects, iteration tags and offsets depend only on the sequencer state, so they
are computed a stage ahead of the data.

Squash
~~~~~~

The checkpoint entry of a bundle holds its kind, its restart PC and the state
to restore. For a replay bundle the restart PC is *S* and the state is the
sequencer's at the start of that bundle. For a pass-through bundle the restart
PC is that of the bundle's first valid instruction, not the block address, and
the state is the loop's iteration count *k*. A clear squash restores the entry
of its bundle *T* and restarts at *T*, from the body store or by
``pd_redirect``. A redirecting squash keeps *T*, which holds the mispredicted
branch, discards only younger bundles and continues at tag *T* + 1. A
redirecting squash of a replay bundle also blocks lookups of that loop's branch
until the trainer next writes its entry. Without that, a loop whose trip count
has grown would be cut short again at the old count on each entry. The outcomes
at the ports are specified in the Tekoa-LB interface, Squash and retire.

Pipeline
--------

The ``pd_``, ``be_`` and ``apb_`` inputs are registered at the port before any
logic. The one exception is the squash, which also acts unregistered on two
output registers, as described below. Each ``dq_`` output comes straight from a
flop and ``dq_credit`` goes straight into one, because the decode queue takes
590 ps of the cycle outside. A bundle takes a credit and a tag when it is
issued, so nothing after issue ever stalls.

The replay path, counted in clock edges from the sequencer register:

====  ======================================================================
Edge  Stage
====  ======================================================================
e0    Sequencer holds the state of bundle *n*. Its next state is computed
      in this cycle, and so are the per-bank addresses.
e1    Addresses in the address registers above and below each macro column.
      Lane selects, iteration tags and offsets registered.
e2    Macros sample the address. Read data follows about 240 ps later
      (218 ps typical plus the 10% derate on the typical-only views).
e3    Crossbar result registered in the south band.
e4    Output registers drive the ``dq_`` ports.
====  ======================================================================

Pass-through and replay bundles meet at the output stage. The pass-through path
is the shorter one, so when replay ends we wait until the replay stages are
empty before the first pass-through bundle goes out, and order is kept.

Squash to re-sent bundle
~~~~~~~~~~~~~~~~~~~~~~~~

The squash latency counts from the squash cycle *a*, the cycle in which
``be_squash_valid`` is high. Edge *a* ends that cycle.

========  ==============================================================
Edge      Step
========  ==============================================================
*a*       Squash registered at the port. The unregistered squash also
          clears the D inputs of ``dq_valid`` (for the discarded tags)
          and ``pd_redirect_valid``, so nothing discarded leaves after
          the squash cycle.
*a* + 1   Checkpoint of *T* read into the sequencer (e0 of the re-sent
          bundle). It is issued at once, on the reserve credit if the
          decode queue is full.
*a* + 2   e1, address registers.
*a* + 3   e2, macros sample the address.
*a* + 4   e3, crossbar registered.
*a* + 5   e4, the re-sent bundle is on the ``dq_`` ports in cycle
          *a* + 6.
========  ==============================================================

That is six cycles against the limit of seven (Tekoa-LB requirements, Known
risks). Without the reserve credit a
full queue would hold the re-send until its first returned credit, one cycle
more. We keep that cycle as margin and add no stage to the crossbar, which
must therefore close between e2 and e3. A clear squash of a pass-through bundle
needs only the port register and the checkpoint read before
``pd_redirect_valid`` can be driven, and a redirecting squash the same before
``pd_ready`` rises, which fits well inside the bound.

Credit loop
~~~~~~~~~~~

The decode queue starts with 8 credits (``DQ_CREDITS``). Issue looks at the
registered ``dq_credit`` as well as the counter, which makes the round trip 7
cycles.

=======  =================================================================
Edge     Step
=======  =================================================================
0        Bundle *n* issued, one credit taken.
1 to 4   e1 to e4. The bundle is on the ports in cycle 5.
5        The decode queue takes it, and returns a credit in cycle 6 at
         the earliest.
6        ``dq_credit`` registered at the port.
7        Issue sees the registered credit and uses it for bundle *n* + 7.
=======  =================================================================

Seven credits are therefore in flight at one bundle per cycle. Ordinary issue
needs two available credits, so the eighth stays in reserve for the first
bundle after a squash. A bundle discarded before the port gives its credit back
inside the block. The workload of signoff-8 (commit 77f0b80) kept up 1.0
bundle per cycle over its replay window of 2,416 cycles, 15.97 instructions per
cycle.

Clocks and resets
-----------------

============  ============  ===========  =======================================
Clock         Port          Functional   Shift
============  ============  ===========  =======================================
``clk``       ``clk``       909 ps       10 ns
``apb_pclk``  ``apb_pclk``  10 ns        10 ns, asynchronous to ``clk`` in both
============  ============  ===========  =======================================

The two domains meet only in the APB register file. Configuration goes to the
core through a toggle handshake with two-flop synchronizers, and a counter
comes back as a snapshot held stable under the same handshake.

``rst_n`` and ``apb_presetn`` are asynchronous at their ports. Each goes
through a two-flop synchronizer in its own domain and is synchronous after it,
because ASAP7 has no scan flop with an asynchronous reset. Each domain also
sees the other's reset through a synchronizer. The minimum reset length follows
from the APB side, the slower one. A core reset that starts just after an
``apb_pclk`` edge is seen by the APB domain's synchronizer at the third edge at
worst, and one more edge clears that side's half of each handshake. Both resets
must therefore be held for 4 ``apb_pclk`` periods, 40 ns, which is just over 44
``clk`` periods at 1.1 GHz and 48 at 1.2 GHz.

A counter read whose reply has been captured on the APB side waits three more
``apb_pclk`` cycles before it completes, and ends with ``pslverr`` if the
synchronized core reset appears in that time. Three cycles cover the
worst-case delay of that synchronizer, and a core reset that began before the
capture is caught. What each reset alone does at the ports is in the Tekoa-LB
interface, Resets.

Modes
-----

=========  ===========  =========  ============  ==========================================
Mode       ``scan_en``  ``clk``    ``apb_pclk``  Port budgets
=========  ===========  =========  ============  ==========================================
``func``   0            909 ps     10 ns         By interface, as in the next section
``shift``  1            10 ns      10 ns         All ports at 50% of their clock
=========  ===========  =========  ============  ==========================================

All flops are scan flops. Clock gates sit behind a wrapper around the kit's
integrated clock gate, with its test enable on ``scan_en``. There are 17
chains, 16 on ``clk`` and one on ``apb_pclk``. We first expected about 500
flops in a core chain, out of about 8,000. The first routed layout traced
chains of 83 to 828 flops, 13,325 in all (checks-1, commit 0709d0e), and
signoff-8 shifts 13,455 flops through its 17 chains of 81 to 836 (commit 77f0b80). With
``MIN_TRIP`` and the spare flops, signoff-17 shifts 13,588 through chains of 136 to 841
(commit 71c3ab1), 88 of them spares. The chains are stitched by location after the first
global placement, once the spare cells are made. A chain
never mixes the two clocks and never ends on the first stage of a
synchronizer.

Timing budgets
--------------

The targets are those of the Tekoa-LB requirements, Targets. Setup is checked at
SS (0.63 V, 100 C) and hold at FF, with 27 ps setup and 8 ps hold uncertainty on
both clocks. Cells and nets get a 5% OCV derate and the macros 10%, because
their views are typical only. SLVT cells may make up at most 32% of the cells,
and LVT cells are not limited.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, which takes
the tree's insertion delay out of them. What stays is the distance of each port
register's clock from that mean. For example, a ``dq_`` output register
clocked 15 ps after the mean has 277 ps left instead of 292, which is why port
registers are kept near the mean. The outside minimum delays are zero. An
input register clocked after the mean therefore needs that much delay on its
input path, plus its hold time and 8 ps.

=================================  ==========  ==================================
Ports                              Outside     Inside, after 27 ps uncertainty
=================================  ==========  ==================================
``dq_`` outputs and ``dq_credit``  590 ps      292 ps
``pd_`` inputs and outputs         410 ps      472 ps
``be_`` inputs                     455 ps      427 ps
``apb_``                           5,000 ps    4,973 ps
Scan ports on ``clk``, ``func``    454.5 ps    427.5 ps
Scan ports in ``shift``            5,000 ps    4,973 ps
=================================  ==========  ==================================

The ``be_squash_valid`` and ``be_squash_tag`` inputs are the one place where a
port feeds logic before a register. Their path to the D inputs of ``dq_valid``
and ``pd_redirect_valid`` has the 427 ps inside budget. Those two registers,
and the tag compare in front of them, therefore sit in the east half of the
block, near the back end's pins.

Inside the block
~~~~~~~~~~~~~~~~

The time available to each replay stage at SS, before the clock-to-output and
setup of its flops:

===========================  ================================================  =======
Path                         Derivation                                        Time
===========================  ================================================  =======
e0 to e1, sequencer to       909 - 27                                          882 ps
address registers
e1 to e2, address            909 - 27 - 50 macro setup - 20 early macro clock  812 ps
registers to macros
e2 to e3, macros to          909 - 27 - 240 macro read                         642 ps
crossbar registers
e3 to e4                     909 - 27                                          882 ps
e4 to the ``dq_`` pins       Port budget                                       292 ps
===========================  ================================================  =======

The e0 to e1 path is long in distance rather than logic. The sequencer sits
east of the array and its state fans out to the address registers of all 32
macros, up to about 100 um away. The e2 to e3 path has the least time. Each of
the 16 lanes selects one of 32 macro outputs, and the read data has to reach
lanes spread along the whole south edge. The 240 ps read time rests on the
typical macro model, so it is still an estimate.

The worst setup path recorded in the runs is a different one, from the
registered squash tag into the replay engine's lane constants (place-1 and
signoff-3). The final layout of signoff-8 (commit 77f0b80) closes setup at SS
with +72.7 ps, on a path from an output register to its port, and +74.4 ps
from flop to flop. Hold at FF closes with +10.1 ps, into a body SRAM. Release 1.3's layout
(signoff-17, commit 71c3ab1) closes setup at SS with +32.1 ps, from a lookup's entry flop into
a predictor SRAM's address, and hold at FF with +10.1 ps, again into a body SRAM.

The two clocks are asynchronous. Each crossing, and each reset port, is bounded
by ``set_max_delay`` of one core period with the hold check removed.

Floorplan
---------

Outline
~~~~~~~

The top places the block as a 1.6:1 rectangle, so it is the die, not the core,
that has that aspect. The die is sized so that cells, taps and macros fill 62%
of the core at the start. The areas are those of the netlist synthesized from
the frozen RTL, with each flop counted at the size of its scan twin, since the
swap follows the floorplan. The RTL was frozen at commit 21894e9. The
predictor's eight lookup blocks came after it, for a failing bench run (commits
122b987 and ac16458, and 464b456 for their key registers), so the outline is
derived from the netlist of commit 464b456.

=====================  ====================  ============================================
Item                   Figure                Basis
=====================  ====================  ============================================
Cells                  46,127                Frozen netlist
Cell area              8,648.96 um2          Flops at the size of their scan twins
Macros                 3,679.31 um2          32 x ``fakeram_32x46`` and
                                             4 x ``fakeram7_256x34``
Taps                   about 55.17 um2       One tap in each row every two tap
                                             distances, and about one end cell a row
Total                  12,383.4 um2
Core area needed       19,973 um2            12,383.4 / 0.62
Die height             113.48 um             (1.6 H - 2.16) (H - 2.16) = 19,973, with
                                             a 1.08 um margin on each side
Core height            111.24 um             Snapped to 412 rows of 0.27 um, an even
                                             number
Core width             179.28 um             Snapped to 3,320 sites of 0.054 um, the
                                             count that keeps the die nearest 1.6:1
Core                   179.28 x 111.24 um
Die                    181.44 x 113.40 um    1.600:1, 20,575.3 um2
Starting utilization   62.1%                 12,383.4 / (179.28 x 111.24)
=====================  ====================  ============================================

The sign-off limits hold the die area between 20,500 and 20,720 um2 and the
aspect between 1.592 and 1.608, as goals. Our first estimate, 9,500 um2 of
cells for 80,000 cells, gave a core of 185.1 x 115.7 um. The netlist is smaller,
so the die is too.

Up to signoff-6 the outline script made the core 1.6:1 instead. For this
netlist that gave a core of 178.74 x 111.78 um in a die of 180.90 x 113.94 um,
which is 1.588:1 and lies outside the aspect goal. The layouts of signoff-5 and
signoff-6 were built on that outline, and the earlier runs on outlines derived
the same way from earlier netlists.

The outline is written by ``flow/outline.py`` into ``flow/outline_frozen.json``,
which the floorplan reads as it is. The macro and pin placement
(``flow/macros.tcl`` and ``flow/pins.py``) take the die and core from the
outline, so no other file holds these figures. The body array and the predictor
row keep about 2,000 um2 free for channels and keep-outs, so the cells see a
local density of about 61% at the start. That is an estimate, since the checks
measure only the utilization over the whole core (62.08% at the start on the
signoff-8 layout, commit 77f0b80).

Placement
~~~~~~~~~

North is at the top. The APB and scan pins are on the west edge and the back
end's on the east.

::

    +----------------------------------------------+-----------------+
    | capture writer and predecode registers       | loop predictor  |
    |                                              | 4 macros        |
    |            +------------------------+        +-----------------+
    |            | body store             |                          |
    |  APB       | 4 rows of 8 columns    |  sequencer and           |
    |  register  | of 32x46 macros        |  checkpoint queue        |
    |  file      +------------------------+                          |
    |                                                                |
    | lane crossbar and output registers, lanes 0 to 15 west to east |
    +----------------------------------------------------------------+

* The body store is an array of 4 rows by 8 columns, 75.6 x 48.0 um, west of
  centre. A column holds two banks, and the two copies of a bank sit next to
  each other. Columns are mirrored in pairs so that their pin edges face one
  shared channel of 6 um, kept free of cells. The width is 8 x 6.08 um of
  macros, 4 channels of 6 um and 3 gaps of 1 um between pairs, and the height
  is 4 x 11.2 um of macros and 3 gaps of 1.08 um.
* The address registers sit above and below each column.
* The capture writer and the predecode input registers form a band along the
  north edge, over the array.
* The lane crossbar and output registers fill the band south of the array,
  with the lanes in order along the south edge.
* The four predictor macros stand in a row in the north-east corner, flush
  with the core's north and east edges and 5 um apart, next to the lookup
  logic and the retire inputs.
* The array ends 21.0 um west of the predictor. That is a 3 um keep-out
  beside each of them, a 14 um row between, the shortest that still gets
  taps, and 1 um to spare.
* The sequencer and checkpoint queue sit east of the array, between the squash
  inputs and the address registers.
* The APB register file and its synchronizers sit on the west side.

The floorplan script computes the macro positions from the core, so they
follow the outline. For the 181.44 x 113.40 um die they are:

=====================  ==================  ==================
Macros                 x                   y
=====================  ==================  ==================
Body array             33.0 to 108.6 um    34.9 to 82.9 um
Predictor row          129.6 to 180.4 um   70.3 to 112.3 um
=====================  ==================  ==================

The signal pins of a macro are all on M4 along one long edge, 100 on each body
macro and 79 on each predictor macro. The busiest horizontal cut through a pair
of columns carries the read data of six macros and the write data of one bank
per column, about 370 wires. The pair is 18.2 um wide and offers about 700
vertical tracks on M3, M5 and M7 once the supply straps are taken out, which
makes the cut about half full. Read data that the channel cannot carry goes
over the macros on M5 and M7, between the straps of the macro grid. Pass-through data
for the lanes south of the array also crosses it on those layers.

These wire and track counts are still estimates. The trial global route of
place-1 (commit 6ac8aa3) had no overflow, but put its tightest area in the
body-array channels near (63, 80) um, at 126% of what detailed routing can
fill. Detailed routing left no violations in signoff-6 (commit 464b456, on the
previous outline), nor in signoff-8 (commit 77f0b80).

Pins
~~~~

Pin counts are taken from the port list in the Tekoa-LB interface. ``clk`` and
``rst_n`` are at the centre of the north edge, and the scan ports are with the
APB port on the west edge.

=====  ======================================  =========  =========  ======  ============
Edge   Ports                                   16 lanes   8 lanes    Layers  Mean spacing
=====  ======================================  =========  =========  ======  ============
North  ``pd_``, ``clk``, ``rst_n``             837        837        M5, M7  0.21 um
South  ``dq_``                                 983        519        M5, M7  0.18 um
East   ``be_``                                 68         68         M4, M6  0.90 um
West   ``apb_``, ``scan_``                     118        118        M4, M6  0.87 um
=====  ======================================  =========  =========  ======  ============

The spacing is that of 16 lanes on the 181.44 x 113.40 um die. The pin
placement spreads the north and south pins over the core width less 1 um at
each end (177.28 um), the west pins over the core height less 4 um at each end
(103.24 um), and the east pins from 4 um above the core's south edge to 4 um
below the predictor row (61.24 um). With the north and south pins split
between two layers, each layer has a pin every 0.36 to 0.42 um, which is 7 or
more M5 tracks and 5 or more M7 tracks, so the edges have room. The slot pins
run in slot order along the north edge, and the lane pins in lane order along
the south edge. A pass-through slot then travels roughly straight down the
block.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only the supply. The grid starts from
M1 and M2 rails along the rows and then alternates direction upwards.

=====  ===========  ===========  ==========================================
Layer  Direction    Pitch        Role
=====  ===========  ===========  ==========================================
M1/M2  horizontal   each row     Cell rails
M5     vertical     2.7 um       Straps over the cells
M5     vertical     1.2 um       Macro grid over each macro, tied to the
                                 macro's M4 supply pins
M6     horizontal   5.4 um       Straps
M7     vertical     5.4 um       Straps, shared with signals
M8     horizontal   10.8 um      Mesh, 1.6 um wide
M9     vertical     10.8 um      Mesh, 1.6 um wide, the block's supply pins
=====  ===========  ===========  ==========================================

The pitches are those of one net pair. The M9 straps are pins along their
whole length, where the chip's grid lands on them from above.

IR-drop estimate
~~~~~~~~~~~~~~~~

Static drop is judged at the typical corner, 0.7 V, where the 3% limit is 21 mV
on each of VDD and VSS. The macro figures are the specification's estimates. The
cells' power is not known until the workload runs on the netlist, so we assume
20 mW for them, spread over the core less the macros and about 2,000 um2 of
channels.

===========================  =========  ===========  ==========  ===============
Load                         Power      Current      Area        Current density
===========================  =========  ===========  ==========  ===============
32 body macros at 1.5 mW     48 mW      68.6 mA      2,179 um2   31 uA/um2
4 predictor macros at 3 mW   12 mW      17.1 mA      1,500 um2   11 uA/um2
Cells (assumed)              20 mW      28.6 mA      14,300 um2  2.0 uA/um2
Total                        80 mW      114 mA
===========================  =========  ===========  ==========  ===============

The body macros set the grid. Each one draws 2.1 mA from an area of 6 x 11 um,
three times the density under a predictor macro. Over one body macro the grid
above has about one M8 strap and one M7 strap of each net, two M6 straps and
five macro-grid M5 straps, so the current funnels through one M8 to M7
crossing and a few microns of M7 before it spreads out again. The estimate
below uses the platform's RC figures, about 8 to 12 ohm per via cut and 1.4
ohm per um along a 0.288 um strap. Sign-off uses the kit's values, which may
differ.

==============================================================  ===========
Part of the path to one body macro                              Drop
==============================================================  ===========
M9 pins and the M8 straps                                       about 1 mV
M8 to M7 vias, and the M7 strap down to the M6 crossings        about 6 mV
M6 straps and their vias to M7 and M5                           about 3 mV
Macro grid and its vias to the M4 pins                          about 1 mV
Total                                                           about 11 mV
==============================================================  ===========

That is about half the limit. The M7 link over the array carries most of the
drop, so a tighter M7 pitch over the body store is the first change to make if
the measured drop comes out high.

The sign-off power and IR checks run at the workload's power, and sign-off
adds the specification's macro estimates to it. On the final layout of
signoff-8 (commit 77f0b80) they measured:

=========================  ======================  =========================
Figure                     Estimate above          signoff-8
=========================  ======================  =========================
Power, workload at TT      80 mW                   191.7 mW
Static drop, VDD           about 11 mV             2.43%, 17.0 mV
Static drop, VSS           about 11 mV             2.53%, 17.7 mV
=========================  ======================  =========================

The power is more than twice the 80 mW assumed, and the drop is well above
the estimate, but both rails stay within the 21 mV limit. The grid was kept
as in the table above.

Power
-----

The block is instanced 96 times on the chip, so every milliwatt here is about 0.1 W there.
Sign-off reports two figures. ``power_mw`` is the libraries' power plus the
specification's macro estimates (1.5 mW for each body macro and 3 mW for each predictor
macro, 60 mW in all), which sign-off adds for the static drop. The design's own power is
the libraries' part alone, ``internal_power_mw + switching_power_mw + leakage_power_mw``.
Release 1.0 measured 191.7 mW and 131.7 mW on the workload at TT, and 112.1 mW of the
131.7 mW was in the 36 SRAMs (runs/power_1_0.rst).

Nearly all of the SRAM power is clock energy. Both SRAM views charge 1.345 pJ on every
clock transition, whether the macro is enabled or not, which is about 3.1 mW a macro at
1.1 GHz with its leakage. The macros are enabled far less often than that. Copy a of each
bank is enabled only in replay and capture, copy b only when a bundle reads across the end
of a body, and a predictor way only when it is looked up, trained or swept. On the
workload, whose replay window is 2,416 of its 7,460 cycles, copy a is enabled 34.4% of
cycles, copy b 16.2% and each predictor way 45.4%.

From release 1.1 each SRAM's clock is therefore gated by its own clock gate, enabled by
the chip enable that the macro samples at the same edge and forced on by ``scan_en``. The
gate sits in the SRAM wrapper, so the body store and the predictor share one structure.
A macro's read data is only used in the cycle after an enabled access. On an edge without
chip enable the kit's model makes the read data unknown, and with the gate closed it holds
the last word read instead. Neither is read, so stopping those edges changes no output.
The locked testbench, the gate-level runs from random starts and the sign-off equivalence
check cover it.

The two units differ in where the enable comes from:

* The body store registers ``enable_a`` and ``enable_b`` one cycle ahead, beside the
  macros, so its gates see a full cycle from a flop.
* The predictor's ``ram_ce`` is combinational. It is worked out in the cycle before the
  edge from ``lookup_valid`` (the issue of a pass-through bundle) and the trainer's
  request. A registered copy would open the gate one edge late, so a lookup would read a
  stale set (a false hit with another loop's trip count) and a granted trainer write
  would be lost. The gates take ``ram_ce`` itself, and ``ce_in`` stays ``ram_ce``.

The predictor's enable path loses time against release 1.0, because the gate's clock pin
is a stage ahead of the macro's. In 1.0 the worst ``ce_in`` path at SS had +112.3 ps
(way 3, +152.6 to +159.6 ps at the other ways) against the macro's 50 ps setup. The gate's
enable needs 45 to 55 ps of setup at SS, about the same, but its clock arrives about
70 ps before the macro's (the gate and the macro's leaf buffer below it). We therefore
plan about +40 ps at SS for way 3 and +80 ps or more for the other ways. Should it fail,
the fallback is a superset of ``ram_ce`` built from registered terms (a lookup is always
preceded by a valid head bundle, and a trainer request is held in a register), at the cost
of some enabled edges without access. The body store's gates have about 460 ps. On the final layout of signoff-12 the
router's timing gave the predictor's gate enables +80.3 ps at SS (way 0) and the body
store's +497.9 ps, so the RTL kept ``ram_ce``.

The estimate for 1.1 by the libraries, from the 1.0 layout's per-instance power and
activity:

==============================================  ===========  ============  ===========
Part                                            1.0          1.1 estimate  signoff-12
==============================================  ===========  ============  ===========
Body SRAMs, clocked at each enable              99.7 mW      25 mW         28.5 mW
Predictor SRAMs, clocked at each enable         12.4 mW      6 mW          5.9 mW
SRAM leakage, which gating does not remove      (included)   4.6 mW        (included)
Cells, clock tree included                      19.6 mW      about 19 mW   18.1 mW
Total by the libraries                          131.7 mW     about 54 mW   52.5 mW
``power_mw``, with the specification's          191.7 mW     about 114 mW  112.5 mW
estimates
==============================================  ===========  ============  ===========

The 1.0 column is signoff-11 (the 1.0 layout rebuilt), the last is signoff-12, both on the
workload at TT (runs/power_1_0.rst and runs/signoff_run12.rst).

The project's own goal is 60 mW by the libraries (``library_power_mw`` in the sign-off
configuration), on the workload at TT.

The cells' part is small. Of the 13,455 flops, 11,935 were already behind clock gates in
1.0, and the ungated flops that load in under 5% of their clock edges take 0.95 mW. The
five widest such groups whose load enable already stood in the RTL (the loop tracker's
tracked loop, replay start, restore and capture fields, and the issue stage's sequencer
load, 424 flops and 0.56 mW) are gated in 1.1. The cells' leakage at TT is about 0.1 mW,
so no swap of threshold voltage is made, and the setup margin stays as it is. In signoff-12
the tracker's registers took 0.25 mW and the issue stage's 0.09 mW, against 0.60 mW and
0.17 mW in 1.0, which saved 0.43 mW for five gates of about 1 uW each.

Drop at the sustained load
~~~~~~~~~~~~~~~~~~~~~~~~~~

With gated clocks the workload's average power falls well below the sustained load. In a
long replay of a body of 16 instructions or more, both copies of every bank are enabled
every cycle, at 3.1 mW each by the libraries, beside the specification's 1.5 mW estimate.
The grid of 1.0 is kept, and the static drop is stated twice, each against the 3% limit:
at the workload's average power (the sign-off run) and at the power of the workload's
replay window alone (``make signoff-replay``, the sign-off power and drop checks with the
window set from the testbench's ``replay_window_start_ns`` and ``replay_window_end_ns``).
Both go to the top in the integration notes. In signoff-12 the drop was 1.35% at the
workload's power (112.5 mW with the estimates) and 2.12% at the replay window's (145.6 mW),
against 2.53% and 2.56% for the 1.0 layout (signoff-11). Each figure is the worse of the two
rails.

Clock tree
----------

The ``clk`` root enters at the centre of the north edge, and the tree is built
on M5 to M7 with double-width, double-spaced trunks. ``apb_pclk`` enters on the
west edge and drives a small tree for the APB register file.

Insertion delay must stay within 380 ps at each flop and macro clock pin, and
the spread over all of them, macros included, within 60 ps at SS. Both figures
are also reported at FF. ``make check-clock`` measures them on the extracted
layout and writes the clock report that goes to integration.

The first estimate for the longest branch at SS, from the library's delays for
LVT buffers driving 20 to 45 fF, is set beside what the layout of signoff-7
(commit 541754b) measured on its latest branch:

=======================================================  ================  ===================
Part                                                     Estimate          signoff-7
=======================================================  ================  ===================
Port, root buffer and trunk to the middle of the block   2 stages, 90 ps   2 stages, 175.6 ps
Branches down to clusters of a few hundred sinks         3 stages, 135 ps  2 stages, 94.1 ps
Clock gate into its group                                1 stage, 80 ps    1 stage, 43.7 ps
Buffer below the gate and wire to the flop pins          1 stage, 50 ps    1 stage, 40.5 ps
Total                                                    7 stages, 355 ps  6 stages, 353.9 ps
=======================================================  ================  ===================

The trunk, not the stage count, turned out to be the expensive part: the wire
from the port to the root buffer and from the root to the first branch
buffer take 39 and 41 ps. In signoff-6 the latest branch was 376 ps, 4 ps
under the limit. It ran through the x1 RVT gate cell (40 ps) and ended on a
106 um leaf wire to a configuration register (42 ps). The wrapper now uses
the x2 LVT gate (``ICGx2_ASAP7_75t_L``), which is 12 ps faster at 3 fF and
32 ps faster at 10 fF at SS, and the leaf is gone with the clones below.

Clock gates and their registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder hangs a gate's registers below the gate wherever they are
placed. A register far from its gate ends on a long leaf that nothing
balances. ``u_core_regs.replay_en`` sat 110 um from its gate in signoff-6 and
arrived 36 ps after the rest of its group, which took the spread to 61.8 ps.

A leaf's wire delay grows with the square of its length, so a leaf of *d* um
costs about 36 x (*d* / 106)\ :sup:`2` ps. Holding that to a quarter of the
60 ps spread limit, 15 ps, gives *d* of 68 um. The clock check therefore
fails any register more than 70 um (Manhattan) from its gate. Before the tree
is built, the flow cuts each gate's registers into clusters that fit within
60 um of their middle, moves the gate to the first cluster and gives every
other cluster a clone of the gate on the same clock, enable and test enable.
The 10 um between the two figures is left for legalization and repair, which
move cells after the clones are placed. In signoff-7, 73 of the 145 gates were
cut or moved and 69 clones added. The widest reach on the final layout is
59.2 um. The equivalence check folds each clone back into its original after
showing that its inputs reach the same nets (``tools/``).

========================  =====================  =====================
Figure                    signoff-6              signoff-7
========================  =====================  =====================
``clk`` insertion, SS     376.2 ps               353.9 ps
``clk`` spread, SS        61.8 ps (miss)         51.3 ps
``clk`` insertion, FF     238.6 ps               226.1 ps
``clk`` spread, FF        56.1 ps                37.7 ps
Clock slew at TT          59.4 ps                30.1 ps
Widest gate reach         150.2 um               59.2 um
========================  =====================  =====================

Macros
~~~~~~

Each of the 36 SRAM clock pins (25 fF) is driven through its own clock gate (Tekoa-LB plan,
Power). The kit's gate cell cannot drive the pin by itself. An x2 gate beside the macro gives
about 95 ps of slew at TT, against the 60 ps limit, and some 30 ps more delay than the leaf
buffer of release 1.0. So each macro clock is built as a gate beside the macro's clock pin,
followed by one sized leaf buffer beside the pin. The tree builder balances the gate's clock
pin as if it were a register, which would put the macro a gate and a leaf late, so the tree
stage moves each gate's clock up about one tree level. The insertion budget of a macro is the
tap plus the gate plus the leaf:

======================================  ===============  =================================
Part, at SS (late arrivals)             Budget           signoff-12, latest macro
======================================  ===============  =================================
Tree down to the gate's tap             about 260 ps     259.9 ps, five buffers
Gate, x2 to x5, and its wire            about 35 ps      32.8 ps, ``ICGx3_ASAP7_75t_L``
Leaf buffer and its wire to the pin     about 35 ps      37.3 ps, ``BUFx16f_ASAP7_75t_L``
Macro clock                             about 330 ps     330.0 ps (``g_bank[5].u_copy_b``)
======================================  ===============  =================================

Each macro aims at the mean late arrival at SS of the flops that it exchanges data with (the
flops in the fan-in of its inputs and the fan-out of its outputs), 5 ps early, inside a window
from 10 ps early to that mean. In release 1.0 every macro aimed at the mean of all ``clk``
flops less 10 ps, which was 22 ps early for the body store, whose own flops (the address
registers and the crossbar's first stage) sit later than the average flop, and the ECO
trimmed only macros under 306 ps, which left three of them more than 20 ps early. The tree
stage tries, for each gate, its own net, the two nets above it and the nearest other ungated
tree nets that leave the gate and leaf their budget, with every gate drive and leaf size, and
keeps the nearest to the target whose pin slew and gate enable setup keep their margins. The
ECO rounds on the routed design trim every macro outside its window the same way. Where the
routes leave a macro more than 15 ps from its mean at the fastest gate and leaf, the ECO moves
its gate to the ungated tap within 50 um whose arrival comes nearest the target, and the next
round trims it there. An offset beyond 20 ps either way would use up the 60 ps spread limit,
and ``make check-clock`` fails a macro that lies further than that from its flops.

The gate's clock pin is a stage ahead of the macro's, so the gate's enable has that much less
of the cycle. This matters for the predictor, whose enable is combinational (Tekoa-LB plan,
Power).

Hold into the macros is closed with delay cells. Each macro input needs its data 50 ps after
the clock (the typical-only view gives the same figure at all corners), plus 8 ps of
uncertainty. A flop's clock-to-output at FF is only 35 to 40 ps, which leaves about 30 ps to
make up, two or three of the smallest hold buffers. The hold buffers as a whole must stay
under 7% of the cell area. The first estimate, with the first estimate of the cell area, was:

====================================  =====================================
Item                                  Figure
====================================  =====================================
Macro inputs                          32 x 53 + 4 x 44 = 1,872
Delay cells at three per input        5,616 of 0.058 um2, 330 um2
Share of 9,500 um2 of cells           3.4%
Left for flop-to-flop hold fixes      3.6% of the 7% limit
====================================  =====================================

Moving the body macros from 22 ps early to about 5 ps early takes about 17 ps more hold at each
body macro input at SS, and some 10 ps at FF, about one more of the smallest delay cells per
input, roughly 1,700 cells and 100 um2 (1% of the cell area). Release 1.0 had 4.77% with the
ECO mending every end to 13 ps for the top, so about 5.8% is budgeted, under the 7% limit.

The clock report of signoff-12 (``make check-clock`` on its final layout) gives these
figures for the macros, with release 1.0's beside them:

=======================================  ===========================  ===========================
Figure                                   release 1.0 (flow-8)          signoff-12
=======================================  ===========================  ===========================
Offset against its flops, SS             -25.5 to +17.0 ps            -9.3 to -0.4 ps
Offset against its flops, FF             -21.2 to +10.8 ps            -6.6 to +5.0 ps
Macros more than 20 ps from their flops  3                            0
Macro clock arrival, SS                  307.1 to 352.6 ps            312.4 to 330.0 ps
Clock pin slew at TT, worst macro        not measured                 42.4 ps, predictor way 2
Worst setup, macro to flop, SS           +89.1 ps, predictor way 0    +63.5 ps, ``g_bank[3].u_copy_a``
Worst hold, flop to macro, FF            +13.3 ps (report),           +13.5 ps (report),
                                         +10.1 ps (sign-off)          +10.2 ps (sign-off, way 2)
Hold cells                               7,351, 4.77% of cell area    6,463, 4.36%
Of them on flop-to-macro paths           1,411 cells, 93.2 um2        1,373 cells, 94.6 um2
=======================================  ===========================  ===========================

The body macros' flops sit at 330.4 ps mean at SS and the predictor's at 320.9 ps. The hold
cells on flop-to-macro paths hardly changed, against the 1,700 budgeted, because the ECO
mends every end to 13 ps by the router's figure in both releases, and most macro inputs had
that margin to spare once the macro moved later. The total fell, since the new tree needed
fewer cells on scan paths (2,948 against 3,712) and at the ports (2,025 against 2,114). The
slew at TT comes from ``make report-clock-slew``, since sign-off's clock slew item covers the
register clock pins only (42.9 ps there, on a flop). The predictor's gate enables have
+80.3 ps of setup at SS by the router's figure on the final layout, and the body store's
+497.9 ps.

Spare cells
-----------

A fix found after tape-out is cheapest when it changes metal only. Release 1.2's ECO had no
spare cells to use, so it added cells, and the router moved neighbouring wires to make room:
every mask changed. From release 1.3 the base layout carries spare cells, sized for a fix of
about 20 gates and two flops in one region. Release 1.2's own change (45 flops, 586 cells) was
far larger than the whole spare set and would still be an all-layer ECO.

The spares stand in groups of one fixed mix:

============  ==========================  =====  ==========================================
Kind          Cell                        Count  Connection
============  ==========================  =====  ==========================================
``nand``      ``NAND2x1_ASAP7_75t_R``     2      inputs on the group's tie, output open
``nor``       ``NOR2x1_ASAP7_75t_R``      2      the same
``inv``       ``INVx1_ASAP7_75t_R``       2      the same
``xor``       ``XOR2x1_ASAP7_75t_R``      1      the same
``ao``        ``AO22x1_ASAP7_75t_R``      1      the same
``oai``       ``OAI21x1_ASAP7_75t_R``     1      the same
``buf``       ``BUFx4_ASAP7_75t_R``       1      the same
``flop``      ``SDFHx1_ASAP7_75t_R``      2      D on the tie, clocked from the tree, in a
                                                 scan chain of its clock
``tie``       ``TIELOx1_ASAP7_75t_R``     1      holds every gate input and flop D of the
                                                 group
============  ==========================  =====  ==========================================

``flow/spare_cells.tcl`` makes them in the placement stage, after global placement and before
the scan stitch and the tree, with the mix, pitch and distances in ``flow/settings.tcl``. The
groups stand on a grid of about 20 um, rounded so that whole columns and rows span the core:
9 by 6 points at 19.92 by 18.54 um. A point whose group would overlap a macro, its halo or a
channel blockage moves to the nearest free place outside it, unless another group already
stands within 10 um, in which case it is dropped. Dropping every such point would have left the
rows along the body array and the strip beside the predictor short of spares. Each group is
laid out in three rows, about 2.2 x 0.8 um, around its point, and legalization fits it in.

Cells are named ``spare_<column>_<row>_<kind><index>`` (``spare_4_0_nand1``), so that a later
ECO finds them by query. Gates, ties and tie nets are ``dont_touch``, so that repair and
buffer removal leave them. The flops are left free, since a ``dont_touch`` flop stops the tree
builder. Each takes its clock at the port like any sink and is stitched into the nearest chain
of its clock, so the tree balances it and scan tests it. A later fix can then take a flop that
is already clocked and balanced, which a metal-only change could not do for an unclocked one.

A configuration fix needs flops in both domains, and chains never mix clocks. The groups within
30 um of the APB register file's own ``apb_pclk`` flops therefore take ``apb_pclk`` flops and
join the ``apb_pclk`` chain, and the others take ``clk``. The distance is taken from the group's
grid point to the nearest such flop as global placement left it. The register file also holds
synchronizers that bring the core's answers and reset into ``apb_pclk``, and these do not
count: a synchronizer stage is found in the netlist as an ``apb_pclk`` flop whose input comes
from a flop of the other clock, or from a reset port, and whose output feeds one flop, and the
flop after it. In release 1.3 the distance was taken to any cell of ``u_apb_regs``, so four
groups in the north centre took ``apb_pclk`` from the core reset's synchronizer beside
``rst_n``. Release 2.0 leaves out the six stages, and those four groups take ``clk``. A later
fix that needs a gated flop builds the enable as a hold mux from spare gates.

=================================  ============  =========================================
Figure                             Plan          First spare layout (flow at 93216cf,
                                                 signoff-17)
=================================  ============  =========================================
Groups                             about 36      44 (6 moved off a macro or channel,
                                                 10 points dropped)
Cells                              about 470     572
Area                               about 65 um2  76.3 um2, 0.77% of the cell area
Flop clock pins                    72            88: 66 on ``clk``, 22 on ``apb_pclk``
Farthest logic cell from a group   25 um         17.3 um
=================================  ============  =========================================

The plan's 36 groups were a rough count. Each group is 1.735 um2, so the area differs only by
the number of groups that the grid rule gives. Starting utilization is still measured on the
synthesized netlist, and the final figure rises by the spares' area. In the sign-off power run
of signoff-17 the spare cells themselves take 0.091 mW on the workload at TT, all of it in the
88 flops' clock pins, against a rough estimate of 0.2 mW. The tree's share for those pins is
charged to buffers that also drive other sinks, so it is not separated.

Two targets of the base layout are measured by ``make check-spares`` on the routed layout:
every group complete by kind, cell and clock, with its inputs on its own tie and its outputs
open, and every placed logic cell (not fill, taps, ties, spares or macros) within 25 um of a
group's bounding box. They bind the base layout only. An ECO that takes spares into use lists
each one that it used, with its new function, in its ``[frozen]`` exceptions and its record,
and is not judged by the count.

Functional ECO stages
---------------------

``MIN_TRIP`` (interface specification, Registers) came late, so release 1.2 made it as a
functional ECO on release 1.1's routed database, with the RTL, testbench and model changes as
patches that ``make eco-src`` applies to a copy under ``build/eco/src``. Release 1.3 is a
re-spin from the RTL, so it merges those patches into ``rtl/``, the model and the testbench,
and no ECO is applied at the head. Release 1.2 rebuilds from its own commit. Release 1.4
adds a spare stage that builds a change from the spares in metal only (below); with
``ECO_METAL_ONLY=0`` the stages build new cells as in release 1.2, and their dead-cell sweep
leaves ``spare_*`` alone. The stages of release 1.2, under ``build/eco``:

============  ==============================================================================
Stage         What it does
============  ==============================================================================
synthesis     The patched copy, with the flow's synthesis script.
compare       The layout's synthesized netlist against the new one, endpoint by endpoint,
              by the equivalence checker with registers paired by name. Registers that
              only one netlist has become free inputs of both, so the rest pair one to
              one. Rounds of full searches open each point found to differ until a round
              proves every other point equal. Anything undecided fails the stage.
cones         ``flow/eco_cones.py``: the changed endpoints, the new registers and every
              endpoint that reads one, and the fan-in cone of each in the new netlist, cut
              where a net computes the same function of the same leaves as a net that the
              layout still has. Such nets are shared, not copied.
edit          ``flow/eco_edit.tcl`` on the base's ``6_final.odb``: the cones, the new
              registers, clock leaves, scan, port buffers, removal of dead cells but
              spares, placement with the start cells locked, repair on the touched nets,
              incremental global and detailed route, and a hold pass on the ends that the
              new wires moved.
6_1_eco       The flow's own ECO rounds, unchanged, for what extraction still shows.
6_final       The flow's final stage, unchanged: database, netlist, parasitics.
============  ==============================================================================

Release 1.2's compare ran as one sweep that let the checker go past the 45 registers without a
partner. Its verdict stayed open, and on another machine of the same kind it left 30,395
points undecided, so release 1.2's commit does not rebuild there. The rounds replace it from
commit ef3eeb3. On release 1.1's and 1.2's synthesized netlists they list 64 changed points
and 13 that read a new register, at 1 and 4 threads alike, and give release 1.2's cones byte
for byte (``runs/eco_compare.rst``). The rest of this section records release 1.2's ECO as it
was made.

Endpoints whose function changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial comparison of the two synthesized netlists (before any layout run) gave 64 points
that differ, and 13 more that read a new register and so have no partner in release 1.1:

==========================================  ======  ==================================
Endpoint                                    Count   Why
==========================================  ======  ==================================
``apb_prdata[31:0]``                        32      new register read with no wait
                                                    state (bits 11:0 read ``MIN_TRIP``)
``apb_pready``                              1       0x030 is now a local read
``u_apb_regs.rdata_q``, ``state``,          40      0x030 no longer ends with an error
``ready_q``, ``apb_pslverr``, ``cfg_req``,
``cmd_req``
Clock gate enables in ``u_apb_regs``        4       ``config``, ``cfg_data``, ``rdata``
                                                    and ``cmd_code`` gates
``u_predictor.lookup_usable``               1       the new term of the usable check
New registers                               45      see below
==========================================  ======  ==================================

Cones were first replaced only at registers in this plan, which would have left
``apb_pready``, ``apb_prdata`` and two clock gate enables on their old logic. Output ports and
clock gate enables are endpoints like any register input.

Cells
~~~~~

The first estimate was about 45 flops and 300 to 350 other cells. The trial of the
compare and cones stages gave:

==========================================  ==========  =====================================
Item                                        Trial       Basis
==========================================  ==========  =====================================
New registers                               45          9 write-data bits, 12 ``MIN_TRIP``,
                                                        12 transfer bits, 12 core copy
Logic cells copied from the new netlist     283         cones of the 122 endpoints
Nets of the layout shared                   85          21 of them proved equal by function
Output port buffers                         33          one for each changed output
Cells added, repair and hold included       490         first ECO layout, sign-off ``frozen``
Cells removed                               86          first ECO layout, sign-off ``frozen``
==========================================  ==========  =====================================

The layout of release 1.2 (signoff-15) added 586 cells, removed 86, resized 2 and moved none,
within the goals. Most of the cells beyond the trial are the delay cells of the hold pass
after the route (146), besides the two gate clones and release 1.1's ECO round.

The predictor's tag compare is shared with release 1.1's logic: a first cut that matched nets
by structure alone copied 133 cells into the usable cone, 52 of them parts of the tag compare
that synthesis had built in another shape. Matching by function (random words in which most
leaves agree, then every assignment of at most 16 leaves) brought the usable cone down to 92
copied cells. The goals in release 1.2's ECO configuration were twice the trial counts:
at most 980 cells added and 172 removed. No start cell may move.

New registers
~~~~~~~~~~~~~

Each new flop hangs on a leaf of its own RTL clock gate or of a clone of it, among that leaf's
flops, so within the 70 um gate reach. Where the gate has a clone, the leaf nearest the flop's
loads is taken. Where the gate drives its flops with no buffer between, the new flops take a
new clone of the gate (an x4 cell, with the gate's clock, enable and test enable) beside them:
the APB half's ``config`` and ``cfg_data`` gates drove 18 flops each that way on the first
ECO layouts, and their clock slew at TT reached 71.7 ps against 60 ps. Each flop goes into the
scan chain in front of the nearest flop of its clock, with that flop's scan enable.

=============================  ===============================  ============  ===============
Registers                      Clock gate                       Clock         Placed
=============================  ===============================  ============  ===============
``u_apb_regs.pwdata_q[11:3]``  ``u_apb_regs.u_port_gate``       ``apb_pclk``  west edge
``u_apb_regs.min_trip``        ``u_apb_regs.u_config_gate``,    ``apb_pclk``  west edge
                               its new clone 1
``u_apb_regs.cfg_data[17:6]``  ``u_apb_regs.u_cfg_data_gate``,  ``apb_pclk``  west edge
                               its new clone 1
``u_core_regs.min_trip``       ``u_core_regs.u_config_gate``,   ``clk``       beside the
                               its clone 1                                    predictor
=============================  ===============================  ============  ===============

The transfer register's gate is on the west side, so its flops are too, although their loads
(the core copy) are not. A plan that placed new flops beside their loads put them 96 um or more
from their gate.

Timing of the new term
~~~~~~~~~~~~~~~~~~~~~~

The new term sits on the path from the predictor's SRAM read data to
``u_predictor.lookup_usable``, which had +63.5 ps at SS in release 1.1, and the worst path of
1.1 (+35.1 ps, the lookup-block compare into ``read_allowed``) is in the same unit. Synthesis of
the patched RTL builds ``trip >= MIN_TRIP`` as a chain that the read data enters at its head,
nine cells deep. At about 65 ps a cell at SS after the macro's 556 ps read arrival, that left
an estimate of a few picoseconds before layout. The compare therefore stays in the usable check
(capture and replay see it together) and is not moved a stage later, and the ECO's repair and
1.1's rounds take what the layout leaves. On the layout of release 1.2 the path
closed at +26.3 ps by sign-off (+4.3 ps by the router), the worst of the block, from predictor
way 3's read data.

Frozen items
~~~~~~~~~~~~

The ``[frozen]`` table compares the ECO's layout with 1.1's ``6_final.def``: pins, pin order,
outline and placement are kept, every removed start cell is listed under ``except``, and the
clock tree is kept with the 45 new flops listed as its new sinks. The router may reroute
neighbouring nets, and ``nets_rerouted`` is recorded.

Release 1.4: CTRL.NO_BLOCK in metal only
----------------------------------------

The lookup block (a redirecting squash of a replay bundle keeps that loop's lookups from
hitting until the trainer next writes its entry) guards against loops whose trip count has
grown. On a workload whose trip counts wander it can also cost replays that would have been
right, so release 1.4 adds ``CTRL`` bit 3, ``NO_BLOCK`` (interface specification, Registers).
While the core's copy is set, a redirecting squash of a replay bundle sets no
``block_pending`` in the issue stage, so no entry is taken and the victim pointer does not
move. Held blocks stay until the trainer writes their entry. The bit travels in the
configuration transfer with the rest of ``CTRL``, and the core runs with it clear during
either reset and until the re-send, as for the other bits.

The change is made in metal only on release 1.3's routed database, so the base layers of all
96 instances stay as they are. As in release 1.2, the head keeps release 1.3's RTL, which
rebuilds the base, and the RTL, model, specification and testbench changes are patches in
``eco/``. The RTL is written the way the spares can build it. The three new flops have no
asynchronous reset and no clock gate; each is cleared through logic and loaded through a hold
mux on exactly the enable of its neighbours' gate:

==================================  ==========  ===============================================
Register                            Clock       Loads when
==================================  ==========  ===============================================
``u_apb_regs.no_block``             apb_pclk    ``apb_rst`` (to 0) or ``commit`` (the ``CTRL``
                                                register's gate)
``u_apb_regs.cfg_no_block``         apb_pclk    ``resend_launch`` or ``launch_cfg`` (the
                                                configuration word's gate)
``u_core_regs.no_block``            clk         ``hold_defaults`` (to 0) or ``take_cfg`` (the
                                                core configuration's gate)
==================================  ==========  ===============================================

A read of ``CTRL`` and a write that ends in an error therefore leave the APB side's bit alone
(MR-04), and the core's copy clears on an APB reset alone (MR-01).

Spare stage
~~~~~~~~~~~

The comparison of release 1.3's and the patched synthesized netlists finds two changed points,
``apb_prdata[3]`` and ``u_issue.block_pending``'s input, and the three new registers; every
other point is proved equal. ``flow/eco_cones.py --cofactors`` then writes each endpoint that
reads a new register, where it can, as a choice on that register between nets the layout
already has: ``block_pending`` takes its old input when the core's copy is clear and 0 when it
is set, which costs two gates instead of the 32-cell tag compare that synthesis had rebuilt.
The other endpoints' cones are cut where a net computes what a net of the layout computes. A
layout net is shared only where its cell still carries the old net's values. Repair had rebuilt
the logic around cells that kept their names and functions (an inverter now fed by an inverter
that repair added), so 5,495 of the old netlist's nets fail that test. The first mapping took
such a net into ``apb_prdata[3]``, and the comparison of the routed and patched netlists caught
it.

``flow/eco_spares.py`` writes the 19 cells left as one module of plain assigns, synthesis maps
it onto the spare gates' masters alone (NAND2, NOR2, INV, XOR2, AO22, OAI21 and the x4
buffer; a constant in the mapped cone would need a spare tie-low, which the stage does not
yet wire and refuses), and each mapped cell and new register takes the
free spare of its kind nearest its drivers and loads. A spare flop must be on the new
register's clock, keeps its clock pin and its place in its chain, and takes its D off the tie.
The layout's own nets weigh four times a new register's output in that choice, since they carry
paths timed before the change while the new registers hold still for long stretches. A net
that runs further than 60 um from a weak driver gets a spare buffer beside the driver; the
core's copy reaches the gate beside ``block_pending``, 140 um away, through such a buffer.

``flow/eco_spare_route.tcl`` lifts the spares' inputs off their ties, cuts the old connections
(an endpoint's pin is moved at the head of its chain of hold or port buffers, so the path keeps
its hold repair), and routes the touched nets again, the tie nets that lost pins among them. No
cell is added, removed, moved or resized, and repair and hold buffering do not run. The router
may move a routed neighbour to make way, so every other routed net is named among the nets that
give way last. Its database is the one that the final stage reads; the ECO round stage of
release 1.2 does not run on a metal-only change (MR-02). A hold miss on a new path would be
fixed by another spare, a spare buffer or the route, never by a new cell.

==================================  ==========================================================
Item                                Release 1.4
==================================  ==========================================================
Changed points                      ``apb_prdata[3]``, ``u_issue.block_pending``
Cells copied from the new netlist   19, 15 layout nets shared (8 by function)
Spares taken into use               34: 12 INV, 5 NAND2, 5 NOR2, 4 AO22, 4 OAI21, 1 BUFx4,
                                    3 scan flops (2 ``apb_pclk``, 1 ``clk``); no XOR2 or tie
Groups used                         ``spare_0_3`` to ``0_5`` and ``1_3`` to ``1_5`` beside the
                                    APB register file, ``spare_7_2`` beside the issue stage
Nets routed again                   64, of which 7 tie nets and 1 left with its driver alone
Neighbours rewired                  9, no clock net
Masks changed                       M1 to M7 and V1 to V6; M8 and M9 unchanged
Stock left                          494 cells: 76 INV, 83 NAND2, 83 NOR2, 44 XOR2, 40 AO22,
                                    40 OAI21, 43 BUFx4, 65 ``clk`` and 20 ``apb_pclk`` flops
==================================  ==========================================================

The spare flop of the configuration word is ``spare_1_5_flop1``, the APB side's bit
``spare_1_4_flop1`` and the core's copy ``spare_1_3_flop1``; metal cannot rename them, so the
crossings entry of the ECO's configuration names the word's flop, and the equivalence check
renames the three in its copy of the netlist. Release 1.3's clock rule put four north-centre
groups on ``apb_pclk`` because it measured from the APB register file's reset synchronizer
beside ``rst_n``; the change needed no flop there, and the spare report gives, for every cell
that the change touches, the distance to the nearest free spare flop of each clock. Release 2.0
mends the rule (see Spare cells).

Frozen items
~~~~~~~~~~~~

The ECO's configuration, ``signoff/tekoa_lb_no_block.toml``, is the block configuration with a
``[frozen]`` table against release 1.3's ``6_final.def``: ``base_layers`` (the same cells in the
same places, fill too), ``clock_tree``, ``pins``, ``pin_order`` and ``outline`` are kept,
``layers`` holds M8 and M9, which the change does not touch, and the goals hold cells added,
removed, moved and resized at 0. No ``except`` entry is needed. The spare check (complete groups
and reach) stays a target of the base layout; on the ECO's layout ``make eco-spare-report``
lists the spares used and the stock left.

Release 1.4.1: the testbench at both grades' periods
-----------------------------------------------------

Release 1.4.1 keeps release 1.4's layouts and prepares the re-spin at 1.2 GHz
(833 ps), for which the testbench will be locked. Every window that the bench
counts in core cycles from a time is now derived from the run's own
``+period_ns``, and the replay window's start and end are the simulation's
times, so the replay-window power run reads the right interval at any period.
At 0.909 ns every run gives the same results and cycle figures as before
(``runs/testbench_period.rst``). At release 1.4.1's commit, ``make bench-periods`` ran the sign-off
command's function checks on the head's and the patched sources at 0.833 and
0.909 ns, and ``make -C tests window-fails PERIOD_NS=...`` shows each window
failing on a faulty copy at either period.

The trial of the 1.2 GHz grade (``make trial-1g2`` at that commit, ``runs/trial_1g2.rst``)
synthesizes release 1.4's function at 833 ps with the specification's port
shares (``dq_`` 542 ps, ``pd_`` 376 ps, ``be_`` 417 ps) and places it in the
frozen outline with the base's pins, in its own build folder. Its placement
meets 890.9 ps with ideal clocks, outside the 5% that lets the target go on;
a second run taken past that limit closed at the tree (+28.8 ps) and read
-15.3 ps at global route. The record gives what each path class needs.

CI runs in three phases, with the steps of each in lanes side by side: the
function checks, benches and proofs beside synthesis, the base flow and the
ECO, then the layout's checks in three lanes (``ci.mk``).

Release 2.0: the 1.2 GHz grade
------------------------------

The processor's faster bin runs the core clock at 1.2 GHz (833 ps). Release 2.0
is a re-spin in release 1.3's outline, with the same ports, pins and pin
order, so that the top places either grade in the same spot. One layout is
signed off at both grades: ``signoff/tekoa_lb_1200mhz.toml`` with the 1.2 GHz
limits, and ``signoff/tekoa_lb.toml`` with the 1.1 GHz limits. Every limit at
833 ps is at least as tight as at 909 ps, so synthesis and the flow work
against ``constraints/tekoa_lb_1200mhz.func.sdc``, and the 1.1 GHz run judges
the same netlist and layout with ``constraints/tekoa_lb.func.sdc``. Scan
shift, APB and the hold figures do not depend on the grade, and both grades
share ``constraints/tekoa_lb.shift.sdc``.

``CTRL.NO_BLOCK`` is merged into ``rtl/``, the model and the interface
specification exactly as release 1.4's patches applied it, and ``tb/`` is the
locked testbench. The ECO stages stay for the next change, with no patch in
``eco/``. The merged configuration crossing (``u_apb_regs.cfg_no_block`` into
the core's copy) joins the qualified entry of the configuration word.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The port budgets keep the specification's shares of the core period, rounded
up. Inside budgets are what the period leaves after the outside delay and the
27 ps of setup uncertainty.

=================================  =================  ==========  ==========
Ports                              Outside            Inside      At 909 ps
=================================  =================  ==========  ==========
``dq_`` outputs and ``dq_credit``  542 ps (65%)       264 ps      292 ps
``pd_`` inputs and outputs         376 ps (410/909)   430 ps      472 ps
``be_`` inputs                     417 ps (455/909)   389 ps      427 ps
``apb_``                           5,000 ps           4,973 ps    4,973 ps
Scan ports on ``clk``, ``func``    416.5 ps           389.5 ps    427.5 ps
Scan ports in ``shift``            5,000 ps           4,973 ps    4,973 ps
=================================  =================  ==========  ==========

===========================  ================================================  =======  =======
Path                         Derivation at 833 ps                              Time     909 ps
===========================  ================================================  =======  =======
e0 to e1                     833 - 27                                          806 ps   882 ps
e1 to e2                     833 - 27 - 50 macro setup - 20 early macro clock  736 ps   812 ps
e2 to e3                     833 - 27 - 240 macro read                         566 ps   642 ps
e3 to e4                     833 - 27                                          806 ps   882 ps
e4 to the ``dq_`` pins       Port budget                                       264 ps   292 ps
===========================  ================================================  =======  =======

Crossings and resets are bounded by one core period of the grade, 833 ps in
the 1.2 GHz constraints and 909 ps in the 1.1 GHz ones. The minimum reset
length stays 40 ns, which is 48 ``clk`` cycles at 1.2 GHz. The macro power
estimates for the drop scale with the clock to 1.64 mW per body macro and
3.28 mW per predictor macro in the 1.2 GHz limits.

Where the time goes, and the fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial of release 1.4.1 (``runs/trial_1g2.rst``) placed the old function at
833 ps with setup 57.9 ps short, all of it on the registered squash into the
output stage's 981 bundle register bits. After the tree the worst ends were
deep logic in short wires, and at global route the crossbar (e2 select to e3
slot, 303 um) and a body read into the slot registers, each with a delay cell
on it. The re-spin makes these changes, each for a path class that a report
showed (``runs/respin_1g2.rst``).

RTL. The output stage's bundle registers select replay or pass-through data
on the unflushed replay valid, ``rp_valid``, while their clock gate keeps the
flushed valids as its enable. The two selects differ only in a cycle where a
squash flushes a replay bundle, and the issue stage flushes the pass-through
bundle in the same cycle, so the gate is shut and no register loads.
``tests/formal/output_select.py`` proves by k-induction from reset that the
gate and every output of the stage equal release 1.4's in every cycle, and
the locked testbench gives the same logs at both periods. Placed setup then
read -8.6 ps, inside the 5% guide (41.7 ps), with the crossbar as the worst
class. No further RTL change was needed: the tree's repair closed every class
(+26.2 ps). The squash bound, the one-cycle sequencer and the e0 to e4 stages
are unchanged, and the crossbar keeps its one cycle, because a stage there
would move every replay bundle a cycle later at the ports.

Placement. Three placements from the data flow were tried, each as a script that
found its registers by query and held them in rows of their own through global
placement (``flow/register_places.tcl`` at commit f3b666f). None is in the
flow:

* Each lane's e1 and e2 select, tag and offset registers beside that lane's e3
  slot registers, lanes in order along the south band. Held that way, they
  left no room under the body array for the 32-to-1 gathers (12,434 cells),
  which went west of the array, and the select to slot paths grew to 250 to
  365 um: -84 ps at place and -410 ps on a trial global route, against -8.6
  and about -200 ps with the crossbar free.
* The input stage's entry registers that feed the predictor's lookup address
  and enable, in a 12 um column west of the predictor's address pins, and
* each ``dq_`` output register, with the inverter behind its output, right over
  its south pin. With these two, the routes west of the body array, where
  3,033 nets must cross an edge that holds 2,562 tracks, overflowed: global
  route stopped on congestion in two of four runs, against none of two
  without them, and the first routes' overflow rose by 7 to 8%. The one run
  that routed (``runs/respin_1g2.rst``) read the ``dq_`` ports at +45.4 ps and
  the predictor's address at +44.5 ps at global route, against +16.8 and
  +13.9 ps in the first run of the flow without them, on the old RTL.

Without them the ``dq_`` ports and the predictor's address closed at every
stage of the routed runs, so the placer keeps the registers where
timing-driven placement leaves them. A placement that frees routes west of the array is left for a
later change.

Hold. Hold repair keeps 20 ps of setup on every path through a delay cell.
After each round, delay cells on paths under that margin are taken out (or
made buffers again, where repair had turned a buffer into one), and an end
left short of hold gets its delay cells on the earliest input of its worst
hold path whose setup keeps the margin with the cell in place. For the slot
registers behind the 32-to-1 gather that is the short input's own branch, from
the nearest body macro, ahead of the gather; never a select net, and never the
shared data after the gather, whose setup slack is that of the long paths.
The SRAM clocks keep the tree's aim (the mean of their flops, at most 10 ps
early at SS), which the ECO rounds hold. The ECO mends SRAM input pins to
17 ps, since on the first routed layout the router's extraction read the worst
of them 3 to 4 ps better than sign-off's. A register clock pin over 60 ps of
slew at SS on the flow's extraction (sign-off's limit is 60 ps at TT) moves,
with the other such pins of its leaf net, to a new buffer beside the leaf's
own buffer, so that the long wire gets a driver of its own at the same depth.

Sizing. An end under 40 ps whose worst path has at least 12 logic cells within
100 um (the tracker's restore, issue into the predictor's read enable, the
loop directory's use order) has those cells moved to SLVT in place, worst end
first, while SLVT stays under 20% of the cells.

Make targets
------------

===================================  =============================================
Target                               What it does
===================================  =============================================
``make synth``, ``place``,           Synthesis and the flow's stages of the
``route``, ``gds``, ``views``        layout, each redone when its inputs' content
                                     changes
``make views-grades``                Hand-off views of both grades
``make design-1200mhz``              The 1.2 GHz grade's design description
``make function-grades``             The sign-off command's function checks at
                                     both grades
``make signoff``                     The release: both grades' whole runs,
                                     replay windows, project checks, proofs
                                     and bad inputs
``make eco-src``, ``eco-synth``,     The ECO stages on the patches in ``eco/``
``eco-compare``, ``eco``,            (none at the head)
``eco-final``, ``eco-equiv``
``make equiv``                       Equivalence of the routed netlist with the
                                     RTL
``make checks``, ``checks-fail``,    The project's own checks, and their bad
``bad-inputs``                       inputs
``make report-clock-slew``,          Reports that judge nothing
``report-hold-classes``
``make picture``,                    Layout pictures
``picture-routed``,
``picture-spares``
``make -C tests lanes8-all``,        The project's bench runs, with
``min-trip``, ``no-block``,          ``PERIOD_NS``
``window-fails``, ``formal``
===================================  =============================================

``python3 scripts/power_report.py build/signoff`` gives power by part and
unit, ``python3 scripts/hold_ends.py BEFORE AFTER`` compares hold at FF end by
end between two sign-off runs, and ``python3 -m unittest tests.test_model``
runs the model's unit tests.

Sign-off names
--------------

===========================  ===============================================
Item                         Name
===========================  ===============================================
Level and top module         ``tekoa_lb``
Configurations               ``signoff/tekoa_lb.toml`` (1.1 GHz), with the
                             locked ``signoff/tekoa_lb.limits.toml``, and
                             ``signoff/tekoa_lb_1200mhz.toml`` (1.2 GHz),
                             with the locked
                             ``signoff/tekoa_lb_1200mhz.limits.toml``; both
                             include ``signoff/tekoa_lb.block.toml``
Design descriptions          ``design.json`` at 0.909 ns, and at 0.833 ns
                             ``build/design/tekoa_lb_1200mhz.json``, written
                             by ``scripts/period_design.py``
Replay-window runs           ``signoff/tekoa_lb_replay.toml`` and
                             ``signoff/tekoa_lb_1200mhz_replay.toml``
Locked testbench             ``tb/``, with ``tb/pending`` in the lock
Modes                        ``func``, ``shift``
Clocks                       ``clk``, ``apb_pclk``
Resets                       ``rst_n`` (main), ``apb_presetn``
Throughput figure            ``FIGURE replay_bundles_per_cycle``, printed by
                             the workload run over its sustained replay
                             window, at least 1.0
===========================  ===============================================
