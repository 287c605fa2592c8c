clean-2: a clean clone of commit d691a69, stopped for its run time
==================================================================

Commit d691a69 holds release 1.4.1 and the derivative laid out again with
its mend. A clean clone of it, placed beside the specification's limits,
ran::

    make signoff SIGNOFF_FLAGS=--release

with an empty home folder and an empty build folder, from 00:03. The run is
not release 1.4.1: from the times of its steps it could not have ended
within about eight hours, and it was stopped at 06:50, after the derivative's checks. It is recorded
for its verdicts and for the step times that led to commit a3d53aa.

An earlier start of the same commit, at 20:16 the day before, had given
SIGNOFF PASS on releases 1.0 to 1.3 and on the derivative's partition when
the machine was restarted at about 23:30, during release 1.4's fill. Its
build folder was lost with the machine.

Verdicts
--------

Every configuration that the run reached gave SIGNOFF PASS with the release
bars::

    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS quartz_acq_clear: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS quartz_acq_scan: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS acq_channel_900: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_900: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS acq_channel_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_deep: 31 passed; not applicable: frozen, rebuilt, faults

``PASS clear checks``, ``PASS scan checks``, ``PASS grade checks``,
``lef compare: PASS`` and the chain crossings of the grade and of the
derivative at both corners (``PASS (8 crossings)`` each) were printed.
Every check of the derivative passed but one (below): the four-state
runs, the chains, flat timing, the floorplan and its bad cases, timing
with fill, the memory contract and its bad cases, 40 random runs, the
twelve bench runs and their bad cases, the mutant proofs and the workload
on RTL and netlists. The derivative's levels were laid out again
from synthesis as in run ``deep-4``, and its sign-off compared its figures
with that run's record. Its figures are run ``deep-4``'s: setup +0.454 ns
and hold +0.118 ns, 414,806 um2 of cells, 177.69 mW and a drop of 9.43 mV
fed at the edges. Its slowest checks took longer than in run ``deep-4``::

    PASS  lvs          11 of 11 items passed, 2521 s
    PASS  routing      6 of 6 items passed, 3715 s
    PASS  drc          3 of 3 items passed, 4271 s

against 1,032 s, 1,570 s and 1,679 s there.

The derivative's checks failed one: ``grid-current-deep`` read the
partition's currents from release 1.4's partition sign-off, which in this
order had not yet run::

    grid current: acq_channel: cannot read build/signoff/acq_channel_fill/ir/VDD.current.csv: No such file or directory
    FAIL grid current acq_channel: the check could not run

On the build of run ``deep-4`` that sign-off had run before, so the check
passed there on another configuration's files. The check now reads the
derivative's own partition sign-off (``acq_channel_deep``, the same routed
partition). Run by hand in this clone with that setting, it passed::

    PASS grid current acq_channel: 155646 segments of VDD and VSS, worst ratio 0.1255 on Metal1 of VDD, ...
    PASS grid current quartz_acq: 2758012 segments of VDD and VSS, worst ratio 0.2828 on Metal1 of VDD, ...


Where the time went
-------------------

The make ran its fills in one background job, one after another: the
derivative's layout and fill from the grade's routed partition, then
release 1.4's fill, then release 1.4.1's ECO and fill. Each sign-off waits
for its own fill.

======================================  ===========  ============
Step                                    From         To
======================================  ===========  ============
Releases 1.0 to 1.2 with their checks   00:03        01:05
Grade's partition and its sign-off      01:05        01:14
Grade's top and its sign-off, checks    01:14        01:37
Derivative's layout                     01:14        01:18
Derivative's partition fill             01:18        01:35
Derivative's top: kit's filler          01:36        02:58
Derivative's top: own fill              02:58        03:55
Derivative's top: density report        03:55        04:51
Foreground waits for that fill          01:37        04:51
Derivative's partition sign-off         04:51        05:05
Derivative's top sign-off               05:05        06:14
Derivative's checks and crossings       06:14        06:50
======================================  ===========  ============

On one thread the kit's filler took 82 minutes on the derivative's top,
its own fill 56 minutes and the density report 56 minutes, with the
machine otherwise nearly idle but for CI on a second clone from 02:10 to
02:38. On the same machine release 1.4's top took 50, 52 and 36 minutes,
its partition 15. In the make's order release 1.4's fill would have ended
at about 07:30 and release 1.4.1's at about 10:15, and release 1.4.1's
sign-off and checks, about 50 minutes, came after that.

To see how far a shorter order gets, release 1.4's fill was started at
02:51 by hand in the same clone (``make fill-channel fill-top``), beside
the derivative's fill. The background job waits for a status file that
the grade's top writes before it starts release 1.4's fill; that file was
moved aside for the time of the fill by hand and put back after it, so
that two makes never ran the same fill. The fill by hand ended at
05:28 with exit 0. Each time memory was read during the two fills, at most
21 GB was in use (release 1.4's own fill at 14.5 GB and the derivative's
density report at 7.5 GB). The make's own fill step then found it made.
Even so, release 1.4's sign-off could only start after the derivative's
sign-off and checks, and release 1.4.1's fill after release 1.4's, so the
run would still have ended after 08:00.

The fix
-------

Commit a3d53aa takes the derivative, whose release is deferred, out of
``make signoff`` into ``make signoff-derivative``, and starts release
1.4's fill and release 1.4.1's ECO and fill side by side as soon as the
grade's top exists. Only the kit's filler takes a lock, so that one level
at a time uses its 19 GB; the own fill of one level (up to 14.5 GB) and
the density reports go on beside it. With this run's step times,
release 1.4's fill would end about 3.9 hours after the make starts and
release 1.4.1's about 4.7 hours after. The sign-offs of the filled tops are
then the longest steps: at the derivative's 68 minutes, scaled to the
smaller top, release 1.4's and release 1.4.1's would each take about 55
minutes, and the make would end after about 6.7 hours. With the sign-off
times of run ``clean-1`` (25 minutes for release 1.4.1's) it would end
after about 5.5 hours. The order and waits were tried with a
stand-in for make; the new order has not yet run in full.

What was not run
----------------

The run was stopped in release 1.4's partition sign-off, while release
1.4.1's fill was in the kit's filler. Release 1.4's and release 1.4.1's
sign-offs and checks and the comparison of the released layouts with
their checksums were not reached. The derivative's grid current check
with its fix ran by hand in the clone, not in the make, and the fixed
order of commit a3d53aa has not run in full.
