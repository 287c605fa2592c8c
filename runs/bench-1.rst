bench-1: testbench, coverage and mutants on the RTL
===================================================

The twelve runs of the testbench pass on the RTL at both levels (21 items
at the top, 15 at the partition, tested where it stands as ``dut.u_chan0``
to ``u_chan3``). Run time is about 19 s for all twelve, and the workload
prints ``FIGURE input_msps 800.000``.

Coverage passes at both levels: 99.0% of lines and 97.5% of branches at the
top, 99.3% and 99.0% in the partition.

Mutants at the top: 25 of 30 caught over all modules (83.3%, the bar is
85%), 18 of 20 in control logic (90%). In the partition: 26 of 30 (86.7%)
and 16 of 20 (80%). The survivors and what each needs::

    top 0    drain_wait decrement bit stuck: drain may end early; needs an
             exact result count after a stop at R = D = 1 on every channel
    top 6    forwarded-access toggle compare stuck at 1: register reloads
             while the bus holds the access
    top 12   beat assembler sampled_valid without reset: needs rst_n while
             a beat is being read from the FIFO
    top 14   illegal check with D-1 bit 2 stuck at 1: needs sets that are
             illegal by a small margin at D < 5
    top 22   control reset synchronizer first stage without reset
    chan 26, 28   G of the CIC near cube-root boundaries: needs an R sweep

The bench gets the better tests; the design and the draw stay as they are.
