module rob_counters
  import rob_pkg::*;
(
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
  output logic                          cnt_ack,
  output logic [63:0]                   cnt_data,

  output logic                          clearing,
  output logic                          loss_pause,

  input  logic                          bist_sel,
  input  logic                          bist_wen,
  input  logic                          bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0]    bist_addr,
  input  logic                          bist_wdata,
  input  logic                          bist_cmp,
  input  logic                          bist_expect,
  input  logic                          bist_clear,
  output logic [1:0]                    bist_fail
);

  // checker state for the assertions below, not logic: they start once a reset has
  // been seen, since every register is arbitrary before it. Synthesis drops it,
  // because nothing reads it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  logic [SLICES-1:0]             event_valid;
  logic [SLICES-1:0]             event_skip;
  logic [SLICES*LOCAL_WIDTH-1:0] event_domain;
  logic [SLICES-1:0]             loss_valid;
  logic [SLICES*LOCAL_WIDTH-1:0] loss_domain;
  logic                          request;
  logic                          request_macro;
  logic [DOMAIN_WIDTH-1:0]       request_word;

  logic                          clear_active;
  logic [DOMAIN_WIDTH-1:0]       clear_word;

  logic                          read_waiting;
  logic                          read_macro;
  logic [DOMAIN_WIDTH-1:0]       read_word;
  logic                          read_now;

  logic [DOMAINS-1:0]            release_count;
  logic [DOMAINS-1:0]            timeout_count;
  logic [DOMAINS-1:0]            skip_count;
  logic [DOMAINS-1:0]            late_count;

  logic                          loss_any;
  logic [DOMAIN_WIDTH-1:0]       loss_word;
  logic                          event_any;
  logic [DOMAIN_WIDTH-1:0]       event_word;

  logic                          result0_valid;
  logic [63:0]                   result0;
  logic                          result1_valid;
  logic [63:0]                   result1;
  logic                          urgent0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                          urgent1;
  /* verilator lint_on UNUSEDSIGNAL */

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
      loss_valid <= '0;
    end else begin
      event_valid <= evt_valid;
      loss_valid <= evt_loss_valid;
    end
  end

  // the request flop has no reset because the local reset ends a cycle after the port's,
  // and a read in that first cycle must not be lost. The port is held low in reset.
  always_ff @(posedge clk) begin
    request <= cnt_req;
    event_skip <= evt_skip;
    event_domain <= evt_domain;
    loss_domain <= evt_loss_domain;
    request_macro <= cnt_macro;
    request_word <= cnt_word;
  end

  // clear both macros after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_word <= '0;
    end else if (clear_active) begin
      clear_word <= clear_word + 1'b1;
      if (&clear_word) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clearing = clear_active;

  // a register read waits out the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else if (request) begin
      read_waiting <= clear_active;
    end else if (!clear_active) begin
      read_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      read_macro <= request_macro;
      read_word <= request_word;
    end
  end

  assign read_now = !clear_active && (request || read_waiting);

  // increments by word
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      logic [LOCAL_WIDTH-1:0] local_domain;
      int s;
      s = d % SLICES;
      local_domain = LOCAL_WIDTH'(d / SLICES);
      release_count[d] = release_valid && release_domain == DOMAIN_WIDTH'(d);
      timeout_count[d] = loss_valid[s] && loss_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH] == local_domain;
      skip_count[d] = event_valid[s] && event_skip[s] && event_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH] == local_domain;
      late_count[d] = event_valid[s] && !event_skip[s] && event_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH] == local_domain;
    end
  end

  // events that claim the macro slot, lowest slice first
  always_comb begin
    loss_any = 1'b0;
    loss_word = '0;
    event_any = 1'b0;
    event_word = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (loss_valid[s]) begin
        loss_any = 1'b1;
        loss_word = {loss_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH], 2'(s)};
      end
      if (event_valid[s]) begin
        event_any = 1'b1;
        event_word = {event_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH], 2'(s)};
      end
    end
  end

  // macro 0: releases low, timeouts high
  rob_counter_pipe u_pipe0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clearing(clear_active),
    .clear_word(clear_word),
    .count_low(release_count),
    .count_high(timeout_count),
    .read_valid(read_now && !(request ? request_macro : read_macro)),
    .read_word(request ? request_word : read_word),
    .first_valid(loss_any),
    .first_word(loss_word),
    .second_valid(release_valid),
    .second_word(release_domain),
    .result_valid(result0_valid),
    .result(result0),
    .urgent(urgent0),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  // macro 1: skips low, lates high
  rob_counter_pipe u_pipe1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clearing(clear_active),
    .clear_word(clear_word),
    .count_low(skip_count),
    .count_high(late_count),
    .read_valid(read_now && (request ? request_macro : read_macro)),
    .read_word(request ? request_word : read_word),
    .first_valid(1'b0),
    .first_word('0),
    .second_valid(event_any),
    .second_word(event_word),
    .result_valid(result1_valid),
    .result(result1),
    .urgent(urgent1),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  // losses are the only event that outranks a flush on macro 0, so the loss token is held
  // back while one is due.
  assign loss_pause = urgent0;

  // read answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_ack <= 1'b0;
    end else begin
      cnt_ack <= result0_valid || result1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result0_valid) begin
      cnt_data <= result0;
    end else if (result1_valid) begin
      cnt_data <= result1;
    end
  end

  one_loss : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) $onehot0(loss_valid));
  one_event : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) $onehot0(event_valid));

endmodule
