bench-6: release 1.4's bench, the random test's failure and the surviving mutants
====================================================================================

Release 1.4 keeps the grade's RTL. Its bench is the grade's with the patch
``eco/fill/bench.patch``, which ``make fill-bench-copy`` applies after the
released patches to a copy in ``build/eco/fill``. The released benches in
``tb/`` and the patches of releases 1.1 to 1.3 are not edited. Run
``bench-6`` is that bench at RTL in the simulator, through the targets of
``tools/fill_bench.mk``, the sign-off command's bench, coverage and mutant
checks on ``signoff/quartz_acq_fill.toml``, the equivalence proofs of two
mutants, and sweeps of the released benches' random test.

The random test's failure
-------------------------

``+test=random`` failed on seeds 4 and 5 in every bench since release 1.0.
The log of seed 4 at 6.666 ns (grade's bench)::

    [44950.688 ns] ch0: action 2
    [45600.700 ns] ch0 seg1 (R=1 D=1 T=3 set=4): restart after link loss in 7 cycles (edge 6787 to edge 6793)
    [76300.886 ns] ch0: action 5
    ERROR 103460.700 ns: ch0 seg1 (R=1 D=1 T=3 set=4): extra beat after its last group:    875  -2411 ...
    [104710.700 ns] ch0 seg2 (R=1 D=3 T=5 set=6) aligned: first group at edge 15638, 15 edges after the request

Action 5 of the test drops ``adc0_link_up`` and leaves ``CTRL.request`` at
run. When a later step picks the stopped channel, the test raises link-up
again and expects no start, then waits for stop, requests load and
configures the channel anew. The waveform of channel 0 from ``make
random-trace`` (the bench under ``tests/cases/random_trace/trace_top.sv``,
seed 4, events printed by ``scripts/vcd_events.py``) shows what the channel
did instead::

    100000.000 ns  ch_clk0 edge    1 of the dump  request = 10
    103111.538 ns  ch_clk0 edge  468 of the dump  adc0_link_up = 1
    103123.370 ns  ch_clk0 edge  470 of the dump  link = 1
    103130.036 ns  ch_clk0 edge  471 of the dump  phase = 1
    103150.034 ns  ch_clk0 edge  474 of the dump  run = 1
    103256.690 ns  ch_clk0 edge  490 of the dump  request = 1
    103263.356 ns  ch_clk0 edge  491 of the dump  run = 0
    103403.342 ns  ch_clk0 edge  512 of the dump  status_state = 0

With the request still at run, channel control saw link-up at the third
edge with it high (edge 471), opened the root gate, raised ``run`` at edge
474 and took groups from the seventh edge, until the test's load request
stopped it 17 edges later. The interface specification (section Channel
sequence, "Start") gives exactly this: in stop, with the request load or
run and ``link`` at 1, the channel starts, and when the link is the last
condition met the first group is taken at the seventh edge. The RTL is
right and the bench is wrong. Seed 5 fails the same way on channel 2, after
its action 5 at 44,878 ns.

The patch makes the test track the request that ``CTRL`` holds. When link-up
returns to a stopped channel whose request is still run, the test expects
the restart at the seventh edge, checks its first group and carries on with
the channel running. A sweep of seeds 1 to 20 found one more miss, seed 14
at 7.5 ns (``beat 1 differs`` at R = 216): there several start edges give
the same first beat, and the bench took the wrong one. The patch keeps the
other starts until later beats tell them apart; the RTL matches with the
start at edge 1,065.

``+test=random`` over seeds 1 to 20 at 6.666 and 7.5 ns (``make
random-seeds-fill``):

==============================  ==========  ================================================
Bench                           Passed      Failing runs
==============================  ==========  ================================================
Release 1.0 (``tb/``)           36 of 40    seed 4 at both periods, seed 5 at 6.666 ns,
                                            seed 14 at 7.5 ns
Release 1.1 and 1.2             36 of 40    the same four
Release 1.3 (the grade)         36 of 40    the same four
Release 1.4                     40 of 40
==============================  ==========  ================================================

The released benches of releases 1.0 to 1.3 keep these misses, since they
are released. Their sign-off runs use seed 2, which passes. Each miss is a
fault of the bench: an extra beat after a link-up return that the
specification starts, and a wrong start at R = 216.

The shortest drain
------------------

Mutant 0 of the sign-off command's draw, bit 1 of ``drain_wait`` stuck at 0
in ``channel_control.sv``, ends a drain two edges early when nothing is in
flight. It survived every bench since release 1.0, because the interface
specification gave no shortest drain and no test could time one. The
specification now states it (section Channel sequence, "Stop"): with
nothing in flight as ``run`` falls, the channel reset is asserted at the
fourth edge after the edge at which ``run`` falls, and the state becomes
stop at the fifth. The RTL has always done so.

A phase of ``test=link_drain`` stops each channel's groups on a complete
beat, waits until every beat is delivered, drops link-up and returns it so
that edge S comes 3, 4 or 5 edges after ``run`` falls. At 3 and 4 the drain
is abandoned (``DISCARDS`` counts one and the first group comes at the
seventh edge with link-up high), and at 5 the channel has stopped and
starts one edge later, at the eighth::

    [66168.566 ns] ch0: idle link loss, run falls at edge 9927, link-up back for edge S at 9930, first group expected at 9934
    [68541.662 ns] ch0: idle link loss, run falls at edge 10281, link-up back for edge S at 10286, first group expected at 10291
    [68890.700 ns] ch0 seg20 (R=1 D=1 T=4 set=0): restart after link loss in 8 cycles (edge 10284 to edge 10291)

On the mutant (case ``tests/cases/bench_fill_drain_wait``, ``make
fill-bench-test``) the run fails::

    ERROR 66510.700 ns: ch0 seg18 (R=1 D=1 T=4 set=0): first group taken at edge 9935, the specification gives edge 9934 (1)
    ERROR 66703.100 ns: ch0: DISCARDS went from 0 to 0 with edge S 3 edges after run fell, expected one more
    ERROR 68880.700 ns: ch0 seg20 (R=1 D=1 T=4 set=0): first group taken at edge 10290, the specification gives edge 10291 (-1)

The first version of the phase ran on channel 0 alone, and the sign-off
command's mutant, drawn in ``g_channel[3]``, still survived. The phase now
runs on all four channels.

The memory contract
-------------------

A new phase of ``test=backpressure`` takes the place of the grade's 80 us
at four in five. With every channel at R = 1 and D = 1, ``mem_wready`` is
low one cycle in five for 5,120 cycles, low for a whole stall, then one in
five for 5,120 cycles more. The phase checks that no beat is dropped, that
``DROPS`` reads 0 and that every beat matches the model. ``+test=contract``
runs it alone (``make contract-phase``), and ``+stall_extra_ns=N`` makes
the stall longer.

The integration notes of release 1.3 allowed a stall of 3.41 us, the cover
of an empty FIFO. The phase with that stall failed on every seed tried::

    ERROR 110163.100 ns: ch0: DROPS reads 2 after the contract phase
    ERROR 110323.100 ns: ch1: 2 beats dropped in the contract phase

At four in five each channel had up to 5 beats made and not yet taken as
the stall began, and a channel holds 66 beats in its FIFO, its assembler
and the output register, so 61 beats (3.25 us) is the longest stall that
drops nothing. The longest that passed was 330 cycles (3.30 us) on seeds 1,
2, 3 and 6. The grade's condition is now a stall of at most 3.2 us
(320 cycles): the phase passes with 5 beats untaken before the stall and
64 at its end, and ``make contract-stall-test`` runs it with the released
3.41 us and requires the drops. The plan and the integration notes give the
derivation, and review row F1 records it.

The same phase at 7.5 ns measured release 1.0's "about 3.8 us" of cover:
372 cycles dropped nothing and 376 dropped a beat of one channel, 380 and
383 two. Review row F2 and the notes' memory port section give it.

The bench's bound on a run of dropped beats was about 70 beats wide. A run
must now start only once 63 beats were held and end before the first freed
slot could have been seen, which leaves 2 to 3 beats at R = 1. The case
``bench_fill_late_free`` (``fifo_write.sv`` that sees the read pointer 32
edges late) fails on it, and the grade's bench passes that case::

    ERROR 65320.700 ns: ch0 seg0 (R=1 D=1 T=4 set=0): 2 beats dropped in a row outlast the stall: ...

The mutants
-----------

The sign-off command's mutant check on ``quartz_acq_fill`` (``--only
lock,design,bench,coverage,mutants``) with the first version of the patch
left mutants 0, 12 and 102, as every bench since release 1.0 had. With the
drain phase on every channel it leaves 12 and 102, each shown equivalent
below::

    PASS  mutants      2 of 2 items passed, 170 s
            note: survivor 12 (all): .../beat_assembler.sv:94: g_channel[2].u_assembler.sampled_valid is never reset
            note: survivor 102 (control): .../channel_access.sv:115: the case match for 'if (toggle_sync != toggle_seen) begin' stuck at 1 ...

That is 29 of 30 mutants caught over all modules (96.7%, release 1.3:
93.3%) and 19 of 20 in control logic (95.0%), with 98.7% of lines and
97.2% of branches covered.

Mutants 12 and 102 change no port and no register of the specification.
``make mutant-proofs`` proves each with the equivalence checker: the
mutated module is synthesized from a patched copy of the grade's RTL
(``tests/cases/mutant_12``, ``tests/cases/mutant_102``) and proved against
the unmutated RTL of the module, sequentially, from a reset, with every
input free after it (a reset between two edges included) and every output
bit compared in every cycle.

======================  ===============  ==========================  =====================  =====
Mutant                  Unit             Claim                       Result                 Time
======================  ===============  ==========================  =====================  =====
12, ``sampled_valid``   beat_assembler   145 of 145 output bits      equivalent (exit 0)    3.3 s
without reset                            equal after a reset
102, compare at 1,      channel_access   79 of 79 output bits        equivalent (exit 0)    0.6 s
reloads ``op``                           equal after a reset
======================  ===============  ==========================  =====================  =====

Mutant 12 leaves ``sampled_valid`` unreset. In the reset tick it takes
``sram_read``, which the reset holds at 0, and after a reset between two
edges a stale 1 only writes slot 0, which every beat overwrites before its
last word lands. Mutant 102 loads ``op`` in every idle cycle, where ``op``
is read only outside idle and both designs load it on entry to decide.
``make mutant-proofs-test`` requires a difference on three bad cases: the
caught mutant 1 at ``cic_decimator``'s ports (``active`` after 8 frames),
mutant 0's change at ``channel_control``'s ports (``channel_release`` after
22 frames), and ``complete`` without reset in ``beat_assembler``
(``beat_valid`` after 22 frames, from a reset pulse between two edges).

Bench time
----------

The sign-off command's bench check on ``quartz_acq_fill`` read
``rtl_simulation_s`` = 19.1 s and 14.0 s for the twelve runs in two runs,
against the aim of 40 s.
Run ``bench-5`` read 41.7 s for the grade's bench on a loaded machine; the
same check on the grade's bench read 21.0 s on a quiet one. The patch
pauses the three idle clocks while the saturated-counter case drops 65,535
beats on channel 0, which took the ``backpressure`` run from 9 to 19 s to
6.5 s in the bench's own Verilator build. No check was removed.

Release 1.2's workload over seeds
---------------------------------

``make workload-seeds`` judged every seed of release 1.2's bench failed,
because the simulator prints a warning line after ``BENCH PASS``. The
script now takes the run's last ``BENCH`` line, which must be ``BENCH
PASS``, with no ``BENCH FAIL`` or ``ERROR`` line and the simulator's exit 0.
On release 1.2's bench (``WORKLOAD_RTL_DIR=build/eco/scan/rtl
WORKLOAD_BENCH_DIR=build/eco/scan/tb``) seeds 1 to 5 then pass::

    WORKLOAD total seed 5 restarts 12 of 12 ... mismatches 0 unknown_control_outputs 0 ... input_msps 800.000 PASS
    PASS workload at RTL: seeds 1 2 3 4 5

The same judge fails release 1.2's bench on the arbiter of the case
``workload_unknown_valid``, and ``make workload-test`` still fails its three
bad cases. The bench was not changed.

Misses and weaknesses
---------------------

- The released benches of releases 1.0 to 1.3 keep the four random misses
  above. Their sign-off runs do not include those seeds.
- The contract phase shows the longest stall on four seeds only. A memory
  that keeps more than 5 beats untaken at four in five would need a shorter
  stall.
- The tighter bound on a run of drops relies on the interface
  specification's statement that the assembler reads the next beat while
  it holds one.
- A first group that moves to another start keeps the restart time
  measured for the first start. This matters only for the workload's soft
  restarts at R = 1, where the ambiguity has not occurred.
- The mutant proofs claim nothing from power-up without a reset, and cover
  neither scan mode nor the step from the mutated RTL to its netlist beyond
  synthesis's own check.
