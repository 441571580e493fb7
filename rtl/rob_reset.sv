module rob_reset
  import rob_pkg::*;
(
  input  logic               clk,
  input  logic               reg_clk,
  input  logic               rst_n,
  input  logic               reg_rst_n,
  input  logic               test_mode,

  output logic               core_rst_n,
  output logic [SLICES-1:0]  slice_rst_n,
  output logic               release_rst_n,
  output logic               config_rst_n,
  output logic               port_rst_n
);

  logic core_sync_n;
  logic config_sync_n;
  logic port_sync_n;

  // resets into their clocks
  rob_sync u_core_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_sync_n)
  );

  rob_sync u_port_sync (
    .clk(reg_clk),
    .async_in(reg_rst_n),
    .sync_out(port_sync_n)
  );

  // reg_rst_n reaches the core clock from its reg_clk synchronizer, because the pin's
  // 2.25 ns register-port budget leaves nothing of the core clock's crossing bound
  rob_sync u_config_sync (
    .clk(clk),
    .async_in(port_sync_n),
    .sync_out(config_sync_n)
  );

  // distribution registers
  // test_mode holds every distribution register inactive, so scan capture never resets logic behind it.
  // The partition copies are equal by design and must be kept apart for placement.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n | test_mode;
    slice_rst_n <= {SLICES{core_sync_n | test_mode}};
    release_rst_n <= core_sync_n | test_mode;
    config_rst_n <= config_sync_n | test_mode;
  end

  // the front end takes its reset straight from the synchronizer, so reg_ack falls within 3 reg_clk cycles
  assign port_rst_n = port_sync_n | test_mode;

endmodule
