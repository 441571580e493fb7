`timescale 1ps/100fs

module rob_xprop_tb;
  import rob_pkg::*;

  localparam realtime CLK_HALF = 470.5;
  localparam realtime REG_CLK_HALF = 2500.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int UNKNOWN_START_CYCLES = 3;
  localparam int CHECK_CYCLES = 300;

  logic                     clk;
  logic                     reg_clk;
  logic                     rst_n;
  logic                     reg_rst_n;
  logic                     cmp_valid;
  logic [WORD_WIDTH-1:0]    cmp_data;
  logic                     cmp_ready;
  logic                     egr_valid;
  logic [WORD_WIDTH-1:0]    egr_data;
  logic                     egr_credit;
  logic                     reg_req;
  logic                     reg_we;
  logic [15:0]              reg_addr;
  logic [31:0]              reg_wdata;
  logic                     reg_ack;
  logic [31:0]              reg_rdata;
  logic                     scan_en;
  logic                     test_mode;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  bit ready_seen = 1'b0;

  rob_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cmp_valid(cmp_valid),
    .cmp_data(cmp_data),
    .cmp_ready(cmp_ready),
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .egr_credit(egr_credit),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // die outputs
  rob_xprop_watch #(.NAME("cmp_ready")) u_cmp_ready (
    .clk(clk), .enable(core_checking), .value(cmp_ready));
  rob_xprop_watch #(.NAME("egr_valid")) u_egr_valid (
    .clk(clk), .enable(core_checking), .value(egr_valid));
  rob_xprop_watch #(.NAME("reg_ack")) u_reg_ack (
    .clk(reg_clk), .enable(reg_checking), .value(reg_ack));

  // release partition outputs
  rob_xprop_watch #(.WIDTH(SLICES), .NAME("u_release.gnt_valid")) u_gnt_valid (
    .clk(clk), .enable(core_checking), .value(u_top.u_release.gnt_valid));
  rob_xprop_watch #(.WIDTH(SLICES), .NAME("u_release.evt_loss_ready")) u_evt_loss_ready (
    .clk(clk), .enable(core_checking), .value(u_top.u_release.evt_loss_ready));
  rob_xprop_watch #(.NAME("u_release.egr_valid")) u_release_egr_valid (
    .clk(clk), .enable(core_checking), .value(u_top.u_release.egr_valid));
  rob_xprop_watch #(.NAME("u_release.cmp_hold")) u_cmp_hold (
    .clk(clk), .enable(core_checking), .value(u_top.u_release.cmp_hold));
  rob_xprop_watch #(.NAME("u_release.cnt_ack")) u_cnt_ack (
    .clk(clk), .enable(core_checking), .value(u_top.u_release.cnt_ack));
  rob_xprop_watch #(.WIDTH(4), .NAME("u_release.bist_fail")) u_release_bist_fail (
    .clk(clk), .enable(core_checking), .value(u_top.u_release.bist_fail));

  // slice outputs
  rob_xprop_slice #(.PREFIX("u_slice0")) u_slice0_watch (
    .clk(clk), .enable(core_checking),
    .ret_valid(u_top.u_slice0.ret_valid), .evt_valid(u_top.u_slice0.evt_valid),
    .evt_loss_valid(u_top.u_slice0.evt_loss_valid), .bist_fail(u_top.u_slice0.bist_fail),
    .run_count(u_top.u_slice0.run_count));
  rob_xprop_slice #(.PREFIX("u_slice1")) u_slice1_watch (
    .clk(clk), .enable(core_checking),
    .ret_valid(u_top.u_slice1.ret_valid), .evt_valid(u_top.u_slice1.evt_valid),
    .evt_loss_valid(u_top.u_slice1.evt_loss_valid), .bist_fail(u_top.u_slice1.bist_fail),
    .run_count(u_top.u_slice1.run_count));
  rob_xprop_slice #(.PREFIX("u_slice2")) u_slice2_watch (
    .clk(clk), .enable(core_checking),
    .ret_valid(u_top.u_slice2.ret_valid), .evt_valid(u_top.u_slice2.evt_valid),
    .evt_loss_valid(u_top.u_slice2.evt_loss_valid), .bist_fail(u_top.u_slice2.bist_fail),
    .run_count(u_top.u_slice2.run_count));
  rob_xprop_slice #(.PREFIX("u_slice3")) u_slice3_watch (
    .clk(clk), .enable(core_checking),
    .ret_valid(u_top.u_slice3.ret_valid), .evt_valid(u_top.u_slice3.evt_valid),
    .evt_loss_valid(u_top.u_slice3.evt_loss_valid), .bist_fail(u_top.u_slice3.bist_fail),
    .run_count(u_top.u_slice3.run_count));

  function automatic int errors();
    return u_cmp_ready.errors + u_egr_valid.errors + u_reg_ack.errors
      + u_gnt_valid.errors + u_evt_loss_ready.errors + u_release_egr_valid.errors
      + u_cmp_hold.errors + u_cnt_ack.errors + u_release_bist_fail.errors
      + u_slice0_watch.errors() + u_slice1_watch.errors() + u_slice2_watch.errors() + u_slice3_watch.errors();
  endfunction

  always @(negedge clk) begin
    if (core_checking && cmp_ready === 1'b1) begin
      ready_seen = 1'b1;
    end
  end

  // stimulus
  // Both resets start unknown, as at power-up, and are then held low for exactly their minimum lengths.
  // Data inputs stay unknown throughout, because no control output may depend on them while their valid is low.
  initial begin
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    cmp_valid = 1'b0;
    cmp_data = 'x;
    egr_credit = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;

    repeat (UNKNOWN_START_CYCLES) @(negedge clk);
    fork
      begin
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_checking = 1'b1;
      end
    join

    repeat (CHECK_CYCLES) @(negedge clk);
    if (!ready_seen) begin
      $display("note: cmp_ready stayed low for all %0d checked cycles", CHECK_CYCLES);
    end
    if (errors() == 0 && u_cmp_ready.samples >= CHECK_CYCLES && u_reg_ack.samples > 0) begin
      $display("PASS xprop rob_top: control outputs known for %0d core cycles after both resets", u_cmp_ready.samples);
    end else begin
      $error("FAIL xprop rob_top: %0d samples with unknown control outputs", errors());
    end
    $finish;
  end

endmodule
