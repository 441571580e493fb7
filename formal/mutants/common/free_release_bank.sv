// read data and the fail flag stay undriven, so the prover chooses them in
// every cycle. A harness with two copies assumes them equal and asserts the
// pins in use equal.
module rob_release_bank
  import rob_pkg::*;
#(
  parameter int WORDS = 128,
  parameter int ADDR_WIDTH = 7
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       ren,
  input  logic [ADDR_WIDTH-1:0]      raddr,
  output logic [63:0]                rdata,
  input  logic                       wen,
  input  logic [ADDR_WIDTH-1:0]      waddr,
  input  logic [63:0]                wdata,
  input  logic [63:0]                wmask,

  input  logic                       bist_sel,
  input  logic                       bist_wen,
  input  logic                       bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0] bist_addr,
  input  logic                       bist_wdata,
  input  logic                       bist_cmp,
  input  logic                       bist_expect,
  input  logic                       bist_clear,
  output logic                       bist_fail
);

endmodule
