module rob_slot_state
  import rob_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,

  input  logic                                    arr_paused,
  input  logic [TIMEOUT_WIDTH-1:0]                cfg_timeout,
  input  logic                                    evt_loss_ready,

  input  logic [LOCAL_WIDTH-1:0]                  lookup_domain,
  input  logic [SLOT_WIDTH-1:0]                   lookup_slot,
  output logic [SEQ_WIDTH-1:0]                    lookup_expected,
  output logic [SEQ_WIDTH-1:0]                    lookup_target,
  output logic                                    lookup_occupied,

  input  logic [LOCAL_WIDTH-1:0]                  update_domain,
  output logic [$clog2(RUN_WINDOW+1)-1:0]         update_advance,
  output logic                                    update_jumped,

  input  logic                                    arrival_accept,
  input  logic                                    arrival_fill,
  input  logic                                    arrival_head,
  input  logic                                    arrival_ahead,
  input  logic [LOCAL_WIDTH-1:0]                  arrival_domain,
  input  logic [SLOT_WIDTH-1:0]                   arrival_slot,
  input  logic [SEQ_WIDTH-1:0]                    arrival_seq,

  input  logic                                    grant_valid,
  input  logic [LOCAL_WIDTH-1:0]                  grant_domain,
  output logic [SLOT_WIDTH-1:0]                   pop_slot,
  output logic [SEQ_WIDTH-1:0]                    pop_expected,
  output logic [$clog2(RUN_WINDOW)-1:0]           pop_offset,

  output logic [16*RUN_WIDTH-1:0]                 run_count,

  output logic                                    evt_loss_valid,
  output logic [LOCAL_WIDTH-1:0]                  evt_loss_domain
);

  // checker state for the assertions below, not logic: they start once a reset has
  // been seen, since every register is arbitrary before it. Synthesis drops it,
  // because nothing reads it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) checks_armed <= 1'b1;
  end

  localparam int LOCAL_DOMAINS = 1 << LOCAL_WIDTH;
  localparam int ADVANCE_WIDTH = $clog2(RUN_WINDOW + 1);
  localparam int GROUP_SLOTS = RUN_WINDOW;
  localparam int GROUPS = RING_SLOTS / GROUP_SLOTS;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int PHASE_WIDTH = $clog2(GROUP_SLOTS);

  // input registers
  logic                     paused;
  logic [TIMEOUT_WIDTH-1:0] timeout;
  logic                     loss_token;

  always_ff @(posedge clk) begin
    paused <= arr_paused;
    timeout <= cfg_timeout;
    if (!reset_n) begin
      loss_token <= 1'b0;
    end else begin
      loss_token <= evt_loss_ready;
    end
  end

  // per-domain views
  logic [SEQ_WIDTH-1:0]     expected_view [LOCAL_DOMAINS];
  logic [SEQ_WIDTH-1:0]     target_view [LOCAL_DOMAINS];
  logic [RING_SLOTS-1:0]    occupied_view [LOCAL_DOMAINS];
  logic [ADVANCE_WIDTH-1:0] advance_view [LOCAL_DOMAINS];
  logic [LOCAL_DOMAINS-1:0] jumped_view;
  logic [RUN_WIDTH-1:0]     count_view [LOCAL_DOMAINS];
  logic [LOCAL_DOMAINS-1:0] pop_found;
  logic [PHASE_WIDTH-1:0]   pop_offset_view [LOCAL_DOMAINS];
  logic [LOCAL_DOMAINS-1:0] ahead_valid_view;
  logic [LOCAL_DOMAINS-1:0] loss_candidate;
  logic [LOCAL_DOMAINS-1:0] loss_select;

  // arrival slot decode
  logic [RING_SLOTS-1:0] arrival_mask;

  assign arrival_mask = {{(RING_SLOTS-1){1'b0}}, 1'b1} << arrival_slot;

  // the ahead record keeps its jump target, one past the furthest sequence seen ahead of the window
  logic [SEQ_WIDTH-1:0] arrival_target;
  logic [SEQ_WIDTH-1:0] arrival_lead;
  logic                 ahead_replace;

  assign arrival_target = arrival_seq + SEQ_WIDTH'(1);
  assign arrival_lead = arrival_seq - target_view[arrival_domain];
  assign ahead_replace = !ahead_valid_view[arrival_domain] || (!arrival_lead[SEQ_WIDTH-1] && arrival_lead != {1'b0, {(SEQ_WIDTH-1){1'b1}}});

  // one loss per cycle, lowest domain first
  assign loss_select = loss_candidate & (~loss_candidate + LOCAL_DOMAINS'(1));

  for (genvar d = 0; d < LOCAL_DOMAINS; d++) begin : g_domain
    if (d < DOMAINS_PER_SLICE) begin : g_owned
      logic [RING_SLOTS-1:0]    occupied;
      logic [RING_SLOTS-1:0]    filled;
      logic [SEQ_WIDTH-1:0]     expected;
      logic [TIMEOUT_WIDTH-1:0] timer;
      logic                     ahead_valid;
      logic [SEQ_WIDTH-1:0]     ahead_target;
      logic [ADVANCE_WIDTH-1:0] advance_last;
      logic                     jumped_last;

      logic [SLOT_WIDTH-1:0]    head;
      logic [GROUP_WIDTH-1:0]   group;
      logic [GROUP_WIDTH-1:0]   next_group;
      logic [PHASE_WIDTH-1:0]   phase;
      logic [2*GROUP_SLOTS-1:0] occupied_pair;
      logic [2*GROUP_SLOTS-1:0] filled_pair;
      logic [RUN_WINDOW-1:0]    window_occupied;
      logic [RUN_WINDOW-1:0]    window_filled;

      logic [RUN_WINDOW-1:0]    stretch;
      logic [RUN_WINDOW-1:0]    pop_hot;
      logic [RUN_WINDOW-1:0]    cleared;
      logic [PHASE_WIDTH-1:0]   first_filled;
      logic [ADVANCE_WIDTH-1:0] filled_count;
      logic [ADVANCE_WIDTH-1:0] cleared_count;

      logic                     granted;
      logic                     arrival_here;
      logic                     fill_here;
      logic                     nonempty;
      logic [SEQ_WIDTH-1:0]     ahead_distance;
      logic                     ahead_passed;
      logic                     ahead_take;
      logic                     waiting;
      logic                     expired;
      logic                     blocked;
      logic                     lost;
      logic                     step;
      logic                     jump;
      logic [ADVANCE_WIDTH-1:0] advance;
      logic                     moved;

      logic [2*GROUP_SLOTS-1:0] cleared_pair;
      logic [RING_SLOTS-1:0]    clear_mask;
      logic [RING_SLOTS-1:0]    set_mask;
      logic [RING_SLOTS-1:0]    occupied_next;
      logic [RING_SLOTS-1:0]    filled_next;
      logic [SEQ_WIDTH-1:0]     expected_next;
      logic [TIMEOUT_WIDTH-1:0] timer_plus;
      logic [TIMEOUT_WIDTH-1:0] timer_next;

      // window of eight slots from the head, taken from two groups
      assign head = expected[SLOT_WIDTH-1:0];
      assign group = head[SLOT_WIDTH-1:PHASE_WIDTH];
      assign next_group = group + GROUP_WIDTH'(1);
      assign phase = head[PHASE_WIDTH-1:0];
      assign occupied_pair = {occupied[{next_group, PHASE_WIDTH'(0)} +: GROUP_SLOTS], occupied[{group, PHASE_WIDTH'(0)} +: GROUP_SLOTS]};
      assign filled_pair = {filled[{next_group, PHASE_WIDTH'(0)} +: GROUP_SLOTS], filled[{group, PHASE_WIDTH'(0)} +: GROUP_SLOTS]};
      assign window_occupied = occupied_pair[{1'b0, phase} +: RUN_WINDOW];

      // the filled plane is only meaningful where a slot is occupied
      assign window_filled = filled_pair[{1'b0, phase} +: RUN_WINDOW] & window_occupied;

      // stretch, first filled slot and slots passed this cycle
      assign granted = grant_valid && grant_domain == LOCAL_WIDTH'(d);

      // prefixes from the head: all occupied, none filled, exactly one filled
      always_comb begin
        logic [RUN_WINDOW-1:0] none_filled;
        logic [RUN_WINDOW-1:0] one_filled;
        logic [RUN_WINDOW-1:0] stretch_step;
        logic [RUN_WINDOW-1:0] none_step;
        logic [RUN_WINDOW-1:0] one_step;

        stretch = window_occupied;
        none_filled = ~window_filled;
        one_filled = window_filled;
        for (int span = 1; span < RUN_WINDOW; span = span * 2) begin
          stretch_step = stretch;
          none_step = none_filled;
          one_step = one_filled;
          for (int i = span; i < RUN_WINDOW; i++) begin
            stretch[i] = stretch_step[i] & stretch_step[i-span];
            none_filled[i] = none_step[i] & none_step[i-span];
            one_filled[i] = (one_step[i] & none_step[i-span]) | (none_step[i] & one_step[i-span]);
          end
        end

        // a pop passes every slot up to the first filled one and the skipped ones behind it
        cleared = stretch & (none_filled | (granted ? one_filled : '0));
        pop_hot = window_filled & {stretch[RUN_WINDOW-2:0] & none_filled[RUN_WINDOW-2:0], 1'b1};
      end

      always_comb begin
        first_filled = '0;
        for (int i = 0; i < RUN_WINDOW; i++) begin
          first_filled = first_filled | (PHASE_WIDTH'(i) & {PHASE_WIDTH{pop_hot[i]}});
        end

        // cleared is a thermometer, so its length is the position of its last one
        cleared_count = '0;
        for (int i = 0; i < RUN_WINDOW - 1; i++) begin
          cleared_count = cleared_count | (ADVANCE_WIDTH'(i + 1) & {ADVANCE_WIDTH{cleared[i] & ~cleared[i+1]}});
        end
        cleared_count = cleared_count | (ADVANCE_WIDTH'(RUN_WINDOW) & {ADVANCE_WIDTH{cleared[RUN_WINDOW-1]}});

        filled_count = '0;
        for (int i = 0; i < RUN_WINDOW; i++) begin
          filled_count = filled_count + ADVANCE_WIDTH'(window_filled[i] & stretch[i]);
        end
      end

      assign count_view[d] = filled_count > ADVANCE_WIDTH'(RUN_MAX) ? RUN_WIDTH'(RUN_MAX) : filled_count[RUN_WIDTH-1:0];
      assign pop_found[d] = |pop_hot;
      assign pop_offset_view[d] = first_filled;

      // the record stays valid while it lies in front of the head, and the head moves by at most eight
      // slots at a time except at a jump, so the head passes it exactly when its distance is at most the advance
      assign ahead_distance = ahead_target + ~expected;
      assign ahead_passed = ahead_distance[SEQ_WIDTH-1:ADVANCE_WIDTH] == '0 && ahead_distance[ADVANCE_WIDTH-1:0] <= advance;
      assign ahead_take = arrival_ahead && arrival_domain == LOCAL_WIDTH'(d) && ahead_replace;
      assign ahead_valid_view[d] = ahead_valid;

      // loss timer
      assign nonempty = |occupied;
      assign waiting = !window_occupied[0] && (nonempty || ahead_valid);
      assign expired = timer >= timeout;
      assign arrival_here = arrival_accept && arrival_domain == LOCAL_WIDTH'(d);

      // an arrival that fills the head, or any arrival into an empty ring, holds the loss back
      assign blocked = arrival_here && (arrival_head || !nonempty);
      assign loss_candidate[d] = loss_token && expired && waiting && !blocked;

      assign lost = loss_select[d];
      assign step = lost && nonempty;
      assign jump = lost && !nonempty;
      assign advance = step ? ADVANCE_WIDTH'(1) : cleared_count;
      assign moved = cleared[0] || lost;

      // next slot state
      assign cleared_pair = {{GROUP_SLOTS{1'b0}}, cleared} << phase;

      always_comb begin
        for (int k = 0; k < GROUPS; k++) begin
          clear_mask[k*GROUP_SLOTS +: GROUP_SLOTS] = (group == GROUP_WIDTH'(k) ? cleared_pair[GROUP_SLOTS-1:0] : '0) | (next_group == GROUP_WIDTH'(k) ? cleared_pair[2*GROUP_SLOTS-1:GROUP_SLOTS] : '0);
        end
      end

      assign set_mask = arrival_here ? arrival_mask : '0;
      assign occupied_next = (occupied | set_mask) & ~clear_mask;
      assign fill_here = arrival_fill && arrival_domain == LOCAL_WIDTH'(d);
      assign filled_next = (filled & occupied) | ({RING_SLOTS{fill_here}} & ~occupied);
      assign expected_next = jump ? ahead_target : expected + SEQ_WIDTH'(advance);

      // the sum is formed from the register alone, so only the select waits for the window
      assign timer_plus = timer + TIMEOUT_WIDTH'(1);
      assign timer_next = moved ? '0 : (waiting && !paused && !expired ? timer_plus : timer);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          occupied <= '0;
          expected <= '0;
          timer <= '0;
          ahead_valid <= 1'b0;
          advance_last <= '0;
          jumped_last <= 1'b0;
        end else begin
          occupied <= occupied_next;
          expected <= expected_next;
          timer <= timer_next;
          ahead_valid <= ahead_take || (ahead_valid && !jump && !ahead_passed);
          advance_last <= advance;
          jumped_last <= jump;
        end
        filled <= filled_next;
        if (ahead_take) begin
          ahead_target <= arrival_target;
        end
      end

      assign expected_view[d] = expected;
      assign target_view[d] = ahead_target;
      assign occupied_view[d] = occupied;
      assign advance_view[d] = advance_last;
      assign jumped_view[d] = jumped_last;

      // a slot is never both occupied by an arrival and passed by the head in one cycle
      assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1) (set_mask & clear_mask) == '0);
    end else begin : g_unowned
      assign expected_view[d] = '0;
      assign target_view[d] = '0;
      assign occupied_view[d] = '0;
      assign advance_view[d] = '0;
      assign jumped_view[d] = 1'b0;
      assign count_view[d] = '0;
      assign pop_found[d] = 1'b0;
      assign pop_offset_view[d] = '0;
      assign ahead_valid_view[d] = 1'b0;
      assign loss_candidate[d] = 1'b0;
    end
  end

  // lookups for the arrival pipeline
  assign lookup_expected = expected_view[lookup_domain];
  assign lookup_target = target_view[lookup_domain];
  assign lookup_occupied = occupied_view[lookup_domain][lookup_slot];
  assign update_advance = advance_view[update_domain];
  assign update_jumped = jumped_view[update_domain];

  // pop for the grant
  logic pop_valid;

  assign pop_valid = pop_found[grant_domain];
  assign pop_slot = expected_view[grant_domain][SLOT_WIDTH-1:0] + SLOT_WIDTH'(pop_offset_view[grant_domain]);
  assign pop_expected = expected_view[grant_domain];
  assign pop_offset = pop_offset_view[grant_domain];

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1) grant_valid |-> pop_valid);

  // run report
  always_ff @(posedge clk) begin
    for (int d = 0; d < LOCAL_DOMAINS; d++) begin
      if (!reset_n) begin
        run_count[d*RUN_WIDTH +: RUN_WIDTH] <= '0;
      end else begin
        run_count[d*RUN_WIDTH +: RUN_WIDTH] <= count_view[d];
      end
    end
  end

  // loss events
  logic                   loss_valid;
  logic [LOCAL_WIDTH-1:0] loss_domain;
  logic [LOCAL_WIDTH-1:0] loss_encoded;

  always_comb begin
    loss_encoded = '0;
    for (int d = 0; d < LOCAL_DOMAINS; d++) begin
      loss_encoded = loss_encoded | (LOCAL_WIDTH'(d) & {LOCAL_WIDTH{loss_select[d]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loss_valid <= 1'b0;
      evt_loss_valid <= 1'b0;
    end else begin
      loss_valid <= |loss_candidate;
      evt_loss_valid <= loss_valid;
    end
    loss_domain <= loss_encoded;
    evt_loss_domain <= loss_domain;
  end

endmodule
