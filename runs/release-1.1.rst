release-1.1: release 1.1, the counter clear by ECO, from a clean checkout with the release bars
==============================================================================================

Release 1.1 is commit b10c7fc. A clean clone of it, placed beside the
specification's limits so that the sign-off command compares them, ran::

    make signoff SIGNOFF_FLAGS=--release

with an empty home folder. The one make rebuilt the partition and release
1.0's top from the frozen RTL to GDS, timing ECO included, signed both off
and ran the project's checks on release 1.0's top. It then applied the patch
of release 1.1 to a copy of the RTL and bench, synthesized it, ran the
functional ECO on release 1.0's routed top and signed the result off with
its own configuration. Last, it ran the project's checks on the ECO'd top,
the bad cases of the ECO's own checks and the saturated-counter case. It
took 1,903 s (32 minutes) and ended with exit 0. The sign-off command's
figures of the ECO'd top were recorded just before in the working checkout
(run ``signoff-4``, a full ``make signoff`` with ``--record``, committed as
``runs/signoff.csv``), and this run's record check compared them. That run also recorded the rows
of both release 1.0 levels again, and they came out unchanged.

Verdicts
--------

All three configurations pass with the release bars, and nothing is open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS quartz_acq: 31 passed; not applicable: frozen, rebuilt, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 172 s
    PASS  lvs          11 of 11 items passed, 536 s
    PASS  drc          3 of 3 items passed, 558 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS quartz_acq_clear: 32 passed; not applicable: rebuilt, faults

Every figure of the three reports equals run ``signoff-4``'s, except the
bench's simulation time. The ECO'd top's final DEF is the same file, byte for
byte, in both runs. The lock check of the ECO's configuration has one
item, against two at each of the other levels.

The check lines of the ECO'd top's report are in
``runs/quartz_acq_clear-signoff.txt``. Those of the partition and release
1.0's top in ``runs/acq_channel-signoff.txt`` and
``runs/quartz_acq-signoff.txt`` are from run ``release-1``. In this run the
same checks passed with the same counts.

The patch
---------

==========================  =====  =======  =======  =========================================
Patch                       Files  Added    Removed  What
==========================  =====  =======  =======  =========================================
``eco/clear/rtl.patch``     2      24       5        ``ahb_slave.sv``: a counter write is
                                                     forwarded as a read with bit 8 of the
                                                     access address set; ``channel_access.sv``:
                                                     the clear from that bit
``eco/clear/bench.patch``   3      1,012    104      the counter model, the directed cases and
                                                     the workload's clears (run ``bench-4``)
==========================  =====  =======  =======  =========================================

Lines are counted in the unified diffs, without their headers. No register
is added, so the scan chains and the clock trees are release 1.0's.

The ECO against its goals and the frozen table
----------------------------------------------

The goals were set before the first ECO run at twice the patch's estimate
(run ``eco-1`` gives the estimate and its reason):

====================  ========  ======  =================
Figure                Estimate  Bound   Release 1.1
====================  ========  ======  =================
``cells_added``       444       900     452
``cells_removed``     222       444     222
``cells_moved``       0         0       0
``nets_rerouted``     1,070     2,200   1,075
``cells_resized``     none      none    0
====================  ========  ======  =================

The 8 cells above the estimate are ``sg13g2_buf_2`` that split the 8 new
nets above the fanout limit. The [frozen] table takes release 1.0's routed
top after its timing ECO as start and passed all 8 of its items: ports,
pins, pin order, outline, the clock tree, the placement of the start cells
(the 222 removed cells listed under ``except``, each with its reason) and
the TopMetal2 layer. The partitions are not touched: the ECO reads and
writes the top only, and the merged GDS takes release 1.0's partition.

What the reroute touched: 1,075 nets, of which 853 were routed anew and
222 were removed with the cells that only the old cones read. No clock net, no net of the
``scan_clk`` trunk and no power wire changed. The router left no violation
and no antenna fault. The new cells lie at the bus end on the west and
beside each channel control in the north strip (picture in ``eco-1.png``).

Before and after
----------------

Release 1.0's top and the ECO'd top, both from this run's sign-off reports
and the project's checks on the same clean build:

======================================  ==================  ==================
Figure                                  Release 1.0 top     Release 1.1 top
======================================  ==================  ==================
Setup, func, slow                       +0.257 ns           +0.257 ns
Setup, func, typical and fast           +2.316, +2.993 ns   +2.316, +2.993 ns
Hold, func, slow, typical, fast         +0.371, +0.229,     +0.371, +0.231,
                                        +0.136 ns           +0.136 ns
Setup, shift, slow                      +11.744 ns          +11.739 ns
Hold, shift, slow, typical, fast        +0.274, +0.229,     +0.275, +0.231,
                                        +0.136 ns           +0.136 ns
Recovery, func, slow, typical, fast     +1.911, +4.098,     +1.894, +4.090,
                                        +5.035 ns           +5.035 ns
Removal, func, slow, typical, fast      +0.682, +0.382,     +0.683, +0.383,
                                        +0.221 ns           +0.222 ns
Recovery, shift, slow, typical, fast    +13.768, +20.398,   +13.743, +20.385,
                                        +24.200 ns          +24.192 ns
Removal, shift, slow, typical, fast     +1.387, +0.941,     +1.388, +0.941,
                                        +0.631 ns           +0.631 ns
Flat timing, func: setup, hold          +0.624, +0.078 ns   +0.623, +0.078 ns
Flat timing, shift: setup, hold         +11.789, +0.110 ns  +11.785, +0.110 ns
Static IR drop                          0.075% (0.894 mV)   0.075% (0.894 mV)
Power, workload, typical                154.95 mW           155.03 mW
Synthesized cells                       10,657              10,828
Placed cells                            20,949              21,179
Cell area                               389,463 um2         391,263 um2
Wire length                             3.592 m             3.607 m
DRC markers, LVS                        0, clean            0, clean
======================================  ==================  ==================

The power figures come from each release's own workload run (the bench of
release 1.1 runs 540 ns longer).

Every clock's insertion and skew, from the project's clock check at the
slow corner (``make clear-clock-compare``, in ns):

============  =====  =========  =========  ======  ======  ===============
Clock         Sinks  Insertion  Insertion  Skew    Skew    Inside the
                     1.0        1.1        1.0     1.1     partition
============  =====  =========  =========  ======  ======  ===============
``ch_clk0``   1411   2.392      2.392      0.268   0.268   1.085, as 1.0
``ch_clk1``   1411   2.405      2.405      0.324   0.324   1.085, as 1.0
``ch_clk2``   1411   2.363      2.363      0.296   0.296   1.086, as 1.0
``ch_clk3``   1411   2.242      2.242      0.198   0.198   1.082, as 1.0
``mem_clk``   1495   2.007      2.007      0.325   0.324
``hclk``      550    1.237      1.236      0.039   0.039
``scan_clk``  7689   4.359      4.359      0.337   0.337
============  =====  =========  =========  ======  ======  ===============

At the fast corner every insertion is the same to the picosecond, and
``mem_clk``'s skew falls from 0.126 to 0.125 ns. The limits are 4.6 ns and
0.6 ns for the channel clocks (2.7 ns inside the partition), 2.7 ns and
0.6 ns for ``mem_clk`` and ``hclk``, and 4.6 ns and 0.8 ns for
``scan_clk``.

The project's checks on the ECO'd top
-------------------------------------

The same make ran the project's checks on the ECO'd top after release
1.0's own, and all passed::

    flat timing: PASS
    clock check: PASS
    PASS scan flush of quartz_acq: 22 chains, 7661 flops, longest 1491, traced and shifted in 5.3 s
    PASS xcheck on the top RTL in build/eco/clear/rtl: 4150 samples of the control outputs, 0 unknown ...
    PASS xcheck on the top RTL in build/eco/clear/rtl with the partition netlist build/channel/synth/acq_channel.v: ... 0 unknown ...
    PASS xcheck on the top netlist build/clear/final/quartz_acq.v with the partition netlist build/channel/final/acq_channel.v: ... 0 unknown ...
    PASS clear checks: clear-flat-timing clear-clock-check clear-scan clear-xcheck clear-xcheck-netlist clear-xcheck-gates
    PASS clear layout bad cases: each failed with its finding
    PASS saturate: DROPS saturated, cleared and counted again, in 19 s

Flat timing reads both levels' netlists and wires in both modes at both
corners, with no endpoint excepted. Every group meets, and the worst of each
kind is in the before-and-after table above. Scan shift traces and flushes
all 22 chains of the ECO'd netlist, 7,661 flops, as many as release 1.0's.
The four-state check runs the patched RTL, the patched RTL with the
partition's synthesized netlist, and the ECO'd top's routed netlist with
the partition's routed netlist, each with no unknown control output after
reset. The ECO's own checks (edit list, splice, held wires, except list)
each failed on their bad case, as they must.

The workload of the release 1.1 bench ran on the same netlists with seed 1
and at RTL with seeds 1 to 5 in the working checkout, on a build whose ECO'd
DEF is the same file (run ``bench-4``): 12 of 12 restarts, longest 7 and 8
cycles, no mismatch and no unknown control output.

The extra rule decks on the ECO'd top
-------------------------------------

A release of over 10,000 cells runs the kit's main DRC rules only, as for
release 1.0. The extra decks ran once on their own on the ECO'd top of the
working checkout's build (``make drc-extra-clear``, run ``drc-extra-2``),
whose DEF is byte for byte this run's and whose GDS ``strmcmp`` finds equal
to this run's. All decks ended, after 2,833 s, and the check passed with
862 rules::

    PASS  drc          3 of 3 items passed, 2833 s
            note: black boxes, not checked inside: acq_channel (passed in its own report)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The deck's own marker files hold 17 markers, as in release 1.0's run
``drc-extra-1``: 8 of M2.a and 8 of M2.b at the same two places near the
south edge of each partition, and one M3.d in ``u_chan2``. A script read
each marker's box against the partitions' placements in the ECO'd DEF:
every one lies inside a partition's outline, and so inside its black box.

Hand-off
--------

In the same clone, ``make handoff HANDOFF_RUN=release-1.1`` then gathered
both levels' views of release 1.0 in ``build/handoff`` and release 1.1's in
``build/handoff/release-1.1``, each set with its ``MANIFEST``, in 354 s.
Each set holds GDS, LEF, Liberty at three corners, netlist, SPEF at three
corners and SDC per mode, of the partition and of the top. The stand-alone
constraints of both sets read without a message and passed their comparison
with the project's (``sdc compare ... PASS`` at both levels). The ECO'd
top's LEF is the same as release 1.0's::

    lef compare: build/clear/views/quartz_acq.lef against build/top/views/quartz_acq.lef
    lef compare: quartz_acq is the same, 586 pins, size 6540 by 916.84
    lef compare: PASS

and has the same sha256 (``4bf132a0c530cf1f``). Between the two sets, the
partition's GDS, LEF, netlist and Liberty are the same files. Its SPEF
files differ only in the extraction date, and its SDC only in the comment
lines that name the wire files read. The top's GDS, netlist, Liberty and
SPEF are new. The top's SDC keeps every budget, but the reference pins of five
clocks (``ch_clk0`` to ``ch_clk3`` and ``hclk``) are other registers at the
mean clock arrival, which moved by under a picosecond.

Two blemishes of the gathering, which change no view: release 1.1's
``MANIFEST`` names its run ``clear-handoff``, the default label of its
target, not the ``HANDOFF_RUN`` given, and the comment at the head of
release 1.1's top SDC names its DEF by an absolute path of the build
machine. Both were mended in the make include after this run: a
later ``make handoff`` labels both sets with the run given and names the
DEF by its path in the checkout, with the same views.

Not checked
-----------

- The sign-off command's equivalence of the partition's RTL and netlist is
  not a full proof, as in run ``release-1``.
- Metal density was not checked at either level.
- Signal integrity and electromigration on signal wires were not analysed.
- The ECO's database is read back from DEF, which drops settings that live
  only in the database, such as dont_touch on release 1.0's ``scan_clk``
  delay cells. A later repair on it must set them again.

Misses by class
---------------

Setup 0, hold 0, recovery and removal 0, electrical 0, DRC 0, LVS 0,
antenna 0, IR drop 0, frozen items 0, ECO goals 0, and none of the
project's checks. ``signoff/pending`` is empty.
