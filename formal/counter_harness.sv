module counter_harness
  import rob_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          release_valid,
  input  logic [DOMAIN_WIDTH-1:0]       release_domain,

  input  logic [SLICES-1:0]             evt_valid,
  input  logic [SLICES-1:0]             evt_skip,
  input  logic [SLICES*LOCAL_WIDTH-1:0] evt_domain,
  input  logic [SLICES-1:0]             evt_loss_valid,
  input  logic [SLICES*LOCAL_WIDTH-1:0] evt_loss_domain,

  input  logic                          cnt_req,
  input  logic                          cnt_macro,
  input  logic [DOMAIN_WIDTH-1:0]       cnt_word,

  input  logic [SLICES-1:0]             token_choice
);

  logic                 loss_pause;
  logic [SLICES-1:0]    loss_ready;
  logic [SLICES-1:0]    token_seen;
  logic [SLICES-1:0]    token_declared;
  logic [SLICES-1:0]    token_presented;
  logic [3:0]           since_request;

  // functional mode with no march running (Interface, Ports)
  rob_counters u_counters (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .release_valid(release_valid),
    .release_domain(release_domain),
    .evt_valid(evt_valid),
    .evt_skip(evt_skip),
    .evt_domain(evt_domain),
    .evt_loss_valid(evt_loss_valid),
    .evt_loss_domain(evt_loss_domain),
    .cnt_req(cnt_req),
    .cnt_macro(cnt_macro),
    .cnt_word(cnt_word),
    .cnt_ack(),
    .cnt_data(),
    .clearing(),
    .loss_pause(loss_pause),
    .bist_sel(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr('0),
    .bist_wdata(1'b0),
    .bist_cmp(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail()
  );

  // The loss token is modelled as a register that gives it to at most one slice per
  // cycle and that loss_pause clears (Specification, Slice and Pending-count width).
  // The order among the slices is left free, which covers the arbiter's rotation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_ready <= '0;
    end else if (loss_pause) begin
      loss_ready <= '0;
    end else begin
      loss_ready <= token_choice;
    end
  end

  always_comb begin
    assume ((token_choice & (token_choice - 1'b1)) == '0);
  end

  // the slice's input register, its state update and its event register. These
  // have no reset, so a token given before a reset may still bring a loss after it.
  always_ff @(posedge clk) begin
    token_seen <= loss_ready;
    token_declared <= token_seen;
    token_presented <= token_declared;
  end

  // a loss only three cycles after its token (Specification, Slice)
  always_comb begin
    assume ((evt_loss_valid & ~token_presented) == '0);
  end

  // at most one arrival event per cycle (Specification, Slice)
  always_comb begin
    assume ((evt_valid & (evt_valid - 1'b1)) == '0);
  end

  // at most one counter read in any 16 cycles (Specification, Pending-count width)
  always_ff @(posedge clk) begin
    if (cnt_req) begin
      since_request <= '0;
    end else if (since_request != 4'd15) begin
      since_request <= since_request + 1'b1;
    end
  end

  always_comb begin
    if (cnt_req) begin
      assume (since_request == 4'd15);
    end
  end

endmodule
