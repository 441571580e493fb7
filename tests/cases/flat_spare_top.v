module rob_top (clk, reg_clk);
 input clk;
 input reg_clk;
 wire launch_n;
 wire register_n;
 wire spare_g000_lo;

 DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk), .D(launch_n), .QN(launch_n));
 DFFHQNx1_ASAP7_75t_R register_reg (.CLK(reg_clk), .D(register_n), .QN(register_n));
 TIELOx1_ASAP7_75t_R spare_g000_tielo (.L(spare_g000_lo));
 DFFHQNx1_ASAP7_75t_R spare_g000_dff (.CLK(spare_g000_lo), .D(spare_g000_lo));
 rob_slice u_slice0 (.clk(clk), .d(launch_n));
 rob_slice u_slice1 (.clk(clk), .d(launch_n));
 rob_slice u_slice2 (.clk(clk), .d(launch_n));
 rob_slice u_slice3 (.clk(clk), .d(launch_n));
 rob_release u_release (.clk(clk), .d(launch_n));
endmodule
