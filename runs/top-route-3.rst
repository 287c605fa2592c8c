top-route-3: the top at the frozen outline, and its first sign-off
====================================================================

The top was rebuilt around the frozen partitions (6,540 x 916.84 um) with
four changes to its flow, each from a finding of ``top-route-2`` or of the
new layout:

- Wires over 700 um get repeaters before the stock repair, scan_mode's nets
  included, and slew and capacitance are repaired 20% inside their limits.
- The channel clock entry trunks may use Metal5 for their run along the
  strip. Held to Metal4, the trunk of ``ch_clk0`` turned at partition 0's
  north-west corner through a routing cell that the partition mostly
  covers, the last overflow of the global route (capacity 4, usage 5).
- Three rows over each partition's pin gap stay free of cells. Single edges
  one track over their adjusted capacity had moved to the gap's exit.
- The tree builder copied the ``hclk`` root mux up to 14 times to share out
  its 550 sinks, and the ``scan_clk`` balance had delayed only the original,
  so half the bus domain clocked 1.2 ns early in shift. The root muxes are
  now held whole during the tree, and the balance traces each register to
  the mux that clocks it. The same run showed that the balance had placed
  every delay cell at the ``mem_clk`` mux, because it looked the muxes up by
  a name that the database stores with escapes. It now takes the place of
  the pin that each cell feeds.

Global route ended with 1 to 3 edges one track over their adjusted capacity,
each with free tracks by the router's own count, in the pin gaps of
partitions 0 and 2. The route gate now lets up to five such edges through.
Detailed route took 6 minutes and ended with 0 violations and 0 antenna
violations. The first ECO (extraction, port buffers, scan_clk roots, repair
in both modes) then took the flow's own figures to setup +0.274 ns and
hold +0.122 ns.

The sign-off command ran in full in 16 minutes, with the kit's main DRC
rules only::

    PASS  electrical   19 of 28 items passed (every limit met; the rest are
                       open rows with nothing left under them)
    PASS  drc, lvs, ir, routing, antenna, gatesim, bench, mutants, crossings
    FAIL  slack        setup/func/slow: -1.4205 ns,
                       u_ahb_slave.g_channel[3].u_registers.taps[2] to
                       g_channel[3].u_control.cfg_taps[2]; 33 endpoints
                       output_setup/func/slow: -0.7494 ns, u_chan3/scan_out[0]
                       to scan_out[12]; 6 endpoints
                       hold/shift/fast: -0.25413 ns, rate[7] of channel 2's
                       registers to cfg_rate[7]; 80 endpoints
    FAIL  levels       acq_channel: its last full run said FAIL (record)
    OPEN  record       no row for quartz_acq yet

The setup path ran through four inverters, ``rebuffer7415`` to
``rebuffer7418``, with 300 to 490 fF each and 1.1 to 1.4 ns edges: the
repair after the tree had removed the repeaters of the long wires and
rebuffered the net. With sign-off's own SPEF files loaded, the flow's
timer gave exactly sign-off's slacks (-1.42, -0.75 and -0.25 ns), so the
gap lay in the wires alone: sign-off takes the nominal extraction's
capacitance 12% higher at the slow corner and 12% lower at the fast one.

=============================  ==============  ==============
Figure                         top-route-2     top-route-3
=============================  ==============  ==============
Outline                        6,540 x 1,083   6,540 x 917
Setup, func, slow (sign-off)   -1.472 ns       -1.421 ns
Hold, shift, fast (sign-off)   -0.439 ns       -0.254 ns
Slew and capacitance pins      19 and 13       0 and 0
Port skew, shift               1.220 ns        within 1.2 ns
DRC                            no verdict      0 markers, main rules
=============================  ==============  ==============

The project's own checks on this layout: scan shift through all 22 chains
passed, partition utilization reads 52.9%, flat timing found scan_en
reaching partition 0's clock gates 0.097 ns after its 7.5 ns bound (the
partitions hold scan_en low in their functional views, so the top cannot
see that path), and the clock check found ``ch_clk0`` skew 0.675 ns against
0.6 ns and ``scan_clk`` skew 1.067 ns against 0.8 ns.

The next run keeps the repeaters (no buffer removal in the repairs, setup
repaired 0.3 ns inside its bound), and the ECO times on wires scaled as
sign-off scales them, aims scan_en at the partitions, and delays the
earliest clock branches.
