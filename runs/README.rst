Runs
====

Each row is one run of the flow or the sign-off that decided something. A
record of the run, with the report lines, the diagnosis and the fix that
followed, is linked from its name. Slacks are at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty. Overflow
and DRC are blank where the run stopped before global or detailed routing.

================  =============  ==================  ==========  ==========  ===========  ==========  =====  ===============
Run               Level          Stage reached       WNS (ns)    TNS (ns)    Hold (ns)    Overflow    DRC    Cell area um2
================  =============  ==================  ==========  ==========  ===========  ==========  =====  ===============
`ch-place-1`_     acq_channel    global placement    -0.293      -0.801                                      167,607
`ch-route-1`_     acq_channel    sign-off            +1.096      0           +0.043       0           0      177,534
`top-place-1`_    quartz_acq     global placement    +0.685      0           +0.096
`bench-1`_        both           RTL bench
================  =============  ==================  ==========  ==========  ===========  ==========  =====  ===============

.. _ch-place-1: ch-place-1.rst
.. _ch-route-1: ch-route-1.rst
.. _top-place-1: top-place-1.rst
.. _bench-1: bench-1.rst
