module arrival_lemma
  import rob_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            arr_valid,
  input  logic [LOCAL_WIDTH-1:0]          arr_domain,
  input  logic [SEQ_WIDTH-1:0]            arr_seq,
  input  logic [DESC_WIDTH-1:0]           arr_desc,
  input  logic                            arr_drop,
  input  logic [SEQ_WIDTH-1:0]            lookup_expected,
  input  logic [SEQ_WIDTH-1:0]            lookup_target,
  input  logic                            lookup_occupied,
  input  logic [$clog2(RUN_WINDOW+1)-1:0] update_advance,
  input  logic                            update_jumped
);

  logic [LOCAL_WIDTH-1:0] lookup_domain;
  logic [SLOT_WIDTH-1:0]  lookup_slot;
  logic [LOCAL_WIDTH-1:0] update_domain;
  logic                   arrival_accept;
  logic                   arrival_fill;
  logic                   arrival_head;
  logic                   arrival_ahead;
  logic [LOCAL_WIDTH-1:0] arrival_domain;
  logic [SLOT_WIDTH-1:0]  arrival_slot;
  logic [SEQ_WIDTH-1:0]   arrival_seq;
  logic [DESC_BANKS-1:0]  write_enable;
  logic [6:0]             write_address;
  logic [DESC_WIDTH-1:0]  write_data;
  logic                   evt_valid;
  logic                   evt_skip;
  logic [LOCAL_WIDTH-1:0] evt_domain;

  // the slot state's answers are free
  rob_slice_arrival u_arrival (
    .clk(clk),
    .reset_n(reset_n),
    .arr_valid(arr_valid),
    .arr_domain(arr_domain),
    .arr_seq(arr_seq),
    .arr_desc(arr_desc),
    .arr_drop(arr_drop),
    .lookup_domain(lookup_domain),
    .lookup_slot(lookup_slot),
    .lookup_expected(lookup_expected),
    .lookup_target(lookup_target),
    .lookup_occupied(lookup_occupied),
    .update_domain(update_domain),
    .update_advance(update_advance),
    .update_jumped(update_jumped),
    .arrival_accept(arrival_accept),
    .arrival_fill(arrival_fill),
    .arrival_head(arrival_head),
    .arrival_ahead(arrival_ahead),
    .arrival_domain(arrival_domain),
    .arrival_slot(arrival_slot),
    .arrival_seq(arrival_seq),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .evt_valid(evt_valid),
    .evt_skip(evt_skip),
    .evt_domain(evt_domain)
  );

  logic [7:0] reset_history;
  logic [7:0] valid_history;
  logic [3:0] cycles = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], reset_n};
    valid_history <= {valid_history[6:0], arr_valid};
    if (cycles != '1) begin
      cycles <= cycles + 1'b1;
    end
  end

  // a skip or late event in cycle c comes from a feed register valid in
  // cycle c - 3, with the slice's reset high in cycles c - 3 to c - 1
  always_comb begin
    if (32'(cycles) >= DEPTH && evt_valid) begin
      assert (&reset_history[DEPTH-1:0]);
      assert (valid_history[DEPTH-1]);
    end
  end

endmodule
