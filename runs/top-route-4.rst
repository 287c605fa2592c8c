top-route-4: the scan_clk trunk and the configuration shadow
============================================================

Run ``signoff-2`` left two of the project's checks open on the routed top:
``scan_clk`` at 4.814 ns of insertion and 0.904 ns of skew, and one flat
endpoint of channel 2's configuration shadow at -0.137 ns. This run rebuilt
the top from its floorplan on the frozen RTL with the fixes below, through
the ECO, and ran the project's checks on it. The figures are flat across the
levels on sign-off's extraction (the kit's rules, capacitance 12% higher at
the slow corner).

Flat view against the top's own timing
--------------------------------------

Both views were reported stage by stage on the path from
``g_channel[2].u_control.u_request_sync.q[0]`` to ``cfg_rate[5]``. The clock
paths agreed within 25 ps: launch at 2.552 ns (top) and 2.577 ns (flat),
capture at 2.319 and 2.292 ns, and a reconvergence credit of 0.187 and
0.222 ns. The launch clock is late because the two registers hang on
different branches of the channel control tree in both views. The data path
was 0.22 ns longer in the flat view, spread evenly over its 52 stages, with
every load about 10% larger::

    top   rebuffer6947/Y  cap 0.065  delay 0.079
    flat  rebuffer6947/Y  cap 0.072  delay 0.086   (inv_16 input 0.0309-0.0485 pF)

The flat script read the kit's own cell library, a later revision that gives
each input a capacitance range, whose upper end the timer takes in late
analysis. The layout flow and the sign-off command read the flow platform's
copy, which has a single value (0.0419 pF at that input). The flat script
and both levels' timing views now read the platform's copy, and on the
layout of ``signoff-2`` the flat view then read +0.078 ns on the path, as
the top does.

The load enable
---------------

The 25 buffers on the path came from its placement: the load multiplexer
of ``cfg_rate[5]`` sat at x = 265 um, in the bus end, 3.7 mm from its
register, and the load enable ran west and back through a chain of
``sg13g2_buf_16`` and ``inv_16`` pairs, each driving about 0.14 pF of wire.
The floorplan script had put that multiplexer into the bus fence by vote,
since most of the cells on its nets were bus registers. A gate whose output
reaches only data pins of one fence's registers now joins that fence ahead
of the vote (2,430 gates). After global placement each channel's 21 shadow
registers lie within 46 to 170 um of their median place, inside their
fence, so the step that pulled stray registers back was replaced by a
report. The load enable now reaches its registers through four buffers
(+2.30 ns at the slow corner), and the bus data, a crossing bounded at
7.5 ns, carries the long wire instead (+0.257 ns against its bound).

The trunk
---------

The plan now derives the repeater pitch from the routed trunk (1.0 mm), and
each root takes ``scan_clk`` through a tap buffer. The ECO used to measure
the roots on the routed wires, add delay cells at the muxes, and then
reroute every net of a changed cell, the trunk's segments included, which
changed their delay by up to 0.5 ns after the measurement. With the taps,
the ECO's edits stay behind them. It also takes the tree step's delay cells
out instead of turning them into buffers, and aligns each root's latest
register to the slowest root's without passing it::

    eco: scan_clk root hclk     latest register 4.294 ns, slowest root's 4.335 ns
    eco: scan_clk root ch_clk0  latest register 4.269 ns, slowest root's 4.335 ns
    eco: scan_clk root ch_clk3  latest register 4.335 ns, slowest root's 4.335 ns

Each 1.0 mm segment has 38 to 74 single-cut vias, where it steps around the
grid's via stacks at nearly every TopMetal1 strap, and takes 0.41 to 0.46 ns.
A variant without the repeater at 5.0 mm was routed with 76 to 80 vias per
segment and read 4.689 ns of insertion, so the run keeps the repeater. A
second variant, the same top built on partition views written from
sign-off's extraction, put the slowest root's latest register at 4.626 ns
in its ECO. Any change of the top's inputs therefore draws the trunk's
route again, and the top stays built on the partition's first views. The
trunk's routing rule was also given the kit's double-cut vias, which the
router did not use, and they were taken out again.

Figures
-------

=====================================  ===================  ===================
Slow corner, flat                      ``signoff-2``        ``top-route-4``
=====================================  ===================  ===================
``scan_clk`` insertion, skew (shift)   4.814 / 0.904 ns     4.359 / 0.337 ns
``ch_clk0`` insertion, skew            2.596 / 0.405 ns     2.392 / 0.268 ns
``ch_clk1`` insertion, skew            2.442 / 0.318 ns     2.405 / 0.324 ns
``ch_clk2`` insertion, skew            2.602 / 0.427 ns     2.363 / 0.296 ns
``ch_clk3`` insertion, skew            2.266 / 0.223 ns     2.242 / 0.198 ns
inside a partition                     1.10 ns              1.08 to 1.09 ns
``mem_clk`` insertion, skew            2.160 / 0.367 ns     2.007 / 0.325 ns
``hclk`` insertion, skew               1.148 / 0.029 ns     1.237 / 0.039 ns
flat setup, worst (func)               -0.137 ns            +0.624 ns
ECO setup, slow, func                  +0.078 ns            +0.257 ns
ECO hold, shift, slow and fast         +0.325 / +0.135 ns   +0.285 / +0.127 ns
=====================================  ===================  ===================

Flat timing meets setup and hold in both modes at both corners, with no
endpoint excepted, and the clock check passes every clock. The insertion
of ``scan_clk`` is 0.06 ns above the 4.3 ns that was aimed at, and its
margin to the 4.6 ns limit rests on how the router threads the trunk
between the straps, as the variant shows. The sign-off command's figures for
this layout are in the record of the closing run.
