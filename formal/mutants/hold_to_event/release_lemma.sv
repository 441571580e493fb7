module release_lemma
  import rob_pkg::*;
#(
  parameter int DEPTH = 1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [SLICES*16*RUN_WIDTH-1:0]    run_count,
  input  logic [SLICES-1:0]                 ret_valid,
  input  logic [SLICES*LOCAL_WIDTH-1:0]     ret_domain,
  input  logic [SLICES*SEQ_WIDTH-1:0]       ret_seq,
  input  logic [SLICES*DESC_WIDTH-1:0]      ret_desc,
  input  logic [SLICES-1:0]                 evt_valid,
  input  logic [SLICES-1:0]                 evt_skip,
  input  logic [SLICES*LOCAL_WIDTH-1:0]     evt_domain,
  input  logic [SLICES-1:0]                 evt_loss_valid,
  input  logic [SLICES*LOCAL_WIDTH-1:0]     evt_loss_domain,
  input  logic                              egr_credit,
  input  logic [BURST_WIDTH-1:0]            cfg_burst,
  input  logic                              cnt_req,
  input  logic                              cnt_macro,
  input  logic [5:0]                        cnt_word,
  input  logic                              bist_sel,
  input  logic                              bist_wen,
  input  logic                              bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0]        bist_addr,
  input  logic                              bist_wdata,
  input  logic                              bist_cmp,
  input  logic                              bist_expect,
  input  logic                              bist_clear,
  input  logic                              scan_en,
  input  logic [RELEASE_SCAN_CHAINS-1:0]    scan_in
);

  logic [SLICES-1:0]              gnt_valid;
  logic [SLICES*LOCAL_WIDTH-1:0]  gnt_domain;
  logic [SLICES-1:0]              evt_loss_ready;
  logic                           egr_valid;
  logic [WORD_WIDTH-1:0]          egr_data;
  logic                           cmp_hold;
  logic                           cnt_ack;
  logic [63:0]                    cnt_data;
  logic [3:0]                     bist_fail;
  logic [RELEASE_SCAN_CHAINS-1:0] scan_out;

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

  logic [3:0] reset_history;
  logic [3:0] clear_history;
  logic [3:0] cycles = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], u_release.reset_n};
    clear_history <= {clear_history[2:0], u_release.u_counters.clear_active};
    if (cycles != '1) begin
      cycles <= cycles + 1'b1;
    end
  end

  // cmp_hold low in cycle c means the partition's reset register was high
  // and the counter clear had ended in cycle c - 1
  always_comb begin
    if (32'(cycles) >= DEPTH && !cmp_hold) begin
      assert (reset_history[DEPTH-1]);
      assert (!clear_history[DEPTH-1]);
    end
  end

endmodule
