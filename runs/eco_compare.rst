ECO comparison of release 1.1 and release 1.2
=============================================

The functional ECO of release 1.2 rebuilds, on release 1.1's routed layout, every endpoint
whose function changed. Those endpoints come from a comparison of the two releases'
synthesized netlists in which registers are paired by name: each register input, clock gate
enable and output port of the new netlist is compared with its namesake in the old one, with
the registers' outputs as shared free variables. ``flow/eco_cones.py`` then walks the cones of
the changed endpoints back to shared logic and writes the edit list for the router.

The runs below compared these netlists:

======================================  ==================  ===========================
Netlist                                 sha256 (prefix)     Role
======================================  ==================  ===========================
Release 1.1, synthesized                ``1d2e84fb``        old
Release 1.2, synthesized                ``a9a233e2``        new (the current RTL gives
                                                            the same netlist)
Release 1.1, routed                     ``e52dbada``        layout read by the cone walk
======================================  ==================  ===========================

Cause
-----

Release 1.2 adds 45 registers: the APB side's ``MIN_TRIP`` (``u_apb_regs.min_trip``, 12),
registered write data bits (``pwdata_q`` bits 3 to 11), the transfer register's new bits
(``cfg_data`` bits 6 to 17) and the core copy (``u_core_regs.min_trip``, 12). The earlier
job compared the netlists in one sweep and let the equivalence checker go past these
registers, which have no partner. The sweep never ran the solver and did not check its own diagnosis, so its list
of failing points is only as good as the sweep happened to be on that machine. Here it listed
64 failing points and a note that 13 points rest on registers without partner, at 1 and 4
threads alike (3.2 and 3.4 s). On another machine of the same kind, with the same checker
and job, it ended in 4 s with 64 failing and 30,395 undecided (63 and 30,396 on a repeat),
and ``eco_cones.py`` refused it. We did not rerun it on that machine.

Fix
---

The comparison is now decisive by construction, in two parts (``tools/eco.mk``,
``tools/eco_compare.py``, ``tools/eco_compare.yaml``).

First, the registers that only one netlist has are taken out of a copy of that netlist, and
their outputs are driven from new inputs that both copies get. The other 13,641 registers
pair one to one, so the checker never meets a register without a partner.

Second, the copies are compared in rounds of full searches. The checker's list of
differences from one search is not always complete (here it gave 1 point in the first round
and 76 in the second), so each round opens the points that the rounds before found to
differ: in both copies, that register input, enable or output bit reads one more shared free
input. The rounds end when one of them passes, which proves every point that no round listed
equal. Any other outcome fails ``make eco-compare``, such as no answer within the budget, a
refused input, a difference of another kind, or no pass after ``ECO_COMPARE_ROUNDS`` (12)
rounds.

``$(ECO_COMPARE)/report.json`` now holds the hashes of both netlists, the registers taken out
and each round's points, and each round's own report lies in ``roundN/``. ``eco_cones.py``
reads all of them again. It checks that the netlists it reads are those compared, that each
round opened exactly what the rounds before listed, that no round left a point undecided and
that the last round passed. It finds the endpoints that read a new register from the new
registers' fan-out, as before, and each of them must be among the listed points. The rest of
the listed points are the changed points.

Results
-------

All four runs were ``make eco-compare`` on the netlists above, with the equivalence checker's
threads set by ``EQUIV_THREADS``. Wall time is the whole make call, with the copies written
for each round.

==============  =======  ============  ========  ==========  ==========  =========  ========
Run             Threads  Points per    Points    Points on   Undecided   Registers  Wall
                         round         changed   new regs.               paired     time
==============  =======  ============  ========  ==========  ==========  =========  ========
eco-compare-1   1        1, 76, pass   64        13          0           13,641     13.2 s
eco-compare-2   4        1, 76, pass   64        13          0           13,641     11.7 s
eco-compare-3   1        1, 76, pass   64        13          0           13,641     12.2 s
eco-compare-4   4        1, 76, pass   64        13          0           13,641     12.0 s
==============  =======  ============  ========  ==========  ==========  =========  ========

The list of 77 points was the same in all four runs, and the last round of each compared all
30,459 points and passed. The comparison's own line from eco-compare-4::

  eco-compare: 45 registers only in the new netlist and 0 only in the old taken out as free
  inputs; 77 points differ, every other point proved equal in round 3; 8.7 s

===========================================  ======  ============================================
Points                                       Count   Why
===========================================  ======  ============================================
``apb_prdata[12]`` to ``[31]``               20      changed
``apb_pready``                               1       changed
``rdata_q[0]`` to ``[31]``, data             32      changed
``state[0]`` to ``[2]``, data                3       changed
``cfg_req``, ``cmd_req``, ``ready_q``,       4       changed
``apb_pslverr``, data
Enables of the ``config``, ``rdata``,        4       changed
``cmd_code`` and ``cfg_data`` clock gates
``apb_prdata[0]`` to ``[11]``                12      read ``u_apb_regs.min_trip``
``u_predictor.lookup_usable``, data          1       reads ``u_core_regs.min_trip``
===========================================  ======  ============================================

Note that ``apb_pready`` and the four clock gate enables are changed points. Their cones do
not reach a new register, so they are not among the 13 that read one.

``eco_cones.py`` gave the same cones as before. Its ``eco_cones.json`` and ``eco_edits.tcl``
from eco-compare-1 and from eco-compare-4 are identical, byte for byte, to those that the
earlier comparison gave::

  eco_cones: 64 changed points and 13 on new registers from the comparison, 45 new registers,
  122 endpoints in all; 283 cells copied, 85 nets of the layout shared (21 of them proved
  equal by function)

================================  ===================  ====================
Figure                            Earlier comparison   eco-compare-1 and -4
================================  ===================  ====================
Verdict                           inconclusive         differences listed,
                                                       the rest proved equal
Points changed                    64                   64
Points on new registers           13 (a count only)    13 (listed)
Points undecided                  0 here, 30,395 on    0
                                  another machine
New registers                     45                   45
Endpoints                         122                  122
Cells copied                      283                  283
Layout nets shared                85                   85
Shared nets proved by function    21                   21
================================  ===================  ====================

Checks seen to fail
-------------------

* With ``ECO_COMPARE_ROUNDS=2`` the comparison stopped after two rounds of differences with
  "no pass after 2 rounds", and make failed.
* With ``EQUIV_WALL_S=1`` the first round gave no answer within its budget, with 7,431 points
  undecided, and make failed.
* ``eco_cones.py`` refused a summary whose last round was the earlier inconclusive report, a
  summary cut short before the passing round, and the earlier single report, which records no
  netlist hashes.
* In a copy of the new netlist, one inverter before ``u_issue.next_tag[4]`` was turned into a
  buffer. The comparison listed 78 points in its first round and passed in its second, and the
  one extra point was ``u_issue.next_tag[4]``'s data.

Spare cells in the dead-cell sweep
----------------------------------

The next base layout carries spare cells (``spare_<column>_<row>_<kind><index>``): gates with
tied inputs and unconnected outputs, their tie cells, and scan flops. The sweep in
``flow/eco_edit.tcl`` that removes cells of the old cones that drive no load now passes over
every ``spare_*`` cell. A spare input already counts as a load, so a cell that only spares read
stays too. We ran the sweep, cut out of the script, on a small block made for the purpose. It
has three inverters of old cones, a spare NAND whose output net was on the sweep's list, its
tie cell, and a plain inverter that an old cone and a spare read. Before the change the sweep
removed the three inverters and the spare NAND. After it, the sweep removed the three
inverters only. Release 1.1's routed layout has no spare cells, so the ECO's edit is not
changed by this.

Not run
-------

The router stages of the ECO (``make eco-route`` and later) were not run again, since the
edit list is identical to the one they used. The comparison was not run with 8 threads, and
not on the machine where the earlier job ended undecided. The sweep test block is not part of
the repository.

Commands
--------

Each run, with ``OLD`` and ``NEW`` naming copies of the two synthesized netlists (``NEW`` has
the hash of ``build/synth/tekoa_lb.v``) and the run's own folder::

  make eco-compare ECO_OLD_NETLIST=$OLD ECO_NEW_NETLIST=$NEW \
    ECO_COMPARE=build/eco_compare/compare_t1_a EQUIV_THREADS=1

The cones, with ``LAYOUT`` naming a copy of release 1.1's routed netlist::

  python3 flow/eco_cones.py --old $OLD --new $NEW --layout $LAYOUT \
    --compare build/eco_compare/compare_t1_a/report.json \
    --tcl build/eco_compare/cones_t1_a/eco_edits.tcl --summary build/eco_compare/cones_t1_a/eco_cones.json
