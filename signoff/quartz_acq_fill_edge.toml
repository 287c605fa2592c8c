# Release 1.4's top, fed at the strap ends only
include = "signoff/quartz_acq_fill.toml"
name = "quartz_acq_fill_edge"

# In the chip the ADC block and the memory block cover TopMetal1 and
# TopMetal2 over the top, so the supplies can only come in at its west and
# east edges. Each full-length TopMetal2 strap is fed at a point 1 um inside
# each end, where release 1.4's sign-off fed it along its whole length. The
# points are the output of scripts/edge_sources.py build/decap/quartz_acq.def,
# and make edge-feed-released compares them with the DEF before each run.
# The 2 um VDD strap at y = 6 um stops short of both edges and has no feed.
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 38.98], ["TopMetal2", 6539.0, 38.98],
  ["TopMetal2", 1.0, 89.38], ["TopMetal2", 6539.0, 89.38],
  ["TopMetal2", 1.0, 139.78], ["TopMetal2", 6539.0, 139.78],
  ["TopMetal2", 1.0, 190.18], ["TopMetal2", 6539.0, 190.18],
  ["TopMetal2", 1.0, 240.58], ["TopMetal2", 6539.0, 240.58],
  ["TopMetal2", 1.0, 290.98], ["TopMetal2", 6539.0, 290.98],
  ["TopMetal2", 1.0, 341.38], ["TopMetal2", 6539.0, 341.38],
  ["TopMetal2", 1.0, 391.78], ["TopMetal2", 6539.0, 391.78],
  ["TopMetal2", 1.0, 442.18], ["TopMetal2", 6539.0, 442.18],
  ["TopMetal2", 1.0, 492.58], ["TopMetal2", 6539.0, 492.58],
  ["TopMetal2", 1.0, 542.98], ["TopMetal2", 6539.0, 542.98],
  ["TopMetal2", 1.0, 593.38], ["TopMetal2", 6539.0, 593.38],
  ["TopMetal2", 1.0, 643.78], ["TopMetal2", 6539.0, 643.78],
  ["TopMetal2", 1.0, 694.18], ["TopMetal2", 6539.0, 694.18],
  ["TopMetal2", 1.0, 744.58], ["TopMetal2", 6539.0, 744.58],
  ["TopMetal2", 1.0, 794.98], ["TopMetal2", 6539.0, 794.98],
  ["TopMetal2", 1.0, 845.38], ["TopMetal2", 6539.0, 845.38],
  ["TopMetal2", 1.0, 895.78], ["TopMetal2", 6539.0, 895.78],
]
sources.VSS = [
  ["TopMetal2", 1.0, 13.78], ["TopMetal2", 6539.0, 13.78],
  ["TopMetal2", 1.0, 64.18], ["TopMetal2", 6539.0, 64.18],
  ["TopMetal2", 1.0, 114.58], ["TopMetal2", 6539.0, 114.58],
  ["TopMetal2", 1.0, 164.98], ["TopMetal2", 6539.0, 164.98],
  ["TopMetal2", 1.0, 215.38], ["TopMetal2", 6539.0, 215.38],
  ["TopMetal2", 1.0, 265.78], ["TopMetal2", 6539.0, 265.78],
  ["TopMetal2", 1.0, 316.18], ["TopMetal2", 6539.0, 316.18],
  ["TopMetal2", 1.0, 366.58], ["TopMetal2", 6539.0, 366.58],
  ["TopMetal2", 1.0, 416.98], ["TopMetal2", 6539.0, 416.98],
  ["TopMetal2", 1.0, 467.38], ["TopMetal2", 6539.0, 467.38],
  ["TopMetal2", 1.0, 517.78], ["TopMetal2", 6539.0, 517.78],
  ["TopMetal2", 1.0, 568.18], ["TopMetal2", 6539.0, 568.18],
  ["TopMetal2", 1.0, 618.58], ["TopMetal2", 6539.0, 618.58],
  ["TopMetal2", 1.0, 668.98], ["TopMetal2", 6539.0, 668.98],
  ["TopMetal2", 1.0, 719.38], ["TopMetal2", 6539.0, 719.38],
  ["TopMetal2", 1.0, 769.78], ["TopMetal2", 6539.0, 769.78],
  ["TopMetal2", 1.0, 820.18], ["TopMetal2", 6539.0, 820.18],
  ["TopMetal2", 1.0, 870.58], ["TopMetal2", 6539.0, 870.58],
]
