module read_word
  import rob_pkg::*;
#(
  parameter int MIN_RESET = 2,
  parameter bit REQUEST_RULE = 1'b1,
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

  reset_rule #(
    .MIN_LENGTH(MIN_RESET)
  ) u_reset_rule (
    .clk(clk),
    .rst_n(rst_n)
  );

  counter_request_rule #(
    .ACTIVE(REQUEST_RULE)
  ) u_request_rule (
    .clk(clk),
    .reset_n(rst_n),
    .cnt_req(cnt_req),
    .cnt_ack(cnt_ack),
    .cnt_macro(cnt_macro),
    .cnt_word(cnt_word)
  );

  // the mutant's read_word, equal to the original's at power-up. read_macro
  // keeps its enable in the mutant.
  logic                    power_up = 1'b1;
  logic [DOMAIN_WIDTH-1:0] mutant_word;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    mutant_word <= u_counters.request_word;
  end

  always_comb begin
    if (power_up) begin
      assume (mutant_word == u_counters.read_word);
    end
  end

  // read_word reaches nothing but the pipelines' read ports, and a pipeline
  // reads the word only with its read_valid in a cycle without the clear.
  // read_valid itself is unchanged in the mutant.
  logic [DOMAIN_WIDTH-1:0] mutant_read_word;

  assign mutant_read_word = u_counters.request ? u_counters.request_word : mutant_word;

  always_comb begin
    if (!u_counters.clear_active) begin
      if (u_counters.u_pipe0.read_valid) begin
        assert (mutant_read_word == u_counters.u_pipe0.read_word);
      end
      if (u_counters.u_pipe1.read_valid) begin
        assert (mutant_read_word == u_counters.u_pipe1.read_word);
      end
    end
  end

  // step invariants: a read that waits has its request unanswered, its word
  // still on the port and in both copies, and no read runs during the clear
  for (genvar p = 0; p < 2; p++) begin : g_pipe
    logic s1_read;
    logic s2_read;
    logic s3_read;

    if (p == 0) begin : g_first
      assign s1_read = u_counters.u_pipe0.s1_valid && u_counters.u_pipe0.s1_read;
      assign s2_read = u_counters.u_pipe0.s2_valid && u_counters.u_pipe0.s2_read;
      assign s3_read = u_counters.u_pipe0.s3_valid && u_counters.u_pipe0.s3_read;
    end else begin : g_second
      assign s1_read = u_counters.u_pipe1.s1_valid && u_counters.u_pipe1.s1_read;
      assign s2_read = u_counters.u_pipe1.s2_valid && u_counters.u_pipe1.s2_read;
      assign s3_read = u_counters.u_pipe1.s3_valid && u_counters.u_pipe1.s3_read;
    end

    always_comb begin
      if (INVARIANTS && !power_up && u_counters.clear_active) begin
        assert (!s1_read && !s2_read && !s3_read);
      end
    end
  end

  always_comb begin
    if (INVARIANTS && !power_up) begin
      if (u_counters.clear_active) begin
        assert (!cnt_ack);
      end
      if (u_counters.read_waiting) begin
        assert (u_request_rule.asked);
        assert (u_counters.read_word == u_counters.request_word);
        assert (u_counters.read_macro == u_counters.request_macro);
        assert (mutant_word == u_counters.read_word);
      end
    end
  end

endmodule
