pin,planned_ps,routed_ss_ps,start_group,end_group,slack_built_ps,slack_balanced_ps
# planned offsets are the tree hook's input; the other columns are written by scripts/skew_schedule.tcl from the routed database
u_rls/u_model_matrix/u_macro/rclk,-100,,,,,
u_rls/u_filter_matrix/u_macro/rclk,-100,,,,,
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,,,,,
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,,,,,
