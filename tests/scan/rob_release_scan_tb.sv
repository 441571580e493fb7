`timescale 1ps/100fs

module rob_release_scan_tb;
  import rob_pkg::*;

  localparam realtime SHIFT_HALF = 5000.0;

  logic                           clk;
  logic                           scan_en;
  logic [RELEASE_SCAN_CHAINS-1:0] scan_in;
  logic [RELEASE_SCAN_CHAINS-1:0] scan_out;

  // functional inputs stay unknown, because shifting must not depend on them
  rob_release u_release (
    .clk(clk),
    .rst_n(1'bx),
    .run_count('x),
    .gnt_valid(),
    .gnt_domain(),
    .ret_valid('x),
    .ret_domain('x),
    .ret_seq('x),
    .ret_desc('x),
    .evt_valid('x),
    .evt_skip('x),
    .evt_domain('x),
    .evt_loss_ready(),
    .evt_loss_valid('x),
    .evt_loss_domain('x),
    .egr_valid(),
    .egr_data(),
    .egr_credit(1'bx),
    .cfg_burst('x),
    .cmp_hold(),
    .cnt_req(1'bx),
    .cnt_macro(1'bx),
    .cnt_word('x),
    .cnt_ack(),
    .cnt_data(),
    .bist_sel(1'bx),
    .bist_wen(1'bx),
    .bist_ren(1'bx),
    .bist_addr('x),
    .bist_wdata(1'bx),
    .bist_cmp(1'bx),
    .bist_expect(1'bx),
    .bist_clear(1'bx),
    .bist_fail(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rob_scan_shift #(.CHAINS(RELEASE_SCAN_CHAINS)) u_shift (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    scan_en = 1'b1;
    clk = 1'b0;
    forever #(SHIFT_HALF) clk = ~clk;
  end

endmodule
