module reset_lemma
  import rob_pkg::*;
#(
  parameter bit LAG = 1'b0
) (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode
);

  logic              core_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              release_rst_n;
  logic              config_rst_n;
  logic              port_rst_n;

  rob_reset u_reset (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .slice_rst_n(slice_rst_n),
    .release_rst_n(release_rst_n),
    .config_rst_n(config_rst_n),
    .port_rst_n(port_rst_n)
  );

  logic started = 1'b0;
  logic core_before;
  logic core_seen;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    core_before <= core_rst_n;
  end

  // the partitions' copies equal the top's after the first cycle. LAG
  // compares them with the top's copy of the cycle before instead.
  assign core_seen = LAG ? core_before : core_rst_n;

  always_comb begin
    if (started) begin
      assert (release_rst_n == core_seen);
      assert (slice_rst_n == {SLICES{core_seen}});
    end
  end

endmodule
