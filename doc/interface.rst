Tekoa-LB interface
==================

Tekoa-LB sits between predecode and the decode queue of one core. In normal
operation every predecode bundle passes through to the decode queue. When a
short loop with a confident trip count is seen, the block captures one
iteration of the body, stalls predecode, and replays the remaining iterations
from its body store, one bundle per cycle and as many instructions per bundle
as there are lanes. On the last predicted iteration the back branch is sent as
not taken and the front end is redirected to the exit.

This document says what is seen at the ports and registers. It is written to
verify from: the testbench and the reference model follow it, not the RTL.
Cycle numbers count ``clk`` rising edges. Cycle *c* is the clock period that
ends at edge *c*. Inputs are sampled at edge *c*, and an output that a register
loads at edge *c* is seen in cycle *c* + 1. "At most *n* cycles after cycle
*a*" means in cycle *a* + *n* at the latest.

Parameters
----------

================  =======  ==============================================
Name              Value    Meaning
================  =======  ==============================================
``LANES``         16       Delivery lanes, 8 to 16 (the sizing parameter)
``DQ_CREDITS``    8        Decode queue entries, the credit counter's start
Slots             16       Predecode slots per bundle, fixed
Banks             16       Body store banks, each held in two copies
Loop slots        8        Loops held in the body store at once
Body length       1 to 64  Instructions per loop body
Bundle tags       32       Tags are 5 bits and count modulo 32
================  =======  ==============================================

Ports
-----

All ports are on ``clk`` except the APB port, which is on ``apb_pclk``, and the
two reset inputs, which are asynchronous. Packed buses
hold element *i* at bits ``[W*i+W-1 : W*i]``.

===========================  =====  =============  ==========================================
Port                         Dir    Width          Meaning
===========================  =====  =============  ==========================================
``clk``                      in     1              Core clock, 909 ps (1.1 GHz) or 833 ps (1.2 GHz)
``rst_n``                    in     1              Core reset, active low, asynchronous
``pd_valid``                 in     1              Predecode bundle offered
``pd_ready``                 out    1              Block accepts the bundle this cycle
``pd_pc``                    in     48             Fetch block address, 64-byte aligned
``pd_slot``                  in     16 x 46        Predecode slots, slot *i* at ``pd_pc + 4i``
``pd_redirect_valid``        out    1              Front end must flush and fetch from ``pd_redirect_pc``
``pd_redirect_pc``           out    48             Byte address of the next instruction to fetch
``dq_valid``                 out    1              Bundle on the ``dq_`` ports
``dq_pc``                    out    48             Bundle PC (block address, or loop start in replay)
``dq_tag``                   out    5              Bundle tag
``dq_lane_slot``             out    LANES x 46     Instruction and predecode bits per lane
``dq_lane_iter``             out    LANES x 6      Iteration tag per lane
``dq_lane_offset``           out    LANES x 6      Instruction offset of the lane from ``dq_pc``
``dq_credit``                in     1              One decode queue entry was freed
``be_squash_valid``          in     1              Squash request
``be_squash_tag``            in     5              Bundle named by the squash
``be_squash_redirect``       in     1              1: mispredicted branch, fetch redirected by the back end
``be_retire_valid``          in     1              Retire request
``be_retire_tag``            in     5              Youngest retired bundle
``be_branch_valid``          in     1              Retired backward branch record
``be_branch_pc``             in     48             Its PC
``be_branch_taken_count``    in     5              Taken retirements in this record, 0 to 16
``be_branch_exit``           in     1              One not-taken retirement follows them
``apb_pclk``                 in     1              APB clock, 10 ns, asynchronous to ``clk``
``apb_presetn``              in     1              APB reset, active low, asynchronous
``apb_psel``                 in     1              APB select
``apb_penable``              in     1              APB access phase
``apb_pwrite``               in     1              APB write
``apb_paddr``                in     12             APB byte address
``apb_pwdata``               in     32             APB write data
``apb_prdata``               out    32             APB read data
``apb_pready``               out    1              APB transfer ends this cycle
``apb_pslverr``              out    1              APB transfer ends with an error
``scan_en``                  in     1              Scan shift enable, 0 in functional mode
``scan_in``                  in     17             Chain inputs; 0 to 15 on ``clk``, 16 on ``apb_pclk``
``scan_out``                 out    17             Chain outputs; low until the chains are stitched
===========================  =====  =============  ==========================================

Slot format
~~~~~~~~~~~

Each 46-bit slot, on ``pd_slot`` and on ``dq_lane_slot``:

=======  ==================================================================
Bits     Meaning
=======  ==================================================================
31:0     Instruction
32       Valid
33       Branch
34       Conditional
35       Backward
36       Short backward (target within 64 instructions)
42:37    Backward distance *d*; the loop body length is *L* = *d* + 1
43       Predicted taken
45:44    Other hints, passed through unchanged
=======  ==================================================================

A slot whose bit 32 is low holds no instruction, and its other bits carry no
meaning. The block never changes a slot, except that it clears bit 43 of the
back branch that ends a replayed loop (see Replay).

Predecode rules
~~~~~~~~~~~~~~~

The front end follows these rules, and the block relies on them:

* The valid slots of a bundle are contiguous. Slots before the entry point of
  the block and slots after a predicted-taken branch are invalid.
* After predecode sees a predicted-taken branch, the next bundle it offers
  starts at the branch target.
* From the cycle after ``pd_redirect_valid`` is high, predecode offers only
  bundles on the path from ``pd_redirect_pc``.
* From the cycle after a redirecting squash, predecode offers only bundles on
  the path that the back end gave it.
* In the cycle of a redirecting squash the front end ignores
  ``pd_redirect_valid``: the back end's redirect takes priority.

Normal operation
----------------

Bundles, tags and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Every bundle that the block sends gets the next bundle tag, counting from 0
after reset and wrapping at 32. A bundle is *outstanding* from the cycle it is
sent until it retires or is discarded by a squash. At most 32 bundles are
outstanding, and the block sends nothing while 32 are.

The block holds a credit counter that starts at ``DQ_CREDITS``. Sending a
bundle uses one credit; each cycle with ``dq_credit`` high returns one. The
decode queue returns a credit for every bundle that appeared on the port,
including bundles that it flushed. The number of bundles sent minus the number
of ``dq_credit`` pulses received never exceeds ``DQ_CREDITS``. Ordinary
bundles are sent only while at least two credits are available, so one credit
is always held back for the first bundle after a squash. With credits
returned in the cycle after each bundle reaches the port, the block sends one
bundle every cycle.

The ``dq_`` outputs change only at ``clk`` edges and are valid in a cycle with
``dq_valid`` high. A lane whose slot bit 32 is low carries no instruction.
The PC of the instruction in lane *j* is ``dq_pc + 4 * dq_lane_offset[j]``.
Bundles leave the block in program order, and no bundle is repeated except
after a clear squash (see Squash).

Pass-through
~~~~~~~~~~~~

A predecode bundle is accepted in a cycle with ``pd_valid`` and ``pd_ready``
both high. Each accepted bundle leaves as one output bundle with ``dq_pc`` set
to ``pd_pc``. With 16 lanes, lane *j* carries slot *j* unchanged and
``dq_lane_offset[j]`` is *j*. With fewer lanes, the valid slots are packed into
lanes 0 upwards in slot order, each lane's offset being its slot number; when
more than ``LANES`` slots are valid, the rest go out in a second bundle with
the same ``dq_pc``, in the next cycle that the credits and the tag window allow.
With credits available, ``pd_ready`` is low for one cycle, the first or the
second after the acceptance.
An accepted bundle with no valid slot sends nothing and is ignored, as if it
had not been offered. Pass-through lanes have
``dq_lane_iter`` = 0.

The time from acceptance to the port is fixed by the pipeline, at most eight
cycles when credits are available and no replay is in the way. ``pd_ready`` is low while the credit
counter, the tag window or the block's own state keeps it from taking more,
during replay, in the cycle of ``pd_redirect_valid``, and while the core is in
reset.

Loops
~~~~~

A *loop branch* is the first slot, in slot order, of a pass-through bundle with bits 32
(valid), 33 (branch), 34 (conditional), 35 (backward), 36 (short) and 43
(predicted taken) all set. Its PC is *B*, its body length is *L* = *d* + 1,
and the loop starts at *S* = *B* - 4 *d*. An iteration is the run of *L*
instructions from *S* to *B*. Iterations count from 0, the iteration in which
the loop branch is first seen.

When a loop branch is seen, the block looks it up in the loop predictor (with
``LOOKUP_EN`` set) and in its loop directory. The predictor gives a trip count
*N* (the number of iterations of one execution of the loop) and a confidence.
The prediction is usable when the entry is valid, its confidence is at least
``CONF_THRESHOLD``, *N* is below 4,095, *N* is at least ``MIN_TRIP``, and
lookups of *B* are not blocked (see Training). Every bundle whose last valid
slot is a loop branch is looked up afresh as the block issues it, when it takes
its tag and credit. That can be some cycles after predecode offered it, while
the credits or the tag window are used up. A new ``CONF_THRESHOLD`` or
``MIN_TRIP`` applies from the next lookup that the core makes after taking the
value. Usability decides only whether a capture is claimed and whether a
replay starts. A replay that has started, or restarts after a squash, is not
judged again. The block counts the iterations *k* of the loop that it has passed
through: *k* is 1 after the first sighting of *B*, and each later bundle with
the same loop branch adds one. A bundle that is not part of the body (any
valid instruction outside *S* to *B*) ends the count. After a replay that ended
early, *k* counts the iterations delivered, replayed ones included, so a later
replay of the same execution starts at the next undelivered iteration.

Capture
~~~~~~~

The iteration after a sighting of *B* with a usable prediction, for a loop that
is not resident, is captured into a free loop slot of the body store while it
passes through (``REPLAY_EN`` is not needed for a capture) (it still goes to the decode queue as
usual). Body instruction *i* (at PC *S* + 4 *i*) is written to bank *i* mod 16,
row *i* div 16 of the slot, in both copies. A capture is abandoned, and its
slot left invalid, when the iteration is not straight-line: a bundle that is
not the next fetch block, an invalid slot between *S* and *B*, or a
predicted-taken branch before *B*. A loop slot is *live* while a replay bundle
that reads it is outstanding; a capture takes only a slot that is not live,
and with no such slot the loop stays in pass-through. A capture takes an
invalid slot if there is one, else a valid slot that is not live; which one of
several is free. A loop whose body runs across the top of the 48-bit address
space is never replayed, and each capture of it is abandoned.

The loop directory records each valid slot's *S* and *L*. When the loop branch
of a loop that is already in the directory (same *S* and *L*) is seen, no
capture is needed: the loop is *resident*.

Replay
~~~~~~

With ``REPLAY_EN`` set and a usable prediction, replay starts after the bundle
that ends a captured iteration, or after a sighting of *B* for a resident loop
(the first one whose prediction is usable), provided *N* > *k*. The prediction is the one looked up for the
loop branch in that bundle. A capture therefore completes into the directory
even when the prediction at its end is no longer usable (for example after
``MIN_TRIP`` was raised during the capture), and the loop then stays in
pass-through until a later sighting finds a usable prediction and replays it as
resident. The bundles that predecode offers between
that bundle and the end of replay are not delivered, and ``pd_ready`` is low
until replay ends.

Replay sends the iterations *k* to *N* - 1 from the store, one bundle per cycle
as credits allow, with ``dq_pc`` = *S*. Each bundle is filled from lane 0 with
the next body instructions in order, running straight on from the end of one
iteration to the start of the next, so that a four-instruction body fills 16
lanes with four iterations. ``dq_lane_offset[j]`` is the lane's body index
(0 to *L* - 1) and ``dq_lane_iter[j]`` is its iteration number modulo 64.

In the bundle that holds the back branch of iteration *N* - 1, bit 43 of that
branch is cleared, and the lanes after it are invalid. In the same cycle as
that bundle is on the ``dq_`` ports, ``pd_redirect_valid`` is high with
``pd_redirect_pc`` = *B* + 4, and replay ends. ``pd_ready`` goes high again
at most 4 cycles later.

Replay also ends early when ``REPLAY_EN`` is cleared or the APB domain is
reset. It then ends after the current bundle, and ``pd_redirect_pc`` is the
PC of the next undelivered instruction.

Example: a 5-instruction body at *S* = 0x1008, *N* = 10, captured from
iteration 1, so replay starts with *k* = 2 and sends iterations 2 to 9, 40
instructions in all. The first replay bundle holds iterations 2, 3 and 4 in
lanes 0 to 14 (offsets 0 to 4, three times) and offset 0 of iteration 5 in
lane 15. The second holds offsets 1 to 4 of iteration 5, iterations 6 and 7,
and offsets 0 and 1 of iteration 8. The third holds offsets 2 to 4 of
iteration 8 and all of iteration 9 in lanes 0 to 7; lane 7 is the back branch
with bit 43 clear, lanes 8 to 15 are invalid, and the redirect is to 0x101c.

Squash and retire
-----------------

``be_retire_valid`` retires every outstanding bundle up to and including
``be_retire_tag``, in order. The back end retires only outstanding bundles.

``be_squash_valid`` names an outstanding bundle *T*.

* A **clear squash** (``be_squash_redirect`` = 0) discards *T* and every
  younger bundle. The stream restarts unchanged at *T*, under tag *T*. If *T*
  was a replay bundle, the block resends it and what follows from the body
  store, stalling predecode again if replay had ended; the first resent bundle
  is on the ports at most 7 cycles after the squash cycle. While the core's
  ``REPLAY_EN`` is clear (after a write, or during an APB reset), nothing is
  resent, and ``pd_redirect_valid`` is high at most 7 cycles after the squash
  cycle with ``pd_redirect_pc`` set to the PC of *T*'s first instruction, as
  for a pass-through bundle. If *T* was a
  pass-through bundle, ``pd_redirect_valid`` is high at most 7 cycles after
  the squash cycle with ``pd_redirect_pc`` set to the PC of *T*'s first valid
  instruction, and the bundles that predecode then sends are delivered as
  usual. The loop iteration count *k* is restored as it was before *T*, so a
  loop that is refetched keeps its exact exit. The first corrected bundle
  then follows as fast as the front end refetches it.
* A **redirecting squash** (``be_squash_redirect`` = 1) keeps *T*, which holds
  the mispredicted branch, and discards every younger bundle. The back end
  drops the lanes of *T* after the branch. The next bundle that the block
  sends has tag *T* + 1. The block leaves replay, and ``pd_ready`` is high
  again at most 7 cycles after the squash cycle. If *T* was a replay bundle,
  lookups of that loop's branch are blocked (see Training), unless the core's
  copy of ``CTRL.NO_BLOCK`` is set (release 1.4). The iteration
  count *k* ends.

After the squash cycle no discarded bundle appears on the ``dq_`` ports and no
``pd_redirect_valid`` pulse from before the squash appears. The bundle on the
ports in the squash cycle itself is covered by the decode queue's own flush.
Bundles that the block accepted from predecode before a squash and had not
sent are dropped. Whether such a bundle had already advanced, completed or
abandoned a capture, and counted in ``ABANDONED``, is free. The block returns
internally the credit of any bundle that it discards before the port.

Training
--------

Each ``be_branch_valid`` record reports ``be_branch_taken_count`` taken
retirements of the backward branch at ``be_branch_pc``, followed by one
not-taken retirement if ``be_branch_exit`` is set. The trainer follows one
branch at a time. A record for another PC starts a new count, and a record
with ``be_branch_exit`` set ends one execution of the loop, whose trip count
is the sum of the taken counts plus one. The trainer then writes the
predictor:

* same trip count as the entry: confidence rises by one, saturating at 7;
* different trip count, or no entry: the entry takes the new trip count with
  confidence 0, replacing the lowest-numbered invalid way or else the way
  with the largest age (the lowest-numbered one on a tie).

Every trainer write sets the written entry's age to 0, and each valid way of
the set that was younger ages by one (an invalid way counts as age 3).

A trip count of 4,095 or more is stored as 4,095, which is never usable. With
``TRAIN_EN`` clear, records are ignored and leave the count as it was, and an
update already held when ``TRAIN_EN`` is cleared is still written. The trainer
holds one update; an execution that ends while an update is pending is not
trained.

After a redirecting squash of a replay bundle, lookups of that loop's branch
PC miss until the trainer next writes its entry. This keeps a loop whose trip
count has grown from being cut short at every old count. The block holds eight
such blocks at once, keyed by PC bits 25:2. A loop that is already held takes
no second entry. A ninth loop blocked while all eight are held takes the entry
that a victim pointer names, and the pointer moves on to the next of the eight
entries at each such displacement. The displaced loop's lookups can hit again.

From release 1.4, ``CTRL.NO_BLOCK`` turns this off. While the core's copy of the
bit is set, a redirecting squash of a replay bundle blocks no loop: no block is
taken and none is displaced. Blocks already held stay until the trainer next
writes their entry. With the bit at its reset value of 0 the block behaves as in
release 1.3.

The predictor has 256 sets of 4 ways, indexed by PC bits 9:2, with a 16-bit
tag from PC bits 25:10. After a core reset it is cleared over 256 cycles, and
lookups miss until then. An update that comes during the clearing waits for it
and is then written. Lookups take the macros before the trainer, which waits.
An update reads its set in the first cycle without a lookup or the clearing,
from the second cycle after the record that ends the execution, and writes it
in the first such cycle from two cycles after the read. A lookup after the
write sees it.

Registers
---------

The APB port is an APB slave on ``apb_pclk`` with 32-bit data. Addresses are
byte addresses of 32-bit registers; bits 1:0 of ``apb_paddr`` are ignored.
The block takes the cycle after the setup phase as the access phase, as the
APB protocol defines it, and does not read ``apb_penable``. A master must
therefore raise ``apb_penable`` in the cycle after ``apb_psel`` rises, and in the
cycle after each setup phase of back-to-back transfers.

==========  ==================  ======  =======  =============================================
Address     Name                Access  Reset    Contents
==========  ==================  ======  =======  =============================================
0x000       ``CTRL``            RW      0        0 ``LOOKUP_EN``, 1 ``REPLAY_EN``, 2 ``TRAIN_EN``,
                                                 3 ``NO_BLOCK`` (from release 1.4)
0x004       ``CONF_THRESHOLD``  RW      1        2:0 confidence needed for replay
0x008       ``STATUS``          RO      --       0 core in reset, 1 configuration transfer busy
0x00C       ``COUNT_CLEAR``     WO      --       Writing 1 to bit 0 clears every counter
0x010       ``BUNDLES``         RO      0        Bundles sent on the ``dq_`` ports
0x014       ``REPLAY_BUNDLES``  RO      0        Of those, replay bundles
0x018       ``LOOPS``           RO      0        Replays started
0x01C       ``ABANDONED``       RO      0        Captures abandoned
0x020       ``SQUASHES``        RO      0        Squash requests taken
0x024       ``EXITS``           RO      0        Replays that ended at their counted exit
0x028       ``TRAINED``         RO      0        Predictor entries written by the trainer
0x030       ``MIN_TRIP``        RW      0        11:0 least trip count *N* for capture and replay
==========  ==================  ======  =======  =============================================

``BUNDLES``, ``REPLAY_BUNDLES`` and ``EXITS`` count every bundle sent,
resent bundles included. ``LOOPS`` counts replays started from pass-through,
not restarts after a squash. A squash that abandons a capture counts in
``ABANDONED``. Unused bits read 0 and are ignored on writes. An access to any other address
(0x02C among them), a write to a read-only register and a read of ``COUNT_CLEAR`` end with
``apb_pslverr`` and change nothing. Counters wrap at 2^32.

``CTRL``, ``CONF_THRESHOLD`` and ``MIN_TRIP`` are held on the APB side and
copied to the core together, in one configuration transfer; from release 1.4,
``CTRL.NO_BLOCK`` travels in it with the other bits of ``CTRL``. A write to any of
them completes once the core has taken the new value, at
most 16 ``apb_pclk`` cycles after its setup phase. Reading them returns the
APB side's value with no wait state. A loop branch looked up within two cycles
before the core takes a transfer may be judged partly on the old values and
partly on the new. The counters live in the core. A read of
a counter returns a snapshot taken by the core when the request reaches it,
and completes at most 16 ``apb_pclk`` cycles after its setup phase. The
order of a counter's increment and the snapshot in the same cycle is free.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each is
asynchronous at its port and is synchronized in its own domain before it acts.
Each must be held low for at least 4 ``apb_pclk`` periods. The rule is the
time, 40 ns, which is just over 44 ``clk`` cycles at 1.1 GHz and just over 48
at 1.2 GHz. Either can be reset alone, and both can be reset together in any
order and overlap.

Core reset alone
  From the third ``clk`` edge after ``rst_n`` falls until at least the second
  edge after it rises (and at most the eighth, when ``pd_ready`` is high
  again), ``pd_ready``, ``dq_valid`` and ``pd_redirect_valid``
  are low, and ``be_`` inputs and ``dq_credit`` are ignored. Afterwards tags
  restart at 0, the credit counter at ``DQ_CREDITS``, the loop directory is
  empty, the counters read 0, the trainer's count and any held update are
  cleared, and the predictor is cleared over 256 cycles.
  The core runs with ``CTRL`` = 0, ``CONF_THRESHOLD`` = 1 and ``MIN_TRIP`` = 0
  until the APB side has sent the configuration again, which it does by itself once it sees the core out of
  reset. An APB access to a counter, or a write to ``CTRL``,
  ``CONF_THRESHOLD``, ``MIN_TRIP`` or ``COUNT_CLEAR``, that overlaps a core reset ends with
  ``apb_pslverr`` and changes nothing. At the ports: if ``rst_n`` is low at
  any time from the access's setup phase until the ``apb_pclk`` edge three
  cycles before it completes, the access ends with ``apb_pslverr``; if
  ``rst_n`` stays high from the setup phase until it completes, it ends
  without error; otherwise either outcome is allowed. A counter read that
  ends without error returns a value that the counter held before any reset.
  Inside, the APB side waits three ``apb_pclk`` cycles after capturing the
  core's reply and checks the core's reset, seen through its synchronizer,
  before it completes.

APB reset alone
  From the third ``apb_pclk`` edge after ``apb_presetn`` falls until it
  rises, no APB transfer completes (``apb_pready`` is low), and the core runs
  with ``CTRL`` = 0, ``CONF_THRESHOLD`` = 1 and ``MIN_TRIP`` = 0, so any replay
  ends at the next bundle boundary with a redirect to the next instruction. The APB registers return to their reset values; the core's
  counters keep counting. After the reset the APB side sends its configuration
  to the core.

No port accepts a transfer while the logic behind it is in reset.

Requests that meet
------------------

=================================================  =================================================
Case                                               Outcome
=================================================  =================================================
Squash and retire in one cycle                     Both act. The retired bundles are older than the
                                                   squashed one.
Squash during capture                              A squash before the bundle that holds the
                                                   captured iteration's *B* is accepted abandons
                                                   the capture and leaves its slot invalid. Once
                                                   that bundle has been on the ``dq_`` ports, a
                                                   squash leaves the loop resident, even one that
                                                   discards that bundle. In the cycles between,
                                                   either is allowed. A clear squash restores *k*
                                                   as above.
Squash on the final replay bundle                  Clear: it is resent from the store, with the exit
                                                   redirect again. Redirecting: no exit redirect,
                                                   and lookups of *B* are blocked.
Squash in the cycle of an exit redirect            The front end follows the back end's redirect
                                                   and ignores ``pd_redirect_valid`` (redirecting
                                                   squash). A clear squash of an older bundle
                                                   discards the exit, whose redirect is sent again
                                                   when replay reaches it.
Squash during the switch back to pass-through      Pass-through bundles younger than *T* are
                                                   discarded like any others; a clear squash of a
                                                   replay bundle restarts replay.
Training and lookup on the predictor macros        The lookup goes first; the trainer's access waits.
Capture and replay on the body store               Never at once: writes happen only in pass-through
                                                   and reads only in replay. A capture in progress
                                                   when replay starts is abandoned.
New ``MIN_TRIP`` or ``CONF_THRESHOLD`` during      The replay goes on to its counted exit. The new
a replay                                           value applies from the next lookup.
``MIN_TRIP`` raised during a capture               The capture completes. If the lookup at its end
                                                   is below the new floor, no replay starts, and the
                                                   loop stays in pass-through while it is below it.
APB access during a core reset                     As under Resets: error, no change.
APB access during an APB reset                     Does not complete. A ``COUNT_CLEAR`` cut by the
                                                   reset may or may not clear the counters.
APB write while the configuration is being sent    The write waits until the transfer in progress
again after a core reset                           ends, then goes on as usual; the core ends with
                                                   the written value.
Credits at zero with 32 bundles outstanding        Nothing is sent until a credit returns and a
                                                   bundle retires. A squash frees its bundles, and
                                                   the first bundle after it may use the held-back
                                                   credit.
=================================================  =================================================

Scan
----

``scan_en`` is 0 in functional operation. In shift mode it is 1 and both
clocks run at 100 MHz. Chains 0 to 15 hold ``clk`` flops and chain 16
``apb_pclk`` flops, from ``scan_in[i]`` to ``scan_out[i]``. The RTL drives
``scan_out`` low; the chains are stitched in the layout.
