bench-4: the release 1.1 bench, counter clears directed and at random
======================================================================

Release 1.1 lets software clear ``DROPS`` and ``DISCARDS`` with a bus write
(interface specification, section Registers). The bench and the reference
model were changed from that text alone, in ``eco/clear/bench.patch``, which
make applies with the RTL's patch to a copy under ``build/eco/clear``. The
released bench in ``tb/`` is not edited. Run ``bench-4`` is the changed
bench: its twelve runs in the sign-off command, the sustained workload at
RTL over five seeds and on the ECO'd top's routed netlist, and the
saturated-counter case on its own. The figures below come from run
``signoff-4`` (the working checkout's full ``make signoff`` that recorded
the figures of release 1.1, see ``release-1.1.rst``) and from the targets
named in each section, on the same build.

What changed in the bench
-------------------------

The reference model keeps each channel's counters as the specification
counts them: a dropped beat at the ``ch_clkN`` edge at which it is refused,
an abandoned drain at the edge at which the link is lost, and a clear at the
edge at which channel control answers it. An event at the clear's edge
counts after it. A clear is checked against a window of edges, from the
edge after the access was taken to the edge of the answer, so the bench
needs no knowledge of the design's inner timing.

Directed cases, each with its expected register values, are added to the
existing runs:

=================  ==================================================================
Run                Cases of release 1.1
=================  ==================================================================
``backpressure``   a ``DROPS`` clear in mid-traffic while beats are dropped
                   (``mem_wready`` held low until the FIFO fills), then ``DROPS``
                   and ``STATUS.dropped`` read back; the other three channels'
                   counters unchanged; writes that are not clears change nothing;
                   a clear swept across a dropped beat, edge by edge
``link_drain``     a ``DISCARDS`` clear swept across an abandoned drain, edge by edge
``timeout``        a clear with the channel's clock stopped: ERROR at the time-out,
                   ``STATUS.pending`` set, every access while pending refused at
                   once, then the late answer when the clock returns and the
                   counter read as 0; ``DISCARDS`` clears that time out on two
                   more channels
``resets``         clears while ``rst_n`` is low (refused as every access is),
                   in the first cycle after the block reset, during the
                   channel's own reset at a stop, and at a link start
``coef``           clears in the channel states stop, load and run
``workload``       clears at random times on random channels, each followed by
                   reads of both counters and ``STATUS``
``saturate``       ``DROPS`` saturated at 0xFFFF by 65,535 dropped beats, one more
                   drop, a clear, then one drop: reads 0xFFFF, 0, then 1
=================  ==================================================================

``saturate`` is not one of the twelve runs that the design description
names: it takes 65,535 dropped beats, so it runs on its own at RTL in
``make bench-saturate``, which ``make ci`` and ``make signoff`` call. The
other three channels are checked bit-exact against the model throughout
every run, as before.

Seeds, at RTL
-------------

``make workload-clear-seeds`` runs the changed workload at RTL in the
simulator with ``+test=workload +seed=N +period_ns=7.5`` for seeds 1 to 5.
Each channel gets two link-loss restarts and one software restart, as in run
``bench-3``, while a clear agent clears a random counter of a random channel
every 0.5 to 6 us. The workload drops no beat, so a ``DROPS`` clear there
clears 0. ``DISCARDS`` holds the abandoned drains of the link-loss stops.

====  ========  ========  ========  ==========  =======  ===========  =======  ================  ======
Seed  Restarts  Longest,  Longest,  Mismatches  Unknown  input_msps   Beats    Clears,           Run
      seen      link      software                                    checked  DROPS + DISCARDS  time
====  ========  ========  ========  ==========  =======  ===========  =======  ================  ======
1     12 of 12  7         8         0           0        800.000      3,355    4 + 10            1.8 s
2     12 of 12  7         8         0           0        800.000      3,715    8 + 7             2.1 s
3     12 of 12  7         8         0           0        800.000      3,679    12 + 8            2.5 s
4     12 of 12  7         8         0           0        800.000      3,679    2 + 15            2.5 s
5     12 of 12  7         8         0           0        800.000      3,776    6 + 14            2.3 s
====  ========  ========  ========  ==========  =======  ===========  =======  ================  ======

Every seed ends in ``BENCH PASS``. The restart figures are the same as
release 1.0's on every seed: the clears change no sequence's timing.

Gate level
----------

``make workload-clear-gates`` runs the changed workload with seed 1 on the
ECO'd top's routed netlist, with the partition's routed netlist as all four
``u_chanN``, the kit's cell and SRAM models, in four states and without
specify blocks, as run ``bench-3-gates`` did on release 1.0. No RTL file is
in the run.

===============================  ================================================================
Netlist                          sha256
===============================  ================================================================
``quartz_acq.v`` (1.1, ECO'd)    ``edb58f7a0b6e322cd32c86a5ab4036f6e1d6668779702a97440a9e38f59fbd6d``
``acq_channel.v`` (routed)       ``f45ccec4554f54bfea662dac5ed2305217b517106d181af281924498f008cfae``
===============================  ================================================================

The partition netlist is release 1.0's, byte for byte (run ``bench-3``
gives the same sha256). The run passed in 12.8 s::

    WORKLOAD total seed 1 restarts 12 of 12 link_restarts 8 soft_restarts 4 longest_restart_cycles 8
      longest_link_restart_cycles 7 longest_soft_restart_cycles 8 restart_bound 8 restarts_over_bound 0
      mismatches 0 unknown_control_outputs 0 shared_unknown_control_outputs 0 errors 0 input_msps 800.000 PASS

Every line that the bench prints about a channel (first-group edges, beat
counts, restarts, the 4 ``DROPS`` and 10 ``DISCARDS`` clears and the counter
values read after them) is the same as in RTL seed 1.

Saturated counter
-----------------

``make bench-saturate`` runs ``+test=saturate +seed=13`` at RTL on the
patched copy. Channel 0 drops every beat until ``DROPS`` reads 0xFFFF and
``STATUS.dropped`` 1. One more drop leaves 0xFFFF. The clear ends OKAY, and
``DROPS`` and ``STATUS.dropped`` then read 0. The next drop reads 1 and sets
``dropped`` again. It passed in 25 s in the CI run of the working checkout's
commit a18fc1d, and again in run ``release-1.1``.

To see the case fail, the same bench ran once by hand on release 1.0's RTL
(``rtl/``, with the patched bench from ``build/eco/clear/tb``). It ended in
``BENCH FAIL`` with 4 errors::

    ERROR 3951603100 ns: ch0: DROPS clear answered ERROR after 2 cycles
    ERROR 3951663100 ns: read of 0008 gave 0000004b, expected 00000003 (mask 00000043)
    ERROR 3951823100 ns: read of 000c gave 0000ffff, expected 00000000 (mask ffffffff)
    ERROR 3952503100 ns: read of 000c gave 0000ffff, expected 00000001 (mask ffffffff)

That run is not a committed case.

The sign-off command on the bench
---------------------------------

In run ``signoff-4``, the sign-off command ran the configuration of
release 1.1 (``signoff/quartz_acq_clear.toml``), whose design description
names the patched RTL and bench, and passed every bench check::

    PASS  bench        21 of 21 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  gatesim      24 of 24 items passed, 237 s
    PASS  mutants      2 of 2 items passed, 403 s

=============================  ===================  ===================  ===============
Figure                         Release 1.0 bench    Release 1.1 bench    Bar
                               on 1.0's top         on the ECO'd top
=============================  ===================  ===================  ===============
Twelve runs, Verilator time    15.8 s               13.2 s               40 s
Line coverage                  98.98%               98.99%               90%
Branch coverage                97.51%               97.55%               90%
Mutants caught, all            27 of 30, 90.0%      28 of 30, 93.3%      85%
Mutants caught, control        18 of 20, 90.0%      19 of 20, 95.0%      70%
=============================  ===================  ===================  ===============

Both columns come from the same run ``signoff-4``. Each draw is made on its
own RTL, so the two sets of mutants are not the same.

Three mutants survive, and each also survived release 1.0's bench, in which
it was judged not visible at the ports (run ``bench-2``): the drain-wait
count of channel control (survivor 0), the beat assembler's
``sampled_valid`` without reset (12), and the forwarded-access compare stuck
at 1, which reloads ``op`` while the bus holds the access (102, in
``channel_access.sv``, on a line that the patch moved but did not change).
Of release 1.0's other two survivors at the top, the same compare in the
logic of ``coef_addr`` is not in release 1.1's draw (the patch's new
constant took its place, and was caught), and ``coef_write_enable`` stuck at
0 in the scheduler was judged equivalent in release 1.1's run, so a mutant
drawn in its place (112) was caught. None of the three survivors lies in
logic that the patch added. They stay listed as weaknesses of the bench.

Misses and weaknesses
---------------------

No run failed. These weaknesses of the bench are known:

- A clear in the same ``ch_clkN`` cycle as a drop or an abandoned drain is
  not placed at an edge that the bench knows in advance: the sweeps move
  the clear over a range of offsets and require one change from "read
  before the clear" to "counted after it", with no event lost and none
  counted twice. The edge of the clear is inferred, not driven.
- The twelve-run random test (``+test=random``) makes no clears. Only the
  workload clears at random.
- The late-answer branch of the bench's generic access tasks is reached
  only through ``timeout``.
- A clear after a plain link start is bracketed by an 18-edge window, not
  placed at one edge.
- An answer in the last wait cycle of a clear (design review row C7) is not
  reached.
- Three mutants survive, each known from release 1.0's bench, as above.
- The saturated-counter case is not among the runs that the sign-off
  command times, scores for coverage or uses against mutants.
