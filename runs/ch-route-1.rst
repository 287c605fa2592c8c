ch-route-1: first routed partition and its first full sign-off
==============================================================

``acq_channel`` was taken from the placed trial through the clock tree,
repair after the tree, global and detailed routing, fill and GDS
(``make route-channel``), and the sign-off command was run on it in full
(``make signoff-channel``, 14 minutes).

The tree uses clusters of at most 8 sinks, because the kit's Liberty limits
fanout to 8 on clock pins too, buffers from ``sg13g2_buf_2`` to ``_16`` and
a skew bound of 0.15 ns, 2% of the period, so that the builder does not
spend skew on data paths. It has 319 buffers in 6 levels. Repair after the
tree reads the constraints again with the tree counted as built, so that
the port budgets count from the mean clock arrival.

=========================  ==========  ==========  ==========  ==========
Stage                      Setup slow  Hold slow   Setup fast  Hold fast
=========================  ==========  ==========  ==========  ==========
Tree and repair            +1.053      +0.218      +3.077      +0.100
Global route               +1.055      +0.220      +3.090      +0.101
Sign-off, func             +1.096      +0.168      +3.196      +0.043
Sign-off, shift            +20.520     +0.235      +22.958     +0.080
=========================  ==========  ==========  ==========  ==========

Global route had no overflow (Metal2 20.1% used, worst gcell 86%), and
detailed route left no violation. Lines of the sign-off report::

    PASS  routing, antenna, drc, lvs, placement, macros, grid
    PASS  corners, slack, clocks, electrical, sdc, constrained, exceptions
    PASS  size, structure, crossings, equiv, rtl (4,165 of 4,330 points proved,
          the rest by random simulation)
    figures: clock_latency_ns=1.122 clock_skew_ns=0.202 port_skew_ns=0.131
             clock_slew_ps=80.3 utilisation_pct=41.1 power_mw=29.3
             ir_drop_pct=0.038 placed_cells=11736 wire_length_um=584326

Two faults of the first full run were fixed in the flow. The scan-enable
buffers and their nets had the same names, so the parasitics reader took
161 nets for instances and left them without parasitics; the buffers were
renamed. The ``[[inserted]]`` entry lacked its reason, which failed equiv
and rtl; it was added.

The bench did not build in the full run because it was being edited; its
checks passed when run again (bench 15 of 15, coverage, mutants 86.7% and
80.0%, power and ir). Still open, listed in ``signoff/pending``: gate
simulation fails from random power-up states (13 of 24 items pass), with
the same symptoms on the RTL from a random start, and ``record`` has no row
until a full run passes. Utilization is 41.1% against the 52% of the plan,
because the netlist is smaller than planned; the outline is recomputed at
RTL freeze.
