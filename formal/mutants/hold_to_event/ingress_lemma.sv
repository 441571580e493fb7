module ingress_lemma
  import rob_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                cmp_valid,
  input  logic [DROP_BIT:0]   cmp_data,
  input  logic                cmp_hold,
  input  logic                traffic_stop
);

  logic                          cmp_ready;
  logic [SLICES-1:0]             arr_valid;
  logic [SLICES*LOCAL_WIDTH-1:0] arr_domain;
  logic [SLICES*SEQ_WIDTH-1:0]   arr_seq;
  logic [SLICES*DESC_WIDTH-1:0]  arr_desc;
  logic [SLICES-1:0]             arr_drop;
  logic [SLICES-1:0]             arr_paused;

  rob_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cmp_valid(cmp_valid),
    .cmp_data(cmp_data),
    .cmp_ready(cmp_ready),
    .cmp_hold(cmp_hold),
    .traffic_stop(traffic_stop),
    .arr_valid(arr_valid),
    .arr_domain(arr_domain),
    .arr_seq(arr_seq),
    .arr_desc(arr_desc),
    .arr_drop(arr_drop),
    .arr_paused(arr_paused)
  );

  // inputs of the last cycles
  logic [7:0] reset_history;
  logic [7:0] hold_history;
  logic [3:0] cycles = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_n};
    hold_history <= {hold_history[6:0], cmp_hold};
    if (cycles != '1) begin
      cycles <= cycles + 1'b1;
    end
  end

  // a feed register valid in cycle c holds a completion taken while
  // cmp_ready was high, so cmp_hold was low in cycle c - 3 and the core reset
  // high in cycles c - 3 to c - 1
  always_comb begin
    if (32'(cycles) >= DEPTH && arr_valid != '0) begin
      assert (&reset_history[DEPTH-1:0]);
      assert (!hold_history[DEPTH-1]);
    end
  end

endmodule
