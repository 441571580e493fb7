module rob_slice (clk, d);
 input clk;
 input d;
 wire spare_g000_lo;

 DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk), .D(d));
 TIELOx1_ASAP7_75t_R spare_g000_tielo (.L(spare_g000_lo));
 DFFHQNx1_ASAP7_75t_R spare_g000_dff (.CLK(spare_g000_lo), .D(spare_g000_lo));
endmodule
