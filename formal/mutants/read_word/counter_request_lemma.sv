module counter_request_lemma
  import rob_pkg::*;
#(
  parameter bit POWER_UP_RESET = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic                     clk,
  input  logic                     config_rst_n,
  input  logic                     core_rst_n,
  input  logic                     access_valid,
  input  logic                     access_we,
  input  logic [15:0]              access_addr,
  input  logic [15:0]              access_wdata,
  input  logic                     cmp_hold,
  input  logic                     cnt_ack,
  input  logic [63:0]              cnt_data,
  input  logic                     bist_running,
  input  logic                     bist_done,
  input  logic [MACROS-1:0]        bist_fail_vector,
  input  logic [15:0]              bist_cycles
);

  logic                     access_done;
  logic [31:0]              access_rdata;
  logic [TIMEOUT_WIDTH-1:0] cfg_timeout;
  logic [BURST_WIDTH-1:0]   cfg_burst;
  logic                     cnt_req;
  logic                     cnt_macro;
  logic [5:0]               cnt_word;
  logic                     bist_start;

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

  logic started = 1'b0;
  logic core_reset_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    core_reset_before <= core_rst_n;
  end

  // the core reset acts from power-up (interface specification, Resets)
  always_comb begin
    if (POWER_UP_RESET && !started) begin
      assume (!core_rst_n);
    end
  end

  // the rule's monitor follows the outstanding flag of rob_csr
  always_comb begin
    if (INVARIANTS && started) begin
      assert (!cnt_req || u_csr.count_outstanding);
      assert (!u_request_rule.outstanding || u_csr.count_outstanding);
    end
  end

  counter_request_rule #(
    .CHECK(1'b1)
  ) u_request_rule (
    .clk(clk),
    .reset_n(core_reset_before),
    .cnt_req(cnt_req),
    .cnt_ack(cnt_ack),
    .cnt_macro(cnt_macro),
    .cnt_word(cnt_word)
  );

endmodule
