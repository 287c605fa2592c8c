top-eco-1: the timing ECO on the routed top
===========================================

The routed top of ``top-route-3`` met every limit in the flow's own
timing and missed setup by 1.42 ns and shift hold by 0.25 ns at
sign-off. The ECO stage (``make eco-top``) was built up on that database
in a series of runs of two to three minutes each. What each run showed:

- With the flow's nominal wires the ECO read +0.27 ns where sign-off read
  -1.42 ns. Loading sign-off's own SPEF files into the flow's timer gave
  sign-off's slacks exactly, so the difference lay in the wires. The
  router's own extraction differs from OpenROAD's, and sign-off takes the
  nominal capacitance 12% higher at the slow corner and 12% lower at the
  fast one. The ECO now extracts in OpenROAD from a DEF and scales the
  capacitance the same way, which reproduced sign-off's figures on every
  path compared (-0.29, -0.04 and -1.42 ns).
- Repeaters on wires over 700 um, asked of the electrical repair on the
  routed database, went onto the ``scan_clk`` trunk and the memory port's
  accept path as chains of size-1 buffers (setup -7.5 ns, shift hold
  -2.3 ns after the route). The ECO sets no wire length; the flow keeps
  the placement's repeaters instead, since its repairs no longer remove
  buffers.
- Delay cells ahead of a partition's clock pin, meant to narrow the
  channel clocks' spread, moved hundreds of cells 800 um on the full
  routed rows and broke setup by 6 ns. That step was dropped.
- In shift the functional crossings between clock roots become paths on
  one clock. With the roots 1.27 ns apart the hold repair filled the bus
  crossings with delay. The ECO now brings every root's first register
  within 0.25 ns of the latest root's, after turning the tree step's own
  delay cells, sized on estimated wires, into plain buffers.
- The constant scan_mode nets are freed for the electrical repair, which
  otherwise passed over the slew of the reset and clock mux selects.
- scan_en and the scan inputs are aimed at the partition pins by 5.0 and
  6.5 ns, because the partitions' functional views hide the paths behind
  those pins, which flat timing found 0.10 and 0.35 ns late.

=================================  ===========  ===========
Slow corner setup, scaled wires    before ECO   after ECO
=================================  ===========  ===========
func, first round                  -1.445 ns    -0.075 ns
func, second round                              -0.054 ns
shift hold, fast                   -0.677 ns    +0.135 ns
=================================  ===========  ===========

The sign-off command on the repaired top (``--record``) then failed only
on one setup endpoint::

    FAIL  slack        47 of 48 items passed
          fail setup/func/slow_1p08V_125C: -0.053825 ns,
          g_channel[2].u_control.u_request_sync.q[0] to
          g_channel[2].u_control.cfg_rate[5]; 1 of 10305 endpoints miss

The placer put ``cfg_rate[4]`` and ``cfg_rate[5]`` of channel 2 at x =
3,580 um, 450 um west of the other 28 configuration registers, and the
shadow's load enable reaches them through 25 stages of buffers. Neither
the flow's 0.3 ns setup margin nor two ECO rounds closed it. Moving every
configuration register more than 150 um from its group's median into the
group met the period in the ECO (+0.058 ns), but the moved registers kept
their far clock leaves: the ``ch_clk0`` skew rose to 0.646 ns and the
``scan_clk`` insertion to 5.12 ns. Clocking them from their group's own
leaf instead left setup at -0.127 ns. The move was therefore left out, and
the endpoint stays listed with the sign-off's figure.

On sign-off's extraction the project's own checks then read one flat
endpoint on the same path (-0.265 ns), every ``ch_clkN`` within its skew
(0.26 to 0.40 ns), and ``scan_clk`` at 4.83 ns of insertion and 0.85 ns of
skew, against 4.6 and 0.8 ns. The two 2 mm Metal5 segments of the
``scan_clk`` trunk take about 1 ns each with the slow corner's 12% more
capacitance, and the roots are aligned to the latest for hold in shift,
which sets the insertion.
