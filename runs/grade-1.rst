grade-1 to grade-11: the 900 MSa/s grade laid out
===================================================

Release 1.3 lays release 1.2's RTL out again with ``ch_clkN`` at 6.666 ns,
in the layout copy ``build/grade`` that ``make grade-copy`` refreshes. These
are the layout runs of the working checkout that decided its settings, from
the first synthesis to the layout that the grade's sign-off takes. The
partition needed two runs. The top needed eleven, each started from the
stage that its change touched.

Synthesis
---------

Synthesis at the slow corner with the grade's constraints, same settings as
released:

===========  =======================  ======================  =================
Level        Cells                    Area (um2)              Estimated slack
===========  =======================  ======================  =================
partition    9,324 (7.5 ns: 9,214)    423,867 (7.5: 422,412)  +0.12 ns (+0.08)
top          see the sign-off figure  no partition inside
===========  =======================  ======================  =================

The partition's estimate is the path from ``u_scheduler.lane_mask[0]`` into
``g_mac[0].u_mac.product_high[22]``, the same class of path as at 7.5 ns.
No RTL change was needed.

Partition
---------

The partition was first laid out with the released floorplan, macro places
and settings (run ``grade-1``). It routed with no violation in 31 s on 8
threads, and its sign-off passed with +0.573 ns of setup and +0.058 ns of
hold. But the pin placer, which the released flow runs within two regions,
put its pins elsewhere than in the released partition (``adc_data[0]`` at
725.15 um on Metal4 against 740.51 um on Metal2), and the top's ADC pins,
which stand below them, moved with them. The hand-off's LEF check found the
grade top's LEF different from release 1.0's in 540 pins. From run
``grade-10`` on, the grade places every partition pin from the released
partition's placed DEF (``flow/acq_channel_900/released_pins.tcl``) and
leaves the pin placer out. The partition's LEF then equals the released one
in outline, pins, shapes, order and obstructions, and 219 pins differ only
in their antenna figures, which follow the new wiring behind them. Its flow
reported +0.632 ns of setup and +0.198 ns of hold at the slow corner and
+0.075 ns of hold at the fast one.

Top, runs grade-1 to grade-8
----------------------------

=========  ===============================================  =========================  ==========================================
Run        Change                                           Result                     Cause and next step
=========  ===============================================  =========================  ==========================================
grade-1    every net over 1 mm: ``sg13g2_buf_8`` every      router began with 77,329   Metal5 in the rows above the partitions
           600 um on Metal4 and Metal5 (792 nets, 2,989     violations (released:      and beside FIFO 0 short of tracks; the
           repeaters)                                       2,976), 19,494 after six   memory domain's nets need none of it;
                                                            passes; stopped            repeaters placed over the partitions
grade-2    only nets from the west end (360), every         router began with 23,800,  the global route's step sent the 800 um
           800 um, short stubs free                         Metal5 shorts beside       segments back to Metal4 and Metal5
                                                            FIFO 0; stopped
grade-3    every 600 um, segments on Metal3 to Metal5,      routed clean (2,803 at     ``scan_clk`` 4.737 ns against 4.6: the
           repeaters in the strip's rows                    first); sign-off timing    trunk took 0.27 to 0.30 ns a 0.6 mm
                                                            met; hop bounds match      segment; with ``scan_en`` low no path
                                                            nothing                    runs through a scan data pin
grade-4    trunk segments routed first, within 10% of       segments straight, but     the buffer is 0.19 ns of each 0.27 ns
           their pins' box                                  4.697 ns                   segment, not the wire
grade-5    trunk of ``sg13g2_inv_16``; hop bounds           tree step: ``mem_clk``     the flow's timer times the hops into the
           dropped                                          setup -1.88 ns on 4 hops;  scan data pins at 20 ns edges 2 ps
                                                            route gate stopped         apart; a hop ends at that pin
grade-6    hop bounds to the scan data pins of the other    clock check passed         flat timing -0.567 ns from ``scan_in[8]``:
           root's flops                                     (4.107 ns); sign-off       the repairs had sized the repeaters
                                                            timing met                 down to size 1 and 2
grade-7    repeaters kept at size; the trunks' own nets     flat timing -0.328 ns      the port buffers and the stock repair's
           left out of the query                            from ``scan_in[15]``       buffers stood 3 mm out, and the rest of
                                                                                       the wire was a chain of size 1 buffers
grade-8    the query follows a signal through buffers to    all of the project's       sign-off: 28 checks passed; capacitance
           the west end (368 nets, 1,936 repeaters)         checks met                 73.4 fF at FIFO 0's ``B_DOUT[22]`` (64);
                                                                                       16 scan inputs into the partitions with
                                                                                       no crossing entry
grade-9    capacitance repaired 35% inside its limits;      SIGNOFF PASS, every        top LEF pins differ from release 1.0's,
           the partitions' scan inputs listed as a static   project check met          after the partition's own pins moved
           crossing
grade-10   partition pins placed as released                route gate: ``shift``      a tap counted one inverter more than the
                                                            hold -16 ns                chain gave it, so ``ch_clk2``'s root took
                                                                                       ``scan_clk`` inverted
grade-11   taps chosen by the segment that the chain        SIGNOFF PASS, every        taken by the release
           gave them                                        project check met, LEFs
                                                            as released
=========  ===============================================  =========================  ==========================================

Run grade-1's violations lay in the rows just above the partitions from
x = 0.5 to 4 mm, and beside FIFO 0. Its repeaters had been put on the line
from driver to load, which for a bus register at the west end passes over
the partitions, and legalization packed them into the first rows of the
strip. In run grade-2 the 800 um segments spanned more than the 700 um from
which the released global-route step sends a net to Metal4 and Metal5 alone,
which undid their Metal3 to Metal5 range.

The sign-off timing of run grade-3, on the partition's hand-off views, met
every setup and hold check, but its ``exceptions`` check failed: the hop
bounds named ``-through`` the scan data pins, where a path ends, and matched
nothing. Sign-off's timer, like the flow's, does time a path into a scan
data pin with ``scan_en`` held at 0. The hop bounds now name those pins as
endpoints, with the launching root's clock as the start.

Run grade-6 met every check on the views, yet flat timing missed the bound
from ``scan_in[8]`` into ``u_chan2`` by 0.567 ns. The partition's Liberty
view folds its inner clock latency (1.2 ns) into the setup at its scan pins,
which a bound with ``-ignore_clock_latency`` does not allow at the flat
level. Of the 1,937 repeaters, 286 had been sized down to ``sg13g2_buf_1``
and 575 to ``_2`` at placement already, and those took up to 1.0 ns a
segment once extracted.

The ``scan_clk`` trunk in each run, at the slow corner on the extracted
routed top:

=========  =====================  ========================  ==========================  ==================
Run        Repeater               One 0.6 mm segment        ``ch_clk3`` tap reached     Insertion, skew
=========  =====================  ========================  ==========================  ==================
grade-3    ``sg13g2_buf_16``      0.27 to 0.30 ns           2.37 ns                     4.737, 0.451 ns
grade-4    same, routed first     0.27 ns, no Metal4 jog    2.29 ns                     4.697 ns (flow)
grade-6    ``sg13g2_inv_16``      0.19 ns                   1.75 ns                     4.107, 0.532 ns
grade-8    same                   0.19 ns                   1.75 ns                     4.161, 0.577 ns
grade-9    same                   0.19 ns                                               4.135, 0.777 ns
grade-11   same                   0.19 ns                                               4.174, 0.501 ns
=========  =====================  ========================  ==========================  ==================

In run grade-8 sign-off failed two checks and passed the other 28. The wire
from FIFO 0's ``B_DOUT[22]`` to its register, 0.7 mm east of the pin, read
63.2 fF in the flow's extraction and 73.4 fF in sign-off's, over the SRAM's
64 fF. The flow repaired capacitance 20% inside the limit before routing
only. Run grade-9 repairs it 35% inside, which also covers the 12% of
sign-off's slow corner, and the net reads 31.2 fF. The crossings check found
the 16 scan inputs of the partitions' chains asynchronous, since they are
bounded by ``set_max_delay``, with no entry. With ``scan_en`` held by the
constraints rather than by the configuration alone, the check no longer
takes them as 0. They are listed as a static crossing, with the reason.
Run grade-10 placed the ``ch_clk2`` root's mux 13 um west of the repeater
at 3.6 mm, while its clock pin stood east of it. The trunk script had
counted the inverters ahead of each tap by the pin's place, and the chain
had joined the tap by the cell's place, so that root took ``scan_clk``
inverted. ``shift`` then missed hold by 16 ns and setup by 4.8 ns at global
route, and the route gate stopped the run. The script now chooses each
tap's polarity from the segment that the chain gave it.

Run grade-11
------------

The timing ECO on the routed top added 142 port buffers and 16 ``scan_clk``
delay cells, and changed 853 cells and 1,592 nets:

===========  ========================  ========================
Scene        Setup before / after      Hold before / after
===========  ========================  ========================
func slow    +0.470 / +0.475 ns        +0.181 / +0.340 ns
func fast    +2.352 / +2.306 ns        +0.047 / +0.133 ns
shift slow   +7.361 / +8.264 ns        -0.093 / +0.180 ns
shift fast   +21.642 / +21.865 ns      -0.272 / +0.122 ns
===========  ========================  ========================

These are the flow's figures on its own extraction. The project's checks on
sign-off's extraction, flat across both levels:

==============================  =================================================
Check                           Result
==============================  =================================================
flat timing, ``func`` slow      setup +0.573 ns, crossings and test ports
                                +1.520 ns at worst, recovery +0.743 ns
flat timing, hold               +0.056 ns in ``func``, +0.094 ns in ``shift``
``scan_clk``                    4.174 ns and 0.501 ns slow, 2.120 and 0.479 ns
                                fast (limits 4.6 and 0.8 ns)
``ch_clkN``                     2.29 to 2.46 ns, skew 0.29 to 0.43 ns, 1.13 ns
                                inside the partition
``mem_clk``, ``hclk``           2.183 / 0.400 ns and 1.170 / 0.043 ns
chains                          22, longest 550 (chain 16), 8 crossings
LEFs                            the partition's and the top's equal the
                                released ones but for antenna figures
==============================  =================================================

Each crossing of the chains, in ``shift`` at the fast corner after the
flow's hold repair (the capture flop's clock against the launch flop's):

=======  =====================  =========================  ============
Chain    Crossing               Capture clock later by     Hold slack
=======  =====================  =========================  ============
18       ``ch_clk0`` to mem     +0.486 ns                  +0.351 ns
18       mem to ``ch_clk0``     -0.124 ns                  +0.534 ns
19       ``ch_clk1`` to mem     +0.311 ns                  +0.349 ns
19       mem to ``ch_clk1``     +0.071 ns                  +0.321 ns
20       ``ch_clk2`` to mem     +0.191 ns                  +0.294 ns
20       mem to ``ch_clk2``     +0.191 ns                  +0.334 ns
21       ``ch_clk3`` to mem     +0.073 ns                  +0.278 ns
21       mem to ``ch_clk3``     +0.305 ns                  +0.368 ns
=======  =====================  =========================  ============

The largest skew, 0.486 ns, is covered by the flow's hold cells, so no
lock-up latch is needed. ``make grade-crossings`` prints these figures from
the chain map at both corners (``scripts/chain_crossings.tcl``), and fails on
a crossing that it cannot find or whose hold slack is negative;
``make grade-crossings-test`` shows it failing on a map with a wrong flop
name. At the slow corner the hold slacks are +0.620 to +1.862 ns. The
trunk's arrivals above come from a timing session of the flat design that
is not committed.

The workload on the routed netlists of run grade-11 (``make
workload-grade-gates``, seed 1) passed: 12 of 12 restarts, the longest 8
cycles, no mismatch and no unknown control output, at 900.09 MSa/s.

Not run on these layouts before the release: the extra DRC decks at the
top.
