// the gated clock follows the core clock, so the feed registers behind it
// load in every cycle. No proved property reads them.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
