module rob_counter_pipe
  import rob_pkg::*;
(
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

  output logic                       result_valid,
  output logic [63:0]                result,
  output logic                       urgent,

  input  logic                       bist_sel,
  input  logic                       bist_wen,
  input  logic                       bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0] bist_addr,
  input  logic                       bist_wdata,
  input  logic                       bist_cmp,
  input  logic                       bist_expect,
  input  logic                       bist_clear,
  output logic                       bist_fail
);

  // checker state for the assertions below, not logic: they start once a reset has
  // been seen, since every register is arbitrary before it. Synthesis drops it,
  // because nothing reads it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  localparam int HALF = COUNTER_WIDTH;

  logic [PENDING_WIDTH-1:0] pending_low [DOMAINS];
  logic [PENDING_WIDTH-1:0] pending_high [DOMAINS];
  logic                     urgent_q;

  logic                     candidate_valid;
  logic [DOMAIN_WIDTH-1:0]  candidate;
  logic [DOMAINS-1:0]       nonzero;
  logic [DOMAINS-1:0]       nonzero_q;
  logic [DOMAINS-1:0]       others;
  logic [DOMAINS-1:0]       others_above;
  logic                     candidate_live;
  logic                     candidate_advance;
  logic [DOMAIN_WIDTH-1:0]  candidate_next;

  logic                     op_valid;
  logic                     op_clear;
  logic                     op_read;
  logic                     op_flush;
  logic [DOMAIN_WIDTH-1:0]  op_word;

  logic                     s1_valid;
  logic                     s1_clear;
  logic                     s1_read;
  logic [DOMAIN_WIDTH-1:0]  s1_word;
  logic [DOMAINS-1:0]       take;
  logic [PENDING_WIDTH-1:0] take_low;
  logic [PENDING_WIDTH-1:0] take_high;

  logic                     s2_valid;
  logic                     s2_clear;
  logic                     s2_read;
  logic [DOMAIN_WIDTH-1:0]  s2_word;
  logic [PENDING_WIDTH-1:0] s2_add_low;
  logic [PENDING_WIDTH-1:0] s2_add_high;
  logic                     s2_from_write;
  logic                     s2_from_recent;
  logic                     s2_from_older;
  logic [63:0]              capture;
  logic [63:0]              base;
  logic [63:0]              updated;

  logic                     s3_valid;
  logic                     s3_read;
  logic [DOMAIN_WIDTH-1:0]  s3_word;
  logic [63:0]              s3_data;

  logic                     recent_valid;
  logic [DOMAIN_WIDTH-1:0]  recent_word;
  logic [63:0]              recent_data;
  logic [63:0]              older_data;

  logic [DOMAINS-1:0]       overflow;

  function automatic logic [DOMAINS-1:0] first_one(input logic [DOMAINS-1:0] bits);
    logic [DOMAINS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < DOMAINS; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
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

  // every increment passes through its pending count. An update takes the word's pending
  // counts one cycle after it is chosen, so an event is never counted twice or dropped.
  always_ff @(posedge clk) begin
    for (int w = 0; w < DOMAINS; w++) begin
      if (!rst_n) begin
        pending_low[w] <= '0;
        pending_high[w] <= '0;
      end else if (take[w]) begin
        pending_low[w] <= PENDING_WIDTH'(count_low[w]);
        pending_high[w] <= PENDING_WIDTH'(count_high[w]);
      end else begin
        pending_low[w] <= pending_low[w] + PENDING_WIDTH'(count_low[w]);
        pending_high[w] <= pending_high[w] + PENDING_WIDTH'(count_high[w]);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < DOMAINS; w++) begin
      overflow[w] = !take[w] && ((count_low[w] && &pending_low[w]) || (count_high[w] && &pending_high[w]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_q <= 1'b0;
    end else begin
      urgent_q <= 1'b0;
      for (int w = 0; w < DOMAINS; w++) begin
        if (pending_low[w][PENDING_WIDTH-1] || pending_high[w][PENDING_WIDTH-1]) begin
          urgent_q <= 1'b1;
        end
      end
    end
  end

  assign urgent = urgent_q;

  // flush candidate, round robin over words with pending counts. The search runs one cycle
  // behind the counts, so a flush can find a word already emptied, which costs only the slot.
  always_comb begin
    for (int w = 0; w < DOMAINS; w++) begin
      nonzero[w] = pending_low[w] != '0 || pending_high[w] != '0;
      others[w] = nonzero_q[w] && DOMAIN_WIDTH'(w) != candidate;
      others_above[w] = others[w] && DOMAIN_WIDTH'(w) > candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonzero_q <= '0;
    end else begin
      nonzero_q <= nonzero;
    end
  end

  assign candidate_live = candidate_valid && nonzero_q[candidate];
  assign candidate_advance = op_flush || !candidate_live;
  assign candidate_next = |others_above ? encode(first_one(others_above)) : encode(first_one(others));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
    end else if (candidate_advance) begin
      candidate_valid <= |others;
      candidate <= candidate_next;
    end
  end

  // slot priority: clear, register read, the first event, a flush that cannot wait,
  // the second event, then a flush in an otherwise idle slot.
  always_comb begin
    op_valid = 1'b1;
    op_clear = 1'b0;
    op_read = 1'b0;
    op_flush = 1'b0;
    op_word = '0;
    if (clearing) begin
      op_clear = 1'b1;
      op_word = clear_word;
    end else if (read_valid) begin
      op_read = 1'b1;
      op_word = read_word;
    end else if (first_valid) begin
      op_word = first_word;
    end else if (urgent_q && candidate_valid) begin
      op_flush = 1'b1;
      op_word = candidate;
    end else if (second_valid) begin
      op_word = second_word;
    end else if (candidate_valid) begin
      op_flush = 1'b1;
      op_word = candidate;
    end else begin
      op_valid = 1'b0;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_clear <= op_clear;
    s1_read <= op_read;
    s1_word <= op_word;
  end

  always_comb begin
    take_low = '0;
    take_high = '0;
    for (int w = 0; w < DOMAINS; w++) begin
      take[w] = s1_valid && !s1_clear && s1_word == DOMAIN_WIDTH'(w);
      if (take[w]) begin
        take_low = take_low | pending_low[w];
        take_high = take_high | pending_high[w];
      end
    end
  end

  // a word written in the three cycles before its read reaches the macro returns stale data,
  // so those results are forwarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_clear <= s1_clear;
    s2_read <= s1_read;
    s2_word <= s1_word;
    s2_add_low <= take_low;
    s2_add_high <= take_high;
    s2_from_write <= s2_valid && s2_word == s1_word;
    s2_from_recent <= s3_valid && s3_word == s1_word;
    s2_from_older <= recent_valid && recent_word == s1_word;
  end

  // update stage
  always_comb begin
    if (s2_clear) begin
      base = '0;
    end else if (s2_from_write) begin
      base = s3_data;
    end else if (s2_from_recent) begin
      base = recent_data;
    end else if (s2_from_older) begin
      base = older_data;
    end else begin
      base = capture;
    end
    updated[HALF-1:0] = base[HALF-1:0] + HALF'(s2_add_low);
    updated[63:HALF] = base[63:HALF] + HALF'(s2_add_high);
  end

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      recent_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      recent_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_read <= s2_read;
    s3_word <= s2_word;
    s3_data <= updated;
    recent_word <= s3_word;
    recent_data <= s3_data;
    older_data <= recent_data;
  end

  assign result_valid = s3_valid && s3_read;
  assign result = s3_data;

  rob_release_bank #(
    .WORDS(DOMAINS),
    .ADDR_WIDTH(DOMAIN_WIDTH)
  ) u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ren(op_valid && !op_clear),
    .raddr(op_word),
    .rdata(capture),
    .wen(s3_valid),
    .waddr(s3_word),
    .wdata(s3_data),
    .wmask({64{1'b1}}),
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

  pending_room : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) overflow == '0);

endmodule
