module rob_slice_arrival
  import rob_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  input  logic                              arr_valid,
  input  logic [LOCAL_WIDTH-1:0]            arr_domain,
  input  logic [SEQ_WIDTH-1:0]              arr_seq,
  input  logic [DESC_WIDTH-1:0]             arr_desc,
  input  logic                              arr_drop,

  output logic [LOCAL_WIDTH-1:0]            lookup_domain,
  output logic [SLOT_WIDTH-1:0]             lookup_slot,
  input  logic [SEQ_WIDTH-1:0]              lookup_expected,
  input  logic [SEQ_WIDTH-1:0]              lookup_target,
  input  logic                              lookup_occupied,

  output logic [LOCAL_WIDTH-1:0]            update_domain,
  input  logic [$clog2(RUN_WINDOW+1)-1:0]   update_advance,
  input  logic                              update_jumped,

  output logic                              arrival_accept,
  output logic                              arrival_fill,
  output logic                              arrival_head,
  output logic                              arrival_ahead,
  output logic [LOCAL_WIDTH-1:0]            arrival_domain,
  output logic [SLOT_WIDTH-1:0]             arrival_slot,
  output logic [SEQ_WIDTH-1:0]              arrival_seq,

  output logic [DESC_BANKS-1:0]             write_enable,
  output logic [6:0]                        write_address,
  output logic [DESC_WIDTH-1:0]             write_data,

  output logic                              evt_valid,
  output logic                              evt_skip,
  output logic [LOCAL_WIDTH-1:0]            evt_domain
);

  localparam int LOCAL_DOMAINS = 1 << LOCAL_WIDTH;
  localparam int STEPS = RUN_WINDOW + 1;
  localparam int SELECT_SIZE = 1 << $clog2(STEPS);
  localparam int BANK_WIDTH = $clog2(DESC_BANKS);
  localparam int HALF_RANGE = 1 << (SEQ_WIDTH - 1);
  localparam logic [LOCAL_DOMAINS-1:0] OWNED = LOCAL_DOMAINS'((1 << DOMAINS_PER_SLICE) - 1);

  // input register
  logic                   in_valid;
  logic [LOCAL_WIDTH-1:0] in_domain;
  logic [SEQ_WIDTH-1:0]   in_seq;
  logic [DESC_WIDTH-1:0]  in_desc;
  logic                   in_drop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= arr_valid;
    end
    in_domain <= arr_domain;
    in_seq <= arr_seq;
    in_desc <= arr_desc;
    in_drop <= arr_drop;
  end

  // window check against the head of this cycle
  logic [SEQ_WIDTH-1:0] offset;
  logic [SEQ_WIDTH-1:0] jump_offset;
  logic [STEPS-1:0]     window_hit;
  logic [STEPS-1:0]     head_hit;
  logic [STEPS-1:0]     ahead_hit;
  logic                 forward;

  assign lookup_domain = in_domain;
  assign lookup_slot = in_seq[SLOT_WIDTH-1:0];
  assign offset = in_seq - lookup_expected;

  // the head may still move by up to eight slots at the next edge, so every outcome is prepared here
  always_comb begin
    for (int k = 0; k < STEPS; k++) begin
      window_hit[k] = offset >= SEQ_WIDTH'(k) && offset < SEQ_WIDTH'(k + RING_SLOTS);
      head_hit[k] = offset == SEQ_WIDTH'(k);
      ahead_hit[k] = offset >= SEQ_WIDTH'(k + RING_SLOTS) && offset < SEQ_WIDTH'(k + HALF_RANGE);
    end
  end

  // a loss jump at the next edge moves the head to the target of the ahead record
  assign jump_offset = in_seq - lookup_target;

  // the arrival ahead of this one takes its slot at the next edge
  assign forward = arrival_accept && update_domain == in_domain && arrival_slot == in_seq[SLOT_WIDTH-1:0];

  // check register
  logic                   check_valid;
  logic [LOCAL_WIDTH-1:0] check_domain;
  logic [SEQ_WIDTH-1:0]   check_seq;
  logic [DESC_WIDTH-1:0]  check_desc;
  logic                   check_drop;
  logic [STEPS-1:0]       check_window;
  logic [STEPS-1:0]       check_head;
  logic [STEPS-1:0]       check_ahead;
  logic                   check_window_jump;
  logic                   check_head_jump;
  logic                   check_ahead_jump;
  logic                   check_occupied;
  logic                   check_forward;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= in_valid;
    end
    check_domain <= in_domain;
    check_seq <= in_seq;
    check_desc <= in_desc;
    check_drop <= in_drop;
    check_window <= window_hit;
    check_head <= head_hit;
    check_ahead <= ahead_hit;
    check_window_jump <= jump_offset < SEQ_WIDTH'(RING_SLOTS);
    check_head_jump <= jump_offset == '0;
    check_ahead_jump <= jump_offset >= SEQ_WIDTH'(RING_SLOTS) && jump_offset < SEQ_WIDTH'(HALF_RANGE);
    check_occupied <= lookup_occupied;
    check_forward <= forward;
  end

  // state update, judged against the head after the last edge
  logic [SELECT_SIZE-1:0] window_select;
  logic [SELECT_SIZE-1:0] head_select;
  logic [SELECT_SIZE-1:0] ahead_select;
  logic                   check_owned;
  logic                   in_window;
  logic                   duplicate;

  assign update_domain = check_domain;
  assign check_owned = OWNED[check_domain];
  assign window_select = SELECT_SIZE'(check_window);
  assign head_select = SELECT_SIZE'(check_head);
  assign ahead_select = SELECT_SIZE'(check_ahead);
  assign in_window = update_jumped ? check_window_jump : window_select[update_advance];
  assign arrival_head = update_jumped ? check_head_jump : head_select[update_advance];
  assign arrival_ahead = check_valid && check_owned && (update_jumped ? check_ahead_jump : ahead_select[update_advance]);

  // an offset of 64 or more that is now in the window points at a slot freed at the last edge
  assign duplicate = (check_occupied && check_window[0]) || check_forward;

  assign arrival_accept = check_valid && check_owned && in_window && !duplicate;
  assign arrival_fill = arrival_accept && !check_drop;
  assign arrival_domain = check_domain;
  assign arrival_slot = check_seq[SLOT_WIDTH-1:0];
  assign arrival_seq = check_seq;

  // descriptor write
  always_comb begin
    for (int b = 0; b < DESC_BANKS; b++) begin
      write_enable[b] = arrival_fill && check_domain[BANK_WIDTH-1:0] == BANK_WIDTH'(b);
    end
  end

  assign write_address = {check_domain[LOCAL_WIDTH-1:BANK_WIDTH], check_seq[SLOT_WIDTH-1:0]};
  assign write_data = check_desc;

  // skip and late events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= check_valid && !arrival_fill;
    end
    evt_skip <= arrival_accept && check_drop;
    evt_domain <= check_domain;
  end

endmodule
