`timescale 1ps/100fs

module rob_slice_xprop_tb;
  import rob_pkg::*;

  localparam realtime CLK_HALF = 470.5;
  localparam int RESET_CYCLES = 16;
  localparam int UNKNOWN_INPUT_CYCLES = 4;
  localparam int CHECK_CYCLES = 300;

  logic                         clk;
  logic                         rst_n;
  logic                         arr_valid;
  logic [LOCAL_WIDTH-1:0]       arr_domain;
  logic [SEQ_WIDTH-1:0]         arr_seq;
  logic [DESC_WIDTH-1:0]        arr_desc;
  logic                         arr_drop;
  logic                         arr_paused;
  logic [TIMEOUT_WIDTH-1:0]     cfg_timeout;
  logic [16*RUN_WIDTH-1:0]      run_count;
  logic                         gnt_valid;
  logic [LOCAL_WIDTH-1:0]       gnt_domain;
  logic                         ret_valid;
  logic [LOCAL_WIDTH-1:0]       ret_domain;
  logic [SEQ_WIDTH-1:0]         ret_seq;
  logic [DESC_WIDTH-1:0]        ret_desc;
  logic                         evt_valid;
  logic                         evt_skip;
  logic [LOCAL_WIDTH-1:0]       evt_domain;
  logic                         evt_loss_ready;
  logic                         evt_loss_valid;
  logic [LOCAL_WIDTH-1:0]       evt_loss_domain;
  logic                         bist_sel;
  logic                         bist_wen;
  logic                         bist_ren;
  logic [BIST_ADDR_WIDTH-1:0]   bist_addr;
  logic                         bist_wdata;
  logic                         bist_cmp;
  logic                         bist_expect;
  logic                         bist_clear;
  logic [DESC_BANKS-1:0]        bist_fail;
  logic                         scan_en;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  bit checking = 1'b0;

  rob_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .arr_valid(arr_valid),
    .arr_domain(arr_domain),
    .arr_seq(arr_seq),
    .arr_desc(arr_desc),
    .arr_drop(arr_drop),
    .arr_paused(arr_paused),
    .cfg_timeout(cfg_timeout),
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

  rob_xprop_slice #(.PREFIX("rob_slice")) u_watch (
    .clk(clk), .enable(checking),
    .ret_valid(ret_valid), .evt_valid(evt_valid), .evt_loss_valid(evt_loss_valid),
    .bist_fail(bist_fail), .run_count(run_count));

  // stimulus
  // The partition reset comes from a register of the top, and the top's own registers drive the
  // inputs, so they are unknown for the first cycles of the reset and idle after that.
  task automatic idle_inputs();
    arr_valid = 1'b0;
    arr_drop = 1'b0;
    arr_paused = 1'b0;
    cfg_timeout = TIMEOUT_RESET;
    gnt_valid = 1'b0;
    evt_loss_ready = 1'b0;
    bist_sel = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_cmp = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    {arr_valid, arr_drop, arr_paused, gnt_valid, evt_loss_ready} = 'x;
    {bist_sel, bist_wen, bist_ren, bist_cmp, bist_expect, bist_clear} = 'x;
    cfg_timeout = 'x;
    arr_domain = 'x;
    arr_seq = 'x;
    arr_desc = 'x;
    gnt_domain = 'x;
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
    if (u_watch.errors() == 0 && u_watch.u_ret_valid.samples >= CHECK_CYCLES) begin
      $display("PASS xprop rob_slice: control outputs known for %0d cycles after reset", u_watch.u_ret_valid.samples);
    end else begin
      $error("FAIL xprop rob_slice: %0d samples with unknown control outputs", u_watch.errors());
    end
    $finish;
  end

endmodule
