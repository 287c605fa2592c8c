eco-2: the scan chains of release 1.2 on the routed top
=======================================================

Release 1.2 cuts and joins the top's chains 16 to 21 again, so that a pattern
takes 550 shift cycles in place of 1,491, and signs the top off on the
partition's hand-off Liberty views. No RTL changes. The bench patch
``eco/scan/bench.patch`` lets the saturated-counter case follow the
``backpressure`` test in one run, so that it counts among the twelve sign-off
runs. ``make eco-scan`` writes the chain plan and edit list from release
1.1's routed top (``scripts/scan_plan.py``) and applies it to that top's
database in a flow variant of its own. The figures below come from the
working checkout at commit 20adf68, on the layouts that ``make signoff``
rebuilt there from a clean build folder. Release 1.1's ECO was built again
after its steps were shared with this one, and its DEF came out the same to
the byte (sha256 ``dee0b1eb8e40134e``).

Plan and estimate
-----------------

Chain 17 holds all 1,491 ``mem_clk`` flops. Each beat assembler has 338 of
them and each channel control 284 ``ch_clkN`` flops, so 240 flops of each
assembler join its channel's chain and chain 17 keeps 531. Chain 16 (550
``hclk`` flops) is the longest and sets the shift cycles. The plan is in the
plan document, section Scan.

Before the layout run of the final plan, the plan script estimated 27
repeaters and at most one delay cell at each of the 8 crossings (35 cells), 1
buffer removed and 57 nets routed again or anew. The sign-off configuration's
goals are twice that: 70, 2 and 114, and no cell moved.

Trials
------

Trial A put each assembler's part ahead of the control part (chains 18 to 20)
or behind it (chain 21), one crossing per chain, with the hop's direction
chosen from the measured skew. Its plan printed 31 repeaters and no removal.
The stage itself passed: 31 cells added, 51 nets routed, no router or antenna
violation. Timing did not: in ``func`` the test ports are bounded to 7.5 ns,
and two port wires now ran past the flops they had served.

::

    scan_in[20] -> 7 x sg13g2_buf_1 (load_slew1643..1649) -> 2 new repeaters -> read_word[10]/SCD
    arrival 8.016 ns, required 7.065 ns, slack -0.951 ns
    scan_out[21] slack -0.12 ns

The released wires to the far channels already carry 6.6 ns to x = 3.1 mm,
so no extension of 700 to 1,400 um fits. The final plan puts each
assembler's part in the middle of its channel's chain, at the control
part's east turn, which leaves every port wire of chains 18 to 21 as
released and costs a second crossing per chain.

Trial B, the final plan, failed sign-off's equivalence on its first layout:

::

    fail macros: 1 of 1820 macro inputs differ from the synthesised netlist:
      g_channel[0].u_fifo.u_macro/B_ADDR[7]

The old tail of chain 17 reached ``scan_out[17]`` through three repair
buffers, and the first of them also fed ``B_ADDR[7]`` of FIFO 0 through a hold
buffer. The plan had moved that buffer's input to the chain's new tail. It now
moves only the buffers whose outputs serve the hop alone. A first version of
that test counted each buffer's own output pin as a foreign load, kept every
buffer and moved the port itself; the test now leaves that pin out. The
layout below passes equivalence and the proof against the RTL.

Result
------

====================================  ===============  ======
Figure                                Result           Goal
====================================  ===============  ======
Cells added                           29               70
Cells removed                         1                2
Start cells moved                     0                0
Nets rerouted (routed anew, removed)  51 (50, 1)       114
Held nets whose wires changed         0
Power wiring changed                  0
Router and antenna violations         0 and 0
dont_touch cells set again            556
Run time of the stage                 72 s
====================================  ===============  ======

The 29 cells are 27 ``sg13g2_buf_2`` repeaters and 2 ``sg13g2_dlygate4sd3_1``
delay cells. The removed cell is ``max_cap3555``, which drove a dropped hop of
chain 17 alone. Legalization moved the new cells 8.8 um on average and 62.4 um
at most, in three rounds of placement beside the held wiring. The 556
dont_touch cells come from release 1.0's database: the ``scan_clk`` delay
cells, the trunk repeaters and taps, the root muxes and the scan enable tree.
They are set again on the start database, which was read from DEF, and on
the filled database before the final report.

======  ===========  ===========  ===============================================
Chain   1.1 flops    1.2 flops    Roots in 1.2
======  ===========  ===========  ===============================================
16      550          550          ``hclk``
17      1,491        531          ``mem_clk``
18-21   284          524          ``ch_clkN`` 284, ``mem_clk`` 240, two crossings
======  ===========  ===========  ===============================================

Shift cycles per pattern: 1,491 before, 550 after, by the scan check (the
chain trace with the target of 570) and by the shift simulation with the
chain map, which read all 7,661 flops at 32 cycles and passed.

Crossings
---------

The stage measures each hop's hold slack in both ``shift`` scenes before the
new wires are extracted, and adds delay cells to a margin of 0.1 ns:

=====  ==========================  =============  ===========  =========
Chain  Hop                         Hold measured  Delay cells  After
=====  ==========================  =============  ===========  =========
18     ``ch_clk0`` to ``mem_clk``  -0.139 ns      1            +0.109 ns
18     ``mem_clk`` to ``ch_clk0``  +0.376 ns      0            +0.376 ns
19     ``ch_clk1`` to ``mem_clk``  +0.009 ns      1            +0.265 ns
19     ``mem_clk`` to ``ch_clk1``  +0.503 ns      0            +0.503 ns
20     ``ch_clk2`` to ``mem_clk``  +0.115 ns      0            +0.115 ns
20     ``mem_clk`` to ``ch_clk2``  +0.403 ns      0            +0.403 ns
21     ``ch_clk3`` to ``mem_clk``  +0.180 ns      0            +0.180 ns
21     ``mem_clk`` to ``ch_clk3``  +0.181 ns      0            +0.181 ns
=====  ==========================  =============  ===========  =========

These follow the skew between the roots' trees at the fast corner, which a
flat timing session on release 1.1's routed netlists read before the plan
(a script that is not committed): ``mem_clk`` sinks near assembler 0 at
1.88 to 1.90 ns against 1.66 to 1.67 ns for ``ch_clk0``, and 1.91 to 1.92 ns
near assembler 3 against 1.96 ns for ``ch_clk3``.

Timing on both partition view sets
----------------------------------

Worst slack by the sign-off command, in ns. The first views are the ones the
top was built on. The hand-off views are written from each corner's
sign-off extraction of the partition.

=============  ================  ================  ================  ================
Mode, corner   1.1, first views  1.1, hand-off     1.2, first views  1.2, hand-off
=============  ================  ================  ================  ================
func, slow     setup +0.257      setup +0.257      setup +0.257      setup +0.257
               hold +0.371       hold +0.371       hold +0.363       hold +0.363
func, fast     setup +2.993      setup +3.019      setup +2.992      setup +3.019
               hold +0.136       hold +0.136       hold +0.136       hold +0.136
shift, slow    setup +11.739     setup +11.739     setup +11.736     setup +11.736
               hold +0.275       hold +0.275       hold +0.286       hold +0.286
shift, fast    setup +23.439     setup +23.439     setup +23.439     setup +23.439
               hold +0.136       hold +0.136       hold +0.136       hold +0.136
func, slow,    +0.370            +0.245            +0.361            +0.236
to a port
=============  ================  ================  ================  ================

The 1.1 columns come from its sign-off in the rebuild (first views) and from
the same layout timed with a copy of its configuration that names the
hand-off views. The 1.2 first-view column comes from a copy of release 1.2's
configuration that names the first views, run with ``--only slack``. Two of the worst
paths touch a partition. From ``u_chan3``'s ``scan_out[1]`` to the port
``scan_out[13]``, under the functional bound of 7.5 ns on the test ports, the
hand-off views give the partition's output 0.125 ns later, and this path
becomes the top's worst at +0.236 ns. From ``adc3_valid`` into ``u_chan3``
at the fast corner they give 26 ps more. Flat timing across both levels,
which reads the partition's netlist and wires rather than its views, passes
in both modes at both corners.

Clock insertion and skew
------------------------

``make scan-clock-compare``, flat across the levels:

============  ======================  =====================  ======================  =====================
Clock         Insertion, slow         Skew, slow             Insertion, fast         Skew, fast
============  ======================  =====================  ======================  =====================
``ch_clk0``   2.392 -> 2.410          0.268 -> 0.286         1.013 -> 1.013          0.086 -> 0.086
``ch_clk1``   2.405 -> 2.406          0.324 -> 0.324         1.004 -> 1.004          0.109 -> 0.109
``ch_clk2``   2.363 -> 2.363          0.296 -> 0.284         1.025 -> 1.025          0.143 -> 0.139
``ch_clk3``   2.242 -> 2.242          0.198 -> 0.197         0.970 -> 0.970          0.117 -> 0.117
``mem_clk``   2.007 -> 2.020          0.324 -> 0.334         0.861 -> 0.861          0.125 -> 0.121
``hclk``      1.236 -> 1.236          0.039 -> 0.039         0.513 -> 0.513          0.022 -> 0.022
``scan_clk``  4.359 -> 4.373          0.337 -> 0.351         2.209 -> 2.209          0.440 -> 0.440
============  ======================  =====================  ======================  =====================

The trees' cells and wires are unchanged: sign-off's frozen clock tree passes
and no held net's wiring changed. The new scan wires run beside some branches
of the trees, and the extraction counts their coupling as load on those
branches: up to 13.0 fF more on a ``mem_clk`` branch near assembler 0 and
9.4 fF on one of ``ch_clk0``, on 30 clock nets in all. At the slow corner the
latest ``ch_clk0`` sink therefore arrives 18 ps later, ``mem_clk``'s 13 ps
and ``scan_clk``'s 14 ps, still 0.23 ns inside the 4.6 ns limit. At the fast
corner no insertion changes.

What failed and what was not checked
------------------------------------

Trial A failed the functional bound on the test ports, and trial B's first
layout failed equivalence. Both are described above. Neither reached a
release. The plan's trial layouts ran before the review of the plan (design
review rows T1 to T5), which changed the plan's text and the integration
notes and no chain. The stage's own guards (an edit that reaches a
dont_touch cell, a kept cell that is missing, a crossing that four delay
cells do not mend) have not been seen to fail on a bad case.

.. image:: eco-2.png
   :alt: The top's chains 16 to 21 over the floorplan, with the eight crossings

The picture (``make picture-scan``) draws each top chain through its flops in
shift order over the partitions (light grey) and FIFOs (grey). Each of chains
18 to 21 leaves its channel control for the west part of its assembler and
returns. The dots mark the flop after each crossing.
