deep-4: the derivative laid out again with release 1.4.1's mend
================================================================

The derivative's channel control is the grade's, so it carries the fault
that release 1.4.1 mends (integration notes, section Release 1.4.1). Its RTL
copy now applies release 1.4.1's patches before its own (``DEEP_PATCHES``),
and since the derivative is not released, its top was laid out once more
from synthesis with the mend rather than changed by an ECO. The grade's
routed partition is used as before. The run is this checkout's build of
``make deep-top``, ``make fill-deep`` and the derivative's checks, on the
grade's partition rebuilt by ``make grade-channel`` (release 1.4's
checksums), followed by its sign-off with ``--record`` and then with the
release bars.

Layout
------

Synthesis gives 11,072 cells (11,069 in run ``deep-3``). The layout copy ran
its scripts unchanged and reached GDS in about 3 minutes on 8 threads. The
timing ECO of the flow left (ns):

==========  ============  ===========  ===========  ==========
Scene       Setup before  Setup after  Hold before  Hold after
==========  ============  ===========  ===========  ==========
func slow   +0.596        +0.491       +0.170       +0.343
func fast   +2.357        +2.312       +0.038       +0.131
shift slow  +11.605       +13.882      -0.200       +0.201
shift fast  +23.070       +23.768      -0.333       +0.131
==========  ============  ===========  ===========  ==========

The routed top has 20,641 cells of 414,806 um2 (20,630 in run ``deep-3``).
The four-state check lists (``tests/xcheck_deep.f``) failed first because
they did not name ``link_sync.sv``, as the check must; with the file added
both runs pass.

The project's checks
--------------------

==============================  ===================================================
Check                           Result
==============================  ===================================================
``xcheck``, ``xcheck-gates``    4,150 samples, 0 unknown, on the RTL and on both
                                routed netlists
``scan-flush``                  22 chains, 7,749 flops, longest 550, shifted
``scan-top-map-test``           passed, and both bad copies failed
``hier-checks``                 flat setup +0.596 ns (inside a partition), mem_clk
                                +0.644 ns; hold +0.056 ns; recovery +1.206 ns,
                                removal +0.271 ns; shift hold +0.094 ns
clocks at slow                  ch_clkN 2.29 to 2.44 ns, skew 0.29 to 0.42 ns, 1.13 ns
                                inside a partition; mem_clk 2.06/0.34, hclk 1.22/0.03,
                                scan_clk 3.98/0.48 ns
utilization                     53.1% of the partition's core
``floorplan-check-deep``        passed, and its 15 bad cases failed
``trunk-arrivals-deep``         passed
contract phase and long stall   12.8 us drops nothing; 1 us more drops and fails;
                                the grade's RTL fails
``random-seeds-deep``           40 of 40
``deep-bench-runs``, bad cases  12 of 12; each bad case failed with its finding
``mutant-proofs-deep``          the proofs pass, and the five bad cases come out
                                not equivalent
workload                        5 seeds at RTL and the routed netlists: 12 of 12
                                restarts, longest 8 cycles, 0 mismatches, 0 unknown
``link-window-deep``            64 trials, 0 failed
``fill-timing-deep``            with fill, setup +0.319 ns (``ch_clk3``, slow), hold
                                +0.077 ns, ``scan_clk`` 4.03 ns (limit 4.6)
``grid-current-deep``           worst 0.283 of the limit (Metal1 of ``VDD`` at an
                                input buffer by the south edge), 0.126 in the
                                partition
==============================  ===================================================

Sign-off
--------

The record figures of run ``deep-3`` no longer held for the new layout,
and the sign-off refuses ``--record`` with ``--release``. ``make signoff-deep
SIGNOFF_FLAGS=--record`` therefore ran both configurations first and wrote
their figures to ``runs/signoff.csv``::

    SIGNOFF PASS acq_channel_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS quartz_acq_deep: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC with the kit's density rules took 1,679 s, its routing check
1,570 s and LVS 1,032 s. Against run ``deep-3``:

===========================  ================  ================
Figure                       ``deep-3``        ``deep-4``
===========================  ================  ================
Setup, hold (ns)             +0.482, +0.103    +0.454, +0.118
Cells in synthesis           11,061            11,064
Cell area (um2)              413,649           414,806
Wire length (mm)             3,593.56          3,649.89
Power (mW)                   177.50            177.69
Drop fed at the edges        7.52, 5.04 mV     9.43, 5.04 mV
Line, branch coverage        98.7%, 97.2%      98.8%, 96.7%
Mutants, all and control     96.7%, 95.0%      96.7%, 95.0%
===========================  ================  ================

The drop on ``VDD`` is 0.786% of the supply, within the top's 1.5%, at a
hold buffer by the south edge (5,454.9, 15.4 um). The surviving mutants are
12 and 102 as before, which ``mutant-proofs-deep`` proves equivalent.

A second run with the release bars (``make signoff-deep
SIGNOFF_FLAGS=--release``) compared the figures with that record::

    SIGNOFF PASS acq_channel_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_deep: 31 passed; not applicable: frozen, rebuilt, faults

The routed picture in the plan's image folder (``doc/images/quartz_acq_deep.png``)
is this layout's.

What was not run
----------------

- The extra DRC decks were not run on the top, as at every release of a
  block over 10,000 cells; the partition, unchanged, passes them in its own
  sign-off.
- The workload on the routed netlists ran seed 1 only, as in run
  ``deep-3``.
- The derivative's bench runs do not use the window test's harness, so its
  two assertions run only in ``link-window-deep``.
- This is the build of this checkout, not a clean clone, and the
  derivative is not released.
