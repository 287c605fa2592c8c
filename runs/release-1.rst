release-1: release 1.0, from a clean checkout with the release bars
===================================================================

Release 1.0 is commit dc91606. A clean clone of it, placed beside the
specification's limits so that the sign-off command compares them, ran::

    make signoff SIGNOFF_FLAGS=--release

with an empty home folder. The one make rebuilt the partition and the top
from the RTL to GDS, ECO included, ran the sign-off command with its release
bars on each level, and then the project's own checks. It took 2,006 s
(33 minutes). The sign-off command's figures were recorded in the working
checkout on the same layouts just before (run ``signoff-3``, committed as
``runs/signoff.csv``), and this run's record check compared them.

Verdicts
--------

Both levels pass with the release bars, and nothing is open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        48 of 48 items passed, 187 s
    PASS  drc          3 of 3 items passed, 1085 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS quartz_acq: 31 passed; not applicable: frozen, rebuilt, faults

The check lines of both reports are in ``runs/acq_channel-signoff.txt`` and
``runs/quartz_acq-signoff.txt``.

=================================  ====================  ====================
Figure                             ``acq_channel``       ``quartz_acq``
=================================  ====================  ====================
Setup, func, slow                  +0.952 ns             +0.257 ns
Hold, worst of modes and corners   +0.078 ns             +0.136 ns
Setup in shift, slow               +20.931 ns            +11.744 ns
Cell area                          176,316 um2           389,463 um2
Placed cells                       11,588                20,949
Wire length                        0.555 m               3.592 m
Static IR drop                     0.046%                0.075%
Power, workload, typical           31.2 mW               155.0 mW
Line and branch coverage           99.4% and 99.1%       99.0% and 97.5%
Mutants, all and control           93.3% and 85.0%       90.0% and 90.0%
=================================  ====================  ====================

The project's checks
--------------------

The same make ran the project's own checks on the clean build, and all
passed, each beside its bad case, which failed as it must::

    PASS xcheck on the top RTL: 4150 samples of the control outputs, 0 unknown (0 after the reset release), ...
    PASS xcheck on the top RTL with the partition netlist build/channel/synth/acq_channel.v: ... 0 unknown ...
    PASS scan flush of acq_channel: 4 chains, 1121 flops, longest 281, traced and shifted in 1.6 s
    PASS scan flush of quartz_acq: 22 chains, 7661 flops, longest 1491, traced and shifted in 9.3 s
    flat timing: PASS
    clock check: PASS
    utilization: 52.9% of the core (planned 52%, band 50 to 54%)
    floorplan check: all passed

Flat timing meets every group in both modes at both corners with no
endpoint excepted: worst setup +0.624 ns (``mem_clk``, func, slow) and worst
hold +0.078 ns (the channel clocks, func, fast). The clock check reads, at
the slow corner:

============  =========  =====  ========================================
Clock         Insertion  Skew   Limits
============  =========  =====  ========================================
``ch_clk0``   2.392 ns   0.268  4.6 ns, 0.6 ns; 1.09 ns in the partition
``ch_clk1``   2.405 ns   0.324  4.6 ns, 0.6 ns; 1.09 ns in the partition
``ch_clk2``   2.363 ns   0.296  4.6 ns, 0.6 ns; 1.09 ns in the partition
``ch_clk3``   2.242 ns   0.198  4.6 ns, 0.6 ns; 1.08 ns in the partition
``mem_clk``   2.007 ns   0.325  2.7 ns, 0.6 ns
``hclk``      1.237 ns   0.039  2.7 ns, 0.6 ns
``scan_clk``  4.359 ns   0.337  4.6 ns, 0.8 ns
============  =========  =====  ========================================

The top's layout is the one of run ``top-route-4``: its DEF is the same line
for line, and ``strmcmp`` finds the GDS of both runs equal.

The extra rule decks at the top
-------------------------------

A release of a block over 10,000 cells runs the kit's main DRC rules only.
The extra decks ran once on their own, on the same layout
(``make drc-extra-top``, run ``drc-extra-1``, with six times the sign-off
command's patience). All six ended, after 6,642 s in all, and the check
passed with 862 rules against the main run's 590::

    PASS  drc          3 of 3 items passed, 6642 s
            note: black boxes, not checked inside: acq_channel (passed in its own report)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The deck's own marker files hold 17 markers, every one inside a partition's
outline and so inside its black box: M2.a and M2.b at the same two places
near the south edge of each partition, and one M3.d in ``u_chan2``. The
partition passes the main and the extra decks in its own sign-off.

Hand-off and workload on the release
------------------------------------

In the same clone, ``make handoff`` then built every hand-off view of both
levels, and ``make workload-gates`` and ``make workload-seeds`` ran the
sustained workload on the release netlists and at RTL. The manifest names
every file with run ``release-1`` and commit dc91606. Both levels' stand-alone constraints
read without a message and passed their comparison. In ``func`` the top's
worst slacks lie within 8.6 ps of the project's constraints', all of it the
offset of the reference pins. In ``shift`` the top's ``scan_clk`` has no
register near its mean arrival at both corners, so its port budgets move by
up to 92 ps, and at the fast corner the removal slack of ``scan_rst_n``
reads +0.715 ns against +0.632 ns.

The workload passed on the release netlists of both levels with seed 1, in
14.2 s (run ``bench-3-gates`` repeated on them), and at RTL with seeds 1 to
5::

    WORKLOAD total seed 1 restarts 12 of 12 link_restarts 8 soft_restarts 4 longest_restart_cycles 8
      longest_link_restart_cycles 7 longest_soft_restart_cycles 8 restart_bound 8 restarts_over_bound 0
      mismatches 0 unknown_control_outputs 0 shared_unknown_control_outputs 0 errors 0 input_msps 800.000 PASS
    PASS workload on the netlists, seed 1, in 14.2 s
    PASS workload at RTL: seeds 1 2 3 4 5

Not checked
-----------

- The sign-off command's equivalence of the partition's RTL and netlist is
  not a full proof: 165 of 4,330 compare points rest on 20,000 random
  cycles.
- Metal density was not checked at either level.
- Signal integrity and electromigration on signal wires were not analysed.
- The SRAMs' timing is the kit's models, and their fast view is
  characterized at -55 C.

Misses by class
---------------

Setup 0, hold 0, recovery and removal 0, electrical 0, DRC 0, LVS 0,
antenna 0, IR drop 0, and none of the project's checks. ``signoff/pending``
is empty.
