name,figure,value
counter_bank,bench_grant_to_pick_cycles,8
counter_bank,bench_single_voq_picks_per_cycle,1
counter_bank,bench_updates_per_cycle,4
counter_bank,bench_updates_per_cycle_fixed_banks,4
counter_bank,bench_updates_per_cycle_single_class,4
counter_bank,bench_updates_per_cycle_single_destination,4
counter_bank,cell_area_um2,4062.75
counter_bank,core_area_um2,11659.7
counter_bank,die_area_um2,11659.7
counter_bank,excepted_endpoints,0
counter_bank,exceptions,3
counter_bank,hold_slack_ns,0.010603
counter_bank,period_ns,1.2047
counter_bank,power_mw,17.7405
counter_bank,setup_slack_ns,0.036095
counter_bank,synth_cells,29807
counter_bank,timed_endpoints,23931
counter_bank,wire_length_um,178889
