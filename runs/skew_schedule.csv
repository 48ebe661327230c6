pin,planned_ps,routed_ss_ps,start_group,end_group,slack_built_ps,slack_balanced_ps
# planned offsets are those of constraints/skew_plan.csv, the clock tree hook's input, and the other columns were written by scripts/skew_schedule.tcl from build/flow/results/asap7/txnc/base/6_final.odb at the slow corner with extracted parasitics from build/flow/results/asap7/txnc/base/6_final.spef
u_rls/u_model_matrix/u_macro/rclk,-100,-105.5,u_rls/u_ctrl,u_rls/u_model_matrix/u_macro,432.4,537.9
u_rls/u_model_matrix/u_macro/rclk,-100,-105.5,u_rls/u_model_matrix/u_macro,u_rls/u_mac,503.9,398.5
u_rls/u_model_matrix/u_macro/rclk,-100,-105.5,u_rls/u_refit,u_rls/u_model_matrix/u_macro,300.9,406.4
u_rls/u_filter_matrix/u_macro/rclk,-100,-103.4,u_rls/u_ctrl,u_rls/u_filter_matrix/u_macro,395.8,499.3
u_rls/u_filter_matrix/u_macro/rclk,-100,-103.4,u_rls/u_filter_matrix/u_macro,u_rls/u_mac,459.0,355.6
u_rls/u_filter_matrix/u_macro/rclk,-100,-103.4,u_rls/u_refit,u_rls/u_filter_matrix/u_macro,291.0,394.5
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-80.6,u_capture,u_capture/gen_set[0].u_basis_bank/u_macro,415.8,496.4
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-80.6,u_rls/u_ctrl,u_capture/gen_set[0].u_basis_bank/u_macro,520.2,600.8
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-80.6,u_rls/u_refit,u_capture/gen_set[0].u_basis_bank/u_macro,398.8,479.4
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-80.6,u_capture/gen_set[0].u_basis_bank/u_macro,u_capture,597.5,516.8
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-80.9,u_capture,u_capture/gen_set[1].u_basis_bank/u_macro,383.6,464.4
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-80.9,u_rls/u_ctrl,u_capture/gen_set[1].u_basis_bank/u_macro,530.7,611.6
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-80.9,u_rls/u_refit,u_capture/gen_set[1].u_basis_bank/u_macro,412.5,493.4
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-80.9,u_capture/gen_set[1].u_basis_bank/u_macro,u_capture,583.2,502.3
