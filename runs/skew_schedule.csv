pin,planned_ps,routed_ss_ps,start_group,end_group,slack_built_ps,slack_balanced_ps
# planned offsets are those of constraints/skew_plan.csv, the clock tree hook's input, and the other columns were written by scripts/skew_schedule.tcl from build/flow/results/asap7/txnc/base/6_final.odb at the slow corner with extracted parasitics from build/flow/results/asap7/txnc/base/6_final.spef
u_rls/u_model_matrix/u_macro/rclk,-100,-104.3,u_rls/u_ctrl,u_rls/u_model_matrix/u_macro,355.3,459.7
u_rls/u_model_matrix/u_macro/rclk,-100,-104.3,u_rls/u_model_matrix/u_macro,u_rls/u_mac,519.5,415.1
u_rls/u_model_matrix/u_macro/rclk,-100,-104.3,u_rls/u_refit,u_rls/u_model_matrix/u_macro,332.0,436.3
u_rls/u_filter_matrix/u_macro/rclk,-100,-99.9,u_rls/u_ctrl,u_rls/u_filter_matrix/u_macro,304.1,404.1
u_rls/u_filter_matrix/u_macro/rclk,-100,-99.9,u_rls/u_filter_matrix/u_macro,u_rls/u_mac,479.6,379.7
u_rls/u_filter_matrix/u_macro/rclk,-100,-99.9,u_rls/u_refit,u_rls/u_filter_matrix/u_macro,295.1,395.0
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-77.3,u_capture,u_capture/gen_set[0].u_basis_bank/u_macro,487.0,564.3
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-77.3,u_rls/u_ctrl,u_capture/gen_set[0].u_basis_bank/u_macro,527.0,604.3
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-77.3,u_rls/u_refit,u_capture/gen_set[0].u_basis_bank/u_macro,487.5,564.8
u_capture/gen_set[0].u_basis_bank/u_macro/clk,-80,-77.3,u_capture/gen_set[0].u_basis_bank/u_macro,u_capture,595.6,518.3
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-71.2,u_capture,u_capture/gen_set[1].u_basis_bank/u_macro,422.4,493.6
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-71.2,u_rls/u_ctrl,u_capture/gen_set[1].u_basis_bank/u_macro,530.8,602.1
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-71.2,u_rls/u_refit,u_capture/gen_set[1].u_basis_bank/u_macro,513.6,584.8
u_capture/gen_set[1].u_basis_bank/u_macro/clk,-80,-71.2,u_capture/gen_set[1].u_basis_bank/u_macro,u_capture,564.2,493.0
