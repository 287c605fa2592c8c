Quartz-ACQ plan
===============

Quartz-ACQ is the four-channel decimating acquisition unit of the oscilloscope
ASIC, in IHP SG13G2. Each channel takes a 12-bit, 800 MSa/s ADC stream as six
samples per 133.3 MHz cycle, sums the six in a boxcar tree, decimates by R in a
third-order CIC and by D in a polyphase FIR of up to 128 taps, and hands 16-bit
results to a FIFO at the top. A merge packs the four FIFOs into 128-bit tagged
beats for the acquisition memory on a 100 MHz clock. You configure the block
over a 32-bit AHB-Lite slave on a 50 MHz fabric clock. What is seen at the
ports and registers is stated in the interface specification. This plan gives
the structure, clocking, floorplan and budgets behind it.

Any channel can stop and restart alone, on a software request or when its ADC
link goes down, while the other channels and the merged stream carry on.
Channel control runs on the free-running ``ch_clkN``, owns a clock gate at the
channel's root and the channel's reset, and drains the channel before it stops.
The FIFO write side stays in the control domain. Its Gray pointers then survive
a stop, and the reader sees no pointer jump.

The channel is one partition, ``acq_channel``, hardened once and placed four
times. Its datapath is pipelined for the 7.5 ns period. The 16x16 multiply is
split into two 16x8 products that are registered in the first stage, and the
accumulate adds the registered partial products of all MACs to the running sum
through a carry-save tree and one carry-propagate adder, in one cycle. An SRAM
read takes 5.32 ns at the slow corner (two-port macro datasheet, clock to data
out), which leaves about 1.7 ns of the period after the 0.2 ns uncertainty and
the 5% derate (estimate, before wires and setup). Each SRAM output therefore
goes straight into a register placed at the macro's pins, with no logic in
between.

The RTL is frozen at commit 2e8ea42, the last change under ``rtl/``. The
partition outline and the top outline below follow from its scan netlist.
From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with it under ``runs/``.

Release 1.1 adds the counter clear as an ECO on release 1.0. The frozen RTL
under ``rtl/`` stays as released and builds release 1.0. The change is the
patch ``eco/clear/rtl.patch``, which the build applies to a copy. The bus
sends a counter write as a counter read with bit 8 of the forwarded address
set. A counter access leaves that bit unused, so the crossing keeps its
registers and its scheme, and no flop is added. The scan chains and the
clock trees of the released top therefore stay as they are. In channel
control the clear is decoded from the registered copy of that bit, so it is
a path on ``ch_clkN`` and not a new crossing. The layout change is a
scripted ECO on the released routed top, described in its run record.

Levels and names
----------------

=========  ===============  ========================  =======================  ==========================================
Level      Module           Instances                 Planned size             Macros
=========  ===============  ========================  =======================  ==========================================
Top        ``quartz_acq``   1                         9,000 cells              4 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``
                                                                               (channel FIFOs)
Partition  ``acq_channel``  ``u_chan0`` to            9,200 cells at           1 x ``RM_IHPSG13_1P_256x64_c2_bm_bist``
                            ``u_chan3``               ``MACS`` = 4             (coefficients), 2 x
                                                                               ``RM_IHPSG13_2P_256x32_c2_bm_bist``
                                                                               (history)
=========  ===============  ========================  =======================  ==========================================

The specification estimated 17,000 cells a partition, and the first plan
took that figure. The first synthesis at ``MACS`` = 4, the largest legal
value, gave 9,204 cells with every function in place, 1,121 of them
registers (run ``ch-place-1``), and the planned size is that count. The
netlist at RTL freeze has 9,211 (run ``release-1``). The estimate was high
because the channel keeps its history and coefficients in its three SRAMs:
its only flops are the pipeline registers of the input, boxcar, CIC and
FIR and the control counters, and its logic is the adders and the eight
16x8 products of the four MACs, about 8,100 gates in all.

The block holds 16 SRAMs. Cells that need care in timing or test sit behind
wrappers, one module each:

====================  ==========================================  ====================================
Wrapper               Contents                                    Used at
====================  ==========================================  ====================================
``clock_mux``         ``sg13g2_mux2_2``, selects ``scan_clk``     every clock root
                      while ``scan_mode`` is 1
``clock_gate``        ``sg13g2_slgcp_1``, test enable on          channel root gate, RTL clock gates
                      ``scan_en``
``reset_sync``        two flops, cleared from ``scan_rst_n``      one per reset domain
                      while ``scan_mode`` is 1
``link_sync``         two flops, the first cleared by             link-up register of each channel
                      ``adcN_link_up`` (``scan_rst_n`` while
                      ``scan_mode`` is 1), the second in the
                      channel control domain
``sync_2ff``          two flops                                   every synchronized crossing
``sram_2p_256x32``    two-port SRAM, both ports disabled in scan  FIFOs, history
``sram_1p_256x64``    single-port SRAM, disabled in scan          coefficients
====================  ==========================================  ====================================

Clocks and modes
----------------

==============  ===================  ======  ===============  ======================  ======  ================================
Clock           Port                 Period  Uncertainty      Insertion               Skew    Sinks
                                             (setup / hold)
==============  ===================  ======  ===============  ======================  ======  ================================
``ch_clk0..3``  south edge, in the   7.5 ns  0.2 / 0.05 ns    2.7 ns inside the       0.6 ns  channel control N, FIFO N
                channel west of                               partition, 4.6 ns               write side, partition N
                partition N                                   port to every sink
``mem_clk``     north edge, centre   10 ns   0.3 / 0.05 ns    2.7 ns                  0.6 ns  FIFO read sides, beat
                                                                                              assemblers, merge
``hclk``        west edge            20 ns   0.5 / 0.05 ns    2.7 ns                  0.6 ns  bus slave and registers
``scan_clk``    west edge            40 ns   0.5 / 0.05 ns    4.6 ns                  0.8 ns  every flop, in ``shift``
==============  ===================  ======  ===============  ======================  ======  ================================

The four ``ch_clkN``, ``mem_clk`` and ``hclk`` are asynchronous to each other.
There are two modes:

- ``func`` holds ``scan_mode`` at 0 by case analysis. At the top of
  releases 1.0 to 1.2, ``scan_en`` and ``scan_in`` stay free in its
  constraints and are bounded to 7.5 ns like the asynchronous inputs, because
  the chip holds ``scan_en`` low in function and the chains carry nothing
  there. The partition's constraints hold its ``scan_en`` pin at 0 in this
  mode, and so does the top of the 900 MSa/s grade.
- ``shift`` holds ``scan_mode`` at 1 by case analysis and nothing else.
  ``scan_en`` and ``scan_rst_n`` stay free and are timed as inputs on
  ``scan_clk`` with 10 ns each way. The scan-enable tree, the capture paths and
  reset recovery and removal are thus all timed in this mode. Functional ports that
  are live in ``shift`` get delays on ``scan_clk``.

Each clock root has a ``clock_mux``. In ``shift`` all flops run on ``scan_clk``
and the functional clocks reach nothing. The partition has a single clock port,
``clk``. Its constraints name that clock ``clk`` in ``func`` and ``scan_clk``
in ``shift``. There is one SDC per mode and level under ``constraints/``.

Setup is met at ``slow_1p08V_125C`` with 5% OCV, and hold at both
``slow_1p08V_125C`` and ``fast_1p32V_m40C``. Note that the SRAMs' fast model is
characterized at -55 C rather than -40 C. Hold into and out of the macros is
therefore checked against a slightly faster model than the cells'.

Reset domains
-------------

The block has one asynchronous reset, ``rst_n``, entering at the west end. Each
domain has one ``reset_sync`` on its clock, and all flops in the domain are
reset from that synchronizer's output through a buffer tree timed for recovery
and removal. Other clears inside a domain are synchronous logic. The one
exception is the first flop of each channel's link-up register
(``link_sync``), which ``adcN_link_up`` clears directly while it is low, even
without a clock. The second flop is an ordinary flop of the channel control
domain. It takes a loss at the next ``ch_clkN`` edge and is the only register
that samples the asynchronous fall, so every register of channel control
takes the same value of ``link`` at an edge. A return reaches ``link`` through
both flops, at the second edge. In releases 1.0 to 1.4 both flops are
cleared by ``adcN_link_up``, so a fall close to an edge can reach some
registers of channel control before it and others after it (integration
notes, release 1.4.1).

==================  ============================  ==========================  ============================================
Domain              Clock                         Asserted by                 Contents
==================  ============================  ==========================  ============================================
bus                 ``hclk``                      ``rst_n``                   bus slave, registers, bus side of each
                                                                              channel handshake
memory              ``mem_clk``                   ``rst_n``                   FIFO read sides, beat assemblers, merge,
                                                                              memory port
channel control N   ``ch_clkN`` ahead of the      ``rst_n``                   sequencer, root gate enable, configuration
                    root gate                                                 shadow, coefficient handshake end,
                                                                              counters, FIFO N write side
channel N           ``ch_clkN`` after the root    ``rst_n`` or the sequencer  partition N
                    gate
==================  ============================  ==========================  ============================================

In ``shift`` each ``reset_sync`` takes ``scan_rst_n`` instead of its input and
also for the clear of its two flops. A scanned reset request then cannot clear
a chain in mid-shift. The tester holds ``scan_rst_n`` high.

Crossings
---------

All crossings are at the top. Control and partition of one channel share
``ch_clkN``, and the paths between them are ordinary synchronous paths.

=====================  =====================  ===============================================  =====================================
From                   To                     Signals                                          Scheme
=====================  =====================  ===============================================  =====================================
bus                    channel control N      requested state                                  ``sync_2ff``, acted on after two
                                                                                               equal reads
bus                    channel control N      configuration                                    qualified: held stable by the access
                                                                                               rules, copied into the shadow only on
                                                                                               entry to run
bus                    channel control N      coefficient and counter request, address,        request toggle through ``sync_2ff``,
                                              write data                                       data held frozen until answered
channel control N      bus                    state, link, over-range, dropped                 ``sync_2ff`` (state is Gray-coded)
channel control N      bus                    answer, not-performed flag, read data            answer toggle through ``sync_2ff``,
                                                                                               data qualified by it
channel control N      memory                 FIFO N write pointer, Gray, in beats             ``sync_2ff``
memory                 channel control N      FIFO N read pointer, Gray, in beats              ``sync_2ff``
``adcN_link_up``       channel control N      link-up register                                 asynchronous clear of the first flop,
                                                                                               taken by the second on ``ch_clkN``
``rst_n``              every ``reset_sync``   reset                                            asynchronous assert, synchronized
                                                                                               release
=====================  =====================  ===============================================  =====================================

Each crossing and ``rst_n`` path has a ``set_max_delay -ignore_clock_latency``
of at most 7.5 ns with ``set_false_path -hold``. The 7.5 ns bound is one
``ch_clk`` period. A qualified bus has then settled before the qualifier that
follows it through two flops. The configuration needs no synchronizer because a
CFG write is served only while the request and the returned state are both stop
or both load, and the shadow loads only on entry to run. The bits therefore
cannot change in the cycles around the copy.

Floorplan
---------

The outline is long and narrow, between the ADC capture block on the south edge
and the acquisition memory on the north edge. The four partitions sit in a row,
each over the ADC lanes of its channel. The bus, ``hclk``, ``rst_n`` and the
scan ports enter at the west end, and a strip along the north edge holds the
FIFOs, channel control, the beat assemblers and the merge.

Partition outline
~~~~~~~~~~~~~~~~~

Utilization counts standard cells and macros over the core and is 52% in the
partition. The outline was planned from a cell estimate and fixed at RTL freeze
from the scan netlist.

The width is set by the north row. The two history SRAMs side by side take
2 x 702.83 = 1,405.7 um, and a gap of about 114 um between them carries the
partition's pins to the top, which gives a core 3,167 sites (1,520.16 um)
wide. The height follows from the area. The plan's estimate assumed 17,000
cells of 17.6 um\ :sup:`2` on average, about one scan flop
(``sg13g2_sdfrbp_1``, 68.9 um\ :sup:`2`) in seven cells and the rest near
9 um\ :sup:`2`, and gave a core 740.88 um tall. The scan netlist is smaller,
because ``MACS`` = 4 gave about 9,200 cells.

==========================  =================================================  ===========================
Item                        Derivation                                         Area
==========================  =================================================  ===========================
Standard cells              scan netlist at freeze, chains stitched, port      0.169 mm\ :sup:`2`
                            buffers and long-wire repeaters in
                            (169,084 um\ :sup:`2`)
History SRAMs               2 x 702.83 x 136.97 um (datasheet)                 0.193 mm\ :sup:`2`
Coefficient SRAM            784.48 x 118.78 um (datasheet)                     0.093 mm\ :sup:`2`
Total                                                                          0.455 mm\ :sup:`2`
Core at 52%                 0.455 / 0.52                                       0.875 mm\ :sup:`2`
==========================  =================================================  ===========================

===========  ================================================  ====================
Figure       Derivation                                        Value
===========  ================================================  ====================
height       0.875 mm\ :sup:`2` / 1,520.16 um = 575.3 um,      152 rows of 3.78 um
             rounded to the nearest row
core         3,167 sites of 0.48 um by 152 rows                1,520.16 x 574.56 um
utilization  0.455 mm\ :sup:`2` / 0.873 mm\ :sup:`2`           52.1%
outline      core, 4.8 um at each side and one row at top and  1,529.76 x 582.12 um
             bottom
===========  ================================================  ====================

The routed partition adds its clock tree and repair buffers, and reads 52.9%
(ch-signoff-2).

Inside the partition:

- The history SRAMs sit at the north-west and north-east corners, R0, with
  their pins facing south.
- The coefficient SRAM sits at the south-east corner, MX, with its pins facing
  north.
- Boxcar and CIC sit in the south-west, behind the ADC pins.
- The FIR fills the 319 um between the two SRAM pin rows
  (574.56 - 136.97 - 118.78).

The macros leave 0.588 mm\ :sup:`2` of the core for 0.169 mm\ :sup:`2` of
cells, a local density of about 29%. Each macro keeps a 10 um halo.

=====================  ===============================================  =====  ==============================================
Edge                   Ports                                            Pins   Room
=====================  ===============================================  =====  ==============================================
south                  ``adc_data[71:0]``, ``adc_ovr``, ``adc_valid``   74     about 725 um, west of the coefficient SRAM
                                                                               and its halo
north, in the gap      ``clk``, ``rst_n``, ``run``, ``idle``,           146    about 94 um between the halos, 197 tracks
                       ``cfg_*``, ``coef_*``, ``out_*``, ``scan_*``            on each of Metal2 and Metal4
=====================  ===============================================  =====  ==============================================

The 146 north pins thus take under two in five of the 394 pin slots in the
gap.

Top outline
~~~~~~~~~~~

The top is built from the partitions outward. Plain channels between the
partitions are 40 um wide. There is one channel west of each partition, so
``ch_clkN`` and ``adcN_link_up`` can rise from the south edge to channel
control N without crossing a partition. A 40 um channel also runs between the
partitions and the north strip. The floorplan script snaps each position to
the site and row grid, which moves it by less than one row.

=========================  ==========================================  ===========
Along                      Derivation                                  Size
=========================  ==========================================  ===========
width                      west end 250 + 4 x (channel 40 + partition  6,540 um
                           1,529.76) + east margin 11
height                     partitions from 26.5 (six rows for the ADC  916.84 um
                           port buffers) + partition 582.12 + 42
                           rows (158.8) + FIFO 136.97 + margins
=========================  ==========================================  ===========

The block is 6,540 x 916.84 um (6.00 mm\ :sup:`2`, 7.13 : 1). The ratio is
longer than the planned 6 : 1 because the frozen partitions are 166 um
shorter than planned while their width, and so the block's length, is held by
the history SRAMs.

=============  ===================  ==========================  =====================================================
Region         x (um)               y (um)                      Contents
=============  ===================  ==========================  =====================================================
west end       0 to 250             0 to 917                    bus slave, registers, ``hclk`` root, reset entry,
                                                                scan ports, start of the ``scan_clk`` trunk
``u_chan0``    290 to 1,820         26 to 609                   partition 0
``u_chan1``    1,860 to 3,389       26 to 609                   partition 1
``u_chan2``    3,429 to 4,959       26 to 609                   partition 2
``u_chan3``    4,999 to 6,528       26 to 609                   partition 3
north strip    250 to 6,540         609 to 911                  FIFO N over partition N, channel control N, beat
                                                                assemblers, merge and memory port at x = 3,409
=============  ===================  ==========================  =====================================================

The north strip is 302 um tall, and its height is set by the wires that
pass under the FIFOs. Each FIFO sits at the top of the strip over the middle
of its partition, R0, pins facing south towards the partition's pin gap.
Under a FIFO only Metal3 and Metal5 run east to west (0.42 um pitch), and
the FIFO blocks Metal1 to Metal4. A count on the first placement found up to
671 nets crossing the worst cut beside partition 2's pin gap, 437 of them
with a pin under the FIFO. With 20 rows under each FIFO that cut had 674
tracks, 100% of the nets and 121% of those with a pin, and global routing
overflowed by 3,849 tracks. Because every net under the FIFO also turns at a
pin, the rows are sized for about 60% of the tracks: 40 rows give 720 tracks
under the FIFO, 61% for the nets with a pin and 65% of the whole cut, and two
more rows cleared the last edges that were one track short. The strip is
therefore 42 rows (158.8 um) of cells under each FIFO plus the FIFO itself.
Channel control N and beat assembler N sit in those rows.

The merge and the memory ports are centred at x = 3,409 um, halfway between
FIFO 1 and FIFO 2 and the mean of the four FIFO centres (1,055, 2,624, 4,194
and 5,764 um). Beats from FIFOs 0 and 3 then travel 2.35 mm to the merge and
those from FIFOs 1 and 2 travel 0.79 mm. Each assembler sends 128 data bits and
its handshake, so about 260 beat wires pass each point between FIFO 1 and the
merge, and likewise on the east side. The bus side of each channel handshake
stays at the west end, and about 100 wires per channel run east along the
strip to channel control.

Placement keeps each block in its region of this table through fences that
steer global placement only: the bus slave in the west end, channel control
N with the FIFO write side in the strip west of FIFO N's middle, the read
side east of it, and the merge at the centre. Synthesis flattens the modules,
so the floorplan script assigns each unnamed gate to a fence from the data
flow. A gate that feeds only data pins of one fence's registers belongs with
those registers, because the path into a register is timed on its own clock
while the wire that crosses the block is a crossing with 7.5 ns to run. The
load multiplexers of each configuration shadow take their data from the
bus registers but their enable and the held value from channel control, so
they stay over their partition, and the bus data makes the long run. The
other gates join the fence that holds three in four of the cells on their
nets. In run ``top-route-4`` each channel's shadow registers lay within
46 to 170 um of their median place after global placement, and the load
enable reached them through four buffers.

The top's cells take an estimated 0.158 mm\ :sup:`2` (9,000 x 17.6) and its
FIFOs 0.385 mm\ :sup:`2`, against 2.5 mm\ :sup:`2` outside the partitions. The
west end holds the bus domain, an estimated 2,500 cells or
0.044 mm\ :sup:`2`, which is 18% of its 0.25 mm\ :sup:`2`. The rest leaves
room for the ``hclk`` tree and the 147 bus, clock, reset and test pins along
its 1 mm edge.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply
(``VDDARRAY!``) joins ``VDD``. The SRAMs' supply pins are on Metal4.

=========  =================================================================================
Level      Grid
=========  =================================================================================
Partition  Metal1 rails tied to vertical TopMetal1 straps, which are the partition's supply
           pins, and horizontal Metal5 straps over each SRAM joining its Metal4 pins to
           TopMetal1
Top        Metal1 rails, vertical TopMetal1 straps and horizontal TopMetal2 straps, which
           are the block's supply pins. The TopMetal2 straps join the partitions' TopMetal1
           pins. Metal5 straps over each FIFO join its Metal4 pins to TopMetal1.
=========  =================================================================================

Static IR drop stays within 3% per rail. Because the drops of the two levels
add, each level gets 1.5% (18 mV at the nominal 1.2 V). The strap widths and
pitches are set in the power grid scripts. The drop itself is given by the
static IR run on each routed level, and no figure for it is claimed here.

Current density
~~~~~~~~~~~~~~~

Every segment of ``VDD`` and ``VSS`` at both levels is held to the maximum
current densities of the SG13G2 Process Specification, section 2.15,
Maximum Current Densities. The currents are those of the sign-off's static
IR run, which spreads the power of the bench's workload run (typical corner,
1.2 V) over the cells and macros. A wire's limit scales with its width, and a
via's limit with its number of cuts.

=========================  ===============  ====================================
Layer                      Limit            Narrow wires (fixed current)
=========================  ===============  ====================================
Metal1                     1 mA/um          0.36 mA from 0.16 to 0.36 um
Metal2 to Metal5           2 mA/um          0.6 mA from 0.2 to 0.3 um
TopMetal1                  15 mA/um
TopMetal2                  16 mA/um
Via1 to Via4               0.4 mA per cut
TopVia1                    1.4 mA per cut
TopVia2                    10 mA per cut
=========================  ===============  ====================================

The process specification sets these figures for less than 0.01% failures
in 11 years at 105 C. It gives no figure at 125 C and no temperature derating, so the
check holds the figures as they stand. The kit's technology LEF has the same
numbers as ``DCCURRENTDENSITY AVERAGE``, that is, as DC average limits. The
check does not read the LEF, because the LEF leaves out the narrow wires and
the contact, and because LEF takes a via layer's figure per um\ :sup:`2` of cut
where the specification gives it per cut.

To run the check on release 1.4's sign-off folders, type::

    make grid-current

To run it on other folders, name them on the command line, for example
``GRID_CURRENT_CHANNEL_SIGNOFF=build/signoff/acq_channel_900`` and
``GRID_CURRENT_TOP_SIGNOFF=build/signoff/quartz_acq_900``. The logs are
written to ``build/grid_current``. The check first confirms that each IR run
took the power of the workload run from the sign-off report. It then finds
each segment in the routed DEF, in a special wire, a via, a block pin or the
supply pin of a cell or macro (from their LEFs). A wire is taken at the
narrow side of the shape that holds it. The segments of one via are added and
divided by its cuts. A segment that cannot be found, a layer without a
figure, or a line that cannot be read fails the check. ``make
grid-current-test`` runs two bad cases from ``tests/cases`` without any build
output. One has a rail over its limit and the other a segment off the grid,
and both must fail.

Release 1.4's layouts give these worst segments (run ``release-1.4``):

===========  =====  =====  ==========  ==============================================
Level        Net    Ratio  Layer       Where (um)
===========  =====  =====  ==========  ==============================================
Partition    VDD    0.126  Metal1      rail at (288.50, 393.12), 55 uA
Top          VSS    0.154  Metal1      between two decap cells at (2651.2, 624.1)
===========  =====  =====  ==========  ==============================================

On release 1.3's top, before its decap cells, the worst was 0.142, on a
Metal1 rail. The worst ratio leaves a factor of 6.5 for a derating to 125 C.

Some currents are not covered:

- The partition's TopMetal1 straps and the top's TopMetal2 straps are the
  supplies of their IR runs, so they carry no current there. The partition's
  straps carry current at the top, as its pins. The current in the top's
  TopMetal2 straps depends on how the chip feeds the block.
- The currents are averages of the workload at the typical corner, not peak or
  RMS currents.
- Electromigration on signal wires is not checked, nor inside the SRAMs and
  cells beyond their supply pins.

Scan
----

The flops are swapped to ``sg13g2_sdfrbp_1`` after the floorplan and stitched
by location after a first global placement. Each clock gate has its test enable
on ``scan_en``. No chain ends on a synchronizer's first stage. The SRAMs are
disabled while ``scan_mode`` is 1 and their BIST ports are tied off.

The top has 22 scan ports, ``scan_in[21:0]`` and ``scan_out[21:0]``:

===========  ==============================  =========================================
Chains       Clock root                      Contents
===========  ==============================  =========================================
0 to 15      partition clock of ``u_chanN``  chain c of ``u_chanN`` is chain 4N + c
16           ``hclk``                        bus slave and registers
17           ``mem_clk``                     FIFO read sides, assemblers, merge
18 to 21     ``ch_clk0`` to ``ch_clk3``      channel control N and FIFO N write side
===========  ==============================  =========================================

Each partition has four chains, balanced by length. The chain lengths follow
from the scan netlist and are given in the run records.

Chains of release 1.2
~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 and 1.1 each top chain stays on one clock root, so chain 17
holds all 1,491 flops of the ``mem_clk`` root and sets 1,491 shift cycles a
pattern. Release 1.2 cuts and joins the top's chains again on the routed top,
so that no chain is longer than 570 flops. The partitions' chains 0 to 15, the
scan ports, their pins and the LEF stay as released.

The top holds 3,177 flops. Chain 16 keeps its 550 ``hclk`` flops, which all lie
at the west end, so the other five chains share 2,627, or 525 each. Each beat
assembler holds 338 ``mem_clk`` flops and each channel control 284 ``ch_clkN``
flops, so 240 flops of each assembler join its channel's chain:

==============  ===========================================  =======================  =====
Chain           Contents                                     Roots                    Flops
==============  ===========================================  =======================  =====
16              bus slave and registers, as released         ``hclk``                 550
17              rest of the four assemblers (98 each),       ``mem_clk``              531
                merge and memory reset (139)
18 + N          channel control N and FIFO N write side      ``ch_clkN`` 284,         524
                (284), with 240 flops of assembler N         ``mem_clk`` 240
==============  ===========================================  =======================  =====

A pattern then takes 550 shift cycles, set by chain 16.

Placement of the parts
^^^^^^^^^^^^^^^^^^^^^^

The stitch orders a chain by location, out along the lower half of its flops
and back along the upper half, so both ends lie near the ports at the west
end. Chain 17 therefore passes each assembler twice, outbound in the lower half
of the strip and on its return in the upper half. Assembler 3 lies at the turn
and is passed once. The part of assembler N that moves is the first stretch of
its outbound run and the last stretch of its return run, 240 flops shared in
proportion to the two runs. This is the assembler's west part. The two
stretches meet at the same x, so one short hop joins them.

Channel N's chain runs out east along channel control N and back west. Its turn
lies at about x = 0.91 + 1.57 N mm, 250 um west of assembler N's west edge at
1.17 + 1.57 N mm. The assembler's part goes in at the turn:

``scan_in[18+N]``, 142 control flops out, assembler part (240), 142 control
flops back, ``scan_out[18+N]``.

Every chain's port wires then stay as released. They cannot grow: in ``func``
the test ports are bounded to 7.5 ns, and the wires to the far channels carry
up to 6.8 ns already through 5.2 mm of repeaters. A first plan that put the
assembler's part ahead of or behind the control part, with one crossing per
chain, needed 700 to 1,400 um more port wire and missed that bound by 0.95 ns
at ``scan_in[20]`` (run ``eco-2``, trial A).

Chain 17 loses the flops at its two ends in assembler 0, so its port wires
reach about 400 um further, to the rest of the assembler. These wires are
short enough for the bound. Between the assemblers it is joined again where
each part left it. The port wires then span, from the port's pin to the
chain's first or last flop:

=====  ===========================  ==================================
Chain  ``scan_in`` to first flop    last flop to ``scan_out``
=====  ===========================  ==================================
16     141 um                       314 um
17     1,981 um                     2,032 um
18     861 um                       861 um
19     2,412 um                     2,437 um
20     3,969 um                     4,000 um
21     5,545 um                     5,572 um
=====  ===========================  ==================================

These are straight distances on the layout of release 1.1, as the plan
script prints them. The wires of chains 16 and 18 to 21 are the released
ones, with their repeaters.

Crossings
^^^^^^^^^

Each of chains 18 to 21 crosses twice, at positions 142 and 382: from
``ch_clkN`` to ``mem_clk`` into the assembler's part, and from ``mem_clk`` back
to ``ch_clkN``. Every crossing is named in the chain description of the
hand-off. In ``shift`` every root carries ``scan_clk`` through its own tree,
so a hop between two roots is timed across two trees. At the fast corner the
``mem_clk`` root's sinks near assembler 0 arrive about 0.22 ns after the
``ch_clk0`` root's sinks, and the difference falls to the east, where
``ch_clk3`` arrives about 0.04 ns after ``mem_clk`` (run ``eco-2``, read on
release 1.1's routed top). The hop from ``ch_clk0`` into assembler 0 then has
-0.139 ns of hold slack before its delay cell, and +0.109 ns after it.

A hop from the earlier root to the later one loses hold by that skew. The ECO
stage measures each hop's hold slack in both ``shift`` scenes before the new
wires are extracted, which leaves out their delay, and puts
``sg13g2_dlygate4sd3_1`` cells (about 0.29 ns each at the fast corner) ahead of
the hop's scan input until the slack is at least 0.1 ns. A lock-up latch
would instead take half a period of ``scan_clk``. It is not needed for a skew
of 0.22 ns, which one delay cell covers, and it would add a sink to a root's
clock net, which the frozen clock tree of the ECO does not allow.

In ``func`` the scan enable is free, so a hop would be timed as a path between
two asynchronous clocks. The chip holds ``scan_en`` low in function, so the
hop's scan input is never selected. The functional constraints of release 1.2
name the eight hops' scan inputs and bound each to 7.5 ns with no hold check,
as they bound the test ports. The released tops keep their own constraints.

New wires
^^^^^^^^^

The ECO joins 20 hops anew: the 8 crossings (223 to 338 um), 4 joins inside
the assemblers' parts (75 to 182 um), and 8 joins of chain 17 (358 to
1,589 um, two of them at its ports). A new wire gets a ``sg13g2_buf_2``
repeater every 450 um, 27 in all. Behind a flop the first repeater stands
beside it, so that the flop's functional net gains no more than a short
stub. A hop that already had repeaters towards its new end keeps them.

Repair shared some of the old hops' buffers with functional loads. The
first buffer behind the old last flop of chain 17 also drives, through a
hold buffer, the address pin ``B_ADDR[7]`` of FIFO 0. The ECO moves only
buffers whose outputs serve the hop alone, so that buffer keeps its input
and the new wire joins the hop behind it. One buffer served a dropped hop
alone and is removed. The plan script ``scripts/scan_plan.py`` writes the
edit list and these figures from the routed netlist and layout of release
1.1.

Clock trees
-----------

Channel clocks
~~~~~~~~~~~~~~

``ch_clkN`` enters on the south edge in the channel west of partition N and
rises about 800 um to channel control N in the north strip. There it passes the
root ``clock_mux``, feeds channel control and the FIFO write side, and passes
the root ``clock_gate`` to the partition's ``clk`` pin in the centre of its
north edge, about 760 um further east. The tree inside the partition is
balanced to 2.7 ns from ``clk``. The top brings the clock to that pin within
1.9 ns, and delays the top's sinks of ``ch_clkN`` to the same 4.6 ns from the
port. All sinks of ``ch_clkN`` thus meet 4.6 ns within 0.6 ns, and the paths
between channel control and the partition see no more skew than paths inside
either.

Memory and bus clocks
~~~~~~~~~~~~~~~~~~~~~

``mem_clk`` enters at x = 3,409 um on the north edge. Its trunk runs east and
west along the strip on Metal5, with one ``sg13g2_buf_16`` each way near the
middle of the 2.35 mm run, to the four FIFO read sides and assemblers. It is
balanced to 2.7 ns within 0.6 ns. ``hclk`` stays in the west end and is
balanced to 2.7 ns within 0.6 ns.

Scan clock
~~~~~~~~~~

``scan_clk`` runs from the west edge along the north strip on Metal4 and
Metal5 with double width and spacing, in the rows below the FIFOs and their
straps. TopMetal1 is vertical and carries the top's straps, so it is not used
for the trunk. Each of the six root muxes takes ``scan_clk`` through a tap
buffer (``sg13g2_buf_4``) placed beside it, and the delay that balances the
roots is added behind the tap. The trunk's nets then never change once they
are routed and measured.

The repeater pitch follows from the routed trunk of run ``signoff-2``, which
had a repeater at the port and at 2.0 and 3.9 mm, extracted as sign-off
extracts it (the kit's rules, capacitance 12% higher at the slow corner).
Between the port and the 2.0 mm repeater the router drew 2,040 um of Metal5
and 481 um of Metal4 in short runs between the strip's other wires, with 66
Metal4-to-Metal5 vias of 20 ohm each. That segment read 2,701 ohm and
0.375 pF at the slow corner. Before the ECO rerouted it, the same segment had
139 vias and read 4,439 ohm and 0.432 pF. The vias carry half to two thirds
of the resistance, and the extraction gives the double-width wire no less
resistance than a plain one. Per micron of trunk, that is:

==========================  ==========================  ==========================
Figure                      Rerouted segment            Segment as first routed
==========================  ==========================  ==========================
Resistance r                1.35 ohm/um                 2.2 ohm/um
Capacitance c, slow         0.188 fF/um                 0.217 fF/um
r x c                       0.254 ns/mm\ :sup:`2`       0.477 ns/mm\ :sup:`2`
==========================  ==========================  ==========================

A ``sg13g2_buf_16`` at the slow corner has an input capacitance of
0.016 pF, a delay of 0.083 ns with a sharp input and no load, 0.30 ns more
per pF of load, and 0.23 ns more per ns of input slew (the kit's Liberty). A
segment of length L then takes about

    t(L) = 0.088 ns + 0.30 ns/pF x c x L + (0.38 + 0.23 x 0.9) x r x c x L\ :sup:`2`

where 0.38 r c L\ :sup:`2` is the wire's own delay and 0.9 r c L\ :sup:`2`
the slew that it hands to the next repeater. The delay per millimetre is
least at L = 0.77 mm for the rerouted figures and 0.56 mm for the first
route. The model gives 0.40 ns/mm at the old 2 mm pitch, against 0.37 and
0.51 ns/mm measured on the two 2 mm segments of ``signoff-2``.

============  ==================  ===================
Pitch         Rerouted figures    First-route figures
============  ==================  ===================
0.6 mm        0.29 ns/mm          0.38 ns/mm
0.8 mm        0.28 ns/mm          0.40 ns/mm
1.0 mm        0.29 ns/mm          0.43 ns/mm
2.0 mm        0.40 ns/mm          0.67 ns/mm
============  ==================  ===================

The trunk has a repeater at the port and one every 1.0 mm after it, at 1.0,
2.0, 3.0, 4.0 and 5.0 mm, six in all. At 1.0 mm the delay is within 3% of the
least for the rerouted figures and within 15% for the first route, with two
to four repeaters fewer than the shorter pitches need. A larger repeater buys
little, because the segment's delay is set by the wire.

The expected arrivals at each root's tap below add the repeater at the port
(0.16 ns), the trunk up to the root at 0.29 ns/mm (rerouted figures) or
0.43 ns/mm (first-route figures) and the tap (about 0.12 ns). The root mux
adds 0.21 ns, and the latest sink behind a channel root lies about 1.85 ns
behind its mux (1.10 ns of it inside the partition), 1.67 ns for
``mem_clk`` and 0.69 ns for ``hclk``, as on the routed top of ``signoff-2``.

================  ========  ====================  ========================
Root              Position  Expected at the tap   Measured (``top-route-4``)
================  ========  ====================  ========================
``hclk``          0.14 mm   0.32 to 0.34 ns       0.33 ns
``ch_clk0``       0.46 mm   0.41 to 0.48 ns       0.49 ns
``ch_clk1``       2.03 mm   0.87 to 1.16 ns       1.23 ns
``mem_clk``       3.38 mm   1.27 to 1.74 ns       1.79 ns
``ch_clk2``       3.60 mm   1.33 to 1.84 ns       1.87 ns
``ch_clk3``       5.14 mm   1.78 to 2.51 ns       2.38 ns
================  ========  ====================  ========================

The routed trunk follows the first-route figures: each 1.0 mm segment has
38 to 74 single-cut vias, where it steps onto Metal4 and back around the
grid's via stacks at nearly every TopMetal1 strap, and takes 0.41 to
0.46 ns. The farthest sink is therefore expected at 2.51 + 0.21 + 1.85 =
4.57 ns, and ``ch_clk3`` sets the insertion.

Each nearer root then gets delay cells behind its tap until its latest sink
comes within 0.1 ns of the slowest root's, without passing it. The skew is
then the spread of the widest root's own tree, about 0.45 ns, plus that
step. On the routed top of ``top-route-4`` the project's insertion and skew
script reads 4.359 ns and 0.337 ns at the slow corner, flat across the
levels on sign-off's extraction, which leaves 0.24 ns and 0.46 ns of the
limits. The margin on insertion rests on how the router threads the trunk
between the straps: the same trunk with its last repeater left out was
routed with 76 to 80 vias per segment and read 4.689 ns. Pre-routing the
trunk on a straight track, or double-cut vias for its jogs, would take that
spread away. The router did not take the double-cut vias named in the
trunk's routing rule, so neither is done.

Timing budgets across the boundary
----------------------------------

The top's port budgets are the specification's limits:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Ports
     - Clock
     - Budget
   * - ``adcN_*``
     - ``ch_clkN``
     - input 3.0 ns (hold 0.1 ns)
   * - ``mem_w*``
     - ``mem_clk``
     - 4.5 ns each way
   * - ``ahb_*``
     - ``hclk``
     - 10 ns each way
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_rst_n``
     - ``scan_clk``, in ``shift``
     - 10 ns each way

Sign-off counts a port budget from the mean clock arrival at the port's
registers, so the 4.6 ns insertion is not charged to it. The registers behind
one interface must then be balanced to a common arrival.

A path between the top and a partition is split between the two levels. Both
ends sit at 4.6 ns of ``ch_clkN`` insertion, and the top's part and the
partition's part together must fit the 7.5 ns period less the 0.2 ns
uncertainty and the register's setup. Flat timing across the hierarchy checks
the sum. The partition's budgets are set in its constraints. An input from channel
control gets 2.0 ns: 0.5 ns of clock to output, up to 900 um of buffered
wire (1.0 ns) and 0.1 ns of derate, rounded up, which leaves 5.3 ns inside
the partition. An output gets 3.0 ns: the same wire, about 1.0 ns of logic
and 0.3 ns of setup at the top, rounded up, which leaves 4.3 ns inside. In
``shift`` every port gets 15 ns, the top's 10 ns test budget and an
allowance for the wire to the partition. The buffered scan wires to the far
partition carry up to about 7.5 ns (5.8 mm at 1.3 ns/mm), more than that
allowance, so the partition's 15 ns does not bound the top's share. Flat
timing in ``shift`` times both parts together against the 40 ns period,
with more than 11 ns to spare in every release.

.. list-table:: Partition port budgets, as set in the partition constraints
   :header-rows: 1
   :widths: 30 12 30 28

   * - Ports
     - Direction
     - Other end at the top
     - Budget on ``clk``
   * - ``adc_data``, ``adc_ovr``, ``adc_valid``
     - in
     - port ``adcN_*``, 3.0 ns at the top
     - input 3.0 ns, hold 0.1 ns
   * - ``cfg_*``
     - in
     - configuration shadow in channel control N
     - input 2.0 ns, hold 0.1 ns
   * - ``coef_req``, ``coef_write``, ``coef_addr``, ``coef_wdata``
     - in
     - coefficient handshake end in channel control N
     - input 2.0 ns, hold 0.1 ns
   * - ``run``
     - in
     - sequencer in channel control N
     - input 2.0 ns, hold 0.1 ns
   * - ``rst_n`` (recovery and removal)
     - in
     - channel reset from the sequencer
     - input 2.0 ns, hold 0.1 ns
   * - ``coef_ack``, ``coef_rdata``
     - out
     - coefficient handshake end in channel control N
     - output 3.0 ns, hold 0.0 ns
   * - ``out_data``, ``out_valid``, ``out_last``
     - out
     - FIFO N write side
     - output 3.0 ns, hold 0.0 ns
   * - ``idle``, ``out_ovr``
     - out
     - sequencer and status in channel control N
     - output 3.0 ns, hold 0.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - top scan ports (``shift``)
     - 15 ns each way on ``scan_clk``
   * - ``scan_mode``
     - in
     - static, case analysis
     - none

Throughput
----------

At R = 1 and D = 1 each channel delivers one 16-bit result per ``ch_clkN``
cycle.

===========================================  =============================================  ===============
Figure                                       Derivation                                     Value
===========================================  =============================================  ===============
input rate per channel                       6 samples / 7.5 ns                             800 MSa/s
results per channel                          16 bits x 133.33 MHz                           2.13 Gb/s
results, four channels                       4 x 2.13 Gb/s                                  8.53 Gb/s
memory bus                                   128 bits x 100 MHz                             12.8 Gb/s
bus use at full rate                         8.53 / 12.8                                    67%
one beat per channel                         8 results x 7.5 ns = 60 ns = 6 ``mem_clk``     1 per 6 cycles
assembler                                    four reads a beat, beats 4 and 5 cycles apart  2 per 9 cycles
FIFO cover for a stalled memory              64 beats x 60 ns                               3.84 us
===========================================  =============================================  ===============

The assembler reads the next beat while a full one waits for its grant. It
starts a beat's reads only when its holding register is free or being
granted, and it sees the merge's registered grant one cycle after the grant
is made. It can thus offer two beats in every nine ``mem_clk`` cycles, and
four channels together at most eight in nine. One channel needs a beat every
6 cycles, and the four channels together need a grant in two cycles of
three. The bench's sustained workload runs all four channels at R = 1 and
D = 1 for part of its length, requires that no beat is dropped, and prints
``FIGURE input_msps``. At one group per running cycle that figure is
6 x 133.33 = 800, the specification's goal.

MACS and legal sets
-------------------

``MACS`` is the number of multiply-accumulate units per channel, an RTL
parameter in ``acq_pkg``. It is 2 or 4, never 3, because one coefficient word
holds four taps and the history is read from two banks. The planned value is 4.
It was set after the first synthesis to the value that brought the partition
nearest the specification's estimate of 17,000 cells, which is 4, the largest
legal value (9,204 cells, run ``ch-place-1``). You can read it from ``INFO``.

A result with T taps takes ceil(T / ``MACS``) cycles, and the FIR has R x D
cycles per result. A set is therefore legal when T <= ``MACS`` x R x D.

==========  ====================  ====================
R x D       Largest T, MACS = 2   Largest T, MACS = 4
==========  ====================  ====================
1           2                     4
2           4                     8
3           6                     12
8           16                    32
32          64                    128
64          128                   128
==========  ====================  ====================

A full 128-tap set thus needs R x D of at least 32 with four MACs and 64 with
two.

Latency
-------

At R = 1 the pipeline from the input port to the CIC output register has 11
registers, which gives the 11 cycles that the interface specification states.

=======  ================================================================
Stage    Register
=======  ================================================================
1        input (72 data bits, over-range, valid)
2        boxcar, three pair sums
3        boxcar, sum of the pairs
4 to 6   integrators I1, I2, I3 (every R-th I3 output is kept)
7 to 9   combs C1, C2, C3, each on a clock gated by its valid
10       4 x C3 shifted right by G
11       rounded CIC output x
=======  ================================================================

The RTL may move a register between stages as long as the total stays 11. The
figure is the same on all channels and meets the 12-cycle requirement with one
cycle to spare.

900 MSa/s grade
---------------

Release 1.3 is a faster grade of the same block. Every ``ch_clkN`` runs at
150 MHz (6.666 ns), so six samples a cycle give 900 MSa/s per channel. The
function, the registers, the scan ports and their pins are release 1.2's, and
``mem_clk``, ``hclk`` and ``scan_clk``, the port budgets, the insertion and
skew limits, the IR-drop split and both outlines stay as they are. The top's
LEF keeps release 1.0's outline, pins, pin shapes, pin order and
obstructions, so the grade drops into the same place on the chip. Only the
antenna figures of its pins, which describe the wiring behind each pin, are
the grade's own. The crossing, ``rst_n`` and link-up bounds stay at one ``ch_clk``
period, now 6.666 ns. The grade's sign-off configurations are
``acq_channel_900`` and ``quartz_acq_900``.

Both levels are laid out again from synthesis at the grade's period, in a copy
of the project under ``build/grade``. The copy takes release 1.2's RTL, and
the grade's constraints and layout settings (``constraints/*_900_*.sdc``,
``flow/*_900/``) stand in it for the released files of the same name, so the
released builds stay as they are.

What the period moves
~~~~~~~~~~~~~~~~~~~~~

==============================================  ======================================  ==========  ==========
Figure                                          Derivation                              800 MSa/s   900 MSa/s
==============================================  ======================================  ==========  ==========
results per channel                             16 bits x ``ch_clk``                    2.13 Gb/s   2.40 Gb/s
results, four channels                          4 x results per channel                 8.53 Gb/s   9.60 Gb/s
bus use at full rate                            results / 12.8 Gb/s                     67%         75%
input rate per channel                          6 samples / period                      800 MSa/s   900 MSa/s
one beat per channel                            8 results x period, in ``mem_clk``      6.0         5.33
grants needed, four channels                    4 / one beat per channel                2 in 3      3 in 4
FIFO cover for a stalled memory                 64 beats x 8 x period                   3.84 us     3.41 us
latency to the CIC output, R = 1                11 cycles                               82.5 ns     73.3 ns
restart bound                                   8 cycles                                60 ns       53.3 ns
SRAM read margin                                period - 5.32 - 0.2 - 5% of 5.32        1.71 ns     0.88 ns
partition inputs from channel control           period - 2.0 - 0.2                      5.30 ns     4.47 ns
partition outputs to the top                    period - 3.0 - 0.2                      4.30 ns     3.47 ns
==============================================  ======================================  ==========  ==========

The assembler still offers a beat every 4.5 ``mem_clk`` cycles on average
against one needed every 5.33, so it keeps up with its channel. The memory
must now accept three beats in four cycles on average. At the released two
in three, every channel drops one beat in nine once its FIFO has filled, so a
memory that served release 1.2 does not serve the grade. The grade's condition
on the memory, with all four channels at full rate, is:

* at least four beats in every five consecutive ``mem_clk`` cycles outside a
  stall, over every window of five and not on average (review row D4),
* no stall longer than 3.2 us (320 cycles), and
* at least 5,120 cycles at four in five between two such stalls.

The FIFO's cover of 3.41 us counts from an empty FIFO. A memory at four in
five leaves up to 5 beats of each channel untaken as a stall begins. A
channel holds 67 beats, 64 in its FIFO, one in the assembler's holding
register, one in its word slots and one in the output register, so 62 beats
of 53.3 ns (3.31 us) is the longest stall that drops nothing.
The bench's contract phase measured 3.30 us, and 3.41 us dropped 2 to 3
beats of each channel (run ``bench-6``). Release 1.3 gave 3.41 us.

The 0.05 beat a cycle above the need drains four filled FIFOs (256 beats) in
5,120 cycles, or 51 us. At exactly three in four a filled FIFO never drains.
The integration notes give the condition. The bench runs ``+period_ns=6.666``
on every run, so its throughput figure is 6 x 150 = 900 MSa/s, and it runs a
phase at four in five with all channels at full rate in which no beat may be
dropped.

The SRAM read margin of 0.88 ns is what is left for the wire from the macro's
pin to its register and the register's setup. The registers stand at the
pins, as in the released partition, so that wire is short.

Partition
~~~~~~~~~

The released partition met 7.5 ns with 0.952 ns to spare at sign-off (slow
corner, run ``release-1.2``) on paths through the scheduler's lane mask and
the coefficient word into the MACs' 16x8 products. The same paths leave about
0.12 ns at 6.666 ns. Synthesis at 6.666 ns estimates 0.12 ns to spare with
9,324 cells (9,214 at 7.5 ns), so the partition is laid out again with the
released floorplan, pins and settings and closes with the layout's own
repair. Its outline and macro placement stay as released. The released
flow leaves the pins to the pin placer within regions, which put them
elsewhere for the grade's netlist (the ADC pin ``adc_data[0]`` at
725.15 um on Metal4 against 740.51 um on Metal2), and the top's ADC pins,
which stand below them, moved with them. The grade therefore places every
partition pin where the released partition has it, read from the released
partition's placed DEF, and leaves the pin placer out. The partition's LEF
and the top's are then checked against the released ones for outline, pins,
shapes, order and obstructions.

Reset release must reach the whole partition within one cycle. The released
partition's worst recovery slack was 1.808 ns at 7.5 ns, so the same tree
leaves about 0.97 ns at 6.666 ns. Hold does not depend on the period.

The 0.12 ns left on the worst paths is 1.8% of the period. If the layout
cannot close them, the fix is first the layout's own repair and sizing. An
RTL change, such as a register moved in the MAC, needs a placed-timing report
that the layout cannot close, must keep the latency of 11 cycles, the
one-cycle accumulate and the 8-cycle restart, and gets a review row.

Crossings along the block
~~~~~~~~~~~~~~~~~~~~~~~~~

The crossings between the bus slave at the west end and channel control N
(configuration, forwarded access and data, answer, status and the request
synchronizers) run up to 5.5 mm for channel 3, about 100 wires a channel.
Each is bounded by one ``ch_clk`` period with ``-ignore_clock_latency``. At
7.5 ns the worst of them took 7.243 ns, from a bus register to a
configuration register of channel 3, about 1.15 ns/mm of repeated wire.
Its slack of +0.257 ns becomes -0.577 ns under 6.666 ns.

The wire budget of a crossing is the bound less the capture clock's setup
uncertainty, a register's clock to output (0.45 ns), the load multiplexer and
setup at the far register (0.45 ns), and the 5% derate on what is left. Into
channel control the uncertainty is ``ch_clkN``'s 0.2 ns, and into the bus
(status, answer and read data) it is ``hclk``'s 0.5 ns:

    (6.666 - 0.2 - 0.45 - 0.45) / 1.05 = 5.30 ns for up to 5.5 mm, or 0.96 ns/mm, into channel control

    (6.666 - 0.5 - 0.45 - 0.45) / 1.05 = 5.02 ns, or 0.91 ns/mm, into the bus

The released layout spent 1.15 ns/mm because its long nets were repeated by
the stock repair with whatever buffer it chose, often size 2, every 700 um.
The grade repeats every net that runs from the west end more than 1 mm along
the strip, which takes in every crossing and every test port's wire, with
``sg13g2_buf_8`` every 600 um, found by a query on the placed design (360
nets and 1,937 repeaters in run ``grade-3``). The repeaters stand in the
strip's rows between the partitions and the FIFOs, at the height of the
net's end in the strip, so that those of different nets spread over the
rows. The segments between them keep to Metal3 to Metal5, the two layers
that run along the strip and Metal4 for the turns, and the short stubs to
loads between repeaters stay free. The memory domain's long nets, on a 10 ns
clock, keep the released repair.

With the scan clock trunk's model below (first-route figures) a
``sg13g2_buf_8`` segment of 0.6 mm takes about 0.27 ns, or 0.45 ns/mm, so the
5.5 mm crossing needs about 2.5 ns of its 5.0 to 5.3. The trunk's wire
figures serve for a plain signal wire too, since the extraction gave the
double-width trunk no less resistance than a plain wire, and a plain wire has
less capacitance. The layout's placed timing reports the bounded crossings
against the 6.666 ns bound after global placement, before the tree is built.

Two other choices failed at detailed routing. Repeating every net over 1 mm
on Metal4 and Metal5 alone (run ``grade-1``, 2,989 repeaters) and the west
end's nets every 800 um (run ``grade-2``, whose 800 um segments the global
route's step sent to Metal4 and Metal5 again) left Metal5 in the rows beside
the FIFOs short of tracks. The router began with 77,329 and 23,800
violations, against 2,976 on the released top, and the runs were stopped.
The pitch of 600 um stays under the 700 um from which that step moves a net
to Metal4 and Metal5 alone.

Test ports and hops
~~~~~~~~~~~~~~~~~~~

In ``func`` the released top left ``scan_en`` free and bounded it, with the
scan inputs and outputs, to one ``ch_clk`` period. Under 6.666 ns the enable
reached the clock gates by about 7.2 ns, and ``scan_out[13]`` from chain 1 of
``u_chan3`` arrived at 7.264 ns. The partition's own constraints have always
held its ``scan_en`` pin at 0 in ``func``. The grade's top does the same,
because the chip holds ``scan_en`` low whenever it is not under test. The
integration notes give this as a condition of the grade. It stays free in
``shift``, where its tree is timed on ``scan_clk`` at both corners. Sign-off
accepts this, since an inserted enable must be free in some mode and it is
free in ``shift``.

The scan inputs and outputs keep their bound of one period, because the
timer still times the paths into the scan data pins of the chains' first
flops, with ``scan_en`` held at 0, and the last flops drive the scan
outputs. A port to the far partition is split between the levels. The
scan pins of ``u_chan3`` lie about 5.8 mm from the west end, and the top's
share is derated by 5%:

==============================  ==================================  ==================================
Part                            ``scan_in`` to a partition          partition to ``scan_out``
==============================  ==================================  ==================================
partition's share, as the       setup at the pin, at most 1.0 ns    clock to pin, at most 1.5 ns
views give it
top wire, up to 5.8 mm          (6.666 - 0.2 - 1.0) / 1.05          (6.666 - 0.2 - 1.5) / 1.05
                                = 5.21 ns (0.90 ns/mm)              = 4.73 ns (0.82 ns/mm)
==============================  ==================================  ==================================

Both top shares take the same repeaters as the crossings, about
5.8 x 0.45 x 1.05 = 2.74 ns. A chain of the top starts and ends near the west end of its own
flops, so its port wires are no longer than those to the partitions.

Scan chains
~~~~~~~~~~~

The grade builds the top's chains 16 to 21 in the layout, as release 1.0
does, with the contents of release 1.2's chains, so that no chain is longer
than 570 flops:

==============  ===========================================  =======================  =====
Chain           Contents                                     Roots                    Flops
==============  ===========================================  =======================  =====
16              bus slave and registers                      ``hclk``                 550
17              rest of the four assemblers, merge and       ``mem_clk``              531
                memory reset
18 + N          channel control N and FIFO N write side,     ``ch_clkN`` 284,         524
                with the 240 westmost flops of assembler N   ``mem_clk`` 240
==============  ===========================================  =======================  =====

The stitch orders each chain by location, out along one half of its flops and
back along the other. The assembler's part goes in at the turn of the control
part, which lies about 250 um west of the assembler, so each of chains 18 to
21 crosses twice, from ``ch_clkN`` into ``mem_clk`` and back. The chain
description of the hand-off names all eight crossings.

A hop from the earlier root to the later one loses hold by the skew between
the two roots' trees in ``shift``. On release 1.1's top the ``mem_clk`` sinks
near assembler 0 arrived about 0.22 ns after those of ``ch_clk0`` at the fast
corner (run ``eco-2``), and the grade rebuilds both trees, so the grade's
figure is read on its own routed top and recorded with the delay cells of
each hop. The flow's hold repair runs in ``shift`` at both corners and puts
delay cells on such a hop. The ``scan_clk`` skew limit of 0.8 ns bounds the
miss, which three ``sg13g2_dlygate4sd3_1`` cells (about 0.29 ns each at the
fast corner) cover. A lock-up latch is therefore not used. It would be a
clock sink of its own in one root's tree, open for half a ``scan_clk``
period, and would have to be named in the chain description. In ``func`` the
hops are bounded to 6.666 ns with no hold check, since ``scan_en`` is low and
the two clocks never meet there.

Scan clock trunk
~~~~~~~~~~~~~~~~

Re-layouts of the released top read 4.63 to 4.69 ns of ``scan_clk``
insertion against 4.6 ns, because the trunk's delay followed the router. Its
1.0 mm segments were routed with 38 to 80 single-cut vias each, around the
grid's via stacks, and the first-route figures above (2.2 ohm/um) give
0.43 ns/mm at that pitch. The router cannot hold a wire as routed before
signal routing (it stalls on fixed wires). The grade therefore routes the
trunk's segments ahead of the signal wires, each within 10% and 20 um of the
box around its pins, and shortens the pitch to 0.6 mm, nine repeaters from
the port to 4.8 mm, the last 0.34 mm before the ``ch_clk3`` tap at 5.14 mm.
With ``sg13g2_buf_16`` the same model gives:

================================  ==============  ==============  ==============
Figure                            Rerouted        First route     Worse than any
                                  (1.35 ohm/um)   (2.2 ohm/um)    seen (3.0 ohm/um)
================================  ==============  ==============  ==============
trunk, per mm                     0.29 ns         0.38 ns         0.44 ns
port to the ``ch_clk3`` tap       1.77 ns         2.23 ns         2.54 ns
latest sink (+0.21 + 1.85 ns)     3.83 ns         4.29 ns         4.60 ns
================================  ==============  ==============  ==============

The spread between routings falls from 0.74 ns to 0.46 ns, and even the
first-route figures leave 0.31 ns of the 4.6 ns limit. Scaled to the
re-layouts that read 4.63 to 4.69 ns (about 2.4 ohm/um), the grade's trunk
gives about 4.37 ns, 0.23 ns inside the limit. The nearer roots get
delay behind their taps, as released, so the skew stays near 0.35 ns. The
project's clock check reads insertion and skew on the routed top at both
corners.

The model missed the buffer's own share. On the grade's first routed top
(run ``grade-3``) each 0.6 mm segment took 0.27 to 0.30 ns: 0.19 ns in the
``sg13g2_buf_16`` with a 0.18 ns input edge and 0.14 pF of load, and 0.09 ns
in the wire. The tap of ``ch_clk3`` was reached at 2.37 ns, and the latest
sink at 4.737 ns, over the limit. Routing the segments first made them
straight, with no Metal4 jog, but saved only 0.04 ns (run ``grade-4``),
because the wire was not the larger part. The trunk's repeaters are now
``sg13g2_inv_16``, one stage each instead of a buffer's two, and a tap that
lies behind an odd number of them is an ``sg13g2_inv_4``, so that every root
takes ``scan_clk`` in its own polarity. In run ``grade-6`` the segment takes
0.19 ns (0.35 ns/mm), the ``ch_clk3`` tap is reached at 1.75 ns, and the
clock check reads 4.107 ns of insertion and 0.532 ns of skew at the slow
corner, 2.056 and 0.510 ns at the fast one. On the layout that the release
takes (run ``grade-11``) they are 4.174 and 0.501 ns, and 2.120 and
0.479 ns. The 1.75 ns at the ``ch_clk3`` tap came from a timing session of
run ``grade-6``. ``make trunk-arrivals`` (``scripts/trunk_arrivals.tcl``,
part of ``make grade-checks``) finds the trunk's 9 inverters and 6 taps by
query on the routed top and prints ``scan_clk``'s arrival at each, in shift
at both corners. On the layout of run ``grade-11`` the ``ch_clk3`` tap is
reached at 1.902 ns at the slow corner (1.231 ns fast), the last inverter at
1.795 ns, within the 2.54 ns that the 4.6 ns limit leaves after the root
mux and the 1.85 ns behind it.

Power
~~~~~

Dynamic power in the channel domains grows with the clock. Release 1.2's
workload drew 155 mW, of which about 125 mW in the four partitions, so the
grade was expected near 170 mW (estimate). Sign-off measured 170.7 mW from
the workload at 150 MHz, of which 34.6 mW in each partition (run
``grade-11``).

Fill
----

Release 1.4 fills both levels of the 900 MSa/s grade. The partition's
routed database stays as signed off in release 1.3. The top's gets decap
cells in place of the fill cells of its open rows (below), with every wire
and logic cell as routed. Fill is added to each level's GDS alone, as shapes
in its top cell. The top's partition cells hold the filled partition, and
the top's own fill lies outside the partitions. The sign-off configurations
are ``acq_channel_fill`` and ``quartz_acq_fill``, which run the kit's
density rules with DRC.

To fill both levels, type::

    make fill-channel fill-top

Each level is filled in a run-time copy under ``build/fill/<level>/work``
in three steps:

#. A copy of the level is drawn with a seal-ring stand-in around its outline,
   since the kit's generators fill only inside a seal ring, and with the
   keep-outs below on the kit's nofill layers.
#. The kit's ``filler.py`` runs its three generators (Activ and GatPoly,
   Metal1 to Metal5, TopMetal1 and TopMetal2) on that copy.
#. Own fill in KLayout (``scripts/fill_own.lydrc``) stands in on the layers
   that the kit's fill leaves short of the density rules.

The fill shapes of the kit's and the own run are then copied, flat, into the
level's top cell of the unchanged GDS. Neither the stand-in nor the keep-outs
reach the result.

Keep-outs
~~~~~~~~~

==================================  ===============================  =========================================
Where                               Layers                           Why
==================================  ===============================  =========================================
1.0 um inside the outline           Activ, GatPoly, Metal1 to 5      fill of the level above meets this one's
                                                                     at 0.42 um (AFil.b, MFil.b) or more
3.1 um inside the outline           TopMetal1, TopMetal2             the same for TM1Fil.b and TM2Fil.b, 3.0 um
every cell and macro                Activ, GatPoly                   no device layer is added over a cell
each SRAM                           Activ, GatPoly, Metal1 to 4      the layers that the SRAM draws on
each partition, at the top          every fill layer                 the partition is filled on all of them
the top's wires over the            Metal2, Metal4, TopMetal1,       sized by 0.42 um (MFil.c) and 3.05 um
partitions, in the partition        TopMetal2                        (TM1Fil.c, TM2Fil.c)
==================================  ===============================  =========================================

The generators keep their own distances to the drawn shapes of each layer:
0.42 um for metal fill, 3.05 um for top-metal fill, and 1.1 um from
GatPoly and contacts for Activ fill. Pins are drawn on the metal layers as
well, so fill keeps the same distances from them.

The top's wires over the partitions are its pin stubs on Metal2 and Metal4,
the TopVia2 landings on TopMetal1 and the TopMetal2 stripes, 4 um wide at a
25.2 um pitch. They lie at the same place in each of the four partitions, so
one partition layout serves all four.

Own fill
~~~~~~~~

The kit's generators use fixed squares on one raster for the whole die. The
Metal1 to Metal5 generator places 1 um squares on a 2.5 um raster at Metal1
and Metal2 (3 um at Metal3 to Metal5) and needs a whole raster cell free. In
the rows of fill cells the free band between two rails is 2.5 um high
(3.78 um row less two 0.44 um rails and two 0.42 um spaces), and the raster
meets it only by chance. On the partition the kit's Metal1 fill covered 0.0%
of the die, and Metal1 to Metal5 ended at 25.8% to 28.2% against a 35%
minimum. The kit's TopMetal2 generator covered 4.2% of the partition, since
its 10 um high squares rarely fit the 15.1 um gaps between the top's stripes
on its 13.05 um raster.

The own fill follows the same filler rules (SG13G2 Layout Rules, sections
5.6, 5.18 and 5.26) and starts the raster at the corner of each free polygon:

===========  =================================  =====================  ====================================
Layer        Shapes                             Space                  Where
===========  =================================  =====================  ====================================
Metal1 to 5  2.08 um squares, then 1 um         0.42 um to fill and    in place of the kit's, both levels
                                                wires
TopMetal2    10 um squares, then 5 um           3.05 um to fill and    in place of the kit's, partition
                                                wires
Activ        3.4 um squares, then 1 um          0.42 um to fill and    added to the kit's, both levels
                                                Activ, 1.1 um to
                                                GatPoly and contacts
===========  =================================  =====================  ====================================

The 2.08 um square with its 0.42 um space fills one 2.5 um band exactly. Activ
fill may go only between the cells, where the kit's squares and GatPoly bars
reached 34.7% on the partition, so own squares are added in the room that
they leave, 0.42 um from the kit's bars. The kit's generators took 3
minutes on the partition and 24 minutes on the top, most of it in the Activ
and GatPoly step, and the own fill 2 and 20 minutes. On a top the kit's
filler grows past 19 GB (26.5 GB on the derivative's taller top), so
``make signoff`` runs it on one level at a time, while the other fill
steps of release 1.4 and release 1.4.1 go on beside it.

Density
~~~~~~~

Each level's density over the whole die, before and after fill, and the
lowest and highest 800 um window after it (``make fill-channel fill-top``,
reports in ``build/fill``, run ``fill-1``):

============  ==================  ===============  ===============  ==============  ==========
Layer         ``acq_channel``     Partition        ``quartz_acq``   Top windows     Limit
              before, after       windows          after            after
============  ==================  ===============  ===============  ==============  ==========
Activ         32.9%, 35.6%        35.1 to 36.2%    37.0%            35.8 to 38.2%   35 to 55%
GatPoly       23.6%, 24.7%                         25.7%                            15% min
Metal1        25.9%, 40.8%        39.8 to 43.6%    42.1%            39.8 to 44.0%   35 to 60%
Metal2        16.3%, 39.3%        36.3 to 40.6%    42.3%            36.6 to 46.2%   35 to 60%
Metal3        18.6%, 42.3%        39.2 to 43.4%    41.7%            36.7 to 44.4%   35 to 60%
Metal4        17.6%, 46.4%        43.4 to 47.7%    47.0%            41.9 to 51.3%   35 to 60%
Metal5        16.5%, 48.6%        44.6 to 50.6%    45.8%            39.4 to 49.2%   35 to 60%
TopMetal1     9.9%, 29.1%                          29.8%                            25 to 70%
TopMetal2     0.0%, 28.7%                          33.2%                            25 to 70%
============  ==================  ===============  ===============  ==============  ==========

The windows bound Activ from 25 to 65% and Metal1 to Metal5 from 25 to 75%.

The top's figures include its filled partitions and its decap cells. Every
figure is within its limits.

Decap cells in the top's open rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With fill alone the top's Activ came to 34.5% over the whole die, against
the 35% of rule AFil.g, while every window passed. Outside the partitions
the top is covered by rows, and 1.53 mm\ :sup:`2` of them, a quarter of the
die, held only fill cells:

==================================  ==================  ==================
Region                              Area                Fill cells
==================================  ==================  ==================
North strip                         1.93 mm\ :sup:`2`   1.16 mm\ :sup:`2`
West end                            0.27 mm\ :sup:`2`   0.20 mm\ :sup:`2`
Between and around the partitions   0.24 mm\ :sup:`2`   0.18 mm\ :sup:`2`
==================================  ==================  ==================

No fill may cover a cell, so Activ fill found room in only 2.4% of the die,
and a ``sg13g2_fill_8`` carries 5.33 um\ :sup:`2` of Activ. The top's
layout therefore takes decap cells where the rows are open. Each
``sg13g2_fill_8`` whose neighbours on both sides are fill or decap cells
becomes two ``sg13g2_decap_4`` of the same width, with 7.08 um\ :sup:`2` of
Activ, in the DEF (``flow/quartz_acq_fill/decap_rows.py``) and at the same
places in the GDS (``decap_gds.py``): 85,855 of the 95,771 fill cells, or
171,710 decap cells. Since no decap cell abuts a logic cell, no pin or
routed wire meets the decap cells' Metal1, and the wires, the logic cells
and every net stay as routed. The kit's main DRC rules and LVS passed on the
top with its decap cells before fill. The decap cells draw no leakage in the
kit's views, and the workload's power moves from 170.68 to 170.75 mW.

Fill and timing
~~~~~~~~~~~~~~~

The sign-off's timing extracts the wires from each level's routed DEF, which
holds no fill. Release 1.4 is therefore timed a second time, on copies of both
DEF files that hold the fill, with the project's flat timing and clock check.

``scripts/fill_def.py`` copies a routed DEF and adds every metal fill shape
of the level's filled GDS (Metal1 to TopMetal2, datatype 22) as one special
net, ``FILL_GND``, of use ``GROUND``. At the top only the top cell's own fill
is added, with the Metal1 of each decap cell between its rails, which the
extraction does not see inside a cell. Each partition instance takes its
wires from the partition's copy, which holds the partition's fill. Activ and
GatPoly fill carry no wires and
are left out. The copies are extracted with the kit's rules exactly as the
checks across the levels extract the released DEF, scaled by 1.12 for the
slow corner and 0.88 for the fast one, and timed in ``func`` and ``shift`` at
both corners. The fill is grounded in this extraction, so the figures bound
the effect of the floating fill from above.

To time both levels with their fill, type::

    make fill-timing

It needs ``build/fill/acq_channel.gds`` and ``build/fill/quartz_acq.gds``
and fails if either is missing. The DEF copies, wires and reports go to
``build/fill_timing``, and the steps rerun only when the content of an input
changes. To check the DEF copy and the extraction on a small case, type::

    make fill-def-test

Extraction of fill
^^^^^^^^^^^^^^^^^^

The extraction counts the coupling of a wire to the shapes of a special net
as capacitance to ground. It ignores the ``FILLS`` section of a DEF, in which
fill is normally written. On the small case, a 40 um Metal3 wire with
2.08 um squares 0.42 um away gives:

==============================================  ===========
Fill around the wire                            Total, fF
==============================================  ===========
none, or the same squares in ``FILLS``          3.14
Metal3 on both sides                            5.94
Metal4 above                                    4.46
Metal2 below                                    3.86
all of these                                    6.74
==============================================  ===========

The DEF reader drops a special-net rectangle whose width and height are both
odd in database units, with a warning. Of the top's decap plates, 171,710 of
0.725 x 0.535 um are such rectangles, so each of them is written 1 nm lower.

On the routed levels, the fill raises the wire capacitance at nominal as
follows (nets of 2 fF and more):

================  ===============  ===============  ===============  ==============
Level             Total, pF        Median net       Above 12%        Largest gain
================  ===============  ===============  ===============  ==============
``acq_channel``   84.4 to 95.6     +10.3%           3,177 of 7,370   +92%
``quartz_acq``    661.8 to 707.0   +6.5%            4,028 of 15,024  +98%
================  ===============  ===============  ===============  ==============

Results
^^^^^^^

Every check passes with fill (run ``fill-1``, with the decap cells' plates).
Worst slack in ns over all clocks of the mode, without fill (the grade's
checks) and with it:

=======  ======  ===============  ===============  ===============  ===============
Mode     Corner  Setup            Hold             Recovery         Removal
=======  ======  ===============  ===============  ===============  ===============
func     slow    0.573, 0.313     0.220, 0.281     0.743, 0.548     0.839, 0.863
func     fast    2.388, 2.293     0.056, 0.077     4.262, 4.207     0.276, 0.285
shift    slow    8.329, 7.383     0.121, 0.172     14.699, 14.067   1.634, 1.782
shift    fast    21.931, 21.625   0.094, 0.101     24.405, 24.251   0.764, 0.819
=======  ======  ===============  ===============  ===============  ===============

The worst setup path with fill runs from ``adc3_valid`` into
``u_chan3/in_flight`` on ``ch_clk3`` (0.313 ns), and the worst path between
registers inside a partition keeps 0.438 ns. The paths bounded by
``set_max_delay`` keep 1.083 ns (without fill 1.520 ns).
Hold slack grows, because fill slows the capture clocks' wires as much as
the short data paths.

The clock check's figures at the slow corner, in ns:

============  =====================  =====================  ========
Clock         Insertion              Skew                   Limits
============  =====================  =====================  ========
``ch_clk3``   2.452, 2.553           0.430, 0.428           4.6, 0.6
``mem_clk``   2.183, 2.239           0.400, 0.400           2.7, 0.6
``scan_clk``  4.174, 4.272           0.501, 0.482           4.6, 0.8
============  =====================  =====================  ========

``scan_clk`` keeps the least margin, 0.33 ns to its insertion limit.

What the timing does not see
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The sign-off command's own timing still extracts the DEF without fill.
  These figures come from the project's checks alone.
- Floating fill couples less than the grounded fill extracted here, since
  its charge is shared with the wires around it. The timer also takes every
  coupling capacitance to a quiet net, so fill between two switching wires
  is not seen as crosstalk.
- The top's wires over the partitions (pin stubs on Metal2 and Metal4) are
  extracted without the partition's fill under and over them, and the
  partition's wires along its outline without the top's fill outside it.

Deep-FIFO derivative
--------------------

Release 1.5 serves acquisition memories whose refresh and other masters stall
the write bus for longer than the grade's 3.2 us. It is the 900 MSa/s grade
with each channel's FIFO an ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (1,024 words,
256 beats) in place of the 256x32, so a FIFO holds four times the beats. The
block still holds 16 SRAMs. Its level and sign-off configuration are
``quartz_acq_deep``. The top module, the clocks, the modes, the port names,
the port budgets, the uncertainties, the insertion and skew limits, the IR
share and the layer rules are the grade's. The partitions are release 1.4's
``acq_channel_900`` layout, used through its released DEF, LEF, Liberty and
netlist, whose checksums do not change.

The derivative is a new top laid out from synthesis in a copy of the project
under ``build/deep``, where the grade's files and then the derivative's
(``flow/quartz_acq_deep/``) stand in for the released ones. Its outline
differs from the frozen top's, so it is not an ECO and has its own limits.
The copy's partition folder is the grade copy's, which its make never
rebuilds.

RTL
~~~

The patch ``eco/deep/rtl.patch`` is applied to a copy of the grade's RTL
with release 1.4.1's mend of the link-up register (``eco/link/rtl.patch``).
It adds the wrapper ``sram_2p_1024x32``, puts it in place of the 256x32 in the
top, and widens the FIFO's write side, the beat assembler and the top's nets
between them: 10-bit SRAM addresses and 9-bit Gray pointers (256 beats and a
wrap bit), with their synchronizers and Gray conversions. Nothing else
changes. Synthesis gives 11,072 cells against the grade's 10,833 (run
``deep-4``).

Outline and north strip
~~~~~~~~~~~~~~~~~~~~~~~

The strip keeps the grade's 42 rows (158.76 um) under each FIFO for the wires
along the block, and the FIFO sits above them, 385.37 um tall against
136.97 um:

===============================  ==============  ==============
Edge or span                     Grade, um       Derivative, um
===============================  ==============  ==============
partition top                    608.58          608.58
FIFO bottom, 42 rows up          767.34          767.34
FIFO top                         904.31          1,152.71
core top                         910.98          1,160.46
die                              6,540 x 916.84  6,540 x 1,166.32
die area                         5,996,134 um2   7,627,733 um2
===============================  ==============  ==============

The outline is 5.6 : 1 and stays under the limit of 7,700,000 um2. The
partitions, the west end, the 39.84 um channels and every south and west pin
keep the grade's places. The memory bus pins and ``mem_clk`` move with the
north edge. Each FIFO stays over the middle of its partition at the top of the
strip, R0, pins facing south. Beside each FIFO the strip has about 884 x 385 um
of rows.

The grade's fences carry over unchanged: channel control N and the write side
take the strip from the channel west of partition N to FIFO N's middle, and
the read side the rest up to 250 um east of the FIFO, from the strip's
bottom to the core's top. Global placement puts most of their cells in the
rows under the FIFO and in the lower rows beside it, near the FIFO's pins and
the partition's pin gap, so the taller area beside each FIFO stays mostly
empty and the rows under the FIFO carry the crossings as in the grade.

Read budget
~~~~~~~~~~~

The 1024x32 takes 7.41 ns from ``B_CLK`` to ``B_DOUT`` at the slow corner
(the 256x32 takes 5.25 ns). Of the 10 ns ``mem_clk`` period, 0.3 ns of
uncertainty, 5% OCV on the access (0.37 ns) and the capture flop's setup
(0.36 ns) leave about 1.5 ns for the wire. The assembler registers
``sram_rdata`` directly, and its 32 flops sit in the read side's fence
against the read-data pins. The layout measured the access at 7.83 ns with
the pins' load, and a slack of 1.27 ns at placement and 1.01 ns at global
route (run ``deep-1``).

Chains
~~~~~~

The wider pointers add 22 flops a channel, 10 of them in the assembler on
``mem_clk``. With 240 of each assembler's flops in channel N's chain, as in the
grade, the ``mem_clk`` chain holds 571 flops. The derivative puts 246 of them
in channel N's chain, which leaves chain 16 with 550 flops, chain 17 with 547
and chains 18 to 21 with 542 each.

Power feed
~~~~~~~~~~

The ADC block abuts the south edge and the memory block the north edge, and
both cover TopMetal1 and TopMetal2 over the block, so the chip can reach the
supplies only at the west and east edges. The TopMetal2 straps then carry
the block's current along up to half its length. A 4 um strap 6,540 um long
is 23.7 ohm (0.0145 ohm a square), and 142 mA spread evenly over 23 straps
of each net drops 18 mV at the middle, the top's whole share of 1.5%.

The partitions draw four fifths of that current (28.8 mA each), through
their TopMetal1 pins from the TopMetal2 straps that cross them, and the
top's vertical TopMetal1 straps join the straps over a partition to those of
the strip only in the channels. Straps widened in the strip alone would
leave the partitions' current on the straps over them, so every strap is
widened, from 4 to 12 um at the grade's pitch of 50.4 um: a third of the
resistance, and 47.6% of TopMetal2 under the straps, inside the kit's
maximum of 70%. The supply pins are the strap ends: each of the 23 ``VDD``
and 23 ``VSS`` straps has a pin 10 um long on TopMetal2 at the west and at
the east edge, and the sign-off's IR run is fed at those ends.
