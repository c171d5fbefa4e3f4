name,figure,value
counter_bank,bench_grant_to_pick_cycles,8
counter_bank,bench_single_voq_picks_per_cycle,1
counter_bank,bench_updates_per_cycle,4
counter_bank,bench_updates_per_cycle_fixed_banks,3.878
counter_bank,bench_updates_per_cycle_single_class,4
counter_bank,bench_updates_per_cycle_single_destination,4
counter_bank,cell_area_um2,4073.17
counter_bank,core_area_um2,11740.9
counter_bank,die_area_um2,11740.9
counter_bank,excepted_endpoints,0
counter_bank,exceptions,3
counter_bank,hold_slack_ns,0.010868
counter_bank,period_ns,1.2047
counter_bank,power_mw,17.7384
counter_bank,setup_slack_ns,0.041626
counter_bank,synth_cells,30265
counter_bank,timed_endpoints,24075
counter_bank,wire_length_um,184736
ifi_top,bench_cycles_per_cell,4
ifi_top,bench_grant_to_eligibility_cycles,8
ifi_top,bench_three_plane_cycles_per_cell,4
ifi_top,bench_window_end_ns,7781.8
ifi_top,bench_window_start_ns,2965.8
ifi_top,cell_area_um2,2853.74
ifi_top,core_area_um2,109668
ifi_top,die_area_um2,110422
ifi_top,excepted_endpoints,182
ifi_top,exceptions,40
ifi_top,hold_slack_ns,0.017165
ifi_top,max_delays_ns,7.6047
ifi_top,period_ns,6.4
ifi_top,power_mw,139.384
ifi_top,setup_slack_ns,0.034893
ifi_top,synth_cells,11746
ifi_top,timed_endpoints,37504
ifi_top,wire_length_um,188049
ifi_top_eco,bench_cycles_per_cell,4
ifi_top_eco,bench_grant_to_eligibility_cycles,8
ifi_top_eco,bench_three_plane_cycles_per_cell,4
ifi_top_eco,bench_window_end_ns,7782.2
ifi_top_eco,bench_window_start_ns,2966.2
ifi_top_eco,cell_area_um2,2776.34
ifi_top_eco,core_area_um2,109668
ifi_top_eco,die_area_um2,110422
ifi_top_eco,excepted_endpoints,174
ifi_top_eco,exceptions,40
ifi_top_eco,hold_slack_ns,0.011911
ifi_top_eco,max_delays_ns,7.6047
ifi_top_eco,period_ns,6.4
ifi_top_eco,power_mw,140.977
ifi_top_eco,setup_slack_ns,0.012621
ifi_top_eco,synth_cells,12213
ifi_top_eco,timed_endpoints,37466
ifi_top_eco,wire_length_um,190329
link_slice,bench_accept_latency_cycles,4
link_slice,bench_cycles_per_cell,4
link_slice,cell_area_um2,3382.75
link_slice,core_area_um2,18371.8
link_slice,die_area_um2,18371.8
link_slice,excepted_endpoints,0
link_slice,exceptions,3
link_slice,hold_slack_ns,0.010455
link_slice,period_ns,1.2047
link_slice,power_mw,27.1956
link_slice,setup_slack_ns,0.081204
link_slice,synth_cells,18512
link_slice,timed_endpoints,28935
link_slice,wire_length_um,319686
