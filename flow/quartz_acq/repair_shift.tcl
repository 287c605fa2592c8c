# Electrical repair of the shift mode

# Free scan_mode and repair again. The functional mode holds it low, so the
# first repair passes over the nets that only the shift mode drives, such as
# the scan arms of the reset muxes.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
