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

  localparam int ADVANCE_WIDTH = $clog2(RUN_WINDOW + 1);
  localparam int OFFSET_WIDTH = $clog2(RUN_WINDOW);

  // reset distribution register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // memory test command register
  logic                       bist_sel_q;
  logic                       bist_wen_q;
  logic                       bist_ren_q;
  logic [BIST_ADDR_WIDTH-1:0] bist_addr_q;
  logic                       bist_wdata_q;
  logic                       bist_cmp_q;
  logic                       bist_expect_q;
  logic                       bist_clear_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_sel_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
    bist_expect_q <= bist_expect;
  end

  // arrivals
  logic [LOCAL_WIDTH-1:0]   lookup_domain;
  logic [SLOT_WIDTH-1:0]    lookup_slot;
  logic [SEQ_WIDTH-1:0]     lookup_expected;
  logic [SEQ_WIDTH-1:0]     lookup_target;
  logic                     lookup_occupied;
  logic [LOCAL_WIDTH-1:0]   update_domain;
  logic [ADVANCE_WIDTH-1:0] update_advance;
  logic                     update_jumped;
  logic                     arrival_accept;
  logic                     arrival_fill;
  logic                     arrival_head;
  logic                     arrival_ahead;
  logic [LOCAL_WIDTH-1:0]   arrival_domain;
  logic [SLOT_WIDTH-1:0]    arrival_slot;
  logic [SEQ_WIDTH-1:0]     arrival_seq;
  logic [DESC_BANKS-1:0]    write_enable;
  logic [6:0]               write_address;
  logic [DESC_WIDTH-1:0]    write_data;

  rob_slice_arrival u_arrival (
    .clk(clk),
    .reset_n(reset_n),
    .arr_valid(arr_valid),
    .arr_domain(arr_domain),
    .arr_seq(arr_seq),
    .arr_desc(arr_desc),
    .arr_drop(arr_drop),
    .lookup_domain(lookup_domain),
    .lookup_slot(lookup_slot),
    .lookup_expected(lookup_expected),
    .lookup_target(lookup_target),
    .lookup_occupied(lookup_occupied),
    .update_domain(update_domain),
    .update_advance(update_advance),
    .update_jumped(update_jumped),
    .arrival_accept(arrival_accept),
    .arrival_fill(arrival_fill),
    .arrival_head(arrival_head),
    .arrival_ahead(arrival_ahead),
    .arrival_domain(arrival_domain),
    .arrival_slot(arrival_slot),
    .arrival_seq(arrival_seq),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .evt_valid(evt_valid),
    .evt_skip(evt_skip),
    .evt_domain(evt_domain)
  );

  // slot state
  logic                    grant_valid;
  logic [LOCAL_WIDTH-1:0]  grant_domain;
  logic [SLOT_WIDTH-1:0]   pop_slot;
  logic [SEQ_WIDTH-1:0]    pop_expected;
  logic [OFFSET_WIDTH-1:0] pop_offset;

  rob_slot_state u_slot_state (
    .clk(clk),
    .reset_n(reset_n),
    .arr_paused(arr_paused),
    .cfg_timeout(cfg_timeout),
    .evt_loss_ready(evt_loss_ready),
    .lookup_domain(lookup_domain),
    .lookup_slot(lookup_slot),
    .lookup_expected(lookup_expected),
    .lookup_target(lookup_target),
    .lookup_occupied(lookup_occupied),
    .update_domain(update_domain),
    .update_advance(update_advance),
    .update_jumped(update_jumped),
    .arrival_accept(arrival_accept),
    .arrival_fill(arrival_fill),
    .arrival_head(arrival_head),
    .arrival_ahead(arrival_ahead),
    .arrival_domain(arrival_domain),
    .arrival_slot(arrival_slot),
    .arrival_seq(arrival_seq),
    .grant_valid(grant_valid),
    .grant_domain(grant_domain),
    .pop_slot(pop_slot),
    .pop_expected(pop_expected),
    .pop_offset(pop_offset),
    .run_count(run_count),
    .evt_loss_valid(evt_loss_valid),
    .evt_loss_domain(evt_loss_domain)
  );

  // grants and returns
  logic [DESC_BANKS-1:0]                 read_enable;
  logic [6:0]                            read_address;
  logic [DESC_BANKS-1:0][DESC_WIDTH-1:0] bank_data;

  rob_slice_read u_read (
    .clk(clk),
    .reset_n(reset_n),
    .gnt_valid(gnt_valid),
    .gnt_domain(gnt_domain),
    .grant_valid(grant_valid),
    .grant_domain(grant_domain),
    .pop_slot(pop_slot),
    .pop_expected(pop_expected),
    .pop_offset(pop_offset),
    .read_enable(read_enable),
    .read_address(read_address),
    .bank_data(bank_data),
    .ret_valid(ret_valid),
    .ret_domain(ret_domain),
    .ret_seq(ret_seq),
    .ret_desc(ret_desc)
  );

  // descriptor banks
  logic [DESC_BANKS-1:0] bank_fail;

  for (genvar b = 0; b < DESC_BANKS; b++) begin : g_bank
    rob_desc_bank u_bank (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .read_enable(read_enable[b]),
      .read_address(read_address),
      .write_enable(write_enable[b]),
      .write_address(write_address),
      .write_data(write_data),
      .read_data(bank_data[b]),
      .bist_sel(bist_sel_q),
      .bist_wen(bist_wen_q),
      .bist_ren(bist_ren_q),
      .bist_addr(bist_addr_q),
      .bist_wdata(bist_wdata_q),
      .bist_cmp(bist_cmp_q),
      .bist_expect(bist_expect_q),
      .bist_clear(bist_clear_q),
      .bist_fail(bank_fail[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bank_fail;
    end
  end

  // chains are stitched in the layout flow, so scan_in stays unread here
  assign scan_out = '0;

endmodule
