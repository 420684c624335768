name,figure,value
request_decoder,bench_ingress_gbps,271.5
request_decoder,bench_ingress_gbps_atomics,271.5
request_decoder,bench_ingress_gbps_atomics_ports_1_3,271.5
request_decoder,bench_ingress_gbps_atomics_writes,271.5
request_decoder,bench_ingress_gbps_mix_64b_1,271.5
request_decoder,bench_ingress_gbps_mix_64b_10,271.5
request_decoder,bench_ingress_gbps_mix_64b_11,271.5
request_decoder,bench_ingress_gbps_mix_64b_12,271.5
request_decoder,bench_ingress_gbps_mix_64b_2,271.5
request_decoder,bench_ingress_gbps_mix_64b_3,271.5
request_decoder,bench_ingress_gbps_mix_64b_4,271.5
request_decoder,bench_ingress_gbps_mix_64b_5,271.5
request_decoder,bench_ingress_gbps_mix_64b_6,271.5
request_decoder,bench_ingress_gbps_mix_64b_7,271.5
request_decoder,bench_ingress_gbps_mix_64b_8,271.5
request_decoder,bench_ingress_gbps_mix_64b_9,271.5
request_decoder,bench_ingress_gbps_spread_4kb,271.5
request_decoder,bench_ingress_gbps_spread_64b,271.5
request_decoder,bench_ingress_gbps_write3_atomic_port0,271.5
request_decoder,bench_ingress_gbps_write3_atomic_port1,271.5
request_decoder,bench_ingress_gbps_write3_atomic_port2,271.5
request_decoder,bench_ingress_gbps_write4_atomic_port0,271.5
request_decoder,bench_ingress_gbps_write4_atomic_port1,271.5
request_decoder,bench_ingress_gbps_write4_atomic_port2,271.5
request_decoder,bench_ingress_gbps_write4_atomic_port3,271.5
request_decoder,bench_ingress_gbps_writes_16kb_ports_0_1,271.5
request_decoder,bench_ingress_gbps_writes_16kb_ports_0_2,271.5
request_decoder,bench_ingress_gbps_writes_16kb_ports_0_3,271.5
request_decoder,bench_ingress_gbps_writes_16kb_ports_1_2,271.5
request_decoder,bench_ingress_gbps_writes_16kb_ports_1_3,271.5
request_decoder,bench_ingress_gbps_writes_16kb_ports_2_3,271.5
request_decoder,bench_ingress_gbps_writes_atomics_4kb_port0,271.5
request_decoder,bench_ingress_gbps_writes_atomics_4kb_port1,271.5
request_decoder,bench_read_latency_cycles,6
request_decoder,cell_area_um2,8565.72
request_decoder,core_area_um2,29628.4
request_decoder,die_area_um2,31175.5
request_decoder,die_aspect_ratio,1.58154
request_decoder,excepted_endpoints,2
request_decoder,exceptions,5
request_decoder,hold_slack_ns,0.007837
request_decoder,multicycles,1
request_decoder,period_ns,0.943
request_decoder,power_mw,99.4286
request_decoder,setup_slack_ns,0.009486
request_decoder,synth_cells,44409
request_decoder,timed_endpoints,43304
request_decoder,wire_length_um,462298
request_decoder_b0,bench_ingress_gbps,271.5
request_decoder_b0,bench_ingress_gbps_atomics,271.5
request_decoder_b0,bench_ingress_gbps_atomics_ports_1_3,271.5
request_decoder_b0,bench_ingress_gbps_atomics_writes,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_1,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_10,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_11,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_12,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_2,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_3,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_4,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_5,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_6,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_7,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_8,271.5
request_decoder_b0,bench_ingress_gbps_mix_64b_9,271.5
request_decoder_b0,bench_ingress_gbps_spread_4kb,271.5
request_decoder_b0,bench_ingress_gbps_spread_64b,271.5
request_decoder_b0,bench_ingress_gbps_write3_atomic_port0,271.5
request_decoder_b0,bench_ingress_gbps_write3_atomic_port1,271.5
request_decoder_b0,bench_ingress_gbps_write3_atomic_port2,271.5
request_decoder_b0,bench_ingress_gbps_write4_atomic_port0,271.5
request_decoder_b0,bench_ingress_gbps_write4_atomic_port1,271.5
request_decoder_b0,bench_ingress_gbps_write4_atomic_port2,271.5
request_decoder_b0,bench_ingress_gbps_write4_atomic_port3,271.5
request_decoder_b0,bench_ingress_gbps_writes_16kb_ports_0_1,271.5
request_decoder_b0,bench_ingress_gbps_writes_16kb_ports_0_2,271.5
request_decoder_b0,bench_ingress_gbps_writes_16kb_ports_0_3,271.5
request_decoder_b0,bench_ingress_gbps_writes_16kb_ports_1_2,271.5
request_decoder_b0,bench_ingress_gbps_writes_16kb_ports_1_3,271.5
request_decoder_b0,bench_ingress_gbps_writes_16kb_ports_2_3,271.5
request_decoder_b0,bench_ingress_gbps_writes_atomics_4kb_port0,271.5
request_decoder_b0,bench_ingress_gbps_writes_atomics_4kb_port1,271.5
request_decoder_b0,bench_read_latency_cycles,6
request_decoder_b0,cell_area_um2,8622.17
request_decoder_b0,core_area_um2,29628.4
request_decoder_b0,die_area_um2,31175.5
request_decoder_b0,die_aspect_ratio,1.58154
request_decoder_b0,eco_disturbed_pct,0.871479
request_decoder_b0,excepted_endpoints,2
request_decoder_b0,exceptions,5
request_decoder_b0,hold_slack_ns,0.009638
request_decoder_b0,multicycles,1
request_decoder_b0,period_ns,0.943
request_decoder_b0,power_mw,100.038
request_decoder_b0,setup_slack_ns,0.009563
request_decoder_b0,synth_cells,44409
request_decoder_b0,timed_endpoints,43304
request_decoder_b0,wire_length_um,490147
