name,figure,value
mamey_tex,bench_cycles,76842
mamey_tex,bench_quad_latency_cycles,18
mamey_tex,bench_samples_per_kcycle,250
mamey_tex,bench_stream_end_ns,69849
mamey_tex,bench_stream_start_ns,67510
mamey_tex,bench_texels_per_kcycle,1000
mamey_tex,cell_area_um2,6239.38
mamey_tex,core_area_um2,20920.7
mamey_tex,die_area_um2,22200.4
mamey_tex,die_aspect_ratio,1.3
mamey_tex,excepted_endpoints,1980
mamey_tex,exceptions,28
mamey_tex,hold_slack_ns,0.00227
mamey_tex,max_delays_ns,10.909
mamey_tex,period_ns,0.909
mamey_tex,power_mw,67.8237
mamey_tex,setup_slack_ns,0.030892
mamey_tex,synth_cells,43699
mamey_tex,timed_endpoints,17932
mamey_tex,wire_length_um,262641
mamey_tex_compact,bench_cycles,76842
mamey_tex_compact,bench_quad_latency_cycles,18
mamey_tex_compact,bench_samples_per_kcycle,250
mamey_tex_compact,bench_stream_end_ns,69849
mamey_tex_compact,bench_stream_start_ns,67510
mamey_tex_compact,bench_texels_per_kcycle,1000
mamey_tex_compact,cell_area_um2,6310.02
mamey_tex_compact,core_area_um2,18168
mamey_tex_compact,die_area_um2,19361.9
mamey_tex_compact,die_aspect_ratio,1.3
mamey_tex_compact,excepted_endpoints,1980
mamey_tex_compact,exceptions,28
mamey_tex_compact,hold_slack_ns,0.002678
mamey_tex_compact,max_delays_ns,10.909
mamey_tex_compact,period_ns,0.909
mamey_tex_compact,power_mw,68.0683
mamey_tex_compact,setup_slack_ns,0.029153
mamey_tex_compact,synth_cells,43119
mamey_tex_compact,timed_endpoints,17932
mamey_tex_compact,wire_length_um,256574
mamey_tex_eco,bench_cycles,76842
mamey_tex_eco,bench_quad_latency_cycles,18
mamey_tex_eco,bench_samples_per_kcycle,250
mamey_tex_eco,bench_stream_end_ns,69849
mamey_tex_eco,bench_stream_start_ns,67510
mamey_tex_eco,bench_texels_per_kcycle,1000
mamey_tex_eco,cell_area_um2,6307.24
mamey_tex_eco,core_area_um2,20920.7
mamey_tex_eco,die_area_um2,22200.4
mamey_tex_eco,die_aspect_ratio,1.3
mamey_tex_eco,excepted_endpoints,1980
mamey_tex_eco,exceptions,28
mamey_tex_eco,hold_slack_ns,0.004468
mamey_tex_eco,max_delays_ns,10.909
mamey_tex_eco,period_ns,0.909
mamey_tex_eco,power_mw,68.1345
mamey_tex_eco,setup_slack_ns,0.012254
mamey_tex_eco,synth_cells,43699
mamey_tex_eco,timed_endpoints,17932
mamey_tex_eco,wire_length_um,262770
