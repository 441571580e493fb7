module rob_ref
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  input  logic                  cmp_valid,
  input  logic [WORD_WIDTH-1:0] cmp_data,
  input  logic                  cmp_ready,

  input  logic                  egr_valid,
  input  logic [WORD_WIDTH-1:0] egr_data,
  input  logic                  egr_credit,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  input  logic                  reg_ack,
  input  logic [31:0]           reg_rdata
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLED = 2'd1;
  localparam logic [1:0] SKIPPED = 2'd2;

  localparam int RELEASES = 0;
  localparam int TIMEOUTS = 1;
  localparam int SKIPS = 2;
  localparam int LATES = 3;

  localparam int HISTORY = 128;
  localparam int POPPED_MAX = 256;
  localparam int ERROR_PRINTS = 40;

  // interface figures
  localparam int CORE_RESET_MIN = 16;
  localparam int REG_RESET_MIN = 4;
  localparam int CORE_RESET_SETTLE = 8;
  localparam int REG_RESET_SETTLE = 3;
  localparam int REG_RECOVERY = 4;
  localparam int READY_RISE_MIN = 64;
  localparam int READY_RISE_MAX = 80;
  localparam int COUNT_LAG = 32;
  localparam int HOLD_LIMIT = 160;

  // Loop bounds sit in variables so that Verilator keeps these loops rolled. Unrolled, they were
  // copied into every bench step that calls them, and the bench's C++ outgrew the build's memory.
  int ring_slots = RING_SLOTS;
  int domain_count = DOMAINS;
  int guard_limit = 256;

  // bench controls
  bit losses_allowed;
  bit pop_ahead;
  bit expect_march;
  real period_ns;

  // results
  int errors;
  longint cycle;
  longint accepted;
  longint sent;
  longint sent_domain [DOMAINS];
  longint stored_domain [DOMAINS];
  int last_latency [DOMAINS];
  logic [15:0] last_seq [DOMAINS];
  int core_resets;
  bit core_in_reset;
  bit march_hold;

  // rings
  logic [1:0]  slot_state [DOMAINS][RING_SLOTS];
  logic [15:0] slot_seq [DOMAINS][RING_SLOTS];
  logic [63:0] slot_desc [DOMAINS][RING_SLOTS];
  longint      slot_cycle [DOMAINS][RING_SLOTS];
  logic [15:0] expected [DOMAINS];
  logic [15:0] safe_expected [DOMAINS];
  bit          ahead_valid [DOMAINS];
  logic [15:0] ahead_seq [DOMAINS];

  // pops the bench knows of before their word is seen
  bit          prepop_valid [DOMAINS];
  logic [15:0] prepop_seq [DOMAINS];
  int          popped_count [DOMAINS];
  int          popped_first [DOMAINS];
  logic [15:0] popped_seq [DOMAINS][POPPED_MAX];
  logic [63:0] popped_desc [DOMAINS][POPPED_MAX];
  longint      popped_cycle [DOMAINS][POPPED_MAX];

  // counters with the cause time of their recent increments
  int unsigned counter [4][DOMAINS];
  real         history [4][DOMAINS][HISTORY];
  int          history_count [4][DOMAINS];

  // credits
  int credits_out;

  // clock edges
  real clk_edge;
  real reg_edge;
  real reg_edge_before;

  // core reset tracking
  bit  core_armed;
  int  core_low;
  int  since_rise;
  bit  ready_seen;
  bit  march_clearing;
  real march_from;

  real last_word_edge;
  real last_accept_edge;

  // pause tracking for the hold rule
  bit     pause_watch;
  longint pause_accepted;
  longint pause_sent;

  // register side
  bit          reg_armed;
  int          reg_low;
  int          reg_high;
  bit          outstanding;
  bit          out_we;
  logic [15:0] out_addr;
  logic [31:0] out_wdata;
  real         out_time;
  int          out_resets;
  int unsigned out_lower;
  int unsigned out_before_reset;
  logic [15:0] timeout_value;
  logic [4:0]  burst_value;
  longint      reads_checked;
  logic [31:0] last_rdata;

  initial begin
    losses_allowed = 1'b0;
    pop_ahead = 1'b0;
    expect_march = 1'b0;
    period_ns = 0.941;
    errors = 0;
    cycle = 0;
    core_resets = 0;
    core_in_reset = 1'b0;
    march_hold = 1'b0;
    march_clearing = 1'b0;
    march_from = 0.0;
    last_word_edge = 0.0;
    last_accept_edge = 0.0;
    core_armed = 1'b0;
    core_low = 0;
    since_rise = 0;
    ready_seen = 1'b1;
    pause_watch = 1'b0;
    pause_accepted = 0;
    pause_sent = 0;
    clk_edge = 0.0;
    reg_edge = 0.0;
    reg_edge_before = 0.0;
    reg_armed = 1'b0;
    reg_low = 0;
    reg_high = 0;
    outstanding = 1'b0;
    out_we = 1'b0;
    out_addr = '0;
    out_wdata = '0;
    out_time = 0.0;
    out_resets = 0;
    out_lower = 0;
    out_before_reset = 0;
    timeout_value = TIMEOUT_RESET;
    burst_value = BURST_RESET;
    reads_checked = 0;
    last_rdata = '0;
    clear_core();
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    end
  endfunction

  function automatic bit owned(input int domain);
    return (domain / SLICES) < DOMAINS_PER_SLICE;
  endfunction

  // state after a core reset
  function automatic void clear_core();
    for (int d = 0; d < DOMAINS; d++) begin
      for (int s = 0; s < RING_SLOTS; s++) begin
        slot_state[d][s] = EMPTY;
        slot_seq[d][s] = '0;
        slot_desc[d][s] = '0;
        slot_cycle[d][s] = 0;
      end
      expected[d] = '0;
      safe_expected[d] = '0;
      ahead_valid[d] = 1'b0;
      ahead_seq[d] = '0;
      prepop_valid[d] = 1'b0;
      prepop_seq[d] = '0;
      popped_count[d] = 0;
      popped_first[d] = 0;
      sent_domain[d] = 0;
      stored_domain[d] = 0;
      last_latency[d] = -1;
      last_seq[d] = '0;
      for (int k = 0; k < 4; k++) begin
        counter[k][d] = 0;
        history_count[k][d] = 0;
      end
    end
    credits_out = 0;
    accepted = 0;
    sent = 0;
  endfunction

  // counters
  function automatic void count(input int kind, input int domain, input real cause);
    counter[kind][domain]++;
    history[kind][domain][history_count[kind][domain] % HISTORY] = cause;
    history_count[kind][domain]++;
  endfunction

  function automatic int unsigned count_until(input int kind, input int domain, input real limit);
    int unsigned value;
    int total;
    value = counter[kind][domain];
    total = history_count[kind][domain];
    for (int i = 1; i <= HISTORY && i <= total; i++) begin
      if (history[kind][domain][(total - i) % HISTORY] <= limit) begin
        break;
      end
      value--;
    end
    return value;
  endfunction

  // ring helpers
  function automatic void check_ahead(input int domain);
    logic [15:0] offset;
    offset = ahead_seq[domain] - expected[domain];
    if (ahead_valid[domain] && (offset == 0 || offset > 16'd32767)) begin
      ahead_valid[domain] = 1'b0;
    end
  endfunction

  function automatic void retire_skipped(input int domain);
    while (slot_state[domain][expected[domain][5:0]] == SKIPPED) begin
      slot_state[domain][expected[domain][5:0]] = EMPTY;
      expected[domain]++;
    end
    check_ahead(domain);
  endfunction

  function automatic bit ring_holds(input int domain, input logic [1:0] state);
    for (int s = 0; s < ring_slots; s++) begin
      if (slot_state[domain][s] == state) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit ring_occupied(input int domain);
    return ring_holds(domain, FILLED) || ring_holds(domain, SKIPPED);
  endfunction

  // losses the unit may have declared that no word has shown yet
  function automatic int possible_losses(input int domain);
    int last;
    int holes;
    last = -1;
    holes = 0;
    for (int i = 0; i < ring_slots; i++) begin
      if (slot_state[domain][(expected[domain] + i) % RING_SLOTS] != EMPTY) begin
        last = i;
      end
    end
    for (int i = 0; i < last; i++) begin
      if (slot_state[domain][(expected[domain] + i) % RING_SLOTS] == EMPTY) begin
        holes++;
      end
    end
    return holes + (ahead_valid[domain] ? 1 : 0);
  endfunction

  // the generator keeps every sequence inside the window of the slowest E the unit can have
  function automatic bit window_ok(input int domain, input logic [15:0] seq);
    logic [15:0] offset;
    offset = seq - safe_expected[domain];
    return offset < RING_SLOTS;
  endfunction

  function automatic logic [15:0] expected_of(input int domain);
    return expected[domain];
  endfunction

  function automatic void prepop(input int domain, input logic [15:0] seq);
    prepop_valid[domain] = 1'b1;
    prepop_seq[domain] = seq;
  endfunction

  function automatic void pop_first(input int domain);
    int found;
    int s;
    int last;
    found = -1;
    for (int i = 0; i < ring_slots; i++) begin
      s = (expected[domain] + i) % RING_SLOTS;
      if (slot_state[domain][s] == FILLED) begin
        found = i;
        break;
      end
      if (slot_state[domain][s] == EMPTY) begin
        break;
      end
    end
    if (found < 0 || popped_count[domain] >= POPPED_MAX) begin
      fail($sformatf("bench: no descriptor to pop in domain %0d", domain));
      return;
    end
    for (int i = 0; i < found; i++) begin
      slot_state[domain][(expected[domain] + i) % RING_SLOTS] = EMPTY;
    end
    s = (expected[domain] + found) % RING_SLOTS;
    last = (popped_first[domain] + popped_count[domain]) % POPPED_MAX;
    popped_seq[domain][last] = slot_seq[domain][s];
    popped_desc[domain][last] = slot_desc[domain][s];
    popped_cycle[domain][last] = slot_cycle[domain][s];
    popped_count[domain]++;
    slot_state[domain][s] = EMPTY;
    expected[domain] = slot_seq[domain][s] + 16'd1;
    safe_expected[domain] = expected[domain];
    retire_skipped(domain);
  endfunction

  // judging an arrival
  function automatic void arrive(input logic [WORD_WIDTH-1:0] word, input real cause);
    int          domain;
    logic [15:0] seq;
    logic [15:0] offset;
    int          s;
    domain = word[DOMAIN_LSB +: DOMAIN_WIDTH];
    seq = word[SEQ_LSB +: SEQ_WIDTH];
    accepted++;

    if (!owned(domain)) begin
      count(LATES, domain, cause);
      return;
    end

    if (prepop_valid[domain] && prepop_seq[domain] == seq) begin
      prepop_valid[domain] = 1'b0;
      pop_first(domain);
    end

    // in-order traffic during a credit pause is never late, so the unit has popped what stands in its way
    offset = seq - expected[domain];
    if (pop_ahead && offset >= RING_SLOTS && offset < 2 * RING_SLOTS) begin
      while (offset >= RING_SLOTS && slot_state[domain][expected[domain][5:0]] == FILLED
             && popped_count[domain] < POPPED_MAX) begin
        pop_first(domain);
        offset = seq - expected[domain];
      end
    end
    if (offset >= RING_SLOTS) begin
      count(LATES, domain, cause);
      if (offset <= 16'd32767) begin
        if (!ahead_valid[domain] || offset > ahead_seq[domain] - expected[domain]) begin
          ahead_valid[domain] = 1'b1;
          ahead_seq[domain] = seq;
        end
      end
      return;
    end

    s = seq[5:0];
    if (slot_state[domain][s] != EMPTY) begin
      count(LATES, domain, cause);
      return;
    end

    if (word[DROP_BIT]) begin
      slot_state[domain][s] = SKIPPED;
      count(SKIPS, domain, cause);
      retire_skipped(domain);
    end else begin
      slot_state[domain][s] = FILLED;
      stored_domain[domain]++;
      slot_seq[domain][s] = seq;
      slot_desc[domain][s] = word[DESC_WIDTH-1:0];
      slot_cycle[domain][s] = cycle;
    end
  endfunction

  // checking a word on egress
  function automatic void receive(input logic [WORD_WIDTH-1:0] word, input real cause);
    int          domain;
    logic [15:0] seq;
    logic [63:0] desc;
    logic [15:0] offset;
    int          s;
    domain = word[DOMAIN_LSB +: DOMAIN_WIDTH];
    seq = word[SEQ_LSB +: SEQ_WIDTH];
    desc = word[DESC_WIDTH-1:0];
    sent++;

    if (word[WORD_WIDTH-1:DROP_BIT] != '0) begin
      fail($sformatf("egress word with reserved bits set: %h", word));
    end
    if (!owned(domain)) begin
      fail($sformatf("egress word of unowned domain %0d", domain));
      return;
    end

    if (popped_count[domain] > 0) begin
      s = popped_first[domain];
      if (popped_seq[domain][s] != seq || popped_desc[domain][s] != desc) begin
        fail($sformatf("domain %0d: word seq %0d desc %h, expected the popped seq %0d desc %h",
                       domain, seq, desc, popped_seq[domain][s], popped_desc[domain][s]));
      end
      last_latency[domain] = int'(cycle - 1 - popped_cycle[domain][s]);
      popped_first[domain] = (s + 1) % POPPED_MAX;
      popped_count[domain]--;
      sent_domain[domain]++;
      last_seq[domain] = seq;
      count(RELEASES, domain, cause);
      return;
    end

    offset = seq - expected[domain];
    if (offset >= RING_SLOTS) begin
      fail($sformatf("domain %0d: word seq %0d outside the window of E = %0d", domain, seq, expected[domain]));
      return;
    end

    // everything in front of the word was skipped or declared lost
    for (int i = 0; i < offset; i++) begin
      s = (expected[domain] + i) % RING_SLOTS;
      case (slot_state[domain][s])
        FILLED: begin
          fail($sformatf("domain %0d: word seq %0d passes the stored seq %0d", domain, seq, slot_seq[domain][s]));
        end
        EMPTY: begin
          if (!losses_allowed) begin
            fail($sformatf("domain %0d: seq %0d declared lost", domain, expected[domain] + i[15:0]));
          end
          count(TIMEOUTS, domain, clk_edge);
        end
        default: begin
        end
      endcase
      slot_state[domain][s] = EMPTY;
    end

    s = seq[5:0];
    if (slot_state[domain][s] != FILLED) begin
      fail($sformatf("domain %0d: word seq %0d for a slot with no descriptor", domain, seq));
    end else if (slot_desc[domain][s] != desc) begin
      fail($sformatf("domain %0d seq %0d: descriptor %h, expected %h", domain, seq, desc, slot_desc[domain][s]));
    end
    last_latency[domain] = int'(cycle - 1 - slot_cycle[domain][s]);
    slot_state[domain][s] = EMPTY;
    expected[domain] = seq + 16'd1;
    safe_expected[domain] = expected[domain];
    retire_skipped(domain);
    sent_domain[domain]++;
    last_seq[domain] = seq;
    count(RELEASES, domain, cause);
  endfunction

  // losses that must have been declared once the bench has waited long enough
  function automatic void settle();
    for (int d = 0; d < domain_count; d++) begin
      if (!owned(d)) begin
        continue;
      end
      for (int guard = 0; guard < guard_limit; guard++) begin
        retire_skipped(d);
        if (slot_state[d][expected[d][5:0]] != EMPTY || ring_holds(d, FILLED) || popped_count[d] > 0) begin
          break;
        end
        if (ring_holds(d, SKIPPED)) begin
          if (!losses_allowed) begin
            fail($sformatf("domain %0d: seq %0d was never filled", d, expected[d]));
          end
          count(TIMEOUTS, d, clk_edge);
          expected[d]++;
          check_ahead(d);
        end else if (ahead_valid[d]) begin
          if (!losses_allowed) begin
            fail($sformatf("domain %0d: ahead record at seq %0d", d, ahead_seq[d]));
          end
          count(TIMEOUTS, d, clk_edge);
          expected[d] = ahead_seq[d] + 16'd1;
          ahead_valid[d] = 1'b0;
        end else begin
          break;
        end
      end
      if (!ring_holds(d, FILLED) && popped_count[d] == 0) begin
        safe_expected[d] = expected[d];
      end
    end
  endfunction

  function automatic bit drained();
    for (int d = 0; d < domain_count; d++) begin
      if (ring_holds(d, FILLED) || popped_count[d] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_drained();
    for (int d = 0; d < domain_count; d++) begin
      for (int s = 0; s < ring_slots; s++) begin
        if (slot_state[d][s] == FILLED) begin
          fail($sformatf("domain %0d: seq %0d was never released", d, slot_seq[d][s]));
        end
      end
      if (popped_count[d] > 0) begin
        fail($sformatf("domain %0d: popped seq %0d was never released", d, popped_seq[d][popped_first[d]]));
      end
    end
  endfunction

  function automatic int unsigned counter_of(input int kind, input int domain);
    return counter[kind][domain];
  endfunction

  function automatic int unsigned total_of(input int kind);
    int unsigned total;
    total = 0;
    for (int d = 0; d < domain_count; d++) begin
      total += counter[kind][d];
    end
    return total;
  endfunction

  // hold rule during a credit pause
  function automatic void watch_pause(input bit on);
    pause_watch = on;
    pause_accepted = accepted;
    pause_sent = sent;
  endfunction

  // core side
  always @(posedge clk) begin
    cycle++;
    clk_edge = $realtime;

    if (rst_n !== 1'b1) begin
      if (core_low == 0) begin
        if (outstanding && counter_address(out_addr)) begin
          out_before_reset = counter[counter_kind(out_addr)][out_addr[8:3]] + possible_losses(out_addr[8:3]) + 2;
        end
        clear_core();
        core_resets++;
        core_in_reset = 1'b1;
        if (march_hold) begin
          march_clearing = 1'b1;
        end
      end
      core_low++;
      if (core_armed && core_low > CORE_RESET_SETTLE) begin
        if (cmp_ready !== 1'b0) begin
          fail("cmp_ready is not low during the core reset");
        end
        if (egr_valid !== 1'b0) begin
          fail("egr_valid is not low during the core reset");
        end
      end
    end else begin
      if (core_low > 0) begin
        if (core_low >= CORE_RESET_MIN) begin
          core_armed = 1'b1;
        end
        since_rise = 0;
        ready_seen = 1'b0;
        core_in_reset = 1'b0;
        if (march_clearing) begin
          march_hold = 1'b0;
          march_clearing = 1'b0;
        end
      end
      core_low = 0;
      since_rise++;

      if (core_armed) begin
        if (cmp_ready !== 1'b0 && cmp_ready !== 1'b1) begin
          fail("cmp_ready is unknown");
        end
        if (egr_valid !== 1'b0 && egr_valid !== 1'b1) begin
          fail("egr_valid is unknown");
        end

        // counter clear after the reset
        if (!ready_seen) begin
          if (cmp_ready === 1'b1) begin
            ready_seen = 1'b1;
            if (since_rise - 1 < READY_RISE_MIN - 1 || since_rise - 1 > READY_RISE_MAX + 1) begin
              fail($sformatf("cmp_ready rose %0d cycles after rst_n", since_rise - 1));
            end
          end else if (since_rise > READY_RISE_MAX + 2 && !march_hold && !expect_march) begin
            ready_seen = 1'b1;
            fail("cmp_ready did not rise after the core reset");
          end
        end

        if (march_hold && clk_edge > march_from + period_ns) begin
          if (cmp_ready !== 1'b0) begin
            fail("cmp_ready is high after a march started");
          end
          if (egr_valid !== 1'b0) begin
            fail("egr_valid is high after a march started");
          end
        end

        if (egr_valid === 1'b1) begin
          if (^egr_data === 1'bx) begin
            fail("egr_data is unknown with egr_valid");
          end
          if (credits_out >= EGRESS_CREDITS) begin
            fail("word sent without a credit");
          end
          credits_out++;
          last_word_edge = clk_edge;
          if (!march_hold) begin
            receive(egr_data, clk_edge - period_ns);
          end
        end

        if (egr_credit === 1'b1) begin
          if (credits_out == 0) begin
            fail("bench: credit returned with no word outstanding");
          end else begin
            credits_out--;
          end
        end

        if (cmp_valid === 1'b1 && cmp_ready === 1'b1) begin
          if (^cmp_data[DROP_BIT:0] === 1'bx) begin
            fail("bench: unknown completion transferred");
          end else if (!march_hold) begin
            last_accept_edge = clk_edge;
            arrive(cmp_data, clk_edge);
          end
        end

        if (pause_watch && (accepted - pause_accepted) - (sent - pause_sent) > HOLD_LIMIT) begin
          fail($sformatf("cmp_ready stayed high for %0d completions beyond the words sent in a pause",
                         (accepted - pause_accepted) - (sent - pause_sent)));
          pause_watch = 1'b0;
        end
      end
    end
  end

  // register side
  function automatic bit counter_address(input logic [15:0] address);
    return address >= REG_COUNT_BASE0 && address < REG_COUNT_BASE1 + 16'h0200;
  endfunction

  function automatic int counter_kind(input logic [15:0] address);
    return (address >= REG_COUNT_BASE1 ? 2 : 0) + (address[2] ? 1 : 0);
  endfunction

  function automatic int unsigned read_lower(input logic [15:0] address, input real request);
    int kind;
    int domain;
    kind = counter_kind(address);
    domain = address[8:3];
    if (kind == TIMEOUTS) begin
      return count_until(kind, domain, request - 2 * COUNT_LAG * period_ns - 0.001);
    end
    return count_until(kind, domain, request - COUNT_LAG * period_ns - 0.001);
  endfunction

  function automatic void check_read(input logic [15:0] address, input logic [31:0] data);
    int kind;
    int domain;
    int unsigned upper;
    int unsigned lower;
    reads_checked++;
    last_rdata = data;
    if (^data === 1'bx) begin
      fail($sformatf("read of 0x%04h returned unknown bits %h", address, data));
      return;
    end

    if (counter_address(address)) begin
      if (march_hold) begin
        return;
      end
      kind = counter_kind(address);
      domain = address[8:3];
      if (kind == TIMEOUTS) begin
        upper = counter[kind][domain] + possible_losses(domain);
      end else begin
        upper = count_until(kind, domain, reg_edge_before + 0.001);
      end
      lower = out_lower;
      if (out_resets != core_resets) begin
        lower = 0;
        upper = upper > out_before_reset ? upper : out_before_reset;
      end
      if (data < lower || data > upper) begin
        fail($sformatf("counter 0x%04h (domain %0d): read %0d, expected %0d to %0d",
                       address, domain, data, lower, upper));
      end
      return;
    end

    case (address)
      REG_ID: begin
        if (data != ID_VALUE) begin
          fail($sformatf("ID read %h", data));
        end
      end
      REG_TIMEOUT: begin
        if (data != {16'd0, timeout_value}) begin
          fail($sformatf("TIMEOUT read %0d, expected %0d", data, timeout_value));
        end
      end
      REG_BURST: begin
        if (data != {27'd0, burst_value}) begin
          fail($sformatf("BURST read %0d, expected %0d", data, burst_value));
        end
      end
      REG_STATUS: begin
        if (data[31:2] != '0) begin
          fail($sformatf("STATUS read %h", data));
        end
      end
      REG_BIST_CTRL: begin
        if (data != '0) begin
          fail($sformatf("BIST_CTRL read %h", data));
        end
      end
      REG_BIST_STATUS: begin
        if (data[31:3] != '0) begin
          fail($sformatf("BIST_STATUS read %h", data));
        end
      end
      REG_BIST_FAIL0: begin
      end
      REG_BIST_FAIL1: begin
        if (!march_hold && data[31:4] != '0) begin
          fail($sformatf("BIST_FAIL1 read %h", data));
        end
      end
      REG_BIST_CYCLES: begin
        if (!march_hold && data[31:16] != '0) begin
          fail($sformatf("BIST_CYCLES read %h", data));
        end
      end
      default: begin
        if (data != '0) begin
          fail($sformatf("unmapped address 0x%04h read %h", address, data));
        end
      end
    endcase
  endfunction

  function automatic void finish_access();
    if (out_we) begin
      if (reg_rdata !== '0) begin
        fail($sformatf("write acknowledge of 0x%04h with data %h", out_addr, reg_rdata));
      end
      if (reg_low > 0) begin
        return;
      end
      case (out_addr)
        REG_TIMEOUT: begin
          timeout_value = out_wdata[15:0] < TIMEOUT_MIN ? TIMEOUT_MIN : out_wdata[15:0];
        end
        REG_BURST: begin
          burst_value = out_wdata[4:0] == 5'd0 ? 5'd1 : (out_wdata[4:0] > 5'd16 ? 5'd16 : out_wdata[4:0]);
        end
        REG_BIST_CTRL: begin
          if (out_wdata[0] && !march_hold) begin
            march_from = reg_edge_before;
            march_hold = 1'b1;
            expect_march = 1'b0;
            if (last_word_edge > march_from + period_ns) begin
              fail("word sent after the acknowledge of a march start");
            end
            if (last_accept_edge > march_from + period_ns) begin
              fail("completion taken after the acknowledge of a march start");
            end
          end
        end
        default: begin
        end
      endcase
    end else begin
      check_read(out_addr, reg_rdata);
    end
  endfunction

  always @(posedge reg_clk) begin
    reg_edge_before = reg_edge;
    reg_edge = $realtime;

    if (reg_rst_n !== 1'b1) begin
      reg_low++;
      reg_high = 0;
      timeout_value = TIMEOUT_RESET;
      burst_value = BURST_RESET;
      // an access cut off by the reset is abandoned, so an acknowledge in its first cycles is not judged
      if (reg_armed && reg_ack === 1'b1) begin
        if (reg_low > REG_RESET_SETTLE) begin
          fail("reg_ack during the register reset");
        end
        outstanding = 1'b0;
      end
      if (reg_low > REG_RESET_SETTLE) begin
        outstanding = 1'b0;
      end
    end else begin
      if (reg_low > 0) begin
        if (reg_low >= REG_RESET_MIN) begin
          reg_armed = 1'b1;
        end
        outstanding = 1'b0;
      end
      reg_low = 0;
      reg_high++;

      if (reg_armed) begin
        if (reg_ack === 1'b1) begin
          if (!outstanding) begin
            fail("reg_ack with no request outstanding");
          end else begin
            finish_access();
          end
          outstanding = 1'b0;
        end else if (reg_ack !== 1'b0) begin
          fail("reg_ack is unknown");
        end

        if (reg_req === 1'b1) begin
          if (reg_high < REG_RECOVERY) begin
            fail("bench: request too early after the register reset");
          end else if (outstanding) begin
            fail("bench: request while another is outstanding");
          end else begin
            outstanding = 1'b1;
            out_we = reg_we;
            out_addr = reg_addr;
            out_wdata = reg_wdata;
            out_time = reg_edge;
            out_resets = core_resets;
            out_before_reset = 0;
            out_lower = counter_address(reg_addr) ? read_lower(reg_addr, reg_edge) : 0;
            if (core_in_reset) begin
              out_resets = core_resets - 1;
            end
          end
        end else if (reg_req !== 1'b0) begin
          fail("bench: reg_req is unknown");
        end
      end
    end
  end

endmodule
