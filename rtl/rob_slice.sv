module rob_slice
  import rob_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              arr_valid,
  input  logic [LOCAL_WIDTH-1:0]            arr_domain,
  input  logic [SEQ_WIDTH-1:0]              arr_seq,
  input  logic [DESC_WIDTH-1:0]             arr_desc,
  input  logic                              arr_drop,
  input  logic                              arr_paused,
  input  logic [TIMEOUT_WIDTH-1:0]          cfg_timeout,

  output logic [16*RUN_WIDTH-1:0]           run_count,

  input  logic                              gnt_valid,
  input  logic [LOCAL_WIDTH-1:0]            gnt_domain,

  output logic                              ret_valid,
  output logic [LOCAL_WIDTH-1:0]            ret_domain,
  output logic [SEQ_WIDTH-1:0]              ret_seq,
  output logic [DESC_WIDTH-1:0]             ret_desc,

  output logic                              evt_valid,
  output logic                              evt_skip,
  output logic [LOCAL_WIDTH-1:0]            evt_domain,
  input  logic                              evt_loss_ready,
  output logic                              evt_loss_valid,
  output logic [LOCAL_WIDTH-1:0]            evt_loss_domain,

  input  logic                              bist_sel,
  input  logic                              bist_wen,
  input  logic                              bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0]        bist_addr,
  input  logic                              bist_wdata,
  input  logic                              bist_cmp,
  input  logic                              bist_expect,
  input  logic                              bist_clear,
  output logic [DESC_BANKS-1:0]             bist_fail,

  input  logic                              scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]      scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]      scan_out
);

endmodule
