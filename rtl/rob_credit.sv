module rob_credit
  import rob_pkg::*;
#(
  parameter int ENTRY_WIDTH = DOMAIN_WIDTH + SEQ_WIDTH + DESC_WIDTH
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   egr_credit,
  input  logic                   head_valid,
  input  logic [ENTRY_WIDTH-1:0] head_entry,
  output logic                   pop,

  output logic                   egr_valid,
  output logic [WORD_WIDTH-1:0]  egr_data
);

  // checker state for the assertions below, not logic: they start once a reset has
  // been seen, since every register is arbitrary before it. Synthesis drops it,
  // because nothing reads it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  logic                   credit_in;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [ENTRY_WIDTH-1:0] egress_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= egr_credit;
    end
  end

  assign pop = head_valid && credits != '0;

  // the link restarts with the traffic manager's whole buffer free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(EGRESS_CREDITS);
    end else begin
      credits <= credits + CREDIT_WIDTH'(credit_in) - CREDIT_WIDTH'(pop);
    end
  end

  // egress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      egress_entry <= head_entry;
    end
  end

  assign egr_data = {{(WORD_WIDTH-ENTRY_WIDTH){1'b0}}, egress_entry};

  credit_bound : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(credit_in && credits == CREDIT_WIDTH'(EGRESS_CREDITS) && !pop));

endmodule
