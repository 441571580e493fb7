module rob_case (clk, rst_n, first, second, both, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input first;
 input second;
 output both;
 input scan_en;
 input scan_in;
 output scan_out;
 wire either;
 wire next;

 OR2x2_ASAP7_75t_R gate_either (.A(first), .B(second), .Y(either));
 AND2x2_ASAP7_75t_R gate_next (.A(rst_n), .B(either), .Y(next));
 SDFHx1_ASAP7_75t_R both_q (.CLK(clk), .D(next), .SE(scan_en), .SI(scan_in), .QN(scan_out));
 INVx1_ASAP7_75t_R gate_out (.A(scan_out), .Y(both));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
