clean-1: two whole runs from a clean clone for release 1.4.1, stopped
=====================================================================

Two clean clones, each beside the specification's limits, ran::

    make signoff SIGNOFF_FLAGS=--release

with an empty home folder and an empty build folder. Neither run is
release 1.4.1: the first failed, and the second was stopped before the
derivative's steps so that its results could land. They are recorded for
what they found and for the run time that a release run needs.

First run, commit 5a80225
-------------------------

Releases 1.0 to 1.3 passed as in run ``release-1.4``, and so did release
1.4's partition with its fill. Once the grade's top
was made, the make started release 1.4's fill, release 1.4.1's fill and the
derivative's layout and fill side by side in the background, as its recipe
then said. About 20 minutes later the kernel stopped two of the kit's
fillers for want of memory::

    Out of memory: Killed process 31650 (klayout.bin) total-vm:21029928kB, anon-rss:19025212kB
    Out of memory: Killed process 32743 (klayout.bin) total-vm:38878976kB, anon-rss:26523432kB

The first was the filler on release 1.4's top, the second the one on the
derivative's top. Release 1.4.1's fill went on. The machine has 47 GB, and
the three fillers together needed more. The make would have made both
fills again in the foreground, since ``signoff-fill-top`` and
``signoff-deep`` each make their own fill first, but the recipe counted the
failed background jobs, so the run could no longer end with exit 0. It was
stopped after about 100 minutes, in release 1.4's top fill made again.

The fix (commit d3643da) runs the three fills one after another in one
background job, which writes a status file after each. Each sign-off waits
for its own status file, reports a failure there, and then makes its fill
again, a no-op when the background made it. A fill that fails in the
background is therefore made again in the foreground, and only that
failure counts. The recipe was tried with a stand-in for make that fails
the first fill: the foreground waited for the status, printed the failure
and went on, and the run's status came from the foreground steps alone.

Second run, commit d3643da
--------------------------

The run started at 14:51. Every configuration up to release 1.4.1 gave
SIGNOFF PASS with the release bars::

    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS quartz_acq_clear: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS quartz_acq_scan: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS acq_channel_900: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_900: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS acq_channel_fill: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_fill: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS quartz_acq_link: 32 passed; not applicable: rebuilt, faults

Release 1.4.1's sign-off read its record and took 25 minutes, its drc
check 1,536 s::

    PASS  frozen       7 of 7 items passed, 151 s
    PASS  drc          3 of 3 items passed, 1536 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

``PASS clear checks``, ``PASS scan checks``, ``PASS grade checks``, ``lef
compare: PASS``, both chain-crossing runs of the grade (``PASS (8
crossings)``) and ``PASS fill checks`` were printed. Releases 1.1 and 1.2
were built by their ECO scripts, which now take a message label, and their
sign-offs and checks passed, so the label's defaults still build them.
Their layouts were not compared with the released checksums, since the
run stopped before that step.

Release 1.4.1's checks all passed::

    PASS link checks: clear-flat-timing clear-clock-check clear-scan clear-xcheck clear-xcheck-netlist clear-xcheck-gates workload-clear-gates link-clock-compare fill-timing-link grid-current-link
    PASS link ECO bad cases: each failed with its finding
    PASS link bench at RTL: 12 runs
    PASS random at RTL: 40 runs, seeds 1 to 20 at 6.666 7.5 ns
    PASS link window on the mended RTL in 4.8 s
    PASS link window test: release 1.4's RTL failed with the findings of tests/cases/link_window_release_1_4, in 56.7 s
    PASS link register list bad cases: each failed with its finding

The grid's worst current density on release 1.4.1's IR run is 0.1537 of
the limit, as in run ``link-eco-1``. Beside the run, ``make views-top
handoff-views handoff-clear handoff-scan handoff-grade handoff-fill
handoff-link`` gathered the hand-off sets of releases 1.0 to 1.4.1 in the
clone. Release 1.4.1's set holds 23 files, with the top's LEF equal to
release 1.4's (``821f5241d0c3cebe``) and its filled top GDS
``8a9cea1abd0a95aa``. The set is not a release, since the run that made
it did not end.

The run was stopped at 18:26, after release 1.4.1's checks, while the
derivative's fill ran in the background. The derivative's sign-off, its checks and the comparison of
the released layouts with their checksums were not run.

Where the time went
~~~~~~~~~~~~~~~~~~~

======================================  ===========  ============
Step                                    From         To
======================================  ===========  ============
Releases 1.0 to 1.2, grade partition    14:51        15:26
Release 1.4's fill (background)         15:26        16:35
Grade's top sign-off and checks         15:26        15:45
Foreground waits for release 1.4's      15:45        16:35
fill
Release 1.4's sign-off and checks       16:35        17:10
Release 1.4.1's fill (background)       16:36        17:47
Foreground waits for release 1.4.1's    17:10        17:47
fill
Release 1.4.1's sign-off                17:47        18:13
Release 1.4.1's checks                  18:13        18:26
Derivative's layout and fill            17:47        not finished
(background)
======================================  ===========  ============

A fill of a top takes 69 to 71 minutes alone (partition, then the kit's
filler on the top and the project's own fill), and the three fills one
after another take about 3.5 hours. In the order of this run the
derivative's fill comes last and leaves its two sign-offs and its checks,
about 95 minutes, after it, so the whole run would take about 5.5 hours.
Commit 93084f1 starts the derivative's layout and fill first, as soon as
the grade's partition is routed, and puts its sign-off and checks after
the grade's. Release 1.4's fill then waits for the grade's top, and
release 1.4.1's fill comes last. From the times above that order should
end the run in about 5 hours. Its order and waits were tried with the
same stand-in for make, but the new order has not yet run in full.
