module rob_release_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rob_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int READ_SPACING = 16;
  localparam int LOSS_SPACING = 64;
  localparam int RETURN_DELAY = 4;
  localparam int REPORT_DELAY = 3;
  localparam int TOKEN_TO_LOSS = 3;
  localparam int GRANT_TO_EGRESS = 7;
  localparam int CREDIT_DELAY = 3;
  localparam int WRITE_DELAY = 4;
  localparam int URGENT_LEVEL = 128;
  localparam int PENDING_BOUND = 203;
  localparam int CLEAR_FIRST = 64;
  localparam int CLEAR_LAST = 80;
  localparam int READ_LIMIT = 200;
  localparam int ERROR_PRINTS = 30;

  typedef struct packed {
    logic [SEQ_WIDTH-1:0]  seq;
    logic [DESC_WIDTH-1:0] desc;
  } entry_t;

  typedef struct {
    longint                 due;
    logic [LOCAL_WIDTH-1:0] local_domain;
    entry_t                 entry;
  } return_t;

  typedef struct {
    bit macro;
    int word;
  } read_t;

  // ports
  logic                          clk;
  logic                          rst_n;
  logic [SLICES*16*RUN_WIDTH-1:0] run_count;
  logic [SLICES-1:0]             gnt_valid;
  logic [SLICES*LOCAL_WIDTH-1:0] gnt_domain;
  logic [SLICES-1:0]             ret_valid;
  logic [SLICES*LOCAL_WIDTH-1:0] ret_domain;
  logic [SLICES*SEQ_WIDTH-1:0]   ret_seq;
  logic [SLICES*DESC_WIDTH-1:0]  ret_desc;
  logic [SLICES-1:0]             evt_valid;
  logic [SLICES-1:0]             evt_skip;
  logic [SLICES*LOCAL_WIDTH-1:0] evt_domain;
  logic [SLICES-1:0]             evt_loss_ready;
  logic [SLICES-1:0]             evt_loss_valid;
  logic [SLICES*LOCAL_WIDTH-1:0] evt_loss_domain;
  logic                          egr_valid;
  logic [WORD_WIDTH-1:0]         egr_data;
  logic                          egr_credit;
  logic [BURST_WIDTH-1:0]        cfg_burst;
  logic                          cmp_hold;
  logic                          cnt_req;
  logic                          cnt_macro;
  logic [5:0]                    cnt_word;
  logic                          cnt_ack;
  logic [63:0]                   cnt_data;
  logic                          bist_sel;
  logic                          bist_wen;
  logic                          bist_ren;
  logic [BIST_ADDR_WIDTH-1:0]    bist_addr;
  logic                          bist_wdata;
  logic                          bist_cmp;
  logic                          bist_expect;
  logic                          bist_clear;
  logic [3:0]                    bist_fail;
  logic                          scan_en;
  logic [RELEASE_SCAN_CHAINS-1:0] scan_in;
  logic [RELEASE_SCAN_CHAINS-1:0] scan_out;

  rob_release dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .egr_credit(egr_credit),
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
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string  test_name;
  int     seed;
  real    period_ns;
  longint cycle;
  longint watchdog_cycles;
  int     errors;
  bit     judging;

  // counts as the ports define them
  longint releases [DOMAINS];
  longint timeouts [DOMAINS];
  longint skips [DOMAINS];
  longint lates [DOMAINS];

  // slices
  entry_t      ready_slots [DOMAINS][$];
  entry_t      in_flight [DOMAINS][$];
  logic [15:0] next_seq [DOMAINS];
  logic [SLICES*16*RUN_WIDTH-1:0] report_line [REPORT_DELAY];
  return_t     returns [SLICES][$];
  longint      loss_due [SLICES];
  int          loss_local [SLICES];
  longint      last_loss [DOMAINS];
  bit          streaming [DOMAINS];
  int          event_domain_now;
  bit          event_skip_now;
  bit          events_on;
  int          event_stride;
  int          event_phase;
  int          event_others [$];
  int          event_reads [$];
  int          event_read_next;

  // traffic manager
  longint credit_due[$];
  longint credit_pause_end;
  longint words_sent;
  longint credits_given;

  // counter reads
  read_t  read_queue[$];
  bit     read_outstanding;
  bit     read_macro;
  int     read_word;
  longint read_issued;
  longint last_read_issue;
  logic [63:0] read_floor;
  int     reads_checked;
  longint read_plan [longint];

  // resets
  int     reset_left;
  longint reset_plan;
  longint reset_fall;
  longint reset_rise;
  longint clear_end;
  bit     read_after_reset;
  int     read_after_reset_word;

  // what the previous cycle presented, for the counter slot that follows it
  bit     prev_read;
  bit     prev_read_macro;
  int     prev_read_word;
  int     prev_loss_word;
  int     prev_event_word;
  bit     prev_event_skip;

  // loss token
  int     token_slice;
  bit     token_watch;
  longint token_gap_first;
  longint token_gap_last;

  // displaced count of one watched word
  int     watch_macro;
  int     watch_word;
  longint predicted;
  bit     exact;
  longint own_slot;
  longint peak;
  longint urgent_slot;
  longint urgent_written;
  logic [31:0] watch_seen;
  bit     watch_started;
  int     recent_increments [WRITE_DELAY + 1];
  longint displaced_total;
  longint unmatched;

  // stream of the release run
  longint collide [longint];
  int     collide_last [$];
  bit     stream_live;
  int     idle_run;
  bit     idle_failed;
  longint stream_first;
  longint first_idle;
  bit     order_watch;
  bit     order_pending [DOMAINS];
  int     order_last;
  int     order_count;
  logic [63:0] order_seen [DOMAINS];

  // aimed loss of the reset run
  int     loss_wanted [$];
  int     aim_domain;
  int     aim_read_word;
  int     aim_gap;
  int     displace_last;

  // register file activity
  int     counter_macro [2];

  initial begin
    test_name = "urgent_releases";
    seed = 1;
    period_ns = 0.941;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    watchdog_cycles = 20000;
    cycle = 0;
    errors = 0;
    judging = 1'b0;

    for (int d = 0; d < DOMAINS; d++) begin
      releases[d] = 0;
      timeouts[d] = 0;
      skips[d] = 0;
      lates[d] = 0;
      next_seq[d] = '0;
      last_loss[d] = -LOSS_SPACING;
      streaming[d] = 1'b0;
      order_pending[d] = 1'b0;
      order_seen[d] = '0;
    end
    for (int i = 0; i < REPORT_DELAY; i++) begin
      report_line[i] = '0;
    end
    for (int s = 0; s < SLICES; s++) begin
      loss_due[s] = -1;
      loss_local[s] = 0;
    end
    event_domain_now = -1;
    event_skip_now = 1'b0;
    events_on = 1'b0;
    event_stride = READ_SPACING;
    event_phase = 0;
    event_read_next = 0;
    credit_pause_end = 0;
    words_sent = 0;
    credits_given = 0;
    read_outstanding = 1'b0;
    read_macro = 1'b0;
    read_word = 0;
    read_issued = 0;
    last_read_issue = -READ_SPACING;
    read_floor = '0;
    reads_checked = 0;
    reset_left = RESET_CYCLES;
    reset_plan = -1;
    reset_fall = 0;
    reset_rise = -1;
    clear_end = -1;
    read_after_reset = 1'b0;
    read_after_reset_word = 0;
    prev_read = 1'b0;
    prev_read_macro = 1'b0;
    prev_read_word = 0;
    prev_loss_word = -1;
    prev_event_word = -1;
    prev_event_skip = 1'b0;
    token_slice = -1;
    token_watch = 1'b0;
    token_gap_first = -1;
    token_gap_last = -1;
    watch_macro = -1;
    watch_word = 0;
    predicted = 0;
    exact = 1'b1;
    own_slot = -100;
    peak = 0;
    urgent_slot = -1;
    urgent_written = -1;
    watch_seen = '0;
    watch_started = 1'b0;
    for (int i = 0; i <= WRITE_DELAY; i++) begin
      recent_increments[i] = 0;
    end
    displaced_total = 0;
    unmatched = 0;
    stream_live = 1'b0;
    idle_run = 0;
    idle_failed = 1'b0;
    stream_first = -1;
    first_idle = -1;
    order_watch = 1'b0;
    order_last = -1;
    order_count = 0;
    aim_domain = -1;
    aim_read_word = 0;
    aim_gap = 0;
    displace_last = -1;
    counter_macro[0] = -1;
    counter_macro[1] = -1;

    clk = 1'b0;
    rst_n = 1'b0;
    run_count = '0;
    ret_valid = '0;
    ret_domain = '0;
    ret_seq = '0;
    ret_desc = '0;
    evt_valid = '0;
    evt_skip = '0;
    evt_domain = '0;
    evt_loss_valid = '0;
    evt_loss_domain = '0;
    egr_credit = 1'b0;
    cfg_burst = 5'd8;
    cnt_req = 1'b0;
    cnt_macro = 1'b0;
    cnt_word = '0;
    bist_sel = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_wdata = 1'b0;
    bist_cmp = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
      watchdog();
      run();
    join_none
  end

  always @(posedge clk) begin
    cycle++;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    end
  endfunction

  task automatic watchdog();
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, watchdog_cycles));
        finish();
      end
    end
  endtask

  task automatic finish();
    $display("%s: %0d cycles, %0d counter reads checked, %0d errors", test_name, cycle, reads_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // names and words of the counter macros

  function automatic string plain_name(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if ((path[i] >= "a" && path[i] <= "z") || (path[i] >= "A" && path[i] <= "Z") || (path[i] >= "0" && path[i] <= "9")) begin
        result = {result, string'(path[i])};
      end
    end
    return result;
  endfunction

  function automatic int digit_after(input string name, input string text);
    for (int i = 0; i + text.len() < name.len(); i++) begin
      if (name.substr(i, i + text.len() - 1) == text && name[i + text.len()] >= "0" && name[i + text.len()] <= "9") begin
        return int'(name[i + text.len()] - "0");
      end
    end
    return -1;
  endfunction

  function automatic void find_counter_macros();
    int pipe;
    foreach (fakeregfile_64x64_activity::paths[i]) begin
      pipe = digit_after(plain_name(fakeregfile_64x64_activity::paths[i]), "upipe");
      if (pipe == 0 || pipe == 1) begin
        counter_macro[pipe] = i;
      end
    end
    if (counter_macro[0] < 0 || counter_macro[1] < 0) begin
      fail("bench: the two counter macros were not found by name");
    end
  endfunction

  function automatic logic [63:0] written(input int macro, input int word);
    int key;
    if (counter_macro[macro] < 0) begin
      return 'x;
    end
    key = counter_macro[macro] * 64 + word;
    if (!fakeregfile_64x64_activity::contents.exists(key)) begin
      return 'x;
    end
    return fakeregfile_64x64_activity::contents[key];
  endfunction

  function automatic logic [63:0] model_word(input int macro, input int word);
    if (macro == 0) begin
      return {32'(timeouts[word]), 32'(releases[word])};
    end
    return {32'(lates[word]), 32'(skips[word])};
  endfunction

  function automatic void check_counter_words(input string when);
    logic [63:0] word;
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < DOMAINS; w++) begin
        word = written(m, w);
        if (word !== model_word(m, w)) begin
          fail($sformatf("%s: counter macro %0d word %0d holds %h, expected %h", when, m, w, word, model_word(m, w)));
        end
      end
    end
  endfunction

  // slices and traffic manager

  function automatic int global_domain(input int slice, input int local_domain);
    return local_domain * SLICES + slice;
  endfunction

  function automatic bit owned(input int domain);
    return domain / SLICES < DOMAINS_PER_SLICE;
  endfunction

  function automatic void fill(input int domain, input int count);
    entry_t item;
    for (int i = 0; i < count; i++) begin
      item.seq = next_seq[domain];
      item.desc = {$urandom, $urandom};
      next_seq[domain]++;
      ready_slots[domain].push_back(item);
    end
  endfunction

  function automatic logic [SLICES*16*RUN_WIDTH-1:0] report_now();
    logic [SLICES*16*RUN_WIDTH-1:0] report;
    int count;
    int domain;
    report = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < DOMAINS_PER_SLICE; l++) begin
        domain = global_domain(s, l);
        count = ready_slots[domain].size() > RUN_MAX ? RUN_MAX : ready_slots[domain].size();
        report[(s * 16 + l) * RUN_WIDTH +: RUN_WIDTH] = RUN_WIDTH'(count);
      end
    end
    return report;
  endfunction

  function automatic bit traffic_done();
    for (int d = 0; d < DOMAINS; d++) begin
      if (ready_slots[d].size() != 0 || in_flight[d].size() != 0) begin
        return 1'b0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (returns[s].size() != 0 || loss_due[s] >= cycle) begin
        return 1'b0;
      end
    end
    return credit_due.size() == 0 && !read_outstanding && read_queue.size() == 0 && read_plan.size() == 0 &&
           loss_wanted.size() == 0;
  endfunction

  // A slice declares a loss only with the token, 3 cycles after it sees it, and each domain at most
  // once in 64 cycles. Streaming domains have a filled head, so they are never lost.
  function automatic int pick_loss_local(input int slice, input longint when, input int spare);
    int chosen;
    int domain;
    longint oldest;
    chosen = -1;
    oldest = when;
    for (int l = 0; l < DOMAINS_PER_SLICE; l++) begin
      domain = global_domain(slice, l);
      if (streaming[domain] || domain == spare || when - last_loss[domain] < LOSS_SPACING) begin
        continue;
      end
      if (last_loss[domain] < oldest) begin
        oldest = last_loss[domain];
        chosen = l;
      end
    end
    return chosen;
  endfunction

  function automatic void reset_partners();
    for (int d = 0; d < DOMAINS; d++) begin
      ready_slots[d].delete();
      in_flight[d].delete();
      releases[d] = 0;
      timeouts[d] = 0;
      skips[d] = 0;
      lates[d] = 0;
      next_seq[d] = '0;
      last_loss[d] = -LOSS_SPACING;
    end
    for (int i = 0; i < REPORT_DELAY; i++) begin
      report_line[i] = '0;
    end
    for (int s = 0; s < SLICES; s++) begin
      returns[s].delete();
      loss_due[s] = -1;
    end
    event_domain_now = -1;
    credit_due.delete();
    words_sent = 0;
    credits_given = 0;
    read_outstanding = 1'b0;
    read_queue.delete();
    read_plan.delete();
    collide.delete();
    loss_wanted.delete();
  endfunction

  // outputs at the falling edge

  function automatic void take_grants();
    int granted;
    int domain;
    int local_domain;
    return_t item;
    granted = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (gnt_valid[s] !== 1'b1) begin
        continue;
      end
      granted++;
      local_domain = int'(gnt_domain[s * LOCAL_WIDTH +: LOCAL_WIDTH]);
      domain = global_domain(s, local_domain);
      if (!owned(domain)) begin
        fail($sformatf("grant of unowned local domain %0d of slice %0d", local_domain, s));
        continue;
      end
      if (ready_slots[domain].size() == 0) begin
        fail($sformatf("grant of domain %0d with no descriptor ready", domain));
        continue;
      end
      item.due = cycle + RETURN_DELAY;
      item.local_domain = LOCAL_WIDTH'(local_domain);
      item.entry = ready_slots[domain].pop_front();
      returns[s].push_back(item);
      in_flight[domain].push_back(item.entry);
      on_grant(domain);
    end
    if (granted > 1) begin
      fail($sformatf("%0d grants in one cycle", granted));
    end
  endfunction

  function automatic void take_egress();
    int domain;
    entry_t item;
    if (egr_valid !== 1'b1) begin
      return;
    end
    domain = int'(egr_data[DOMAIN_LSB +: DOMAIN_WIDTH]);
    words_sent++;
    credit_due.push_back(cycle + CREDIT_DELAY);
    if (words_sent > EGRESS_CREDITS + credits_given) begin
      fail($sformatf("word %0d sent with %0d credits returned", words_sent, credits_given));
    end
    if (egr_data[WORD_WIDTH-1:DOMAIN_LSB+DOMAIN_WIDTH] !== '0) begin
      fail($sformatf("egress bits 127:86 are %h", egr_data[WORD_WIDTH-1:DOMAIN_LSB+DOMAIN_WIDTH]));
    end
    if ($isunknown(egr_data[DOMAIN_LSB+DOMAIN_WIDTH-1:0]) || in_flight[domain].size() == 0) begin
      fail($sformatf("word of domain %0d (seq %0d) that no grant asked for", domain, egr_data[SEQ_LSB +: SEQ_WIDTH]));
      return;
    end
    item = in_flight[domain].pop_front();
    if (egr_data[SEQ_LSB +: SEQ_WIDTH] !== item.seq || egr_data[DESC_WIDTH-1:0] !== item.desc) begin
      fail($sformatf("domain %0d sent seq %0d desc %h, expected seq %0d desc %h", domain,
                     egr_data[SEQ_LSB +: SEQ_WIDTH], egr_data[DESC_WIDTH-1:0], item.seq, item.desc));
    end
    releases[domain]++;
  endfunction

  function automatic void take_token();
    int given;
    token_slice = -1;
    given = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (evt_loss_ready[s] === 1'b1) begin
        token_slice = s;
        given++;
      end
    end
    if (given > 1) begin
      fail($sformatf("the loss token is given to %0d slices at once", given));
    end
  endfunction

  function automatic void take_answer();
    logic [63:0] ceiling;
    if (cnt_ack !== 1'b1) begin
      if (read_outstanding && cycle - read_issued > READ_LIMIT) begin
        fail($sformatf("counter read of macro %0d word %0d not answered in %0d cycles", read_macro, read_word,
                       READ_LIMIT));
        read_outstanding = 1'b0;
      end
      return;
    end
    if (!read_outstanding) begin
      fail("counter answer with no read outstanding");
      return;
    end
    read_outstanding = 1'b0;
    ceiling = model_word(read_macro, read_word);
    reads_checked++;
    if (cnt_data[31:0] < read_floor[31:0] || cnt_data[31:0] > ceiling[31:0] || cnt_data[63:32] < read_floor[63:32] ||
        cnt_data[63:32] > ceiling[63:32] || $isunknown(cnt_data)) begin
      fail($sformatf("counter macro %0d word %0d read %h, expected from %h to %h", read_macro, read_word, cnt_data,
                     read_floor, ceiling));
    end
  endfunction

  // nothing passes a port while the partition is in reset
  function automatic void check_in_reset();
    if (reset_rise >= reset_fall || cycle < reset_fall + 2) begin
      return;
    end
    if (gnt_valid !== '0 || egr_valid !== 1'b0 || cnt_ack !== 1'b0 || evt_loss_ready !== '0 || cmp_hold !== 1'b1) begin
      fail("a transfer or token at the partition's ports during its reset");
    end
  endfunction

  function automatic void take_hold();
    if (clear_end >= 0 || reset_rise < 0) begin
      return;
    end
    if (cmp_hold === 1'b0) begin
      clear_end = cycle;
      if (cycle - reset_rise < CLEAR_FIRST || cycle - reset_rise > CLEAR_LAST) begin
        fail($sformatf("cmp_hold fell %0d cycles after the reset, expected %0d to %0d", cycle - reset_rise, CLEAR_FIRST,
                       CLEAR_LAST));
      end
    end else if (cycle - reset_rise > CLEAR_LAST) begin
      fail("cmp_hold did not fall after the counter clear");
      clear_end = cycle;
    end
  endfunction

  // displaced count of the watched word

  // The slot of each macro goes to the clear, a read, a loss (macro 0), an urgent write-back, the
  // release (macro 0) or arrival event (macro 1), and otherwise an idle write-back. Losses, events
  // and reads reach the slot one cycle after the port, a release in its egress cycle.
  function automatic void follow_slot();
    int  read_slot;
    int  first;
    int  second;
    bit  increment;
    bit  urgent;
    bit  unknown;
    int  winner;
    logic [63:0] word;
    longint measured;

    read_slot = (prev_read && int'(prev_read_macro) == watch_macro) ? prev_read_word : -1;
    if (watch_macro == 0) begin
      first = prev_loss_word;
      second = egr_valid === 1'b1 ? int'(egr_data[DOMAIN_LSB +: DOMAIN_WIDTH]) : -1;
      increment = second == watch_word;
    end else begin
      first = -1;
      second = prev_event_word;
      increment = second == watch_word && prev_event_skip;
    end
    urgent = urgent_slot >= 0 && cycle >= urgent_slot + 2 && urgent_written < 0;

    unknown = 1'b0;
    winner = -1;
    if (read_slot >= 0) begin
      winner = read_slot;
    end else if (first >= 0) begin
      winner = first;
    end else if (urgent) begin
      unknown = 1'b1;
    end else if (second >= 0) begin
      winner = second;
    end else begin
      unknown = 1'b1;
      if (stream_live) begin
        fail("idle counter slot while the stream runs");
      end
      if (first_idle < 0 && stream_first >= 0 && !stream_live) begin
        first_idle = cycle;
      end
    end

    for (int i = WRITE_DELAY; i > 0; i--) begin
      recent_increments[i] = recent_increments[i-1];
    end
    recent_increments[0] = int'(increment);
    if (winner == watch_word) begin
      predicted = 0;
      own_slot = cycle;
    end else if (increment) begin
      predicted++;
      displaced_total++;
      if (winner < 0 && !urgent) begin
        unmatched++;
      end
      if (predicted == URGENT_LEVEL && urgent_slot < 0) begin
        urgent_slot = cycle;
      end
    end
    if (unknown && (predicted > 0 || increment)) begin
      exact = 1'b0;
    end

    word = written(watch_macro, watch_word);
    if ($isunknown(word[31:0])) begin
      return;
    end
    measured = (watch_macro == 0 ? releases[watch_word] : skips[watch_word]) - longint'(word[31:0]);
    if (measured > peak) begin
      peak = measured;
    end
    if (measured > PENDING_BOUND) begin
      fail($sformatf("macro %0d word %0d has %0d increments not written back, above %0d", watch_macro, watch_word,
                     measured, PENDING_BOUND));
    end

    // an idle slot writes back a word with pending counts, so a displaced count cannot outlast a
    // run of idle slots longer than the write path
    idle_run = (winner < 0 && !urgent && measured > 0) ? idle_run + 1 : 0;
    if (idle_run > WRITE_DELAY + 4 && !idle_failed) begin
      fail($sformatf("macro %0d word %0d kept %0d increments through %0d idle slots", watch_macro, watch_word,
                     measured, idle_run));
      idle_failed = 1'b1;
    end
    if (watch_started && word[31:0] != watch_seen) begin
      if (!exact) begin
        predicted = measured;
        exact = 1'b1;
      end else if (cycle - own_slot > WRITE_DELAY) begin
        fail($sformatf("macro %0d word %0d was written back with no slot of its own", watch_macro, watch_word));
      end
      if (urgent_slot >= 0 && urgent_written < 0 && cycle >= urgent_slot + 2) begin
        urgent_written = cycle;
        if (measured > recent_increments.sum()) begin
          fail($sformatf("the urgent write-back of macro %0d word %0d left %0d of its count behind", watch_macro,
                         watch_word, measured));
        end
      end
    end
    watch_seen = word[31:0];
    watch_started = 1'b1;
    if (exact && cycle - own_slot > WRITE_DELAY && measured != predicted) begin
      fail($sformatf("macro %0d word %0d has %0d increments not written back, the slot order gives %0d", watch_macro,
                     watch_word, measured, predicted));
      predicted = measured;
    end
  endfunction

  // The count reaches 128 in the flops a cycle after its slot, the urgent flag is registered a cycle
  // later and the token register a cycle after that.
  function automatic void follow_token();
    bit withheld;
    if (!token_watch) begin
      return;
    end
    withheld = watch_macro == 0 && urgent_slot >= 0 && cycle >= urgent_slot + 3 && urgent_written < 0;
    if (withheld && token_slice >= 0) begin
      fail($sformatf("loss token given to slice %0d while macro 0 is urgent", token_slice));
    end
    if (!withheld && token_slice < 0 && !(urgent_written >= 0 && cycle == urgent_written)) begin
      fail("no loss token in a cycle in which no counter macro 0 word is urgent");
    end
    if (token_slice < 0) begin
      if (token_gap_first < 0) begin
        token_gap_first = cycle;
      end
      token_gap_last = cycle;
    end
  endfunction

  // Idle write-backs visit the words with pending counts in round-robin order, and each writes
  // the word's whole count.
  function automatic void follow_order();
    logic [63:0] word;
    int expected;
    if (first_idle < 0) begin
      return;
    end
    if (cycle == first_idle + WRITE_DELAY - 1) begin
      for (int w = 0; w < DOMAINS; w++) begin
        order_seen[w] = written(0, w);
        order_pending[w] = order_seen[w] !== model_word(0, w);
        if (order_pending[w]) begin
          order_count++;
        end
      end
      order_watch = 1'b1;
      return;
    end
    if (!order_watch) begin
      return;
    end
    for (int w = 0; w < DOMAINS; w++) begin
      word = written(0, w);
      if (word === order_seen[w]) begin
        continue;
      end
      order_seen[w] = word;
      if (!order_pending[w]) begin
        fail($sformatf("idle write-back of macro 0 word %0d, which had nothing pending", w));
        continue;
      end
      if (word !== model_word(0, w)) begin
        fail($sformatf("idle write-back of macro 0 word %0d wrote %h, expected %h", w, word, model_word(0, w)));
      end
      if (order_last >= 0) begin
        expected = -1;
        for (int step = 1; step <= DOMAINS && expected < 0; step++) begin
          if (order_pending[(order_last + step) % DOMAINS]) begin
            expected = (order_last + step) % DOMAINS;
          end
        end
        if (expected != w) begin
          fail($sformatf("idle write-back of macro 0 word %0d after word %0d while word %0d was pending", w,
                         order_last, expected));
        end
      end
      $display("%s: idle write-back of macro 0 word %0d at cycle %0d", test_name, w, cycle);
      order_pending[w] = 1'b0;
      order_last = w;
    end
  endfunction

  // run directors

  function automatic void on_grant(input int domain);
    if (test_name == "urgent_releases") begin
      if (domain == watch_word) begin
        collide[cycle + GRANT_TO_EGRESS] = domain;
      end
      foreach (collide_last[i]) begin
        if (collide_last[i] == domain && ready_slots[domain].size() == 0) begin
          collide[cycle + GRANT_TO_EGRESS] = domain;
        end
      end
    end
    if (test_name == "loss_reset" && domain == displace_last && ready_slots[domain].size() == 0) begin
      read_plan[cycle + GRANT_TO_EGRESS - 1] = 0;
    end
  endfunction

  // the slice holding the token declares a loss that meets the collision's release at the slot
  function automatic void direct_losses();
    int local_domain;
    if (token_slice < 0) begin
      collide.delete(cycle + TOKEN_TO_LOSS + 1);
      return;
    end
    if (collide.exists(cycle + TOKEN_TO_LOSS + 1) && loss_due[token_slice] < cycle) begin
      local_domain = pick_loss_local(token_slice, cycle + TOKEN_TO_LOSS, watch_word);
      if (local_domain >= 0) begin
        loss_due[token_slice] = cycle + TOKEN_TO_LOSS;
        loss_local[token_slice] = local_domain;
      end
    end
    if (loss_wanted.size() > 0 && token_slice == loss_wanted[0] % SLICES && loss_due[token_slice] < cycle &&
        cycle + TOKEN_TO_LOSS - last_loss[loss_wanted[0]] >= LOSS_SPACING) begin
      loss_due[token_slice] = cycle + TOKEN_TO_LOSS;
      loss_local[token_slice] = loss_wanted.pop_front() / SLICES;
    end
    if (aim_domain >= 0 && token_slice == aim_domain % SLICES && !read_outstanding && read_queue.size() == 0 &&
        cycle + TOKEN_TO_LOSS - last_read_issue >= READ_SPACING &&
        cycle + TOKEN_TO_LOSS - last_loss[aim_domain] >= LOSS_SPACING && loss_due[token_slice] < cycle) begin
      loss_due[token_slice] = cycle + TOKEN_TO_LOSS;
      loss_local[token_slice] = aim_domain / SLICES;
      read_plan[cycle + TOKEN_TO_LOSS] = aim_read_word;
      reset_plan = cycle + TOKEN_TO_LOSS + aim_gap;
      $display("%s: loss of domain %0d and read of macro 0 word %0d presented at cycle %0d, core reset from cycle %0d",
               test_name, aim_domain, aim_read_word, cycle + TOKEN_TO_LOSS, reset_plan);
      aim_domain = -1;
    end
    collide.delete(cycle + TOKEN_TO_LOSS + 1);
  endfunction

  // inputs at the falling edge

  function automatic void issue_read(input bit macro, input int word);
    cnt_req = 1'b1;
    cnt_macro = macro;
    cnt_word = 6'(word);
    read_outstanding = 1'b1;
    read_macro = macro;
    read_word = word;
    read_issued = cycle;
    last_read_issue = cycle;
    read_floor = model_word(macro, word);
  endfunction

  function automatic void drive_reads(input bit loss_now);
    read_t item;
    bit planned;
    cnt_req = 1'b0;
    planned = read_plan.exists(cycle);
    if (rst_n !== 1'b1) begin
      if (planned) begin
        read_plan.delete(cycle);
      end
      return;
    end
    if (read_after_reset && cycle == reset_rise) begin
      issue_read(1'b0, read_after_reset_word);
      read_after_reset = 1'b0;
    end else if (planned) begin
      if (read_outstanding || cycle - last_read_issue < READ_SPACING) begin
        fail("bench: a planned counter read breaks the read spacing");
      end else begin
        issue_read(1'(read_plan[cycle] / DOMAINS), int'(read_plan[cycle] % DOMAINS));
      end
      read_plan.delete(cycle);
    end else if (read_queue.size() > 0 && !read_outstanding && cycle - last_read_issue >= READ_SPACING && !loss_now) begin
      item = read_queue.pop_front();
      issue_read(item.macro, item.word);
    end
    if (!read_outstanding) begin
      cnt_macro = 1'($urandom);
      cnt_word = 6'($urandom);
    end
    prev_read = cnt_req;
    prev_read_macro = cnt_macro;
    prev_read_word = int'(cnt_word);
  endfunction

  function automatic void drive();
    logic [SLICES*16*RUN_WIDTH-1:0] report;
    bit loss_now;
    int slice;

    // end of a core reset
    if (reset_left == 0 && rst_n !== 1'b1) begin
      rst_n = 1'b1;
      reset_rise = cycle;
      clear_end = -1;
    end

    // run report, returns, losses and events of the slices
    report = report_now();
    run_count = rst_n === 1'b1 ? report_line[REPORT_DELAY-1] : '0;
    for (int i = REPORT_DELAY - 1; i > 0; i--) begin
      report_line[i] = report_line[i-1];
    end
    report_line[0] = report;

    ret_valid = '0;
    ret_domain = 16'($urandom);
    ret_seq = {$urandom, $urandom};
    ret_desc = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    evt_loss_valid = '0;
    evt_loss_domain = 16'($urandom);
    evt_valid = '0;
    evt_skip = 4'($urandom);
    evt_domain = 16'($urandom);
    loss_now = 1'b0;
    prev_loss_word = -1;
    prev_event_word = -1;
    for (int s = 0; s < SLICES; s++) begin
      if (returns[s].size() > 0 && returns[s][0].due == cycle) begin
        ret_valid[s] = 1'b1;
        ret_domain[s * LOCAL_WIDTH +: LOCAL_WIDTH] = returns[s][0].local_domain;
        ret_seq[s * SEQ_WIDTH +: SEQ_WIDTH] = returns[s][0].entry.seq;
        ret_desc[s * DESC_WIDTH +: DESC_WIDTH] = returns[s][0].entry.desc;
        void'(returns[s].pop_front());
      end
      if (loss_due[s] == cycle && rst_n === 1'b1) begin
        evt_loss_valid[s] = 1'b1;
        evt_loss_domain[s * LOCAL_WIDTH +: LOCAL_WIDTH] = LOCAL_WIDTH'(loss_local[s]);
        timeouts[global_domain(s, loss_local[s])]++;
        last_loss[global_domain(s, loss_local[s])] = cycle;
        prev_loss_word = global_domain(s, loss_local[s]);
        loss_now = 1'b1;
      end
    end

    // counter reads go before this cycle's events, so their floor leaves those out
    drive_reads(loss_now);

    if (event_domain_now >= 0 && rst_n === 1'b1) begin
      slice = event_domain_now % SLICES;
      evt_valid[slice] = 1'b1;
      evt_skip[slice] = event_skip_now;
      evt_domain[slice * LOCAL_WIDTH +: LOCAL_WIDTH] = LOCAL_WIDTH'(event_domain_now / SLICES);
      if (event_skip_now) begin
        skips[event_domain_now]++;
      end else begin
        lates[event_domain_now]++;
      end
      prev_event_word = event_domain_now;
      prev_event_skip = event_skip_now;
    end
    event_domain_now = -1;

    // traffic manager
    egr_credit = 1'b0;
    if (rst_n === 1'b1 && cycle >= credit_pause_end && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      egr_credit = 1'b1;
      credits_given++;
      void'(credit_due.pop_front());
    end

    // A reset that starts in this cycle comes after its inputs, as a slice's own reset would. The
    // slices and the traffic manager are reset with the partition.
    if (reset_plan == cycle) begin
      reset_left = RESET_CYCLES;
      reset_plan = -1;
    end
    if (reset_left > 0) begin
      if (rst_n === 1'b1) begin
        reset_fall = cycle;
        reset_partners();
      end
      rst_n = 1'b0;
      reset_left--;
    end
  endfunction

  always @(negedge clk) begin
    if (judging) begin
      check_in_reset();
      take_hold();
      token_slice = -1;
      if (rst_n === 1'b1) begin
        take_grants();
        take_egress();
        take_token();
        take_answer();
      end
      if (watch_macro >= 0) begin
        follow_slot();
        follow_token();
      end
      follow_order();
      direct_losses();
      direct_events();
    end
    drive();
  end

  function automatic void direct_events();
    if (!events_on || rst_n !== 1'b1) begin
      return;
    end
    if ((cycle - event_phase) % event_stride == 0) begin
      event_domain_now = watch_word;
      event_skip_now = 1'b1;
      read_plan[cycle] = DOMAINS + event_reads[event_read_next];
      event_read_next = (event_read_next + 1) % event_reads.size();
    end else if (event_others.size() > 0) begin
      event_domain_now = event_others[$urandom_range(event_others.size() - 1)];
      event_skip_now = 1'($urandom);
    end
  endfunction

  // sequences

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_clear();
    while (clear_end < 0 || clear_end < reset_rise) begin
      @(posedge clk);
    end
    wait_cycles(2);
  endtask

  task automatic start_up();
    wait_cycles(2);
    judging = 1'b1;
    wait_clear();
    find_counter_macros();
    check_counter_words("after the clear");
  endtask

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while (!traffic_done() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!traffic_done()) begin
      fail("traffic did not drain");
    end
  endtask

  // with nothing to do, every pending count is written back and no macro clock moves
  task automatic check_quiet(input string when);
    longint edges_before;
    longint edges_after;
    wait_cycles(120);
    check_counter_words(when);
    edges_before = 0;
    edges_after = 0;
    foreach (fakeregfile_64x64_activity::paths[i]) begin
      edges_before += fakeregfile_64x64_activity::read_edges[i] + fakeregfile_64x64_activity::write_edges[i];
    end
    foreach (fakeregfile_128x64_activity::paths[i]) begin
      edges_before += fakeregfile_128x64_activity::read_edges[i] + fakeregfile_128x64_activity::write_edges[i];
    end
    wait_cycles(50);
    foreach (fakeregfile_64x64_activity::paths[i]) begin
      edges_after += fakeregfile_64x64_activity::read_edges[i] + fakeregfile_64x64_activity::write_edges[i];
    end
    foreach (fakeregfile_128x64_activity::paths[i]) begin
      edges_after += fakeregfile_128x64_activity::read_edges[i] + fakeregfile_128x64_activity::write_edges[i];
    end
    if (edges_after != edges_before) begin
      fail($sformatf("%s: %0d register file clock edges in 50 idle cycles", when, edges_after - edges_before));
    end
  endtask

  task automatic read_every_counter(input string when);
    read_t item;
    int checked;
    checked = reads_checked;
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < DOMAINS; w++) begin
        item.macro = 1'(m);
        item.word = w;
        read_queue.push_back(item);
      end
    end
    wait_done(2 * DOMAINS * READ_SPACING + 200);
    if (reads_checked - checked != 2 * DOMAINS) begin
      fail($sformatf("%s: %0d of %0d counter reads answered", when, reads_checked - checked, 2 * DOMAINS));
    end
    check_counter_words(when);
  endtask

  task automatic run();
    case (test_name)
      "urgent_releases": test_urgent_releases();
      "urgent_skips": test_urgent_skips();
      "loss_reset": test_loss_reset();
      "starved_skips": test_starved_skips();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  endtask

  // Five domains at a burst of 1 leave in a strict round robin of period 5. Every release of the
  // watched domain meets a loss from the slice holding the token, and the other four fill the cycles
  // in between, so its release count gets no slot until it turns urgent.
  task automatic test_urgent_releases();
    int stream [$] = '{5, 20, 40, 44, 52};
    int length = 170;
    read_t item;

    watchdog_cycles = 8000;
    cfg_burst = 5'd1;
    start_up();

    watch_macro = 0;
    watch_word = 20;
    collide_last = '{5, 40, 44, 52};
    foreach (stream[i]) begin
      streaming[stream[i]] = 1'b1;
      fill(stream[i], length);
    end
    while (releases[watch_word] == 0) begin
      @(posedge clk);
    end
    stream_first = cycle;
    stream_live = 1'b1;
    token_watch = 1'b1;

    // reads of words outside the stream, never in a loss cycle
    while (ready_slots[watch_word].size() > 20) begin
      item.macro = 1'($urandom);
      item.word = $urandom_range(DOMAINS - 1);
      if (!streaming[item.word]) begin
        read_queue.push_back(item);
      end
      wait_cycles(24 + $urandom_range(24));
    end
    while (read_queue.size() > 0 || read_outstanding) begin
      @(posedge clk);
    end

    foreach (stream[i]) begin
      while (ready_slots[stream[i]].size() + in_flight[stream[i]].size() > 0) begin
        @(posedge clk);
      end
    end
    stream_live = 1'b0;
    token_watch = 1'b0;
    wait_done(500);
    wait_cycles(100);
    if (order_count != stream.size()) begin
      fail($sformatf("%0d macro 0 words were pending when the stream ended, expected %0d", order_count, stream.size()));
    end
    foreach (order_pending[w]) begin
      if (order_pending[w]) begin
        fail($sformatf("macro 0 word %0d was never written back", w));
      end
    end

    $display("%s: domain %0d released %0d words, %0d displaced, %0d met no loss or read", test_name, watch_word,
             releases[watch_word], displaced_total, unmatched);
    $display("%s: count reached %0d at cycle %0d, token withheld from cycle %0d to %0d, written back at cycle %0d",
             test_name, URGENT_LEVEL, urgent_slot, token_gap_first, token_gap_last, urgent_written);
    $display("FIGURE release_pending_max %0d", peak);
    $display("FIGURE loss_token_gap_cycles %0d", token_gap_first < 0 ? 0 : token_gap_last - token_gap_first + 1);
    if (urgent_slot < 0 || peak < URGENT_LEVEL) begin
      fail($sformatf("the release count of domain %0d reached only %0d", watch_word, peak));
    end
    if (urgent_written < 0) begin
      fail("the urgent count was never written back");
    end
    if (token_gap_first != urgent_slot + 3) begin
      fail($sformatf("the loss token was first withheld at cycle %0d, expected %0d", token_gap_first,
                     urgent_slot + 3));
    end

    watch_macro = -1;
    check_quiet("after the stream");
    read_every_counter("after the stream");
  endtask

  // Every 16th event is a skip of the watched domain, presented with a read of macro 1, which
  // outranks it. Events of other domains fill the other cycles.
  task automatic test_urgent_skips();
    watchdog_cycles = 12000;
    start_up();

    watch_macro = 1;
    watch_word = 47;
    event_others = '{2, 9, 14, 27, 33, 58, 43, 7};
    event_reads = '{2, 9, 14, 27, 33, 58, 43, 7, 0, 63, 60, 46, 48};
    event_read_next = 0;
    event_stride = READ_SPACING;
    event_phase = cycle % READ_SPACING;
    token_watch = 1'b1;
    events_on = 1'b1;

    while (urgent_written < 0 && cycle < watchdog_cycles - 3000) begin
      @(posedge clk);
    end
    wait_cycles(300);
    events_on = 1'b0;
    token_watch = 1'b0;
    wait_done(200);

    $display("%s: domain %0d counted %0d skips, %0d displaced, %0d met no read", test_name, watch_word,
             skips[watch_word], displaced_total, unmatched);
    $display("%s: count reached %0d at cycle %0d, written back at cycle %0d", test_name, URGENT_LEVEL, urgent_slot,
             urgent_written);
    $display("FIGURE skip_pending_max %0d", peak);
    if (urgent_slot < 0 || peak < URGENT_LEVEL) begin
      fail($sformatf("the skip count of domain %0d reached only %0d", watch_word, peak));
    end
    if (urgent_written < 0) begin
      fail("the urgent count was never written back");
    end
    if (token_gap_first >= 0) begin
      fail($sformatf("the loss token was withheld from cycle %0d to %0d", token_gap_first, token_gap_last));
    end

    watch_macro = -1;
    check_quiet("after the events");
    read_every_counter("after the events");
  endtask

  // Every 16th cycle a skip of domain 0 meets a read of another word of macro 1, and nothing else
  // happens, so every other slot is idle and should write the displaced count back. Release 1.0
  // fails this run: its write-back search leaves out the word that it last held while no other
  // word has pending counts, so the count of domain 0 is never written back and wraps past 255.
  task automatic test_starved_skips();
    watchdog_cycles = 8000;
    start_up();

    watch_macro = 1;
    watch_word = 0;
    event_others.delete();
    event_reads = '{1, 2, 3, 63};
    event_read_next = 0;
    event_stride = READ_SPACING;
    event_phase = cycle % READ_SPACING;
    events_on = 1'b1;

    while (skips[watch_word] < 260 && cycle < watchdog_cycles - 1500) begin
      @(posedge clk);
    end
    events_on = 1'b0;
    wait_done(200);

    $display("%s: domain %0d counted %0d skips, %0d displaced, %0d met no read", test_name, watch_word,
             skips[watch_word], displaced_total, unmatched);
    $display("FIGURE starved_pending_max %0d", peak);

    watch_macro = -1;
    check_quiet("after the skips");
    read_every_counter("after the skips");
  endtask

  // A loss meets a read of another word of macro 0 at the slot, and the core reset follows
  // 0 to 3 cycles later. A read in the first cycle after the reset waits for the clear.
  task automatic test_loss_reset();
    int aims [$] = '{48, 48, 48, 48, 13, 30, 7};
    int gaps [$] = '{0, 1, 2, 3, 1, 2, 0};
    int traffic [$] = '{38, 21, 54};
    int events [$];

    watchdog_cycles = 30000;
    cfg_burst = 5'd4;
    start_up();

    foreach (aims[i]) begin
      aim_read_word = (aims[i] + 1 + $urandom_range(50)) % DOMAINS;
      aim_gap = gaps[i];
      read_after_reset_word = aims[i];
      read_after_reset = 1'b1;
      aim_domain = aims[i];
      while (aim_domain >= 0 || reset_plan >= 0 || rst_n !== 1'b1) begin
        @(posedge clk);
      end
      wait_clear();
      while (read_outstanding) begin
        @(posedge clk);
      end

      // a credit pause after the reset lets out exactly the 16 words that the reset's credits cover
      credit_pause_end = cycle + 60;
      fill(21, 10 + $urandom_range(6));
      fill(54, 10 + $urandom_range(6));
      while (cycle < credit_pause_end) begin
        @(posedge clk);
      end
      if (words_sent != EGRESS_CREDITS) begin
        fail($sformatf("%0d words sent in a credit pause after the reset, expected %0d", words_sent, EGRESS_CREDITS));
      end
      wait_done(400);

      // more events, with the last release of domain 38 displaced by a read
      displace_last = 38;
      foreach (traffic[j]) begin
        fill(traffic[j], 6 + $urandom_range(10));
      end
      loss_wanted.push_back(aims[i]);
      events = '{aims[i], 21, 54, 38};
      for (int k = 0; k < 12; k++) begin
        wait_cycles(1 + $urandom_range(3));
        event_domain_now = events[$urandom_range(events.size() - 1)];
        event_skip_now = 1'($urandom);
      end
      wait_done(400);
      check_quiet($sformatf("after reset %0d", i));
      read_every_counter($sformatf("after reset %0d", i));
    end
  endtask

endmodule
