bench-5: the bench of the 900 MSa/s grade
=========================================

Release 1.3 runs every ``ch_clkN`` at 6.666 ns (Quartz-ACQ plan, section
900 MSa/s grade). Its bench is release 1.2's with the patch
``eco/grade/bench.patch``, which ``make build/eco/grade/applied`` applies
after the released patches to a copy in ``build/eco/grade``. The released
bench in ``tb/``, the patches in ``eco/clear`` and ``eco/scan`` and the RTL
are not edited. Run ``bench-5`` is that bench at RTL in the simulator,
called directly with the file list of ``tools/workload.mk`` and through its
targets, and the sign-off command's bench check on it.

What the patch changes
----------------------

- **Dropped beats.** A received beat that is not the model's next is
  sought among the beats after it, as many as the model holds: every beat
  made from the groups taken so far and not yet matched. Release 1.2's
  bench stopped at a fixed 1,000 beats (70,000 in the saturated-counter
  case). The check that the first drop comes only after 64 beats of
  back-pressure, the exact match of the next beat and the comparison of
  ``DROPS`` with the model are kept.
- **A run of drops against its stall.** A FIFO drops only while full, and
  it stays full only while the memory takes no beat of its channel
  (Quartz-ACQ interface, section FIFO and merge). Each run of dropped beats
  must be no longer than the beats that the channel made in its stall: from
  the memory's last take of a beat of the channel before the run's first
  beat can have been dropped, to its first take after that beat was dropped
  at the latest, plus 80 ns and four ``ch_clk`` periods for the freed slot
  to reach the write side. A longer run counts as a mismatch. Runs of 64
  beats or more are printed with their stall.
- **Clear sweeps at 6.666 ns.** The ``DROPS`` and ``DISCARDS`` sweeps place
  each trial at an anchor edge at one phase of ``hclk``, which the bench
  took as within 0.05 ns of the first. At 7.5 ns eight periods make three of
  ``hclk`` and the phases repeat exactly. At 6.666 ns three periods make
  19.998 ns, the phases drift by 2 ps every 20 ns, and after a few trials no
  edge lay within 0.05 ns. An anchor now qualifies when it and the 64 edges
  after it stand in the same order as the first anchor's against each
  instant that decides a trial: the rising edge of ``hclk``, and 19.5 ns,
  after which an access started 1.5 ns after an edge goes out a cycle later.
  Before a sweep the bench waits, if need be, for a phase whose order holds
  for 3,000 edges, and a longer sweep fails. At 7.5 ns the anchors are the
  same edges as before.
- **The grade's minimum acceptance rate**, a phase of the ``backpressure``
  run, below.
- **Time unit.** The bench printed ``$realtime`` with ``%0t``, which at its
  1 ps precision gives picoseconds, under the unit ns. It now prints ns with
  three decimals: ``ERROR 36680700 ns`` reads ``ERROR 36680.700 ns``.
- **Events declared ahead of use.** The simulator warned that three events
  were used ahead of their declaration and ended the log with a summary
  line after ``BENCH PASS``, so ``make workload-seeds`` judged every seed a
  failure: seed 1 of release 1.2's bench at 7.5 ns, and seeds 1 to 5 of the
  grade's bench before this change.

The backpressure run before
---------------------------

Release 1.2's bench (the grade's copy before its patch) on the grade's RTL,
``+test=backpressure +seed=N +period_ns=6.666``, ended in ``BENCH FAIL``
with 2 errors for each of seeds 6, 13 and 21, the same two lines (times in
ps)::

    ERROR 18103100 ns: bench: ch0 has no edge at hclk phase 15.33
    ERROR 18103100 ns: ch0: clear of DROPS against a dropped beat: no change from lost to counted between offsets -70 and 6

The same seeds passed at 6.8, 6.9 and 7.5 ns. Of the twelve sign-off runs
at 6.666 ns, ``link_drain`` failed on the same search (``bench: ch0 has no
edge at hclk phase 11.30``, 10 errors) and the other ten passed. Every beat
matched the model and every counter read its expected range in these runs;
each error is the bench's own search for an anchor, so the RTL is not at
fault.

The failure that ends in ``beat with no run expected`` and 25 errors is
the released bench's in ``tb/``, whose search for dropped beats stops at
399. On seed 6 at 6.666 ns it gave, on ``rtl/`` and on the grade's RTL
alike::

    [5567960 ns] mem_wready held low, round 0
    ERROR 36680700 ns: ch0 seg0 (R=1 D=1 T=4 set=0) beat 114 differs
    ERROR 36700700 ns: ch1 seg0 (R=1 D=1 T=4 set=1) beat 113 differs
    ERROR 36730700 ns: ch2 seg0 (R=1 D=1 T=4 set=2) beat 112 differs
    ERROR 36740700 ns: ch3 seg0 (R=1 D=1 T=4 set=3) beat 111 differs
    ERROR 36760700 ns: ch0: beat with no run expected:  -6160  -1080  -4924  -6720  -6934  -4170  -4919   -231

At 6.8 ns it failed from ch1 on, also with 25 errors, and at 7.5 ns it
passed. Release 1.1's bench patch had raised that bound to 1,000, so the
grade's bench did not have it.

The backpressure run after
--------------------------

With the patch, seeds 6, 13 and 21 pass at 6.666 and at 7.5 ns, with no
error. The three seeds give the same stalls and runs within a few beats:

============================  ==========================  ==========================
Figure, every channel         6.666 ns                    7.5 ns
============================  ==========================  ==========================
round 0 stall                 88.5 to 122.2 us            89.0 to 114.8 us
longest run in round 0        570 to 572 of 639 to 641    367 to 369 of 437 to 438
run in round 1                203 to 208 of 233 to 236    144 to 149 of 208 to 210
first drop of each round      after 66 or 67 beats        after 66 or 67 beats
============================  ==========================  ==========================

A run reads "dropped in a row, of those made in its stall". Channel 0,
whose groups pause for the sweep, drops fewer in round 0 (156 and 149). At
6.666 ns the ``DROPS`` sweep waited 1,520 edges for a phase that holds,
which makes round 0's stall 33.8 us instead of 25 us. The saturated-counter
case that ends the sign-off run drops 65,751 beats in a row, of the 65,821
made in its stall.

In the simulator, the twelve sign-off runs at 6.666 ns and again at 7.5 ns,
24 runs, all pass. At 7.5 ns the eleven runs other than ``backpressure`` print the same
lines as release 1.2's bench, time stamps aside. ``make workload-seeds``
with ``WORKLOAD_RTL_DIR`` and ``WORKLOAD_BENCH_DIR`` on the grade's copy and
``WORKLOAD_PERIOD_NS=6.666`` passed seeds 1 to 5, each with 12 of 12
restarts (longest 7 after link loss, 8 after a software stop), no mismatch,
no unknown output and ``input_msps`` 900.090. ``make workload-test`` on the
same copy passed: each of the three bad cases failed with its finding.

Minimum acceptance rate
-----------------------

The grade states its memory's minimum acceptance rate as four beats in
every five ``mem_clk`` cycles, with ``mem_wready`` low in at most one cycle
of any five (Quartz-ACQ plan, section 900 MSa/s grade). The four channels
at R = 1 and D = 1 need three in four. The ``backpressure`` run now holds
``mem_wready`` low in every fifth cycle, a fixed pattern, for 80 us after
its abandoned drain and before its first stall, with all four channels at
R = 1, D = 1 and T = 4 and a group at every edge. It then waits until every
beat made by the end of the phase has come. It fails on any beat that the
model skips, a ``DROPS`` register that is not 0 before and after, or a beat
that differs.

==========  =================  =======  =====  ========  ==========================
Period      Beats taken        Dropped  DROPS  Differ    Most made, not yet taken
==========  =================  =======  =====  ========  ==========================
6.666 ns    1,500 to 1,501     0        0      0         4 to 5
7.5 ns      1,333              0        0      0         4
==========  =================  =======  =====  ========  ==========================

Each channel passes 20 to 23 times the FIFO's 64 beats in the phase.

As a probe, not part of the patch, the same run (seed 6, 6.666 ns) ran with
the pattern changed in a scratch copy:

- Two in three: ``BENCH FAIL`` with 8 errors. Each channel took 1,333 or
  1,334 beats and dropped 105 (ch3 106), as the model and ``DROPS`` both
  counted. The first dropped beat's group came 29.5 us into the phase, and
  from then on every channel dropped one beat in nine, each alone.
- Three in four: no drop, and at most 5 beats made and not yet taken, as at
  four in five.

The sign-off command on the bench
---------------------------------

::

    signoff run signoff/quartz_acq_900.toml --only lock,design,bench --out build/signoff/quartz_acq_900_bench

gave::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  design       13 of 14 items passed, 1 s
            fail files: 1 named files do not exist: flow/quartz_acq_900/config.mk
    PASS  bench        21 of 21 items passed, 62 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
            note: no run toggles the clock scan_clk
    figures: bench_input_msps=900.09
    SIGNOFF FAIL quartz_acq_900 (not signed off): 2 passed; failed: design; not run: ...

Every run applied 6.666 ns to each ``ch_clkN``, and ``FIGURE input_msps``
is 900.090. The design check fails on the grade's layout configuration,
which is not in the checkout; the bench has no part in it. The twelve runs took
``rtl_simulation_s`` = 41.7 s, 28.2 s of it the ``backpressure`` run with
its saturated-counter case. On this machine, busy with layout jobs, the
same run of release 1.2's bench took 26.0 to 30.8 s in five runs. Its part
before the saturated-counter case took 0.71 to 0.78 s on release 1.2's bench
and 1.29 to 1.37 s with the patch (before its last change, which only moves
declarations): the patch adds about 0.6 s.

Not run
-------

Coverage, mutants and gate simulation of the sign-off command; the
workload on routed netlists of the grade; the twelve runs at 7.5 ns in the
sign-off command; the saturated-counter case on its own.

Misses and weaknesses
---------------------

- ``+test=random`` fails outside the sign-off runs, with ``extra beat after
  its last group``: seed 4 at 6.666 and 7.5 ns, seed 5 at 6.666 ns. Release
  1.2's bench and the released bench in ``tb/`` fail on the same seeds. The
  logs fit a channel stopped by link loss whose ``CTRL`` still requests run:
  the random test raises link-up without expecting a start, and the channel
  can start before the test requests load. This was not pursued further.
- The phase at four in five starts with empty FIFOs. Three in four passes
  it too, and the drain after a stall at four in five (about 51 us by the
  plan) is not run.
- The stall check counts, in the stall, the 66 beats that filled the FIFO
  and the slack of the drop latency (11 to 60 edges at R = 1), so in a long
  stall it fails only a run about 70 beats too long, and a run of one beat
  always passes it. Drops that a segment's end books, after a link loss or a
  stop, are not checked against a stall. No bad case has shown the check
  failing.
- At 6.666 ns a sweep may wait for a phase (10 us in ``backpressure``), so
  the stalls differ between the two periods. The two instants of the order
  check come from the bench's own timing and the synchronizers, not from the
  RTL's structure.
- The seed of ``backpressure`` changes the samples, not the stalls: seeds
  6, 13 and 21 give the same counts within a few beats.
- The phase's messages name four in five whatever the pattern.
- The twelve runs take 41.7 s, over the 40 s budget, most of it in the
  saturated-counter case. The sign-off report of release 1.2's
  configuration in ``build/signoff`` gives 34.3 s at 7.5 ns.
