module rob_release
  import rob_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [SLICES*16*RUN_WIDTH-1:0]    run_count,

  output logic [SLICES-1:0]                 gnt_valid,
  output logic [SLICES*LOCAL_WIDTH-1:0]     gnt_domain,

  input  logic [SLICES-1:0]                 ret_valid,
  input  logic [SLICES*LOCAL_WIDTH-1:0]     ret_domain,
  input  logic [SLICES*SEQ_WIDTH-1:0]       ret_seq,
  input  logic [SLICES*DESC_WIDTH-1:0]      ret_desc,

  input  logic [SLICES-1:0]                 evt_valid,
  input  logic [SLICES-1:0]                 evt_skip,
  input  logic [SLICES*LOCAL_WIDTH-1:0]     evt_domain,
  output logic [SLICES-1:0]                 evt_loss_ready,
  input  logic [SLICES-1:0]                 evt_loss_valid,
  input  logic [SLICES*LOCAL_WIDTH-1:0]     evt_loss_domain,

  output logic                              egr_valid,
  output logic [WORD_WIDTH-1:0]             egr_data,
  input  logic                              egr_credit,

  input  logic [BURST_WIDTH-1:0]            cfg_burst,
  output logic                              cmp_hold,

  input  logic                              cnt_req,
  input  logic                              cnt_macro,
  input  logic [5:0]                        cnt_word,
  output logic                              cnt_ack,
  output logic [63:0]                       cnt_data,

  input  logic                              bist_sel,
  input  logic                              bist_wen,
  input  logic                              bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0]        bist_addr,
  input  logic                              bist_wdata,
  input  logic                              bist_cmp,
  input  logic                              bist_expect,
  input  logic                              bist_clear,
  output logic [3:0]                        bist_fail,

  input  logic                              scan_en,
  input  logic [RELEASE_SCAN_CHAINS-1:0]    scan_in,
  output logic [RELEASE_SCAN_CHAINS-1:0]    scan_out
);

  localparam int ENTRY_WIDTH = DOMAIN_WIDTH + SEQ_WIDTH + DESC_WIDTH;

  logic                       reset_n;

  logic                       bist_sel_q;
  logic                       bist_wen_q;
  logic                       bist_ren_q;
  logic [BIST_ADDR_WIDTH-1:0] bist_addr_q;
  logic                       bist_wdata_q;
  logic                       bist_cmp_q;
  logic                       bist_expect_q;
  logic                       bist_clear_q;

  logic                       head_valid;
  logic [ENTRY_WIDTH-1:0]     head_entry;
  logic                       pop;
  logic                       room_low;
  logic                       clearing;
  logic                       loss_pause;

  // reset distribution
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // BIST command register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_sel_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
    bist_expect_q <= bist_expect;
  end

  rob_arbiter u_arbiter (
    .clk(clk),
    .rst_n(reset_n),
    .run_count(run_count),
    .cfg_burst(cfg_burst),
    .sent(pop),
    .loss_pause(loss_pause),
    .gnt_valid(gnt_valid),
    .gnt_domain(gnt_domain),
    .evt_loss_ready(evt_loss_ready),
    .room_low(room_low)
  );

  rob_staging u_staging (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .ret_valid(ret_valid),
    .ret_domain(ret_domain),
    .ret_seq(ret_seq),
    .ret_desc(ret_desc),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .pop(pop),
    .bist_sel(bist_sel_q),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_cmp(bist_cmp_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[1:0])
  );

  rob_credit u_credit (
    .clk(clk),
    .rst_n(reset_n),
    .egr_credit(egr_credit),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .pop(pop),
    .egr_valid(egr_valid),
    .egr_data(egr_data)
  );

  // releases are counted as they leave on the egress port
  rob_counters u_counters (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .release_valid(egr_valid),
    .release_domain(egr_data[DOMAIN_LSB +: DOMAIN_WIDTH]),
    .evt_valid(evt_valid),
    .evt_skip(evt_skip),
    .evt_domain(evt_domain),
    .evt_loss_valid(evt_loss_valid),
    .evt_loss_domain(evt_loss_domain),
    .cnt_req(cnt_req),
    .cnt_macro(cnt_macro),
    .cnt_word(cnt_word),
    .cnt_ack(cnt_ack),
    .cnt_data(cnt_data),
    .clearing(clearing),
    .loss_pause(loss_pause),
    .bist_sel(bist_sel_q),
    .bist_wen(bist_wen_q),
    .bist_ren(bist_ren_q),
    .bist_addr(bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_cmp(bist_cmp_q),
    .bist_expect(bist_expect_q),
    .bist_clear(bist_clear_q),
    .bist_fail(bist_fail[3:2])
  );

  // completion hold
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmp_hold <= 1'b1;
    end else begin
      cmp_hold <= clearing || room_low;
    end
  end

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
