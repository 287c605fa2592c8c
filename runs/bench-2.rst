bench-2: better tests for the survivors, and gate simulation from random starts
===============================================================================

The survivors of ``bench-1`` were answered with stronger bench runs, not by
changing the design or the draw. The top's mutants then read::

    PASS  mutants      2 of 2 items passed
    figures: mutants_percent=90.0 control_mutants_percent=90.0

================  ========================  ==========================
Level and draw    bench-1                   bench-2
================  ========================  ==========================
Top, all          25 of 30 (83.3%), fail    27 of 30 (90.0%), pass
Top, control      18 of 20                  18 of 20 (90.0%)
Partition, all    26 of 30                  28 of 30
Partition, ctrl   16 of 20                  17 of 20
================  ========================  ==========================

What caught what: the legality rule checked on all four channels over 96
sets each (top 14), a sweep of R over both sides of every step of the CIC's
bit growth, bit-exact (partition 26 and 28), stops that end on a completed
beat with the exact count (top 107, partition 108), and a start across a
stopped clock with and without a block reset (top 22).

The survivors left are listed as weaknesses of the bench. Each was run
against every test and judged not visible at the ports: the drain-wait
count of channel control (the partition's ``idle`` already covers every
stage, so only the drain's length changes, which the specification does
not fix), the forwarded-access registers that reload while the bus holds
the access steady, and flops without reset that reload from a register held
in reset (the beat assembler's ``sampled_valid``, the partition's
``coef_loaded``, ``performed`` and ``comb2_valid``).

Gate simulation of the partition had failed from random power-up states
with beats that matched no start. The cause was in the RTL: the channel's
root gate and the partition's clock gates were shut during the block reset,
and a simulator applies an asynchronous reset that is already low at time
0 only at a clock edge, so flops behind those gates kept their power-up
values. The root gate now resets open and the partition's gates open while
its reset is asserted; the assertions judge nothing before the first reset.
All 96 gate simulation runs then passed, and the bench's time-out run,
which had read coefficient words it never wrote, was corrected.
