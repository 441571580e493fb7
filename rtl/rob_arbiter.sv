module rob_arbiter
  import rob_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [SLICES*16*RUN_WIDTH-1:0] run_count,
  input  logic [BURST_WIDTH-1:0]         cfg_burst,
  input  logic                           sent,
  input  logic                           loss_pause,

  output logic [SLICES-1:0]              gnt_valid,
  output logic [SLICES*LOCAL_WIDTH-1:0]  gnt_domain,
  output logic [SLICES-1:0]              evt_loss_ready,
  output logic                           room_low
);

  // checker state for the assertions below, not logic: they start once a reset has
  // been seen, since every register is arbitrary before it. Synthesis drops it,
  // because nothing reads it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  // completions stop while fewer staging entries are free than the ingress can still deliver:
  // 14 stages from the completion port to the staging write, three cycles for the hold to
  // reach cmp_ready, and two entries of margin.
  localparam int HOLD_ROOM = 19;
  localparam int HISTORY = 3;
  localparam int COUNT_WIDTH = STAGING_ADDR_WIDTH + 1;

  logic [SLICES*16*RUN_WIDTH-1:0] run_q;
  logic [BURST_WIDTH-1:0]         burst_q;

  logic [RUN_WIDTH-1:0]           in_flight [DOMAINS];
  logic [DOMAINS-1:0]             granted_q;
  logic                           granted_valid_q;
  logic [DOMAIN_WIDTH-1:0]        granted_domain_q;
  logic [HISTORY-1:0]             history_valid;
  logic [DOMAIN_WIDTH-1:0]        history_domain [HISTORY];
  logic [DOMAIN_WIDTH-1:0]        last_q;
  logic [DOMAINS-1:0]             above_q;
  logic                           burst_open_q;
  logic [BURST_WIDTH-1:0]         burst_count_q;
  logic [COUNT_WIDTH-1:0]         outstanding_q;
  logic [1:0]                     token_phase;

  logic [DOMAINS-1:0]             ready;
  logic [DOMAINS-1:0]             leaving;
  logic [RUN_WIDTH-1:0]           in_flight_kept [DOMAINS];
  logic [DOMAINS-1:0]             ready_above;
  logic [DOMAINS-1:0]             below_above;
  logic [DOMAINS-1:0]             below_any;
  logic [DOMAINS-1:0]             first_above;
  logic [DOMAINS-1:0]             first_any;
  logic                           any_above;
  logic [DOMAINS-1:0]             pick;
  logic [DOMAIN_WIDTH-1:0]        pick_domain;
  logic [DOMAINS-1:0]             pick_above;
  logic                           stay;
  logic                           room_ok;
  logic                           grant_valid;
  logic [DOMAINS-1:0]             grant;
  logic [DOMAIN_WIDTH-1:0]        grant_domain;
  logic                           burst_open_next;
  logic [BURST_WIDTH-1:0]         burst_count_next;
  logic [COUNT_WIDTH-1:0]         outstanding_next;

  // bit d is set where any bit below d is set
  function automatic logic [DOMAINS-1:0] any_below(input logic [DOMAINS-1:0] bits);
    logic [DOMAINS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < DOMAINS; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  function automatic logic [DOMAIN_WIDTH-1:0] encode(input logic [DOMAINS-1:0] onehot);
    logic [DOMAIN_WIDTH-1:0] value;
    value = '0;
    for (int d = 0; d < DOMAINS; d++) begin
      if (onehot[d]) begin
        value = value | DOMAIN_WIDTH'(d);
      end
    end
    return value;
  endfunction

  // input registers
  always_ff @(posedge clk) begin
    run_q <= run_count;
    burst_q <= cfg_burst;
  end

  // availability. The run report in run_q misses the grants presented in the last four
  // cycles, which in_flight counts per domain.
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      logic [RUN_WIDTH-1:0] run;
      run = run_q[(d % SLICES) * 16 * RUN_WIDTH + (d / SLICES) * RUN_WIDTH +: RUN_WIDTH];
      ready[d] = d / SLICES < DOMAINS_PER_SLICE && run > in_flight[d];
      leaving[d] = history_valid[HISTORY-1] && history_domain[HISTORY-1] == DOMAIN_WIDTH'(d);
      in_flight_kept[d] = in_flight[d] - RUN_WIDTH'(leaving[d]);
    end
  end

  // round robin after the last granted domain. The mask of domains above the pick falls out
  // of the same prefix that finds it, so it is registered instead of decoded from last_q.
  assign ready_above = ready & above_q;
  assign below_above = any_below(ready_above);
  assign below_any = any_below(ready);
  assign first_above = ready_above & ~below_above;
  assign first_any = ready & ~below_any;
  assign any_above = |ready_above;
  assign pick = any_above ? first_above : first_any;
  assign pick_domain = any_above ? encode(first_above) : encode(first_any);
  assign pick_above = any_above ? below_above : below_any;

  // burst and staging room
  assign stay = burst_open_q & |(ready & granted_q);
  assign room_ok = outstanding_q < COUNT_WIDTH'(STAGING_DEPTH);
  assign grant_valid = room_ok & |ready;
  assign grant = grant_valid ? (stay ? granted_q : pick) : '0;
  assign grant_domain = stay ? last_q : pick_domain;

  always_comb begin
    if (stay) begin
      burst_count_next = burst_count_q + 1'b1;
    end else begin
      burst_count_next = BURST_WIDTH'(1);
    end
    burst_open_next = grant_valid & (burst_count_next < burst_q);
  end

  assign outstanding_next = outstanding_q + COUNT_WIDTH'(grant_valid) - COUNT_WIDTH'(sent);

  // decision state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < DOMAINS; d++) begin
        in_flight[d] <= '0;
      end
      granted_q <= '0;
      granted_valid_q <= 1'b0;
      history_valid <= '0;
      last_q <= '0;
      above_q <= {{(DOMAINS-1){1'b1}}, 1'b0};
      burst_open_q <= 1'b0;
      burst_count_q <= '0;
      outstanding_q <= '0;
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        in_flight[d] <= in_flight_kept[d] + RUN_WIDTH'(grant[d]);
      end
      granted_q <= grant;
      granted_valid_q <= grant_valid;
      history_valid <= {history_valid[HISTORY-2:0], granted_valid_q};
      if (grant_valid) begin
        last_q <= grant_domain;
        burst_count_q <= burst_count_next;
      end
      if (grant_valid && !stay) begin
        above_q <= pick_above;
      end
      burst_open_q <= burst_open_next;
      outstanding_q <= outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    granted_domain_q <= grant_domain;
    history_domain[0] <= granted_domain_q;
    for (int h = 1; h < HISTORY; h++) begin
      history_domain[h] <= history_domain[h-1];
    end
  end

  // grant registers, one per slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        gnt_valid[s] <= 1'b0;
      end else begin
        gnt_valid[s] <= grant_valid && grant_domain[1:0] == 2'(s);
      end
      gnt_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH] <= grant_domain[DOMAIN_WIDTH-1:2];
    end
  end

  // loss token, withheld while the counters must flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_phase <= '0;
      evt_loss_ready <= '0;
    end else begin
      token_phase <= token_phase + 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        evt_loss_ready[s] <= !loss_pause && token_phase == 2'(s);
      end
    end
  end

  assign room_low = outstanding_q > COUNT_WIDTH'(STAGING_DEPTH - HOLD_ROOM);

  grant_room : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) outstanding_q <= COUNT_WIDTH'(STAGING_DEPTH));

endmodule
