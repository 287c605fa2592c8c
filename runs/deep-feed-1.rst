deep-feed-1: release 1.4's top fed at its west and east edges
==============================================================

In the chip the ADC block abuts the block's south edge and the memory block
its north edge, and both cover TopMetal1 and TopMetal2 over it, so the
supplies can come in only at the west and east edges. Release 1.4's
sign-off fed the IR run over every TopMetal2 strap along its whole length,
since those straps are the top's supply pins, and read a drop of 0.72 mV.
This run measures the same routed top (``build/decap/quartz_acq.def``,
release 1.4's DEF ``1402b8dd7a4213ed``) fed only at the strap ends.

``scripts/edge_sources.py`` finds the 18 ``VDD`` and 18 ``VSS`` straps that
span the die and gives a feed point 1 um inside each end, 72 points in all.
``signoff/quartz_acq_fill_edge.toml`` is release 1.4's configuration with
those points as ``[power] sources``, and ``make edge-feed-released`` checks
the points against the DEF, runs the sign-off's power and IR checks alone
with their own output folder, and reads each rail's drop::

    edge feed: release 1.4 top, VDD 12.8 mV (1.0679%), VSS 11.9 mV (0.988%)

The run took 557 s on four cores (power 66 s, IR 555 s). A second run of the
final target gave the same figures.

==========================  ============  ============  ==================================
Feed                        VDD           VSS           Worst place
==========================  ============  ============  ==================================
every strap, its length     0.72 mV       0.72 mV       (release 1.4's sign-off)
strap ends, west and east   12.8 mV       11.9 mV       over ``u_chan1``, (2629.32, 317.52)
limit of the top            18.0 mV       18.0 mV
==========================  ============  ============  ==================================

Both rails stay within the top's share of 1.5%, against the plan's estimate
of 18 to 23 mV. The estimate spreads the block's current evenly along the
straps alone. The solver instead takes each partition's 25 TopMetal1 supply
stripes as one pin: the currents through the vias into ``u_chan0``'s
stripes add up to 62.9 mA against the 28.8 mA that the partition draws, and
peak at its west and east stripes. Current thus crosses each partition
through its pin without the resistance of the partition's own grid, which
the partition's own IR run, fed over all its stripes, does not count either.
The drop with the edge feed therefore lies between 12.8 mV and about 23 mV,
and this run bounds it only from below.

The 2 um ``VDD`` strap at y = 6 um runs from x = 271.02 to 6,535.2 um and
reaches neither edge, so it has no feed point.

Releases 1.0 to 1.3 have the same grid and straps. Release 1.3's top is
release 1.4's without the decap cells and draws 170.7 mW, and the tops of
releases 1.0 to 1.2 draw 155.1 mW at 133.3 MHz, so with the same feed
their drops are at most release 1.4's. They were not measured.
