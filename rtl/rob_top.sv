module rob_top
  import rob_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reg_clk,
  input  logic                              reg_rst_n,

  input  logic                              cmp_valid,
  input  logic [WORD_WIDTH-1:0]             cmp_data,
  output logic                              cmp_ready,

  output logic                              egr_valid,
  output logic [WORD_WIDTH-1:0]             egr_data,
  input  logic                              egr_credit,

  input  logic                              reg_req,
  input  logic                              reg_we,
  input  logic [15:0]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,

  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out
);

endmodule
