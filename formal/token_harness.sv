module token_harness
  import rob_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SLICES*16*RUN_WIDTH-1:0] run_count,
  input  logic [BURST_WIDTH-1:0]         cfg_burst,
  input  logic                           sent,
  input  logic                           loss_pause
);

  logic [SLICES-1:0] loss_ready;
  logic              stepped = 1'b0;
  logic              was_reset;
  logic              was_paused;

  rob_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .run_count(run_count),
    .cfg_burst(cfg_burst),
    .sent(sent),
    .loss_pause(loss_pause),
    .gnt_valid(),
    .gnt_domain(),
    .evt_loss_ready(loss_ready),
    .room_low()
  );

  always_ff @(posedge clk) begin
    stepped <= 1'b1;
    was_reset <= !rst_n;
    was_paused <= loss_pause;
  end

  // after any edge the token is with at most one slice, and with none after a
  // reset or pause cycle, as the counter harness models it
  always_comb begin
    if (stepped) begin
      one_slice : assert ((loss_ready & (loss_ready - 1'b1)) == '0);
      none_after_reset : assert (!was_reset || loss_ready == '0);
      none_after_pause : assert (!was_paused || loss_ready == '0);
    end
  end

endmodule
