name,figure,value
decoder_a,bench_decode_cycles,1200
decoder_a,bench_frame_interval_cycles,300
decoder_a,cell_area_um2,9270.02
decoder_a,core_area_um2,21685.7
decoder_a,die_area_um2,22338.9
decoder_a,excepted_endpoints,0
decoder_a,exceptions,1
decoder_a,hold_slack_ns,0.000794
decoder_a,period_ns,1
decoder_a,power_mw,100.135
decoder_a,setup_slack_ns,0.016474
decoder_a,synth_cells,60551
decoder_a,timed_endpoints,39206
decoder_a,wire_length_um,434566
decoder_b,bench_decode_cycles,1200
decoder_b,bench_frame_interval_cycles,300
decoder_b,cell_area_um2,9110.28
decoder_b,core_area_um2,20150.7
decoder_b,die_area_um2,20776.5
decoder_b,excepted_endpoints,0
decoder_b,exceptions,1
decoder_b,hold_slack_ns,0.003945
decoder_b,period_ns,1
decoder_b,power_mw,99.6211
decoder_b,setup_slack_ns,0.020461
decoder_b,synth_cells,60551
decoder_b,timed_endpoints,39206
decoder_b,wire_length_um,416038
highland_a,bench_decode_cycles,1200
highland_a,bench_frame_interval_cycles,300
highland_a,cell_area_um2,2452.91
highland_a,core_area_um2,106287
highland_a,die_area_um2,107917
highland_a,excepted_endpoints,616
highland_a,exceptions,7
highland_a,hold_slack_ns,0.00444
highland_a,max_delays_ns,1
highland_a,period_ns,1
highland_a,power_mw,476.11
highland_a,setup_slack_ns,0.015658
highland_a,synth_cells,11346
highland_a,timed_endpoints,14432
highland_a,wire_length_um,388844
highland_b,bench_decode_cycles,1200
highland_b,bench_frame_interval_cycles,300
highland_b,cell_area_um2,2433.9
highland_b,core_area_um2,99130.1
highland_b,die_area_um2,100733
highland_b,excepted_endpoints,616
highland_b,exceptions,7
highland_b,hold_slack_ns,0.005809
highland_b,max_delays_ns,1
highland_b,period_ns,1
highland_b,power_mw,474.141
highland_b,setup_slack_ns,0.009965
highland_b,synth_cells,11346
highland_b,timed_endpoints,14432
highland_b,wire_length_um,392753
