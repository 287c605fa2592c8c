Runs
====

==================  ===========  =============================  ========  ========  =========  ========  ===  =============
Run                 Level        Stage reached                  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cell area um2
==================  ===========  =============================  ========  ========  =========  ========  ===  =============
`ch-place-1`_       acq_channel  global placement               -0.293    -0.801                              167,607
`ch-route-1`_       acq_channel  sign-off                       +1.096    0         +0.043     0         0    177,534
`ch-place-2`_       acq_channel  placement resize               +0.247    0
`top-place-1`_      quartz_acq   global placement               +0.685    0         +0.096
`bench-1`_          both         RTL bench
`top-route-1`_      quartz_acq   global route, 3,849 overflow   +0.68     0         +0.100     3,849
`ch-signoff-1`_     acq_channel  full sign-off                  +1.212    0         +0.064     0         0    178,323
`bench-2`_          both         RTL bench and gates
`top-route-2`_      quartz_acq   routed, sign-off partial       -1.472    -36.48    -0.439     0         0    357,870
`ch-signoff-2`_     acq_channel  full sign-off, frozen outline  +0.952    0         +0.078     0         0    176,316
`top-route-3`_      quartz_acq   full sign-off, frozen outline  -1.421    -17.41    -0.254     1         0    364,840
`top-eco-1`_        quartz_acq   ECO, full sign-off             -0.054    -0.054    +0.136     3         0    406,119
`signoff-1`_        both         make signoff, clean checkout   -0.046    -0.046    +0.133     3         0    405,736
`signoff-2`_        both         make signoff, clean checkout   +0.079    0         +0.135     3         0    414,024
`top-route-4`_      quartz_acq   routed, ECO, own checks        +0.257    0         +0.127     2         0    389,463
`bench-3`_          both         RTL bench, 5 seeds, gates
`handoff-1`_        both         hand-off views
`signoff-3`_        both         full sign-off, with record     +0.257    0         +0.136     2         0    389,463
`release-1`_        both         make signoff --release, clean  +0.257    0         +0.136     2         0    389,463
`drc-extra-1`_      quartz_acq   DRC with the extra decks                                                0
`eco-1`_            quartz_acq   functional ECO, routed top     +0.257    0         +0.136               0    391,263
`bench-4`_          both         RTL bench 1.1, 5 seeds, gates
`signoff-4`_        all three    full sign-off, with record     +0.257    0         +0.136               0    391,263
`release-1.1`_      all three    make signoff --release, clean  +0.257    0         +0.136               0    391,263
`drc-extra-2`_      quartz_acq   DRC of 1.1 with extra decks                                             0
`eco-2`_            quartz_acq   scan ECO 1.2, full sign-off    +0.236    0         +0.136               0    391,533
`release-1.2`_      all four     make signoff --release, clean  +0.236    0         +0.136               0    391,533
`drc-extra-3`_      quartz_acq   DRC of 1.2 with extra decks                                             0
`bench-5`_          both         RTL bench of the grade, 6.666
`grade-1`_          grade top    detailed route stopped         +0.743    0                    2                   385,449
`grade-2`_          grade top    detailed route stopped         +0.455    0                    0
`grade-3`_          grade top    routed, sign-off timing        +0.217    0         +0.130     1         0
`grade-4`_          grade top    routed, ECO, flow's timing     +0.217    0         +0.135     1         0
`grade-5`_          grade top    global route, gate stopped     -1.900    -7.468    -0.063     2
`grade-6`_          grade top    routed, flat timing failed     +0.203    0         +0.118     1         0
`grade-7`_          grade top    routed, flat timing failed     +0.409    0         +0.126     1         0
`grade-8`_          grade top    full sign-off, 2 checks fail   +0.618    0         +0.124     1         0    408,830
`grade-9`_          grade, both  full sign-off, with record     +0.504    0         +0.123     1         0    408,186
`grade-10`_         grade, both  global route, gate stopped     -4.810    -850.8    -15.989    0
`grade-11`_         grade, both  full sign-off, with record     +0.438    0         +0.116     0         0    413,830
`grade-workload`_   grade        workload, RTL and netlists
`release-1.3`_      all six      make signoff --release, clean  +0.438    0         +0.116               0    413,830
`drc-extra-4`_      grade top    DRC failed, 4,096 off-grid
`drc-extra-5`_      grade top    DRC with the extra decks                                                0
`bench-6`_          both         RTL bench 1.4, seeds, mutants
`fill-1`_           1.4, both    fill, decaps, fill timing      +0.313    0         +0.077               0    413,830
`release-1.4`_      all eight    make signoff --release, clean  +0.438    0         +0.116               0    413,830
`deep-1`_           deep top     layout, ECO, floorplan check   +0.48     0         +0.119     0         0    413,649
`deep-feed-1`_      1.4 top      IR fed at the west and east
`deep-2`_           all nine     clean clone, stopped; deep     +0.482    0         +0.103                    413,649
                                 sign-off by parts, bench fix
`deep-3`_           all ten      clean clone; deep drc, lvs,    +0.482    0         +0.103               0    413,649
                                 levels failed; fixed, both
                                 deep levels pass on its build
`bench-7`_          1.4, 1.4.1   RTL bench, window test
`link-eco-1`_       1.4.1 top    ECO, full sign-off, recorded   +0.438    0         +0.116               0    413,830
`deep-4`_           deep, both   laid out again with the mend,  +0.454    0         +0.118               0    414,806
                                 full sign-off, recorded
`clean-1`_          up to 1.4.1  clean clone twice; fills out   +0.438    0         +0.116               0    413,830
                                 of memory; stopped before
                                 the derivative
`clean-2`_          up to deep   clean clone; every verdict     +0.454    0         +0.118               0    414,806
                                 passes; stopped for run time
`release-1.4.1`_    all nine     make signoff --release, clean  +0.438    0         +0.116               0    413,830
                                 clone, 355 minutes
==================  ===========  =============================  ========  ========  =========  ========  ===  =============

.. _ch-place-1: ch-place-1.rst
.. _ch-route-1: ch-route-1.rst
.. _ch-place-2: ch-place-2.rst
.. _top-place-1: top-place-1.rst
.. _bench-1: bench-1.rst
.. _top-route-1: top-route-1.rst
.. _ch-signoff-1: ch-signoff-1.rst
.. _bench-2: bench-2.rst
.. _top-route-2: top-route-2.rst
.. _ch-signoff-2: ch-signoff-2.rst
.. _top-route-3: top-route-3.rst
.. _top-eco-1: top-eco-1.rst
.. _signoff-1: signoff-1.rst
.. _signoff-2: signoff-2.rst
.. _top-route-4: top-route-4.rst
.. _bench-3: bench-3.rst
.. _handoff-1: handoff-1.rst
.. _signoff-3: release-1.rst
.. _release-1: release-1.rst
.. _drc-extra-1: release-1.rst
.. _eco-1: eco-1.rst
.. _bench-4: bench-4.rst
.. _signoff-4: release-1.1.rst
.. _release-1.1: release-1.1.rst
.. _drc-extra-2: release-1.1.rst
.. _eco-2: eco-2.rst
.. _release-1.2: release-1.2.rst
.. _bench-5: bench-5.rst
.. _grade-1: grade-1.rst
.. _grade-2: grade-1.rst
.. _grade-3: grade-1.rst
.. _grade-4: grade-1.rst
.. _grade-5: grade-1.rst
.. _grade-6: grade-1.rst
.. _grade-7: grade-1.rst
.. _grade-8: grade-1.rst
.. _grade-9: grade-1.rst
.. _grade-10: grade-1.rst
.. _grade-11: grade-1.rst
.. _grade-workload: grade-1.rst
.. _release-1.3: release-1.3.rst
.. _drc-extra-4: release-1.3.rst
.. _drc-extra-5: release-1.3.rst
.. _drc-extra-3: release-1.2.rst
.. _bench-6: bench-6.rst
.. _fill-1: fill-1.rst
.. _release-1.4: release-1.4.rst
.. _deep-1: deep-1.rst
.. _deep-feed-1: deep-feed-1.rst
.. _deep-2: deep-2.rst
.. _deep-3: deep-3.rst
.. _bench-7: bench-7.rst
.. _link-eco-1: link-eco-1.rst
.. _deep-4: deep-4.rst
.. _clean-1: clean-1.rst
.. _clean-2: clean-2.rst
.. _release-1.4.1: release-1.4.1.rst
