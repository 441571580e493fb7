module rob_ingress
  import rob_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              cmp_valid,
  input  logic [DROP_BIT:0]                 cmp_data,
  output logic                              cmp_ready,

  input  logic                              cmp_hold,
  input  logic                              traffic_stop,

  output logic [SLICES-1:0]                 arr_valid,
  output logic [SLICES*LOCAL_WIDTH-1:0]     arr_domain,
  output logic [SLICES*SEQ_WIDTH-1:0]       arr_seq,
  output logic [SLICES*DESC_WIDTH-1:0]      arr_desc,
  output logic [SLICES-1:0]                 arr_drop,
  output logic [SLICES-1:0]                 arr_paused
);

  localparam int FREEZE_TAIL = 8;

  logic              offered;
  logic              open;
  logic              held_off;
  logic [3:0]        freeze_count;
  logic              in_paused;
  logic [DROP_BIT:0] in_data;
  logic              transfer;

  // ready and input register
  // The slices never stall their feed, so ready depends only on reset, the release partition's hold
  // and the march. A completion taken while ready was high is always passed on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_ready <= 1'b0;
      open <= 1'b0;
    end else begin
      cmp_ready <= !cmp_hold && !traffic_stop;
      open <= cmp_ready;
    end
  end

  // timer freeze
  // The freeze runs alongside the completions, from the first cycle that the hold keeps ready low
  // to 8 cycles after ready rises again, so a held-back completion is judged before any timer moves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_off <= 1'b0;
      freeze_count <= '0;
      in_paused <= 1'b0;
    end else begin
      held_off <= cmp_hold;
      if (held_off) begin
        freeze_count <= 4'(FREEZE_TAIL);
      end else if (freeze_count != '0) begin
        freeze_count <= freeze_count - 4'd1;
      end
      in_paused <= held_off || freeze_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    offered <= cmp_valid;
    in_data <= cmp_data;
  end

  assign transfer = offered && open;

  // steering and feed registers
  for (genvar s = 0; s < SLICES; s++) begin : gen_feed
    logic                   steer;
    logic                   feed_clk;
    logic [LOCAL_WIDTH-1:0] feed_domain;
    logic                   feed_drop;
    logic [SEQ_WIDTH-1:0]   feed_seq;
    logic [DESC_WIDTH-1:0]  feed_desc;

    assign steer = transfer && (in_data[DOMAIN_LSB +: 2] == s[1:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arr_valid[s] <= 1'b0;
        arr_paused[s] <= 1'b0;
      end else begin
        arr_valid[s] <= steer;
        arr_paused[s] <= in_paused;
      end
    end

    // the descriptor fields load only for this slice's completions, and during reset
    rob_clock_gate u_feed_gate (
      .clk(clk),
      .enable(steer || !rst_n),
      .test_enable(scan_en),
      .gated_clk(feed_clk)
    );

    always_ff @(posedge feed_clk) begin
      if (!rst_n) begin
        feed_domain <= '0;
        feed_drop <= 1'b0;
      end else begin
        feed_domain <= in_data[DOMAIN_LSB+2 +: LOCAL_WIDTH];
        feed_drop <= in_data[DROP_BIT];
      end
    end

    always_ff @(posedge feed_clk) begin
      feed_seq <= in_data[SEQ_LSB +: SEQ_WIDTH];
      feed_desc <= in_data[DESC_WIDTH-1:0];
    end

    assign arr_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH] = feed_domain;
    assign arr_drop[s] = feed_drop;
    assign arr_seq[s*SEQ_WIDTH +: SEQ_WIDTH] = feed_seq;
    assign arr_desc[s*DESC_WIDTH +: DESC_WIDTH] = feed_desc;
  end

endmodule
