Testbench timed from its own clock
==================================

Until release 1.4 the testbench held the 1.1 GHz period as a constant in a few
places: the windows that it counts in core cycles from APB periods (after an
APB reset, after a core reset, and the two NO_BLOCK windows of the patched
copy) and the replay window's ``FIGURE replay_window_start_ns`` and
``_end_ns`` lines, which multiplied cycle numbers by 0.909. The sign-off
command runs the bench with ``+period_ns`` set to the design's clock, so at
any other period those windows were too short in cycles, and the replay
window's times, which the replay-window power run reads, were wrong. The
next job closes the block at 1.2 GHz with this bench locked, so it now takes
every such figure from its own period.

Changes
-------

Commit 52aad0d changes ``tb/`` in ten places, and ``eco/tb.patch`` was rebased
onto it with its two NO_BLOCK windows changed the same way. Each hunk changes
a time or cycle figure only; no check was removed or loosened:

* The core clock's period is read once from ``+period_ns`` into a module-level
  real (default 0.909), which the clock generator uses, and ``core_cycles(ns)``
  turns a time into cycles (rounded as before).
* The window after an APB reset is ``core_cycles(6 * 10 ns) + 12`` cycles, and
  the early-end window beside it ends two cycles later (80 cycles at 0.909 ns
  as before).
* The floor window after a core reset is ``core_cycles(40 * 10 ns)`` plus the
  settle time.
* The early-end window of a ``CTRL`` write that clears ``REPLAY_EN`` or
  ``LOOKUP_EN`` and the wait before the ``STATUS`` check after the long core
  reset are ``core_cycles(364 ns)``, 400 cycles at 0.909 ns as before, since
  ``apb_pclk`` paces both.
* The random point in the clock period at which a reset starts scales with the
  period; at 0.909 ns each of the 1,000 draws gives the same delay to the
  picosecond as before.
* The replay window's start and end are the simulation's times at the
  window's first and last cycle.

=============================  ===========  ===========
Window, in core cycles         0.909 ns     0.833 ns
=============================  ===========  ===========
Replay after an APB reset      78           84
Early end after an APB reset   80           86
Floor after a core reset       504          544
Early end after a CTRL write   400          437
``STATUS`` wait                400          437
=============================  ===========  ===========

``tests/Makefile`` passes ``+period_ns=$(PERIOD_NS)`` last to every bench run
(lanes8, MIN_TRIP, NO_BLOCK), and ``make bench-periods`` (``periods.mk``) runs
the sign-off command's function checks with a copy of each design description
at each period (``scripts/period_design.py``).

Results at 0.909 ns
-------------------

Every run of the twelve in ``design.json`` and in the patched copy's, and the
twelve 8-lane runs, were run with the old and the new bench at 0.909 ns. All
36 logs are the same apart from the two window lines, and the 24 main runs
with ``+verbose``, which log every replay, squash and redirect by cycle, are
the same too. Pass-through bundles per fetch bundle 1.0000, replay bundles per
cycle 1.000, 15.97 instructions per cycle and a replay window of 2,416 cycles
are signoff-19's figures.

The replay window's start and end move from 3,845.1 and 6,503.9 ns to
3,844.6 and 6,503.4 ns. The offset is exactly the clock's high time,
-0.454 ns: cycle *c*'s rising edge is at *c* x 0.909 - 0.454 ns, and the old
figures took *c* x 0.909. At 0.833 ns the offset would be 0.416 ns.

Function checks at both periods
-------------------------------

``make -j2 bench-periods PERIOD_JOBS=3`` at commit b8c50df (1,143 s) ran
design, bench, coverage and mutants in four cases. Each ended SIGNOFF PARTIAL
with those four checks passed (design 14 of 14, bench 16 of 16):

.. list-table::
   :header-rows: 1

   * - Case
     - Coverage, lines and branches
     - Mutants
     - Window cycles
     - Instructions per cycle
     - Window start and end
   * - head, 0.909 ns
     - 99.60%, 98.87%
     - 29 of 30, 19 of 20
     - 2,416
     - 15.97
     - 3,844.6 and 6,503.4 ns
   * - head, 0.833 ns
     - 99.60%, 98.87%
     - 29 of 30, 19 of 20
     - 2,049
     - 15.96
     - 3,548.2 and 6,726.9 ns
   * - patched copy, 0.909 ns
     - 99.61%, 98.91%
     - 29 of 30, 19 of 20
     - 2,416
     - 15.97
     - 3,844.6 and 6,503.4 ns
   * - patched copy, 0.833 ns
     - 99.61%, 98.91%
     - 29 of 30, 19 of 20
     - 2,049
     - 15.96
     - 3,548.2 and 6,726.9 ns

Replay bundles per cycle are 1.000 and pass-through bundles per fetch bundle
1.0000 in every case. The runs' cycle counts at 0.833 ns differ from those at
0.909 ns (workload 8,405 against 7,460 cycles), because the APB writes that set
up each run take more core cycles and so shift the bench's random stream.
signoff-21 ran the same checks on the patched copy at 0.909 ns in the whole
run, and CI runs design, bench and coverage at 0.833 ns on both sources.

Faulty copies
-------------

``make -C tests window-fails PERIOD_NS=...`` applies each patch of
``tests/cases/windows/`` to a copy of the sources and runs the run that holds
its window. The target passes only if each run fails with an error that names
the window's subject. All four failed at 0.909 and at 0.833 ns:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Lateness
     - First caught at 0.909 and 0.833 ns
   * - ``apb_reset_late``
     - reset_apb
     - the core sees an APB reset 90 cycles late
     - 72 and 78 cycles late
   * - ``floor_late``
     - registers
     - ``MIN_TRIP`` held at 0 for 8,000 cycles after a core reset
     - about 5,600 and 5,800
   * - ``no_block_apb_late``
     - reset_apb, patched copy
     - ``NO_BLOCK`` cleared 150 cycles after the APB reset is seen
     - 110 and 120
   * - ``no_block_resend_late``
     - reset_core, patched copy
     - ``NO_BLOCK`` held at 0 for 700 cycles after a core reset
     - between 500 and 600 at both

The "first caught" column comes from scanning the lateness of each patch. For
``apb_reset_late`` the gap of six cycles between the periods is the gap
between the windows. The target itself was seen to fail on a bad input: with
the APB reset only 60 cycles late, it stopped with "the reset_apb run did not
fail on apb_reset_late".

Weaknesses
----------

* No run starts a replay soon after a core reset, since the predictor is
  cleared and must learn again, so a late floor is seen only from about
  5,600 cycles on, against a window of 504 or 544 cycles.
* The squash in the APB reset case comes at about the tenth ``apb_pclk`` edge
  of the reset, so a NO_BLOCK bit cleared between the window (78 or 84
  cycles) and about 110 or 120 cycles late is not seen.
* At 0.833 ns the workload's replay window is 2,049 cycles against the run's
  own floor of 2,000 (2,416 at 0.909 ns): two loops lose a training with the
  shifted random stream and pass through. The run was left as it is, since a
  change would alter the results at 0.909 ns; the 1.2 GHz job has to watch
  this margin.
* The interface specification gives the reset length as 40 ns and, in
  passing, as just over 44 ``clk`` cycles, which holds at 1.1 GHz only. The
  bench uses 40 ns.
* The two early-end windows (after an APB reset and after a ``CTRL`` write that
  clears ``REPLAY_EN`` or ``LOOKUP_EN``) allow a replay to end early, and the
  ``STATUS`` wait only delays a read; no faulty copy was made for these three,
  so they were not seen to fail at either period.
* No gate-level simulation or replay-window power run was made at 0.833 ns.
  Closing either gap above would need a new case in a run and change that
  run's results at 0.909 ns, and the bench already holds its twelve runs.

The other waits stay in cycles, since they bound the program's progress. The
tightest is the 700-cycle wait for a replay after a core reset during a write,
which uses 369 cycles at 0.909 ns and 353 at 0.833 ns; every other wait uses
under a fifth of its limit. The watchdog of 400 us is far above the longest
run (80.8 us at 0.909 ns, 75.6 us at 0.833 ns). ``RESET_MIN_NS`` (40 ns), the
1.3 ns gap between the two reset releases at power-on, and the fixed offsets of
20, 25 and 60 ns stay in nanoseconds, and none falls on a clock edge at either
period.
