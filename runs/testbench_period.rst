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

=======.. list-table::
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
