module grant_lemma
  import rob_pkg::*;
#(
  parameter bit POWER_UP_RESET = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SLICES*16*RUN_WIDTH-1:0] run_count,
  input  logic [BURST_WIDTH-1:0]         cfg_burst,
  input  logic                           sent,
  input  logic                           loss_pause
);

  logic [SLICES-1:0]             gnt_valid;
  logic [SLICES*LOCAL_WIDTH-1:0] gnt_domain;
  logic [SLICES-1:0]             evt_loss_ready;
  logic                          room_low;

  rob_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .run_count(run_count),
    .cfg_burst(cfg_burst),
    .sent(sent),
    .loss_pause(loss_pause),
    .gnt_valid(gnt_valid),
    .gnt_domain(gnt_domain),
    .evt_loss_ready(evt_loss_ready),
    .room_low(room_low)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // the reset acts from power-up (interface specification, Resets)
  always_comb begin
    if (POWER_UP_RESET && !started) begin
      assume (!rst_n);
    end
  end

  // the burst register names the domain of the last grant
  always_comb begin
    if (INVARIANTS && started) begin
      assert (u_arbiter.granted_q == '0 || u_arbiter.granted_q == DOMAINS'(1) << u_arbiter.last_q);
    end
  end

  // local domains 10 and 12 of every slice, which the slice proofs watch
  localparam int WATCHED = 2 * SLICES;
  localparam int WATCHED_LOCAL [2] = '{10, 12};

  for (genvar k = 0; k < WATCHED; k++) begin : g_domain
    localparam int SLICE = k % SLICES;
    localparam int LOCAL = WATCHED_LOCAL[k / SLICES];
    localparam int DOMAIN = LOCAL * SLICES + SLICE;

    logic grant;

    assign grant = gnt_valid[SLICE] && gnt_domain[SLICE*LOCAL_WIDTH +: LOCAL_WIDTH] == LOCAL_WIDTH'(LOCAL);

    grant_rule #(
      .CHECK(1'b1)
    ) u_rule (
      .clk(clk),
      .rst_n(rst_n),
      .grant(grant),
      .report(run_count[SLICE*16*RUN_WIDTH + LOCAL*RUN_WIDTH +: RUN_WIDTH])
    );

    // the arbiter's count and the grant leaving its history follow the grants
    // seen at its ports
    logic [2:0] expected_in_flight;
    logic       expected_leaving;

    assign expected_in_flight = 3'(grant)
                              + 3'(u_rule.grant_history[1] && u_rule.reset_history[1])
                              + 3'(u_rule.grant_history[2] && &u_rule.reset_history[2:1])
                              + 3'(u_rule.grant_history[3] && &u_rule.reset_history[3:1]);
    assign expected_leaving = u_rule.grant_history[3] && &u_rule.reset_history[3:1];

    always_comb begin
      if (INVARIANTS && u_rule.cycles == 2'd2) begin
        assert (u_arbiter.in_flight[DOMAIN] == expected_in_flight);
        assert (u_arbiter.leaving[DOMAIN] == expected_leaving);
      end
    end
  end

endmodule
