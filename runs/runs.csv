run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
000_trial_netlist/first_synthesis,04cf236,3_place,44.2,0,,,,
000_trial_netlist/short_paths,292ccaa,3_place,45.1,0,-6.7,,,4637
001_cts_macro_clock_pins/hung_on_leaf,3c58f75+,4_cts,1.8,0,11.9,,,
001_cts_macro_clock_pins/own_buffer,3c58f75,4_cts,6.3,0,12.0,,,
002_route_power_stacks/stacks_to_m9,3c58f75,5_route,,,,0,159156,
002_route_power_stacks/landing_in_m8,3c58f75+,5_route,,,,0,8596,
002_route_power_stacks/one_landing,3c58f75+,5_route,,,,0,314,
003_route_macro_pin_columns/macros_moved,3c58f75+,5_route,,,,,785,
003_route_macro_pin_columns/tracks_blocked,b79b3f2,5_route,11.8,0,-2.7,0,0,
004_post_route_hold_and_scan_budget/margin_25,b79b3f2+,5_route,-2.3,-4.6,13.7,0,0,
004_post_route_hold_and_scan_budget/scan_budget_0,b79b3f2+,final,34.9,0,11.7,0,0,6913.3
004_post_route_hold_and_scan_budget/signoff,b79b3f2+,signoff_slack,40.5,0,10.5,0,0,6913.3
005_first_signoff_groups/ports_buffered,a8a9258,final,29.7,0,10.6,0,0,6973.9
005_first_signoff_groups/signoff,a8a9258,signoff_slack,36.5,0,10.8,0,0,6973.9
006_route_clock_trunks/trunks_kept,7adaf51,final,48.7,0,11.3,0,0,6946.7
006_route_clock_trunks/signoff,7adaf51,signoff_slack,54.1,0,9.6,0,0,6946.7
007_signoff/full,fab3ae5,signoff,54.1,0,9.6,0,0,6946.7
008_release/clean_checkout,7fad052,signoff,54.1,0,9.6,0,0,6946.7
009_release_1_0/clean_checkout,6347d4b,signoff,54.1,0,9.6,0,0,6946.7
010_eco_1_1/wide_fill_window,00909da+,eco,48.7,0,11.3,,0,6947.2
010_eco_1_1/all_wires_rerouted,00909da+,eco,48.7,0,11.3,,0,6947.2
010_eco_1_1/gaining_nets_kept,00909da,eco,48.7,0,11.3,,0,6947.2
010_eco_1_1/signoff,93fc8ee,signoff,54.1,0,9.3,,0,6947.2
011_release_1_1/clean_checkout_1_0,4e21683,signoff,54.1,0,9.6,,0,6946.7
011_release_1_1/clean_checkout_1_1,4e21683,signoff,54.1,0,9.3,,0,6947.2
012_release_1_1_cases/signoff,40035cd,signoff,54.1,0,9.3,,0,6947.2
013_release_1_1_clean/clean_checkout_1_0,0d22e43,signoff,54.1,0,9.6,,0,6946.7
013_release_1_1_clean/clean_checkout_1_1,0d22e43,signoff,54.1,0,9.3,,0,6947.2
014_grade_1_2_first/release_1_0_at_909,e10701d,signoff_slack,-39.7,,,,,
014_grade_1_2_first/a_layout_constraints_of_1_0,82663f2+,final,-6.7,-6.7,15.7,,0,
014_grade_1_2_first/b_scan_en_between_clocks_cut,82663f2+,final,-37.2,-95.0,18.2,,0,
014_grade_1_2_first/c_scan_outputs_at_500,e10701d,final,18.2,0,19.5,,0,
014_grade_1_2_first/first_signoff,e10701d,signoff,18.9,,-56.1,,0,7033.9
015_grade_1_2_signoff/flow,61ffaa2,final,20.2,0,19.9,,0,
015_grade_1_2_signoff/signoff,61ffaa2,signoff,22.0,,18.0,,0,6978.9
016_release_1_2_clean/clean_checkout_1_0,16a5b91,signoff,54.1,0,9.6,,0,6946.7
016_release_1_2_clean/clean_checkout_1_1,16a5b91,signoff,54.1,0,9.3,,0,6947.2
016_release_1_2_clean/clean_checkout_1_2,16a5b91,signoff,22.0,0,18.0,,0,6978.9
017_release_2_0_first/first_layout,5d1b540,final,32.8,0,14.5,2,0,
017_release_2_0_first/first_signoff,5d1b540,signoff,41.1,,18.1,,0,5811.7
018_release_2_0_signoff/b_copy_beside_driver,5d1b540+,5_1_global_route,15.2,0,25.0,,,
018_release_2_0_signoff/c_copy_among_macros,5d1b540+,5_1_global_route,31.0,0,25.0,,,
018_release_2_0_signoff/d_siblings,5d1b540+,5_1_global_route,42.4,0,25.0,,,
018_release_2_0_signoff/e_split,5d1b540+,5_1_global_route,44.7,0,25.0,,,
018_release_2_0_signoff/f_merge,6cc9469,5_1_global_route,54.3,0,25.0,,,
018_release_2_0_signoff/f_merge_route,6cc9469,final,64.5,0,9.2,,0,
018_release_2_0_signoff/signoff,6cc9469,signoff,72.2,,4.0,,0,5806.5
020_release_1_3_signoff/a_lvt_nearest_leaf,f436b10+,5_1_global_route,18.0,0,24.9,,,
020_release_1_3_signoff/c_lvt_any_net_rounds,cfbecec,5_1_global_route,45.7,0,25.0,,,
020_release_1_3_signoff/c_first_signoff,cfbecec,signoff,59.0,,10.5,,0,6954.9
020_release_1_3_signoff/e_slvt_leaf_nets,cfbecec+,5_1_global_route,20.7,0,25.0,,,
020_release_1_3_signoff/h_leaf_and_upper_nets,8c08de2,5_1_global_route,27.5,0,25.0,,,
020_release_1_3_signoff/h_route,8c08de2,final,15.6,0,14.1,,0,
020_release_1_3_signoff/signoff,8c08de2,signoff,49.9,,11.2,,0,6931.3
021_release_1_3_clean/signoff,ca14cba,signoff,49.9,,11.2,,0,6931.3
022_release_1_4_signoff/gate_balance_trial,b7bd139+,signoff_slack,34.1,,11.3,,,
022_release_1_4_signoff/skew_bound_25_trial,b7bd139+,signoff_slack,35.4,,14.7,,,
022_release_1_4_signoff/signoff,a63f2db,signoff,36.4,,15.6,,0,7063.9
023_release_1_4_clean/signoff,376220a,signoff,36.4,,15.6,,0,7063.9
024_release_1_5_signoff/signoff,891e818+,signoff,36.5,,15.6,,0,7063.9
025_release_1_5_clean/signoff,007c022,signoff,36.5,,15.6,,0,7063.9
026_release_1_6_signoff/trial_1_release_1_4_tree,6aaddb7+,signoff,39.2,,12.2,,0,7109.9
026_release_1_6_signoff/trial_3_band,6aaddb7+,signoff,38.5,,13.2,,0,7125.6
026_release_1_6_signoff/trial_4_bridge_gates,6aaddb7+,signoff,27.0,,16.3,,0,7110.8
026_release_1_6_signoff/signoff,53a2822,signoff,43.8,,11.6,,0,7114.2
027_release_1_6_clean/signoff,1909dfa,signoff,43.8,,11.6,,0,7114.2
028_release_1_7_signoff/signoff,172ffd7,signoff,32.3,,13.4,,0,7259.3
