eco-1: the counter clear of release 1.1 on the routed top
=========================================================

Release 1.1 lets software clear ``DROPS`` and ``DISCARDS`` by a write. The
RTL change is ``eco/clear/rtl.patch``: 80 lines in ``ahb_slave.sv`` and
``channel_access.sv``, of which 29 change code. The bus stops refusing a
counter write and sends it as a counter read with bit 8 of the forwarded
address set. Channel control decodes the clear from its registered copy of
that bit. No register is added. The partition is not touched.

``make eco-clear`` synthesizes the patched RTL as release 1.0's top is
synthesized, writes an edit list from the two syntheses and the released
routed netlist, and applies it to release 1.0's routed top after its timing
ECO (``build/top/eco``). The figures below come from the working checkout
at commit b76eb91, on the release 1.0 layouts of run ``release-1``.

Edit list
---------

The edit list must find the registers whose next-state function changed,
rebuild their input cones from the patched netlist, and reuse every routed
net that already carries a needed function. Three ways of finding the
changed registers were tried on the same two netlists:

======================================  ==========================  ===========================================
Method                                  Register inputs changed     Verdict
======================================  ==========================  ===========================================
Structure of each cone, sizes and       1,661 of 3,177              wrong: synthesis restructured muxes and
buffers left out                                                    enables far from the change
Value over 2,048 random patterns        136                         wrong: misses ``response`` and ``hresp``,
                                                                    whose change needs 14 address bits
                                                                    and ``hwrite`` at once
Random patterns, then every equal pair  138                         used
proved equal by a solver
======================================  ==========================  ===========================================

The 138 are the 64 bits of ``drops`` and 64 of ``discards`` over the four
channels, the four ``dropped`` flags, the four ``access_address[8]`` bits
of the bus ports, and ``hresp`` and one bit of ``response`` in the bus
slave. The same solver then proved 467 nets of the new cones equal to
routed nets, so each new cone joins the layout at the first net that it
does not share. The list adds 444 cells, removes 222 routed cells that only
the old cones read, and joins 138 register inputs again.

Before the first layout run, the sign-off configuration's goals were set to
twice the estimate: 444 cells and some antenna diodes (bound 900), 222
removed (bound 444), none moved (bound 0), and about 1,070 nets touched
(bound 2,200).

Layout
------

The stage places the new cells near the pins that they join, with every
start cell locked, and routes the changed nets in a scratch session in
which every other net is special, with its wires as special wires.

The first routing stopped with DRT-0073: 75 pins of new cells had no access
point under the held Metal2 wires. The placement now marks such sites and
places those cells again, which took five rounds (69, 20, 8, 2, 2 cells). The
first result also left 8 new nets above the fanout limit of 8, because the
edit list leaves out synthesis' buffers; a ``sg13g2_buf_2`` now splits each.

====================================  ==========  ======
Figure                                Result      Goal
====================================  ==========  ======
Cells added                           452         900
Cells removed                         222         444
Start cells moved                     0           0
Nets rerouted (routed anew, removed)  1,075       2,200
                                      (853, 222)
Held nets whose wires changed         0
Power wiring changed                  0
Router violations                     0
Antenna violations                    0
Run time of the stage                 146 s
====================================  ==========  ======

The held nets include the 843 clock nets and the ``scan_clk`` trunk. The
picture shows the new cells and the rerouted nets: the bus end on the west
and each channel control in the north strip, west of its FIFO.

.. image:: eco-1.png
   :alt: The ECO's new cells and rerouted nets on the top

Timing
------

The stage times the layout on OpenROAD's extraction, scaled as sign-off
scales it, before and after (ns):

==========  =============  ============  ============  ===========
Scene       Setup before   Setup after   Hold before   Hold after
==========  =============  ============  ============  ===========
func slow   +0.257         +0.257        +0.371        +0.371
func fast   +2.996         +2.995        +0.136        +0.136
shift slow  +11.803        +11.800       +0.285        +0.287
shift fast  +23.351        +23.350       +0.127        +0.127
==========  =============  ============  ============  ===========

Slew, capacitance and fanout had no violation before or after. No repair of
setup or hold was needed.

The project's clock check reads the same trees before and after, at the
slow corner (``make clear-clock-compare``):

============  =====  ==============  ===========  ==============
Clock         Sinks  Insertion 1.0   Insertion    Skew 1.0, 1.1
                                     1.1
============  =====  ==============  ===========  ==============
``ch_clk0``   1411   2.392 ns        2.392 ns     0.268, 0.268
``ch_clk1``   1411   2.405 ns        2.405 ns     0.324, 0.324
``ch_clk2``   1411   2.363 ns        2.363 ns     0.296, 0.296
``ch_clk3``   1411   2.242 ns        2.242 ns     0.198, 0.198
``mem_clk``   1495   2.007 ns        2.007 ns     0.325, 0.324
``hclk``      550    1.237 ns        1.236 ns     0.039, 0.039
``scan_clk``  7689   4.359 ns        4.359 ns     0.337, 0.337
============  =====  ==============  ===========  ==============

Flat timing across the levels on the ECO'd top met every group in both
modes at both corners: worst setup +0.623 ns and hold +0.078 ns in
``func``, and +11.785 ns and +0.110 ns in ``shift`` (1.0: +0.624, +0.078,
+11.789 and +0.110). Scan shift passes through all 22 chains (7,661
flops), and the four-state check passes on the patched RTL and on the
ECO'd netlist.

What is open
------------

- The checks of the edit list, the splice, the comparison of held nets and
  the except list each fail on a bad case made from the ECO's own outputs
  (``make clear-layout-test``, which ``make signoff`` runs). Each case is
  made by the script from the ECO's outputs, not kept as a file.
- Antenna repair and the splicing of new diodes were never exercised,
  because no changed net broke an antenna rule.
- The ECO's database is read back from DEF, which drops settings that live
  only in the database, such as dont_touch on release 1.0's ``scan_clk``
  delay cells. A later repair on it must set them again.
