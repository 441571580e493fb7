module rob_egress
  import rob_pkg::*;
#(
  parameter int USED_WIDTH = DOMAIN_LSB + DOMAIN_WIDTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   traffic_stop,

  input  logic                   release_valid,
  input  logic [USED_WIDTH-1:0]  release_data,
  output logic                   egr_valid,
  output logic [WORD_WIDTH-1:0]  egr_data,

  input  logic                   egr_credit,
  output logic                   release_credit
);

  logic [USED_WIDTH-1:0] data_q;

  // egress and credit registers
  // Nothing leaves after a march until the core reset, because the march has overwritten the staging buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      release_credit <= 1'b0;
    end else begin
      egr_valid <= release_valid && !traffic_stop;
      release_credit <= egr_credit;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= release_data;
  end

  assign egr_data = {{(WORD_WIDTH-USED_WIDTH){1'b0}}, data_q};

endmodule
