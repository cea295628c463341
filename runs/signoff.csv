name,figure,value
conduit_icg,bench_cycles,3974
conduit_icg,bench_delta_run_writes_per_kcycle,2000
conduit_icg,bench_delta_scattered_writes_per_kcycle,2000
conduit_icg,bench_delta_stride16_writes_per_kcycle,2000
conduit_icg,bench_draws_per_kcycle,1000
conduit_icg,bench_invalidate_wait_cycles,21
conduit_icg,bench_latency_cycles,15
conduit_icg,bench_latency_ends_cycles,15
conduit_icg,bench_latency_invalidate_cycles,14
conduit_icg,bench_latency_streams_cycles,16
conduit_icg,bench_reset_invalidate_ack_cycles,5
conduit_icg,bench_reset_invalidate_desc_ready_cycles,0
conduit_icg,bench_reset_reload_cycles,6
conduit_icg,bench_short_draws_per_kcycle,988
conduit_icg,bench_short_latency_cycles,14
conduit_icg,bench_short_offsets_draws_per_kcycle,969
conduit_icg,bench_short_offsets_latency_cycles,14
conduit_icg,cell_area_um2,13662.9
conduit_icg,core_area_um2,28349.2
conduit_icg,die_area_um2,29863
conduit_icg,excepted_endpoints,1380
conduit_icg,exceptions,8
conduit_icg,hold_slack_ns,0.0034
conduit_icg,max_delays_ns,1.25
conduit_icg,period_ns,1.25
conduit_icg,power_mw,132.341
conduit_icg,setup_slack_ns,0.091203
conduit_icg,synth_cells,83742
conduit_icg,timed_endpoints,59060
conduit_icg,wire_length_um,513704
