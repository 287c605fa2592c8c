name,figure,value
acq_channel,bench_input_msps,800
acq_channel,cell_area_um2,178323
acq_channel,core_area_um2,1.12626e+06
acq_channel,die_area_um2,1.14493e+06
acq_channel,excepted_endpoints,0
acq_channel,exceptions,3
acq_channel,hold_slack_ns,0.064146
acq_channel,period_ns,7.5
acq_channel,power_mw,29.4499
acq_channel,setup_slack_ns,1.21202
acq_channel,synth_cells,9211
acq_channel,timed_endpoints,8268
acq_channel,wire_length_um,600930
