ch-place-1: first placed partition
==================================

The first full-size synthesis of ``acq_channel`` at ``MACS`` = 4 was taken
through floorplan, scan swap, power grid, global placement and scan
stitching (``make place-channel``), and timed at the slow corner with
ideal clocks, scan flops, 5% OCV and 0.2 ns uncertainty.

Synthesis gave 9,204 cells and 1,121 registers (cell area 167,607 um2 after
the swap, 285,714 um2 of SRAM). The plan had estimated 17,000 cells, so the
core of 1,520 x 741 um is only 40.3% used. ``MACS`` = 2 would give about
6,700 cells, further from the plan, so ``MACS`` stays at 4. The outline is
recomputed from the scan netlist at RTL freeze.

The worst paths all end in the partial-product registers of MAC 1::

    clock clk mode func corner slow wns -0.293 tns -0.801 endpoints 2563
      path -0.293 u_operands.history0_word[0]/Q -> g_mac[1].u_mac.product_low[23]/D
      path -0.210 u_operands.history0_word[0]/Q -> g_mac[1].u_mac.product_high[23]/D
      path -0.165 u_operands.history0_word[0]/Q -> g_mac[1].u_mac.product_high[22]/D
      path  0.013 u_cic.integral2_valid/Q_N -> u_cic.integral3[38]/D

The history output register drives the lane select and mask and then a
16x8 multiplier. The history SRAMs sit in the north corners and the MACs
between them, so the register's fan-out crosses several hundred um before
the multiplier. The miss is within the 5% goal (-0.375 ns), so the RTL was
left as it is for the trial; the tree and post-tree repair come next.
Recovery to the reset pins has 1.03 ns of slack. Shift mode meets with
20.7 ns to spare.

The floorplan check passed: SRAMs in their corners and orientations, 220
signal pins on their sides, four chains of 280 or 281 flops covering all
1,121 scan flops. About 100 cells per SRAM still sit in its keep-out at
global placement, which the legal placement must clear.
