ch-place-2: long wires from the history registers
=================================================

Placed timing of ``acq_channel`` missed the 5% goal after the final
partition RTL: rebuilt from the current inputs, WNS was -0.231 ns and TNS
-0.625 ns at the slow corner with ideal clocks (an earlier report of -0.397
ns had been written from an older placement). Every failing path started
at a history output register::

    u_operands.history0_word[0]/Q  fanout 5  0.203 pF  slew 1.27 ns  1.103 ns
    _11069_/Y (sg13g2_nand2_1)                          1.011 ns
    ...  -> g_mac[1].u_mac.product_low[23]/D            slack -0.231

The register sits at the SRAM's pins in the north-west corner, as the plan
requires, and its five loads sit in MAC 1 about 1,050 um away. The net
stays inside the library's capacitance and slew limits, so the placement
repair left it unbuffered. Adding the resize stage to the placed stage
alone changed nothing (128 buffers, none on this net).

A step before the resize now puts repeaters on every wire longer than
700 um. Between 500 and 800 um placed timing met; at 300 um it missed by
0.2 ns with about 500 small buffers, and at 500 and 600 um one Metal2 edge
in the north pin gap came out one track over capacity in global route.

============================  ==========  =========
Run                           WNS (ns)    TNS (ns)
============================  ==========  =========
Before, rebuilt               -0.231      -0.625
Resize stage only             -0.231      -0.625
Repeaters over 700 um         +0.247      0
============================  ==========  =========

The routed partition still meets: setup +0.705 ns at the slow corner, hold
+0.068 ns at the fast corner, no overflow, no router or antenna violation.
Its slow setup margin fell from +1.091 ns, and a separate read of the final
layout at the slow corner alone gave +0.336 ns on a CIC path
(``u_cic.integral1[1]`` to ``u_cic.integral2[38]``); the difference from
the flow's report is not explained yet, and the sign-off's figure decides.

The Metal2 edge at about (785, 727) um in the north pin gap is full in the
first global route of every run, with or without the repeaters. It is
marginal and is watched at each rebuild.
