Quartz-ACQ plan review
======================

The plan was reviewed before design work, from the requirements and the plan
alone, apart from their writing: concrete cases were taken through it step by
step, its budgets recomputed, and only faults that could be shown were
reported. A second review of the corrected plan found two more cases, S1 and
S2. Rows C1 to C7 are the failing cases found for the change of release 1.1,
the counter clear, in a review of its specification and plan made in the
same way. Each fault below was fixed in the plan, except R11, which was kept
for the reason given. C7 is fixed in the specification, but no bench run
reaches it. Rows T1 to T5 come from the same kind of review of release 1.2's
chain plan, given the requirements and the plan. It was made after the
plan's two trial layouts of run ``eco-2`` and before the layout that the
release takes, and it changed the plan's text and the integration notes, not
the chains.

Rows G1 to G5 are the failing cases found for the 900 MSa/s grade of
release 1.3 in a reading of its targets against the released plan,
constraints and bench, after a trial of the released bench at 6.666 ns.
Rows V1 to V12 come from a review of the grade's plan made apart from its
writing, from the requirements and the plan alone, before the grade's first
layout run. Each row was checked against the design before it
was acted on, and the runs named in them are those of the grade's records.

Rows F1 to F3 are faults found in release 1.4 by the bench's new phases,
after the grade's release. They changed the integration notes, the plan and
the interface specification, not the design.

Rows D1 to D6 come from a review of the deep-FIFO derivative's plan, made in
the same way from the requirements and the plan alone, before the
derivative's RTL and layout. Each was fixed in the plan before work began.

A serious fault breaks a requirement as the plan stood, and a minor one weakens
a margin or a check. Bench runs are named by their ``+test`` argument, and
layout runs by their record under ``runs/``. As of the release, every bench
run named below passes in run ``release-1`` at both levels, on the RTL and
on the synthesized and routed netlists, and so do the scan shift
simulations. The runs named in rows C1 to C6 are those of the release 1.1
bench, which pass in run ``release-1.1`` on the patched RTL and on its
synthesized and routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With ``MACS`` = 2 and T limited to multiples of four, R = D = 1 allows
       at most two taps, so no set is legal at the full rate. Odd R x D loses
       taps the same way.
     - serious
     - T takes any value from 1 to 128, lanes at or beyond T are zero, and a
       result takes ceil(T / ``MACS``) cycles. ``MACS`` is 2 or 4.
     - ``test=full_sets``, with T = ``MACS`` x R x D at R = D = 1 and at odd
       R x D
   * - R2
     - Link-up returns while a stop is still draining, and the restart waits
       for the whole drain (23 to 55 cycles against 8). If the capture block
       stops the clock before link-up low is sampled, the stop is missed and
       old and new samples mix.
     - serious
     - ``adcN_link_up`` low clears the link-up register directly, and two
       flops release it. A drain still running when the link returns is
       abandoned, its results are discarded and counted, and the first group
       is taken at the seventh edge.
     - ``test=link_drain`` and ``test=clock_cut``, each asserting the 8-cycle
       bound
   * - R3
     - ``shift`` held ``scan_en`` by case analysis. The inserted enable and the
       reset then keep one value in that mode, and recovery and removal go
       untimed in it.
     - serious
     - ``shift`` holds only ``scan_mode``. ``scan_en`` and ``scan_rst_n`` are
       free inputs timed on ``scan_clk``, with the specification's budgets.
     - sign-off in ``shift`` at both corners, with recovery and removal
       reported: both levels pass in the release run ``release-1``
   * - R4
     - A bus access that times out leaves the request toggle out of step. The
       retry then ends OKAY and writes nothing, or a late answer writes torn
       data.
     - serious
     - After a time-out the channel's request, address and data stay frozen.
       Further accesses to that channel get ERROR until the late answer, and
       ``STATUS.pending`` shows the wait.
     - ``test=timeout``, which removes the clock during a coefficient load,
       retries and checks the set
   * - R5
     - The history SRAMs are not cleared, so the first results after a start
       read random or stale samples, and a gate-level run from random memory
       fails.
     - serious
     - A fill count, reset with the channel, forces samples older than the
       first one after a start to zero, in the RTL and in the model.
     - ``test=resets`` and ``test=workload``, also on the netlist from random
       SRAM contents
   * - R6
     - The ``scan_clk`` trunk was on TopMetal1, which is vertical and carries
       the top's straps. On Metal5 the far root had no budget for reaching
       4.6 ns.
     - serious
     - The trunk is on Metal5 with double width and spacing and a
       ``sg13g2_buf_16`` repeater. The plan first set one every 1.5 to 2 mm,
       and later derived 1.0 mm from the routed trunk, with a tap buffer at
       each root. ``mem_clk`` is built the same way.
     - the insertion and skew script on the routed top: ``scan_clk``
       4.359 ns port to sink and 0.337 ns skew at the slow corner
       (``top-route-4``, and again in ``release-1``)
   * - R7
     - The beat assembler as drawn needs 6 to 7 ``mem_clk`` cycles a beat,
       against one beat every 6 per channel at R = D = 1, so a FIFO fills in
       about 27 us.
     - minor
     - The assembler reads the next beat while one waits for its grant, which
       gives a beat every 4.5 cycles on average. The workload runs all
       channels at R = D = 1 and requires no drops.
     - ``test=workload``
   * - R8
     - The throughput figure sat at its ceiling of 800 and running time was
       not defined, so restart cycles could pull it to 798.
     - minor
     - Running time counts the cycles in which the partition's ``run`` is high,
       from integer counts. The restart bound is checked on its own.
     - ``test=workload``
   * - R9
     - The legality rule admitted T = 0, T = 132 (reaching into the next set)
       and R or D of 0.
     - minor
     - The fields hold T-1, R-1 and D-1, so only legal ranges can be written.
     - ``test=illegal``
   * - R10
     - In ``shift`` a scanned reset-request flop could clear the synchronizer
       flops in mid-shift, and the partition had no ``scan_mode`` with which to
       disable its SRAMs.
     - minor
     - ``reset_sync`` takes ``scan_rst_n`` for its own clear in scan mode, and
       ``scan_mode`` is a partition port.
     - scan shift simulation through all 22 chains of the routed top and the
       four of the partition (``make scan-top``, ``make scan-channel``)
   * - R11
     - The specification's cell limits are ceilings at twice the planned sizes
       (34,000 and 18,000), so a large overshoot passes the size check and
       would move the outline.
     - minor
     - None. Synthesis settings alone move the count by half, so the limit is
       kept as a ceiling. The count against 17,000 and 9,000 is reported at the
       first synthesis, ``MACS`` is set to come nearest, and the outline
       follows the netlist at freeze.
     - the first-synthesis count in the README's target table
   * - S1
     - A ``CFG`` write is accepted while the channel restarts and copies the
       configuration, and the shadow takes a mixture of old and new bits.
     - serious
     - ``CFG`` writes are served only while the request and the returned state
       are both stop or both load. The shadow is loaded only on entry to run.
     - ``test=cfg_race``
   * - S2
     - A coefficient write that channel control received outside load was
       answered like a completed write, and the bus gave OKAY for a write that
       never happened.
     - serious
     - The answer carries a not-performed flag, and the bus then gives ERROR.
     - ``test=coef_race``

   * - C1
     - After a clear's OKAY, a ``STATUS`` read could still show ``dropped``
       from before: the bit and the answer cross on separate synchronizers,
       and the channel's clock may stop right after the answer.
     - serious
     - ``dropped`` is cleared at the same ``ch_clkN`` edge as the counter and
       the answer. The bus ends the clear two ``hclk`` edges after it sees the
       answer, so a ``STATUS`` read that follows the OKAY, and the first one
       that shows ``pending`` as 0 after a late clear, read it cleared.
     - ``test=backpressure`` (``STATUS`` read after the OKAY of a clear in mid-traffic) and ``test=timeout`` (``STATUS`` after a late clear)
   * - C2
     - An ERROR of a clear did not tell whether it took effect: ERROR at once
       while another access was pending changes nothing, and a time-out lands
       later.
     - serious
     - An access sampled while ``pending`` reads 1 is never forwarded. A timed-out
       clear is listed as an exception to "ERROR changes nothing", and software
       reads ``STATUS`` until ``pending`` is 0 before a clear, so its ERROR is
       always a time-out.
     - ``test=timeout``: a clear while another access is pending gets ERROR at once and changes nothing, and a clear with the clock stopped times out and lands late
   * - C3
     - "In the same cycle as the clear" was not tied to any edge, so a clear
       beside a drop or an abandoned drain had no defined outcome.
     - minor
     - The specification gives the edges at which each event is counted and
       the edge of the clear, and an event at the clear's edge counts after it.
     - ``test=backpressure`` (clear swept across a drop) and ``test=link_drain`` (clear swept across an abandoned drain)
   * - C4
     - A late clear also erases drops counted after the clock returned and
       before the answer, against "every beat is delivered or counted".
     - minor
     - Stated: after a timed-out clear the count starts at the answer. The
       FIFO section counts since the last clear, and a clear during the
       channel's reset is served only while ``ch_clkN`` runs.
     - ``test=timeout``: the counter reads 0 after the late answer
   * - C5
     - The plan did not record release 1.1, the address bit that carries the
       write, or that no flop is added.
     - minor
     - The plan names the bit, the patch, and why the chains and trees stay
       as released.
     - the frozen table of the ECO's sign-off in run ``release-1.1``
   * - C6
     - Software could not tell release 1.0 from 1.1.
     - minor
     - The specification gives the probe: a ``DROPS`` write with ``pending``
       at 0 gets ERROR in 1.0 and OKAY in 1.1.
     - ``test=backpressure`` and ``test=coef``: each clear ends OKAY, where release 1.0's ``test=illegal`` expects ERROR for the same write
   * - C7
     - An answer in the last wait cycle of a clear had no defined outcome.
     - minor
     - The answer wins and ends the access with OKAY, and ``pending`` is 1
       from the time-out until the answer.
     - none: the bench cannot place an answer in a given wait cycle
   * - T1
     - The mode table said ``func`` holds ``scan_en`` at 0, while its
       constraints leave it free. Held at 0 by case analysis, the bounds on
       the eight hops between clock roots would match no timed path.
     - minor
     - The plan says ``func`` holds only ``scan_mode``, and ``scan_en`` is
       bounded like an asynchronous input. The integration notes ask for
       ``scan_en`` low in function.
     - the exceptions and crossings checks of sign-off in run ``release-1.2``
   * - T2
     - The top is timed in ``shift`` on the partition's Liberty, which is
       written in ``func`` and has no arc from the partitions' ``scan_en``,
       so the top's sign-off does not time the enable into the partitions.
     - minor
     - None in the views. Flat timing in ``shift`` times the enable into
       every partition on both levels' netlists and wires.
     - ``scan-flat-timing``, ``shift`` at both corners, in run
       ``release-1.2``
   * - T3
     - The partition's 15 ns ``shift`` port budget allowed 3 ns of wire to
       the far partition, where the buffered scan wires carry about 7.5 ns.
     - minor
     - The plan's derivation is corrected. The partition's constraints stay
       as released, and flat timing times both parts against 40 ns.
     - ``scan-flat-timing``, ``shift`` at both corners, in run
       ``release-1.2``
   * - T4
     - The integration notes still gave release 1.1's chains, 1,491 shift
       cycles a pattern and a root for each chain, and did not ask for
       ``scan_en`` low in function.
     - minor
     - The notes give release 1.2's chains, crossings and shift cycles, the
       chain description of the hand-off, ``scan_en`` low in function and
       the views to replace.
     - ``make handoff`` in run ``release-1.2``, with the chain description
       checked by ``scan-flush``
   * - T5
     - Shift hold at the crossing from ``ch_clk0`` into assembler 0, at the
       fast corner with 5% OCV on both trees: about -0.14 ns with its
       repeater.
     - none
     - The stage measures every crossing in both ``shift`` scenes and adds
       delay cells to a 0.1 ns margin. One cell gives about +0.14 ns, and
       even four cells at every crossing stay within the goal on added
       cells.
     - the stage's crossing report in run ``eco-2``, and hold in ``shift`` at
       both corners in run ``release-1.2``
   * - G1
     - The ``backpressure`` run fails at 6.8 and 6.666 ns and passes from
       6.9 ns. The reading blamed the bench's skip of at most 399 dropped
       beats, but that limit is only in release 1.0's bench. Release 1.2's
       bench fails instead in its counter-clear sweeps, which look for
       ``ch_clkN`` edges at one phase of ``hclk``: at 6.666 ns the phases
       drift by 0.67 ps an edge, so no edge qualifies. The RTL is not at
       fault.
     - serious
     - The grade's bench patch finds a phase that holds for a sweep, bounds
       the skip by the beats the model holds, and checks that a dropped run
       fits the stall that made it.
     - ``test=backpressure`` and ``test=link_drain`` failing before and
       passing after at seeds 6, 13 and 21, run ``bench-5``
   * - G2
     - The worst crossing at 7.5 ns took 7.243 ns over up to 5.5 mm, so its
       +0.257 ns becomes -0.577 ns under the 6.666 ns bound, with about 100
       wires a channel on the same run.
     - serious
     - The plan derives the crossing wire budget. Every net from the west
       end longer than 1 mm gets ``sg13g2_buf_8`` every 600 um on Metal3 to
       Metal5, found by query, and placed timing reports the bounded
       crossings after global placement.
     - bounded crossings in the grade's placed timing and its sign-off,
       ``func`` slow, run ``release-1.3``
   * - G3
     - ``scan_out[13]`` arrives at 7.264 ns, ``scan_en`` at the clock gates by
       about 7.2 ns, and ``scan_in[20]`` and ``[21]`` carry 6.6 to 6.8 ns of
       wire, all under the same 6.666 ns bound. The partition's own sign-off
       does not see its share.
     - serious
     - ``scan_en`` is held at 0 by case analysis in ``func`` at the top, as
       the partition already does, and stays free in ``shift``. The scan
       ports and the hops keep the 6.666 ns bound, split between the levels
       in the plan and met by the same repeaters as the crossings. No
       blanket false path.
     - flat timing in ``func`` at both corners and the grade's top sign-off,
       run ``release-1.3``
   * - G4
     - The released memory contract (a beat in two cycles of three) is below
       the grade's need of three in four, so a compliant memory makes every
       channel drop one beat in nine after its FIFO has filled.
     - serious
     - The integration notes state the grade's condition: four beats in five
       cycles on average, no stall over 3.41 us and 5,120 cycles at four in
       five between such stalls. A phase of ``backpressure`` runs 80 us at
       four in five with all channels at full rate and no drop.
     - ``test=backpressure``, run ``bench-5`` (a probe at two in three drops
       105 beats a channel)
   * - G5
     - The specification said the domains leave reset at the second edge
       after ``rst_n`` rises, but ``rst_n`` takes up to about 5.6 ns to the
       far synchronizers, so it can be the third, at either grade.
     - minor
     - The interface specification says "second or third" and why.
     - reading of the interface specification
   * - V1
     - The grade's rule of ``mem_wready`` low in at most one cycle of five
       forbids the 3.41 us stall and the drain that the same paragraph relies
       on.
     - serious
     - The condition is an average of four in five, a longest stall of
       341 cycles and 5,120 cycles at four in five between stalls, in the
       plan and the integration notes.
     - ``test=backpressure`` at four in five, run ``bench-5``. No bench run
       drains a full stall at four in five, which stays open.
   * - V2
     - The crossing budget used the 0.2 ns uncertainty of ``ch_clkN`` for
       every crossing, where status, answer and read data are taken on
       ``hclk`` with 0.5 ns.
     - minor
     - Each crossing is budgeted with its capture clock's uncertainty:
       5.30 ns into channel control and 5.02 ns into the bus.
     - the grade's sign-off, ``func`` slow, run ``release-1.3``
   * - V3
     - Repeated crossings kept to Metal4 and Metal5 put about 230 nets at one
       cut of the strip on Metal5 alone.
     - minor
     - The segments keep to Metal3 to Metal5. Metal4 and Metal5 alone did
       fail at detailed routing in runs ``grade-1`` and ``grade-2``.
     - detailed routing of runs ``grade-3`` to ``grade-11``
   * - V4
     - The scan-port split took 5.5 mm where the far partition's scan pins
       lie 5.8 mm out, and left out the 5% derate.
     - minor
     - The split uses 5.8 mm and derated shares of 5.21 and 4.73 ns.
     - flat timing in ``func``, run ``release-1.3``
   * - V5
     - A repeater at 5.4 mm lies beyond the last tap at 5.14 mm and drives
       no sink.
     - minor
     - Nine repeaters, from the port to 4.8 mm.
     - the clock check, run ``release-1.3``
   * - V6
     - The hop skew of 0.22 ns and the reason against a lock-up latch came
       from release 1.1's tree, which the grade rebuilds.
     - minor
     - The hops' hold is read on the grade's routed top and repaired by the
       flow with delay cells, bounded by the 0.8 ns skew limit. The latch's
       reason is restated for a rebuilt tree.
     - ``make grade-crossings`` at both corners, run ``grade-11``, and hold in
       ``shift`` in the grade's sign-off, run ``release-1.3``
   * - V7
     - "The tester keeps it low" cannot justify ``scan_en`` at 0 in
       ``func``, and the plan's mode section said ``func`` leaves it free.
     - minor
     - The reason is that the chip holds ``scan_en`` low outside test, a
       condition of the grade in the integration notes, and the mode section
       states each level's treatment.
     - reading of the plan and the integration notes
   * - V8
     - The grade's throughput row was missing, and nothing said that the
       grade's bench runs at 6.666 ns.
     - minor
     - Every grade run adds ``+period_ns=6.666``, and the plan gives
       6 x 150 = 900 MSa/s.
     - ``FIGURE input_msps`` 900.090, run ``bench-5``
   * - V9
     - The partition at 6.666 ns keeps about 0.12 ns on its worst paths.
     - none
     - The plan states the fallback: the layout's repair, and an RTL change
       only on a placed-timing report that the layout cannot close.
     - the partition's sign-off, run ``release-1.3``
   * - V10
     - The crossing wire budget of 5.30 ns and the 0.45 ns/mm estimate.
     - none
     - None.
     - bounded crossings, run ``release-1.3``
   * - V11
     - The trunk figures recompute, but calibrated to the re-layouts the
       margin is 0.23 ns, not 0.31 ns.
     - none
     - The plan gives both. The first routed trunk then missed by 0.14 ns,
       because the model left out the buffer's delay, and the trunk was
       changed to inverters.
     - the clock check, runs ``grade-3``, ``grade-6`` and ``release-1.3``
   * - V12
     - Chains of 550, 531 and 524 flops, 3,177 in all, the rates, latency
       and restart of the grade.
     - none
     - None.
     - the chain map at 570 flops and the scan shift, run ``release-1.3``
   * - F1
     - The grade's stall of 3.41 us is the cover of an empty FIFO. A memory
       at four in five leaves up to 5 beats of a channel untaken as the
       stall begins, and the channel holds 67 beats, so the full stall drops
       2 to 3 beats of each channel.
     - serious
     - The condition allows a stall of 3.2 us (320 cycles), derived in the
       plan from 67 beats held and 5 left untaken. The longest stall that
       dropped nothing was 3.30 us.
     - the contract phase of ``test=backpressure`` (5,120 cycles at four in
       five, a 3.2 us stall, 5,120 more) and ``make contract-stall-test``
       (3.41 us must drop), run ``bench-6``
   * - F2
     - Release 1.0's notes give a stall cover of about 3.8 us at two in
       three. Measured from the backlog of four in five, 3.76 us drops a
       beat, and at exactly two in three a FIFO that a stall has filled
       never drains.
     - minor
     - The notes' memory port section gives both figures and the drain.
     - the contract phase at 7.5 ns, run ``bench-6``
   * - F3
     - The interface specification gave no shortest drain, so no bench
       could time it, and a drain two edges shorter survived as a mutant.
     - minor
     - The specification states it: with nothing in flight the channel
       reset is asserted at the fourth edge after ``run`` falls, and the
       state becomes stop at the fifth.
     - the drain phase of ``test=link_drain``, and the case
       ``bench_fill_drain_wait``, run ``bench-6``
   * - D1
     - Release 1.4's filled partition GDS has its fill cut 0.42 um (3.05 um
       on the top metals) from that top's shapes inside each partition:
       TopMetal2 straps, TopVia2 landings, Metal2 and Metal4 pin stubs. A
       rerouted top moves a stub by a track (0.48 um) onto a fill square,
       a DRC error or a short, at any of 880 pin accesses.
     - serious
     - The derivative's partition GDS is filled again from the released
       routed partition, around the derivative's own top shapes. The
       partition's DEF, LEF, Liberty and netlist keep their checksums, and
       release 1.4's filled GDS stays as released.
     - the derivative's sign-off DRC and LVS on its filled top, runs
       ``deep-4`` and ``clean-2``
   * - D2
     - The chip can feed the block only at its west and east edges, since
       the ADC and memory blocks abut south and north and cover TopMetal1
       and TopMetal2, but both IR runs fed every TopMetal2 strap along its
       length. A 4 um strap 6,540 um long is about 23.7 ohm, and 142 mA
       spread over the straps drops 18 to 23 mV at the middle, against the
       top's 18 mV.
     - serious
     - The supply pins are the strap ends on the west and east edges, the
       IR run is fed there, and the straps are 12 um wide. Release 1.4's
       drop with the same feed is measured and given in the integration
       notes.
     - the derivative's sign-off IR check with its edge feed, runs
       ``deep-4`` and ``clean-2``; release 1.4's top fed at its edges,
       run ``deep-feed-1``
   * - D3
     - The top declares ``write_gray`` and ``read_gray`` as 7 bits and the
       SRAM addresses as 8 bits, and instantiates the 256x32 wrapper. Wired
       unchanged to 9-bit pointers, 128 committed beats decode as 127 and
       the reader overruns the writer about 6.9 us into a full-rate run.
     - minor
     - The RTL patch also widens the top's nets and swaps the wrapper
       instance.
     - the sign-off's equivalence of the derivative's netlist with its
       patched RTL, and the contract phase of ``test=backpressure``, runs
       ``deep-4`` and ``clean-2``
   * - D4
     - "Four in five on average" lets a memory take 0.9 and then 0.7 beats a
       cycle for 2,000 cycles each, which builds 25 beats a channel; a
       12.8 us stall then needs 270 beats against 259 and drops 11 of each
       channel. The grade's contract has the same gap.
     - minor
     - The contract holds over every window: at least four beats in every
       five consecutive cycles outside a stall, as the bench applies it. The
       grade's contract in the integration notes is worded the same way.
     - the contract phase (12.8 us passes) and ``make
       contract-stall-test-deep`` (13.8 us drops 5 beats of each channel),
       runs ``deep-4`` and ``clean-2``
   * - D5
     - The wider pointers add about 10 flops to each assembler and 12 to
       each channel control, so chain 17 can reach 571 flops against 570.
     - minor
     - 246 of each assembler's flops join channel N's chain in place of
       240: the chains hold 550, 547 and 542 flops.
     - the chain map at 570 flops and the shift through every chain of the
       routed top, run ``deep-1``
   * - D6
     - Calling the change an ECO binds it to the frozen design's limits (die
       area at most 5,996,134 um2) and to a script on the frozen routed
       database, which a new outline cannot meet.
     - minor
     - The derivative is a new top laid out from synthesis in a copy, with
       its own limits, and its RTL change is a patch applied to that copy.
     - the derivative's own sign-off configuration, runs ``deep-4`` and ``clean-2``
   * - D7
     - The access rules said that a CFG write after a run request is always
       refused. A run request withdrawn by a CTRL write of load one idle
       ``hclk`` cycle later starts the channel for about eight edges while
       the synchronized state still reads load, and a CFG write then is
       served. The proof of mutant 112 (the start's copy of the taps
       removed) found it: the mutant is not equivalent under the rules.
     - minor
     - The RTL stays as released: the short run keeps the CFG copied at its
       start, and the new CFG applies at the next start. The interface
       specification states the window and the software rule that avoids
       it. The derivative's bench meets the race on channel 1
       (``race_withdrawn_run`` in ``test=cfg_race``).
     - ``test=cfg_race`` in the derivative's bench and its bad case
       ``bench_deep_cfg_copy`` (mutant 112 caught), run ``deep-2``; the
       race is met on channel 1 only
