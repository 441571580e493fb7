`timescale 1ps/100fs

module rob_slice_scan_tb;
  import rob_pkg::*;

  localparam realtime SHIFT_HALF = 5000.0;

  logic                         clk;
  logic                         scan_en;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  // functional inputs stay unknown, because shifting must not depend on them
  rob_slice u_slice (
    .clk(clk),
    .rst_n(1'bx),
    .arr_valid(1'bx),
    .arr_domain('x),
    .arr_seq('x),
    .arr_desc('x),
    .arr_drop(1'bx),
    .arr_paused(1'bx),
    .cfg_timeout('x),
    .run_count(),
    .gnt_valid(1'bx),
    .gnt_domain('x),
    .ret_valid(),
    .ret_domain(),
    .ret_seq(),
    .ret_desc(),
    .evt_valid(),
    .evt_skip(),
    .evt_domain(),
    .evt_loss_ready(1'bx),
    .evt_loss_valid(),
    .evt_loss_domain(),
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

  rob_scan_shift #(.CHAINS(SLICE_SCAN_CHAINS)) u_shift (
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
