release-1.4: release 1.4, the grade filled, from a clean checkout with the release bars
=========================================================================================

Release 1.4 is commit 3f94c53. A clean clone of it, placed beside the
specification's limits so that the sign-off command compares them, ran::

    make signoff SIGNOFF_FLAGS=--release

with an empty home folder. The one make rebuilt the partition and the tops
of releases 1.0 to 1.2 and both levels of release 1.3 from their committed
RTL, bench, patches and scripts, signed each off and ran its checks, as in
run ``release-1.3``. It then filled both levels of the grade, put decap
cells into the top's open rows, signed both filled levels off with the
kit's density rules and release 1.4's bench, and ran release 1.4's checks.
It took 9,177 s (153 minutes) and ended with exit 0. The fill ran
beside the grade's top sign-off and checks. The sign-off command's figures
of release 1.4 were recorded in the working checkout (run ``fill-1``,
committed as ``runs/signoff.csv``), and this run's record checks compared
them.

Verdicts
--------

All eight configurations pass with the release bars, and nothing is open::

    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS quartz_acq_clear: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS quartz_acq_scan: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS acq_channel_900: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_900: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS acq_channel_fill: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_fill: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.4's check lines are in ``runs/acq_channel_fill-signoff.txt`` and
``runs/quartz_acq_fill-signoff.txt``.

Every project check passed:

* on releases 1.0 to 1.2, the same checks as in run ``release-1.3``, with
  ``PASS clear checks`` and ``PASS scan checks``;
* on the grade, ``PASS grade checks``, now with the ``scan_clk`` trunk's
  arrivals and their bad cases, the partition's LEF against the released
  one (``lef compare: PASS``) and the chain crossings at both corners
  (``PASS (8 crossings)`` each);
* on release 1.4, ``PASS fill checks``:

==========================  ========  =================================================
Check                       Time      Result
==========================  ========  =================================================
``fill-bench-runs``         24 s      the twelve runs in the four-state simulator
``random-seeds-fill``       60 s      40 runs, seeds 1 to 20 at 6.666 and 7.5 ns
``contract-phase``          2 s       no drop with a 3.2 us stall after 5,120 cycles
``contract-stall-test``     2 s       a 3.41 us stall drops beats and fails the bench
``fill-bench-test``         3 s       both bad cases fail with their findings
``mutant-proofs``           6 s       mutants 12 and 102 proved equivalent
``mutant-proofs-test``      5 s       three bad cases come out not equivalent
``grid-current``            56 s      worst 0.126 (partition), 0.154 (top) of the
                                      limit
``grid-current-test``       1 s       both bad cases fail
``fill-timing``             180 s     flat timing and clock check pass with fill
==========================  ========  =================================================

The top's sign-off shows the two surviving mutants, each proved equivalent
by ``make mutant-proofs``::

    PASS  mutants      2 of 2 items passed, 494 s
            note: survivor 12 (all): build/eco/fill/rtl/beat_assembler.sv:94: g_channel[2].u_assembler.sampled_valid is never reset
            note: survivor 102 (control): build/eco/fill/rtl/channel_access.sv:115: the case match for 'if (toggle_sync != toggle_seen) begin' stuck at 1 ...
    PASS  drc          3 of 3 items passed, 1410 s

The released layouts came out as released:

==========================  ====================
File                        sha256
==========================  ====================
partition DEF               ``9bcc66ea641fa71e``
release 1.0's top DEF       ``2597e225a0a7519f``
release 1.1's top DEF       ``dee0b1eb8e40134e``
release 1.2's top DEF       ``4c76bc9981dc46c5``
grade's partition DEF       ``88eaf5c472685b38``
grade's top DEF             ``fbbade5aeb63577a``
release 1.4's top DEF       ``1402b8dd7a4213ed``
release 1.4's partition     ``9cef9971d23ba590``
GDS, filled
release 1.4's top GDS,      ``86de60cdc4c7bb18``
filled
==========================  ====================

The top DEF of release 1.4 is the grade's with 171,710 decap cells in place
of 85,855 fill cells.

Release 1.4 against release 1.3
-------------------------------

================================  ===================  ===================
Figure                            Release 1.3          Release 1.4
================================  ===================  ===================
Partition setup, hold             +0.596, +0.056 ns    +0.596, +0.056 ns
Top setup (func, slow), hold      +0.438, +0.116 ns    +0.438, +0.116 ns
Flat setup, hold, with fill       not timed            +0.313, +0.077 ns
Workload power                    170.68 mW            170.75 mW
Top Activ density                 not filled           37.0%
Mutants caught, all and control   93.3%, 95.0%         96.7%, 95.0%
Line and branch coverage          98.7%, 97.2%         98.7%, 97.2%
Bench time, twelve runs           41.7 s (loaded)      22.0 s
DRC with density, both levels     not run              PASS
================================  ===================  ===================

The sign-off command's own timing figures do not change, since it extracts
the DEF, which holds no fill. The flat figures with fill come from ``make
fill-timing`` in this run.

Hand-off
--------

``make handoff`` in the release clone (run in parts while the make's last
steps ran, ``views-top``, ``handoff-views``, ``handoff-clear``,
``handoff-scan``, ``handoff-grade`` and ``handoff-fill``, all with
``HANDOFF_RUN=release-1.4``) gathered the sets of releases 1.0 to 1.4.
``build/handoff/release-1.4`` holds for each level the filled GDS (partition
``9cef9971d23ba590``, top ``86de60cdc4c7bb18``), the netlist, LEF, Liberty
and SPEF at three corners and the SDC of each mode, and the top's chain
description (``975e914a55d0de93``, as release 1.3's). The top's LEF is
release 1.3's (``821f5241d0c3cebe``), and its comparison with release
1.0's passed, as did every SDC comparison.

What was not run
----------------

The extra DRC decks were not run on release 1.4's top: a release of a
block over 10,000 cells leaves them out, and the grade's top passed them
with 4 markers inside the partitions in run ``drc-extra-5``, before its
fill and decap cells. The partition runs them in its own sign-off, with its
fill. The workload on the routed netlists was not run again, since the
netlists are release 1.3's (run ``grade-workload``).
