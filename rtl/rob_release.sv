module rob_release
  import rob_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [SLICES*16*RUN_WIDTH-1:0]    run_count,

  output logic [SLICES-1:0]                 gnt_valid,
  output logic [SLICES*LOCAL_WIDTH-1:0]     gnt_domain,

  input  logic [SLICES-1:0]                 ret_valid,
  input  logic [SLICES*LOCAL_WIDTH-1:0]     ret_domain,
  input  logic [SLICES*SEQ_WIDTH-1:0]       ret_seq,
  input  logic [SLICES*DESC_WIDTH-1:0]      ret_desc,

  input  logic [SLICES-1:0]                 evt_valid,
  input  logic [SLICES-1:0]                 evt_skip,
  input  logic [SLICES*LOCAL_WIDTH-1:0]     evt_domain,
  output logic [SLICES-1:0]                 evt_loss_ready,
  input  logic [SLICES-1:0]                 evt_loss_valid,
  input  logic [SLICES*LOCAL_WIDTH-1:0]     evt_loss_domain,

  output logic                              egr_valid,
  output logic [WORD_WIDTH-1:0]             egr_data,
  input  logic                              egr_credit,

  input  logic [BURST_WIDTH-1:0]            cfg_burst,
  output logic                              cmp_hold,

  input  logic                              cnt_req,
  input  logic                              cnt_macro,
  input  logic [5:0]                        cnt_word,
  output logic                              cnt_ack,
  output logic [63:0]                       cnt_data,

  input  logic                              bist_sel,
  input  logic                              bist_wen,
  input  logic                              bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0]        bist_addr,
  input  logic                              bist_wdata,
  input  logic                              bist_cmp,
  input  logic                              bist_expect,
  input  logic                              bist_clear,
  output logic [3:0]                        bist_fail,

  input  logic                              scan_en,
  input  logic [RELEASE_SCAN_CHAINS-1:0]    scan_in,
  output logic [RELEASE_SCAN_CHAINS-1:0]    scan_out
);

endmodule
