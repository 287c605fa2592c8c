ch-signoff-1: full sign-off of the routed partition
===================================================

After the reset fix for gate simulation (the channel domains are clocked
during the block reset) and the bench's stronger tests, ``acq_channel``
was rebuilt and the sign-off command was run in full on it with
``--record`` (16 minutes). 28 checks passed. The only failure was the
open-item row for the record itself, which this run wrote to
``runs/signoff.csv``; the row was then removed. Lines of the report::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 165 of 4330 compare points rest on
          20000 random cycles (g_mac[0].u_mac.product_high[10] and more)
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
          note: density was not checked
    FAIL  record       nothing fails under the pending row acq_channel:record
    figures: synth_cells=9211 cell_area_um2=1.7832e+05 power_mw=29.45
             setup_slack_ns=1.212 hold_slack_ns=0.064 wire_length_um=6.0093e+05

=====================  ================  ==================
Figure                 ch-route-1        ch-signoff-1
=====================  ================  ==================
Setup slack, worst     +1.096 ns         +1.212 ns
Hold slack, worst      +0.043 ns         +0.064 ns
Gate simulation        13 of 24 items    24 of 24 items
Power                  29.3 mW           29.45 mW
Wire length            584,326 um        600,930 um
=====================  ================  ==================

A second full run, with the row removed, gave the verdict::

    PASS  record       15 of 15 items passed
    SIGNOFF PASS acq_channel: 29 passed; not applicable: frozen, rebuilt,
    levels, goals, faults

Its check lines are kept in ``acq_channel-signoff.txt``.

Not checked by this run: metal density (the configuration does not ask
for it), the inside of the kit's SRAMs (black boxes in DRC and LVS), and
glitch power. The mutants that still survive in the partition (a lost
reset on ``coef_loaded``, ``performed`` and ``comb2_valid``, and a stuck
coefficient enable) each reload from a register held in reset or only
while idle, and were judged not visible at the ports. Utilization is
41.2% against the plan's 52%, which the outline fixes at RTL freeze.
