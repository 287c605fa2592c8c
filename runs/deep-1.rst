deep-1: layout of the deep-FIFO derivative's top
================================================

The derivative's top is laid out from synthesis in its copy
(``make deep-top``, 8 threads), over the grade's routed partition. Its
floorplan, power grid, pins, chains and ``scan_clk`` trunk are the grade's
scripts with the settings of ``flow/quartz_acq_deep/derivative.mk``: the
1024x32 FIFOs, the outline of 6,540 x 1,166.32 um, TopMetal2 straps of
12 um with supply pins at their west and east ends, and 246 flops of each
assembler in its channel's chain. The floorplan was judged at placement and
at global route, from the read paths, the congestion and the picture below,
before the detailed route.

.. image:: deep-1.png
   :alt: Placed derivative: four partitions in a row, the four 1024x32 FIFOs at the top of the strip, cells in the rows under and beside them

Synthesis gave 11,069 cells, 3,265 of them registers (the grade: 10,833).

First layout
------------

The first layout routed clean and met timing, but its LEF showed the 147
west pins 124.74 um north of the grade's places: the pin rows are centred on
the die's height. The plan keeps every south and west pin where the grade
has it, so the rows are now centred on the grade's height
(``TOP_WEST_PIN_HEIGHT``), and the layout was run again from the floorplan.
Its chains first held 571 flops in chain 17 with 240 of each assembler's
flops in its channel's chain, as in the grade; 246 balance them.

Second layout
-------------

======================  ===============================================================
Stage                   Result
======================  ===============================================================
placement               slowest ``mem_clk`` path 1.236 ns, ``ch_clkN`` 1.516 ns, ideal
                        clocks; hold 0.091 ns; chains of 550, 547 and 542 flops
clock tree              19,174 cells, setup 1.07 ns and more at the slow corner
global route            overflow 0, 14.2% of the tracks; setup 0.77 ns and more
detailed route          0 violations
ECO                     20,648 cells, 413,649 um2; setup 0.48 ns (``func``, slow),
                        hold 0.119 ns (fast), shift hold 0.133 ns
======================  ===============================================================

Usage of each layer at global route::

    Metal2          628803         36208            5.76%             0 /  0 /  0
    Metal3          856864        166328           19.41%             0 /  0 /  0
    Metal4          726111         51809            7.14%             0 /  0 /  0
    Metal5         1236812        242980           19.65%             0 /  0 /  0
    TopMetal1          69327          1234            1.78%             0 /  0 /  0

The read path from each FIFO's data pins is the slowest ``mem_clk`` path.
The macro's access with the pin's load is 7.82 ns at the slow corner, and
the assembler's register stands one buffer away::

    g_channel[0].u_fifo.u_macro/B_DOUT[12] (RM_IHPSG13_2P_1024x32_c2_bm_bist)   7.822    7.822
    max_cap3653/X (sg13g2_buf_2)                                               0.247    8.069
    g_channel[0].u_assembler.read_word[12]$_DFF_PP0_/D (sg13g2_sdfrbp_1)      0.017    8.086
    library setup time                                                        -0.378    9.322
    slack (MET)                                                                1.236

The slowest ``ch_clkN`` path at placement runs from the write side's
synchronized read pointer to its fill count
(``u_read_pointer_sync.q[8]`` to ``fill_beat[8]``), through the 9-bit Gray
conversion and the full compare, with 1.516 ns to spare.

The rows under each FIFO carry the crossings along the strip, on Metal3
and on Metal5 over the FIFOs' lower part, as in the grade: no layer passes
20% of its tracks, and no edge overflows. The area beside each FIFO stays
mostly empty, since the fences reach up beside the FIFO but placement keeps
the cells near the FIFO's pins and the partition's pin gap.

The floorplan check of the routed top passes (``make floorplan-check-deep``):
channels of 39.84 um, every partition and FIFO R0, FIFOs 42 rows over their
partition, 304 pins south, 133 north and 147 west, signal wires on Metal2 to
TopMetal1, and 23 ``VDD`` and 23 ``VSS`` pins at each end of the straps.
Against the grade's LEF the 451 south and west pins have the same places,
and the 133 north pins the same x positions on the new north edge.

Not checked in this run: the sign-off, the fill and the IR drop with the
edge feed, which run ``release-1.5`` covers.
