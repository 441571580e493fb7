`timescale 1ps/100fs

module rob_top_scan_tb;
  import rob_pkg::*;

  localparam realtime SHIFT_HALF = 5000.0;

  logic                   clk;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // both clocks shift at the same period and phase, and functional inputs stay unknown
  rob_top u_top (
    .clk(clk),
    .rst_n(1'bx),
    .reg_clk(clk),
    .reg_rst_n(1'bx),
    .cmp_valid(1'bx),
    .cmp_data('x),
    .cmp_ready(),
    .egr_valid(),
    .egr_data(),
    .egr_credit(1'bx),
    .reg_req(1'bx),
    .reg_we(1'bx),
    .reg_addr('x),
    .reg_wdata('x),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rob_scan_shift #(.CHAINS(SCAN_CHAINS)) u_shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    clk = 1'b0;
    forever #(SHIFT_HALF) clk = ~clk;
  end

endmodule
