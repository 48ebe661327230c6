pin,planned_ps,routed_ss_ps,start_group,end_group,slack_built_ps,slack_balanced_ps
# planned offsets are the clock tree hook's input, and the other columns were written by scripts/skew_schedule.tcl from build/flow/results/asap7/txnc/base/6_final.odb at the slow corner with extracted parasitics from build/flow/results/asap7/txnc/base/6_final.spef
u_rls/u_model_matrix/u_macro/rclk,-100,-101.0,u_rls/u_ctrl,u_rls/u_model_matrix/u_macro,423.0,524.0
u_rls/u_model_matrix/u_macro/rclk,-100,-101.0,u_rls/u_model_matrix/u_macro,u_rls/u_mac,534.5,433.5
u_rls/u_model_matrix/u_macro/rclk,-100,-101.0,u_rls/u_refit,u_rls/u_model_matrix/u_macro,305.9,407.0
u_rls/u_filter_matrix/u_macro/rclk,-100,-109.7,u_rls/u_ctrl,u_rls/u_filter_matrix/u_macro,378.3,488.0
u_rls/u_filter_matrix/u_macro/rclk,-100,-109.7,u_rls/u_filter_matrix/u_macro,u_rls/u_mac,496.9,387.3
u_rls/u_filter_matrix/u_macro/rclk,-100,-109.7,u_rls/u_refit,u_rls/u_filter_matrix/u_macro,289.7,399.3
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-85.5,u_capture,u_capture/gen_set[0].u_basis_bank/u_macro,411.7,497.2
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-85.5,u_rls/u_ctrl,u_capture/gen_set[0].u_basis_bank/u_macro,509.5,595.0
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-85.5,u_rls/u_refit,u_capture/gen_set[0].u_basis_bank/u_macro,392.0,477.4
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-85.5,u_capture/gen_set[0].u_basis_bank/u_macro,u_capture,600.4,514.9
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-85.6,u_capture,u_capture/gen_set[1].u_basis_bank/u_macro,379.2,464.9
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-85.6,u_rls/u_ctrl,u_capture/gen_set[1].u_basis_bank/u_macro,520.0,605.6
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-85.6,u_rls/u_refit,u_capture/gen_set[1].u_basis_bank/u_macro,405.7,491.3
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-85.6,u_capture/gen_set[1].u_basis_bank/u_macro,u_capture,583.6,498.0
