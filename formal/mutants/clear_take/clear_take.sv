module clear_take
  import rob_pkg::*;
#(
  parameter int MIN_RESET = 2,
  parameter bit EVENT_RULE = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          release_valid,
  input  logic [DOMAIN_WIDTH-1:0]       release_domain,
  input  logic [SLICES-1:0]             evt_valid,
  input  logic [SLICES-1:0]             evt_skip,
  input  logic [SLICES*LOCAL_WIDTH-1:0] evt_domain,
  input  logic [SLICES-1:0]             evt_loss_valid,
  input  logic [SLICES*LOCAL_WIDTH-1:0] evt_loss_domain,
  input  logic                          cnt_req,
  input  logic                          cnt_macro,
  input  logic [DOMAIN_WIDTH-1:0]       cnt_word,
  input  logic                          bist_sel,
  input  logic                          bist_wen,
  input  logic                          bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0]    bist_addr,
  input  logic                          bist_wdata,
  input  logic                          bist_cmp,
  input  logic                          bist_expect,
  input  logic                          bist_clear
);

  logic        cnt_ack;
  logic [63:0] cnt_data;
  logic        clearing;
  logic        loss_pause;
  logic [1:0]  bist_fail;

  rob_counters u_counters (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .release_valid(release_valid),
    .release_domain(release_domain),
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

  logic        mutant_valid;
  logic [63:0] mutant_result;
  logic        mutant_urgent;
  logic        mutant_fail;

  // the mutated pipeline takes the inputs of the original second pipeline.
  // rob_counters reads that pipeline only through its result, result valid
  // and fail flag, so those and the register file pins decide every port.
  rob_counter_pipe_mutant u_mutant (
    .clk(clk),
    .rst_n(u_counters.u_pipe1.rst_n),
    .scan_en(u_counters.u_pipe1.scan_en),
    .clearing(u_counters.u_pipe1.clearing),
    .clear_word(u_counters.u_pipe1.clear_word),
    .count_low(u_counters.u_pipe1.count_low),
    .count_high(u_counters.u_pipe1.count_high),
    .read_valid(u_counters.u_pipe1.read_valid),
    .read_word(u_counters.u_pipe1.read_word),
    .first_valid(u_counters.u_pipe1.first_valid),
    .first_word(u_counters.u_pipe1.first_word),
    .second_valid(u_counters.u_pipe1.second_valid),
    .second_word(u_counters.u_pipe1.second_word),
    .result_valid(mutant_valid),
    .result(mutant_result),
    .urgent(mutant_urgent),
    .bist_sel(u_counters.u_pipe1.bist_sel),
    .bist_wen(u_counters.u_pipe1.bist_wen),
    .bist_ren(u_counters.u_pipe1.bist_ren),
    .bist_addr(u_counters.u_pipe1.bist_addr),
    .bist_wdata(u_counters.u_pipe1.bist_wdata),
    .bist_cmp(u_counters.u_pipe1.bist_cmp),
    .bist_expect(u_counters.u_pipe1.bist_expect),
    .bist_clear(u_counters.u_pipe1.bist_clear),
    .bist_fail(mutant_fail)
  );

  reset_rule #(
    .MIN_LENGTH(MIN_RESET)
  ) u_reset_rule (
    .clk(clk),
    .rst_n(rst_n)
  );

  // a skip or late event at the release partition's port in cycle c comes
  // from a slice arrival register loaded in cycle c - 3, a transfer in the
  // top in cycle c - 4 and cmp_ready high in cycle c - 5, so cmp_hold was low
  // in cycle c - 6, which needs the partition out of reset and the clear
  // ended in cycle c - 7 (specification, Data path, Top and Release
  // partition; interface specification, Completion port). Each register on
  // that path is reset by the core reset, which reaches the top, the slices
  // and the release partition at the same depth (specification, Resets).
  // The lemmas in hold_to_event prove every link. Cycles before power-up
  // count as reset cycles.
  logic [7:1] reset_history = '0;
  logic       clear_history [1:7];

  initial begin
    for (int j = 1; j <= 7; j++) begin
      clear_history[j] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:1], rst_n};
    clear_history[1] <= u_counters.clear_active;
    for (int j = 2; j <= 7; j++) begin
      clear_history[j] <= clear_history[j-1];
    end
  end

  logic event_allowed;

  assign event_allowed = &reset_history[5:1] && reset_history[7] && !clear_history[7];

  always_comb begin
    if (EVENT_RULE && !event_allowed) begin
      assume (evt_valid == '0);
    end
  end

  // common power-up state. After it the copies may differ only in data that
  // no valid stage and no forwarding select reads, which the reset at
  // power-up leaves behind.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

`define SAME(signal) \
  if (power_up) begin \
    assume (u_counters.u_pipe1.signal == u_mutant.signal); \
  end else if (INVARIANTS) begin \
    assert (u_counters.u_pipe1.signal == u_mutant.signal); \
  end

`define SAME_UNLESS(signal, unused) \
  if (power_up) begin \
    assume (u_counters.u_pipe1.signal == u_mutant.signal); \
  end else if (INVARIANTS) begin \
    assert (u_counters.u_pipe1.signal == u_mutant.signal || (unused)); \
  end

  for (genvar w = 0; w < DOMAINS; w++) begin : g_word
    always_comb begin
      `SAME(pending_low[w])
      `SAME(pending_high[w])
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
    `SAME_UNLESS(s2_add_low, !u_mutant.s2_valid)
    `SAME_UNLESS(s2_add_high, !u_mutant.s2_valid)
    `SAME(s2_from_write)
    `SAME(s2_from_recent)
    `SAME(s2_from_older)
    `SAME(s3_valid)
    `SAME(s3_read)
    `SAME(s3_word)
    `SAME_UNLESS(s3_data, !u_mutant.s3_valid && !u_mutant.s2_from_write)
    `SAME(recent_valid)
    `SAME(recent_word)
    `SAME_UNLESS(recent_data, !u_mutant.recent_valid && !u_mutant.s2_from_recent)
    `SAME_UNLESS(older_data, !u_mutant.s2_from_older)
  end

  // the clear finds every pending count empty
  logic [PENDING_WIDTH-1:0] pending_low_at_take;
  logic [PENDING_WIDTH-1:0] pending_high_at_take;

  assign pending_low_at_take = u_counters.u_pipe1.pending_low[u_counters.u_pipe1.s1_word];
  assign pending_high_at_take = u_counters.u_pipe1.pending_high[u_counters.u_pipe1.s1_word];

  always_comb begin
    if (!power_up && INVARIANTS) begin
      if (rst_n && u_counters.u_pipe1.s1_valid && u_counters.u_pipe1.s1_clear) begin
        assert (pending_low_at_take == '0 && pending_high_at_take == '0);
      end
    end
  end

  for (genvar w = 0; w < DOMAINS; w++) begin : g_empty
    always_comb begin
      if (!power_up && INVARIANTS && u_counters.clear_active) begin
        assert (u_counters.u_pipe1.pending_low[w] == '0 && u_counters.u_pipe1.pending_high[w] == '0);
      end
    end
  end

  // one register file seen from both copies
  always_comb begin
    assume (u_counters.u_pipe1.u_bank.rdata == u_mutant.u_bank.rdata);
    assume (u_counters.u_pipe1.u_bank.bist_fail == u_mutant.u_bank.bist_fail);
  end

  // what rob_counters reads, and the register file pins in use
  always_comb begin
    assert (u_counters.u_pipe1.result_valid == mutant_valid);
    if (mutant_valid) begin
      assert (u_counters.u_pipe1.result == mutant_result);
    end
    assert (u_counters.u_pipe1.bist_fail == mutant_fail);
    assert (u_counters.u_pipe1.u_bank.ren == u_mutant.u_bank.ren);
    assert (u_counters.u_pipe1.u_bank.wen == u_mutant.u_bank.wen);
    assert (u_counters.u_pipe1.u_bank.wmask == u_mutant.u_bank.wmask);
    if (u_mutant.u_bank.ren) begin
      assert (u_counters.u_pipe1.u_bank.raddr == u_mutant.u_bank.raddr);
    end
    if (u_mutant.u_bank.wen) begin
      assert (u_counters.u_pipe1.u_bank.waddr == u_mutant.u_bank.waddr);
      assert (u_counters.u_pipe1.u_bank.wdata == u_mutant.u_bank.wdata);
    end
  end

endmodule
