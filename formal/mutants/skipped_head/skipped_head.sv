module skipped_head
  import rob_pkg::*;
#(
  parameter int DOMAIN = 12,
  parameter int MIN_RESET = 2,
  parameter bit GRANT_RULE = 1'b1,
  parameter bit INVARIANTS = 1'b1,
  parameter bit COVER = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         arr_valid,
  input  logic [LOCAL_WIDTH-1:0]       arr_domain,
  input  logic [SEQ_WIDTH-1:0]         arr_seq,
  input  logic [DESC_WIDTH-1:0]        arr_desc,
  input  logic                         arr_drop,
  input  logic                         arr_paused,
  input  logic [TIMEOUT_WIDTH-1:0]     cfg_timeout,
  input  logic                         gnt_valid,
  input  logic [LOCAL_WIDTH-1:0]       gnt_domain,
  input  logic                         evt_loss_ready,
  input  logic                         bist_sel,
  input  logic                         bist_wen,
  input  logic                         bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0]   bist_addr,
  input  logic                         bist_wdata,
  input  logic                         bist_cmp,
  input  logic                         bist_expect,
  input  logic                         bist_clear,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in
);

  localparam int PHASE_WIDTH = $clog2(RUN_WINDOW);

  logic [16*RUN_WIDTH-1:0]      run_count;
  logic                         ret_valid;
  logic [LOCAL_WIDTH-1:0]       ret_domain;
  logic [SEQ_WIDTH-1:0]         ret_seq;
  logic [DESC_WIDTH-1:0]        ret_desc;
  logic                         evt_valid;
  logic                         evt_skip;
  logic [LOCAL_WIDTH-1:0]       evt_domain;
  logic                         evt_loss_valid;
  logic [LOCAL_WIDTH-1:0]       evt_loss_domain;
  logic [DESC_BANKS-1:0]        bist_fail;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  rob_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .arr_valid(arr_valid),
    .arr_domain(arr_domain),
    .arr_seq(arr_seq),
    .arr_desc(arr_desc),
    .arr_drop(arr_drop),
    .arr_paused(arr_paused),
    .cfg_timeout(cfg_timeout),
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

  reset_rule #(
    .MIN_LENGTH(MIN_RESET)
  ) u_reset_rule (
    .clk(clk),
    .rst_n(rst_n)
  );

  // grants of the watched domain as the release partition presents them,
  // which grant_lemma proves on rob_arbiter. Every other input is free, and
  // the descriptor banks are free because no descriptor reaches the pop.
  grant_rule #(
    .ACTIVE(GRANT_RULE)
  ) u_grant_rule (
    .clk(clk),
    .rst_n(u_slice.reset_n),
    .grant(gnt_valid && gnt_domain == LOCAL_WIDTH'(DOMAIN)),
    .report(run_count[DOMAIN*RUN_WIDTH +: RUN_WIDTH])
  );

  // the watched domain in the slot state
  logic                   granted;
  logic                   acting;
  logic [RUN_WINDOW-1:0]  window_occupied;
  logic [RUN_WINDOW-1:0]  window_filled;
  logic [RUN_WINDOW-1:0]  pop_hot;
  logic [RUN_WINDOW-1:0]  cleared;
  logic [PHASE_WIDTH-1:0] first_filled;

  assign granted = u_slice.u_slot_state.grant_valid && u_slice.u_slot_state.grant_domain == LOCAL_WIDTH'(DOMAIN);
  assign acting = u_slice.reset_n && u_reset_rule.started;
  assign window_occupied = u_slice.u_slot_state.g_domain[DOMAIN].g_owned.window_occupied;
  assign window_filled = u_slice.u_slot_state.g_domain[DOMAIN].g_owned.window_filled;
  assign pop_hot = u_slice.u_slot_state.g_domain[DOMAIN].g_owned.pop_hot;
  assign cleared = u_slice.u_slot_state.g_domain[DOMAIN].g_owned.cleared;
  assign first_filled = u_slice.u_slot_state.g_domain[DOMAIN].g_owned.first_filled;

  // mutant 11: bit 1 of the running value stuck low as it enters step 3.
  // first_filled reaches only pop_offset and pop_slot, which the slice reads
  // for the domain in its grant register, valid or not.
  logic [PHASE_WIDTH-1:0] mutant_first_filled;

  always_comb begin
    mutant_first_filled = '0;
    for (int i = 0; i < RUN_WINDOW; i++) begin
      if (i == 3) begin
        mutant_first_filled[1] = 1'b0;
      end
      mutant_first_filled = mutant_first_filled | (PHASE_WIDTH'(i) & {PHASE_WIDTH{pop_hot[i]}});
    end
  end

  // mutant 13: the slot state's prefix network, once as written and once
  // with the exactly-one term of slots 3 and 4 low at span 1. The network
  // reaches only cleared.
  function automatic logic [RUN_WINDOW-1:0] pass(input logic [RUN_WINDOW-1:0] occupied,
                                                 input logic [RUN_WINDOW-1:0] filled,
                                                 input logic grant,
                                                 input logic mutate);
    logic [RUN_WINDOW-1:0] stretch;
    logic [RUN_WINDOW-1:0] none_filled;
    logic [RUN_WINDOW-1:0] one_filled;
    logic [RUN_WINDOW-1:0] stretch_step;
    logic [RUN_WINDOW-1:0] none_step;
    logic [RUN_WINDOW-1:0] one_step;

    stretch = occupied;
    none_filled = ~filled;
    one_filled = filled;
    for (int span = 1; span < RUN_WINDOW; span = span * 2) begin
      stretch_step = stretch;
      none_step = none_filled;
      one_step = one_filled;
      for (int i = span; i < RUN_WINDOW; i++) begin
        stretch[i] = stretch_step[i] & stretch_step[i-span];
        none_filled[i] = none_step[i] & none_step[i-span];
        one_filled[i] = (one_step[i] & none_step[i-span]) | (none_step[i] & one_step[i-span]);
        if (mutate && span == 1 && i == 4) begin
          one_filled[i] = 1'b0;
        end
      end
    end
    return stretch & (none_filled | (grant ? one_filled : '0));
  endfunction

  logic [RUN_WINDOW-1:0] copied_cleared;
  logic [RUN_WINDOW-1:0] mutant_cleared;

  assign copied_cleared = pass(window_occupied, window_filled, granted, 1'b0);
  assign mutant_cleared = pass(window_occupied, window_filled, granted, 1'b1);

  always_comb begin
    if (acting) begin
      // the copy of the prefix network matches the slot state's
      assert (copied_cleared == cleared);
      if (DOMAIN == 10) begin
        assert (mutant_cleared == cleared);
      end
      if (DOMAIN == 12 && granted) begin
        assert (mutant_first_filled == first_filled);
      end
      if (INVARIANTS && granted) begin
        assert (window_filled[0]);
      end
    end
  end

  // mutant 11 as the slice's ports see it: the read address and, through the
  // read pipeline, the returned sequence number
  logic [PHASE_WIDTH-1:0] mutant_pop_offset;
  logic [SLOT_WIDTH-1:0]  mutant_pop_slot;
  logic [PHASE_WIDTH-1:0] mutant_read_offset;
  logic [SEQ_WIDTH-1:0]   mutant_capture_seq;
  logic [SEQ_WIDTH-1:0]   mutant_ret_seq;

  assign mutant_pop_offset = u_slice.u_slot_state.grant_domain == LOCAL_WIDTH'(DOMAIN) ? mutant_first_filled : u_slice.u_slot_state.pop_offset;
  assign mutant_pop_slot = u_slice.u_slot_state.pop_expected[SLOT_WIDTH-1:0] + SLOT_WIDTH'(mutant_pop_offset);

  always_ff @(posedge clk) begin
    mutant_read_offset <= mutant_pop_offset;
    mutant_capture_seq <= u_slice.u_read.read_expected + SEQ_WIDTH'(mutant_read_offset);
    mutant_ret_seq <= mutant_capture_seq;
  end

  always_comb begin
    if (!u_reset_rule.started) begin
      assume (mutant_read_offset == u_slice.u_read.read_offset);
      assume (mutant_capture_seq == u_slice.u_read.capture_seq);
      assume (mutant_ret_seq == ret_seq);
    end
  end

  // the slice's own reset acts in cycle 1, so its registers hold no power-up
  // state from cycle 2 on
  logic [1:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 1'b1;
    end
  end

  always_comb begin
    if (DOMAIN == 12 && age == 2'd2) begin
      if (u_slice.u_read.read_enable != '0) begin
        assert (mutant_pop_slot == u_slice.u_slot_state.pop_slot);
      end
      if (ret_valid) begin
        assert (mutant_ret_seq == ret_seq);
      end
    end
  end

  // mutant 11 reaches the slice's ports while the grant register holds the
  // domain without a valid grant
  logic [2:0] released = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
    end else if (released != '1) begin
      released <= released + 1'b1;
    end
  end

  always_comb begin
    if (COVER && DOMAIN == 12) begin
      cover (released == '1 && !ret_valid && mutant_ret_seq != ret_seq);
    end
    if (COVER && DOMAIN == 10) begin
      cover (released == '1 && acting && granted && cleared != 8'b0000_0001 && window_filled[0]);
    end
  end

endmodule
