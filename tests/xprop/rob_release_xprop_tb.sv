`timescale 1ps/100fs

module rob_release_xprop_tb;
  import rob_pkg::*;

  localparam realtime CLK_HALF = 470.5;
  localparam int RESET_CYCLES = 16;
  localparam int UNKNOWN_INPUT_CYCLES = 4;
  localparam int CHECK_CYCLES = 300;

  logic                             clk;
  logic                             rst_n;
  logic [SLICES*16*RUN_WIDTH-1:0]   run_count;
  logic [SLICES-1:0]                gnt_valid;
  logic [SLICES*LOCAL_WIDTH-1:0]    gnt_domain;
  logic [SLICES-1:0]                ret_valid;
  logic [SLICES*LOCAL_WIDTH-1:0]    ret_domain;
  logic [SLICES*SEQ_WIDTH-1:0]      ret_seq;
  logic [SLICES*DESC_WIDTH-1:0]     ret_desc;
  logic [SLICES-1:0]                evt_valid;
  logic [SLICES-1:0]                evt_skip;
  logic [SLICES*LOCAL_WIDTH-1:0]    evt_domain;
  logic [SLICES-1:0]                evt_loss_ready;
  logic [SLICES-1:0]                evt_loss_valid;
  logic [SLICES*LOCAL_WIDTH-1:0]    evt_loss_domain;
  logic                             egr_valid;
  logic [WORD_WIDTH-1:0]            egr_data;
  logic                             egr_credit;
  logic [BURST_WIDTH-1:0]           cfg_burst;
  logic                             cmp_hold;
  logic                             cnt_req;
  logic                             cnt_macro;
  logic [5:0]                       cnt_word;
  logic                             cnt_ack;
  logic [63:0]                      cnt_data;
  logic                             bist_sel;
  logic                             bist_wen;
  logic                             bist_ren;
  logic [BIST_ADDR_WIDTH-1:0]       bist_addr;
  logic                             bist_wdata;
  logic                             bist_cmp;
  logic                             bist_expect;
  logic                             bist_clear;
  logic [3:0]                       bist_fail;
  logic                             scan_en;
  logic [RELEASE_SCAN_CHAINS-1:0]   scan_in;
  logic [RELEASE_SCAN_CHAINS-1:0]   scan_out;

  bit checking = 1'b0;

  rob_release u_release (
    .clk(clk),
    .rst_n(rst_n),
    .run_count(run_count),
    .gnt_valid(gnt_valid),
    .gnt_domain(gnt_domain),
    .ret_valid(ret_valid),
    .ret_domain(ret_domain),
    .ret_seq(ret_seq),
    .ret_desc(ret_desc),
    .evt_valid(evt_valid),
    .evt_skip(evt_skip),
    .evt_domain(evt_domain),
    .evt_loss_ready(evt_loss_ready),
    .evt_loss_valid(evt_loss_valid),
    .evt_loss_domain(evt_loss_domain),
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .egr_credit(egr_credit),
    .cfg_burst(cfg_burst),
    .cmp_hold(cmp_hold),
    .cnt_req(cnt_req),
    .cnt_macro(cnt_macro),
    .cnt_word(cnt_word),
    .cnt_ack(cnt_ack),
    .cnt_data(cnt_data),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  rob_xprop_watch #(.WIDTH(SLICES), .NAME("gnt_valid")) u_gnt_valid (
    .clk(clk), .enable(checking), .value(gnt_valid));
  rob_xprop_watch #(.WIDTH(SLICES), .NAME("evt_loss_ready")) u_evt_loss_ready (
    .clk(clk), .enable(checking), .value(evt_loss_ready));
  rob_xprop_watch #(.NAME("egr_valid")) u_egr_valid (
    .clk(clk), .enable(checking), .value(egr_valid));
  rob_xprop_watch #(.NAME("cmp_hold")) u_cmp_hold (
    .clk(clk), .enable(checking), .value(cmp_hold));
  rob_xprop_watch #(.NAME("cnt_ack")) u_cnt_ack (
    .clk(clk), .enable(checking), .value(cnt_ack));
  rob_xprop_watch #(.WIDTH(4), .NAME("bist_fail")) u_bist_fail (
    .clk(clk), .enable(checking), .value(bist_fail));

  function automatic int errors();
    return u_gnt_valid.errors + u_evt_loss_ready.errors + u_egr_valid.errors
      + u_cmp_hold.errors + u_cnt_ack.errors + u_bist_fail.errors;
  endfunction

  // stimulus
  // The partition reset comes from a register of the top, and the top's own registers drive the
  // inputs, so they are unknown for the first cycles of the reset and idle after that.
  task automatic idle_inputs();
    run_count = '0;
    ret_valid = '0;
    evt_valid = '0;
    evt_loss_valid = '0;
    egr_credit = 1'b0;
    cfg_burst = BURST_RESET;
    cnt_req = 1'b0;
    bist_sel = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_cmp = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    {run_count, ret_valid, evt_valid, evt_loss_valid, egr_credit, cfg_burst, cnt_req} = 'x;
    {bist_sel, bist_wen, bist_ren, bist_cmp, bist_expect, bist_clear} = 'x;
    ret_domain = 'x;
    ret_seq = 'x;
    ret_desc = 'x;
    evt_skip = 'x;
    evt_domain = 'x;
    evt_loss_domain = 'x;
    cnt_macro = 1'bx;
    cnt_word = 'x;
    bist_addr = 'x;
    bist_wdata = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;

    repeat (UNKNOWN_INPUT_CYCLES) @(negedge clk);
    idle_inputs();
    repeat (RESET_CYCLES - UNKNOWN_INPUT_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (CHECK_CYCLES) @(negedge clk);
    if (errors() == 0 && u_gnt_valid.samples >= CHECK_CYCLES) begin
      $display("PASS xprop rob_release: control outputs known for %0d cycles after reset", u_gnt_valid.samples);
    end else begin
      $error("FAIL xprop rob_release: %0d samples with unknown control outputs", errors());
    end
    $finish;
  end

endmodule
