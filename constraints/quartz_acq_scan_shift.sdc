# Quartz-ACQ scan shift mode, release 1.2 scan chains

# The hops between clock roots are ordinary scan_clk paths in this mode, so
# the shift constraints of the released tops hold unchanged.
source [file join [file dirname [file normalize [info script]]] quartz_acq_shift.sdc]
