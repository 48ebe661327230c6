pin,planned_ps,routed_ss_ps,start_group,end_group,slack_built_ps,slack_balanced_ps
# planned offsets are those of constraints/skew_plan.csv, the clock tree hook's input, and the other columns were written by scripts/skew_schedule.tcl from build/flow/results/asap7/txnc/base/6_final.odb at the slow corner with extracted parasitics from build/flow/results/asap7/txnc/base/6_final.spef
u_rls/u_model_matrix/u_macro/rclk,-100,-104.4,u_rls/u_ctrl,u_rls/u_model_matrix/u_macro,364.1,468.5
u_rls/u_model_matrix/u_macro/rclk,-100,-104.4,u_rls/u_model_matrix/u_macro,u_rls/u_mac,539.1,434.7
u_rls/u_model_matrix/u_macro/rclk,-100,-104.4,u_rls/u_refit,u_rls/u_model_matrix/u_macro,226.3,330.7
u_rls/u_filter_matrix/u_macro/rclk,-100,-99.8,u_rls/u_ctrl,u_rls/u_filter_matrix/u_macro,338.2,437.9
u_rls/u_filter_matrix/u_macro/rclk,-100,-99.8,u_rls/u_filter_matrix/u_macro,u_rls/u_mac,505.4,405.6
u_rls/u_filter_matrix/u_macro/rclk,-100,-99.8,u_rls/u_refit,u_rls/u_filter_matrix/u_macro,216.9,316.7
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-76.0,u_capture,u_capture/gen_set[0].u_basis_bank/u_macro,455.9,531.9
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-76.0,u_rls/u_ctrl,u_capture/gen_set[0].u_basis_bank/u_macro,481.6,557.6
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-76.0,u_rls/u_refit,u_capture/gen_set[0].u_basis_bank/u_macro,427.6,503.5
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-76.0,u_capture/gen_set[0].u_basis_bank/u_macro,u_capture,560.8,484.8
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-78.9,u_capture,u_capture/gen_set[1].u_basis_bank/u_macro,408.9,487.8
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-78.9,u_rls/u_ctrl,u_capture/gen_set[1].u_basis_bank/u_macro,516.3,595.2
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-78.9,u_rls/u_refit,u_capture/gen_set[1].u_basis_bank/u_macro,437.5,516.5
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-78.9,u_capture/gen_set[1].u_basis_bank/u_macro,u_capture,566.4,487.5
