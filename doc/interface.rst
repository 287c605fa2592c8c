Quartz-ACQ interface
====================

Quartz-ACQ takes four ADC streams of six 12-bit samples per ``ch_clkN`` cycle,
filters and decimates each one in its own ``acq_channel`` partition, and writes
the results as 128-bit tagged beats to the acquisition memory. You configure
it over a 32-bit AHB-Lite slave on ``hclk``. This document states what is seen
at the ports and registers, and it is the reference for the testbench and the
reference model. The plan gives the floorplan, clocking and sizes.

Ports
-----

Top level ``quartz_acq``:

======================  ======  ==========  ================================================
Port                    Dir     Clock       Function
======================  ======  ==========  ================================================
``ch_clk0..3``          in      own         ADC capture clock of channel N, 133.3 MHz
``mem_clk``             in      own         acquisition memory clock, 100 MHz
``hclk``                in      own         bus clock, 50 MHz
``scan_clk``            in      own         scan shift clock, 25 MHz
``rst_n``               in      async       block reset, active low
``adcN_data[71:0]``     in      ch_clkN     six samples, sample i in bits 12i+11 to 12i
``adcN_ovr``            in      ch_clkN     over-range, for the six samples of the cycle
``adcN_valid``          in      ch_clkN     the six samples of the cycle are valid
``adcN_link_up``        in      async       ADC link is up
``mem_wdata[127:0]``    out     mem_clk     beat
``mem_wtag[1:0]``       out     mem_clk     channel number of the beat
``mem_wvalid``          out     mem_clk     beat offered
``mem_wready``          in      mem_clk     beat taken when high with ``mem_wvalid``
``ahb_*``               both    hclk        AHB-Lite slave, see below
``scan_mode``           in      static      1 selects ``scan_clk`` at every clock root
``scan_en``             in      scan_clk    scan shift enable
``scan_rst_n``          in      scan_clk    reset of every domain while ``scan_mode`` is 1
``scan_in[21:0]``       in      scan_clk    chain inputs
``scan_out[21:0]``      out     scan_clk    chain outputs
======================  ======  ==========  ================================================

The AHB ports are ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]`` and ``ahb_hready`` in, and ``ahb_hreadyout``,
``ahb_hrdata[31:0]`` and ``ahb_hresp`` out. ``ahb_hburst`` and ``ahb_hprot``
are accepted and ignored.

Scan chains 0 to 15 are the partitions' chains (chain 4N+c is chain c of
``u_chanN``). Chain 16 is on the ``hclk`` root, chain 17 on the ``mem_clk``
root and chains 18 to 21 on the ``ch_clk0`` to ``ch_clk3`` roots. In the RTL
the scan outputs are tied low and the chains are stitched after placement.

Partition ``acq_channel``:

======================  =====  =============================================
Port                    Dir    Function
======================  =====  =============================================
``clk``                 in     gated channel clock
``rst_n``               in     channel reset, released synchronously to ``clk``
``run``                 in     take samples
``idle``                out    nothing is in flight from input to output
``adc_data[71:0]``      in     as ``adcN_data``
``adc_ovr``             in     as ``adcN_ovr``
``adc_valid``           in     as ``adcN_valid``
``cfg_rate[7:0]``       in     R-1
``cfg_phases[2:0]``     in     D-1
``cfg_set[2:0]``        in     coefficient set
``cfg_taps[6:0]``       in     T-1
``coef_req``            in     one-cycle coefficient access request
``coef_write``          in     1 write, 0 read
``coef_addr[8:0]``      in     set x 64 + tap pair
``coef_wdata[31:0]``    in     two taps, lower tap in bits 15 to 0
``coef_ack``            out    one-cycle strobe, access done
``coef_rdata[31:0]``    out    read data, valid with ``coef_ack``
``out_data[31:0]``      out    two results, older in bits 15 to 0
``out_valid``           out    one-cycle word strobe
``out_last``            out    with ``out_valid``, the fourth word of a beat
``out_ovr``             out    over-range seen since reset
``scan_mode``           in     static scan mode
``scan_en``             in     scan shift enable
``scan_in[3:0]``        in     chain inputs
``scan_out[3:0]``       out    chain outputs
======================  =====  =============================================

``cfg_*`` change only in the cycle in which ``run`` rises and are otherwise
static. ``coef_req`` comes only while ``run`` is low and ``idle`` is high, at
most one request in flight, and ``coef_ack`` follows within 4 cycles.

Clocks and resets
-----------------

The four ``ch_clkN``, ``mem_clk`` and ``hclk`` are asynchronous to each other.
``ch_clkN`` may stop at any time, high or low, and may return at any time.
While it is stopped, channel control N and partition N hold their state.

``rst_n`` resets every domain asynchronously. The bus, memory and channel
control domains leave reset on their own clocks at the second or the third
rising edge after ``rst_n`` rises at the port. It is the third when the rise
reaches the domain's synchronizer too late for the first edge. The rise takes
up to one ``ch_clk`` period to the synchronizers at the far end of the block,
so the same release can come one edge later in one domain than in another, in
both grades. A channel domain then stays in reset until its channel is
started. The root gate of each channel stays open while channel control
is in reset, so that the channel's synchronizer and partition are clocked
during the block reset, and closes at the first edge after it. The bus domain
accepts a transfer whose address phase is sampled at the first ``hclk`` edge
after its release, the third or the fourth after ``rst_n`` rises, and ignores
any earlier one. ``ahb_hreadyout`` is high
and ``ahb_hresp`` low while the bus domain is in reset. ``mem_wvalid`` is low
while the memory domain is in reset. Samples are taken only in the run state,
so the ADC ports take nothing while channel control or the channel is in reset.

A reset of the channel domain alone happens at every stop of the channel and is
described under the channel sequence. It clears the partition (filters, fill
count, packing) and the partial beat, and leaves the FIFO, the other channels,
the bus registers and the merge untouched.

While ``scan_mode`` is 1 every flop runs on ``scan_clk`` and every domain's
reset follows ``scan_rst_n``. The SRAMs are disabled.

Data path
---------

Each cycle in which ``run`` is 1 and ``adc_valid`` is 1, the partition takes
the six samples (two's complement) as one group ``u[j]``, the sum of the six,
a 15-bit signed value. ``j`` counts accepted groups from 0 since the last
channel reset. ``adc_ovr`` in an accepted cycle sets ``out_ovr``, which stays
set until the channel reset.

CIC
~~~

With R = ``cfg_rate`` + 1, three integrators run at the group rate, modulo
2\ :sup:`39`, starting from zero::

    I1[j] = I1[j-1] + u[j]
    I2[j] = I2[j-1] + I1[j]
    I3[j] = I3[j-1] + I2[j]

Every R-th integrator output is kept, ``v[n] = I3[(n+1)R - 1]``, and three
combs with differential delay 1, starting from zero, give::

    C1[n] = v[n] - v[n-1]
    C2[n] = C1[n] - C1[n-1]
    C3[n] = C2[n] - C2[n-1]

``C3`` is read as a 39-bit signed number. With G the least integer for which
2\ :sup:`G` is at least R\ :sup:`3` (G = 0 at R = 1, 24 at R = 256), the
CIC output is::

    x[n] = (2 * C3[n] + (G > 0 ? 2^(G-1) : 0)) >> G      (arithmetic shift)

that is ``2 * C3 / 2^G`` rounded half up. Its magnitude never exceeds 24,576,
so it fits 16 bits without saturation.

The group taken at the rising edge ``e`` (``adc_data`` presented in the cycle
before ``e``) gives, at R = 1, the CIC output ``x`` in the CIC output register
at edge ``e`` + 10. This latency is 11 cycles from the input port and is the
same on every channel. An assertion in the partition checks it.

FIR
~~~

With D = ``cfg_phases`` + 1, T = ``cfg_taps`` + 1 and the set
``s`` = ``cfg_set``, the FIR produces one result for every D-th CIC output,
the D-th, 2D-th and so on after the channel reset::

    acc[m] = sum over k = 0 .. T-1 of h_s[k] * x[(m+1)D - 1 - k]
    y[m]   = saturate((acc[m] + 2^14) >> 15)      (arithmetic shift)

``x`` is 0 at negative indexes, so results after every start are repeatable
whatever the history SRAMs hold. ``h_s[k]`` is the signed 16-bit coefficient
at tap ``k`` of set ``s``. ``acc`` is exact. ``saturate`` clips to -32,768
and 32,767. A set is legal when T <= ``MACS`` x R x D, and each result then
takes ceil(T / ``MACS``) cycles, so the FIR keeps up with the CIC. The
coefficient taps at T and beyond are never read into a result.

Packing
~~~~~~~

Results are packed in order, eight to a beat: result ``y[8b+k]`` of a segment
goes to beat ``b``, ``mem_wdata`` bits 16k+15 to 16k (k = 0 to 7). On the
partition's ``out_data`` the same results come as four words of two, the
older one in bits 15 to 0. ``mem_wtag`` is the channel number. A partial word or
beat is never written to the memory.

FIFO and merge
~~~~~~~~~~~~~~

Each channel has a 64-beat FIFO. When the first word of a beat arrives and
the write side counts 64 beats between its pointer and the synchronized read
pointer, the whole beat is dropped and counted in ``DROPS``. The read pointer
reaches the write side two or three ``ch_clkN`` edges after a beat leaves the
FIFO, so a beat can be dropped just after a slot was freed. Every beat that a
channel completes is either delivered or counted in ``DROPS``, up to its
saturation and, from release 1.1 on, since its last clear.
Beats of one channel reach ``mem_wdata`` in order, with none lost other than
the dropped ones and the partial beat at a stop.

The deep-FIFO derivative of the 900 MSa/s grade (release 1.5) has a 256-beat
FIFO in each channel, and everything above holds with 256 in place of 64.
Its pointers carry a ninth bit, so the write side counts up to 256 beats
between them.

Memory contract of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With all four channels at R = 1 and D = 1 and ``ch_clkN`` at 150 MHz, the
derivative drops no beat when the memory keeps to this contract:

* Outside a stall, ``mem_wready`` is high in at least four of every five
  consecutive ``mem_clk`` cycles. The rule holds over every window of five
  cycles, not on average.
* A stall, in which ``mem_wready`` stays low, lasts at most 12.8 us (1,280
  ``mem_clk`` cycles).
* At least 20,480 ``mem_clk`` cycles at four in five pass between two stalls
  of that length.

A longer stall fills the FIFOs and drops beats, each counted in ``DROPS``.
The grade's contract has the same form with a stall of at most 3.2 us and
5,120 cycles between stalls.

A beat assembler per channel reads a beat out of its FIFO and holds it until
granted, and reads the next beat meanwhile. Each ``mem_clk`` cycle the
arbiter grants one held beat into the output register if that register is
empty or is being taken. When several channels hold beats, the grant goes to
the first of them in the order that starts after the channel last granted
(channel 0 first after reset). ``mem_wvalid`` stays high and ``mem_wdata`` and
``mem_wtag`` stay stable until ``mem_wready`` is high. A channel with a held
beat is granted within 4 grants, so no channel can starve another.

Channel sequence
----------------

Channel control N runs on ``ch_clkN`` ahead of the root gate. It reports its
state in ``STATUS.state`` as a two-bit Gray code that changes one bit at a
time:

=====  ==========  =====================================================
Code   State       Meaning
=====  ==========  =====================================================
00     stop        clock gated and channel in reset, or starting
01     load        clock running, out of reset, no samples taken
11     run         samples taken
10     stopping    draining and clearing
=====  ==========  =====================================================

The requested state (``CTRL.request``) reaches channel control through a
synchronizer, and is acted on once it has read the same at two successive
edges. ``link`` below is the output of the link-up register. Its first flop
is cleared as soon as ``adcN_link_up`` is low, even without a clock, and
``link`` falls at the next ``ch_clkN`` edge. ``link`` rises at the second edge
at which ``adcN_link_up`` is high. Channel control takes every decision of an
edge from that one value, so a fall of ``adcN_link_up`` close to an edge
moves the whole reaction by one edge and never splits it. In releases 1.0 to
1.4 ``link`` falls as soon as ``adcN_link_up`` is low, one edge earlier, and
its fall reaches each register of channel control separately.

Start. In stop, when the request is load or run and ``link`` is 1, call the
edge at which channel control first sees both edge S. The root gate opens at
edge S (the partition's clock runs from edge S+1), the channel reset is
released at edge S+1, and the channel's own synchronizer leaves reset at edge
S+3. With a run request the state reads load at edge S+2 and run at S+3.
The configuration is then copied into the channel's shadow and ``run`` rises
at edge S+3, so the first group taken is the one presented before edge S+4.
With a load request the state becomes load at edge S+3, and a later run
request copies the configuration and raises ``run`` at the edge at which it
is acted on.

When the link is the last condition to be met, edge S is the third edge at
which ``adcN_link_up`` is high, and the first group is taken at the seventh.

A run request with an illegal configuration (``STATUS.illegal``) is treated as
a load request. The shadow is loaded only on entry to run.

Stop. In run, when the request becomes stop or load, or ``link`` falls,
``run`` falls at the next edge and the state becomes stopping. The channel
drains: every group taken so far finishes its way through the CIC, the FIR and
the packing, and the resulting words are written to the FIFO. When the
partition is idle, the partial beat is discarded, the channel reset is
asserted, and at the next edge the root gate closes and the state becomes
stop. A drain is never shorter than four edges. With no group in flight as
``run`` falls (no group taken at that edge or in the pipeline behind it) and
nothing left for the FIFO to write, the channel reset is asserted at the
fourth edge after the edge at which ``run`` falls, and the state becomes stop
at the fifth. From load, a stop request or a falling ``link`` goes the same way,
without the drain. From load to run no reset occurs. Every other way into run
goes through stop and the start above, so a channel always starts from reset.

Link return during a drain. If ``link`` falls during a drain, whatever
started it, and returns while the channel is still stopping, and the request
is load or run, the drain is abandoned. Results in flight and the partial
beat are discarded, ``DISCARDS`` counts one, the channel reset is asserted
for one cycle, and the start above follows with the root gate already open.
The channel reset is asserted at edge S (the third edge with
``adcN_link_up`` high) and the sequence above follows, so the first group is
again taken at the seventh edge.

A link loss with the ADC clock stopped at the same moment is seen at the first
edge of the returning clock, because the link-up register's first flop was
cleared without a clock. ``link`` falls at that edge, and ``run`` at the
second. Groups taken before the loss never mix with groups taken after it.

Registers
---------

Only 32-bit accesses (``ahb_hsize`` = 2) at word-aligned addresses are
served. A
register access takes one wait state. An access to an unmapped address, a
write to a read-only register, another size, or an access refused below gets
a two-cycle ERROR response and changes nothing. A CTRL write of 3 gets the
wait state and then the two-cycle ERROR. Reads of unused bits return 0, and
writes to them are ignored. ``IDLE`` and ``BUSY`` transfers get a zero-wait
OKAY.

Channel N has its registers at 0x0000 + 0x100 N and its coefficients at
0x1000 + 0x800 N.

========  ==========  ============  ==============================================================================
Offset    Name        Reset         Fields
========  ==========  ============  ==============================================================================
0x00      CTRL        0x0           [1:0] request: 0 stop, 1 load, 2 run (3 is refused, bits 31 to 2 ignored)
0x04      CFG         0x0           [7:0] R-1, [10:8] D-1, [14:12] set, [22:16] T-1
0x08      STATUS      0x0 or 0x8    [1:0] state, [2] illegal, [3] link, [4] pending, [5] over-range, [6] dropped
0x0C      DROPS       0x0           [15:0] beats dropped since reset or the last clear, saturating
0x10      DISCARDS    0x0           [15:0] drains abandoned since reset or the last clear, saturating
========  ==========  ============  ==============================================================================

In release 1.0 ``DROPS`` and ``DISCARDS`` are read-only, and a write to
either gets ERROR. From release 1.1 on, a write to either clears that
counter, as described under counter clear below. Software can then clear
both at the start of each record without stopping the channel or resetting
the block.

``INFO`` at 0x0400 reads ``MACS`` in bits 2 to 0 and 4 in bits 7 to 4.

``STATUS.illegal`` is T > ``MACS`` x R x D for the CFG register as it stands.
``link`` and ``over-range`` are taken on ``ch_clkN`` and synchronized to
``hclk``, so they hold while ``ch_clkN`` is stopped. ``dropped`` is 1 while
``DROPS`` is not 0, and ``pending`` is described below. ``STATUS`` reads 0
after reset, except ``link``, which follows ``adcN_link_up``.

Access rules:

- CFG writes are served only while the request is stop and the state reads
  stop, or the request is load and the state reads load. Otherwise they are
  refused. A CFG write while a run request stands is therefore refused, and
  the configuration that a start copies is the one last accepted. The state
  is read through its synchronizer, so a run request withdrawn before the
  state reads run leaves a window: a CTRL write of load right behind the
  run request (one idle ``hclk`` cycle between them) lets the channel start
  a short run of about eight edges and one beat, while the state still
  reads load and a CFG write in that window is served. The short run keeps
  the CFG that it copied at its start, and the CFG written goes to the next
  start. Software that needs the copied CFG to be the one it last wrote
  writes CTRL again after a run request only when ``STATUS.state`` reads
  run, ``STATUS.illegal`` reads 1 or ``STATUS.link`` reads 0.
- CTRL writes of 0 to 2 are always served.
- Coefficient accesses are served only while the request is load and the
  state reads load. The word at 0x1000 + 0x800 N + 0x100 s + 4 i holds taps
  2i (bits 15 to 0) and 2i+1 (bits 31 to 16) of set s, for i = 0 to 63.
  Coefficients are not reset.
- DROPS, DISCARDS and coefficient accesses go to channel control and need its
  clock. The data phase waits until channel control answers, for at most 64
  ``hclk`` cycles.
- DROPS and DISCARDS reads are served in every channel state. Writes to them
  are served in every channel state from release 1.1 on, and get ERROR in
  release 1.0.

Channel handshake. Channel control answers each forwarded access. A
coefficient access that it finds outside load is answered as not performed and
changes nothing, and the bus slave then gives ERROR. This covers a link loss
in the two ``hclk`` cycles before the bus side sees the state leave load. A
coefficient access that it finds in load is served by the partition, and the
channel stays in load, out of reset, until the partition has answered it, so
a link loss or a stop request then takes effect after the access.

Time-out. If no answer comes within 64 wait cycles of the data phase, the
access ends with the two-cycle ERROR and ``STATUS.pending`` is set. The access stays
frozen, and every further access that needs that channel gets ERROR at once
until the late answer arrives, which clears ``pending``. A timed-out
coefficient write lands if channel control still finds the channel in load
when it takes the write after the clock returns, and is dropped otherwise,
for example after a link loss while the clock was stopped. Read the word back
once ``pending`` is 0 to learn which.

Counter clear (release 1.1). A 32-bit write to ``DROPS`` or ``DISCARDS`` of
channel N goes to channel control as a read of the same register does, with
the same handshake, wait state and time-out, in every channel state. The
written data is ignored. Channel control sets the counter to 0 at the
``ch_clkN`` edge at which it answers, and the write then ends OKAY. A dropped
beat is counted one edge after its first word meets the full FIFO, and an
abandoned drain one edge after its channel reset is asserted (edge S+1 of
the restart). An event
counted at the edge of the answer is counted after the clear, so the counter
then reads 1, and one counted at an earlier edge is cleared. A saturated
counter (0xFFFF) clears like any other.

Clearing ``DROPS`` also clears ``STATUS.dropped`` at the same edge, and the
bit keeps its meaning. The bus side ends the clear with OKAY two ``hclk``
edges after its synchronizer has seen the answer, so a ``STATUS`` read whose
address phase follows the OKAY reads ``dropped`` as 0 unless a beat was
dropped since. The next dropped beat sets it again. A clear changes nothing
else: the FIFO, the channel's state and the other counter stay as they are.

A clear that times out (ERROR, ``STATUS.pending`` set) still takes effect
when channel control answers it late, in whatever state the channel is
then, and that answer clears ``pending``. Like a timed-out coefficient write,
it is an exception to the rule that an ERROR changes nothing. Events counted
before the late answer are cleared with the rest, so after a timed-out clear
the count starts at the answer. The first ``STATUS`` read that shows
``pending`` as 0 also shows ``dropped`` as cleared. An access whose address
phase is sampled while ``pending`` reads 1 gets ERROR at once and is never
forwarded, even when the late answer arrives in that cycle. ``pending`` is 1
from the time-out until the answer, and an answer in the last wait cycle
ends the access with OKAY. To know whether a clear took effect, read
``STATUS`` until ``pending`` is 0 before the clear. An ERROR of the clear is
then always a time-out, and the clear has landed once ``pending`` is 0
again.

A clear issued while the block reset is asserted is not taken, as no
transfer is. Channel control is not reset at a channel stop, so a clear while
the channel's own reset is asserted is served as long as ``ch_clkN`` runs,
and the counters survive the stop. With ``ch_clkN`` stopped, the clear times
out as above.

You can tell the releases apart by a write to ``DROPS`` with ``pending`` at 0:
release 1.0 answers it with ERROR and leaves ``pending`` at 0, and release 1.1
with OKAY, or with ERROR and ``pending`` set while the channel's clock is
stopped.

Requests that meet
------------------

====================================================  ==========================================
Case                                                  Outcome
====================================================  ==========================================
Coefficient write against a FIR read                  cannot happen: coefficients are accessed
                                                      only in load, when the FIR reads nothing
CFG write against a channel start                     refused while run is requested; the
                                                      start copies the last accepted CFG
Run request withdrawn before the state reads run,     served while the state reads load; the
then CFG                                              short run keeps its copied CFG, the new
                                                      one applies at the next start
Link loss against a coefficient access in flight      access answered as not performed, ERROR
Link return during a drain                            drain abandoned, results in flight lost,
                                                      DISCARDS counts one
FIFO full at the first word of a beat                 the whole beat is dropped and counted
Two or more channels hold a beat in one cycle         round-robin from the channel after the last
                                                      granted
Request changes while stopping                        the end of the drain reads the request
                                                      as it then stands
CTRL write during a time-out pending                  served, CTRL is local
Counter clear in mid-traffic while beats are dropped  (1.1) beats dropped after the clear's edge
                                                      are counted from 0, ``dropped`` set again
Counter clear in the cycle of a dropped beat          (1.1) DROPS reads 1, ``dropped`` is 1
Counter clear in the cycle of an abandoned drain      (1.1) DISCARDS reads 1
Counter clear of a saturated counter                  (1.1) reads 0, counts from 0 again
Counter clear with the channel's clock stopped        (1.1) ERROR at the time-out, ``pending`` set;
                                                      cleared at the late answer, ``pending`` 0
Counter clear during the channel's reset at a stop    (1.1) with ``ch_clkN`` running: served,
                                                      OKAY, counter reads 0
Counter clear during a time-out pending               ERROR at once, not forwarded, nothing
                                                      changes, as for a read
Late answer of a timed-out clear after new drops      (1.1) the count starts at the answer, the
                                                      drops before it are cleared
Counter read against a clear of the same counter      cannot happen: one access is in flight
                                                      at a time
Counter clear during the block reset                  not taken, as any transfer
====================================================  ==========================================
