signoff-2: both levels give SIGNOFF PASS from a clean checkout
==============================================================

After ``signoff-1`` the one open setup endpoint at the top was the load
enable of channel 2's configuration shadow, two of whose 30 registers the
placer had drawn 450 um west towards the bus wires that feed them. Moving
them in the ECO met the period but left them on far clock leaves. The
flow now moves every configuration register more than 150 um from the
median place of its channel's shadow to that place right after global
placement, before legalization, the scan stitch and the tree, so that
the register takes its chain neighbours and its clock leaf from there. Ten
registers over the four channels moved. The ECO then ended at setup
+0.078 ns and hold +0.135 ns on the scaled extraction.

``make signoff`` on a fresh clone then rebuilt both levels to GDS and ran
the sign-off command on each in full::

    SIGNOFF PASS acq_channel
    SIGNOFF PASS quartz_acq

=====================================  ================  ================
Figure                                 acq_channel       quartz_acq
=====================================  ================  ================
Setup slack, worst                     +0.952 ns         +0.079 ns
Hold slack, worst                      +0.078 ns         +0.135 ns
Slew, capacitance, fanout              met               met
DRC markers (main rules), LVS          0, clean          0, clean
Antenna, router violations             0, 0              0, 0
Static IR drop                         0.042%            0.133%
Power                                  29.35 mW          145.3 mW
Line and branch coverage               99.4%, 99.1%      99.0%, 97.5%
Mutants caught, all and control        93.3%, 85.0%      90.0%, 90.0%
=====================================  ================  ================

The project's checks in the same run: the four-state check, scan shift
through all 26 chains, partition utilization (52.9%) and the floorplan
and scan targets pass. Two miss and stay open:

- Flat timing finds the same configuration path 0.137 ns late at the slow
  corner, where the launch clock arrives 0.29 ns after the capture clock in
  the flat view; the top's own timing meets it by +0.08 ns.
- The clock check finds ``scan_clk`` at 4.81 ns of insertion and 0.90 ns of
  skew, against 4.6 and 0.8 ns. Every functional clock is inside its
  limits (``ch_clkN`` 2.27 to 2.60 ns, skew 0.22 to 0.43 ns).

The design is therefore not signed off. Not checked by this run: the extra
DRC decks at the top, metal density, the inside of the kit's SRAMs, and
glitch power.
