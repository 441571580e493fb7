module rob_release (clk, d);
 input clk;
 input d;

 DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk), .D(d));
 fakeregfile_64x64 u_macro (.rclk(clk), .wclk(clk));
endmodule
