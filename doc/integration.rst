Quartz-ACQ integration notes
============================

Quartz-ACQ is delivered as one hard block, ``quartz_acq``, of 6,540 x 916.84 um
in IHP SG13G2. It contains the four channel partitions ``u_chan0`` to
``u_chan3``, the channel FIFOs, the merge and the AHB-Lite slave. It is placed
between the ADC capture block on its south edge and the acquisition memory on
its north edge. The ports and registers are specified in the interface
specification, and the floorplan and clocking in the plan. These notes say what
you receive and what the chip must provide around the block.

Hand-off
--------

``make handoff`` builds the views of both levels from a clean checkout and
gathers them under ``build/handoff``, with a ``MANIFEST`` that names each
file's checksum and the run and commit that made it.

==================  ==============================================  ==============================================
View                ``quartz_acq``                                  ``acq_channel``
==================  ==============================================  ==============================================
GDS                 whole block, partitions merged in               one partition
LEF                 abstract for your floorplan                     abstract, as used by the top
Liberty             slow, typical and fast, ``func`` mode           slow, typical and fast, ``func`` mode
Netlist             routed Verilog, with scan                       routed Verilog, with scan
SPEF                slow, typical and fast                          slow, typical and fast
SDC                 ``func`` and ``shift``, stand-alone             ``func`` and ``shift``, stand-alone
Run records         ``runs/``, with the sign-off reports' figures   as for the top
==================  ==============================================  ==============================================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). You need only the top's views to place and time the block.
The partition's views come along for flat timing and for debugging.

Each SPEF is OpenROAD's extraction of the routed level with the kit's rules,
which are nominal. The slow file has the capacitance scaled by 1.12 and the
fast one by 0.88, as the sign-off command scales it, and the typical one is
the nominal extraction. The Liberty views are timing models written from
the ``func`` constraints on those wires, one corner a session, and the
``shift`` mode is in its SDC only. Each hand-off SDC reads on its own: it
holds the clocks, uncertainties, derates, case analysis, drivers and loads,
the port delays with the register clock pin that they count from, and every
exception with its reason. It gives the same worst slacks on the routed
netlist as the project's constraints, which use a helper of the sign-off
command to find that pin. The record ``handoff-1`` gives the comparison and
how far the Liberty views lie from the routed timing.

Some figures rest on models that were not checked here:

- The SRAMs' timing views are the kit's. Their fast view is characterized at
  -55 C rather than the cells' -40 C.
- Signal integrity (crosstalk delay and noise) and electromigration on
  signal wires were not analysed.
- At the top, the sign-off's DRC runs the kit's main rules. The extra rule
  decks ran once on their own on the release layout (run ``drc-extra-1``)
  and found no marker outside the partitions and SRAMs.
- The netlists leave out the antenna diodes that the layouts and SPEF hold
  (147 in a partition, 72 at the top). The timer warns about their pins
  when it reads a SPEF onto a netlist, and leaves out their 1.1 fF each.

Release 1.1
-----------

Release 1.1 adds one function for software: a write to ``DROPS`` or
``DISCARDS`` clears that counter (interface specification, section
Registers). It is an ECO on the routed top of release 1.0, so the block's
outline, ports, pins, clock trees, scan chains and power straps stay as
released, and the partitions are the same.

==========================  ============================================================
View                        In release 1.1
==========================  ============================================================
``acq_channel`` views       unchanged: GDS, LEF, netlist and Liberty are the same files;
                            SPEF and SDC differ only in their header lines
``quartz_acq`` LEF          unchanged, equal to release 1.0's
``quartz_acq`` GDS          replace: 452 cells added and 222 removed in the bus slave
                            and the four channel controls
``quartz_acq`` netlist      replace
``quartz_acq`` SPEF         replace, every corner
``quartz_acq`` Liberty      replace, every corner
SDC                         replace: the same budgets, but the port delays of five
                            clocks refer to other registers at the mean clock arrival
==========================  ============================================================

``make handoff`` gathers release 1.1's views of the top in
``build/handoff/release-1.1`` beside release 1.0's, each set with its own
``MANIFEST``. Your floorplan, power grid, clock and scan hookup need no
change. Re-run your flat timing and LVS with the new netlist, SPEF and GDS.
Software that never writes the counters sees no difference, and a write to
either counter now gets OKAY where it got ERROR.

Release 1.2
-----------

Release 1.2 changes no function. It cuts and joins the top's scan chains 16
to 21 again, so that a pattern takes 550 shift cycles in place of 1,491, and
its top is signed off on the partition's hand-off Liberty views. It is an
ECO on the routed top of release 1.1: the outline, ports, pins, pin order,
clock trees, placement and power straps stay as released, and the
partitions are the same.

==========================  ============================================================
View                        In release 1.2
==========================  ============================================================
``acq_channel`` views       unchanged
``quartz_acq`` LEF          unchanged, equal to release 1.0's
``quartz_acq`` GDS          replace: repeaters and delay cells on the new scan hops
``quartz_acq`` netlist      replace
``quartz_acq`` SPEF         replace, every corner
``quartz_acq`` Liberty      replace, every corner
``func`` SDC                replace: it bounds the eight scan hops between clock roots
``shift`` SDC               replace, with the same constraints as release 1.1
Chain description           new: ``quartz_acq_chains.txt``, described under Scan
==========================  ============================================================

``make handoff`` gathers release 1.2's views in ``build/handoff/release-1.2``
beside the earlier ones, each set with its own ``MANIFEST``. Your
floorplan, power grid, clock and scan hookup need no change. Re-run your
flat timing and LVS with the new netlist, SPEF and GDS, and load the new
chain description into your test program. The chain order and lengths of
chains 16 to 21 differ from release 1.1, so patterns made for release 1.1
do not apply.

Release 1.3, the 900 MSa/s grade
--------------------------------

Release 1.3 is a faster grade of the same block. Every ``ch_clkN`` runs at
150 MHz, so each channel takes 900 MSa/s. The function, the registers, the
scan ports, the outline, the pins and the pin order are release 1.2's. The
top's LEF has release 1.0's outline, pins, pin shapes, pin order and
obstructions, so the grade takes the same place on the chip. The antenna
figures of its pins are the grade's own, since they describe the wiring
behind each pin: run your antenna checks with the grade's LEF. Both levels are laid out again from synthesis. Use the grade's views
only with ``ch_clkN`` at 150 MHz or slower, and release 1.2's views with the
800 MSa/s grade.

==========================  ============================================================
View                        In release 1.3, against release 1.2
==========================  ============================================================
``acq_channel`` views       replace: GDS, LEF, Liberty, netlist and SPEF of the grade's
                            partition (same pins and outline)
``quartz_acq`` LEF          replace: release 1.0's outline, pins and obstructions, with
                            the grade's own antenna figures
``quartz_acq`` GDS          replace
``quartz_acq`` netlist      replace
``quartz_acq`` SPEF         replace, every corner
``quartz_acq`` Liberty      replace, every corner
``func`` SDC                replace: ``ch_clkN`` at 6.666 ns, every bound at 6.666 ns,
                            ``scan_en`` held at 0
``shift`` SDC               replace, with the same constraints as release 1.2
Chain description           replace: same chain lengths, new order and crossings
==========================  ============================================================

``make handoff`` gathers the grade's views in ``build/handoff/release-1.3``
beside the earlier sets, with its own ``MANIFEST``.

The grade asks more of the chip than release 1.2 in three places:

* The memory must take, with all four channels at R = 1 and D = 1, at least
  four beats in every five consecutive ``mem_clk`` cycles outside a stall,
  must stall for no more than 3.2 us (320 cycles), and must run at least
  5,120 cycles at four in five between two such stalls. The four in five
  holds over every window of five cycles. Release 1.3's notes said on
  average, which lets a memory run slower for a while and build a backlog
  before a stall (review row D4). Release 1.3's notes allowed 3.41 us, the
  cover of an empty FIFO at 150 MHz, which is too long: four in five leaves
  up to 5 beats of a channel untaken as a stall begins, a channel holds 67
  beats in its FIFO, assembler and output register, and a stall of 3.41 us
  dropped 2 to 3 beats of each channel. The longest stall that dropped none
  was 3.30 us (run ``bench-6``). The
  channels then need three beats in four. A memory that meets release 1.2's
  two in three makes every channel drop one beat in nine once its FIFO has
  filled.
* ``scan_en`` must be low whenever the chip is not under test. The
  functional constraints hold it at 0, and nothing times it in ``func``.
* ``ch_clkN``, the crossings, ``rst_n`` and ``adcN_link_up`` are timed to
  6.666 ns. The port budgets are unchanged.

Clock insertion and skew of the grade, flat across both levels at the slow
corner (run ``grade-11``):

============  ==============================  ========  ==================================
Clock         Port to latest sink             Skew      Notes
============  ==============================  ========  ==================================
``ch_clkN``   2.29 to 2.46 ns                 0.29 to   1.13 ns of it inside the partition
                                              0.43 ns
``mem_clk``   2.18 ns                         0.40 ns
``hclk``      1.17 ns                         0.04 ns
``scan_clk``  4.17 ns, in ``shift``           0.50 ns   every register of the block
============  ==============================  ========  ==================================

The grade draws 170.7 mW on the sustained workload at 150 MHz, against
155.1 mW for release 1.2 at 133.3 MHz, of which 34.6 mW in each partition
(sign-off's power check, with activity from a run without cell delays, run
``grade-11``). Its static IR drop is 0.077% at the top and 0.059% in a
partition.

The grade's ``scan_clk`` trunk is carried by inverters, and every root still
takes the clock in its own polarity. Chains 16 to 21 have the lengths and
contents of release 1.2's, so a pattern takes 550 shift cycles, but their
order and crossings come from the grade's layout: load the grade's chain
description into your test program.

Release 1.4, fill
-----------------

Release 1.4 is the 900 MSa/s grade with fill. Its netlists, LEF, Liberty
views, SPEF and SDC are release 1.3's. The GDS of both levels changes: each
carries metal and front-end fill in its own top cell, the top's partition
cells are the filled partition, and the top's open rows hold 171,710
``sg13g2_decap_4`` in place of 85,855 ``sg13g2_fill_8`` (plan, section
Fill). The decap cells are physical cells on ``VDD`` and ``VSS``, which the
netlist leaves out as it leaves out fill cells. ``make handoff`` gathers
release 1.4's views in ``build/handoff/release-1.4``. Use its GDS in place of
release 1.3's, and every other view as release 1.3's.

The memory contract is release 1.3's with a shorter stall: at most 3.2 us
(section Release 1.3, the 900 MSa/s grade).

What is filled
~~~~~~~~~~~~~~

Every layer that the density rules bound is filled at both levels, by the
kit's fill generators and, where they leave a layer short, by the project's
own fill under the same filler rules (plan, section Fill).

==============  ==========================================  ==========================================
Layer           ``acq_channel``                             ``quartz_acq``, outside the partitions
==============  ==========================================  ==========================================
Activ           kit's squares, own squares added            kit's squares, own squares added
GatPoly         kit's bars                                  kit's bars
Metal1 to 5     own squares, 2.08 um and 1 um               own squares, 2.08 um and 1 um
TopMetal1       kit's squares                               kit's squares
TopMetal2       own squares, 10 um, between the top's       kit's squares
                stripes
==============  ==========================================  ==========================================

Front-end fill lies only between cells and macros, never over them. Metal
fill keeps off the SRAMs on Metal1 to Metal4, which their LEF obstructs, and
lies over them on Metal5 and above. Every fill shape keeps at least 0.42 um
from the wires and pins of its layer (3.05 um on TopMetal1 and TopMetal2),
and the fill of each level stays 1.0 um inside its outline (3.1 um on
TopMetal1 and TopMetal2).

The partition's TopMetal2 fill is cut around the top's TopMetal2 stripes as
they cross the four partitions. The partition's GDS is therefore right only
under this top, and a top with other TopMetal2 wires over the partitions
needs the partition filled again.

Density
~~~~~~~

Density of each layer with its fill, over the whole level and over the
density rules' 800 um windows (``make fill-channel fill-top``, reports in
``build/fill``). The windows are clipped to the level, so the partition has
three and the top 32.

============  ===========  ==================  ===========  ==================  ==========
Layer         Partition    Partition windows   Top          Top windows         Limits
============  ===========  ==================  ===========  ==================  ==========
Activ         35.6%        35.1 to 36.2%       37.0%        35.8 to 38.2%       35 to 55%
GatPoly       24.7%                            25.7%                            15% min
Metal1        40.8%        39.8 to 43.6%       42.1%        39.8 to 44.0%       35 to 60%
Metal2        39.3%        36.3 to 40.6%       42.3%        36.6 to 46.2%       35 to 60%
Metal3        42.3%        39.2 to 43.4%       41.7%        36.7 to 44.4%       35 to 60%
Metal4        46.4%        43.4 to 47.7%       47.0%        41.9 to 51.3%       35 to 60%
Metal5        48.6%        44.6 to 50.6%       45.8%        39.4 to 49.2%       35 to 60%
TopMetal1     29.1%                            29.8%                            25 to 70%
TopMetal2     28.7%                            33.2%                            25 to 70%
============  ===========  ==================  ===========  ==================  ==========

The windows bound Activ from 25 to 65% and Metal1 to Metal5 from 25 to 75%.
Both levels pass the kit's density rules in their sign-off (run
``release-1.4``).

Your own fill
~~~~~~~~~~~~~

The top's LEF obstructs Metal1 to TopMetal2 over the whole block, and the
block is filled on every layer, so your chip's fill adds nothing inside the
outline. Outside it, your fill may use every layer and may reach the
outline, because the block's own fill stays 1.0 um inside it (3.1 um on
TopMetal1 and TopMetal2). Near the block's pins, keep the filler rules'
distances to the pin metal: 0.42 um on Metal1 to Metal5 and 3.0 um on
TopMetal1 and TopMetal2.

Timing
~~~~~~

The sign-off's timing does not see the fill. It extracts the wires from the
DEF, which holds no fill, and release 1.4's Liberty views and SPEF are
release 1.3's, without fill. The block was timed again with its fill (``make
fill-timing``, plan, section Fill): both levels' DEFs with their metal fill
and the decap cells' Metal1 as grounded conductors, extracted with the kit's
rules, scaled to the corners and timed flat. Every check passed. The setup
slack at the slow corner in ``func`` falls from 0.573 to 0.313 ns, the
bounded crossings keep 1.083 ns, hold at the fast corner reads 0.077 ns,
and ``scan_clk``'s insertion rises from 4.174 to 4.272 ns (limit 4.6 ns).
If you time the block in your chip with release 1.4's SPEF, keep 0.26 ns of
setup margin at the slow corner for the fill, or extract the GDS with its
fill.

Release 1.4.1, link-up register
-------------------------------

Releases 1.0 to 1.4 have a fault in channel control. Their link-up register
is two flops that ``adcN_link_up`` clears directly, and its output enters
channel control with no register between, where each register of the
sequencer takes it through its own logic. A fall of ``adcN_link_up`` in the
setup window of one ``ch_clkN`` edge can therefore reach some of those
registers before the edge and others after it. If that edge is the one at
which a coefficient access is decided in load, the channel can keep the
access waiting for a partition that it has put into reset. The access then
ends with ERROR after 64 wait cycles, ``STATUS`` reads load with ``pending``
1 for good, no ``CTRL`` write changes it, and only ``rst_n`` frees the
channel, which also cuts the records of the other three channels. Other
splits of the same fall move the channel's reaction by one edge and are
harmless. The fault needs a link loss just before that one edge, within the
spread of the paths from ``link`` to those registers, so it is rare, but
software cannot avoid it. With these releases, load coefficients only while
the ADC link is steady, and treat a channel that still reads load with
``pending`` 1 long after a time-out as needing ``rst_n``.

Release 1.4.1 mends it on the 900 MSa/s grade, which also serves
800 MSa/s. The second flop of the link-up register is an ordinary flop of the
channel control domain and the only register that samples the asynchronous
fall, so every register of channel control takes the same value of ``link``
at an edge (plan, section Reset domains). ``link`` now falls at the first
``ch_clkN`` edge after ``adcN_link_up`` falls, and the channel stops one edge
later than in release 1.4. A return is seen at the same edge as before, so
the restart bound is unchanged (interface specification, section Channel
sequence). Releases 1.0 to 1.4 stay as released and keep the fault, and the
derivative of release 1.5 carries the mend.

Release 1.4.1 is an ECO on the routed top of release 1.4: in each channel
the reset pin of the link-up register's second flop moves from the link's
clear to the channel control domain's reset tree. The block's outline, ports,
pins, clock trees, scan chains, power straps and partitions stay as
released.

==========================  ============================================================
View                        In release 1.4.1
==========================  ============================================================
``acq_channel`` views       unchanged: release 1.4's files, its filled GDS by content
``quartz_acq`` LEF          unchanged, release 1.4's file
``quartz_acq`` GDS          replace: 4 reset pins moved and 8 nets wired anew, no cell
                            added, removed or moved, fill and decap cells as in 1.4
``quartz_acq`` netlist      replace
``quartz_acq`` SPEF         replace, every corner
``quartz_acq`` Liberty      replace, every corner
SDC                         unchanged budgets and exceptions
Chain description           unchanged chains
==========================  ============================================================

``make handoff-link`` gathers release 1.4.1's views (run ``release-1.4.1``) in
``build/handoff/release-1.4.1``. Your floorplan, power grid, clock and scan
hookup need no change. Re-run your flat timing and LVS with the new netlist,
SPEF and GDS. Software sees a channel stop one ``ch_clkN`` edge later after
a link loss, and nothing else changes.

Release 1.5, the deep-FIFO derivative
-------------------------------------

Release 1.5 is a derivative of the 900 MSa/s grade for acquisition memories
that stall longer than 3.2 us. Each channel's FIFO holds 256 beats in place
of 64, in a taller top with its own outline, its own sign-off configuration
(``quartz_acq_deep``) and its own views. The function, the registers, the
clocks, the modes, the port names and the port budgets are the grade's. The
partition is release 1.4's: its DEF, LEF, Liberty views, netlist and SPEF
are unchanged, and only its GDS is filled again for this top. ``make
handoff`` gathers the views in ``build/handoff/release-1.5``.

==========================  ============================================================
View                        In release 1.5, against release 1.4
==========================  ============================================================
``acq_channel`` GDS         replace: filled again around this top's shapes; use it only
                            under release 1.5's top
``acq_channel`` other       as release 1.4's
views
``quartz_acq`` LEF          replace: outline 6,540 x 1,166.32 um, north pins at the new
                            north edge, supply pins at the strap ends
``quartz_acq`` GDS          replace, filled, with 1024x32 FIFOs
``quartz_acq`` netlist      replace
``quartz_acq`` SPEF         replace, every corner
``quartz_acq`` Liberty      replace, every corner
``func`` and ``shift`` SDC  as release 1.4's, the same constraints
Chain description           replace: chains of 550, 547 and 542 flops, new order
==========================  ============================================================

Outline and pins
~~~~~~~~~~~~~~~~

The block is 249.48 um taller than the grade, 6,540 x 1,166.32 um. The
partitions, the west end and the channels keep the grade's places, and so
do the 304 pins on the south edge and the 147 on the west edge, to the
nanometre. The 133 pins on the north edge (``mem_w*`` and ``mem_clk``) keep
their x positions, layers and order and sit on the new north edge. Move the
memory block 249.48 um north, or route its bus that far.

The memory contract
~~~~~~~~~~~~~~~~~~~

With all four channels at R = 1 and D = 1, the memory must keep to the
contract of the interface specification (section Memory contract of the
derivative):

* at least four beats in every five consecutive ``mem_clk`` cycles outside a
  stall, over every window of five cycles and not on average,
* no stall longer than 12.8 us (1,280 cycles), and
* at least 20,480 cycles at four in five between two such stalls.

The bench's contract phase runs that sequence with every FIFO at its backlog
and drops nothing (``FIGURE contract_stall_us 12.8``). The same phase with a
stall of 13.8 us drops 5 beats of each channel, and the grade's RTL under
the derivative's contract drops 179 beats in a row (run ``deep-2``).

Power feed
~~~~~~~~~~

Connect ``VDD`` and ``VSS`` at the block's west and east edges only. The
supply pins are the ends of the 23 ``VDD`` and 23 ``VSS`` TopMetal2 straps,
each 12 um wide and 10 um long at the edge. The ``VDD`` straps are centred
at y = 38.98 + 50.4 k um and the ``VSS`` straps at y = 13.78 + 50.4 k um
(k = 0 to 22). Join every strap end on both edges with at least the
strap's width. Fed there, the top's static drop is 7.52 mV on ``VDD``
(0.63%) and 5.04 mV on ``VSS`` (0.42%), against its share of 1.5% (18 mV),
from the sign-off's IR check at the workload's power of 177.5 mW, the
partitions' 34.61 mW each included (run ``deep-3``). As
in run ``deep-feed-1``, the solver takes each partition's TopMetal1 supply
stripes as one pin, so the figure leaves out the current's path through the
partitions' own grid.

The released tops carry the whole length of their 4 um straps as supply
pins, and their sign-off fed them along it (0.72 to 0.93 mV). Fed at the
west and east edges only, release 1.4's top drops 12.8 mV on ``VDD``
(1.07%) and 11.9 mV on ``VSS`` (0.99%), with the worst place over
``u_chan1`` (run ``deep-feed-1``). The solver takes each partition's
TopMetal1 supply stripes as one pin, so that figure is a lower bound: with
the current spread along the straps alone the drop reaches about 23 mV.
Releases 1.0 to 1.3 have the same grid and draw no more current; their drop
with that feed was not measured. Where your chip reaches releases 1.0 to 1.4
only at their edges, widen the feed into the straps or give them straps of
your own over the block.

Fill
~~~~

Both levels are filled with release 1.4's generators and rules. The
partition's fill is made again around this top's shapes, and the top's open
rows hold ``sg13g2_decap_4`` in place of fill cells: 151,187 of the
161,328 ``sg13g2_fill_8`` became two ``sg13g2_decap_4`` each (run
``deep-2``).

What your chip must change
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A slot 249.48 um taller, with the memory block or its bus moved north.
* Supply connections at the west and east edges only, onto the strap ends.
* A memory that keeps the derivative's contract, and the chain description of
  release 1.5 in your test program.
* Release 1.5's partition GDS, which belongs to this top only.

Placement
---------

Place the block in R0, with the ADC ports facing the capture block and the
memory ports facing the memory. The LEF gives every pin's position.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Ports
     - Edge
     - Position
   * - ``adcN_data``, ``adcN_ovr``, ``adcN_valid``
     - south
     - under partition N, west of its coefficient SRAM (about 725 um)
   * - ``ch_clkN``, ``adcN_link_up``
     - south
     - in the 40 um channel west of partition N
   * - ``mem_wdata``, ``mem_wtag``, ``mem_wvalid``, ``mem_wready``, ``mem_clk``
     - north
     - centred at x = 3,409 um
   * - ``ahb_*``, ``hclk``, ``rst_n``
     - west
     -
   * - ``scan_*``, ``scan_clk``
     - west
     -

Partition N starts at about x = 290 + 1,570 N um and y = 26.46 um, and is
1,529.76 x 582.12 um. Keep
the ADC wires short and straight, because their 3.0 ns input budget assumes
that the capture block abuts. The block routes signals up to TopMetal1 and
carries power on TopMetal2, so no chip signal may be routed across it.

Port timing
-----------

The budgets below are the block's. They count from the mean clock arrival at
the block's port registers, and the Liberty views give the exact setup and hold
at each pin.

.. list-table::
   :header-rows: 1
   :widths: 25 12 33 30

   * - Ports
     - Clock
     - Budget
     - Conditions
   * - ``adcN_*``
     - ``ch_clkN``
     - input at most 3.0 ns, at least 0.1 ns
     - ``sg13g2_buf_4`` drive
   * - ``mem_w*``
     - ``mem_clk``
     - 4.5 ns each way, input at least 0.1 ns
     - ``sg13g2_buf_4`` drive, 10 fF load
   * - ``ahb_*``
     - ``hclk``
     - 10 ns each way, input at least 0.1 ns
     - ``sg13g2_buf_4`` drive, 20 fF load
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_rst_n``
     - ``scan_clk``
     - 10 ns each way in test, input at least 0.1 ns
     - ``sg13g2_buf_4`` drive, 10 fF load

A larger load on an output needs a buffer on your side. The AHB budget is wide
because the fabric sits at the far end of the die. Your wiring between the
fabric and the west edge must fit inside it.

Clocks and reset
----------------

=================  =========  ======================================================================
Port               Rate       What the chip must provide
=================  =========  ======================================================================
``ch_clkN``        133.3 MHz  the capture clock of channel N, asynchronous to the others
``mem_clk``        100 MHz    running whenever any channel runs
``hclk``           50 MHz     running whenever software accesses the block
``scan_clk``       25 MHz     test only, held low in function
``rst_n``          async      low while the supplies come up, released at any time
``adcN_link_up``   async      high while the link of channel N is up, driven from a register
=================  =========  ======================================================================

The block's own trees take each clock from its port to every register. Balance
your clock sources against these insertions, measured flat across both levels
at the slow corner on the routed block of release 1.2 (run ``eco-2``):

============  ==============================  ========  ==================================
Clock         Port to latest sink             Skew      Notes
============  ==============================  ========  ==================================
``ch_clkN``   2.24 to 2.41 ns                 0.20 to   1.08 to 1.09 ns of it inside the
                                              0.32 ns   partition
``mem_clk``   2.02 ns                         0.33 ns
``hclk``      1.24 ns                         0.04 ns
``scan_clk``  4.37 ns, in ``shift``           0.35 ns   every register of the block
============  ==============================  ========  ==================================

Release 1.2's scan wires load some branches of the trees a little more, so
``ch_clk0``, ``mem_clk`` and ``scan_clk`` arrive up to 18 ps later than in
releases 1.0 and 1.1. The trees themselves are unchanged.

``ch_clkN`` may stop and return at any time, high or low, and each channel
stops and restarts alone. The block gates the channel clocks without a
runt pulse, but it cannot filter one from the source, so every high and low
phase that reaches the port must be a full one.

``adcN_link_up`` clears the first flop of the channel's link-up register
directly while it is low, even without a clock. You may therefore drop it at
the same moment as you stop ``ch_clkN``, and the loss is seen at the first
edge of the returning clock. A glitch low on it stops the channel, which is why it must come from a
register.

``rst_n`` resets every domain at once. The bus, memory and channel control
domains leave reset at the second or the third rising edge of their clock
after ``rst_n`` rises at the port, so those clocks must run for that. It is
the third when the rise reaches the domain's synchronizer too late for the
first edge, which can happen at the far end of the block, where it takes up
to one ``ch_clk`` period. ``ahb_hreadyout`` is high and ``ahb_hresp`` low
during reset. Transfers are served from the first whose address phase is
sampled after the bus domain's release, at the third or the fourth ``hclk``
edge after ``rst_n`` rises, and earlier ones are ignored. ``mem_wvalid`` is low while the memory domain is in reset. The
partitions stay in reset until software starts their channel.

Memory port
-----------

Beats go out over ``mem_wvalid`` and ``mem_wready``. ``mem_wdata`` and
``mem_wtag`` are stable while ``mem_wvalid`` is high and ``mem_wready`` is low.
With all four channels at R = 1 and D = 1 the block sends 8.53 Gb/s, so the
memory must take a beat in at least two ``mem_clk`` cycles of three on average.
An empty FIFO covers a stall of 3.84 us (64 beats of 60 ns) before it drops
beats, but a memory that stalls has been taking beats more slowly than they
come, and the beats it left behind shorten the cover. With the memory taking
four beats in five before the stall, a stall of 3.72 us dropped nothing and
one of 3.76 us dropped a beat of each channel (run ``bench-6``). At exactly
two in three a FIFO that a stall has filled never drains, so plan the memory
to take more than two in three wherever it may stall.

Scan
----

==================  =============================================================================
Port                Hookup
==================  =============================================================================
``scan_mode``       static, 0 in function and 1 for the whole test
``scan_en``         1 to shift, 0 to capture, timed on ``scan_clk``; held at 0 in function
``scan_rst_n``      resets every domain while ``scan_mode`` is 1, held high by the tester during
                    shift and capture, tied high in function
``scan_in[21:0]``   chain inputs
``scan_out[21:0]``  chain outputs
==================  =============================================================================

Chains 0 to 15 are the partitions' chains (chain 4N + c is chain c of
``u_chanN``). In release 1.2 the top's chains are:

==============  ===========  ===========================================================
Chains          Flops each   Roots
==============  ===========  ===========================================================
0 to 15         280 or 281   the partitions
16              550          ``hclk``
17              531          ``mem_clk``
18 + N          524          ``ch_clkN`` at positions 1 to 142 and 383 to 524,
                             ``mem_clk`` at 143 to 382 (240 flops of beat assembler N)
==============  ===========  ===========================================================

A pattern therefore takes 550 shift cycles, set by chain 16. Each of
chains 18 to 21 crosses twice between clock roots, after positions 142 and
382. In ``shift`` every root carries ``scan_clk``, so the crossings shift as
any other hop, and the block meets their hold itself. In function
``scan_en`` must be low: the functional constraints take the eight hops'
scan inputs as unselected. Position 1 is the flop next to ``scan_in``.

The chain description, ``quartz_acq_chains.txt``, gives each chain's ports,
length and polarity, its flops in shift order with their clock roots, and
its crossings. It is written from the routed netlists and checked by the
block's shift simulation, which reads every listed flop during the shift.

In releases 1.0 and 1.1 each top chain stays within one clock root: chain 16
on ``hclk`` (550 flops), chain 17 on ``mem_clk`` (1,491) and chains 18 to 21
on ``ch_clk0`` to ``ch_clk3`` (284 each), so a pattern takes 1,491 shift
cycles.

Because ``scan_en`` is free in the ``shift`` constraints, both shift and
capture at 25 MHz are timed. At-speed capture is not provided.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal and from
1.08 to 1.32 V. Its supply pins are horizontal TopMetal2 straps, 4.0 um wide
at a pitch of 50.4 um, across the whole block, and the LEF gives their
positions. Join every strap to the chip grid. The block's static drop was
computed with every strap held at the supply, so it does not include the
chip grid's own drop. It is 0.075% at the top and 0.046% inside a partition
(run ``release-1``). Static IR drop in the block stays within 1.5% of the supply. The chip
grid up to those straps must keep its own drop within the other 1.5%, so that
the two together stay within 3% per rail.

Software start-up
-----------------

The registers and their access rules are in the interface specification,
section Registers. After reset every channel's request is stop. To start a
channel:

====  =====================================================  ==========================================
Step  Access                                                 Then
====  =====================================================  ==========================================
1     read ``INFO`` to learn ``MACS``
2     write ``CFG`` with R-1, D-1, the set and T-1           check that ``STATUS.illegal`` is 0
3     write ``CTRL.request`` = 1 (load)                      wait for ``STATUS.state`` to read load
                                                             (``01``)
4     write the coefficients of the sets you use, and read   each access answers OKAY
      them back if you wish
5     write ``CTRL.request`` = 2 (run)                       wait for ``STATUS.state`` to read run
                                                             (``11``)
====  =====================================================  ==========================================

Step 3 completes only when ``ch_clkN`` runs and ``STATUS.link`` is 1. The
coefficients are not reset and keep their values across stops, so after the
first load you may go from stop to run directly. A run request with an illegal
configuration leaves the channel in load. Write ``CTRL.request`` = 0 or 1, wait
for the state to match, and correct ``CFG`` before you request run again.

To stop a channel, write ``CTRL.request`` = 0 and wait for ``STATUS.state`` to
read stop (``00``). The channel first drains, reading ``10`` meanwhile, and the
results already taken reach the FIFO. To change the configuration or the
coefficients of a running channel, request load instead. The channel stops,
restarts into load, and then accepts ``CFG`` writes and coefficient accesses
until you request run. ``CFG`` writes are served only while the request and the
state are both stop or both load, and get ERROR otherwise.

A channel whose link goes down stops by itself and keeps its request. It
restarts as soon as the link returns, into load or run as requested, and with a
run request it takes samples again within 8 cycles. ``DISCARDS`` tells you
whether a drain was abandoned on the way.

After a time-out
----------------

``DROPS``, ``DISCARDS`` and coefficient accesses need the channel's clock. An
access that gets no answer within 64 ``hclk`` cycles ends with ERROR and sets
``STATUS.pending``. Until the late answer arrives, every further access that
needs that channel gets ERROR at once, while ``CTRL`` and ``STATUS`` are still
served. Then:

1. Check ``STATUS.link`` and the capture block's clock for that channel.
   ``STATUS.link`` holds its last value while the clock is stopped.
2. Poll ``STATUS.pending`` until it reads 0, which needs the clock to return.
3. If the timed-out access was a coefficient write, read the word back in
   load and write it again if it differs.

If the clock does not return, ``STATUS.pending`` stays set until ``rst_n``.

In release 1.1, read ``STATUS`` until ``pending`` is 0 before you clear a
counter. An ERROR of the clear is then a time-out, and the clear lands when
the clock returns, as ``pending`` returning to 0 shows. Drops counted before
that answer are cleared with the rest.

Known limits
------------

- The partial beat of a channel, up to seven results, is lost at every stop.
- If the link returns while the channel is still draining after a link loss,
  the results in flight are lost as well, and ``DISCARDS`` counts one.
- A timed-out coefficient write may still land later, if channel control
  still finds the channel in load when it takes the write after the clock
  returns.
- A beat that arrives at a full FIFO is dropped whole and counted in ``DROPS``,
  which saturates at 65,535. In release 1.1 a write clears it.
- The coefficients are not reset and are random after power-up until you load
  them.
- The SRAMs are disabled in scan and their BIST ports are tied off, so neither
  scan nor BIST tests the memories.
- Only 32-bit accesses at word addresses are served.
