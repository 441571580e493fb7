// read data and the fail flag stay undriven, so the prover chooses them in
// every cycle. No proved property reads them.
module rob_desc_bank
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  input  logic                        read_enable,
  input  logic [6:0]                  read_address,
  input  logic                        write_enable,
  input  logic [6:0]                  write_address,
  input  logic [DESC_WIDTH-1:0]       write_data,
  output logic [DESC_WIDTH-1:0]       read_data,

  input  logic                        bist_sel,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0]  bist_addr,
  input  logic                        bist_wdata,
  input  logic                        bist_cmp,
  input  logic                        bist_expect,
  input  logic                        bist_clear,
  output logic                        bist_fail
);

endmodule
