module rob_slice (clk, rst_n, arr_valid, arr_domain, arr_seq, arr_desc, arr_drop, arr_paused,
    cfg_timeout, run_count, gnt_valid, gnt_domain, ret_valid, ret_domain, ret_seq, ret_desc,
    evt_valid, evt_skip, evt_domain, evt_loss_ready, evt_loss_valid, evt_loss_domain,
    bist_sel, bist_wen, bist_ren, bist_addr, bist_wdata, bist_cmp, bist_expect, bist_clear,
    bist_fail, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input arr_valid;
 input [3:0] arr_domain;
 input [15:0] arr_seq;
 input [63:0] arr_desc;
 input arr_drop;
 input arr_paused;
 input [15:0] cfg_timeout;
 output [47:0] run_count;
 input gnt_valid;
 input [3:0] gnt_domain;
 output ret_valid;
 output [3:0] ret_domain;
 output [15:0] ret_seq;
 output [63:0] ret_desc;
 output evt_valid;
 output evt_skip;
 output [3:0] evt_domain;
 input evt_loss_ready;
 output evt_loss_valid;
 output [3:0] evt_loss_domain;
 input bist_sel;
 input bist_wen;
 input bist_ren;
 input [6:0] bist_addr;
 input bist_wdata;
 input bist_cmp;
 input bist_expect;
 input bist_clear;
 output [7:0] bist_fail;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 wire link5;

 SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop1 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R flop2 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R flop3 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R flop4 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R flop5 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[5]), .QN(link5));
 SDFHx1_ASAP7_75t_R flop5_next (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(link5), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R flop6 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(link5), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R flop7 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R flop8 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R flop9 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R flop10 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R flop11 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R flop12 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R flop13 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R flop14 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R flop15 (.CLK(clk), .D(arr_valid), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
endmodule
