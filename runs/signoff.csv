name,figure,value
request_decoder,bench_ingress_gbps,271.5
request_decoder,bench_ingress_gbps_atomics,271.5
request_decoder,bench_ingress_gbps_atomics_writes,271.5
request_decoder,bench_read_latency_cycles,6
request_decoder,cell_area_um2,9637.55
request_decoder,core_area_um2,30934.8
request_decoder,die_area_um2,32517.4
request_decoder,die_aspect_ratio,1.6
request_decoder,excepted_endpoints,2
request_decoder,exceptions,5
request_decoder,hold_slack_ns,0.008442
request_decoder,multicycles,1
request_decoder,period_ns,0.943
request_decoder,power_mw,99.3611
request_decoder,setup_slack_ns,0.017834
request_decoder,synth_cells,46160
request_decoder,timed_endpoints,50796
request_decoder,wire_length_um,486543
request_decoder_b0,bench_ingress_gbps,271.5
request_decoder_b0,bench_ingress_gbps_atomics,271.5
request_decoder_b0,bench_ingress_gbps_atomics_writes,271.5
request_decoder_b0,bench_read_latency_cycles,6
request_decoder_b0,cell_area_um2,9696.69
request_decoder_b0,core_area_um2,30934.8
request_decoder_b0,die_area_um2,32517.4
request_decoder_b0,die_aspect_ratio,1.6
request_decoder_b0,eco_disturbed_pct,1.09487
request_decoder_b0,excepted_endpoints,2
request_decoder_b0,exceptions,5
request_decoder_b0,hold_slack_ns,0.009445
request_decoder_b0,multicycles,1
request_decoder_b0,period_ns,0.943
request_decoder_b0,power_mw,99.9787
request_decoder_b0,setup_slack_ns,0.018374
request_decoder_b0,synth_cells,46160
request_decoder_b0,timed_endpoints,50796
request_decoder_b0,wire_length_um,514741
