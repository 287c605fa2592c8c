ch-signoff-2: partition at the frozen outline
=============================================

At RTL freeze the partition outline was recomputed from the scan netlist
(169,084 um\ :sup:`2` of cells and 285,714 um\ :sup:`2` of SRAM) for 52%
utilization. The width stays at 3,167 sites, held by the two history SRAMs
and the pin gap, and the core drops from 196 to 152 rows (1,520.16 x
574.56 um). ``acq_channel`` was rebuilt from synthesis to GDS and views with
``make route-channel`` in 49 s, and the sign-off command was run in full
(``make signoff-channel``, 14 minutes).

The flow's own reports on the rebuilt partition::

    stage final cells 11588 cell_area_um2 176316 utilization_pct 52.9
    corner slow setup wns 0.963 tns 0.000 failing 0
    corner fast hold wns 0.088 tns 0.000 failing 0
    overflow 0
    router_violations 0
    antenna_violations 0

Every check of the full run passed except ``record``, whose figures still
held the planned outline::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       11 of 15 items passed
          fail core_area_um2: 8.7342e+05, recorded as 1.1263e+06
          fail setup_slack_ns: 0.95186, recorded as 1.212
    SIGNOFF FAIL acq_channel (not signed off): 28 passed; failed: record

The figures were then recorded with ``--only timing,layout,record
--record`` into ``runs/signoff.csv``. The next full run compares against
them.

=====================  ================  ==================
Figure                 ch-signoff-1      ch-signoff-2
=====================  ================  ==================
Core                   1,520 x 741 um    1,520 x 575 um
Utilization            41.2%             52.9%
Setup slack, worst     +1.212 ns         +0.952 ns
Hold slack, worst      +0.064 ns         +0.078 ns
Wire length            600,930 um        555,300 um
Power                  29.45 mW          29.35 mW
=====================  ================  ==================

The worst setup path at the slow corner runs from the scheduler's
``lane_mask[3]`` through the lane zeroing and the 16x8 multiply into
``g_mac[3].u_mac.product_low[23]`` (+0.952 ns), a logic path of 30 cells
whose wires are short. The routed utilization is 0.9
points over the 52% of the scan netlist, from the clock tree and repair
buffers, inside the 2-point band of the project's utilization check.

Not checked by this run: metal density (the configuration does not ask
for it), the inside of the kit's SRAMs, and glitch power. The same five
mutants survive as in ``ch-signoff-1``.
