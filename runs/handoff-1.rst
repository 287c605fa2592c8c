handoff-1: views that an integrator can use on their own
========================================================

The hand-off of ``acq_channel`` and ``quartz_acq`` now holds each level's
GDS, LEF, final netlist, Liberty and SPEF at the slow, typical and fast
corners, and one stand-alone SDC per mode. ``make handoff`` builds them from
a clean checkout: ``route-channel`` and ``views-top`` in makes of their own,
then the wire extraction of the checks across the levels, the stand-alone
constraints and their check, and the gathering into ``build/handoff`` with a
``MANIFEST``. In this run the steps after the layouts ran on a copy of the
layouts of run ``signoff-2``, because both levels were being rebuilt at the
time. The top's LEF and Liberty views, which the copy lacks, were written in
this run by ``tools/top_views.tcl`` as ``views-top`` runs it, with the flow
platform's cell library as that script now reads it (20 s for all four
sessions).

Contents
--------

=====================  =====================  =====================  ==============================
File                   ``acq_channel``        ``quartz_acq``         Made by
=====================  =====================  =====================  ==============================
GDS, final netlist     routed partition       top after its ECO      ``signoff-2``
LEF                    abstract               abstract               ``signoff-2``, ``handoff-1``
Liberty                slow, typ, fast        slow, typ, fast        ``signoff-2``, ``handoff-1``
SPEF                   slow, typ, fast        slow, typ, fast        ``signoff-2``
SDC                    ``func``, ``shift``    ``func``, ``shift``    ``handoff-1``
=====================  =====================  =====================  ==============================

The top's LEF and Liberty are this run's, and the partition's come from
``signoff-2``. The Liberty views of both levels were written again later
from the hand-off SPEF, as the section on accuracy says. Each SPEF is the OpenROAD extraction of the checks across the
levels, with the capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast one, as the sign-off command scales it. The typical SPEF is the
nominal extraction. The ``MANIFEST`` lists every file with its checksum, run
and commit. The commit of ``signoff-2`` was not recorded with its layouts,
so those files read ``unrecorded``.

To run the steps after the layouts on another copy, point the make
variables ``HANDOFF_CHANNEL_FINAL``, ``HANDOFF_CHANNEL_VIEWS``,
``HANDOFF_TOP_FINAL``, ``HANDOFF_TOP_VIEWS`` and ``HANDOFF_WIRES`` at it, and
name the runs with ``HANDOFF_RUN`` and ``HANDOFF_LAYOUT_RUN``:

======================  ================================================  ========
Target                  Result                                            Run time
======================  ================================================  ========
``handoff-sdc``         the four stand-alone SDCs                         92 s
``handoff-sdc-check``   the comparison tables of both levels              326 s
``handoff-sdc-test``    the comparison on its two bad cases               59 s
``handoff-accuracy``    the Liberty views against the routed levels       158 s
``handoff-views``       the gathered files and ``MANIFEST``               2 s
======================  ================================================  ========

The run times are those of a quiet machine. A second ``handoff-sdc-check``
with the machine fully loaded by other builds took 33 minutes, with the
same tables.

Stand-alone constraints
-----------------------

Each file is the project's SDC with its comments and structure kept. The
source of the sign-off command's helper becomes ``set_propagated_clock
[all_clocks]`` and a table of reference pins, one literal register clock
pin for each clock, and each ``at_mean_arrival CLOCK`` becomes ``-clock
CLOCK -reference_pin`` with the pin from that table. The first lines name
the generator, the constraint file, the layout with its checksum and the
parasitics on which the pins were found.

The helper picks the register nearest the clock's mean arrival at the
corners loaded in the timer. The sign-off command loads one corner at a
time, so its pin can differ between the slow and the fast corner, and one
file cannot hold both. The generator therefore loads both corners, and the
helper returns the register whose greater gap to the two means is least. A
port delay counted from that register's clock pin is standard SDC and
follows the tree at every corner. A number in its place, the budget plus
the mean latency, would hold at one corner only.

Read and compare
~~~~~~~~~~~~~~~~

``handoff-sdc-check`` times each level's final netlist with its SPEF, once
with the project's SDC as the sign-off command reads it and once with the
stand-alone file read alone, one corner a session. Any message while the
file is read fails. So does a worst slack of a path group more than 1 ps
apart, unless the path starts or ends at a port and the offset between the
two files' reference pins accounts for the rest. The stand-alone pin must
then also be at least as near the mean at the worse of the two corners as
each pin that the project's SDC took. The typical corner is shown for
information. No message was reported on either level, and both passed:

===========  =====  ======  ===================  ===============  ====================
Level        Mode   Corner  Groups               Largest gap      Verdict
===========  =====  ======  ===================  ===============  ====================
acq_channel  func   slow    clk, asynchronous    0.04 ps          same
acq_channel  func   fast    clk, asynchronous    0.12 ps          same
acq_channel  shift  slow    scan_clk, async.     0.04 ps          same
acq_channel  shift  fast    scan_clk, async.     0.12 ps          same
quartz_acq   func   slow    8 groups             0.46 ps          same
quartz_acq   func   fast    8 groups             3.72 ps          pin offset (2 groups)
quartz_acq   shift  slow    scan_clk, async.     12.81 ps         pin offset
quartz_acq   shift  fast    scan_clk, async.     77.83 ps         pin offset
===========  =====  ======  ===================  ===============  ====================

The worst slacks themselves match the sign-off figures of ``signoff-2``:
+0.952 ns of setup and +0.078 ns of hold in the partition, and at the top
+0.079 ns of setup at the slow corner and +0.135 ns of hold at the fast one.

The top's ``scan_clk`` accounts for the large offsets. Its registers span
every clock root, and at the fast corner no register lies near the mean::

    level       mode  clock          pin  project  verdict  stand-alone pin
    quartz_acq  func  mem_clk       3.54     3.60  nearest  g_channel[0].u_assembler.read_word[2]$_DFF_PP0_/CLK
    quartz_acq  shift scan_clk     74.33    79.07  nearest  u_merge.granted[0]$_DFF_PP0_/CLK

The stand-alone pin lies within 74.33 ps of the mean at both the slow and
the fast corner, and each pin that sign-off took lies 79.07 ps or more from
the mean at one of them. Setup in ``shift`` keeps over 9.6 ns of slack, but
the hold and removal slacks of its ports move by up to 71 ps, and at the
fast corner in the optimistic direction (removal +0.633 ns against
+0.562 ns). At the typical corner the partition's pin arrives 2.0 ps after
the one that the project's SDC takes there, the top's ``mem_clk`` pin
5.4 ps before it and its ``scan_clk`` pin 88 ps after it.

Bad cases
~~~~~~~~~

``tests/cases/handoff_sdc_bad`` holds two copies of the partition's
functional file. One misspells ``adc_valid``, and its worst slacks are all
the same as the project's, so only the message shows it. The other counts
the budgets from a register 58 ps from the mean. Both fail::

    sdc compare: acq_channel_func_slow_handoff: 1 messages while reading the constraints
        [WARNING STA-0366] port 'adc_vaild' not found.
    sdc compare acq_channel: FAIL
    acq_channel func  clk          57.52     0.13  FARTHER  g_mac[3].u_mac.product_low[23]$_DFF_PN0_/CLK
    sdc compare: acq_channel: 1 stand-alone reference pins are farther from the mean than the project's
    sdc compare acq_channel: FAIL

Liberty accuracy
----------------

``handoff-accuracy`` times one instance of each view in a harness of the
level's own ports, and the routed level on its final netlist and hand-off
SPEF, under the functional SDC's derates and without clock uncertainty,
which the top applies on its own. The samples are 12 outputs and up to 12
inputs of each view, spread over their clocks, with the ports of path
exceptions left out. Neither view has a combinational arc. The clock and
data slews are 0.1 ns, and the output load is 0.010 pF, the SDC's load on
all but the AHB outputs. A second point at 0.15 pF, and one at 0.5 ns
slews for setup and hold, differ by no more than a few ps from these. The
clock-to-output figures are arrival times from the clock port's edge, late
and early. The setup and hold figures are the least input delays before the
next edge and after the same edge. Each difference is the view's value less
the routed one, as mean and worst magnitude in ps, and the full tables are
in ``build/handoff_work/accuracy``:

===========  ======  ==============  ==============  ==============  ==============
Level        Corner  Output, late    Output, early   Setup           Hold
===========  ======  ==============  ==============  ==============  ==============
acq_channel  slow    -93.6 (132.0)   -114.2 (140.3)  +30.7 (43.0)    +1.4 (21.8)
acq_channel  typ     -19.4 (33.3)    -48.0 (53.0)    +35.6 (75.2)    -6.1 (18.4)
acq_channel  fast    +8.6 (35.7)     -19.9 (25.5)    +35.8 (105.2)   -9.9 (29.9)
quartz_acq   slow    -135.7 (201.0)  -116.2 (174.1)  +9.2 (154.8)    -47.8 (109.5)
quartz_acq   typ     -54.5 (86.3)    -45.6 (74.5)    +14.1 (125.7)   -39.6 (78.9)
quartz_acq   fast    -17.4 (42.3)    -15.4 (37.8)    +14.8 (129.5)   -30.2 (57.3)
===========  ======  ==============  ==============  ==============  ==============

A few of the rows at the slow corner::

    level       corner kind         port            point     view   routed  diff ps
    acq_channel slow   output_late  coef_ack        nominal   1.8146   1.8965    -81.9
    acq_channel slow   setup        adc_data[0]     nominal  -0.3652  -0.4069     41.7
    quartz_acq  slow   output_late  mem_wdata[0]    nominal   2.9532   3.1399   -186.8
    quartz_acq  slow   setup        ahb_haddr[0]    nominal   4.1181   4.2729   -154.8
    quartz_acq  slow   hold         mem_wready      nominal   0.4518   0.5613   -109.5

The views are accurate models of the inputs they were written from, and
those inputs differ from sign-off's. Timed on those inputs instead, with
the flow's own SPEF of each level and, for the partition, the kit's cell
library, the same samples agree within 8 ps in the partition and 13 ps at
the top:

===========  ======  ==============  ==============  ==============  ==============
Level        Corner  Output, late    Output, early   Setup           Hold
===========  ======  ==============  ==============  ==============  ==============
acq_channel  slow    +1.1 (1.2)      -2.6 (7.6)      0.0 (0.2)       +0.8 (3.8)
acq_channel  typ     +1.0 (1.3)      -1.4 (4.9)      0.0 (0.1)       +0.4 (1.9)
acq_channel  fast    +0.8 (0.9)      -1.1 (2.9)      +0.2 (1.1)      +0.2 (1.1)
quartz_acq   slow    -5.7 (7.9)      -0.4 (1.8)      +0.5 (6.1)      -8.3 (12.3)
quartz_acq   typ     -4.0 (5.1)      -0.3 (1.3)      +0.5 (5.3)      -4.8 (6.8)
quartz_acq   fast    -1.2 (2.0)      +0.2 (0.6)      -0.1 (4.2)      -1.6 (2.5)
===========  ======  ==============  ==============  ==============  ==============

Both levels' views were written from the flow's own extraction, whose wires
time faster than those of the OpenROAD extraction that sign-off scales, and
the partition's also from the kit's later cell library. Against the hand-off
SPEF the views therefore gave clock-to-output up to 0.2 ns early at the slow
corner, and at the top's inputs a hold requirement up to 0.11 ns too small,
both optimistic for the integrator.

The hand-off views are therefore now written from each corner's hand-off
SPEF, with the flow platform's cell library: the partition's into
``build/channel/handoff_views``, and the top's with those. The partition
keeps its first views for building and signing off the top, because any
change of the top's inputs reroutes its ``scan_clk`` trunk, whose insertion
the top's run records measure. On the layouts of run ``top-route-4`` the
rewritten views agree with the routed levels within 8 ps in the partition
and 12 ps at the top:

===========  ======  ==============  ==============  ==============  ==============
Level        Corner  Output, late    Output, early   Setup           Hold
===========  ======  ==============  ==============  ==============  ==============
acq_channel  slow    +1.3 (1.7)      -2.7 (7.9)      +0.1 (0.5)      +0.4 (3.1)
acq_channel  typ     +1.2 (2.2)      -1.6 (5.4)      0.0 (0.5)       +0.3 (1.3)
acq_channel  fast    +0.7 (1.6)      -1.1 (3.1)      +0.1 (1.0)      +0.2 (0.7)
quartz_acq   slow    -7.0 (7.8)      +0.1 (1.5)      +0.1 (3.5)      -8.9 (11.4)
quartz_acq   typ     -4.0 (4.7)      0.0 (1.0)       +0.1 (3.8)      -4.3 (5.4)
quartz_acq   fast    -1.1 (1.7)      +0.4 (0.7)      -0.3 (3.4)      -1.2 (2.0)
===========  ======  ==============  ==============  ==============  ==============

The top's sign-off still times its partitions through their first views, so
it reads up to 0.13 ns less clock-to-output at the partition pins than the
routed partition has. Flat timing across the levels on sign-off's
extraction covers those paths, and passes.

Note that the timer keeps each net's reduced parasitic model from its first
timing, so that a later ``set_load`` on an output does not reach it. The
routed side therefore reads its SPEF again after each change of load. A
first version without it found the views 0.2 ns slower than the routed
level at 0.15 pF.

Estimates and what was not checked
----------------------------------

- The SRAM timing is the kit's models (the flow platform's copy of the
  single-port view and the kit's two-port view) at every corner, and their
  fast view is characterized at -55 C, not -40 C.
- The typical SPEF is the nominal extraction, and the corner scaling of
  1.12 and 0.88 is the sign-off command's estimate of corner RC.
- The reference pins are chosen for the slow and fast corners only. At the
  typical corner they are up to 5.4 ps off on the functional clocks and
  88 ps on the top's ``scan_clk``, as shown above.
- The final netlists leave out the antenna diodes that the layouts, GDS and
  SPEF hold (147 in the partition, 92 at the top). The timer warns on their
  pins while it reads the SPEF onto a netlist (805 and 384 warnings), and
  their input capacitance of 1.1 fF each is missing there.
- The Liberty views model the ``func`` mode only. The ``shift`` mode is in
  its SDC alone.
- ``make handoff`` itself was not run, because it rebuilds both levels. Its
  steps after the layouts ran as above on the copy of ``signoff-2``.
- The stand-alone files were read in OpenROAD only, and no other timer was
  tried.
