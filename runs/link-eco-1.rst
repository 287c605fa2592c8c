link-eco-1: the link-up register of release 1.4.1 on release 1.4's routed top
==============================================================================

In releases 1.0 to 1.4 both flops of each channel's link-up register
(``g_channel[N].u_link``) are cleared by ``adcN_link_up``, and ``link``
goes straight into channel control. A fall of the link inside the setup
window of one ``ch_clkN`` edge can therefore reach some registers of
channel control before that edge and others after it, which can hang the
channel until ``rst_n``. The mend (``eco/link/rtl.patch``) replaces
``reset_sync`` by ``link_sync`` for ``u_link``, with the same register names
and output multiplexer. Its first flop is still cleared by the link, and its
second flop, ``u_link.stage2``, is reset by the channel control domain's
reset (``control_rst_n``) and is the only register that samples the
asynchronous fall. In the netlist this moves one pin a channel: the reset
pin of each ``stage2`` flop leaves the link's clear net for a net of the
channel's control reset tree.

``make eco-link`` synthesizes the patched RTL as the grade's top is
synthesized, writes the edit list by query on the grade's routed top
(``build/grade/build/top/eco``, the database under release 1.4's decap
cells) and runs the ECO in the flow variant ``link`` of the grade's copy
with release 1.1's ECO scripts, on 4 threads. ``make fill-link`` then adds
the decap cells and the fill with release 1.4's generators and rules. The
figures below come from the working checkout, with the ECO's scripts and
rules of commit 2391f72 and the sign-off at commit 3850c0c, on the grade's
layouts rebuilt by ``make grade-channel grade-top``, whose routed DEFs and
release 1.4's decap DEF have their released checksums.

Edit list
---------

The patched synthesis (10,819 cells against release 1.4's 10,841, the same
3,177 registers) resets each ``stage2`` flop from the net of channel
control's 163 registers, and each ``stage1`` flop from the link's clear
alone. The query starts at the Q pin of ``u_control_reset.stage2``, follows
the scan mode multiplexer's data input, buffers and inverter pairs, and
takes as leaves the nets behind the multiplexer, in the reset's polarity,
whose every load is a register's reset pin. Each flop goes to the nearest
leaf with room under the library's fanout limit of 8
(``default_max_fanout``), measured from its reset pin to the nearest pin of
the net. Every channel had such a leaf, so no buffer was needed.

=======  ====================  ===================  ===================  ========
Channel  Clear net, pins       Control reset tree   Leaf, loads          Distance
=======  ====================  ===================  ===================  ========
0        ``_09351_``, 3 to 2   67 nets, 19 leaves   ``net5754``, 7 to 8  14.2 um
1        ``_09357_``, 3 to 2   59 nets, 23 leaves   ``net6259``, 6 to 7  38.9 um
2        ``_09362_``, 3 to 2   72 nets, 24 leaves   ``net6055``, 2 to 3  24.0 um
3        ``_09368_``, 3 to 2   77 nets, 25 leaves   ``net6065``, 7 to 8  74.0 um
=======  ====================  ===================  ===================  ========

The list::

    rewire g_channel[0].u_link.stage2$_DFF_PP0_ RESET_B net5754
    rewire g_channel[1].u_link.stage2$_DFF_PP0_ RESET_B net6259
    rewire g_channel[2].u_link.stage2$_DFF_PP0_ RESET_B net6055
    rewire g_channel[3].u_link.stage2$_DFF_PP0_ RESET_B net6065

Channel 3's tree runs from its synchronizer to a multiplexer placed at
x = 2,503 um and back through an inverter pair. The first query followed
buffers alone, found 7 nets and no leaf, and fell back to a buffer on the
synchronizer's own output, which is ahead of the multiplexer and would have
reset the flop from ``u_control_reset.stage2`` in scan mode as well. The
query now follows inverters with their polarity and takes only nets behind
the multiplexer.

Layout
------

The edit list moves pins only, so the ECO legalizes nothing and leaves the
rows and their fill as they are. The two nets of each move are routed in
the scratch session in which every other net is held as special wiring.

=======================================  ======  ====
Figure                                   Result  Goal
=======================================  ======  ====
Cells added                              0       0
Cells removed                            0       0
Start cells moved                        0       0
Nets rerouted (all routed anew)          8       8
Held nets whose wires changed            0
Power wiring changed                     0
Router violations                        0
Wiring faults                            0
Antenna violations                       0
Shapes of the changed nets over a        0
partition (of 280)
Run time of the stage                    71 s
=======================================  ======  ====

Each old clear net keeps its multiplexer and the first flop, and no changed
net took an antenna diode. The decap DEF of the ECO'd top equals release
1.4's signed-off DEF (``build/decap``) but for the wiring of these eight
nets: the comparison finds no start cell moved, no held net changed and
the same 85,855 ``sg13g2_fill_8`` replaced by two ``sg13g2_decap_4`` each.

Timing
------

The stage times the layout on OpenROAD's extraction, scaled as sign-off
scales it. The worst slack of each scene did not move (ns):

==========  ============  ===========  ===========  ==========
Scene       Setup before  Setup after  Hold before  Hold after
==========  ============  ===========  ===========  ==========
func slow   +0.475        +0.475       +0.340       +0.340
func fast   +2.306        +2.306       +0.133       +0.133
shift slow  +8.264        +8.264       +0.180       +0.180
shift fast  +21.865       +21.865      +0.122       +0.122
==========  ============  ===========  ===========  ==========

Slew, capacitance and fanout had no violation before or after. Recovery and
removal of the moved pins after the ECO, from ``u_control_reset.stage2`` in
``func`` and from ``scan_rst_n`` in ``shift`` (ns):

=======  =================  =================  =================  =================
Channel  func slow          func fast          shift slow         shift fast
=======  =================  =================  =================  =================
0        +3.377, +2.686     +5.300, +0.978     +24.689, +3.664    +27.472, +1.568
1        +3.682, +2.356     +5.428, +0.840     +23.052, +5.129    +27.098, +1.868
2        +3.137, +2.894     +5.211, +1.055     +20.262, +7.664    +26.213, +2.653
3        +1.941, +4.009     +4.661, +1.567     +21.213, +6.802    +26.543, +2.338
=======  =================  =================  =================  =================

Before the ECO the same pins were timed from ``adcN_link_up`` in ``func``
under its 6.666 ns bound (recovery +4.668 to +6.208 ns) with no removal
check, since the constraints take no hold from an asynchronous input.

The flow's own final report of the ECO'd top reads a hold miss in
``shift`` (-0.480 ns at the slow corner, 205 endpoints), as it does on
release 1.4's top, from the router's own extraction. The stage's timing and
the sign-off command's read none.

Fill and partition
------------------

``make fill-link`` filled the partition again around the ECO'd top's shapes
and then the top, with release 1.4's generators and rules (69 minutes, 4
threads at most). The partition's content checksum is release 1.4's, the
same as that of ``build/fill/acq_channel.gds`` from ``make fill-channel``
in this checkout, so the configuration takes release 1.4's file::

    build/fill/acq_channel.gds file 009778f82eb26ca3 content b939fe27a58dc61c
    build/fill_link/acq_channel.gds file 5ac058b463012145 content b939fe27a58dc61c
    PASS fill link: both partition GDS have release 1.4's content b939fe27a58dc61c

This agrees with the wires: none of the 280 shapes of the changed nets lies
over a partition's outline. The top's density with fill is release 1.4's
to the tenth of a point on every layer (Activ 37.0%, Metal1 42.1%, TopMetal2
33.2%, windows as in the integration notes), and its filled GDS has the
content checksum a0e49c23a68aca4a, where release 1.4's is 218379613645893f,
since eight nets are wired anew.

Sign-off
--------

``make signoff-link SIGNOFF_FLAGS=--release`` ran the whole sign-off once
(1,204 s), after ``--only design,timing`` into ``build/signoff/link_only``
had passed its 9 checks (125 s). The verdict::

    SIGNOFF FAIL quartz_acq_link (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Every check of the layout, the logic and the timing passed, among them::

    PASS  crossings    11 of 11 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  slack        48 of 48 items passed, 78 s
    PASS  frozen       7 of 7 items passed, 122 s
    PASS  drc          3 of 3 items passed, 1188 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for quartz_acq_link: run once with --record, and commit it

The frozen check finds no change of ports, pins, pin order, outline, clock
tree, placement or TopMetal2 against release 1.4's signed-off DEF, and the
goals read 0 cells added, removed and moved and 8 nets rerouted. Against
release 1.4's recorded figures:

=========================  ================  =================
Figure                     Release 1.4       Release 1.4.1
=========================  ================  =================
Setup, hold (ns)           +0.438, +0.116    +0.438, +0.116
Cells in synthesis         10,833            10,811
Timed, excepted endpoints  23,950, 1,130     23,950, 1,122
Wire length (mm)           3,606.56          3,606.68
Power (mW)                 170.746           170.749
=========================  ================  =================

The four moved pins no longer take the link's bound and its false hold,
which accounts for the eight excepted endpoints fewer. The block's worst
recovery is +1.469 ns (``func``, slow) and its worst removal +0.275 ns
(``func``, fast), neither at a moved pin.

Recorded sign-off
-----------------

The sign-off refuses ``--record`` together with ``--release``, so a whole
run with ``--record`` alone (``make signoff-link SIGNOFF_FLAGS=--record``,
its drc check 1,202 s) wrote 14 figures to ``runs/signoff.csv``::

    SIGNOFF PASS quartz_acq_link: 31 passed; not applicable: rebuilt, faults, record

Besides the checks above it gives line and branch coverage of 98.762% and
96.707%, mutants caught 96.667% of all (29 of 30; the survivor is mutant 12,
``sampled_valid`` in the beat assembler, which the project's mutant proofs
show equivalent on release 1.4's RTL, whose beat assembler release 1.4.1
keeps) and 90% of control (18 of 20, one proved equivalent by the command,
one set aside by its rule), and a static drop of 0.675 mV on ``VDD`` and
0.724 mV on ``VSS`` (0.060%) with the supplies over the TopMetal2 pins.

A second whole run with the release bars (``make signoff-link
SIGNOFF_FLAGS=--release``) then compared its figures with that record::

    SIGNOFF PASS quartz_acq_link: 32 passed; not applicable: rebuilt, faults

Hand-off
--------

``make handoff-link HANDOFF_RUN=link-eco-1`` gathered 23 files in
``build/handoff/release-1.4.1``: the filled GDS of both levels (top
``5fe1a924c5a7df18``), the netlists, LEF, Liberty and SPEF at three corners,
the SDC of each mode and the top's chain description. The top's LEF is
release 1.4's file (``821f5241d0c3cebe``, ``lef compare: PASS``), every SDC
comparison passed, and the chain description differs from release 1.4's
only in its first line, which names the netlist it was read from. Its first
try stopped where a view rule of the copy put the copy's root before the
checks' absolute folder; the rule now names that folder from the copy.

The project's checks
--------------------

``make link-checks`` ran release 1.1's ECO checks in the grade's copy on the
ECO'd top, patched RTL and bench, and the timing with fill and current
density on this build. Its first run failed the netlist's four-state run,
which took release 1.4.1's file list against the copy's release 1.4 RTL,
and the clock comparison, which had no clock check of release 1.4 to read;
the rule now gives that run release 1.4's list and makes release 1.4's
clock check where it is missing. Timing with fill and current density
waited for the fill and the sign-off's IR run. Then every one passed:

==========================  ==================================================
Check                       Result
==========================  ==================================================
flat timing                 setup +0.573 ns, hold +0.056 ns, recovery
                            +0.743 ns, removal +0.275 ns; shift hold
                            +0.094 ns, all as release 1.4's
clocks                      every insertion and skew equal to release 1.4's
                            at both corners (``link-clock-compare``)
scan shift                  22 chains, longest 550, traced and shifted
four-state runs             patched RTL, with the partition's netlist, and the
                            ECO'd netlist: 0 unknown control outputs
workload on the netlists    12 of 12 restarts, longest 8 cycles, 0 mismatches,
                            900.09 MSa/s
timing with fill            setup +0.313 ns, hold +0.077 ns, ``scan_clk``
                            4.272 ns, as release 1.4's
grid current                worst 0.154 of the limit (Metal1 of ``VSS`` at the
                            top), 0.126 in the partition
==========================  ==================================================

What failed or went unchecked
-----------------------------

- The first whole run, with the release bars, failed only its record
  check, since ``runs/signoff.csv`` then held no figures of
  ``quartz_acq_link``.
- The levels check passed on a run of ``acq_channel_fill`` that was made
  in this build beside this work, on the partition GDS that ``make
  fill-channel`` gave here.
- Releases 1.1 and 1.2 were not built again after their ECO scripts took the
  message label and the branch for an edit list without new cells, since
  this build holds neither release 1.0's top nor release 1.1's. That they
  build as before rests on the defaults: the label is ``clear`` unless set,
  release 1.1's edit list adds cells, and release 1.2 runs only the
  finishing and timing scripts.
- The leaves of channels 0 and 3 carry 8 loads after the move, at the
  library's fanout limit; the electrical check passed.
- The buffer that the edit list adds when no leaf has room was written only
  once, from a copy of the Liberty file with a fanout limit of 2, and never
  laid out.
- The bad edit lists of ``tests/cases/link_eco_edits`` name nets of this
  layout of the grade. If the grade is laid out again under other names, a
  case fails for want of the net and the test reports the missing finding.
- No whole ``make signoff`` from a clean checkout has run with the ECO, so
  release 1.4.1 is not released.
