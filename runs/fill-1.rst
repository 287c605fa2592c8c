fill-1: fill and density of both levels of release 1.4
=======================================================

Release 1.4 fills the 900 MSa/s grade's routed levels (run ``grade-11``)
and signs each off with the kit's density rules (``[decks] density =
true`` in ``signoff/acq_channel_fill.toml`` and
``signoff/quartz_acq_fill.toml``). Run ``fill-1`` covers the fill's
development in the working checkout: the partition, a first top that failed
one density rule, the decap cells that fixed it, the sign-off figures
recorded for the release, and the timing with fill. The plan's section
Fill describes the method.

Partition
---------

The kit's generators (``filler.py``) left Metal1 to Metal5 at 25.8 to 28.2%
against the 35% minimum, because their raster misses the 2.5 um bands
between the rails of fill-cell rows, and TopMetal2 at 4.2%, between the
top's stripes. Own squares under the kit's filler rules stand in on those
layers. The filled partition passed the full sign-off with density::

    SIGNOFF PASS acq_channel_fill: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC took 323 s (main and extra rules, with density) and LVS 144 s. Its
figures were recorded in ``runs/signoff.csv``.

Top, first try
--------------

The top with its fill alone (the grade's routed top, the filled partition in
its partition cells, the top's own fill outside them) passed every check of
its sign-off but one::

    FAIL  drc          3 of 4 items passed, 969 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (3270.00, 458.42) in quartz_acq

Activ over the whole die read 34.5%, while every 800 um window passed (33.2
to 36.7% against 25%). Outside the partitions the top is covered by rows,
and 1.53 mm2 of them, a quarter of the die, held only fill cells: 1.16 mm2
in the north strip, 0.20 at the west end and 0.18 between the partitions.
No fill may cover a cell, so Activ fill found room in 2.4% of the die. The
sign-off figures other than DRC were recorded then, on the grade's DEF.

Decap cells in the open rows
----------------------------

A ``sg13g2_fill_8`` carries 5.33 um2 of Activ, and two ``sg13g2_decap_4``
of the same width carry 7.08 um2. ``flow/quartz_acq_fill/decap_rows.py``
replaces each ``sg13g2_fill_8`` of the top's DEF whose neighbours on both
sides are fill or decap cells by two ``sg13g2_decap_4``, and
``decap_gds.py`` does the same at the same places in its GDS, with the
decap cell taken from the kit's library at run time::

    decap rows: 85855 of 95771 sg13g2_fill_8 replaced by two sg13g2_decap_4 each, 135698 components before, 221553 after
    decap gds: 85855 sg13g2_fill_8 replaced by two sg13g2_decap_4 each in build/decap/quartz_acq.gds

No decap cell abuts a logic cell, and routing starts at Metal2, so no pin
or wire meets a decap cell's Metal1. Abutting each pair of fill and decap
cells showed no Metal1 space below 0.18 um. Before fill, the kit's main DRC
rules and LVS passed on the top with its decap cells::

    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 676 s

With the fill made again on that top, the density report reads Activ at
37.0% over the whole die and 35.8 to 38.2% over the windows, Metal1 at
42.1%, and every other layer as before. The sign-off's placement, routing,
power, size, grid and IR checks were run again with ``--record``: the
workload's power moved from 170.68 to 170.75 mW, and every other figure
stayed. The sign-off's DRC with the density rules then passed on the filled
top::

    PASS  drc          3 of 3 items passed, 1286 s


Timing with fill
----------------

``make fill-timing`` copies both DEFs with their metal fill, and the top's
with its decap cells' Metal1 between the rails, as one grounded net,
extracts them and runs the flat timing and clock checks. Every check
passed. A first run lost the 171,710 decap plates: the DEF reader drops a
special-net rectangle of odd width and odd height with only a warning, and
the plates are 0.725 by 0.535 um. ``fill_def.py`` now writes such a box 1 nm
lower, and ``fill-timing`` fails on any dropped shape; the figures moved by
5 ps at most. Worst slacks in ns, without fill (the grade's checks) and with
it:

=======  ======  ===============  ===============  ===============  ===============
Mode     Corner  Setup            Hold             Recovery         Removal
=======  ======  ===============  ===============  ===============  ===============
func     slow    0.573, 0.313     0.220, 0.281     0.743, 0.548     0.839, 0.863
func     fast    2.388, 2.293     0.056, 0.077     4.262, 4.207     0.276, 0.285
shift    slow    8.329, 7.383     0.121, 0.172     14.699, 14.067   1.634, 1.782
shift    fast    21.931, 21.625   0.094, 0.101     24.405, 24.251   0.764, 0.819
=======  ======  ===============  ===============  ===============  ===============

The bounded crossings keep 1.083 ns (without fill 1.520 ns), and
``scan_clk``'s insertion at the slow corner rises from 4.174 to 4.272 ns.
On the same wires ``make trunk-arrivals TRUNK_WIRES=build/fill_timing/hier/wires``
reaches the ``ch_clk3`` tap at 1.961 ns (1.902 ns without fill).
On a small case the extraction counts a special net's shapes as ground and
ignores a DEF's ``FILLS`` section (``make fill-def-test``).

What was not checked
--------------------

- The sign-off command's timing does not see the fill; the figures above
  are the project's own checks.
- The fill is extracted as grounded, which bounds floating fill from above.
- ``scripts/fill_merge.py`` was seen to fail on a cell that already holds
  fill, and ``fill_density.py`` on a missing cell; the merge's check that
  fill stays inside its cell was not seen to fail.
- The partition's TopMetal2 fill is cut around this top's stripes, so the
  partition's GDS serves only under this top.
