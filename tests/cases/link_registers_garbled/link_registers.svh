// Registers of quartz_acq that take adcN_link_up through logic, from design.json
`LINK_REGISTER(0, 0, "g_channel[0].u_link.stage2", g_channel[0].u_link.stage2)
1 g_channel[1].u_link.stage2 1
