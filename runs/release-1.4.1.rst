release-1.4.1: release 1.4.1, the link-up mend, from a clean checkout with the release bars
=============================================================================================

Release 1.4.1 is commit 55e0272. A clean clone of it, placed beside the
specification's limits so that the sign-off command compares them, ran::

    make signoff SIGNOFF_FLAGS=--release

with an empty home folder and an empty build folder, from 08:12. The one
make rebuilt the partition and the tops of releases 1.0 to 1.2 and both
levels of the grade from their committed RTL, bench, patches and scripts,
signed each off and ran its checks, as in run ``release-1.4``. As soon as
the grade's top existed it started release 1.4's fill and release 1.4.1's
ECO and fill side by side in the background (one kit filler at a time),
then signed off the grade's top and ran its checks, signed off both filled
levels of release 1.4 and ran its checks, signed off release 1.4.1's top
and ran its checks, and compared the released layouts with their
checksums. It ran from 08:12 to 14:07 (355 minutes) and ended with exit 0: make
printed no error for the target, which it does for any other status. The deep-FIFO
derivative, whose release is deferred, is not part of ``make signoff``
(``make signoff-derivative``; both of its configurations passed from a
clean clone in run ``clean-2``). The sign-off command's figures of release
1.4.1 were recorded in the working checkout (run ``link-eco-1``, committed
as ``runs/signoff.csv``), and this run's record checks compared them.

Verdicts
--------

All nine configurations pass with the release bars, and nothing is open::

    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS quartz_acq_clear: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS quartz_acq_scan: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS acq_channel_900: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_900: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS acq_channel_fill: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_fill: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS quartz_acq_link: 32 passed; not applicable: rebuilt, faults

Release 1.4.1's check lines from this run are in
``runs/quartz_acq_link-signoff.txt``. Its record check compared 16 figures
with run ``link-eco-1``'s record and passed; setup +0.438 ns, hold
+0.116 ns, 10,811 cells in synthesis, 413,830 um2 of cells and 170.75 mW
are the same. Its slowest checks::

    PASS  mutants      2 of 2 items passed, 818 s
    PASS  lvs          11 of 11 items passed, 1204 s
    PASS  routing      6 of 6 items passed, 1723 s
    PASS  drc          3 of 3 items passed, 2414 s

Every project check passed:

* on releases 1.0 to 1.2, the same checks as in run ``release-1.4``, with
  ``PASS clear checks`` and ``PASS scan checks``;
* on the grade, ``PASS grade checks``, with the partition's LEF against the
  released one (``lef compare: PASS``) and the chain crossings at both
  corners (``PASS (8 crossings)`` each);
* on release 1.4, ``PASS fill checks``, as in run ``release-1.4``;
* on release 1.4.1, ``PASS link checks``:

==========================  ==================================================
Check                       Result
==========================  ==================================================
flat timing                 setup +0.573 ns (``ch_clk0``, slow), hold
                            +0.056 ns (fast), recovery +0.743 ns, removal
                            +0.275 ns; ``shift`` hold +0.094 ns
clocks                      every insertion and skew equal to release 1.4's
                            at both corners (``clock compare: PASS``)
scan shift                  22 chains, 7,661 flops, longest 550, traced and
                            shifted
four-state runs             patched RTL, with the partition's netlist, and
                            the ECO'd netlist: 4,150 samples, 0 unknown
workload on the netlists    12 of 12 restarts, longest 8 cycles, 0
                            mismatches, 900.09 MSa/s
timing with fill            setup +0.313 ns (``ch_clk3``, slow), hold
                            +0.077 ns, ``scan_clk`` 4.272 ns
grid current                worst 0.154 of the limit (Metal1 of ``VSS`` at
                            the top), 0.126 in the partition
ECO bad cases               each failed with its finding
bench runs at RTL           the twelve runs, and 40 random runs (seeds 1 to
                            20 at 6.666 and 7.5 ns)
window test                 64 trials on release 1.4.1's RTL, 0 failed;
                            on release 1.4's RTL 8 of 832 failed, as it must
register list bad cases     each failed with its finding
==========================  ==================================================

The fill of release 1.4.1 gave the partition release 1.4's content
checksum (``b939fe27a58dc61c``) and the top the content checksum of run
``link-eco-1`` (``a0e49c23a68aca4a``). Its decap DEF compares with release
1.4's with no start cell moved, no held net changed and no power wiring
changed.

The released layouts came out as released (``make released-layouts``,
with its bad cases failing in ``released-layouts-test``):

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
release 1.4's partition     ``b939fe27a58dc61c``
GDS, filled (content)
release 1.4's top GDS,      ``218379613645893f``
filled (content)
==========================  ====================

Release 1.4.1's own layouts, which the check of this run did not yet hold,
came out as below. The check holds them from the commit after this run;
with them it passed on this run's build (8 DEFs and 4 filled GDS), and its
bad cases failed.

==========================  ====================
File                        sha256
==========================  ====================
release 1.4.1's top DEF     ``aa0c724817785c7a``
(decap)
release 1.4.1's top GDS,    ``a0e49c23a68aca4a``
filled (content)
release 1.4.1's partition   ``b939fe27a58dc61c``
GDS, filled (content)
==========================  ====================

Release 1.4.1 against release 1.4
---------------------------------

================================  ===================  ===================
Figure                            Release 1.4          Release 1.4.1
================================  ===================  ===================
Top setup (func, slow), hold      +0.438, +0.116 ns    +0.438, +0.116 ns
Flat setup, hold                  +0.573, +0.056 ns    +0.573, +0.056 ns
Flat setup, hold, with fill       +0.313, +0.077 ns    +0.313, +0.077 ns
Cells in synthesis (top)          10,833               10,811
Cells of the routed top           as laid out          none added, moved
                                                       or removed
Workload power                    170.75 mW            170.75 mW
Line and branch coverage          98.7%, 97.2%         98.8%, 96.7%
Mutants caught, all and control   96.7%, 95.0%         96.7%, 90.0%
Window test, 832 trials           8 fail               0 fail
================================  ===================  ===================

The sign-off figures of release 1.4.1 are those recorded in run
``link-eco-1`` and compared by this run's record check; the window test's
figures are from run ``bench-7``.

The sign-off's mutants check passed with the release bars and named its
survivors::

    note: survivor 12 (all): .../eco/link/rtl/beat_assembler.sv:94: g_channel[2].u_assembler.sampled_valid is never reset
    note: control: set aside by rule, without proof, and redrawn: 101. ...
    note: survivor 94 (control): .../eco/link/rtl/fir_scheduler.sv:152: u_chan0.u_scheduler.coef_write_enable stuck at 0 in '!coef_write_enable', in the logic of u_chan0.u_scheduler.coef_loaded
    note: survivor 102 (control): .../eco/link/rtl/channel_access.sv:115: the case match for 'if (toggle_sync != toggle_seen) begin' stuck at 1 ...

Mutants 12 and 102 are proved equivalent on release 1.4's RTL by ``make
mutant-proofs`` (``PASS fill checks`` in this run), and release 1.4.1
keeps the beat assembler and channel access of release 1.4. Mutant 94,
drawn in the partition's FIR scheduler since release 1.4.1's draw differs
from release 1.4's, has neither a proof nor a test that kills it: it is
listed as open in the README.

Hand-off
--------

A loop beside the make ran the hand-off targets in the release clone as
soon as each level's checks had passed (``route-channel``, ``views-top``,
``handoff-views``, ``handoff-clear``, ``handoff-scan`` and
``handoff-grade`` from 09:51 to 10:23, ``handoff-fill`` until 13:12 and
``handoff-link`` from 14:07 to 14:12, all with ``HANDOFF_RUN=release-1.4.1``
and exit 0). ``build/handoff/release-1.4.1`` holds 23 files and its
manifest:

==================================  ==================
File                                sha256
==================================  ==================
``acq_channel.gds`` (filled)        ``f5ce7efd1498bdd6``
``acq_channel.v``                   ``c5eb82ca59e4e2bf``
``acq_channel.lef``                 ``12c17a1a10066c4f``
``acq_channel_func.sdc``            ``aa91391c520e80cc``
``acq_channel_shift.sdc``           ``2771a7a9ffef1cac``
``quartz_acq.gds`` (filled)         ``a3b6b83a38ad1084``
``quartz_acq.v``                    ``ef8c66afcc8c18b5``
``quartz_acq.lef``                  ``821f5241d0c3cebe``
``quartz_acq_func.sdc``             ``e9da37ee2e6091b0``
``quartz_acq_shift.sdc``            ``f9f65fc0a9c2db4c``
``quartz_acq_chains.txt``           ``18a83afaa84a77d2``
==================================  ==================

with Liberty and SPEF at the slow, typical and fast corners of each level.
A GDS's file checksum holds its write time; the content checksums are
those above. The top's LEF is release 1.4's file (``lef compare: PASS``),
and every SDC comparison passed.

Where the time went
-------------------

======================================  ===========  ============
Step                                    From         To
======================================  ===========  ============
Releases 1.0 to 1.2 with their checks   08:12        about 09:15
Grade's partition and its sign-off      about 09:15  09:26
Grade's top                             09:26        09:32
Grade's top sign-off and checks         09:32        09:51
Release 1.4's fill: partition           09:32        09:49
Release 1.4's top: kit's filler         09:50        10:55
Release 1.4's top: own fill, density    10:55        12:15
Release 1.4.1's ECO, partition fill     09:32        09:55
Release 1.4.1's top: waits for the      09:55        10:55
kit's filler
Release 1.4.1's top: kit's filler       10:55        12:00
Release 1.4.1's top: own fill, density  12:00        13:12
Foreground waits for release 1.4's      09:51        12:15
fill
Release 1.4's sign-off, both levels     12:16        13:00
Release 1.4's checks                    13:00        13:12
Release 1.4.1's sign-off                13:12        13:53
Release 1.4.1's checks, released        13:53        14:07
layouts
======================================  ===========  ============

The times are those of the files that each step wrote. The kit's filler
took 65 minutes on each top, one after the other under the lock. Each of
the five times memory was read during the fills, at most 18 of 47 GB was
in use. Release 1.4.1's fill ended as release 1.4's checks ended, so the
make did not wait for it. Against run ``clean-2``, the kit's filler took
65 minutes on release 1.4's top against 50 there, and releases 1.0 to 1.2
with their checks about an hour against 62 minutes; the time was saved by
the order of commit a3d53aa, not by the machine. Release 1.4's top
sign-off took 36 minutes and release 1.4.1's 41. CI (``.ci/run`` with an
empty home folder) on a clean clone of the same commit passed beside the
fills in 2,155 s.

What was not run
----------------

The extra DRC decks were not run on release 1.4.1's top: a release of a
block over 10,000 cells leaves them out, as for release 1.4, whose layout
release 1.4.1 keeps but for eight nets. The window test and its two
assertions run in the project's own harness (``make link-window``), not in
the sign-off command's bench runs. The derivative was not built; it is
signed off by ``make signoff-derivative`` (run ``clean-2``).
