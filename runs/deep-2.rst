deep-2: release 1.5's first whole run, and the derivative's sign-off by parts
============================================================================

A clean clone of commit 62b8869, beside the specification's limits, ran::

    make signoff SIGNOFF_FLAGS=--release

with an empty home folder, from 11:20 on a machine with an empty build
folder. It rebuilt every level of releases 1.0 to 1.4 and laid out, filled
and signed off the derivative's top. This run cannot be release 1.5: its
derivative's sign-off fails the bench (below), and the session ended before
the run did. It is recorded for what it decided.

Releases 1.0 to 1.4
-------------------

Every configuration of releases 1.0 to 1.4 gave SIGNOFF PASS with the release
bars, as in run ``release-1.4``::

    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS quartz_acq_clear: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS quartz_acq_scan: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS acq_channel_900: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_900: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS acq_channel_fill: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS quartz_acq_fill: 31 passed; not applicable: frozen, rebuilt, faults

``PASS grade checks``, ``lef compare: PASS``, both chain-crossing runs
(``PASS (8 crossings)``) and ``PASS fill checks`` were printed. The run's
end, with the checksum comparison of the released layouts, was not reached
in the session, so the checksums of release 1.4's DEFs and filled GDS were
not compared in this run.

The derivative
--------------

The derivative's top was laid out again from synthesis beside the grade's
sign-off, as in run ``deep-1``, and filled. Its decap step replaced 151,187
of the 161,328 ``sg13g2_fill_8`` of the top's open rows by two
``sg13g2_decap_4`` each. The ``[power] sources`` of
``signoff/quartz_acq_deep.toml`` equal the strap ends that
``scripts/edge_sources.py`` finds in the new DEF (23 ``VDD`` and 23 ``VSS``
straps), so the layout came out with the strap ends of run ``deep-1``.

The derivative's sign-off needs its figures in ``runs/signoff.csv``, which
held none, and its bench had not been run in the sign-off's two-state
simulator. So, while the run filled the top's GDS, the sign-off command ran
on this run's build, read-only from two other clones with their own output
folders, with ``--only`` and ``--record``:

* at commit 62b8869, every check that does not need the filled top GDS: 16
  passed. The bench failed, and the routing check timed out on one tile
  after 30 minutes while the machine ran about 20 jobs (load 21 on 15
  cores);
* at commit f418e4e, with the bench fixed and a fresh bench copy, the lock,
  design, structure, crossings, equivalence, RTL, bench, coverage, gatesim
  and mutant checks: all passed.

The figures of these runs are the derivative's rows of ``runs/signoff.csv``
(commit f851701)::

    figures: bench_input_msps=900.09 bench_contract_stall_us=12.8 synth_cells=11061
      die_area_um2=7.6277e+06 core_area_um2=7.5536e+06 cell_area_um2=4.1365e+05
      wire_length_um=3.5936e+06 power_mw=39.071 period_ns=6.666 setup_slack_ns=0.48197
      hold_slack_ns=0.10253 timed_endpoints=24582 exceptions=21 excepted_endpoints=1162

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
slack, 48 items                 setup +0.482 ns, hold +0.103 ns over both modes and corners
ir, fed at the strap ends       ``VDD`` 3.84 mV (0.32%), ``VSS`` 2.70 mV (0.23%); limit 1.5%
power                           39.07 mW at the top (the partitions through their Liberty)
placement, grid, macros         passed; the 1024x32 FIFOs' LEF, Liberty and model agree
clocks, electrical, sdc,        passed
constrained, exceptions
bench, coverage, gatesim        passed with the fixed bench (21 runs, 42 s)
mutants                         passed; survivors 12 and 102, which the project's proofs
                                show equivalent
equiv, rtl, structure,          passed
crossings
goals                           die area 7,627,733 um2 (at most 7,700,000), contract stall
                                12.8 us (at least 12.8)
routing                         5 of 6 items; the rules item timed out (see below)
drc, lvs, antenna, levels       not run on the derivative in this session
==============================  ==========================================================

As in run ``deep-feed-1``, the IR solver takes each partition's TopMetal1
supply stripes as one pin, so the drop leaves out the current's path through
the partitions' own grid.

The bench fault
~~~~~~~~~~~~~~~

``test=cfg_race`` failed in the sign-off's simulator at every seed and
passed in the four-state simulator::

    ERROR 14903.100 ns: read of 0104 gave 00030000, expected 00000000 (mask ffffffff)

A trace of the bus showed the write pair of ``race_withdrawn_run`` going to
0x0100 and 0x0000: the second address of the array literal, the value of a
second function call, came out as 0, so the bench wrote ``CTRL`` of channel 0
in place of ``CFG`` of channel 1. The bench now fills the two arrays
element by element (commit f418e4e), and the run passes in both simulators.
The RTL did not change.

The routing check's time-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules item checks the routed top in tiles. Tile 37 finished; the run for
tile 46 had read the design and was still at its start after 30 minutes,
with the machine loaded by the release run's fills and sign-offs and the
two other sign-off runs. ``signoff/quartz_acq_deep.toml`` now sets
``patience = 6`` (commit f851701). Whether the tile finishes in time on an
idle machine was not seen.

The derivative's bench checks
-----------------------------

On the same build, at commit f851701, whose bench and RTL are those of
f418e4e:

=============================  =========================================================
Target                         Result
=============================  =========================================================
``contract-phase-deep``        a 12.8 us stall with every FIFO at its backlog drops
                               nothing; at most 244 beats held after the stall (9.3 s)
``contract-stall-test-deep``   a stall 1 us longer drops 5 beats of each channel and
                               fails the bench
``contract-grade-test``        the grade's RTL under this contract drops 179 beats in a
                               row and fails the bench
``deep-bench-runs``            the twelve runs pass in the four-state simulator, 54.6 s
                               beside other runs
``deep-bench-test``            every bad case fails with its finding
``random-seeds-deep``          40 of 40 runs, seeds 1 to 20 at 6.666 and 7.5 ns
=============================  =========================================================

Not run in this session
-----------------------

The derivative's whole sign-off with the release bars, its DRC, LVS and
density on the filled top GDS, the derivative's project checks of
``make deep-checks`` other than the bench targets above (four-state runs of
the netlists, scan shift, flat timing, clocks, floorplan, trunk, timing with
fill, grid current, mutant proofs), the chain crossings of the derivative,
the hand-off of release 1.5, and the checksum comparison of the released
layouts. Release 1.5 is not released.
