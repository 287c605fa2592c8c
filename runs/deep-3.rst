deep-3: release 1.5's second whole run, its three failures and their fixes
==========================================================================

A clean clone of commit 4181ea1, beside the specification's limits, ran::

    make signoff SIGNOFF_FLAGS=--release

with an empty home folder, from 17:47 to 21:10 (3 h 23 min) on an idle
machine with an empty build folder. It ended with exit 2: every release
up to 1.4 and every project check but one passed, and the derivative's
sign-off failed. This run is not release 1.5. It is recorded for what it
found, and the fixes were judged on its build.

Releases 1.0 to 1.4
-------------------

Every configuration of releases 1.0 to 1.4 gave SIGNOFF PASS with the
release bars, as in run ``release-1.4``::

    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS quartz_acq_clear: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS quartz_acq_scan: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS acq_channel_900: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_900: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS acq_channel_fill: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_fill: 31 passed; not applicable: frozen, rebuilt, faults

``PASS clear checks``, ``PASS scan checks``, ``PASS grade checks``, ``lef
compare: PASS``, both chain-crossing runs of the grade (``PASS (8
crossings)``) and ``PASS fill checks`` were printed.

The released layouts
~~~~~~~~~~~~~~~~~~~~

The seven released DEFs came out with the checksums of run
``release-1.4``. The two filled GDS did not: a GDS carries the time of its
write in its library header and in each of its 344 (partition) and 365
(top) structure headers, so a rebuild differs in those bytes.
``scripts/gds_checksum.py`` (commit 30ab3da) sets every such date to a
given time and tried each second from 03:00 to 06:00 of the day of run
``release-1.4``. The rebuilt files, with their dates set to 04:03:02
(partition) and 04:54:11 (top), have the released checksums
``9cef9971d23ba590`` and ``86de60cdc4c7bb18``: apart from the time of
their write they are the released files byte for byte. Over 04:00:00 to
04:02:59 the search fails, as it must. Their content checksums, with every
date set to zero, are ``b939fe27a58dc61c`` (partition) and
``218379613645893f`` (top); ``make released-layouts``, now the last step of
``make signoff``, compares those and the seven DEFs, and ``make
released-layouts-test`` shows it failing on a DEF with a changed line and
on a GDS cut short (both run on this build).

The derivative
--------------

The derivative's top was laid out again from synthesis and filled beside
the grade's sign-off. Its sign-off with the release bars failed::

    FAIL  drc          3 of 4 items passed, 2330 s
            fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: ...' at (6436.94, 115.42) in quartz_acq ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail acq_channel: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR lvs          11 of 12 items passed, 1118 s
            error inside/acq_channel: nothing shows that this macro is clean: ...
    SIGNOFF FAIL quartz_acq_deep (not signed off): 28 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults

All three have one cause. The derivative's partition GDS is filled again
around the derivative's top shapes (review row D1), so it is a new file
that no sign-off run had judged. The top's sign-off takes a hardened block
as a black box only where its own run passed DRC and LVS on the same GDS;
without one, DRC checked the partition's inside, where the kit's
``RM_IHPSG13_1P_256x64_c2_bm_bist``, mirrored in the partition, has Metal1
pin shapes at odd nanometres (such as 6431.309 to 6431.909 um), and LVS and
the levels check had no proof for the cell. Every other check of the
derivative passed, among them the routing check on its tiles in 1,743 s,
the IR check (on the top's power alone, see below) and density on the
whole filled top.

Fix (commit 9ece4c2): ``signoff/acq_channel_deep.toml`` signs off the grade's
routed partition with the derivative's partition GDS, and ``make
signoff-deep`` runs it before the top. Its density rules are off: the
partition's TopMetal2 is left empty under the derivative's 12 um straps, so
it reads 0% against the kit's 25% on its own, and the top's density run
reads the whole filled top, partition cells included (the density input of
``quartz_acq_fill``, whose partition is a black box for the other rules,
holds the partition cell's 507,116 shapes). On this run's build it gave::

    SIGNOFF PASS acq_channel_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``--record`` (its figures are release 1.4's partition's: setup
+0.596 ns, hold +0.056 ns, 34.61 mW; commit 0e93488). DRC with the extra
rule decks passed in 404 s and LVS in 204 s. A ``make signoff-deep`` that
followed was stopped in its first seconds, after its partition run had
emptied that run's folder, so the partition was signed off again with the
release bars (``SIGNOFF PASS acq_channel_deep: 30 passed``, record
included). Then the three failed checks of the derivative's top ran again
on this build, with ``--only`` and an output folder of their own::

    PASS  lvs          11 of 11 items passed, 1133 s
            note: black boxes, not checked inside: acq_channel (passed in .../signoff/acq_channel_deep/report.json)
    PASS  drc          3 of 3 items passed, 1791 s
            note: black boxes, not checked inside: acq_channel (passed in .../signoff/acq_channel_deep/report.json)
    PASS  levels       1 of 1 items passed, 0 s

With the 28 checks that passed in the whole run, every check of the
derivative's sign-off has passed on this build, but not in one run, so
this is no sign-off; the release run from a clean checkout is.

The partitions' power
~~~~~~~~~~~~~~~~~~~~~

The top's power check counts each partition with the power of the
partition's own run on the same GDS. Runs ``deep-2`` and this run's whole
sign-off had none, so their power (39.07 mW) and IR drop (3.84 mV on
``VDD``, 2.70 mV on ``VSS``) held the top's own cells and FIFOs alone. With
``acq_channel_deep`` in place, the power and IR checks of the derivative ran
again on this build (``--only power,ir``, own output folder)::

    PASS  power        8 of 8 items passed, 87 s
            note: each acq_channel counts with the 34.61 mW of its own run
    PASS  ir           2 of 2 items passed, 575 s
    drop/VDD 0.627 % (at most 1.5), 7.52 mV at input1286 (5451.16, 7.875)
    drop/VSS 0.42025 % (at most 1.5), 5.04 mV at u_chan1 (2629.32, 317.441)

The power, 177.50 mW, is now the recorded figure (``--only power
--record``); the integration notes and the README give these drops. On
these currents ``make grid-current`` (the derivative's settings, this IR
run's folder) passed with the worst ratio 0.2168 on the top's Metal1 (a
hold buffer's rail), TopMetal1 0.123 and the TopMetal2 straps 0.071 at the
east edge, where a strap carries 1.14 mA per um of width.

The derivative's whole sign-off on this build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit 880df69, with the recorded power, ``make signoff-deep
SIGNOFF_FLAGS=--release`` ran on this build alone (the release run started
from commit 0e93488 beside it was stopped first, since it could not end
within the session and would have failed its record check on the
derivative's power). It signed off the partition and then the top, each
whole and with the release bars, in about 45 minutes::

    SIGNOFF PASS acq_channel_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_deep: 31 passed; not applicable: frozen, rebuilt, faults

The derivative's check lines are in ``runs/acq_channel_deep-signoff.txt``
and ``runs/quartz_acq_deep-signoff.txt``. DRC took 1,703 s and the routing
check 1,628 s. This is a sign-off of both derivative configurations on the
layout of a clean checkout, but not the release: the layout was built at
commit 4181ea1 and the sign-off ran at 880df69, whose changes to the
derivative are the partition's configuration, the make rules, the grid
current check and the recorded power. The release run from a clean
checkout of one commit remains to be made.

The derivative's checks
-----------------------

``make deep-checks`` ran every target: all passed but
``grid-current-deep``. ``deep-crossings`` passed at both corners (``PASS
(8 crossings)``).

==============================  ==========================================================
Target                          Result
==============================  ==========================================================
``xcheck``, ``xcheck-gates``    4,150 samples of the control outputs, 0 unknown, at RTL and
                                on both routed netlists
``scan-flush``,                 22 chains, 7,749 flops, longest 550, shifted; both bad maps
``scan-top-map-test``           fail
``hier-checks``                 flat setup +0.483 ns (``mem_clk``, slow), hold +0.056 ns
                                (fast); shift hold +0.081 ns; recovery and removal met;
                                partition utilization 53.1%
clocks at both corners          ``ch_clkN`` insertion 2.27 to 2.45 ns (limit 4.6), skew
                                0.29 to 0.43 ns; ``mem_clk`` 2.21 ns, skew 0.30 ns;
                                ``hclk`` 1.30 ns, 0.04 ns; ``scan_clk`` 3.83 ns, 0.51 ns
``floorplan-check-deep``        passes; its 15 bad cases fail with their findings
``trunk-arrivals-deep``         passes
``fill-timing-deep``            with fill, flat setup +0.118 ns (``mem_clk``, slow), hold
                                +0.077 ns; ``scan_clk`` insertion 3.90 ns
``grid-current-deep``           could not run (below); after the fix worst 0.217 of the
                                limit on the top, 0.126 on the partition, with and
                                without the partitions' power
``contract-phase-deep``         a 12.8 us stall drops nothing
``contract-stall-test-deep``    a stall 1 us longer drops beats and fails the bench
``contract-grade-test``         the grade's RTL drops beats and fails the bench
``random-seeds-deep``           40 of 40, seeds 1 to 20 at 6.666 and 7.5 ns
``deep-bench-runs``,            the twelve runs pass; every bad case fails with its finding
``deep-bench-test``
``mutant-proofs-deep``,         survivors 12 and 102 proved equivalent; the bad cases come
``mutant-proofs-deep-test``     out not equivalent
==============================  ==========================================================

The worst path, with fill and without, runs on ``mem_clk`` from assembler
1's ``beat_valid`` to the merge's ``mem_wdata[57]`` at the west end: +0.483
ns without fill, +0.118 ns with it, the fill's coupling on that long wire
taking 0.365 ns.

The grid current check
~~~~~~~~~~~~~~~~~~~~~~

The check holds the IR run to the workload's power, and compared the
solver's printed total (``3.90e-02 W``) as a string with the power check's
39.07 mW rounded to three digits (``3.91e-02``). The solver sums the power
itself and prints three digits, so the two may differ in the last one. The
check now takes the totals as within one unit of the solver's last digit
(0.1 mW here; commit 6453b4f with the new bad case ``grid_current_power``,
which fails 1.3 mW off and passes 0.1 mW off). On this run's build ``make
grid-current-deep`` then passed: worst 0.2174 of the limit on the top's
Metal1 (a hold buffer's rail, 0.26 um), 0.1255 on the partition's, on the
IR run without the partitions' power (see above for the run with it).

The workload
~~~~~~~~~~~~

The derivative's workload had no target. ``make workload-deep-gates`` and
``workload-deep-seeds``, now in ``make deep-checks``, ran on this run's
build: on the routed netlists (the derivative's top with the grade's
partition, the 1024x32 FIFO's model) 12 of 12 restarts, the longest 8
cycles, no mismatch and no unknown control output at 900.09 MSa/s, in
7.0 s; at RTL the same on seeds 1 to 5.

The hand-off
~~~~~~~~~~~~

``make handoff-deep`` ran on this build as a trial (``HANDOFF_RUN=deep-3``):
it gathered both levels' filled GDS, netlists, LEF, Liberty and SPEF at
three corners, the SDC of each mode and the chain description in
``build/handoff/release-1.5``, 23 files, with their checksums in its
manifest. The release's own hand-off is gathered from the release run.

Not run
-------

A whole ``make signoff`` from a clean checkout with these fixes, which is
release 1.5's run.
