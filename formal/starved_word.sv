module starved_word
  import rob_pkg::*;
#(
  parameter bit MACRO = 1'b1
) (
  input  logic clk
);

  logic [15:0] cycle = '0;
  logic        rst_n;
  logic        poll;
  logic        poll_late;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1'b1;
  end

  assign rst_n = cycle >= 16'd2;

  // a counter read every 16 cycles, the fastest that the register port allows
  assign poll = cycle >= 16'd20 && cycle[3:0] == 4'd4;
  assign poll_late = cycle >= 16'd20 && cycle[3:0] == 4'd5;

  // domain 0 counts only in the cycles that the read of word 1 takes. Releases enter
  // the pipeline a cycle after events and reads, which pass an input register.
  counter_harness u_harness (
    .clk(clk),
    .rst_n(rst_n),
    .release_valid(!MACRO && poll_late),
    .release_domain('0),
    .evt_valid({3'b000, MACRO && poll}),
    .evt_skip(4'b1111),
    .evt_domain('0),
    .evt_loss_valid('0),
    .evt_loss_domain('0),
    .cnt_req(poll),
    .cnt_macro(MACRO),
    .cnt_word(DOMAIN_WIDTH'(1)),
    .token_choice('0)
  );

endmodule
