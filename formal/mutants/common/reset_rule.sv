module reset_rule #(
  parameter int MIN_LENGTH = 2
) (
  input  logic clk,
  input  logic rst_n
);

  logic       started = 1'b0;
  logic [4:0] low_cycles = '0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != '1) begin
      low_cycles <= low_cycles + 1'b1;
    end
  end

  // the first reset starts at power-up, so the state at its start is
  // arbitrary. Outputs are not specified before a reset has acted
  // (interface specification, Resets).
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // rst_n stays low for at least 16 cycles at the pin (interface
  // specification, Resets). The synchronizer and the distribution registers
  // only delay it (specification, Resets), so a partition's own reset stays
  // low for at least 15 cycles. A proof asks for fewer where fewer suffice.
  always_comb begin
    if (low_cycles != '0 && 32'(low_cycles) < MIN_LENGTH) begin
      assume (!rst_n);
    end
  end

endmodule
