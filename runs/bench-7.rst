bench-7: the link-up window on release 1.4 and on release 1.4.1
================================================================

Release 1.4's link-up register is two flops that ``adcN_link_up`` clears
directly, and its output ``link`` enters channel control with no register
between. Each register of the sequencer takes ``link`` through its own
logic, so a fall in the setup window of one edge can reach some of them
before the edge and others after it. A zero-delay simulation never opens
that window, and none of release 1.4's bench runs could see the fault.

Release 1.4.1's patch (``eco/link/rtl.patch``) moves the second flop of the
link-up register into the channel control domain, so that it is the only
register that samples the asynchronous fall. Its bench patch
(``eco/link/bench.patch``) follows the interface specification's new edges
and adds the window test. Run ``bench-7`` is that bench in the simulator on
release 1.4's RTL (``build/eco/fill``) and on release 1.4.1's
(``build/eco/link``), through the targets of ``tools/link_bench.mk``.

The window test
---------------

``scripts/link_registers.py`` reads the RTL flattened by Yosys and lists the
registers whose data or enable input has, in its combinational fan-in, the
output of a flop that ``adcN_link_up`` clears. On release 1.4's RTL it gives
12 registers a channel (``phase``, ``status_state``, ``gate_enable``,
``channel_release``, ``run``, ``discard``, ``link_lost``, ``status_link`` and
the four fields of the configuration copy). On release 1.4.1's it gives
``g_channel[N].u_link.stage2`` alone.

``+test=link_window`` runs in a harness with a second copy of the block fed
the same inputs but for link-up, which falls just before the trial edge in
one copy and just after it in the other. Across the trial edge each listed
register alone, and all of a channel's listed registers together, follow the
other copy, on both sides. The trial edges are the edge at which a
coefficient access is decided in load, a stop from run, a stop from load, a
loss during a drain that a stop request started, and the four start
phases. Every trial must end its access (OKAY, or ERROR as not performed),
leave ``STATUS.pending`` at 0, stop the channel and restart it within the
bound when the link returns, while the other channels carry on. Two
assertions hold in every run of the harness: no coefficient request
reaches a partition whose reset is asserted, and channel control answers
every forwarded access within 8 edges while its clock runs.

Release 1.4
-----------

``make link-window-test``: 832 trials, 8 failed, all at the coefficient
access's edge, with ``channel_release`` on the link-low side or ``phase``
on the link-high side, on each channel. Channel 0's first failure::

    WINDOW FAIL ch0 coefficient, g_channel[0].u_control.channel_release link-low, others link-high, edge 2782: 8 findings
    ERROR 18551.828 ns: ch0: coefficient request taken by the partition while its reset is asserted
    ERROR 18578.492 ns: ch0: forwarded access not answered by channel control within 8 edges
    [19823.100 ns] ch0: coefficient write with the link falling at edge 2782: ERROR after 66 cycles
    ERROR 25823.100 ns: ch0: state 00 not reached, STATUS 00000011
    ERROR 27332.450 ns: ch0 seg5 (R=1 D=1 T=4 set=0): no first beat within 200 edges of the link's return
    ERROR 27523.100 ns: read of 1000: ERROR, expected OKAY

This is the hang of the integration notes' release 1.4.1 section: the
request reaches the partition while its reset synchronizer holds it, the
write times out, and the channel stays in load with ``pending`` at 1. The
trials with all registers on one side pass, as the zero-delay runs do. The
other 816 trials pass: those splits move the reaction by one edge.

Release 1.4.1
-------------

=====================================  ============================  ==========
Target                                 Result                        Time
=====================================  ============================  ==========
``link-window``                        64 trials, 0 failed           3 to 4 s
``link-window`` at 7.5 ns              64 trials, 0 failed           4 s
``link-window-deep`` (derivative)      64 trials, 0 failed           3.2 s
``link-registers-test``                four bad cases fail           under 1 s
``link-bench-runs``                    12 of 12 pass                 24.3 s
``random-seeds-link``                  40 of 40 pass                 55.5 s
``link-bench-verilator``               12 runs and the window pass   96 s
=====================================  ============================  ==========

The bench's model now takes ``link`` to fall at the edge after
``adcN_link_up`` falls. On release 1.4.1's RTL release 1.4's ``link_drain``
run had failed against the old edges (``first group taken at edge 10290,
the specification gives edge 10291``); with the patch it passes there and
fails on release 1.4's RTL, as does ``timeout``. The derivative's bench
patch applies over release 1.4.1's unchanged in function, and its twelve
runs, 40 seeds, contract phase, too-long stall and bad cases pass.

What is not covered
-------------------

- The window is a zero-delay model of the two outcomes of sampling the
  fall, not of metastability. The link-low side drops link-up 1.5 ns after
  the previous edge. The rise of link-up, which is timed as recovery, is
  not tried.
- Before each trial edge only the phase, request, access state, toggles and
  listed registers are checked to agree between the two copies.
- The trials run at R = 1 and D = 1. The stop-from-run trial accepts the
  last group at any of the trial edge and the two after it.
- The sign-off command's bench takes at most twelve runs and no harness
  that reaches into the design, so its Verilator runs carry neither the
  window test nor the two assertions. The derivative's own bench runs
  (``tools/deep_bench.mk``) do not use the harness either.
