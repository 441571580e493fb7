module rob_case (
  input  logic clk,
  input  logic rst_n,
  input  logic first,
  input  logic second,
  output logic both,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      both <= 1'b0;
    end else begin
      both <= first & second;
    end
  end

  assign scan_out = 1'b0;

endmodule
