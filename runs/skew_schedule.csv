master,pin,planned_ps,routed_ss_ps,paths
fakeregfile_128x64,rclk,-100,-101.5,model matrix read data into the multiply-accumulate unit and the update subtraction
fakeregfile_64x64,rclk,-100,-111.2,filter matrix read data into the multiply-accumulate unit and the update subtraction
fakeram_256x128,clk,-80,-85.8,basis reads of both banks into the regressor logic
