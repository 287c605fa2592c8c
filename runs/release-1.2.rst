release-1.2: release 1.2, the scan chains by ECO, from a clean checkout with the release bars
=============================================================================================

Release 1.2 is commit 6ce4f98. A clean clone of it, placed beside the
specification's limits so that the sign-off command compares them, ran::

    make signoff SIGNOFF_FLAGS=--release

with an empty home folder. The one make rebuilt the partition and release
1.0's top from the frozen RTL to GDS, signed both off and ran the project's
checks on release 1.0's top. It rebuilt release 1.1 from its patches and
ECO, signed it off and ran its checks. It then wrote release 1.2's chain
plan from release 1.1's routed top, ran the scan ECO on that top, signed
the result off with its own configuration and ran the project's checks on
it. It took 2,767 s (46 minutes) and ended with exit 0. The sign-off command's
figures of release 1.2's top were recorded just before in the working
checkout (run ``eco-2``, a full sign-off with ``--record``, committed as
``runs/signoff.csv``), and this run's record check compared them.

Verdicts
--------

All four configurations pass with the release bars, and nothing is open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS quartz_acq: 31 passed; not applicable: frozen, rebuilt, faults

    PASS  frozen       8 of 8 items passed, 168 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS quartz_acq_clear: 32 passed; not applicable: rebuilt, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 157 s
    PASS  lvs          11 of 11 items passed, 555 s
    PASS  drc          3 of 3 items passed, 576 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS quartz_acq_scan: 32 passed; not applicable: rebuilt, faults

The check lines of release 1.2's top are in ``runs/quartz_acq_scan-signoff.txt``.
Those of the other three configurations passed with the same counts as in
run ``release-1.1``.

The ECO against its goals and the frozen table
----------------------------------------------

The goals were set before the layout run of the final plan at twice its
estimate (run ``eco-2`` gives the estimate and its reason):

====================  ========  ======  ===========
Figure                Estimate  Bound   Release 1.2
====================  ========  ======  ===========
``cells_added``       35        70      29
``cells_removed``     1         2       1
``cells_moved``       0         0       0
``nets_rerouted``     57        114     51
``cells_resized``     none      none    0
====================  ========  ======  ===========

The [frozen] table takes release 1.1's routed top as start and passed all 8
of its items: ports, pins, pin order, outline, the clock tree, the placement
of the start cells (the 1 removed buffer listed under ``except``), the
TopMetal2 layer and the except list itself. No clock net, no net of the
``scan_clk`` trunk and no power wire changed, and the router left no
violation and no antenna fault. Release 1.2's final DEF is the same file,
byte for byte, as run ``eco-2``'s.

Before and after
----------------

Release 1.1's top on its first partition views and release 1.2's on the
hand-off views, both from this run's sign-off reports and the project's
checks:

======================================  ==================  ==================
Figure                                  Release 1.1 top     Release 1.2 top
======================================  ==================  ==================
Longest chain, shift cycles a pattern   1,491               550
Setup, func, slow, between registers    +0.257 ns           +0.257 ns
Setup, func, slow, to a port            +0.370 ns           +0.236 ns
Setup, func, fast                       +2.993 ns           +3.019 ns
Hold, func, slow and fast               +0.371, +0.136 ns   +0.363, +0.136 ns
Setup, shift, slow                      +11.739 ns          +11.736 ns
Hold, shift, slow and fast              +0.275, +0.136 ns   +0.286, +0.136 ns
Flat timing, func: setup, hold          +0.623, +0.078 ns   +0.628, +0.078 ns
Flat timing, shift: setup, hold         +11.785, +0.110 ns  +11.784, +0.110 ns
Static IR drop                          0.075%              0.074%
Power, workload, typical                155.03 mW           155.05 mW
Placed cells                            21,179              21,207
Cell area                               391,263 um2         391,533 um2
Wire length                             3.607 m             3.614 m
DRC markers, LVS                        0, clean            0, clean
Line and branch coverage, top bench     99.0%, 97.5%        99.0%, 97.5%
Mutants caught, all and control         93.3%, 95.0%        93.3%, 95.0%
======================================  ==================  ==================

The worst setup to a port is from ``u_chan3``'s ``scan_out[1]`` to
``scan_out[13]`` under the functional bound on the test ports. The hand-off
views give the partition's output 0.125 ns later than the first views, and
the same layout timed on the first views reads +0.361 ns (run ``eco-2``).
The 1.2 bench has the saturated-counter case in the ``backpressure`` run, so
coverage and mutants count it. Its lines and branches were covered by the
other runs already, and the same three mutants survive as in release 1.1.

Every clock's insertion and skew (``make scan-clock-compare``, in ns) is as
in run ``eco-2``: at the slow corner ``ch_clk0`` 2.392 to 2.410 and skew
0.268 to 0.286, ``mem_clk`` 2.007 to 2.020 and 0.324 to 0.334,
``scan_clk`` 4.359 to 4.373 and 0.337 to 0.351, the others within 1 ps. At
the fast corner no insertion changes. The trees are unchanged; the new scan
wires beside them add coupling that the extraction counts as load.

The project's checks on release 1.2's top
-----------------------------------------

The same make ran them after the checks of releases 1.0 and 1.1, and all
passed::

    chains: longest chain is chain 16 with 550 flops, target at most 570
    PASS scan flush of quartz_acq with the map build/scan/checks/chains.map: 22 chains, 7661 flops, longest 550, traced and shifted in 5.7 s
    PASS scan map test: the map of quartz_acq passed, and the flush failed both bad copies as it must
    flat timing: PASS
    clock check: PASS
    PASS xcheck on the top netlist build/scan/final/quartz_acq.v with the partition netlist build/channel/final/acq_channel.v: ... 0 unknown ...
    clock compare: PASS
    PASS scan checks: scan-flush scan-top-map-test scan-flat-timing scan-clock-check scan-xcheck-gates scan-clock-compare

The chain map is written from the routed netlists and held to the target of
570 flops, and the shift simulation reads every one of the 7,661 mapped
flops at 32 cycles. The map test swaps two flops of one chain and drops a
flop of another on the routed top, and the simulation fails both. Flat
timing reads both levels' netlists and wires in both modes at both corners
with release 1.2's constraints. The four-state check runs release 1.2's
routed netlist with the partition's, with no unknown control output after
reset.

Hand-off
--------

In the same clone, ``make handoff HANDOFF_RUN=release-1.2`` then gathered
the views of release 1.0 in ``build/handoff``, of release 1.1 in
``build/handoff/release-1.1`` and of release 1.2 in
``build/handoff/release-1.2``, each set with its ``MANIFEST``, in 720 s.
Each set holds GDS, LEF, Liberty at three corners, netlist, SPEF at three
corners and SDC per mode, of the partition and of the top, and release
1.2's also the chain description ``quartz_acq/quartz_acq_chains.txt``,
the map that the shift simulation checked. The stand-alone constraints of
every set passed their comparison with the project's (``sdc compare ...
PASS`` at both levels). Release 1.2's top LEF is release 1.0's::

    lef compare: build/scan/views/quartz_acq.lef against build/top/views/quartz_acq.lef
    lef compare: quartz_acq is the same, 586 pins, size 6540 by 916.84
    lef compare: PASS

with the same sha256 (``4bf132a0c530cf1f``). The partition's GDS, LEF,
netlist and Liberty are the same files in all three sets. Release 1.2's
functional SDC holds release 1.1's constraints, the bounds on the eight
hops with their reason, and other reference registers for four clocks
(``ch_clk1`` to ``ch_clk3`` and ``mem_clk``) at the mean clock arrival.
Its shift SDC differs from release 1.1's only in its comment lines and in
the reference register of ``scan_clk``.

What was not run or not checked
-------------------------------

- The extra DRC decks are not part of a release of this size. They ran
  once on their own on release 1.2's top in the working checkout, whose DEF
  is this run's byte for byte (``make drc-extra-scan``, run
  ``drc-extra-3``): all 862 rules ended after 2,949 s and the check passed.
  The deck's marker files hold the same 17 markers, at the same places, as
  release 1.1's run ``drc-extra-2``, every one inside a partition.
- The sustained workload was not run again: release 1.2 changes no RTL and
  no bench run other than the one that now ends with the saturated-counter
  case, and its routed netlist differs from release 1.1's only on scan
  paths, which the bench holds at ``scan_en`` = 0. Run ``bench-4`` stands
  for the workload, and the sign-off's gate simulation ran every bench run
  on release 1.2's routed netlist.
- The ECO stage's own guards (an edit that reaches a dont_touch cell, a kept
  cell that is missing, a crossing that four delay cells do not mend) have
  not been seen to fail on a bad case.
- Metal density was not checked, signal integrity and electromigration on
  signal wires were not analysed, and the partition's equivalence with its
  RTL is not a full proof, as in run ``release-1``.

Misses by class
---------------

Setup 0, hold 0, recovery and removal 0, electrical 0, DRC 0, LVS 0,
antenna 0, IR drop 0, frozen items 0, ECO goals 0, and none of the project's
checks. ``signoff/pending`` is empty.
