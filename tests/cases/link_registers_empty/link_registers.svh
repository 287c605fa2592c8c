// Registers of quartz_acq that take adcN_link_up through logic, from design.json
