top-place-1: first placed top
=============================

``quartz_acq`` was synthesized with the partitions as black boxes with the
views of the placed partition, and taken through floorplan, power grid,
global placement and the placement repair (``make place-top``). The top
holds 10,689 cells, of which 9,905 are logic cells without the 8 macros
and 776 buffers and ties, about 10% over the planned 9,000. Most of the
excess is the 128-bit held beat and read-ahead words of each beat
assembler.

The outline is 6.54 x 1.0 mm. The partitions sit six rows above the south
edge, because with the partitions on the edge the ADC port buffers were
placed far from their pins and broke the slew limit. Timing at the slow
corner with ideal clocks:

=================  ==========  =========  ============================================
Clock              WNS (ns)    Hold (ns)  Worst path
=================  ==========  =========  ============================================
ch_clk0            +0.746      +0.110     request synchronizer to the discard flag
ch_clk1            +2.151      +0.098     channel reset synchronizer to u_chan1
ch_clk2            +0.858      +0.096     request synchronizer to cfg_taps
ch_clk3            +0.863      +0.146     read pointer synchronizer to the fill count
mem_clk            +0.685      +0.194     mem_wready to mem_wdata
hclk               +4.928      +0.256     ahb_hwdata to hrdata
scan_clk (shift)   +9.010      +0.256     scan_rst_n to the discard flag
recovery           +0.453                 rst_n to the control reset synchronizer
=================  ==========  =========  ============================================

The early sign-off on the placed DEF passed lock, sdc (28 items),
constrained (19) and exceptions (3). Along the way it found drivers missing
on ports that no budget covers, functional ports without a budget in shift
and scan outputs without an output delay in func; each was fixed in the
constraints or the configuration. The crossing check passed on all 536
crossings of the placed netlist.

Not yet done at this run: the top's own scan chains, clock trees and
routing.
