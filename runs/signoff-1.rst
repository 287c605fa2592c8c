signoff-1: make signoff from a clean checkout
=============================================

``make signoff`` ran on a fresh clone of commit 16e5005 with an empty build
folder and rebuilt both levels to GDS in 33 minutes: the partition from
synthesis to its views and its full sign-off, then the top from synthesis
through routing, its ECO and its full sign-off, then the project's checks.
The top's layout matched the one built step by step in the working tree
(the same cell counts, overflow and slacks at every stage), so the flow
repeats exactly at its fixed thread counts.

An earlier clean run had stopped at the top's route gate with 24 edges over
capacity and setup -0.17 ns: one make had looked for the partition's views
before they existed, so the top was synthesized against the planning
abstract without a timing view. ``make signoff`` now starts a make of its
own for each level and for the checks.

Sign-off, in full at both levels (report lines in
``acq_channel-signoff.txt`` and ``quartz_acq-signoff.txt``)::

    SIGNOFF PASS acq_channel: 28 passed
    OPEN  slack        47 of 48 items passed
          fail setup/func/slow_1p08V_125C: -0.045707 ns,
          g_channel[2].u_control.u_request_sync.q[0] to
          g_channel[2].u_control.cfg_rate[5]; 1 of 10305 endpoints
    SIGNOFF OPEN quartz_acq (not signed off): 29 passed; open: slack

The lock check has nothing to compare in a clone outside the project's
folder and reads N/A there; in the project's folder and in CI it passes.

=====================================  ================  ================
Figure                                 acq_channel       quartz_acq
=====================================  ================  ================
Setup slack, worst                     +0.952 ns         -0.046 ns
Hold slack, worst                      +0.078 ns         +0.133 ns
Slew, capacitance, fanout              met               met
DRC markers (main rules), LVS          0, clean          0, clean
Antenna, router violations             0, 0              0, 0
Static IR drop                         0.042%            0.080%
Power                                  29.35 mW          145.5 mW
Line and branch coverage               99.4%, 99.1%      99.0%, 97.5%
Mutants caught, all and control        93.3%, 85.0%      90.0%, 90.0%
=====================================  ================  ================

Misses by class at the top: setup 1 endpoint, hold 0, recovery and removal
0, electrical 0, DRC 0, LVS 0, antenna 0, IR 0. The extra DRC rule decks
were not run at the top (see the README).

The project's checks in the same run:

==============================  ======  =============================================
Check                           Result  Figures
==============================  ======  =============================================
Four-state check                pass    0 unknown control outputs after reset, RTL and
                                        RTL with the partition netlist
Scan shift, partition           pass    4 chains, 1,121 flops, longest 281
Scan shift, top                 pass    22 chains, 7,661 flops, longest 1,491
Flat timing                     miss    func slow: 1 endpoint at -0.265 ns (the same
                                        path); func fast and shift at both corners met
Clock insertion and skew        miss    ch_clkN 2.33 to 2.53 ns, skew 0.26 to 0.41 ns;
                                        inside a partition 1.10 ns; hclk 1.13 ns,
                                        mem_clk 2.26 ns; scan_clk 4.83 ns and 0.85 ns
                                        against 4.6 and 0.8 ns
Partition utilization           pass    52.9%
Floorplan and scan targets      pass    all items of the routed partition
==============================  ======  =============================================

The flat checks time both levels on OpenROAD's extraction with the
capacitance scaled as sign-off scales it. On that extraction the
``scan_clk`` trunk's two 2 mm Metal5 segments take about 1 ns each, and the
ECO aligns the roots to the latest one so that the crossings between roots
need no hold delay in shift; together these set the 4.83 ns.

Not checked by this run: the extra DRC decks at the top, metal density,
the inside of the kit's SRAMs (black boxes in DRC and LVS), and glitch
power.
