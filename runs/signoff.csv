name,figure,value
acq_channel,bench_input_msps,800
acq_channel,cell_area_um2,176316
acq_channel,core_area_um2,873423
acq_channel,die_area_um2,890504
acq_channel,excepted_endpoints,0
acq_channel,exceptions,3
acq_channel,hold_slack_ns,0.078192
acq_channel,period_ns,7.5
acq_channel,power_mw,31.2058
acq_channel,setup_slack_ns,0.951859
acq_channel,synth_cells,9211
acq_channel,timed_endpoints,8268
acq_channel,wire_length_um,555300
acq_channel_900,bench_input_msps,900.09
acq_channel_900,cell_area_um2,178245
acq_channel_900,core_area_um2,873423
acq_channel_900,die_area_um2,890504
acq_channel_900,excepted_endpoints,0
acq_channel_900,exceptions,3
acq_channel_900,hold_slack_ns,0.055593
acq_channel_900,period_ns,6.666
acq_channel_900,power_mw,34.6076
acq_channel_900,setup_slack_ns,0.596048
acq_channel_900,synth_cells,9321
acq_channel_900,timed_endpoints,8268
acq_channel_900,wire_length_um,601755
acq_channel_deep,bench_input_msps,900.09
acq_channel_deep,cell_area_um2,178245
acq_channel_deep,core_area_um2,873423
acq_channel_deep,die_area_um2,890504
acq_channel_deep,excepted_endpoints,0
acq_channel_deep,exceptions,3
acq_channel_deep,hold_slack_ns,0.055593
acq_channel_deep,period_ns,6.666
acq_channel_deep,power_mw,34.6076
acq_channel_deep,setup_slack_ns,0.596048
acq_channel_deep,synth_cells,9321
acq_channel_deep,timed_endpoints,8268
acq_channel_deep,wire_length_um,601755
acq_channel_fill,bench_input_msps,900.09
acq_channel_fill,cell_area_um2,178245
acq_channel_fill,core_area_um2,873423
acq_channel_fill,die_area_um2,890504
acq_channel_fill,excepted_endpoints,0
acq_channel_fill,exceptions,3
acq_channel_fill,hold_slack_ns,0.055593
acq_channel_fill,period_ns,6.666
acq_channel_fill,power_mw,34.6076
acq_channel_fill,setup_slack_ns,0.596048
acq_channel_fill,synth_cells,9321
acq_channel_fill,timed_endpoints,8268
acq_channel_fill,wire_length_um,601755
quartz_acq,bench_input_msps,800
quartz_acq,cell_area_um2,389463
quartz_acq,core_area_um2,5.92438e+06
quartz_acq,die_area_um2,5.99613e+06
quartz_acq,excepted_endpoints,7486
quartz_acq,exceptions,16
quartz_acq,hold_slack_ns,0.135988
quartz_acq,max_delays_ns,7.5
quartz_acq,period_ns,7.5
quartz_acq,power_mw,154.953
quartz_acq,setup_slack_ns,0.256688
quartz_acq,synth_cells,10657
quartz_acq,timed_endpoints,27136
quartz_acq,wire_length_um,3.5918e+06
quartz_acq_900,bench_input_msps,900.09
quartz_acq_900,cell_area_um2,413830
quartz_acq_900,core_area_um2,5.92438e+06
quartz_acq_900,die_area_um2,5.99613e+06
quartz_acq_900,excepted_endpoints,1130
quartz_acq_900,exceptions,21
quartz_acq_900,hold_slack_ns,0.116328
quartz_acq_900,max_delays_ns,6.666
quartz_acq_900,period_ns,6.666
quartz_acq_900,power_mw,170.678
quartz_acq_900,setup_slack_ns,0.438157
quartz_acq_900,synth_cells,10833
quartz_acq_900,timed_endpoints,23950
quartz_acq_900,wire_length_um,3.60656e+06
quartz_acq_clear,bench_input_msps,800
quartz_acq_clear,cell_area_um2,391263
quartz_acq_clear,core_area_um2,5.92438e+06
quartz_acq_clear,die_area_um2,5.99613e+06
quartz_acq_clear,excepted_endpoints,7486
quartz_acq_clear,exceptions,16
quartz_acq_clear,hold_slack_ns,0.136028
quartz_acq_clear,max_delays_ns,7.5
quartz_acq_clear,period_ns,7.5
quartz_acq_clear,power_mw,155.035
quartz_acq_clear,setup_slack_ns,0.256688
quartz_acq_clear,synth_cells,10828
quartz_acq_clear,timed_endpoints,27136
quartz_acq_clear,wire_length_um,3.60725e+06
quartz_acq_deep,bench_contract_stall_us,12.8
quartz_acq_deep,bench_input_msps,900.09
quartz_acq_deep,cell_area_um2,414806
quartz_acq_deep,core_area_um2,7.55358e+06
quartz_acq_deep,die_area_um2,7.62773e+06
quartz_acq_deep,excepted_endpoints,1156
quartz_acq_deep,exceptions,21
quartz_acq_deep,hold_slack_ns,0.117677
quartz_acq_deep,max_delays_ns,6.666
quartz_acq_deep,period_ns,6.666
quartz_acq_deep,power_mw,177.694
quartz_acq_deep,setup_slack_ns,0.453687
quartz_acq_deep,synth_cells,11064
quartz_acq_deep,timed_endpoints,24583
quartz_acq_deep,wire_length_um,3.64989e+06
quartz_acq_fill,bench_input_msps,900.09
quartz_acq_fill,cell_area_um2,413830
quartz_acq_fill,core_area_um2,5.92438e+06
quartz_acq_fill,die_area_um2,5.99613e+06
quartz_acq_fill,excepted_endpoints,1130
quartz_acq_fill,exceptions,21
quartz_acq_fill,hold_slack_ns,0.116328
quartz_acq_fill,max_delays_ns,6.666
quartz_acq_fill,period_ns,6.666
quartz_acq_fill,power_mw,170.746
quartz_acq_fill,setup_slack_ns,0.438157
quartz_acq_fill,synth_cells,10833
quartz_acq_fill,timed_endpoints,23950
quartz_acq_fill,wire_length_um,3.60656e+06
quartz_acq_link,bench_input_msps,900.09
quartz_acq_link,cell_area_um2,413830
quartz_acq_link,core_area_um2,5.92438e+06
quartz_acq_link,die_area_um2,5.99613e+06
quartz_acq_link,excepted_endpoints,1122
quartz_acq_link,exceptions,21
quartz_acq_link,hold_slack_ns,0.116328
quartz_acq_link,max_delays_ns,6.666
quartz_acq_link,period_ns,6.666
quartz_acq_link,power_mw,170.749
quartz_acq_link,setup_slack_ns,0.438157
quartz_acq_link,synth_cells,10811
quartz_acq_link,timed_endpoints,23950
quartz_acq_link,wire_length_um,3.60668e+06
quartz_acq_scan,bench_input_msps,800
quartz_acq_scan,cell_area_um2,391533
quartz_acq_scan,core_area_um2,5.92438e+06
quartz_acq_scan,die_area_um2,5.99613e+06
quartz_acq_scan,excepted_endpoints,7502
quartz_acq_scan,exceptions,18
quartz_acq_scan,hold_slack_ns,0.135662
quartz_acq_scan,max_delays_ns,7.5
quartz_acq_scan,period_ns,7.5
quartz_acq_scan,power_mw,155.053
quartz_acq_scan,setup_slack_ns,0.236462
quartz_acq_scan,synth_cells,10828
quartz_acq_scan,timed_endpoints,27136
quartz_acq_scan,wire_length_um,3.61435e+06
