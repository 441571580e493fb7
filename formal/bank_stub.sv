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

  // Read data and the fail flag are free in every cycle. Slot choice and pending
  // counts never depend on them, so the stub only widens what the proof covers.
  (* anyseq *) logic [63:0] any_data;
  (* anyseq *) logic        any_fail;

  assign rdata = any_data;
  assign bist_fail = any_fail;

endmodule
