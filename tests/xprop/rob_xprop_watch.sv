`timescale 1ps/100fs

module rob_xprop_watch #(
  parameter int WIDTH = 1,
  parameter string NAME = "signal"
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  int errors = 0;
  int samples = 0;

  // sampled on the falling edge, away from the edge that moves the value
  always @(negedge clk) begin
    if (enable) begin
      samples++;
      if ($isunknown(value)) begin
        errors++;
        if (errors <= 3) begin
          $display("FAIL xprop at %0t ps: %s is %b", $realtime, NAME, value);
        end
      end
    end
  end

endmodule
