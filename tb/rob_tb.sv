module rob_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rob_pkg::*;

  localparam int RELEASES = 0;
  localparam int TIMEOUTS = 1;
  localparam int SKIPS = 2;
  localparam int LATES = 3;

  localparam int CORE_RESET_MIN = 16;
  localparam int REG_RESET_MIN = 4;
  localparam int REG_RECOVERY = 4;
  localparam int HEAD_LATENCY_BOUND = 20;
  localparam int MARCH_BOUND = 12000;
  localparam real REG_PERIOD = 5.0;

  // A netlist of the top shifts its reset distribution and credit registers with its chains, while
  // the partitions' RTL around it does not. On the routed top a window of four cycles or more lets
  // the release partition leave reset with a shifted credit in front of it.
  localparam int SCAN_WINDOW = 3;

  typedef struct {
    logic [WORD_WIDTH-1:0] word;
    longint                not_before;
    bit                    windowed;
    int                    tag;
  } offer_t;

  // ports
  logic                     clk;
  logic                     rst_n;
  logic                     reg_clk;
  logic                     reg_rst_n;
  logic                     cmp_valid;
  logic [WORD_WIDTH-1:0]    cmp_data;
  logic                     cmp_ready;
  logic                     egr_valid;
  logic [WORD_WIDTH-1:0]    egr_data;
  logic                     egr_credit;
  logic                     reg_req;
  logic                     reg_we;
  logic [15:0]              reg_addr;
  logic [31:0]              reg_wdata;
  logic                     reg_ack;
  logic [31:0]              reg_rdata;
  logic                     scan_en;
  logic                     test_mode;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  rob_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cmp_valid(cmp_valid),
    .cmp_data(cmp_data),
    .cmp_ready(cmp_ready),
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .egr_credit(egr_credit),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rob_ref model (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cmp_valid(cmp_valid),
    .cmp_data(cmp_data),
    .cmp_ready(cmp_ready),
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .egr_credit(egr_credit),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // run settings
  string  test_name;
  int     seed;
  real    period_ns;
  real    clk_high_ns;
  real    clk_low_ns;
  real    reg_phase_ns;
  longint watchdog_cycles;

  // engine and traffic manager
  longint      cycle;
  offer_t      offers[$];
  offer_t      urgent[$];
  offer_t      current;
  bit          offering;
  longint      taken;
  longint      taken_cycle [int];
  int          next_tag;
  logic [15:0] next_seq [DOMAINS];
  longint      credit_due[$];
  bit          credit_pause;
  int          credit_delay;
  int          stray_credits;

  // register master
  bit     reg_busy;
  real    request_time;
  real    ack_time;
  real    core_rise_time;
  real    core_rise_planned;
  real    reg_rise_time;
  bit     poll_on;
  bit     poll_running;
  int     poll_reads;
  int     poll_domains[$];
  int     poll_kinds;
  int     owned_domains[$];

  // egress runs of one domain
  bit     burst_watch;
  int     burst_limit;
  int     burst_domain;
  int     burst_length;
  int     burst_longest;
  longint burst_planned [DOMAINS];

  // register file clock activity
  typedef struct {
    string  name;
    int     words;
    int     slice;
    int     bank;
    longint read_edges;
    longint reads;
    longint write_edges;
    longint writes;
  } activity_t;

  activity_t activity_start[$];
  longint    sent_start [DOMAINS];
  longint    stored_start [DOMAINS];
  int        resets_start;
  bit        traffic_only;

  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = 0.941;
    reg_phase_ns = 1.337;
    watchdog_cycles = 200000;
    cycle = 0;
    offering = 1'b0;
    taken = 0;
    next_tag = 1;
    credit_pause = 1'b0;
    credit_delay = 0;
    stray_credits = 0;
    reg_busy = 1'b0;
    request_time = 0.0;
    ack_time = 0.0;
    core_rise_time = 0.0;
    core_rise_planned = 0.0;
    reg_rise_time = 0.0;
    poll_on = 1'b0;
    poll_running = 1'b0;
    poll_reads = 0;
    poll_kinds = 4;
    burst_watch = 1'b0;
    burst_limit = 0;
    burst_domain = -1;
    burst_length = 0;
    burst_longest = 0;
    for (int d = 0; d < DOMAINS; d++) begin
      next_seq[d] = '0;
      burst_planned[d] = 0;
    end

    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cmp_valid = 1'b0;
    cmp_data = '0;
    egr_credit = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // The design's assertions start once the first core reset has reached every level. Before that a
    // netlist's reset registers hold their power-up values, and a one-cycle pulse of a slice's reset
    // arms its checkers while the release partition still grants from an arbitrary state.
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    model.period_ns = period_ns;
    for (int d = 0; d < DOMAINS; d++) begin
      if ((d / SLICES) < DOMAINS_PER_SLICE) begin
        owned_domains.push_back(d);
      end
    end

    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          reg_clk = 1'b1;
          #(REG_PERIOD / 2.0) reg_clk = 1'b0;
          #(REG_PERIOD / 2.0);
        end
      end
      watchdog();
      run();
    join_none
  end

  task automatic watchdog();
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        model.fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, watchdog_cycles));
        finish();
      end
    end
  endtask

  task automatic finish();
    activity_t activity_end[$];
    take_activity(activity_end);
    check_gated_edges(activity_start, activity_end, test_name);
    if (traffic_only && model.core_resets == resets_start) begin
      check_descriptor_traffic(activity_start, activity_end);
    end
    $display("%s: %0d cycles, %0d completions and %0d words since the last core reset, %0d register reads checked",
             test_name, cycle, model.accepted, model.sent, model.reads_checked);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", model.errors);
    end
    $finish;
  endtask

  function automatic bit may_offer(input offer_t item);
    if (item.not_before > cycle + 1) begin
      return 1'b0;
    end
    if (item.windowed && !model.window_ok(item.word[DOMAIN_LSB +: DOMAIN_WIDTH], item.word[SEQ_LSB +: SEQ_WIDTH])) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // A run longer than the burst limit is a fault only while another watched domain still has
  // words in its ring, so it is judged only while one has 16 or more words to go.
  always @(negedge clk) begin
    int  domain;
    bit  others;
    if (burst_watch && egr_valid === 1'b1) begin
      domain = int'(egr_data[DOMAIN_LSB +: DOMAIN_WIDTH]);
      if (domain == burst_domain) begin
        burst_length++;
      end else begin
        burst_domain = domain;
        burst_length = 1;
      end
      others = 1'b0;
      for (int d = 0; d < DOMAINS; d++) begin
        if (d != domain && burst_planned[d] - model.sent_domain[d] >= 16) begin
          others = 1'b1;
        end
      end
      if (others && burst_length > burst_limit) begin
        model.fail($sformatf("domain %0d sent %0d words in a row with a burst limit of %0d", domain, burst_length,
                             burst_limit));
      end
      if (others && burst_length > burst_longest) begin
        burst_longest = burst_length;
      end
    end
  end

  // The bench drives and reads the ports at the falling edge, so no rising-edge race can arise in
  // either simulator. A value seen here is the one that the next rising edge samples.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      credit_due.delete();
      if (stray_credits > 0) begin
        egr_credit <= 1'b1;
        stray_credits--;
      end else begin
        egr_credit <= 1'b0;
      end
    end else begin
      if (egr_valid === 1'b1) begin
        credit_due.push_back(cycle + 1 + credit_delay);
      end
      if (!credit_pause && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        egr_credit <= 1'b1;
        void'(credit_due.pop_front());
      end else begin
        egr_credit <= 1'b0;
      end
    end

    if (!offering) begin
      if (urgent.size() > 0 && may_offer(urgent[0])) begin
        current = urgent.pop_front();
        offering = 1'b1;
      end else if (offers.size() > 0 && may_offer(offers[0])) begin
        current = offers.pop_front();
        offering = 1'b1;
      end
    end
    if (offering) begin
      cmp_valid <= 1'b1;
      cmp_data <= current.word;
      if (cmp_ready === 1'b1) begin
        taken++;
        taken_cycle[current.tag] = cycle + 1;
        offering = 1'b0;
      end
    end else begin
      cmp_valid <= 1'b0;
      cmp_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  function automatic logic [63:0] random_desc();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [WORD_WIDTH-1:0] make_word(input int domain, input logic [15:0] seq, input bit drop);
    logic [WORD_WIDTH-1:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[DESC_WIDTH-1:0] = random_desc();
    word[SEQ_LSB +: SEQ_WIDTH] = seq;
    word[DOMAIN_LSB +: DOMAIN_WIDTH] = domain[DOMAIN_WIDTH-1:0];
    word[DROP_BIT] = drop;
    return word;
  endfunction

  function automatic int send(input int domain, input logic [15:0] seq, input bit drop = 1'b0,
                              input longint not_before = 0, input bit windowed = 1'b1, input bit first = 1'b0);
    offer_t item;
    item.word = make_word(domain, seq, drop);
    item.not_before = not_before;
    item.windowed = windowed;
    item.tag = next_tag;
    next_tag++;
    if (first) begin
      urgent.push_back(item);
    end else begin
      offers.push_back(item);
    end
    return item.tag;
  endfunction

  function automatic void send_next(input int domain, input bit drop = 1'b0, input bit windowed = 1'b1);
    void'(send(domain, next_seq[domain], drop, 0, windowed));
    next_seq[domain]++;
  endfunction

  function automatic void flush_offers();
    offers.delete();
    urgent.delete();
    offering = 1'b0;
  endfunction

  function automatic bit idle_engine();
    return offers.size() == 0 && urgent.size() == 0 && !offering;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_offers(input int limit = 100000);
    int waited;
    waited = 0;
    while (!idle_engine() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!idle_engine()) begin
      model.fail($sformatf("%0d completions were not taken", offers.size() + urgent.size()));
    end
  endtask

  task automatic wait_taken(input int tag, input int limit = 2000);
    int waited;
    waited = 0;
    while (!taken_cycle.exists(tag) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!taken_cycle.exists(tag)) begin
      model.fail("a completion was not taken");
    end
  endtask

  task automatic wait_drained(input int limit = 5000);
    int waited;
    wait_offers();
    waited = 0;
    while (!model.drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
  endtask

  task automatic wait_words(input int domain, input longint count, input int limit);
    int waited;
    waited = 0;
    while (model.sent_domain[domain] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_ready(input int limit = 200);
    int waited;
    waited = 0;
    while (cmp_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // the digits that follow text in the name, or -1
  function automatic int index_after(input string name, input string text);
    int value;
    int position;
    value = -1;
    for (int i = 0; i + text.len() <= name.len(); i++) begin
      if (name.substr(i, i + text.len() - 1) == text) begin
        position = i + text.len();
        while (position < name.len() && name[position] >= "0" && name[position] <= "9") begin
          value = (value < 0 ? 0 : value * 10) + int'(name[position] - "0");
          position++;
        end
        if (value >= 0) begin
          return value;
        end
      end
    end
    return -1;
  endfunction

  // Names are compared with every character that is not a letter or digit removed, so that RTL
  // paths and the escaped names of a flattened netlist read alike.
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

  function automatic activity_t activity_entry(input string path, input int words, input longint read_edges,
                                               input longint reads, input longint write_edges,
                                               input longint writes);
    activity_t item;
    item.name = plain_name(path);
    item.words = words;
    item.slice = index_after(item.name, "uslice");
    item.bank = index_after(item.name, "gbank");
    item.read_edges = read_edges;
    item.reads = reads;
    item.write_edges = write_edges;
    item.writes = writes;
    return item;
  endfunction

  function automatic void take_activity(ref activity_t list[$]);
    list.delete();
    foreach (fakeregfile_128x64_activity::paths[i]) begin
      list.push_back(activity_entry(fakeregfile_128x64_activity::paths[i], 128,
                                    fakeregfile_128x64_activity::read_edges[i], fakeregfile_128x64_activity::reads[i],
                                    fakeregfile_128x64_activity::write_edges[i], fakeregfile_128x64_activity::writes[i]));
    end
    foreach (fakeregfile_64x64_activity::paths[i]) begin
      list.push_back(activity_entry(fakeregfile_64x64_activity::paths[i], 64,
                                    fakeregfile_64x64_activity::read_edges[i], fakeregfile_64x64_activity::reads[i],
                                    fakeregfile_64x64_activity::write_edges[i], fakeregfile_64x64_activity::writes[i]));
    end
    if (list.size() != MACROS) begin
      model.fail($sformatf("bench: %0d register files report their clocks, expected %0d", list.size(), MACROS));
    end
  endfunction

  // The wrappers gate both macro clocks with their enables, so every edge is a read or a write.
  function automatic void check_gated_edges(ref activity_t earlier[$], ref activity_t later[$], input string window);
    longint idle_reads;
    longint idle_writes;
    if (earlier.size() != later.size()) begin
      return;
    end
    foreach (later[i]) begin
      idle_reads = (later[i].read_edges - later[i].reads) - (earlier[i].read_edges - earlier[i].reads);
      idle_writes = (later[i].write_edges - later[i].writes) - (earlier[i].write_edges - earlier[i].writes);
      if (idle_reads != 0 || idle_writes != 0) begin
        model.fail($sformatf("%s: %s had %0d read and %0d write clock edges with its enable low", window,
                             later[i].name, idle_reads, idle_writes));
      end
    end
  endfunction

  // Each descriptor macro is read once per word sent from its domains and written once per
  // completion stored in them.
  function automatic void check_descriptor_traffic(ref activity_t earlier[$], ref activity_t later[$]);
    longint expected_reads;
    longint expected_writes;
    longint reads;
    longint writes;
    int     slices_seen;
    slices_seen = 0;
    if (earlier.size() != later.size()) begin
      return;
    end
    foreach (later[i]) begin
      if (later[i].slice < 0 || later[i].bank < 0 || later[i].words != 128) begin
        continue;
      end
      slices_seen++;
      expected_reads = 0;
      expected_writes = 0;
      foreach (owned_domains[j]) begin
        if (owned_domains[j] % SLICES == later[i].slice && (owned_domains[j] / SLICES) % DESC_BANKS == later[i].bank) begin
          expected_reads += model.sent_domain[owned_domains[j]] - sent_start[owned_domains[j]];
          expected_writes += model.stored_domain[owned_domains[j]] - stored_start[owned_domains[j]];
        end
      end
      reads = later[i].read_edges - earlier[i].read_edges;
      writes = later[i].write_edges - earlier[i].write_edges;
      if (reads != expected_reads || writes != expected_writes) begin
        model.fail($sformatf("%s: %0d reads and %0d writes, expected %0d and %0d", later[i].name, reads, writes,
                             expected_reads, expected_writes));
      end
    end
    if (slices_seen != SLICES * DESC_BANKS) begin
      model.fail($sformatf("bench: %0d descriptor macros found by name, expected %0d", slices_seen,
                           SLICES * DESC_BANKS));
    end
  endfunction

  // with nothing to do, no register file clock moves
  task automatic check_quiet(input int length);
    activity_t earlier[$];
    activity_t later[$];
    wait_cycles(64);
    take_activity(earlier);
    wait_cycles(length);
    take_activity(later);
    check_counter_words();
    foreach (later[i]) begin
      if (later[i].read_edges != earlier[i].read_edges || later[i].write_edges != earlier[i].write_edges) begin
        model.fail($sformatf("%s: %0d read and %0d write clock edges in %0d idle cycles", later[i].name,
                             later[i].read_edges - earlier[i].read_edges, later[i].write_edges - earlier[i].write_edges,
                             length));
      end
    end
  endtask

  // Once the unit is quiet, every increment a read or a loss displaced has been written back, so
  // each counter word holds the counts that a register read returns.
  function automatic void check_counter_words();
    int   pipe;
    int   found;
    logic [63:0] word;
    found = 0;
    foreach (fakeregfile_64x64_activity::paths[i]) begin
      pipe = index_after(plain_name(fakeregfile_64x64_activity::paths[i]), "upipe");
      if (pipe < 0 || pipe > 1) begin
        continue;
      end
      found++;
      for (int d = 0; d < DOMAINS; d++) begin
        if (!fakeregfile_64x64_activity::contents.exists(i * 64 + d)) begin
          model.fail($sformatf("counter macro %0d word %0d was never written", pipe, d));
          continue;
        end
        word = fakeregfile_64x64_activity::contents[i * 64 + d];
        if (word[31:0] != model.counter_of(2 * pipe, d) || word[63:32] != model.counter_of(2 * pipe + 1, d)) begin
          model.fail($sformatf("counter macro %0d word %0d holds %0d and %0d, model %0d and %0d", pipe, d, word[31:0],
                               word[63:32], model.counter_of(2 * pipe, d), model.counter_of(2 * pipe + 1, d)));
        end
      end
    end
    if (found != 2) begin
      model.fail($sformatf("bench: %0d counter macros found by name, expected 2", found));
    end
  endfunction

  function automatic void mark_activity();
    take_activity(activity_start);
    for (int d = 0; d < DOMAINS; d++) begin
      sent_start[d] = model.sent_domain[d];
      stored_start[d] = model.stored_domain[d];
    end
    resets_start = model.core_resets;
  endfunction

  // sequences the model has passed, after a drain and settle
  function automatic void sync_sequences();
    for (int d = 0; d < DOMAINS; d++) begin
      next_seq[d] = model.expected_of(d);
    end
  endfunction

  // resets
  task automatic core_reset(input int length, input bit stray = 1'b0);
    @(negedge clk);
    rst_n <= 1'b0;
    flush_offers();
    for (int d = 0; d < DOMAINS; d++) begin
      next_seq[d] = '0;
    end
    if (stray) begin
      stray_credits = length - 2;
    end
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic reg_reset(input int length);
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    repeat (length) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    reg_rise_time = $realtime;
    wait_reg_recovery();
  endtask

  // falls at any time, rises at a falling edge so that the count of edges after it is exact
  task automatic reg_reset_async(input real delay_ns, input real length_ns);
    real fall;
    #(delay_ns);
    reg_rst_n = 1'b0;
    fall = $realtime;
    while ($realtime < fall + length_ns) begin
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b1;
    reg_rise_time = $realtime;
  endtask

  // the next access is sampled at the 4th rising edge after the rise
  task automatic wait_reg_recovery();
    while (reg_rst_n !== 1'b1) begin
      @(negedge reg_clk);
    end
    repeat (REG_RECOVERY - 1) @(posedge reg_clk);
    @(negedge reg_clk);
  endtask

  // register master
  function automatic bit at_reg_negedge();
    real position;
    position = ($realtime - reg_phase_ns - REG_PERIOD / 2.0) / REG_PERIOD;
    return $realtime > reg_phase_ns && (position - $floor(position + 0.5)) < 0.0001 &&
           (position - $floor(position + 0.5)) > -0.0001;
  endfunction

  // called at a falling edge it drives at once, so the request is sampled at the next rising edge
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    int  waited;
    real limit;
    bit  core_wait;
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    if (!at_reg_negedge()) begin
      @(negedge reg_clk);
    end
    reg_busy = 1'b1;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(negedge reg_clk);
    request_time = $realtime - REG_PERIOD / 2.0;
    reg_req <= 1'b0;
    reg_we <= 1'($urandom);
    reg_addr <= 16'($urandom);
    reg_wdata <= $urandom;
    done = 1'b0;
    rdata = '0;
    waited = 0;
    core_wait = rst_n !== 1'b1;
    forever begin
      if (reg_rst_n !== 1'b1) begin
        break;
      end
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        done = 1'b1;
        break;
      end
      @(negedge reg_clk);
      waited++;
      if (rst_n !== 1'b1) begin
        core_wait = 1'b1;
        continue;
      end
      limit = request_time + 25.0 * REG_PERIOD;
      if (core_wait || core_rise_time + 45.0 * REG_PERIOD > request_time) begin
        limit = limit > core_rise_time + 41.0 * REG_PERIOD ? limit : core_rise_time + 41.0 * REG_PERIOD;
      end
      if (request_time < reg_rise_time + 30.0 * REG_PERIOD) begin
        limit = limit + 13.0 * REG_PERIOD;
      end
      if ($realtime > limit + 0.001) begin
        model.fail($sformatf("no acknowledge for %s of 0x%04h", write ? "a write" : "a read", address));
        break;
      end
    end
    ack_time = $realtime + REG_PERIOD / 2.0;
    @(negedge reg_clk);
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    reg_access(1'b1, address, data, rdata, done);
  endtask

  // reg_wdata is not valid in a read, so it carries noise
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, $urandom, data, done);
  endtask

  function automatic logic [15:0] counter_address(input int kind, input int domain);
    logic [15:0] base;
    base = kind < 2 ? REG_COUNT_BASE0 : REG_COUNT_BASE1;
    return base + 16'(domain * 8) + 16'((kind % 2) * 4);
  endfunction

  task automatic read_counter(input int kind, input int domain, output logic [31:0] value);
    reg_read(counter_address(kind, domain), value);
  endtask

  // exact counts once the unit is quiet
  task automatic check_counters(input int domains[$], input bit all_kinds = 1'b1);
    logic [31:0] value;
    model.settle();
    foreach (domains[i]) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (!all_kinds && kind != RELEASES) begin
          continue;
        end
        read_counter(kind, domains[i], value);
        if (value != model.counter_of(kind, domains[i])) begin
          model.fail($sformatf("domain %0d counter %0d: read %0d, model %0d", domains[i], kind, value,
                               model.counter_of(kind, domains[i])));
        end
      end
    end
  endtask

  task automatic set_timeout(input int value);
    reg_write(REG_TIMEOUT, value);
  endtask

  // background counter reads, each checked by the model
  task automatic poller();
    logic [31:0] value;
    int          domain;
    poll_running = 1'b1;
    while (poll_on) begin
      domain = poll_domains.size() > 0 ? poll_domains[$urandom_range(poll_domains.size() - 1)] : $urandom_range(DOMAINS - 1);
      read_counter($urandom_range(poll_kinds - 1), domain, value);
      poll_reads++;
      if (poll_kinds < 4) begin
        repeat ($urandom_range(3)) @(negedge reg_clk);
      end
    end
    poll_running = 1'b0;
  endtask

  task automatic start_poller(input int domains[$]);
    poll_domains = domains;
    poll_on = 1'b1;
    fork
      poller();
    join_none
  endtask

  task automatic stop_poller();
    poll_on = 1'b0;
    while (poll_running) begin
      @(negedge reg_clk);
    end
  endtask

  // workload: every owned domain once per round, bounded reordering inside blocks
  task automatic queue_workload(input int periods, input int block);
    int order [8][DOMAINS];
    int slot_order [DOMAINS][8];
    int count;
    int swap;
    int pick;
    count = owned_domains.size();
    for (int r = 0; r < block; r++) begin
      for (int j = 0; j < count; j++) begin
        order[r][j] = owned_domains[j];
      end
      for (int j = count - 1; j > 0; j--) begin
        pick = $urandom_range(j);
        swap = order[r][j];
        order[r][j] = order[r][pick];
        order[r][pick] = swap;
      end
    end
    for (int d = 0; d < DOMAINS; d++) begin
      for (int r = 0; r < block; r++) begin
        slot_order[d][r] = r;
      end
      for (int r = block - 1; r > 0; r--) begin
        pick = $urandom_range(r);
        swap = slot_order[d][r];
        slot_order[d][r] = slot_order[d][pick];
        slot_order[d][pick] = swap;
      end
    end
    for (int p = 0; p < periods; p++) begin
      for (int r = 0; r < block; r++) begin
        for (int j = 0; j < count; j++) begin
          void'(send(order[r][j], next_seq[order[r][j]] + 16'(p * block + slot_order[order[r][j]][r])));
        end
      end
    end
    foreach (owned_domains[j]) begin
      next_seq[owned_domains[j]] += 16'(periods * block);
    end
  endtask

  function automatic int per_kcycle(input longint count, input longint window);
    return int'((1000 * count + window / 2) / window);
  endfunction

  task automatic measure(input int window, output longint inputs, output longint outputs);
    longint taken_start;
    longint sent_start;
    taken_start = taken;
    sent_start = model.sent;
    wait_cycles(window);
    inputs = taken - taken_start;
    outputs = model.sent - sent_start;
  endtask

  // memory test
  task automatic run_march(output logic [31:0] status, output logic [35:0] fails, output int cycles, output int span);
    logic [31:0] value;
    real         start_request;
    real         start_ack;
    real         running_request;
    int          polls;
    reg_write(REG_BIST_CTRL, 32'd1);
    start_request = request_time;
    start_ack = ack_time;
    running_request = start_ack;
    polls = 0;
    forever begin
      reg_read(REG_BIST_STATUS, value);
      polls++;
      if (value[0] == 1'b0 && value[1] == 1'b1) begin
        break;
      end
      if (value[0] == 1'b1) begin
        running_request = request_time;
      end
      if (polls > 600) begin
        model.fail($sformatf("march not done, BIST_STATUS %h", value));
        break;
      end
    end
    status = value;
    span = int'((ack_time - start_request) / period_ns);
    reg_read(REG_BIST_CYCLES, value);
    cycles = value;
    if (cycles > span + 1) begin
      model.fail($sformatf("BIST_CYCLES %0d is more than the %0d cycles the march was seen to take", cycles, span));
    end
    if (cycles < int'((running_request - start_ack) / period_ns)) begin
      model.fail($sformatf("BIST_CYCLES %0d is less than the time the march was seen running", cycles));
    end
    reg_read(REG_BIST_FAIL0, value);
    fails[31:0] = value;
    reg_read(REG_BIST_FAIL1, value);
    fails[35:32] = value[3:0];
  endtask

  task automatic check_march_result(input logic [31:0] status, input logic [35:0] fails, input logic [35:0] expected);
    if (fails != expected) begin
      model.fail($sformatf("march fail bits %h, expected %h", fails, expected));
    end
    if (status[2] != (expected != '0)) begin
      model.fail($sformatf("BIST_STATUS %h with fail bits %h", status, fails));
    end
  endtask

  // one completion into an idle domain
  task automatic head_probe(input int domain, output int latency);
    longint previous;
    previous = model.sent_domain[domain];
    void'(send(domain, next_seq[domain], 1'b0, 0, 1'b1, 1'b1));
    next_seq[domain]++;
    wait_words(domain, previous + 1, 200);
    if (model.sent_domain[domain] < previous + 1) begin
      model.fail($sformatf("probe of domain %0d was not released", domain));
      latency = 1000;
    end else begin
      latency = model.last_latency[domain];
    end
  endtask

  // the first completion after a core reset
  task automatic first_completion_check(input int domain);
    int latency;
    wait_ready();
    head_probe(domain, latency);
    if (latency > HEAD_LATENCY_BOUND) begin
      model.fail($sformatf("first completion after the core reset left after %0d cycles", latency));
    end
  endtask

  // scan_en is the test enable of every clock gate, so each macro clock has an edge in every cycle
  task automatic scan_window(input int length);
    activity_t earlier[$];
    activity_t later[$];
    @(negedge clk);
    scan_en = 1'b1;
    take_activity(earlier);
    repeat (length) @(posedge clk);
    @(negedge clk);
    take_activity(later);
    scan_en = 1'b0;
    foreach (later[i]) begin
      if (later[i].read_edges - earlier[i].read_edges != length || later[i].write_edges - earlier[i].write_edges != length) begin
        model.fail($sformatf("%s: %0d read and %0d write clock edges in %0d cycles with scan_en high", later[i].name,
                             later[i].read_edges - earlier[i].read_edges, later[i].write_edges - earlier[i].write_edges,
                             length));
      end
    end
  endtask

  task automatic start_up(input bit minimum);
    if (minimum) begin
      fork
        begin
          repeat (CORE_RESET_MIN) @(posedge clk);
          @(negedge clk);
          rst_n <= 1'b1;
          core_rise_time = $realtime;
        end
        begin
          repeat (REG_RESET_MIN) @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n <= 1'b1;
          reg_rise_time = $realtime;
        end
      join
    end else begin
      fork
        begin
          repeat (CORE_RESET_MIN + 8) @(posedge clk);
          @(negedge clk);
          rst_n <= 1'b1;
          core_rise_time = $realtime;
        end
        begin
          repeat (REG_RESET_MIN + 2) @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n <= 1'b1;
          reg_rise_time = $realtime;
        end
      join
    end
    wait_reg_recovery();
    wait_ready();
    if (cmp_ready !== 1'b1) begin
      model.fail("cmp_ready did not rise after the first reset");
    end
  endtask

  task automatic run();
    $display("%s: seed %0d, clk %0.3f ns, reg_clk %0.1f ns, DOMAINS_PER_SLICE %0d", test_name, seed, period_ns,
             REG_PERIOD, DOMAINS_PER_SLICE);
    traffic_only = test_name inside {"workload", "latency", "drops", "losses", "late", "credits", "polling",
                                     "random_start"};
    repeat (8) @(posedge clk);
    $asserton;

    // The window stands inside the first resets, which then last their minimum lengths, so that no
    // partition leaves reset with a shifted state.
    if (test_name == "bist") begin
      repeat (CORE_RESET_MIN) @(posedge clk);
      scan_window(SCAN_WINDOW);
    end
    start_up(test_name inside {"random_start", "bist"});
    mark_activity();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "drops": test_drops();
      "losses": test_losses();
      "late": test_late();
      "credits": test_credits();
      "polling": test_polling();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "resets": test_resets();
      "random_start": test_random_start();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  endtask

  // the schedule repeats every 4 rounds, so a window of whole repeats starts and ends alike
  function automatic int steady_window();
    int period;
    period = 4 * owned_domains.size();
    return period * ((4000 + period - 1) / period);
  endfunction

  task automatic test_workload();
    longint inputs;
    longint outputs;
    int     window;
    int     sample[$];
    watchdog_cycles = 30000;
    window = steady_window();
    queue_workload(24, 4);
    wait_cycles(3 * 4 * owned_domains.size());
    measure(window, inputs, outputs);
    $display("workload: %0d completions and %0d words in a window of %0d cycles", inputs, outputs, window);
    $display("FIGURE completions_per_kcycle %0d", per_kcycle(inputs, window));
    $display("FIGURE descriptors_per_kcycle %0d", per_kcycle(outputs, window));
    if (per_kcycle(inputs, window) < 1000) begin
      model.fail("workload: fewer than 1,000 completions per 1,000 cycles");
    end
    if (per_kcycle(outputs, window) < 1000) begin
      model.fail("workload: fewer than 1,000 words per 1,000 cycles");
    end
    wait_drained();
    model.check_drained();
    check_counters(owned_domains, 1'b0);
    sample = '{0, 21, 42, 63};
    check_counters(sample);

    // burst limit
    for (int limit = 3; limit <= 16; limit += 13) begin
      burst_trial(limit, limit < 8 ? 40 : 60);
    end
    reg_write(REG_BURST, 32'd8);
    sample = '{3, 7, 22, 41};
    check_counters(sample, 1'b0);
    check_quiet(200);
  endtask

  // Each domain's run waits behind a hole until every run is queued, so the runs become ready
  // within a few cycles of each other.
  task automatic burst_trial(input int limit, input int length);
    int          chosen[$];
    logic [15:0] base [DOMAINS];
    chosen = '{3, 7, 22, 41};
    reg_write(REG_BURST, 32'(limit));
    foreach (chosen[j]) begin
      base[chosen[j]] = next_seq[chosen[j]];
      burst_planned[chosen[j]] = model.sent_domain[chosen[j]] + length + 1;
      for (int i = 1; i <= length; i++) begin
        void'(send(chosen[j], base[chosen[j]] + 16'(i)));
      end
    end
    foreach (chosen[j]) begin
      void'(send(chosen[j], base[chosen[j]]));
      next_seq[chosen[j]] = base[chosen[j]] + 16'(length + 1);
    end
    burst_domain = -1;
    burst_length = 0;
    burst_longest = 0;
    burst_limit = limit;
    burst_watch = 1'b1;
    wait_drained();
    burst_watch = 1'b0;
    $display("workload: with a burst limit of %0d the longest run of one domain among others was %0d words",
             limit, burst_longest);
    if (burst_longest != limit) begin
      model.fail($sformatf("burst limit %0d, but the longest run among other ready domains was %0d", limit,
                           burst_longest));
    end
  endtask

  task automatic test_latency();
    int     lossy[$];
    int     probes[$];
    int     latency;
    int     worst;
    int     best;
    int     count;
    int     chain;
    longint stop;
    logic [31:0] value;
    watchdog_cycles = 30000;
    foreach (owned_domains[j]) begin
      if (((owned_domains[j] / SLICES) % 2) == 0) begin
        lossy.push_back(owned_domains[j]);
      end else begin
        probes.push_back(owned_domains[j]);
      end
    end
    model.losses_allowed = 1'b1;
    set_timeout(64);

    // every lossy domain gets a chain of lost heads, each followed by a drop notice (R14)
    chain = 28;
    for (int i = 0; i < chain; i++) begin
      foreach (lossy[j]) begin
        void'(send(lossy[j], 16'(2 * i + 1), 1'b1));
      end
    end

    start_poller(owned_domains);
    worst = 0;
    best = 1000;
    count = 0;
    stop = cycle + 1800;
    while (cycle < stop) begin
      head_probe(probes[count % probes.size()], latency);
      count++;
      worst = latency > worst ? latency : worst;
      best = latency < best ? latency : best;
      wait_cycles($urandom_range(6, 2));
    end
    stop_poller();
    $display("latency: %0d probes took %0d to %0d cycles beside losses in %0d domains and %0d counter reads",
             count, best, worst, lossy.size(), poll_reads);
    $display("FIGURE head_latency_cycles %0d", worst);
    if (worst > HEAD_LATENCY_BOUND) begin
      model.fail($sformatf("head latency %0d cycles, bound %0d", worst, HEAD_LATENCY_BOUND));
    end

    // all chains run out before the counts are compared
    for (int waited = 0; waited < 40; waited++) begin
      read_counter(TIMEOUTS, lossy[lossy.size() - 1], value);
      if (value == chain) begin
        break;
      end
      wait_cycles(100);
    end
    wait_cycles(400);
    check_counters(owned_domains, 1'b0);
    check_counters(lossy[0:3]);
    foreach (lossy[j]) begin
      read_counter(TIMEOUTS, lossy[j], value);
      if (value != chain) begin
        model.fail($sformatf("domain %0d: %0d timeouts, expected %0d", lossy[j], value, chain));
      end
    end
  endtask

  task automatic pop_trial(input int domain, input int gap);
    logic [15:0] base;
    int          first;
    int          second;
    int unsigned lates_before;
    bit          late;
    base = next_seq[domain];
    for (int i = 1; i < RING_SLOTS; i++) begin
      void'(send(domain, base + 16'(i)));
    end
    wait_offers();
    wait_cycles(8);
    if (gap > 5) begin
      model.prepop(domain, base + 16'(RING_SLOTS));
    end
    lates_before = model.counter_of(LATES, domain);
    first = send(domain, base, 1'b0, cycle + 4, 1'b0, 1'b1);
    second = send(domain, base + 16'(RING_SLOTS), 1'b0, cycle + 4 + gap, 1'b0, 1'b1);
    wait_taken(second);
    if (taken_cycle[second] - taken_cycle[first] != gap) begin
      model.fail($sformatf("bench: pop trial transferred %0d cycles apart, meant %0d",
                           taken_cycle[second] - taken_cycle[first], gap));
    end
    wait_drained(400);
    late = model.counter_of(LATES, domain) > lates_before;
    $display("drops: seq E + 64 transferred %0d cycles after the head of domain %0d is %s",
             gap, domain, late ? "late" : "stored");
    if (late) begin
      void'(send(domain, base + 16'(RING_SLOTS)));
    end
    next_seq[domain] = base + 16'(RING_SLOTS + 1);
    wait_drained(400);
  endtask

  task automatic test_drops();
    string  patterns[$];
    longint inputs;
    longint outputs;
    int     gaps[$];
    int     used[$];
    watchdog_cycles = 30000;

    // a drop notice in place of every 8th completion (R1)
    for (int i = 0; i < 2400; i++) begin
      send_next(5, (i % 8) == 7);
    end
    wait_cycles(300);
    measure(1600, inputs, outputs);
    $display("drops: every 8th a drop notice, %0d completions and %0d words in 1600 cycles", inputs, outputs);
    if (inputs < 1600) begin
      model.fail("drops: completions were held back with every 8th a drop notice");
    end
    if (outputs < 1399) begin
      model.fail("drops: fewer than 7 words per 8 cycles with every 8th a drop notice");
    end
    wait_drained();

    // filled and skipped slots alternating (R1)
    for (int i = 0; i < 1400; i++) begin
      send_next(10, (i % 2) == 1);
    end
    wait_cycles(200);
    measure(1000, inputs, outputs);
    $display("drops: filled and skipped alternating, %0d completions and %0d words in 1000 cycles", inputs, outputs);
    if (inputs < 1000) begin
      model.fail("drops: completions were held back with filled and skipped slots alternating");
    end
    if (outputs < 499) begin
      model.fail("drops: fewer than 1 word per 2 cycles with filled and skipped slots alternating");
    end
    wait_drained();

    // an arrival for the slot that a pop frees, late up to 5 cycles after the head and stored from 6 (R4)
    gaps = '{4, 5, 5, 6, 6, 7};
    foreach (gaps[j]) begin
      pop_trial(16 + j, gaps[j]);
    end
    model.check_drained();
    used = '{5, 10, 16, 17, 18, 19, 20, 21};
    check_counters(used);

    // filled (F) and skipped (S) runs behind a hole
    // The last pattern is queued in all domains at once, and the timeout is lowered while the runs
    // wait for their turn.
    patterns = '{"FFFFFFFFFFF", "SSSSSSSF", "SSSSSSSSSSSSSF", "FSFSSFSSSFSSSSFSSSSSF", "FFFSSSSSSSFFSF",
                 "SFSSFFFFFFFFFSF", "FFFFFFFFFFFF"};
    foreach (patterns[i]) begin
      stretch_round(patterns[i], i == patterns.size() - 1);
    end
    set_timeout(1024);
    model.check_drained();
    check_counters(used);
    check_quiet(100);
  endtask

  // Slot i of the pattern is E + i. With together set, every domain's slots behind the head are
  // queued before any head, and the timeout drops to its minimum once the heads are in.
  task automatic stretch_round(input string pattern, input bit together);
    int          domain;
    logic [15:0] base [DOMAINS];
    foreach (owned_domains[j]) begin
      domain = owned_domains[j];
      base[domain] = next_seq[domain];
      for (int i = 1; i < pattern.len(); i++) begin
        void'(send(domain, base[domain] + 16'(i), pattern[i] == "S"));
      end
      if (!together) begin
        void'(send(domain, base[domain], pattern[0] == "S"));
      end
      next_seq[domain] = base[domain] + 16'(pattern.len());
    end
    if (together) begin
      foreach (owned_domains[j]) begin
        void'(send(owned_domains[j], base[owned_domains[j]], pattern[0] == "S"));
      end
      wait_offers();
      set_timeout(64);
    end
    wait_drained();
    $display("drops: pattern %s in every domain%s, %0d words sent so far", pattern,
             together ? ", all queued at once" : "", model.sent);
  endtask

  task automatic test_losses();
    int          latency_one;
    int          latency_two;
    logic [15:0] base;
    longint      previous;
    int          used[$];
    int          waited;
    bit          all_sent;
    logic [31:0] value;
    watchdog_cycles = 60000;
    model.losses_allowed = 1'b1;

    // the timer restarts at each new head
    set_timeout(200);
    wait_cycles(16);
    void'(send(1, 16'd2));
    void'(send(1, 16'd3));
    void'(send(1, 16'd4));
    void'(send(2, 16'd1));
    wait_words(2, 1, 2000);
    latency_one = model.last_latency[2];
    wait_words(1, 1, 2000);
    latency_two = model.last_latency[1];
    $display("losses: timeout 200, a word behind one lost head left after %0d cycles, behind two after %0d",
             latency_one, latency_two);
    if (latency_one < 200 || latency_one > 264) begin
      model.fail($sformatf("one lost head took %0d cycles, expected 200 to 264", latency_one));
    end
    if (latency_two < 400 || latency_two > 464) begin
      model.fail($sformatf("two lost heads took %0d cycles, expected 400 to 464", latency_two));
    end
    wait_drained();
    model.settle();
    sync_sequences();

    // timeout with upper bits set
    set_timeout(3000);
    wait_cycles(16);
    void'(send(1, next_seq[1] + 16'd1));
    next_seq[1] += 16'd2;
    wait_words(1, model.sent_domain[1] + 1, 3200);
    $display("losses: timeout 3000, a word behind one lost head left after %0d cycles", model.last_latency[1]);
    if (model.last_latency[1] < 3000 || model.last_latency[1] > 3064) begin
      model.fail($sformatf("one lost head took %0d cycles with a timeout of 3000", model.last_latency[1]));
    end
    wait_drained();
    model.settle();
    sync_sequences();

    // three lost heads in every domain at once (R8)
    set_timeout(64);
    start_poller(owned_domains);
    foreach (owned_domains[j]) begin
      void'(send(owned_domains[j], next_seq[owned_domains[j]] + 16'd3));
    end
    wait_offers();
    waited = 0;
    all_sent = 1'b0;
    while (!all_sent && waited < 4000) begin
      @(posedge clk);
      waited++;
      all_sent = model.drained();
    end
    stop_poller();
    $display("losses: 3 lost heads in each of %0d domains released after %0d cycles, %0d counter reads beside",
             owned_domains.size(), waited, poll_reads);
    if (!all_sent) begin
      model.fail("losses: the domains with lost heads were not all released");
    end
    wait_cycles(100);
    model.settle();
    model.check_drained();
    foreach (owned_domains[j]) begin
      read_counter(TIMEOUTS, owned_domains[j], value);
      if (value != model.counter_of(TIMEOUTS, owned_domains[j])) begin
        model.fail($sformatf("domain %0d: %0d timeouts, model %0d", owned_domains[j], value,
                             model.counter_of(TIMEOUTS, owned_domains[j])));
      end
    end
    sync_sequences();

    // losses meeting counter reads
    set_timeout(64);
    poll_kinds = 2;
    start_poller(owned_domains);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 30; i++) begin
        foreach (owned_domains[j]) begin
          void'(send(owned_domains[j], next_seq[owned_domains[j]] + 16'(2 * i + 1), 1'b1));
        end
      end
      wait_offers();
      wait_cycles(31 * 80);
      model.settle();
      sync_sequences();
    end
    stop_poller();
    poll_kinds = 4;
    $display("losses: 90 lost heads in each of %0d domains, %0d counter reads beside", owned_domains.size(), poll_reads);
    foreach (owned_domains[j]) begin
      read_counter(TIMEOUTS, owned_domains[j], value);
      if (value != model.counter_of(TIMEOUTS, owned_domains[j])) begin
        model.fail($sformatf("domain %0d: %0d timeouts, model %0d", owned_domains[j], value,
                             model.counter_of(TIMEOUTS, owned_domains[j])));
      end
    end
    sync_sequences();

    // lost heads and counter reads beside a stream of releases, so that the first counter macro has
    // no idle slot in which to write back what a read displaced
    set_timeout(64);
    start_poller(owned_domains);
    for (int i = 0; i < 16; i++) begin
      foreach (owned_domains[j]) begin
        if (owned_domains[j] != 0) begin
          void'(send(owned_domains[j], next_seq[owned_domains[j]] + 16'(2 * i + 1), 1'b1));
        end
      end
    end
    for (int i = 0; i < 1500; i++) begin
      send_next(0);
    end
    wait_offers();
    wait_cycles(400);
    model.settle();
    stop_poller();
    $display("losses: 16 lost heads in each of %0d domains beside %0d releases of domain 0, %0d counter reads beside",
             owned_domains.size() - 1, model.sent_domain[0], poll_reads);
    for (int kind = RELEASES; kind <= TIMEOUTS; kind++) begin
      foreach (owned_domains[j]) begin
        read_counter(kind, owned_domains[j], value);
        if (value != model.counter_of(kind, owned_domains[j])) begin
          model.fail($sformatf("domain %0d counter %0d: read %0d, model %0d", owned_domains[j], kind, value,
                               model.counter_of(kind, owned_domains[j])));
        end
      end
    end
    sync_sequences();

    // one lost completion whose followers were dropped ahead of the window
    set_timeout(200);
    base = next_seq[9];
    previous = model.sent_domain[9];
    for (int i = 1; i <= 140; i++) begin
      void'(send(9, base + 16'(i), 1'b0, 0, 1'b0));
    end
    wait_words(9, previous + 63, 2000);
    wait_cycles(400);
    model.settle();
    for (int i = 141; i <= 160; i++) begin
      void'(send(9, base + 16'(i)));
    end
    next_seq[9] = base + 16'd161;
    wait_drained();
    $display("losses: a domain with one lost completion and 77 dropped ahead sent %0d words and recovered at seq %0d",
             model.sent_domain[9] - previous, model.expected_of(9));
    if (model.sent_domain[9] - previous != 83) begin
      model.fail("losses: the domain with followers dropped ahead of the window did not recover");
    end

    // a hole filled before the timeout is not lost
    base = next_seq[13];
    void'(send(13, base + 16'd1));
    wait_cycles(150);
    void'(send(13, base));
    next_seq[13] = base + 16'd2;
    wait_drained();
    model.check_drained();
    used = '{1, 2, 9, 13, 40, 63};
    check_counters(used);
    check_quiet(100);
  endtask

  task automatic test_late();
    int          leads[$];
    int          seconds[$];
    int          counts[$];
    logic [31:0] value;
    logic [15:0] base;
    logic [15:0] base_record;
    logic [15:0] base_drop;
    logic [15:0] base_pass;
    logic [15:0] base_newest;
    int          used[$];
    logic [15:0] unmapped[$];
    watchdog_cycles = 60000;
    model.losses_allowed = 1'b1;

    // registers
    reg_read(REG_ID, value);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_read(REG_ID, value);
    reg_write(REG_TIMEOUT, 32'd10);
    reg_read(REG_TIMEOUT, value);
    reg_write(REG_TIMEOUT, 32'h0001_2345);
    reg_read(REG_TIMEOUT, value);
    reg_write(REG_BURST, 32'd0);
    reg_read(REG_BURST, value);
    reg_write(REG_BURST, 32'd20);
    reg_read(REG_BURST, value);
    reg_write(REG_BURST, 32'd31);
    reg_read(REG_BURST, value);
    reg_write(REG_BURST, 32'd5);
    reg_read(REG_BURST, value);
    reg_write(REG_BURST, 32'd8);
    reg_read(REG_STATUS, value);
    if (value[1:0] != 2'b00) begin
      model.fail($sformatf("STATUS %h while idle", value));
    end
    reg_read(REG_BIST_CTRL, value);
    unmapped = '{16'h0024, 16'h0100, 16'h0FFC, 16'h1400, 16'h2000, 16'hFFFC};
    foreach (unmapped[j]) begin
      reg_write(unmapped[j], 32'hA5A5_A5A5);
      reg_read(unmapped[j], value);
    end
    reg_write(counter_address(RELEASES, 3), 32'h1234);
    reg_write(counter_address(LATES, 7), 32'h1234);
    set_timeout(100);

    // behind E
    for (int i = 0; i < 10; i++) begin
      send_next(3);
    end
    wait_drained();
    void'(send(3, 16'd5, 1'b0, 0, 1'b0));
    void'(send(3, 16'd0, 1'b0, 0, 1'b0));
    void'(send(3, next_seq[3] - 16'd1000, 1'b0, 0, 1'b0));
    void'(send(3, next_seq[3] - 16'd1, 1'b1, 0, 1'b0));

    // duplicates of filled and skipped slots
    base = next_seq[7];
    void'(send(7, base + 16'd1));
    void'(send(7, base + 16'd1));
    void'(send(7, base + 16'd2, 1'b1));
    void'(send(7, base + 16'd1, 1'b1));
    void'(send(7, base + 16'd2));
    wait_offers();
    wait_cycles(10);
    void'(send(7, base));
    next_seq[7] = base + 16'd3;

    // ahead of the window: a lone record, a newer and an older record, a drop notice, a record that E passes
    base_record = next_seq[11];
    void'(send(11, base_record + 16'd64, 1'b0, 0, 1'b0));
    base_newest = next_seq[15];
    void'(send(15, base_newest + 16'd100, 1'b0, 0, 1'b0));
    void'(send(15, base_newest + 16'd70, 1'b0, 0, 1'b0));
    base_drop = next_seq[23];
    void'(send(23, base_drop + 16'd80, 1'b1, 0, 1'b0));
    base_pass = next_seq[19];
    void'(send(19, base_pass + 16'd64, 1'b0, 0, 1'b0));
    for (int i = 0; i < RING_SLOTS; i++) begin
      void'(send(19, base_pass + 16'(i)));
    end
    wait_drained();
    wait_cycles(400);
    model.settle();
    next_seq[11] = base_record + 16'd65;
    next_seq[15] = base_newest + 16'd101;
    next_seq[23] = base_drop + 16'd81;
    next_seq[19] = base_pass + 16'd64;
    for (int i = 0; i < 10; i++) begin
      send_next(11);
      send_next(15);
      send_next(19);
      send_next(23);
    end
    wait_drained();
    $display("late: after ahead records the domains restarted at seq %0d, %0d, %0d and %0d",
             model.expected_of(11) - 10, model.expected_of(15) - 10, model.expected_of(23) - 10,
             model.expected_of(19) - 10);
    model.check_drained();

    used = '{3, 7, 11, 15, 19, 23, 27};
    if (DOMAINS_PER_SLICE < 16) begin
      for (int d = 0; d < DOMAINS; d++) begin
        if ((d / SLICES) >= DOMAINS_PER_SLICE) begin
          void'(send(d, 16'd0, 1'b0, 0, 1'b0));
          void'(send(d, 16'd1, 1'b1, 0, 1'b0));
          used.push_back(d);
        end
      end
      wait_drained();
    end else begin
      $display("late: DOMAINS_PER_SLICE is %0d, so every domain is owned and no unowned arrival is sent",
               DOMAINS_PER_SLICE);
    end
    check_counters(used);

    // ahead records in every domain
    // The first record is passed by E, the second is approached to within 16, and the rest lie at each
    // power of two, some with a second drop that must or must not replace them.
    set_timeout(200);
    leads = '{64, 90, 64, 128, 256, 256, 1024, 1024, 4096, 4096, 16384, 32767};
    seconds = '{0, 0, 0, 0, 0, 512, 512, 2048, 2048, 8192, 8192, 0};
    counts = '{RING_SLOTS + 2, 74, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < leads.size() && model.errors == 0; i++) begin
      ahead_round(leads[i], seconds[i], counts[i]);
    end
    model.check_drained();
    for (int kind = TIMEOUTS; kind <= LATES; kind += 2) begin
      foreach (owned_domains[j]) begin
        read_counter(kind, owned_domains[j], value);
        if (value != model.counter_of(kind, owned_domains[j])) begin
          model.fail($sformatf("domain %0d counter %0d: read %0d, model %0d", owned_domains[j], kind, value,
                               model.counter_of(kind, owned_domains[j])));
        end
      end
    end
    check_quiet(100);
  endtask

  // Every domain gets an arrival dropped ahead of the window (and a second one if asked), then a
  // stretch of in-order completions. A record left valid makes the domain jump, which one more
  // completion at the model's E confirms.
  task automatic ahead_round(input int lead, input int second, input int count);
    int domain;
    foreach (owned_domains[j]) begin
      domain = owned_domains[j];
      void'(send(domain, next_seq[domain] + 16'(lead), 1'b0, 0, 1'b0));
      if (second > 0) begin
        void'(send(domain, next_seq[domain] + 16'(second), 1'b0, 0, 1'b0));
      end
    end
    for (int i = 0; i < count; i++) begin
      foreach (owned_domains[j]) begin
        send_next(owned_domains[j]);
      end
    end
    wait_drained();
    wait_cycles(300 + 4 * DOMAINS_PER_SLICE);
    model.settle();
    sync_sequences();
    foreach (owned_domains[j]) begin
      send_next(owned_domains[j]);
    end
    wait_drained();
    model.check_drained();
  endtask

  task automatic test_credits();
    longint      inputs;
    longint      outputs;
    longint      pause_start;
    int          held_after;
    int          gap_tags[$];
    int          fell_after;
    bit          rose;
    int          used[$];
    watchdog_cycles = 40000;
    model.pop_ahead = 1'b1;

    // a pause as long as the staging buffer is deep (R2)
    for (int i = 0; i < 600; i++) begin
      send_next(6, 1'b0, 1'b0);
    end
    wait_cycles(100);
    credit_pause = 1'b1;
    model.watch_pause(1'b1);
    wait_cycles(STAGING_DEPTH);
    credit_pause = 1'b0;
    model.watch_pause(1'b0);
    wait_drained();

    // a longer pause holds the engines off (R6)
    for (int i = 0; i < 1200; i++) begin
      send_next(6, 1'b0, 1'b0);
    end
    wait_cycles(100);
    credit_pause = 1'b1;
    model.watch_pause(1'b1);
    pause_start = cycle;
    held_after = -1;
    repeat (400) begin
      @(posedge clk);
      if (cmp_ready === 1'b0 && held_after < 0) begin
        held_after = int'(cycle - pause_start);
      end
    end
    credit_pause = 1'b0;
    model.watch_pause(1'b0);
    $display("credits: cmp_ready fell %0d cycles into a credit pause", held_after);
    if (held_after < 0) begin
      model.fail("cmp_ready did not fall in a credit pause of 400 cycles");
      held_after = 100;
    end
    wait_drained();

    // gaps through a 10,000-cycle pause
    set_timeout(1000);
    for (int i = 0; i < 400; i++) begin
      send_next(6, 1'b0, 1'b0);
    end
    wait_cycles(100);
    credit_pause = 1'b1;
    model.watch_pause(1'b1);
    pause_start = cycle;
    while (cycle < pause_start + held_after - 100) begin
      @(posedge clk);
    end
    foreach (owned_domains[j]) begin
      if (owned_domains[j] != 6) begin
        gap_tags.push_back(send(owned_domains[j], next_seq[owned_domains[j]] + 16'd1, 1'b0, 0, 1'b1, 1'b1));
      end
    end

    // completions behind a gap do not count toward the hold
    model.pause_accepted += gap_tags.size();
    while (cmp_ready !== 1'b0 && cycle < pause_start + 1000) begin
      @(posedge clk);
    end
    fell_after = int'(cycle - pause_start);

    // The gaps are filled behind the rest of domain 6, because domain 6 at full rate beside 59 other
    // ready domains would outrun its ring.
    foreach (owned_domains[j]) begin
      if (owned_domains[j] != 6) begin
        void'(send(owned_domains[j], next_seq[owned_domains[j]]));
        next_seq[owned_domains[j]] += 16'd2;
      end
    end
    rose = 1'b0;
    while (cycle < pause_start + 10000) begin
      @(posedge clk);
      if (cmp_ready === 1'b1 && cycle > pause_start + fell_after + 20) begin
        rose = 1'b1;
      end
    end
    credit_pause = 1'b0;
    model.watch_pause(1'b0);
    if (rose) begin
      model.fail("cmp_ready rose during a credit pause of 10,000 cycles");
    end
    foreach (gap_tags[j]) begin
      if (!taken_cycle.exists(gap_tags[j])) begin
        model.fail("bench: a completion behind a gap was not taken before the hold");
      end
    end
    wait_drained(20000);
    model.check_drained();
    $display("credits: 10,000-cycle pause with a gap at the head of %0d domains, cmp_ready fell after %0d cycles, %0d timeouts and %0d lates",
             gap_tags.size(), fell_after, model.total_of(TIMEOUTS), model.total_of(LATES));

    // full rate with each credit returned 4 cycles after its word
    credit_delay = 4;
    for (int i = 0; i < 1500; i++) begin
      send_next(6, 1'b0, 1'b0);
    end
    wait_cycles(200);
    measure(1000, inputs, outputs);
    $display("credits: credits returned 4 cycles late, %0d completions and %0d words in 1000 cycles", inputs, outputs);
    if (outputs < 999) begin
      model.fail("credits: fewer than 1,000 words per 1,000 cycles with credits returned 4 cycles late");
    end
    wait_drained();
    used = '{6, 14};
    check_counters(used);
  endtask

  task automatic test_polling();
    int     window;
    longint inputs;
    longint outputs;
    int     domain;
    int     pick;
    watchdog_cycles = 40000;
    credit_delay = 4;

    // sustained workload under counter polling (R3)
    window = steady_window();
    queue_workload(22, 4);
    start_poller(owned_domains);
    wait_cycles(3 * 4 * owned_domains.size());
    measure(window, inputs, outputs);
    $display("polling: %0d completions and %0d words in %0d cycles, %0d counter reads so far", inputs, outputs,
             window, poll_reads);
    if (per_kcycle(inputs, window) < 1000) begin
      model.fail("polling: fewer than 1,000 completions per 1,000 cycles");
    end
    if (per_kcycle(outputs, window) < 1000) begin
      model.fail("polling: fewer than 1,000 words per 1,000 cycles");
    end
    wait_offers();

    // drop notices, duplicates and late arrivals under the same polling
    for (int i = 0; i < 1500; i++) begin
      domain = owned_domains[$urandom_range(owned_domains.size() - 1)];
      pick = $urandom_range(9);
      if (pick == 0) begin
        void'(send(domain, next_seq[domain] - 16'd1 - 16'($urandom_range(20)), 1'b0, 0, 1'b0));
      end else if (pick == 1) begin
        send_next(domain, 1'b1);
      end else begin
        send_next(domain);
      end
    end
    wait_drained();
    stop_poller();
    $display("polling: %0d counter reads checked against the model during traffic", poll_reads);
    model.check_drained();
    check_counters(owned_domains);
    check_quiet(200);
  endtask

  // a march reads and writes every word of each macro five times
  function automatic void check_march_edges(ref activity_t earlier[$], ref activity_t later[$]);
    foreach (later[i]) begin
      if (later[i].read_edges - earlier[i].read_edges != 5 * later[i].words ||
          later[i].write_edges - earlier[i].write_edges != 5 * later[i].words) begin
        model.fail($sformatf("march: %s had %0d read and %0d write clock edges, expected %0d each", later[i].name,
                             later[i].read_edges - earlier[i].read_edges, later[i].write_edges - earlier[i].write_edges,
                             5 * later[i].words));
      end
    end
  endfunction

  task automatic test_bist();
    real         start_request;
    logic [31:0] status;
    logic [31:0] value;
    logic [35:0] fails;
    int          cycles;
    int          cycles_again;
    int          span;
    int          used[$];
    activity_t   earlier[$];
    activity_t   later[$];
    watchdog_cycles = 40000;
    queue_workload(2, 4);
    wait_drained();
    set_timeout(300);

    // march on clean macros
    take_activity(earlier);
    run_march(status, fails, cycles, span);
    take_activity(later);
    check_march_edges(earlier, later);
    $display("bist: the march took %0d cycles, %0d seen from the register port, fail bits %h", cycles, span, fails);
    $display("FIGURE march_cycles %0d", cycles);
    if (cycles > MARCH_BOUND || cycles == 0) begin
      model.fail($sformatf("march took %0d cycles, bound %0d", cycles, MARCH_BOUND));
    end
    check_march_result(status, fails, '0);

    // second start while the march runs
    // The port then stays quiet past the march's end, so that a start left standing on it would show.
    reg_write(REG_BIST_CTRL, 32'd1);
    start_request = request_time;
    wait_cycles(cycles / 2);
    reg_write(REG_BIST_CTRL, 32'd1);
    wait_cycles(cycles / 2 + 100);
    status = '0;
    while (status[1] != 1'b1 && cycle < watchdog_cycles) begin
      reg_read(REG_BIST_STATUS, status);
    end
    span = int'((ack_time - start_request) / period_ns);
    reg_read(REG_BIST_CYCLES, value);
    $display("bist: a march with a second start in its middle took %0d cycles, done %0d cycles after the first start",
             value, span);
    if (value != cycles || span > cycles + cycles / 4) begin
      model.fail($sformatf("march with a repeated start took %0d cycles and ended after %0d, alone %0d", value, span,
                           cycles));
    end
    check_march_result(status, '0, '0);

    // results survive the core reset that traffic needs (R5)
    core_reset(CORE_RESET_MIN);
    reg_read(REG_BIST_STATUS, value);
    if (value != 32'h2) begin
      model.fail($sformatf("BIST_STATUS %h after the core reset", value));
    end
    reg_read(REG_BIST_CYCLES, value);
    if (value != cycles) begin
      model.fail($sformatf("BIST_CYCLES %0d after the core reset, was %0d", value, cycles));
    end
    reg_read(REG_BIST_FAIL0, value);
    reg_read(REG_BIST_FAIL1, value);
    reg_read(REG_TIMEOUT, value);
    first_completion_check(0);
    for (int i = 0; i < 40; i++) begin
      send_next(1);
    end
    queue_workload(1, 4);
    wait_drained();
    model.check_drained();
    used = '{0, 1, 63};
    check_counters(used);

    // core reset in the middle of a march
    // The results are not specified until a march is done, so only the status is judged.
    reg_write(REG_BIST_CTRL, 32'd1);
    wait_cycles(cycles / 2);
    reg_read(REG_BIST_STATUS, status);
    if (status[1:0] != 2'b01) begin
      model.fail($sformatf("BIST_STATUS %h in the middle of a march", status));
    end
    core_reset(CORE_RESET_MIN);
    reg_read(REG_BIST_STATUS, status);
    if (status[1:0] != 2'b00) begin
      model.fail($sformatf("BIST_STATUS %h after a core reset in the middle of a march", status));
    end
    reg_read(REG_BIST_FAIL0, value);
    reg_read(REG_BIST_FAIL1, value);
    first_completion_check(2);
    wait_drained();

    // a whole march after the aborted one
    take_activity(earlier);
    run_march(status, fails, cycles_again, span);
    take_activity(later);
    check_march_edges(earlier, later);
    $display("bist: the march after an aborted one took %0d cycles, fail bits %h", cycles_again, fails);
    if (cycles_again != cycles) begin
      model.fail($sformatf("the march after an aborted one took %0d cycles, the first %0d", cycles_again, cycles));
    end
    check_march_result(status, fails, '0);
    core_reset(CORE_RESET_MIN);
    first_completion_check(3);

    // the register reset clears them
    reg_reset(REG_RESET_MIN);
    reg_read(REG_BIST_STATUS, value);
    if (value != '0) begin
      model.fail($sformatf("BIST_STATUS %h after the register reset", value));
    end
    reg_read(REG_BIST_CYCLES, value);
    if (value != '0) begin
      model.fail($sformatf("BIST_CYCLES %0d after the register reset", value));
    end
  endtask

  task automatic test_bist_fault();
    logic [31:0] status;
    logic [35:0] fails;
    int          cycles;
    int          span;
    int          expected_bit;
    string       pattern;
    watchdog_cycles = 20000;
    expected_bit = -1;
    pattern = "";
    void'($value$plusargs("expect_fail=%d", expected_bit));
    void'($value$plusargs("stuck_macro=%s", pattern));
    if (expected_bit < 0 || expected_bit >= MACROS) begin
      model.fail("bist_fault needs +expect_fail=N with the macro's fail bit");
      return;
    end
    run_march(status, fails, cycles, span);
    $display("bist_fault: stuck bit in %s, fail bits %h, BIST_STATUS %h after %0d cycles", pattern, fails, status,
             cycles);
    check_march_result(status, fails, 36'(1) << expected_bit);
  endtask

  // the completion stands on the port from the last cycle of the reset on
  task automatic core_reset_with_offer(input int length, input bit stray, input int domain);
    @(negedge clk);
    rst_n <= 1'b0;
    flush_offers();
    for (int d = 0; d < DOMAINS; d++) begin
      next_seq[d] = '0;
    end
    if (stray) begin
      stray_credits = length - 2;
    end
    core_rise_planned = $realtime + length * period_ns;
    repeat (length - 1) @(posedge clk);
    void'(send(domain, 16'd0, 1'b0, 0, 1'b1, 1'b1));
    next_seq[domain] = 16'd1;
    @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    core_rise_time = $realtime;
  endtask

  // a request that the first register edge after the core reset samples
  task automatic read_after_core_reset(input int kind, input int domain);
    logic [31:0] value;
    @(negedge reg_clk);
    while (rst_n !== 1'b0) begin
      @(negedge reg_clk);
    end
    while ($realtime + REG_PERIOD / 2.0 < core_rise_planned + 0.05) begin
      @(negedge reg_clk);
    end
    read_counter(kind, domain, value);
    if (value != '0) begin
      model.fail($sformatf("counter %0d of domain %0d read %0d right after the core reset", kind, domain, value));
    end
  endtask

  // Each domain gets a run of 31 that becomes ready with the others' in one cycle, so with a burst
  // limit of 1 every domain has grants in flight when the reset arrives. Afterwards one completion
  // in each domain must leave.
  task automatic reset_in_grants(input int group[$]);
    int tag;
    wait_ready();
    foreach (group[j]) begin
      for (int i = 1; i <= 30; i++) begin
        void'(send(group[j], next_seq[group[j]] + 16'(i)));
      end
    end
    foreach (group[j]) begin
      tag = send(group[j], next_seq[group[j]]);
    end
    wait_taken(tag);
    wait_cycles(12);
    core_reset(CORE_RESET_MIN);
    wait_ready();
    foreach (group[j]) begin
      send_next(group[j]);
    end
    foreach (group[j]) begin
      wait_words(group[j], 1, 200);
      if (model.sent_domain[group[j]] < 1) begin
        model.fail($sformatf("domain %0d sent nothing after a core reset in the middle of its grants", group[j]));
      end
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint      inputs;
    longint      outputs;
    int          latency;
    int          length;
    int          used[$];
    logic [31:0] status;
    logic [35:0] fails;
    int          cycles;
    int          span;
    watchdog_cycles = 80000;
    set_timeout(500);

    // core reset alone in mid-traffic, credits returned during it, accesses in the first cycle after it (R5, R7)
    queue_workload(6, 4);
    wait_cycles(900);
    credit_pause = 1'b1;
    fork
      core_reset_with_offer(CORE_RESET_MIN, 1'b1, 5);
      read_after_core_reset(RELEASES, 63);
    join
    for (int i = 1; i < 20; i++) begin
      send_next(5);
    end
    wait_words(5, 1, 200);
    latency = model.last_latency[5];
    wait_cycles(300);
    $display("resets: after a core reset the first word left after %0d cycles and %0d words went with no credit back",
             latency, model.sent);
    if (latency > HEAD_LATENCY_BOUND) begin
      model.fail($sformatf("first word after the core reset took %0d cycles", latency));
    end
    if (model.sent != EGRESS_CREDITS) begin
      model.fail($sformatf("%0d words sent after the core reset with no credit returned, expected %0d", model.sent,
                           EGRESS_CREDITS));
    end
    credit_pause = 1'b0;
    wait_drained();
    for (int i = 0; i < 1000; i++) begin
      send_next(5);
    end
    wait_cycles(150);
    measure(800, inputs, outputs);
    $display("resets: %0d words in 800 cycles after the core reset", outputs);
    if (outputs < 799) begin
      model.fail("resets: egress did not resume at full rate after the core reset");
    end
    wait_drained();
    reg_read(REG_TIMEOUT, value);
    used = '{5, 63};
    check_counters(used);

    // core reset during a counter read
    for (int j = 0; j < 40; j += 4) begin
      void'(send(5, next_seq[5]));
      fork
        read_counter(RELEASES, 5, value);
        begin
          wait (reg_req === 1'b1);
          @(posedge reg_clk);
          repeat (j) @(posedge clk);
          core_reset(CORE_RESET_MIN);
        end
      join
      wait_ready();
    end
    first_completion_check(4);

    // register reset alone in mid-traffic
    queue_workload(4, 4);
    wait_cycles(300);
    reg_reset(REG_RESET_MIN);
    reg_read(REG_TIMEOUT, value);
    reg_read(REG_BURST, value);
    reg_read(REG_ID, value);
    wait_drained();
    model.check_drained();

    // register reset at its minimum length in each core cycle of an access (R9)
    reg_write(REG_TIMEOUT, 32'd400);
    read_counter(RELEASES, 5, value);
    length = int'((ack_time - request_time) / period_ns) + 8;
    $display("resets: a counter read takes %0d core cycles, the register reset is swept over %0d", length - 8, length);
    for (int k = 0; k <= length; k++) begin
      send_next(k % 64);
      fork
        begin
          if (k % 2 == 0) begin
            read_counter(RELEASES, 5, value);
          end else begin
            reg_write(REG_TIMEOUT, 32'd777);
          end
        end
        begin
          wait (reg_req === 1'b1);
          @(posedge reg_clk);
          reg_reset_async(0.2 + k * period_ns, REG_RESET_MIN * REG_PERIOD);
        end
      join
      wait_reg_recovery();
      reg_read(REG_TIMEOUT, value);
      reg_write(REG_TIMEOUT, 32'(100 + k));
      reg_read(REG_TIMEOUT, value);
      reg_read(REG_ID, value);
    end
    set_timeout(1024);
    wait_drained();
    model.check_drained();

    // both resets together at their minimum lengths
    queue_workload(2, 4);
    wait_cycles(200);
    fork
      core_reset_with_offer(CORE_RESET_MIN, 1'b0, 9);
      begin
        @(posedge clk);
        reg_reset_async(0.0, REG_RESET_MIN * REG_PERIOD);
      end
    join
    wait_reg_recovery();
    read_counter(RELEASES, 63, value);
    if (value != '0) begin
      model.fail($sformatf("releases of domain 63 read %0d after both resets", value));
    end
    reg_read(REG_TIMEOUT, value);
    wait_words(9, 1, 300);
    if (model.last_latency[9] > HEAD_LATENCY_BOUND) begin
      model.fail($sformatf("first word after both resets took %0d cycles", model.last_latency[9]));
    end

    // a longer core reset that outlasts the register reset, with an access waiting for it
    fork
      core_reset(3 * CORE_RESET_MIN);
      begin
        @(posedge clk);
        reg_reset_async(0.0, REG_RESET_MIN * REG_PERIOD);
        wait_reg_recovery();
        read_counter(LATES, 62, value);
      end
    join
    first_completion_check(13);

    // march started during traffic
    queue_workload(4, 4);
    wait_cycles(400);
    run_march(status, fails, cycles, span);
    $display("resets: a march started in mid-traffic took %0d cycles, fail bits %h", cycles, fails);
    check_march_result(status, fails, '0);
    core_reset(CORE_RESET_MIN);
    first_completion_check(2);

    // core reset amid grants
    reg_write(REG_BURST, 32'd1);
    for (int g = 0; g + 2 < owned_domains.size() && model.errors == 0; g += 3) begin
      reset_in_grants(owned_domains[g:g+2]);
    end
    reg_write(REG_BURST, 32'd8);

    // march started during a core reset waits for its end
    model.expect_march = 1'b1;
    fork
      core_reset(3 * CORE_RESET_MIN);
      begin
        wait (rst_n === 1'b0);
        @(posedge reg_clk);
        reg_write(REG_BIST_CTRL, 32'd1);
      end
    join
    reg_read(REG_BIST_STATUS, status);
    if (status[0] != 1'b1) begin
      model.fail($sformatf("a march started during the core reset is not running, BIST_STATUS %h", status));
    end
    while (status[1] != 1'b1 && cycle < watchdog_cycles) begin
      reg_read(REG_BIST_STATUS, status);
    end
    check_march_result(status, '0, '0);
    core_reset(CORE_RESET_MIN);
    queue_workload(1, 4);
    wait_drained();
    model.check_drained();
    check_counters(owned_domains[0:7]);
  endtask

  task automatic test_random_start();
    logic [31:0] value;
    watchdog_cycles = 30000;

    // the clear over random memory contents
    foreach (owned_domains[j]) begin
      read_counter(RELEASES, owned_domains[j], value);
      if (value != '0) begin
        model.fail($sformatf("releases of domain %0d read %0d after the first reset", owned_domains[j], value));
      end
      read_counter(LATES, owned_domains[j], value);
      if (value != '0) begin
        model.fail($sformatf("lates of domain %0d read %0d after the first reset", owned_domains[j], value));
      end
    end
    reg_read(REG_ID, value);
    reg_read(REG_TIMEOUT, value);
    reg_read(REG_BURST, value);
    reg_read(REG_BIST_STATUS, value);
    if (value != '0) begin
      model.fail($sformatf("BIST_STATUS %h after the first reset", value));
    end
    reg_read(REG_BIST_FAIL0, value);
    if (value != '0) begin
      model.fail($sformatf("BIST_FAIL0 %h after the first reset", value));
    end
    reg_read(REG_BIST_FAIL1, value);
    if (value != '0) begin
      model.fail($sformatf("BIST_FAIL1 %h after the first reset", value));
    end
    reg_read(REG_BIST_CYCLES, value);
    if (value != '0) begin
      model.fail($sformatf("BIST_CYCLES %h after the first reset", value));
    end
    queue_workload(3, 4);
    wait_drained();
    model.check_drained();
    check_counters(owned_domains, 1'b0);
    check_quiet(100);
  endtask

endmodule
