name,figure,value
numbat_tm-base,bench_append_freed_tail_collisions,2
numbat_tm-base,bench_backlog1_dequeues_per_kcycle,499.5
numbat_tm-base,bench_backlog1_length63_dequeues_per_kcycle,500
numbat_tm-base,bench_backlog1_quantum1518_dequeues_per_kcycle,499.5
numbat_tm-base,bench_backlog1_quantum1518_length63_dequeues_per_kcycle,500
numbat_tm-base,bench_backlog2_dequeues_per_kcycle,500
numbat_tm-base,bench_backlog2_quantum100_100_length60_60_dequeues_per_kcycle,454.5
numbat_tm-base,bench_backlog2_quantum100_350_length60_90_dequeues_per_kcycle,471.5
numbat_tm-base,bench_backlog2_quantum100_64_length60_64_dequeues_per_kcycle,421
numbat_tm-base,bench_backlog2_quantum1518_dequeues_per_kcycle,500
numbat_tm-base,bench_backlog3_dequeues_per_kcycle,500
numbat_tm-base,bench_backlog3_quantum1518_dequeues_per_kcycle,500
numbat_tm-base,bench_backlog4_dequeues_per_kcycle,500
numbat_tm-base,bench_backlog4_quantum1518_dequeues_per_kcycle,500
numbat_tm-base,bench_backlog64_dequeues_per_kcycle,500
numbat_tm-base,bench_backlog64_quantum1518_dequeues_per_kcycle,500
numbat_tm-base,bench_copies_per_kcycle,1000
numbat_tm-base,bench_dequeues_per_kcycle,500
numbat_tm-base,bench_drained_pool_copies_per_kcycle,1000
numbat_tm-base,bench_drr_writeback_fixup_cases,4
numbat_tm-base,bench_long_visit_sweep_longest_cycles,3720
numbat_tm-base,bench_long_visit_sweep_longest_ticks,1177
numbat_tm-base,bench_long_visit_sweeps,18
numbat_tm-base,bench_long_visit_sweeps_without_credit,5
numbat_tm-base,bench_multicast_appended_copy0_latency_cycles,10
numbat_tm-base,bench_multicast_appended_copy1_latency_cycles,12
numbat_tm-base,bench_multicast_appended_copy2_latency_cycles,13
numbat_tm-base,bench_multicast_appended_copy3_latency_cycles,14
numbat_tm-base,bench_multicast_appended_copy4_latency_cycles,16
numbat_tm-base,bench_multicast_appended_copy5_latency_cycles,18
numbat_tm-base,bench_multicast_appended_copy6_latency_cycles,19
numbat_tm-base,bench_multicast_appended_copy7_latency_cycles,20
numbat_tm-base,bench_multicast_copy0_latency_cycles,10
numbat_tm-base,bench_multicast_copy1_latency_cycles,12
numbat_tm-base,bench_multicast_copy2_latency_cycles,13
numbat_tm-base,bench_multicast_copy3_latency_cycles,14
numbat_tm-base,bench_multicast_copy4_latency_cycles,15
numbat_tm-base,bench_multicast_copy5_latency_cycles,16
numbat_tm-base,bench_multicast_copy6_latency_cycles,17
numbat_tm-base,bench_multicast_copy7_latency_cycles,18
numbat_tm-base,bench_multicast_dropped_copy0_latency_cycles,10
numbat_tm-base,bench_multicast_dropped_copy1_latency_cycles,12
numbat_tm-base,bench_multicast_dropped_copy2_latency_cycles,13
numbat_tm-base,bench_multicast_dropped_copy3_latency_cycles,14
numbat_tm-base,bench_multicast_dropped_copy4_latency_cycles,15
numbat_tm-base,bench_multicast_dropped_copy5_latency_cycles,16
numbat_tm-base,bench_multicast_dropped_copy6_latency_cycles,17
numbat_tm-base,bench_multicast_dropped_copy7_latency_cycles,18
numbat_tm-base,bench_multicast_group16_copy0_latency_cycles,10
numbat_tm-base,bench_multicast_group16_copy10_latency_cycles,22
numbat_tm-base,bench_multicast_group16_copy11_latency_cycles,23
numbat_tm-base,bench_multicast_group16_copy12_latency_cycles,24
numbat_tm-base,bench_multicast_group16_copy13_latency_cycles,25
numbat_tm-base,bench_multicast_group16_copy14_latency_cycles,28
numbat_tm-base,bench_multicast_group16_copy15_latency_cycles,26
numbat_tm-base,bench_multicast_group16_copy1_latency_cycles,12
numbat_tm-base,bench_multicast_group16_copy2_latency_cycles,13
numbat_tm-base,bench_multicast_group16_copy3_latency_cycles,14
numbat_tm-base,bench_multicast_group16_copy4_latency_cycles,15
numbat_tm-base,bench_multicast_group16_copy5_latency_cycles,16
numbat_tm-base,bench_multicast_group16_copy6_latency_cycles,17
numbat_tm-base,bench_multicast_group16_copy7_latency_cycles,18
numbat_tm-base,bench_multicast_group16_copy8_latency_cycles,19
numbat_tm-base,bench_multicast_group16_copy9_latency_cycles,21
numbat_tm-base,bench_multicast_idle_copies_per_kcycle,1000
numbat_tm-base,bench_multicast_ineligible_copy0_latency_cycles,10
numbat_tm-base,bench_multicast_ineligible_copy1_latency_cycles,12
numbat_tm-base,bench_multicast_ineligible_copy2_latency_cycles,13
numbat_tm-base,bench_multicast_ineligible_copy3_latency_cycles,14
numbat_tm-base,bench_multicast_ineligible_copy4_latency_cycles,15
numbat_tm-base,bench_multicast_ineligible_copy5_latency_cycles,16
numbat_tm-base,bench_multicast_ineligible_copy6_latency_cycles,17
numbat_tm-base,bench_multicast_ineligible_copy7_latency_cycles,18
numbat_tm-base,bench_multicast_repeated_copy0_latency_cycles,10
numbat_tm-base,bench_multicast_repeated_copy1_latency_cycles,12
numbat_tm-base,bench_multicast_repeated_copy3_latency_cycles,14
numbat_tm-base,bench_multicast_repeated_copy4_latency_cycles,16
numbat_tm-base,bench_multicast_repeated_copy6_latency_cycles,17
numbat_tm-base,bench_multicast_repeated_copy7_latency_cycles,18
numbat_tm-base,bench_multicast_short_quantum_copy0_latency_cycles,10
numbat_tm-base,bench_multicast_short_quantum_copy1_latency_cycles,12
numbat_tm-base,bench_multicast_short_quantum_copy2_latency_cycles,13
numbat_tm-base,bench_multicast_short_quantum_copy4_latency_cycles,16
numbat_tm-base,bench_multicast_short_quantum_copy5_latency_cycles,18
numbat_tm-base,bench_multicast_short_quantum_copy6_latency_cycles,19
numbat_tm-base,bench_multicast_short_quantum_copy7_latency_cycles,20
numbat_tm-base,bench_overload_copies_per_kcycle,1000.9
numbat_tm-base,bench_pool_full_copies_per_kcycle,1000
numbat_tm-base,bench_quantum100_dequeues_per_kcycle,500
numbat_tm-base,bench_unicast_latency_cycles,9
numbat_tm-base,cell_area_um2,549306
numbat_tm-base,core_area_um2,6.84593e+06
numbat_tm-base,die_area_um2,6.9648e+06
numbat_tm-base,excepted_endpoints,146
numbat_tm-base,exceptions,16
numbat_tm-base,hold_slack_ns,-0.050267
numbat_tm-base,max_delays_ns,12.66
numbat_tm-base,period_ns,12.66
numbat_tm-base,power_mw,191.555
numbat_tm-base,setup_slack_ns,-0.729717
numbat_tm-base,synth_cells,49422
numbat_tm-base,timed_endpoints,30968
numbat_tm-base,wire_length_um,5.20983e+06
numbat_tm-d35a,bench_append_freed_tail_collisions,2
numbat_tm-d35a,bench_backlog1_dequeues_per_kcycle,499.5
numbat_tm-d35a,bench_backlog1_length63_dequeues_per_kcycle,500
numbat_tm-d35a,bench_backlog1_quantum1518_dequeues_per_kcycle,499.5
numbat_tm-d35a,bench_backlog1_quantum1518_length63_dequeues_per_kcycle,500
numbat_tm-d35a,bench_backlog2_dequeues_per_kcycle,500
numbat_tm-d35a,bench_backlog2_quantum100_100_length60_60_dequeues_per_kcycle,454.5
numbat_tm-d35a,bench_backlog2_quantum100_350_length60_90_dequeues_per_kcycle,471.5
numbat_tm-d35a,bench_backlog2_quantum100_64_length60_64_dequeues_per_kcycle,421
numbat_tm-d35a,bench_backlog2_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35a,bench_backlog3_dequeues_per_kcycle,500
numbat_tm-d35a,bench_backlog3_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35a,bench_backlog4_dequeues_per_kcycle,500
numbat_tm-d35a,bench_backlog4_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35a,bench_backlog64_dequeues_per_kcycle,500
numbat_tm-d35a,bench_backlog64_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35a,bench_copies_per_kcycle,1000
numbat_tm-d35a,bench_dequeues_per_kcycle,500
numbat_tm-d35a,bench_drained_pool_copies_per_kcycle,1000
numbat_tm-d35a,bench_drr_writeback_fixup_cases,4
numbat_tm-d35a,bench_long_visit_sweep_longest_cycles,3720
numbat_tm-d35a,bench_long_visit_sweep_longest_ticks,1177
numbat_tm-d35a,bench_long_visit_sweeps,18
numbat_tm-d35a,bench_long_visit_sweeps_without_credit,5
numbat_tm-d35a,bench_multicast_appended_copy0_latency_cycles,10
numbat_tm-d35a,bench_multicast_appended_copy1_latency_cycles,12
numbat_tm-d35a,bench_multicast_appended_copy2_latency_cycles,13
numbat_tm-d35a,bench_multicast_appended_copy3_latency_cycles,14
numbat_tm-d35a,bench_multicast_appended_copy4_latency_cycles,16
numbat_tm-d35a,bench_multicast_appended_copy5_latency_cycles,18
numbat_tm-d35a,bench_multicast_appended_copy6_latency_cycles,19
numbat_tm-d35a,bench_multicast_appended_copy7_latency_cycles,20
numbat_tm-d35a,bench_multicast_copy0_latency_cycles,10
numbat_tm-d35a,bench_multicast_copy1_latency_cycles,12
numbat_tm-d35a,bench_multicast_copy2_latency_cycles,13
numbat_tm-d35a,bench_multicast_copy3_latency_cycles,14
numbat_tm-d35a,bench_multicast_copy4_latency_cycles,15
numbat_tm-d35a,bench_multicast_copy5_latency_cycles,16
numbat_tm-d35a,bench_multicast_copy6_latency_cycles,17
numbat_tm-d35a,bench_multicast_copy7_latency_cycles,18
numbat_tm-d35a,bench_multicast_dropped_copy0_latency_cycles,10
numbat_tm-d35a,bench_multicast_dropped_copy1_latency_cycles,12
numbat_tm-d35a,bench_multicast_dropped_copy2_latency_cycles,13
numbat_tm-d35a,bench_multicast_dropped_copy3_latency_cycles,14
numbat_tm-d35a,bench_multicast_dropped_copy4_latency_cycles,15
numbat_tm-d35a,bench_multicast_dropped_copy5_latency_cycles,16
numbat_tm-d35a,bench_multicast_dropped_copy6_latency_cycles,17
numbat_tm-d35a,bench_multicast_dropped_copy7_latency_cycles,18
numbat_tm-d35a,bench_multicast_group16_copy0_latency_cycles,10
numbat_tm-d35a,bench_multicast_group16_copy10_latency_cycles,22
numbat_tm-d35a,bench_multicast_group16_copy11_latency_cycles,23
numbat_tm-d35a,bench_multicast_group16_copy12_latency_cycles,24
numbat_tm-d35a,bench_multicast_group16_copy13_latency_cycles,25
numbat_tm-d35a,bench_multicast_group16_copy14_latency_cycles,28
numbat_tm-d35a,bench_multicast_group16_copy15_latency_cycles,26
numbat_tm-d35a,bench_multicast_group16_copy1_latency_cycles,12
numbat_tm-d35a,bench_multicast_group16_copy2_latency_cycles,13
numbat_tm-d35a,bench_multicast_group16_copy3_latency_cycles,14
numbat_tm-d35a,bench_multicast_group16_copy4_latency_cycles,15
numbat_tm-d35a,bench_multicast_group16_copy5_latency_cycles,16
numbat_tm-d35a,bench_multicast_group16_copy6_latency_cycles,17
numbat_tm-d35a,bench_multicast_group16_copy7_latency_cycles,18
numbat_tm-d35a,bench_multicast_group16_copy8_latency_cycles,19
numbat_tm-d35a,bench_multicast_group16_copy9_latency_cycles,21
numbat_tm-d35a,bench_multicast_idle_copies_per_kcycle,1000
numbat_tm-d35a,bench_multicast_ineligible_copy0_latency_cycles,10
numbat_tm-d35a,bench_multicast_ineligible_copy1_latency_cycles,12
numbat_tm-d35a,bench_multicast_ineligible_copy2_latency_cycles,13
numbat_tm-d35a,bench_multicast_ineligible_copy3_latency_cycles,14
numbat_tm-d35a,bench_multicast_ineligible_copy4_latency_cycles,15
numbat_tm-d35a,bench_multicast_ineligible_copy5_latency_cycles,16
numbat_tm-d35a,bench_multicast_ineligible_copy6_latency_cycles,17
numbat_tm-d35a,bench_multicast_ineligible_copy7_latency_cycles,18
numbat_tm-d35a,bench_multicast_repeated_copy0_latency_cycles,10
numbat_tm-d35a,bench_multicast_repeated_copy1_latency_cycles,12
numbat_tm-d35a,bench_multicast_repeated_copy3_latency_cycles,14
numbat_tm-d35a,bench_multicast_repeated_copy4_latency_cycles,16
numbat_tm-d35a,bench_multicast_repeated_copy6_latency_cycles,17
numbat_tm-d35a,bench_multicast_repeated_copy7_latency_cycles,18
numbat_tm-d35a,bench_multicast_short_quantum_copy0_latency_cycles,10
numbat_tm-d35a,bench_multicast_short_quantum_copy1_latency_cycles,12
numbat_tm-d35a,bench_multicast_short_quantum_copy2_latency_cycles,13
numbat_tm-d35a,bench_multicast_short_quantum_copy4_latency_cycles,16
numbat_tm-d35a,bench_multicast_short_quantum_copy5_latency_cycles,18
numbat_tm-d35a,bench_multicast_short_quantum_copy6_latency_cycles,19
numbat_tm-d35a,bench_multicast_short_quantum_copy7_latency_cycles,20
numbat_tm-d35a,bench_overload_copies_per_kcycle,1000.9
numbat_tm-d35a,bench_pool_full_copies_per_kcycle,1000
numbat_tm-d35a,bench_quantum100_dequeues_per_kcycle,500
numbat_tm-d35a,bench_unicast_latency_cycles,9
numbat_tm-d35a,cell_area_um2,563286
numbat_tm-d35a,core_area_um2,6.84593e+06
numbat_tm-d35a,die_area_um2,6.9648e+06
numbat_tm-d35a,excepted_endpoints,144
numbat_tm-d35a,exceptions,16
numbat_tm-d35a,hold_slack_ns,0.012419
numbat_tm-d35a,max_delays_ns,12.66
numbat_tm-d35a,period_ns,12.66
numbat_tm-d35a,power_mw,193.586
numbat_tm-d35a,setup_slack_ns,-0.656259
numbat_tm-d35a,synth_cells,49422
numbat_tm-d35a,timed_endpoints,30967
numbat_tm-d35a,wire_length_um,5.63668e+06
numbat_tm-d35c,bench_append_freed_tail_collisions,2
numbat_tm-d35c,bench_backlog1_dequeues_per_kcycle,499.5
numbat_tm-d35c,bench_backlog1_length63_dequeues_per_kcycle,500
numbat_tm-d35c,bench_backlog1_quantum1518_dequeues_per_kcycle,499.5
numbat_tm-d35c,bench_backlog1_quantum1518_length63_dequeues_per_kcycle,500
numbat_tm-d35c,bench_backlog2_dequeues_per_kcycle,500
numbat_tm-d35c,bench_backlog2_quantum100_100_length60_60_dequeues_per_kcycle,454.5
numbat_tm-d35c,bench_backlog2_quantum100_350_length60_90_dequeues_per_kcycle,471.5
numbat_tm-d35c,bench_backlog2_quantum100_64_length60_64_dequeues_per_kcycle,421
numbat_tm-d35c,bench_backlog2_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35c,bench_backlog3_dequeues_per_kcycle,500
numbat_tm-d35c,bench_backlog3_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35c,bench_backlog4_dequeues_per_kcycle,500
numbat_tm-d35c,bench_backlog4_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35c,bench_backlog64_dequeues_per_kcycle,500
numbat_tm-d35c,bench_backlog64_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35c,bench_copies_per_kcycle,1000
numbat_tm-d35c,bench_dequeues_per_kcycle,500
numbat_tm-d35c,bench_drained_pool_copies_per_kcycle,1000
numbat_tm-d35c,bench_drr_writeback_fixup_cases,4
numbat_tm-d35c,bench_long_visit_sweep_longest_cycles,3720
numbat_tm-d35c,bench_long_visit_sweep_longest_ticks,1177
numbat_tm-d35c,bench_long_visit_sweeps,18
numbat_tm-d35c,bench_long_visit_sweeps_without_credit,5
numbat_tm-d35c,bench_multicast_appended_copy0_latency_cycles,10
numbat_tm-d35c,bench_multicast_appended_copy1_latency_cycles,12
numbat_tm-d35c,bench_multicast_appended_copy2_latency_cycles,13
numbat_tm-d35c,bench_multicast_appended_copy3_latency_cycles,14
numbat_tm-d35c,bench_multicast_appended_copy4_latency_cycles,16
numbat_tm-d35c,bench_multicast_appended_copy5_latency_cycles,18
numbat_tm-d35c,bench_multicast_appended_copy6_latency_cycles,19
numbat_tm-d35c,bench_multicast_appended_copy7_latency_cycles,20
numbat_tm-d35c,bench_multicast_copy0_latency_cycles,10
numbat_tm-d35c,bench_multicast_copy1_latency_cycles,12
numbat_tm-d35c,bench_multicast_copy2_latency_cycles,13
numbat_tm-d35c,bench_multicast_copy3_latency_cycles,14
numbat_tm-d35c,bench_multicast_copy4_latency_cycles,15
numbat_tm-d35c,bench_multicast_copy5_latency_cycles,16
numbat_tm-d35c,bench_multicast_copy6_latency_cycles,17
numbat_tm-d35c,bench_multicast_copy7_latency_cycles,18
numbat_tm-d35c,bench_multicast_dropped_copy0_latency_cycles,10
numbat_tm-d35c,bench_multicast_dropped_copy1_latency_cycles,12
numbat_tm-d35c,bench_multicast_dropped_copy2_latency_cycles,13
numbat_tm-d35c,bench_multicast_dropped_copy3_latency_cycles,14
numbat_tm-d35c,bench_multicast_dropped_copy4_latency_cycles,15
numbat_tm-d35c,bench_multicast_dropped_copy5_latency_cycles,16
numbat_tm-d35c,bench_multicast_dropped_copy6_latency_cycles,17
numbat_tm-d35c,bench_multicast_dropped_copy7_latency_cycles,18
numbat_tm-d35c,bench_multicast_group16_copy0_latency_cycles,10
numbat_tm-d35c,bench_multicast_group16_copy10_latency_cycles,22
numbat_tm-d35c,bench_multicast_group16_copy11_latency_cycles,23
numbat_tm-d35c,bench_multicast_group16_copy12_latency_cycles,24
numbat_tm-d35c,bench_multicast_group16_copy13_latency_cycles,25
numbat_tm-d35c,bench_multicast_group16_copy14_latency_cycles,28
numbat_tm-d35c,bench_multicast_group16_copy15_latency_cycles,26
numbat_tm-d35c,bench_multicast_group16_copy1_latency_cycles,12
numbat_tm-d35c,bench_multicast_group16_copy2_latency_cycles,13
numbat_tm-d35c,bench_multicast_group16_copy3_latency_cycles,14
numbat_tm-d35c,bench_multicast_group16_copy4_latency_cycles,15
numbat_tm-d35c,bench_multicast_group16_copy5_latency_cycles,16
numbat_tm-d35c,bench_multicast_group16_copy6_latency_cycles,17
numbat_tm-d35c,bench_multicast_group16_copy7_latency_cycles,18
numbat_tm-d35c,bench_multicast_group16_copy8_latency_cycles,19
numbat_tm-d35c,bench_multicast_group16_copy9_latency_cycles,21
numbat_tm-d35c,bench_multicast_idle_copies_per_kcycle,1000
numbat_tm-d35c,bench_multicast_ineligible_copy0_latency_cycles,10
numbat_tm-d35c,bench_multicast_ineligible_copy1_latency_cycles,12
numbat_tm-d35c,bench_multicast_ineligible_copy2_latency_cycles,13
numbat_tm-d35c,bench_multicast_ineligible_copy3_latency_cycles,14
numbat_tm-d35c,bench_multicast_ineligible_copy4_latency_cycles,15
numbat_tm-d35c,bench_multicast_ineligible_copy5_latency_cycles,16
numbat_tm-d35c,bench_multicast_ineligible_copy6_latency_cycles,17
numbat_tm-d35c,bench_multicast_ineligible_copy7_latency_cycles,18
numbat_tm-d35c,bench_multicast_repeated_copy0_latency_cycles,10
numbat_tm-d35c,bench_multicast_repeated_copy1_latency_cycles,12
numbat_tm-d35c,bench_multicast_repeated_copy3_latency_cycles,14
numbat_tm-d35c,bench_multicast_repeated_copy4_latency_cycles,16
numbat_tm-d35c,bench_multicast_repeated_copy6_latency_cycles,17
numbat_tm-d35c,bench_multicast_repeated_copy7_latency_cycles,18
numbat_tm-d35c,bench_multicast_short_quantum_copy0_latency_cycles,10
numbat_tm-d35c,bench_multicast_short_quantum_copy1_latency_cycles,12
numbat_tm-d35c,bench_multicast_short_quantum_copy2_latency_cycles,13
numbat_tm-d35c,bench_multicast_short_quantum_copy4_latency_cycles,16
numbat_tm-d35c,bench_multicast_short_quantum_copy5_latency_cycles,18
numbat_tm-d35c,bench_multicast_short_quantum_copy6_latency_cycles,19
numbat_tm-d35c,bench_multicast_short_quantum_copy7_latency_cycles,20
numbat_tm-d35c,bench_overload_copies_per_kcycle,1000.9
numbat_tm-d35c,bench_pool_full_copies_per_kcycle,1000
numbat_tm-d35c,bench_quantum100_dequeues_per_kcycle,500
numbat_tm-d35c,bench_unicast_latency_cycles,9
numbat_tm-d35c,cell_area_um2,562163
numbat_tm-d35c,core_area_um2,6.84593e+06
numbat_tm-d35c,die_area_um2,6.9648e+06
numbat_tm-d35c,excepted_endpoints,126
numbat_tm-d35c,exceptions,16
numbat_tm-d35c,hold_slack_ns,0.015175
numbat_tm-d35c,max_delays_ns,12.66
numbat_tm-d35c,period_ns,12.66
numbat_tm-d35c,power_mw,193.595
numbat_tm-d35c,setup_slack_ns,-1.04454
numbat_tm-d35c,synth_cells,49422
numbat_tm-d35c,timed_endpoints,30958
numbat_tm-d35c,wire_length_um,5.62452e+06
numbat_tm-d35e,bench_append_freed_tail_collisions,2
numbat_tm-d35e,bench_backlog1_dequeues_per_kcycle,499.5
numbat_tm-d35e,bench_backlog1_length63_dequeues_per_kcycle,500
numbat_tm-d35e,bench_backlog1_quantum1518_dequeues_per_kcycle,499.5
numbat_tm-d35e,bench_backlog1_quantum1518_length63_dequeues_per_kcycle,500
numbat_tm-d35e,bench_backlog2_dequeues_per_kcycle,500
numbat_tm-d35e,bench_backlog2_quantum100_100_length60_60_dequeues_per_kcycle,454.5
numbat_tm-d35e,bench_backlog2_quantum100_350_length60_90_dequeues_per_kcycle,471.5
numbat_tm-d35e,bench_backlog2_quantum100_64_length60_64_dequeues_per_kcycle,421
numbat_tm-d35e,bench_backlog2_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35e,bench_backlog3_dequeues_per_kcycle,500
numbat_tm-d35e,bench_backlog3_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35e,bench_backlog4_dequeues_per_kcycle,500
numbat_tm-d35e,bench_backlog4_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35e,bench_backlog64_dequeues_per_kcycle,500
numbat_tm-d35e,bench_backlog64_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35e,bench_copies_per_kcycle,1000
numbat_tm-d35e,bench_dequeues_per_kcycle,500
numbat_tm-d35e,bench_drained_pool_copies_per_kcycle,1000
numbat_tm-d35e,bench_drr_writeback_fixup_cases,4
numbat_tm-d35e,bench_long_visit_sweep_longest_cycles,3720
numbat_tm-d35e,bench_long_visit_sweep_longest_ticks,1177
numbat_tm-d35e,bench_long_visit_sweeps,18
numbat_tm-d35e,bench_long_visit_sweeps_without_credit,5
numbat_tm-d35e,bench_multicast_appended_copy0_latency_cycles,10
numbat_tm-d35e,bench_multicast_appended_copy1_latency_cycles,12
numbat_tm-d35e,bench_multicast_appended_copy2_latency_cycles,13
numbat_tm-d35e,bench_multicast_appended_copy3_latency_cycles,14
numbat_tm-d35e,bench_multicast_appended_copy4_latency_cycles,16
numbat_tm-d35e,bench_multicast_appended_copy5_latency_cycles,18
numbat_tm-d35e,bench_multicast_appended_copy6_latency_cycles,19
numbat_tm-d35e,bench_multicast_appended_copy7_latency_cycles,20
numbat_tm-d35e,bench_multicast_copy0_latency_cycles,10
numbat_tm-d35e,bench_multicast_copy1_latency_cycles,12
numbat_tm-d35e,bench_multicast_copy2_latency_cycles,13
numbat_tm-d35e,bench_multicast_copy3_latency_cycles,14
numbat_tm-d35e,bench_multicast_copy4_latency_cycles,15
numbat_tm-d35e,bench_multicast_copy5_latency_cycles,16
numbat_tm-d35e,bench_multicast_copy6_latency_cycles,17
numbat_tm-d35e,bench_multicast_copy7_latency_cycles,18
numbat_tm-d35e,bench_multicast_dropped_copy0_latency_cycles,10
numbat_tm-d35e,bench_multicast_dropped_copy1_latency_cycles,12
numbat_tm-d35e,bench_multicast_dropped_copy2_latency_cycles,13
numbat_tm-d35e,bench_multicast_dropped_copy3_latency_cycles,14
numbat_tm-d35e,bench_multicast_dropped_copy4_latency_cycles,15
numbat_tm-d35e,bench_multicast_dropped_copy5_latency_cycles,16
numbat_tm-d35e,bench_multicast_dropped_copy6_latency_cycles,17
numbat_tm-d35e,bench_multicast_dropped_copy7_latency_cycles,18
numbat_tm-d35e,bench_multicast_group16_copy0_latency_cycles,10
numbat_tm-d35e,bench_multicast_group16_copy10_latency_cycles,22
numbat_tm-d35e,bench_multicast_group16_copy11_latency_cycles,23
numbat_tm-d35e,bench_multicast_group16_copy12_latency_cycles,24
numbat_tm-d35e,bench_multicast_group16_copy13_latency_cycles,25
numbat_tm-d35e,bench_multicast_group16_copy14_latency_cycles,28
numbat_tm-d35e,bench_multicast_group16_copy15_latency_cycles,26
numbat_tm-d35e,bench_multicast_group16_copy1_latency_cycles,12
numbat_tm-d35e,bench_multicast_group16_copy2_latency_cycles,13
numbat_tm-d35e,bench_multicast_group16_copy3_latency_cycles,14
numbat_tm-d35e,bench_multicast_group16_copy4_latency_cycles,15
numbat_tm-d35e,bench_multicast_group16_copy5_latency_cycles,16
numbat_tm-d35e,bench_multicast_group16_copy6_latency_cycles,17
numbat_tm-d35e,bench_multicast_group16_copy7_latency_cycles,18
numbat_tm-d35e,bench_multicast_group16_copy8_latency_cycles,19
numbat_tm-d35e,bench_multicast_group16_copy9_latency_cycles,21
numbat_tm-d35e,bench_multicast_idle_copies_per_kcycle,1000
numbat_tm-d35e,bench_multicast_ineligible_copy0_latency_cycles,10
numbat_tm-d35e,bench_multicast_ineligible_copy1_latency_cycles,12
numbat_tm-d35e,bench_multicast_ineligible_copy2_latency_cycles,13
numbat_tm-d35e,bench_multicast_ineligible_copy3_latency_cycles,14
numbat_tm-d35e,bench_multicast_ineligible_copy4_latency_cycles,15
numbat_tm-d35e,bench_multicast_ineligible_copy5_latency_cycles,16
numbat_tm-d35e,bench_multicast_ineligible_copy6_latency_cycles,17
numbat_tm-d35e,bench_multicast_ineligible_copy7_latency_cycles,18
numbat_tm-d35e,bench_multicast_repeated_copy0_latency_cycles,10
numbat_tm-d35e,bench_multicast_repeated_copy1_latency_cycles,12
numbat_tm-d35e,bench_multicast_repeated_copy3_latency_cycles,14
numbat_tm-d35e,bench_multicast_repeated_copy4_latency_cycles,16
numbat_tm-d35e,bench_multicast_repeated_copy6_latency_cycles,17
numbat_tm-d35e,bench_multicast_repeated_copy7_latency_cycles,18
numbat_tm-d35e,bench_multicast_short_quantum_copy0_latency_cycles,10
numbat_tm-d35e,bench_multicast_short_quantum_copy1_latency_cycles,12
numbat_tm-d35e,bench_multicast_short_quantum_copy2_latency_cycles,13
numbat_tm-d35e,bench_multicast_short_quantum_copy4_latency_cycles,16
numbat_tm-d35e,bench_multicast_short_quantum_copy5_latency_cycles,18
numbat_tm-d35e,bench_multicast_short_quantum_copy6_latency_cycles,19
numbat_tm-d35e,bench_multicast_short_quantum_copy7_latency_cycles,20
numbat_tm-d35e,bench_overload_copies_per_kcycle,1000.9
numbat_tm-d35e,bench_pool_full_copies_per_kcycle,1000
numbat_tm-d35e,bench_quantum100_dequeues_per_kcycle,500
numbat_tm-d35e,bench_unicast_latency_cycles,9
numbat_tm-d35e,cell_area_um2,566074
numbat_tm-d35e,core_area_um2,6.84593e+06
numbat_tm-d35e,die_area_um2,6.9648e+06
numbat_tm-d35e,excepted_endpoints,126
numbat_tm-d35e,exceptions,16
numbat_tm-d35e,hold_slack_ns,0.007572
numbat_tm-d35e,max_delays_ns,12.66
numbat_tm-d35e,period_ns,12.66
numbat_tm-d35e,power_mw,194.111
numbat_tm-d35e,setup_slack_ns,-0.297685
numbat_tm-d35e,synth_cells,49422
numbat_tm-d35e,timed_endpoints,30958
numbat_tm-d35e,wire_length_um,5.62621e+06
numbat_tm-d35f,bench_append_freed_tail_collisions,2
numbat_tm-d35f,bench_backlog1_dequeues_per_kcycle,499.5
numbat_tm-d35f,bench_backlog1_length63_dequeues_per_kcycle,500
numbat_tm-d35f,bench_backlog1_quantum1518_dequeues_per_kcycle,499.5
numbat_tm-d35f,bench_backlog1_quantum1518_length63_dequeues_per_kcycle,500
numbat_tm-d35f,bench_backlog2_dequeues_per_kcycle,500
numbat_tm-d35f,bench_backlog2_quantum100_100_length60_60_dequeues_per_kcycle,454.5
numbat_tm-d35f,bench_backlog2_quantum100_350_length60_90_dequeues_per_kcycle,471.5
numbat_tm-d35f,bench_backlog2_quantum100_64_length60_64_dequeues_per_kcycle,421
numbat_tm-d35f,bench_backlog2_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35f,bench_backlog3_dequeues_per_kcycle,500
numbat_tm-d35f,bench_backlog3_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35f,bench_backlog4_dequeues_per_kcycle,500
numbat_tm-d35f,bench_backlog4_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35f,bench_backlog64_dequeues_per_kcycle,500
numbat_tm-d35f,bench_backlog64_quantum1518_dequeues_per_kcycle,500
numbat_tm-d35f,bench_copies_per_kcycle,1000
numbat_tm-d35f,bench_dequeues_per_kcycle,500
numbat_tm-d35f,bench_drained_pool_copies_per_kcycle,1000
numbat_tm-d35f,bench_drr_writeback_fixup_cases,4
numbat_tm-d35f,bench_long_visit_sweep_longest_cycles,3720
numbat_tm-d35f,bench_long_visit_sweep_longest_ticks,1177
numbat_tm-d35f,bench_long_visit_sweeps,18
numbat_tm-d35f,bench_long_visit_sweeps_without_credit,5
numbat_tm-d35f,bench_multicast_appended_copy0_latency_cycles,10
numbat_tm-d35f,bench_multicast_appended_copy1_latency_cycles,12
numbat_tm-d35f,bench_multicast_appended_copy2_latency_cycles,13
numbat_tm-d35f,bench_multicast_appended_copy3_latency_cycles,14
numbat_tm-d35f,bench_multicast_appended_copy4_latency_cycles,16
numbat_tm-d35f,bench_multicast_appended_copy5_latency_cycles,18
numbat_tm-d35f,bench_multicast_appended_copy6_latency_cycles,19
numbat_tm-d35f,bench_multicast_appended_copy7_latency_cycles,20
numbat_tm-d35f,bench_multicast_copy0_latency_cycles,10
numbat_tm-d35f,bench_multicast_copy1_latency_cycles,12
numbat_tm-d35f,bench_multicast_copy2_latency_cycles,13
numbat_tm-d35f,bench_multicast_copy3_latency_cycles,14
numbat_tm-d35f,bench_multicast_copy4_latency_cycles,15
numbat_tm-d35f,bench_multicast_copy5_latency_cycles,16
numbat_tm-d35f,bench_multicast_copy6_latency_cycles,17
numbat_tm-d35f,bench_multicast_copy7_latency_cycles,18
numbat_tm-d35f,bench_multicast_dropped_copy0_latency_cycles,10
numbat_tm-d35f,bench_multicast_dropped_copy1_latency_cycles,12
numbat_tm-d35f,bench_multicast_dropped_copy2_latency_cycles,13
numbat_tm-d35f,bench_multicast_dropped_copy3_latency_cycles,14
numbat_tm-d35f,bench_multicast_dropped_copy4_latency_cycles,15
numbat_tm-d35f,bench_multicast_dropped_copy5_latency_cycles,16
numbat_tm-d35f,bench_multicast_dropped_copy6_latency_cycles,17
numbat_tm-d35f,bench_multicast_dropped_copy7_latency_cycles,18
numbat_tm-d35f,bench_multicast_group16_copy0_latency_cycles,10
numbat_tm-d35f,bench_multicast_group16_copy10_latency_cycles,22
numbat_tm-d35f,bench_multicast_group16_copy11_latency_cycles,23
numbat_tm-d35f,bench_multicast_group16_copy12_latency_cycles,24
numbat_tm-d35f,bench_multicast_group16_copy13_latency_cycles,25
numbat_tm-d35f,bench_multicast_group16_copy14_latency_cycles,28
numbat_tm-d35f,bench_multicast_group16_copy15_latency_cycles,26
numbat_tm-d35f,bench_multicast_group16_copy1_latency_cycles,12
numbat_tm-d35f,bench_multicast_group16_copy2_latency_cycles,13
numbat_tm-d35f,bench_multicast_group16_copy3_latency_cycles,14
numbat_tm-d35f,bench_multicast_group16_copy4_latency_cycles,15
numbat_tm-d35f,bench_multicast_group16_copy5_latency_cycles,16
numbat_tm-d35f,bench_multicast_group16_copy6_latency_cycles,17
numbat_tm-d35f,bench_multicast_group16_copy7_latency_cycles,18
numbat_tm-d35f,bench_multicast_group16_copy8_latency_cycles,19
numbat_tm-d35f,bench_multicast_group16_copy9_latency_cycles,21
numbat_tm-d35f,bench_multicast_idle_copies_per_kcycle,1000
numbat_tm-d35f,bench_multicast_ineligible_copy0_latency_cycles,10
numbat_tm-d35f,bench_multicast_ineligible_copy1_latency_cycles,12
numbat_tm-d35f,bench_multicast_ineligible_copy2_latency_cycles,13
numbat_tm-d35f,bench_multicast_ineligible_copy3_latency_cycles,14
numbat_tm-d35f,bench_multicast_ineligible_copy4_latency_cycles,15
numbat_tm-d35f,bench_multicast_ineligible_copy5_latency_cycles,16
numbat_tm-d35f,bench_multicast_ineligible_copy6_latency_cycles,17
numbat_tm-d35f,bench_multicast_ineligible_copy7_latency_cycles,18
numbat_tm-d35f,bench_multicast_repeated_copy0_latency_cycles,10
numbat_tm-d35f,bench_multicast_repeated_copy1_latency_cycles,12
numbat_tm-d35f,bench_multicast_repeated_copy3_latency_cycles,14
numbat_tm-d35f,bench_multicast_repeated_copy4_latency_cycles,16
numbat_tm-d35f,bench_multicast_repeated_copy6_latency_cycles,17
numbat_tm-d35f,bench_multicast_repeated_copy7_latency_cycles,18
numbat_tm-d35f,bench_multicast_short_quantum_copy0_latency_cycles,10
numbat_tm-d35f,bench_multicast_short_quantum_copy1_latency_cycles,12
numbat_tm-d35f,bench_multicast_short_quantum_copy2_latency_cycles,13
numbat_tm-d35f,bench_multicast_short_quantum_copy4_latency_cycles,16
numbat_tm-d35f,bench_multicast_short_quantum_copy5_latency_cycles,18
numbat_tm-d35f,bench_multicast_short_quantum_copy6_latency_cycles,19
numbat_tm-d35f,bench_multicast_short_quantum_copy7_latency_cycles,20
numbat_tm-d35f,bench_overload_copies_per_kcycle,1000.9
numbat_tm-d35f,bench_pool_full_copies_per_kcycle,1000
numbat_tm-d35f,bench_quantum100_dequeues_per_kcycle,500
numbat_tm-d35f,bench_unicast_latency_cycles,9
numbat_tm-d35f,cell_area_um2,567292
numbat_tm-d35f,core_area_um2,6.84593e+06
numbat_tm-d35f,die_area_um2,6.9648e+06
numbat_tm-d35f,excepted_endpoints,126
numbat_tm-d35f,exceptions,16
numbat_tm-d35f,hold_slack_ns,0.00386
numbat_tm-d35f,max_delays_ns,12.66
numbat_tm-d35f,period_ns,12.66
numbat_tm-d35f,power_mw,194.21
numbat_tm-d35f,setup_slack_ns,-0.283364
numbat_tm-d35f,synth_cells,49422
numbat_tm-d35f,timed_endpoints,30958
numbat_tm-d35f,wire_length_um,5.62579e+06
numbat_tm-r10n,bench_append_freed_tail_collisions,2
numbat_tm-r10n,bench_backlog1_dequeues_per_kcycle,499.5
numbat_tm-r10n,bench_backlog1_length63_dequeues_per_kcycle,500
numbat_tm-r10n,bench_backlog1_quantum1518_dequeues_per_kcycle,499.5
numbat_tm-r10n,bench_backlog1_quantum1518_length63_dequeues_per_kcycle,500
numbat_tm-r10n,bench_backlog2_dequeues_per_kcycle,500
numbat_tm-r10n,bench_backlog2_quantum100_100_length60_60_dequeues_per_kcycle,454.5
numbat_tm-r10n,bench_backlog2_quantum100_350_length60_90_dequeues_per_kcycle,471.5
numbat_tm-r10n,bench_backlog2_quantum100_64_length60_64_dequeues_per_kcycle,421
numbat_tm-r10n,bench_backlog2_quantum1518_dequeues_per_kcycle,500
numbat_tm-r10n,bench_backlog3_dequeues_per_kcycle,500
numbat_tm-r10n,bench_backlog3_quantum1518_dequeues_per_kcycle,500
numbat_tm-r10n,bench_backlog4_dequeues_per_kcycle,500
numbat_tm-r10n,bench_backlog4_quantum1518_dequeues_per_kcycle,500
numbat_tm-r10n,bench_backlog64_dequeues_per_kcycle,500
numbat_tm-r10n,bench_backlog64_quantum1518_dequeues_per_kcycle,500
numbat_tm-r10n,bench_copies_per_kcycle,1000
numbat_tm-r10n,bench_dequeues_per_kcycle,500
numbat_tm-r10n,bench_drained_pool_copies_per_kcycle,1000
numbat_tm-r10n,bench_drr_writeback_fixup_cases,4
numbat_tm-r10n,bench_long_visit_sweep_longest_cycles,3720
numbat_tm-r10n,bench_long_visit_sweep_longest_ticks,1177
numbat_tm-r10n,bench_long_visit_sweeps,18
numbat_tm-r10n,bench_long_visit_sweeps_without_credit,5
numbat_tm-r10n,bench_multicast_appended_copy0_latency_cycles,10
numbat_tm-r10n,bench_multicast_appended_copy1_latency_cycles,12
numbat_tm-r10n,bench_multicast_appended_copy2_latency_cycles,13
numbat_tm-r10n,bench_multicast_appended_copy3_latency_cycles,14
numbat_tm-r10n,bench_multicast_appended_copy4_latency_cycles,16
numbat_tm-r10n,bench_multicast_appended_copy5_latency_cycles,18
numbat_tm-r10n,bench_multicast_appended_copy6_latency_cycles,19
numbat_tm-r10n,bench_multicast_appended_copy7_latency_cycles,20
numbat_tm-r10n,bench_multicast_copy0_latency_cycles,10
numbat_tm-r10n,bench_multicast_copy1_latency_cycles,12
numbat_tm-r10n,bench_multicast_copy2_latency_cycles,13
numbat_tm-r10n,bench_multicast_copy3_latency_cycles,14
numbat_tm-r10n,bench_multicast_copy4_latency_cycles,15
numbat_tm-r10n,bench_multicast_copy5_latency_cycles,16
numbat_tm-r10n,bench_multicast_copy6_latency_cycles,17
numbat_tm-r10n,bench_multicast_copy7_latency_cycles,18
numbat_tm-r10n,bench_multicast_dropped_copy0_latency_cycles,10
numbat_tm-r10n,bench_multicast_dropped_copy1_latency_cycles,12
numbat_tm-r10n,bench_multicast_dropped_copy2_latency_cycles,13
numbat_tm-r10n,bench_multicast_dropped_copy3_latency_cycles,14
numbat_tm-r10n,bench_multicast_dropped_copy4_latency_cycles,15
numbat_tm-r10n,bench_multicast_dropped_copy5_latency_cycles,16
numbat_tm-r10n,bench_multicast_dropped_copy6_latency_cycles,17
numbat_tm-r10n,bench_multicast_dropped_copy7_latency_cycles,18
numbat_tm-r10n,bench_multicast_group16_copy0_latency_cycles,10
numbat_tm-r10n,bench_multicast_group16_copy10_latency_cycles,22
numbat_tm-r10n,bench_multicast_group16_copy11_latency_cycles,23
numbat_tm-r10n,bench_multicast_group16_copy12_latency_cycles,24
numbat_tm-r10n,bench_multicast_group16_copy13_latency_cycles,25
numbat_tm-r10n,bench_multicast_group16_copy14_latency_cycles,28
numbat_tm-r10n,bench_multicast_group16_copy15_latency_cycles,26
numbat_tm-r10n,bench_multicast_group16_copy1_latency_cycles,12
numbat_tm-r10n,bench_multicast_group16_copy2_latency_cycles,13
numbat_tm-r10n,bench_multicast_group16_copy3_latency_cycles,14
numbat_tm-r10n,bench_multicast_group16_copy4_latency_cycles,15
numbat_tm-r10n,bench_multicast_group16_copy5_latency_cycles,16
numbat_tm-r10n,bench_multicast_group16_copy6_latency_cycles,17
numbat_tm-r10n,bench_multicast_group16_copy7_latency_cycles,18
numbat_tm-r10n,bench_multicast_group16_copy8_latency_cycles,19
numbat_tm-r10n,bench_multicast_group16_copy9_latency_cycles,21
numbat_tm-r10n,bench_multicast_idle_copies_per_kcycle,1000
numbat_tm-r10n,bench_multicast_ineligible_copy0_latency_cycles,10
numbat_tm-r10n,bench_multicast_ineligible_copy1_latency_cycles,12
numbat_tm-r10n,bench_multicast_ineligible_copy2_latency_cycles,13
numbat_tm-r10n,bench_multicast_ineligible_copy3_latency_cycles,14
numbat_tm-r10n,bench_multicast_ineligible_copy4_latency_cycles,15
numbat_tm-r10n,bench_multicast_ineligible_copy5_latency_cycles,16
numbat_tm-r10n,bench_multicast_ineligible_copy6_latency_cycles,17
numbat_tm-r10n,bench_multicast_ineligible_copy7_latency_cycles,18
numbat_tm-r10n,bench_multicast_repeated_copy0_latency_cycles,10
numbat_tm-r10n,bench_multicast_repeated_copy1_latency_cycles,12
numbat_tm-r10n,bench_multicast_repeated_copy3_latency_cycles,14
numbat_tm-r10n,bench_multicast_repeated_copy4_latency_cycles,16
numbat_tm-r10n,bench_multicast_repeated_copy6_latency_cycles,17
numbat_tm-r10n,bench_multicast_repeated_copy7_latency_cycles,18
numbat_tm-r10n,bench_multicast_short_quantum_copy0_latency_cycles,10
numbat_tm-r10n,bench_multicast_short_quantum_copy1_latency_cycles,12
numbat_tm-r10n,bench_multicast_short_quantum_copy2_latency_cycles,13
numbat_tm-r10n,bench_multicast_short_quantum_copy4_latency_cycles,16
numbat_tm-r10n,bench_multicast_short_quantum_copy5_latency_cycles,18
numbat_tm-r10n,bench_multicast_short_quantum_copy6_latency_cycles,19
numbat_tm-r10n,bench_multicast_short_quantum_copy7_latency_cycles,20
numbat_tm-r10n,bench_overload_copies_per_kcycle,1000.9
numbat_tm-r10n,bench_pool_full_copies_per_kcycle,1000
numbat_tm-r10n,bench_quantum100_dequeues_per_kcycle,500
numbat_tm-r10n,bench_unicast_latency_cycles,9
numbat_tm-r10n,cell_area_um2,535876
numbat_tm-r10n,core_area_um2,6.84593e+06
numbat_tm-r10n,die_area_um2,6.9648e+06
numbat_tm-r10n,excepted_endpoints,112
numbat_tm-r10n,exceptions,16
numbat_tm-r10n,hold_slack_ns,0.037023
numbat_tm-r10n,max_delays_ns,12.66
numbat_tm-r10n,period_ns,12.66
numbat_tm-r10n,power_mw,190.282
numbat_tm-r10n,setup_slack_ns,-0.42259
numbat_tm-r10n,synth_cells,48593
numbat_tm-r10n,timed_endpoints,30911
numbat_tm-r10n,wire_length_um,5.04705e+06
numbat_tm-r9n,bench_append_freed_tail_collisions,2
numbat_tm-r9n,bench_backlog1_dequeues_per_kcycle,499.5
numbat_tm-r9n,bench_backlog1_length63_dequeues_per_kcycle,500
numbat_tm-r9n,bench_backlog1_quantum1518_dequeues_per_kcycle,499.5
numbat_tm-r9n,bench_backlog1_quantum1518_length63_dequeues_per_kcycle,500
numbat_tm-r9n,bench_backlog2_dequeues_per_kcycle,500
numbat_tm-r9n,bench_backlog2_quantum100_100_length60_60_dequeues_per_kcycle,454.5
numbat_tm-r9n,bench_backlog2_quantum100_350_length60_90_dequeues_per_kcycle,471.5
numbat_tm-r9n,bench_backlog2_quantum100_64_length60_64_dequeues_per_kcycle,421
numbat_tm-r9n,bench_backlog2_quantum1518_dequeues_per_kcycle,500
numbat_tm-r9n,bench_backlog3_dequeues_per_kcycle,500
numbat_tm-r9n,bench_backlog3_quantum1518_dequeues_per_kcycle,500
numbat_tm-r9n,bench_backlog4_dequeues_per_kcycle,500
numbat_tm-r9n,bench_backlog4_quantum1518_dequeues_per_kcycle,500
numbat_tm-r9n,bench_backlog64_dequeues_per_kcycle,500
numbat_tm-r9n,bench_backlog64_quantum1518_dequeues_per_kcycle,500
numbat_tm-r9n,bench_copies_per_kcycle,1000
numbat_tm-r9n,bench_dequeues_per_kcycle,500
numbat_tm-r9n,bench_drained_pool_copies_per_kcycle,1000
numbat_tm-r9n,bench_drr_writeback_fixup_cases,4
numbat_tm-r9n,bench_long_visit_sweep_longest_cycles,3720
numbat_tm-r9n,bench_long_visit_sweep_longest_ticks,1177
numbat_tm-r9n,bench_long_visit_sweeps,18
numbat_tm-r9n,bench_long_visit_sweeps_without_credit,5
numbat_tm-r9n,bench_multicast_appended_copy0_latency_cycles,10
numbat_tm-r9n,bench_multicast_appended_copy1_latency_cycles,12
numbat_tm-r9n,bench_multicast_appended_copy2_latency_cycles,13
numbat_tm-r9n,bench_multicast_appended_copy3_latency_cycles,14
numbat_tm-r9n,bench_multicast_appended_copy4_latency_cycles,16
numbat_tm-r9n,bench_multicast_appended_copy5_latency_cycles,18
numbat_tm-r9n,bench_multicast_appended_copy6_latency_cycles,19
numbat_tm-r9n,bench_multicast_appended_copy7_latency_cycles,20
numbat_tm-r9n,bench_multicast_copy0_latency_cycles,10
numbat_tm-r9n,bench_multicast_copy1_latency_cycles,12
numbat_tm-r9n,bench_multicast_copy2_latency_cycles,13
numbat_tm-r9n,bench_multicast_copy3_latency_cycles,14
numbat_tm-r9n,bench_multicast_copy4_latency_cycles,15
numbat_tm-r9n,bench_multicast_copy5_latency_cycles,16
numbat_tm-r9n,bench_multicast_copy6_latency_cycles,17
numbat_tm-r9n,bench_multicast_copy7_latency_cycles,18
numbat_tm-r9n,bench_multicast_dropped_copy0_latency_cycles,10
numbat_tm-r9n,bench_multicast_dropped_copy1_latency_cycles,12
numbat_tm-r9n,bench_multicast_dropped_copy2_latency_cycles,13
numbat_tm-r9n,bench_multicast_dropped_copy3_latency_cycles,14
numbat_tm-r9n,bench_multicast_dropped_copy4_latency_cycles,15
numbat_tm-r9n,bench_multicast_dropped_copy5_latency_cycles,16
numbat_tm-r9n,bench_multicast_dropped_copy6_latency_cycles,17
numbat_tm-r9n,bench_multicast_dropped_copy7_latency_cycles,18
numbat_tm-r9n,bench_multicast_group16_copy0_latency_cycles,10
numbat_tm-r9n,bench_multicast_group16_copy10_latency_cycles,22
numbat_tm-r9n,bench_multicast_group16_copy11_latency_cycles,23
numbat_tm-r9n,bench_multicast_group16_copy12_latency_cycles,24
numbat_tm-r9n,bench_multicast_group16_copy13_latency_cycles,25
numbat_tm-r9n,bench_multicast_group16_copy14_latency_cycles,28
numbat_tm-r9n,bench_multicast_group16_copy15_latency_cycles,26
numbat_tm-r9n,bench_multicast_group16_copy1_latency_cycles,12
numbat_tm-r9n,bench_multicast_group16_copy2_latency_cycles,13
numbat_tm-r9n,bench_multicast_group16_copy3_latency_cycles,14
numbat_tm-r9n,bench_multicast_group16_copy4_latency_cycles,15
numbat_tm-r9n,bench_multicast_group16_copy5_latency_cycles,16
numbat_tm-r9n,bench_multicast_group16_copy6_latency_cycles,17
numbat_tm-r9n,bench_multicast_group16_copy7_latency_cycles,18
numbat_tm-r9n,bench_multicast_group16_copy8_latency_cycles,19
numbat_tm-r9n,bench_multicast_group16_copy9_latency_cycles,21
numbat_tm-r9n,bench_multicast_idle_copies_per_kcycle,1000
numbat_tm-r9n,bench_multicast_ineligible_copy0_latency_cycles,10
numbat_tm-r9n,bench_multicast_ineligible_copy1_latency_cycles,12
numbat_tm-r9n,bench_multicast_ineligible_copy2_latency_cycles,13
numbat_tm-r9n,bench_multicast_ineligible_copy3_latency_cycles,14
numbat_tm-r9n,bench_multicast_ineligible_copy4_latency_cycles,15
numbat_tm-r9n,bench_multicast_ineligible_copy5_latency_cycles,16
numbat_tm-r9n,bench_multicast_ineligible_copy6_latency_cycles,17
numbat_tm-r9n,bench_multicast_ineligible_copy7_latency_cycles,18
numbat_tm-r9n,bench_multicast_repeated_copy0_latency_cycles,10
numbat_tm-r9n,bench_multicast_repeated_copy1_latency_cycles,12
numbat_tm-r9n,bench_multicast_repeated_copy3_latency_cycles,14
numbat_tm-r9n,bench_multicast_repeated_copy4_latency_cycles,16
numbat_tm-r9n,bench_multicast_repeated_copy6_latency_cycles,17
numbat_tm-r9n,bench_multicast_repeated_copy7_latency_cycles,18
numbat_tm-r9n,bench_multicast_short_quantum_copy0_latency_cycles,10
numbat_tm-r9n,bench_multicast_short_quantum_copy1_latency_cycles,12
numbat_tm-r9n,bench_multicast_short_quantum_copy2_latency_cycles,13
numbat_tm-r9n,bench_multicast_short_quantum_copy4_latency_cycles,16
numbat_tm-r9n,bench_multicast_short_quantum_copy5_latency_cycles,18
numbat_tm-r9n,bench_multicast_short_quantum_copy6_latency_cycles,19
numbat_tm-r9n,bench_multicast_short_quantum_copy7_latency_cycles,20
numbat_tm-r9n,bench_overload_copies_per_kcycle,1000.9
numbat_tm-r9n,bench_pool_full_copies_per_kcycle,1000
numbat_tm-r9n,bench_quantum100_dequeues_per_kcycle,500
numbat_tm-r9n,bench_unicast_latency_cycles,9
numbat_tm-r9n,cell_area_um2,541593
numbat_tm-r9n,core_area_um2,6.84593e+06
numbat_tm-r9n,die_area_um2,6.9648e+06
numbat_tm-r9n,excepted_endpoints,114
numbat_tm-r9n,exceptions,16
numbat_tm-r9n,hold_slack_ns,-0.076364
numbat_tm-r9n,max_delays_ns,12.66
numbat_tm-r9n,period_ns,12.66
numbat_tm-r9n,power_mw,190.517
numbat_tm-r9n,setup_slack_ns,-0.850385
numbat_tm-r9n,synth_cells,48593
numbat_tm-r9n,timed_endpoints,30912
numbat_tm-r9n,wire_length_um,5.061e+06
