top-route-1: the top's global route overflows under the FIFOs
=============================================================

The top was taken through scan swap and stitching, the clock trunks, the
tree and repair after it, and global routing (``make route-top``). Up to
the tree every clock met in both modes at both corners:

==================  ================  ============
Clock               Setup slow (ns)   Hold (ns)
==================  ================  ============
ch_clk0 to 3        +1.60 to +1.65    >= +0.21
mem_clk             +0.68             >= +0.21
hclk                +4.48             >= +0.21
scan_clk (shift)    +17.65            +0.103 fast
==================  ================  ============

Insertion after the tree, with the partitions' own trees from their views,
was 1.92 to 2.38 ns on ``ch_clk0`` to ``3`` (skew 0.41 to 0.44 ns),
1.55 to 1.95 ns on ``mem_clk``, 1.15 to 1.29 ns on ``hclk`` and 2.45 to
3.03 ns on ``scan_clk`` (skew 0.58 ns), all inside the budgets. The
``scan_clk`` port to ``u_chan3``'s clock pin took 1.906 ns against the
plan's 1.9 ns.

Global routing failed::

    Layer      Usage   Overflow
    Metal2     20.9%   378
    Metal3     36.3%   2,050
    Metal4     26.6%   580
    Metal5     48.6%   274
    TopMetal1  18.3%   567
    total 3,849 tracks, worst gcell 297% at (4205, 850) um

The overflow lies in the 75 um of rows between each FIFO and the top edge
of its partition, over the partition's pin gap. In the north strip only
Metal3 and Metal5 run east to west; the FIFO blocks Metal1 to Metal4 over
137 um of the strip's 220 um, and its pins along the whole bottom edge land
over the partition's 146 pins. About 750 nets cross a box of about 700
tracks around each FIFO. Each step below was judged at global route:

=======================================================  ==========
Change                                                   Overflow
=======================================================  ==========
Start: cells in the 40 um channels and under partitions  112,000
Fences joined by connectivity, not by name               79,000
Control and read side within 250 um of the FIFO,
bus slave to the upper west end, FIFO straps at 30 um    16,000
Layer adjustments set just before global route           about 5,000
No cells under the middle of each FIFO, reset and
clock trunks                                             3,849
=======================================================  ==========

With every layer adjustment at 0, about 1,800 tracks still overflow, so the
cause is the floorplan, not the settings. Detailed routing was not started,
as the route gate requires, and the full sign-off of the top could not run.
The next run sizes the strip from the count of nets and tracks under each
FIFO.
