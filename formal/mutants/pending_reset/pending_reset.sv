module pending_reset
  import rob_pkg::*;
#(
  parameter int MIN_RESET = 2,
  parameter int WORD = 60,
  parameter bit INVARIANTS = 1'b1,
  parameter bit COVER = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clearing,
  input  logic [DOMAIN_WIDTH-1:0]    clear_word,
  input  logic [DOMAINS-1:0]         count_low,
  input  logic [DOMAINS-1:0]         count_high,
  input  logic                       read_valid,
  input  logic [DOMAIN_WIDTH-1:0]    read_word,
  input  logic                       first_valid,
  input  logic [DOMAIN_WIDTH-1:0]    first_word,
  input  logic                       second_valid,
  input  logic [DOMAIN_WIDTH-1:0]    second_word,
  input  logic                       bist_sel,
  input  logic                       bist_wen,
  input  logic                       bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0] bist_addr,
  input  logic                       bist_wdata,
  input  logic                       bist_cmp,
  input  logic                       bist_expect,
  input  logic                       bist_clear
);

  logic        original_valid;
  logic [63:0] original_result;
  logic        original_urgent;
  logic        original_fail;
  logic        mutant_valid;
  logic [63:0] mutant_result;
  logic        mutant_urgent;
  logic        mutant_fail;

  // the original pipeline and the mutated copy see the same inputs
  rob_counter_pipe u_original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clearing(clearing),
    .clear_word(clear_word),
    .count_low(count_low),
    .count_high(count_high),
    .read_valid(read_valid),
    .read_word(read_word),
    .first_valid(first_valid),
    .first_word(first_word),
    .second_valid(second_valid),
    .second_word(second_word),
    .result_valid(original_valid),
    .result(original_result),
    .urgent(original_urgent),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(original_fail)
  );

  rob_counter_pipe_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clearing(clearing),
    .clear_word(clear_word),
    .count_low(count_low),
    .count_high(count_high),
    .read_valid(read_valid),
    .read_word(read_word),
    .first_valid(first_valid),
    .first_word(first_word),
    .second_valid(second_valid),
    .second_word(second_word),
    .result_valid(mutant_valid),
    .result(mutant_result),
    .urgent(mutant_urgent),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(mutant_fail)
  );

  reset_rule #(
    .MIN_LENGTH(MIN_RESET)
  ) u_reset_rule (
    .clk(clk),
    .rst_n(rst_n)
  );

  // common power-up state, kept equal by every step except in the mutated
  // word, which may differ only in a reset cycle that follows a first one,
  // when no take can read it
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  logic late_reset;

  assign late_reset = u_reset_rule.low_cycles == 5'd1 && !u_original.s1_valid && !u_mutant.s1_valid;

`define SAME(signal) \
  if (power_up) begin \
    assume (u_original.signal == u_mutant.signal); \
  end else if (INVARIANTS) begin \
    assert (u_original.signal == u_mutant.signal); \
  end

  for (genvar w = 0; w < DOMAINS; w++) begin : g_word
    always_comb begin
      `SAME(pending_low[w])
      if (w != WORD) begin
        `SAME(pending_high[w])
      end else if (power_up) begin
        assume (u_original.pending_high[w] == u_mutant.pending_high[w]);
      end else if (INVARIANTS) begin
        assert (u_original.pending_high[w] == u_mutant.pending_high[w] || late_reset);
      end
    end
  end

  always_comb begin
    `SAME(urgent_q)
    `SAME(candidate_valid)
    `SAME(candidate)
    `SAME(nonzero_q)
    `SAME(s1_valid)
    `SAME(s1_clear)
    `SAME(s1_read)
    `SAME(s1_word)
    `SAME(s2_valid)
    `SAME(s2_clear)
    `SAME(s2_read)
    `SAME(s2_word)
    `SAME(s2_add_low)
    `SAME(s2_add_high)
    `SAME(s2_from_write)
    `SAME(s2_from_recent)
    `SAME(s2_from_older)
    `SAME(s3_valid)
    `SAME(s3_read)
    `SAME(s3_word)
    `SAME(s3_data)
    `SAME(recent_valid)
    `SAME(recent_word)
    `SAME(recent_data)
    `SAME(older_data)
  end

  // the mutated word does take a count in reset
  always_comb begin
    if (COVER) begin
      cover (u_original.pending_high[WORD] != u_mutant.pending_high[WORD]);
    end
  end

  // a read stage holds nothing in the cycle after a reset cycle
  always_comb begin
    if (!power_up && INVARIANTS) begin
      assert (!u_original.s1_valid || u_reset_rule.low_cycles == 5'd0);
    end
  end

  // one register file seen from both copies: its read data and fail flag
  // agree as long as the pins in use below agree
  always_comb begin
    assume (u_original.u_bank.rdata == u_mutant.u_bank.rdata);
    assume (u_original.u_bank.bist_fail == u_mutant.u_bank.bist_fail);
  end

  // outputs and register file pins
  always_comb begin
    assert (original_valid == mutant_valid);
    assert (original_result == mutant_result);
    assert (original_urgent == mutant_urgent);
    assert (original_fail == mutant_fail);
    assert (u_original.u_bank.ren == u_mutant.u_bank.ren);
    assert (u_original.u_bank.wen == u_mutant.u_bank.wen);
    assert (u_original.u_bank.wmask == u_mutant.u_bank.wmask);
    if (u_original.u_bank.ren) begin
      assert (u_original.u_bank.raddr == u_mutant.u_bank.raddr);
    end
    if (u_original.u_bank.wen) begin
      assert (u_original.u_bank.waddr == u_mutant.u_bank.waddr);
      assert (u_original.u_bank.wdata == u_mutant.u_bank.wdata);
    end
  end

endmodule
