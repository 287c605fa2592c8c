top-route-2: the top routed to GDS after resizing the north strip
=================================================================

The strip under the FIFOs was sized from a count of nets and tracks (see
the plan's top outline): 42 rows of cells under each FIFO in place of 20,
which makes the block 6,540 x 1,083 um. Four more causes were found and
fixed on the way: the router's crosstalk buffering strung 70-buffer chains
on the memory domain's reset (turned off, as no limit asks for it), the bus
fence against the west edge pushed 715 port buffers into 50 um of rows,
fences pushed 1,024 FIFO tie cells and 844 loose gates into the 20 um of
rows above the partitions (tie cells now join the fence of the pin they
drive, and fences are dropped after global placement), and diodes filled
the pin gaps at partition pins whose LEF already states antenna figures.

==========================  ==============  ==============
Stage                       top-route-1     top-route-2
==========================  ==============  ==============
Strip under each FIFO       20 rows         42 rows
Global route overflow       3,849           0
Detailed route violations   not started     0 (28 min)
Antenna violations                          0
GDS                         none            merged with the partitions
==========================  ==============  ==============

After the tree, every clock met at both corners (worst setup +0.997 ns on
``ch_clk2`` slow, worst hold +0.100 ns fast, shift +18.5 ns and +0.111 ns).
``scan_clk`` reached ``u_chan3``'s clock pin in 1.842 ns, within the plan's
1.9 ns.

The sign-off command ran in full on the routed top; the run ended before
DRC had finished, so it gave no verdict. Of what it reported::

    PASS  lvs, ir, routing, antenna, gatesim, bench, mutants
    FAIL  slack   setup/func/slow  -1.472 ns, hclk to ch_clk3 crossings under
                  the 7.5 ns bound, 5.5 mm from the west end through four
                  inv_2 stages with 1.4 ns edges; 49 endpoints
          slack   output_setup/func/slow  -0.190 ns, u_chan2/scan_out[3]
          slack   hold/shift  -0.308, -0.421, -0.439 ns (slow, typical, fast),
                  adc3_data into u_chan3
    FAIL  electrical  19 pins over the slew limit (worst 4.061 ns against
                  2.507 ns), 13 over capacitance (371.6 fF against 300 fF),
                  scan_in[16] and scan_in[18] without a port buffer
    FAIL  clocks  port skew in shift, 1.220 ns against 1.2 ns

The worst setup path read +0.122 ns in the flow's own extraction and
-1.472 ns in the sign-off's: the weak inverters along the 5.5 mm bus wire
to channel 3 are sensitive to the wire's resistance, which the two
extractions model differently.

The project's own checks on the routed top (``make flat-timing``,
``make clock-check``, ``make scan-top``):

==========================  ===============================================
Check                       Result
==========================  ===============================================
Flat timing, func           met at both corners (worst setup +0.048 ns on
                            ch_clk2 slow, worst hold +0.070 ns fast)
Flat timing, shift          hold -0.204 ns slow (1 endpoint), -0.011 ns
                            fast (16 endpoints)
Clock insertion             ch_clk0 to 3: 2.04 to 2.50 ns against 4.6 ns,
                            1.05 ns inside each partition against 2.7 ns;
                            mem_clk 2.13 ns, hclk 1.18 ns against 2.7 ns;
                            scan_clk 3.19 ns against 4.6 ns
Clock skew, slow            ch_clk0 0.633 ns and ch_clk2 0.630 ns against
                            0.6 ns (the history SRAMs' clock pins against
                            the latest flops); others within limits,
                            scan_clk 0.782 ns against 0.8 ns
Scan shift, 22 chains       passed, 7,661 flops, longest chain 1,491
==========================  ===============================================

A DRC-only run on the same GDS (``--only drc,levels``) reached 0 markers in
the main rules (front end, back end, wells) and in four of the six extra
decks; the other two had run for 55 minutes on one core each without
ending when this record was written, so DRC has no verdict yet.

All these misses are in the layout. They are listed in ``signoff/pending``
and are the next work: a repair of slew, capacitance and the long crossing
wires on the routed database, hold repair in shift, and a tighter skew
bound on ``ch_clk0`` and ``ch_clk2``, as a scripted ECO stage.
