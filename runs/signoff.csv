name,figure,value
acq_channel,bench_input_msps,800
acq_channel,cell_area_um2,176316
acq_channel,core_area_um2,873423
acq_channel,die_area_um2,890504
acq_channel,excepted_endpoints,0
acq_channel,exceptions,3
acq_channel,hold_slack_ns,0.078192
acq_channel,period_ns,7.5
acq_channel,power_mw,29.3492
acq_channel,setup_slack_ns,0.951859
acq_channel,synth_cells,9211
acq_channel,timed_endpoints,8268
acq_channel,wire_length_um,555300
