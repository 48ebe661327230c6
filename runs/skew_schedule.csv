master,pin,planned_ps,routed_ss_ps,paths
fakeregfile_128x64,rclk,-100,-126.9,model matrix read data into the multiply-accumulate unit and the update subtraction
fakeregfile_64x64,rclk,-100,-88.7,filter matrix read data into the multiply-accumulate unit and the update subtraction
fakeram_256x128,clk,-80,-108.2,basis reads of both banks into the regressor logic
