module rob_top
  import rob_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reg_clk,
  input  logic                              reg_rst_n,

  input  logic                              cmp_valid,
  input  logic [WORD_WIDTH-1:0]             cmp_data,
  output logic                              cmp_ready,

  output logic                              egr_valid,
  output logic [WORD_WIDTH-1:0]             egr_data,
  input  logic                              egr_credit,

  input  logic                              reg_req,
  input  logic                              reg_we,
  input  logic [15:0]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,

  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out
);

  localparam int RELEASE_CHAIN_LSB = SLICES * SLICE_SCAN_CHAINS;
  localparam int TOP_CHAIN_LSB = RELEASE_CHAIN_LSB + RELEASE_SCAN_CHAINS;
  localparam int EGRESS_USED = DOMAIN_LSB + DOMAIN_WIDTH;

  logic                               core_rst_n;
  logic [SLICES-1:0]                  slice_rst_n;
  logic                               release_rst_n;
  logic                               config_rst_n;
  logic                               port_rst_n;

  logic [SLICES-1:0]                  arr_valid;
  logic [SLICES*LOCAL_WIDTH-1:0]      arr_domain;
  logic [SLICES*SEQ_WIDTH-1:0]        arr_seq;
  logic [SLICES*DESC_WIDTH-1:0]       arr_desc;
  logic [SLICES-1:0]                  arr_drop;
  logic [SLICES-1:0]                  arr_paused;

  logic [SLICES*16*RUN_WIDTH-1:0]     run_count;
  logic [SLICES-1:0]                  gnt_valid;
  logic [SLICES*LOCAL_WIDTH-1:0]      gnt_domain;
  logic [SLICES-1:0]                  ret_valid;
  logic [SLICES*LOCAL_WIDTH-1:0]      ret_domain;
  logic [SLICES*SEQ_WIDTH-1:0]        ret_seq;
  logic [SLICES*DESC_WIDTH-1:0]       ret_desc;
  logic [SLICES-1:0]                  evt_valid;
  logic [SLICES-1:0]                  evt_skip;
  logic [SLICES*LOCAL_WIDTH-1:0]      evt_domain;
  logic [SLICES-1:0]                  evt_loss_ready;
  logic [SLICES-1:0]                  evt_loss_valid;
  logic [SLICES*LOCAL_WIDTH-1:0]      evt_loss_domain;

  logic                               release_egr_valid;
  logic [WORD_WIDTH-1:0]              release_egr_data;
  logic                               release_egr_credit;
  logic                               cmp_hold;

  logic [TIMEOUT_WIDTH-1:0]           cfg_timeout;
  logic [BURST_WIDTH-1:0]             cfg_burst;
  logic                               cnt_req;
  logic                               cnt_macro;
  logic [5:0]                         cnt_word;
  logic                               cnt_ack;
  logic [63:0]                        cnt_data;

  logic                               access_valid;
  logic                               access_we;
  logic [15:0]                        access_addr;
  logic [15:0]                        access_wdata;
  logic                               access_done;
  logic [31:0]                        access_rdata;

  logic                               bist_start;
  logic                               bist_running;
  logic                               traffic_stop;
  logic                               bist_done;
  logic [MACROS-1:0]                  bist_fail_vector;
  logic [15:0]                        bist_cycles;
  logic                               bist_sel;
  logic                               bist_wen;
  logic                               bist_ren;
  logic [BIST_ADDR_WIDTH-1:0]         bist_addr;
  logic                               bist_wdata;
  logic                               bist_cmp;
  logic                               bist_expect;
  logic                               bist_clear;
  logic [MACROS-1:0]                  bist_fail;

  // resets
  rob_reset u_reset (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .slice_rst_n(slice_rst_n),
    .release_rst_n(release_rst_n),
    .config_rst_n(config_rst_n),
    .port_rst_n(port_rst_n)
  );

  // completions in
  rob_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cmp_valid(cmp_valid),
    .cmp_data(cmp_data[DROP_BIT:0]),
    .cmp_ready(cmp_ready),
    .cmp_hold(cmp_hold),
    .traffic_stop(traffic_stop),
    .arr_valid(arr_valid),
    .arr_domain(arr_domain),
    .arr_seq(arr_seq),
    .arr_desc(arr_desc),
    .arr_drop(arr_drop),
    .arr_paused(arr_paused)
  );

  // reorder slices
  rob_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .arr_valid(arr_valid[0]),
    .arr_domain(arr_domain[0*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .arr_seq(arr_seq[0*SEQ_WIDTH +: SEQ_WIDTH]),
    .arr_desc(arr_desc[0*DESC_WIDTH +: DESC_WIDTH]),
    .arr_drop(arr_drop[0]),
    .arr_paused(arr_paused[0]),
    .cfg_timeout(cfg_timeout),
    .run_count(run_count[0*16*RUN_WIDTH +: 16*RUN_WIDTH]),
    .gnt_valid(gnt_valid[0]),
    .gnt_domain(gnt_domain[0*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .ret_valid(ret_valid[0]),
    .ret_domain(ret_domain[0*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .ret_seq(ret_seq[0*SEQ_WIDTH +: SEQ_WIDTH]),
    .ret_desc(ret_desc[0*DESC_WIDTH +: DESC_WIDTH]),
    .evt_valid(evt_valid[0]),
    .evt_skip(evt_skip[0]),
    .evt_domain(evt_domain[0*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .evt_loss_ready(evt_loss_ready[0]),
    .evt_loss_valid(evt_loss_valid[0]),
    .evt_loss_domain(evt_loss_domain[0*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0*DESC_BANKS +: DESC_BANKS]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rob_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .arr_valid(arr_valid[1]),
    .arr_domain(arr_domain[1*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .arr_seq(arr_seq[1*SEQ_WIDTH +: SEQ_WIDTH]),
    .arr_desc(arr_desc[1*DESC_WIDTH +: DESC_WIDTH]),
    .arr_drop(arr_drop[1]),
    .arr_paused(arr_paused[1]),
    .cfg_timeout(cfg_timeout),
    .run_count(run_count[1*16*RUN_WIDTH +: 16*RUN_WIDTH]),
    .gnt_valid(gnt_valid[1]),
    .gnt_domain(gnt_domain[1*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .ret_valid(ret_valid[1]),
    .ret_domain(ret_domain[1*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .ret_seq(ret_seq[1*SEQ_WIDTH +: SEQ_WIDTH]),
    .ret_desc(ret_desc[1*DESC_WIDTH +: DESC_WIDTH]),
    .evt_valid(evt_valid[1]),
    .evt_skip(evt_skip[1]),
    .evt_domain(evt_domain[1*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .evt_loss_ready(evt_loss_ready[1]),
    .evt_loss_valid(evt_loss_valid[1]),
    .evt_loss_domain(evt_loss_domain[1*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1*DESC_BANKS +: DESC_BANKS]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rob_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .arr_valid(arr_valid[2]),
    .arr_domain(arr_domain[2*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .arr_seq(arr_seq[2*SEQ_WIDTH +: SEQ_WIDTH]),
    .arr_desc(arr_desc[2*DESC_WIDTH +: DESC_WIDTH]),
    .arr_drop(arr_drop[2]),
    .arr_paused(arr_paused[2]),
    .cfg_timeout(cfg_timeout),
    .run_count(run_count[2*16*RUN_WIDTH +: 16*RUN_WIDTH]),
    .gnt_valid(gnt_valid[2]),
    .gnt_domain(gnt_domain[2*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .ret_valid(ret_valid[2]),
    .ret_domain(ret_domain[2*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .ret_seq(ret_seq[2*SEQ_WIDTH +: SEQ_WIDTH]),
    .ret_desc(ret_desc[2*DESC_WIDTH +: DESC_WIDTH]),
    .evt_valid(evt_valid[2]),
    .evt_skip(evt_skip[2]),
    .evt_domain(evt_domain[2*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .evt_loss_ready(evt_loss_ready[2]),
    .evt_loss_valid(evt_loss_valid[2]),
    .evt_loss_domain(evt_loss_domain[2*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2*DESC_BANKS +: DESC_BANKS]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rob_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .arr_valid(arr_valid[3]),
    .arr_domain(arr_domain[3*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .arr_seq(arr_seq[3*SEQ_WIDTH +: SEQ_WIDTH]),
    .arr_desc(arr_desc[3*DESC_WIDTH +: DESC_WIDTH]),
    .arr_drop(arr_drop[3]),
    .arr_paused(arr_paused[3]),
    .cfg_timeout(cfg_timeout),
    .run_count(run_count[3*16*RUN_WIDTH +: 16*RUN_WIDTH]),
    .gnt_valid(gnt_valid[3]),
    .gnt_domain(gnt_domain[3*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .ret_valid(ret_valid[3]),
    .ret_domain(ret_domain[3*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .ret_seq(ret_seq[3*SEQ_WIDTH +: SEQ_WIDTH]),
    .ret_desc(ret_desc[3*DESC_WIDTH +: DESC_WIDTH]),
    .evt_valid(evt_valid[3]),
    .evt_skip(evt_skip[3]),
    .evt_domain(evt_domain[3*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .evt_loss_ready(evt_loss_ready[3]),
    .evt_loss_valid(evt_loss_valid[3]),
    .evt_loss_domain(evt_loss_domain[3*LOCAL_WIDTH +: LOCAL_WIDTH]),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3*DESC_BANKS +: DESC_BANKS]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // release partition
  rob_release u_release (
    .clk(clk),
    .rst_n(release_rst_n),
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
    .egr_valid(release_egr_valid),
    .egr_data(release_egr_data),
    .egr_credit(release_egr_credit),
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
    .bist_fail(bist_fail[SLICES*DESC_BANKS +: 4]),
    .scan_en(scan_en),
    .scan_in(scan_in[RELEASE_CHAIN_LSB +: RELEASE_SCAN_CHAINS]),
    .scan_out(scan_out[RELEASE_CHAIN_LSB +: RELEASE_SCAN_CHAINS])
  );

  // descriptors out
  rob_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .traffic_stop(traffic_stop),
    .release_valid(release_egr_valid),
    .release_data(release_egr_data[EGRESS_USED-1:0]),
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .egr_credit(egr_credit),
    .release_credit(release_egr_credit)
  );

  // register port
  rob_regport u_regport (
    .reg_clk(reg_clk),
    .port_rst_n(port_rst_n),
    .clk(clk),
    .config_rst_n(config_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[15:0]),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  rob_csr u_csr (
    .clk(clk),
    .config_rst_n(config_rst_n),
    .core_rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .cfg_timeout(cfg_timeout),
    .cfg_burst(cfg_burst),
    .cmp_hold(cmp_hold),
    .cnt_req(cnt_req),
    .cnt_macro(cnt_macro),
    .cnt_word(cnt_word),
    .cnt_ack(cnt_ack),
    .cnt_data(cnt_data),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail_vector(bist_fail_vector),
    .bist_cycles(bist_cycles)
  );

  // memory test
  rob_mbist u_mbist (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .config_rst_n(config_rst_n),
    .start(bist_start),
    .running(bist_running),
    .traffic_stop(traffic_stop),
    .done(bist_done),
    .fail_vector(bist_fail_vector),
    .cycles(bist_cycles),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[TOP_CHAIN_LSB +: TOP_SCAN_CHAINS] = '0;

  // reserved bits, unused write data and the top's scan inputs
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{cmp_data[WORD_WIDTH-1:DROP_BIT+1], reg_wdata[31:16], release_egr_data[WORD_WIDTH-1:EGRESS_USED], scan_in[TOP_CHAIN_LSB +: TOP_SCAN_CHAINS]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
