release-1.3: release 1.3, the 900 MSa/s grade, from a clean checkout with the release bars
===========================================================================================

Release 1.3 is commit 4dd1477. A clean clone of it, placed beside the
specification's limits so that the sign-off command compares them, ran::

    make signoff SIGNOFF_FLAGS=--release

with an empty home folder. The one make rebuilt the partition and the tops
of releases 1.0, 1.1 and 1.2 from their committed RTL, bench, patches and
scripts, signed each off and ran its checks, as in run ``release-1.2``. It
then laid out both levels of the 900 MSa/s grade from synthesis in the
grade's layout copy, signed each off with its own configuration and ran the
project's checks on the grade. It took 2,897 s (48 minutes) and ended with
exit 0. The sign-off command's figures of the grade were recorded just
before in the working checkout (run ``grade-11``, full sign-offs with
``--record``, committed as ``runs/signoff.csv``), and this run's record
checks compared them.

Verdicts
--------

All six configurations pass with the release bars, and nothing is open::

    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS quartz_acq_clear: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS quartz_acq_scan: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS acq_channel_900: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_900: 31 passed; not applicable: frozen, rebuilt, faults

The grade's check lines are in ``runs/acq_channel_900-signoff.txt`` and
``runs/quartz_acq_900-signoff.txt``. Every project check passed:

* on release 1.0's top, release 1.1's and release 1.2's, the same checks as
  in run ``release-1.2``, with ``PASS scan checks`` at the end;
* on the grade: ``PASS grade checks`` (four-state checks of the RTL and of
  both routed netlists, the partition's scan shift and its bad cases, the
  chain map held to 570 flops and the shift through all 22 chains, the map
  check on its bad cases, flat timing in both modes at both corners, the
  clock check, the partition's utilization and its floorplan), the
  partition's LEF against the released one (``lef compare: PASS``, 219 pins
  differing only in antenna figures) and the chain crossings at both corners
  (``PASS (8 crossings)`` each).

The released layouts came out as released:

==========================  ====================
DEF                         sha256
==========================  ====================
partition                   ``9bcc66ea641fa71e``
release 1.0's top           ``2597e225a0a7519f``
release 1.1's top           ``dee0b1eb8e40134e``
release 1.2's top           ``4c76bc9981dc46c5``
grade's partition           ``88eaf5c472685b38``
grade's top                 ``fbbade5aeb63577a``
==========================  ====================

The grade's two DEFs equal those of run ``grade-11`` in the working checkout.

The grade against release 1.2
-----------------------------

Sign-off figures, each level with its own configuration:

=========================================  ===================  ===================
Figure                                     Release 1.2          Grade (1.3)
=========================================  ===================  ===================
``ch_clkN`` period                         7.5 ns               6.666 ns
Partition setup, hold                      +0.952, +0.078 ns    +0.596, +0.056 ns
Partition power, workload                  31.2 mW              34.6 mW
Top setup (func, slow), hold               +0.236, +0.136 ns    +0.438, +0.116 ns
Top bounds on crossings and test ports     7.5 ns               6.666 ns
Top power, workload                        155.05 mW            170.68 mW
Top synthesized cells                      10,828               10,833
Top cell area                              391,533 um2          413,830 um2
Top wire length                            3.614 m              3.607 m
Throughput, ``FIGURE input_msps``          800.00               900.09
Timed endpoints at the top                 27,136               23,950
Exceptions, excepted endpoints             18, 7,502            21, 1,130
=========================================  ===================  ===================

The top's excepted endpoints fall from 7,502 to 1,130 because ``scan_en`` is
held at 0 in ``func``, so its tree and the scan enables are no longer
bounded paths. The project's checks on the grade, flat across both levels
on sign-off's extraction:

==============================  =================================================
Check                           Result
==============================  =================================================
flat timing, ``func`` slow      setup +0.573 ns, crossings and test ports
                                +1.520 ns at worst, recovery +0.743 ns
flat timing, hold               +0.056 ns in ``func``, +0.094 ns in ``shift``
``scan_clk``                    4.174 ns and 0.501 ns slow, 2.120 and 0.479 ns
                                fast (limits 4.6 and 0.8 ns)
``ch_clkN``                     2.29 to 2.46 ns, skew 0.29 to 0.43 ns, 1.13 ns
                                inside the partition
``mem_clk``, ``hclk``           2.183 / 0.400 ns and 1.170 / 0.043 ns
chains                          22, longest 550, 8 crossings with +0.278 to
                                +0.534 ns of hold at the fast corner
partition utilization           53.1%
==============================  =================================================

Hand-off
--------

``make handoff HANDOFF_RUN=release-1.3`` in the release clone then took
880 s and ended with exit 0. It gathered the grade's views in
``build/handoff/release-1.3`` beside the sets of releases 1.0 to 1.2, each
with its own ``MANIFEST``: for each level the GDS, netlist, LEF, Liberty at
the slow, typical and fast corners, SPEF at the same three corners and the
stand-alone SDC of each mode, and the top's chain description
``quartz_acq_chains.txt`` (sha256 ``975e914a55d0de93``), the map that the
shift simulation checked. The hand-off's own checks passed::

    lef compare: 515 pins differ in antenna figures, left out as the candidate's own
    lef compare: build/grade/build/top/views/quartz_acq.lef against build/top/views/quartz_acq.lef
    lef compare: quartz_acq is the same, 586 pins, size 6540 by 916.84
    lef compare: PASS
    sdc compare acq_channel: PASS
    sdc compare quartz_acq: PASS

The grade's top LEF (sha256 ``821f5241d0c3cebe``) has release 1.0's
outline, pins, pin shapes, pin order and obstructions. It is not the same
file as release 1.0's (``4bf132a0c530cf1f``): 515 of its 586 pins carry
other antenna figures, which describe the grade's own wiring behind each
pin. The same make gathered releases 1.1 and 1.2 again, and release 1.2's
LEF compare passed with the file equal to release 1.0's.

What was not run
----------------

The extra DRC decks and the workload on the routed netlists were not part
of this run. Both ran in the working checkout on the layouts of run
``grade-11``, whose DEFs this run rebuilt to the byte.

The extra DRC decks (``make drc-extra-grade``) passed in 1,860 s on the
second try (run ``drc-extra-5``), 862 rules, with 4 markers of rule M2.b,
one inside each partition, which the sign-off command takes as black boxes
since the partition passed its own run. The first try (run ``drc-extra-4``)
started while the partition's passing run was still of the grade-9
partition's GDS, so the partition was not taken as a black box, and it
failed on 4,096 off-grid Metal1 pin shapes (rule 3.1, metal1_pin_Offgrid).
They lie inside the kit's single-port SRAM cells (``RM_IHPSG13_1P_BLDRV``)
in the partitions, and release 1.2's top GDS holds the same 15,164 such
shapes.

The workload (run ``grade-workload``, seed 1 on both routed netlists)
passed: 12 of 12 restarts, the longest 8 cycles, no mismatch and no unknown
control output, at 900.09 MSa/s.
