module counter_request_rule #(
  parameter bit CHECK = 1'b0,
  parameter bit ACTIVE = 1'b1
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       cnt_req,
  input  logic       cnt_ack,
  input  logic       cnt_macro,
  input  logic [5:0] cnt_word
);

  // outstanding from the cycle after cnt_req to the cycle after cnt_ack.
  // reset_n is the core reset as the release partition's counters see it,
  // which is the top's copy of the cycle before: rob_reset loads both from
  // one synchronizer, and rob_release registers its copy once more.
  logic       asked = 1'b0;
  logic       outstanding;
  logic       macro_before;
  logic [5:0] word_before;

  assign outstanding = reset_n && asked;

  always_ff @(posedge clk) begin
    asked <= (cnt_req || outstanding) && !cnt_ack;
    macro_before <= cnt_macro;
    word_before <= cnt_word;
  end

  // the top holds the counter address from a request to its answer: rob_csr
  // loads it only when it issues a read, and issues none while one is
  // outstanding (specification, Top; interface specification, Register port)
  always_comb begin
    if (ACTIVE && outstanding) begin
      if (CHECK) begin
        assert (cnt_macro == macro_before && cnt_word == word_before);
      end else begin
        assume (cnt_macro == macro_before && cnt_word == word_before);
      end
    end
  end

endmodule
