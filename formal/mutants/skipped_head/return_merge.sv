module return_merge
  import rob_pkg::*;
#(
  parameter bit FREE_WHEN_VALID = 1'b0,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [SLICES-1:0]             ret_valid,
  input  logic [SLICES*LOCAL_WIDTH-1:0] ret_domain,
  input  logic [SLICES*SEQ_WIDTH-1:0]   ret_seq,
  input  logic [SLICES*DESC_WIDTH-1:0]  ret_desc,
  input  logic [SLICES*LOCAL_WIDTH-1:0] other_domain,
  input  logic [SLICES*SEQ_WIDTH-1:0]   other_seq,
  input  logic [SLICES*DESC_WIDTH-1:0]  other_desc,
  input  logic                          pop,
  input  logic                          bist_sel,
  input  logic                          bist_wen,
  input  logic                          bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0]    bist_addr,
  input  logic                          bist_wdata,
  input  logic                          bist_cmp,
  input  logic                          bist_expect,
  input  logic                          bist_clear
);

  localparam int ENTRY_WIDTH = DOMAIN_WIDTH + SEQ_WIDTH + DESC_WIDTH;

  logic                   first_valid;
  logic [ENTRY_WIDTH-1:0] first_entry;
  logic [1:0]             first_fail;
  logic                   second_valid;
  logic [ENTRY_WIDTH-1:0] second_entry;
  logic [1:0]             second_fail;

  // the second staging sees other return fields from a slice whose
  // ret_valid is low, and the same fields while it is high
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always_comb begin
      if (ret_valid[s] && !FREE_WHEN_VALID) begin
        assume (other_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH] == ret_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH]);
        assume (other_seq[s*SEQ_WIDTH +: SEQ_WIDTH] == ret_seq[s*SEQ_WIDTH +: SEQ_WIDTH]);
        assume (other_desc[s*DESC_WIDTH +: DESC_WIDTH] == ret_desc[s*DESC_WIDTH +: DESC_WIDTH]);
      end
    end
  end

  rob_staging u_first (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ret_valid(ret_valid),
    .ret_domain(ret_domain),
    .ret_seq(ret_seq),
    .ret_desc(ret_desc),
    .head_valid(first_valid),
    .head_entry(first_entry),
    .pop(pop),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(first_fail)
  );

  rob_staging u_second (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ret_valid(ret_valid),
    .ret_domain(other_domain),
    .ret_seq(other_seq),
    .ret_desc(other_desc),
    .head_valid(second_valid),
    .head_entry(second_entry),
    .pop(pop),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(second_fail)
  );

  // common power-up state, kept equal by every step except in the return
  // registers of a slice whose valid bit is low
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

`define SAME(signal) \
  if (power_up) begin \
    assume (u_first.signal == u_second.signal); \
  end else if (INVARIANTS) begin \
    assert (u_first.signal == u_second.signal); \
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_return
    always_comb begin
      if (power_up) begin
        assume (u_first.return_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH] == u_second.return_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH]);
        assume (u_first.return_seq[s*SEQ_WIDTH +: SEQ_WIDTH] == u_second.return_seq[s*SEQ_WIDTH +: SEQ_WIDTH]);
        assume (u_first.return_desc[s*DESC_WIDTH +: DESC_WIDTH] == u_second.return_desc[s*DESC_WIDTH +: DESC_WIDTH]);
      end else if (INVARIANTS && u_first.return_valid[s]) begin
        assert (u_first.return_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH] == u_second.return_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH]);
        assert (u_first.return_seq[s*SEQ_WIDTH +: SEQ_WIDTH] == u_second.return_seq[s*SEQ_WIDTH +: SEQ_WIDTH]);
        assert (u_first.return_desc[s*DESC_WIDTH +: DESC_WIDTH] == u_second.return_desc[s*DESC_WIDTH +: DESC_WIDTH]);
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_queue
    always_comb begin
      `SAME(queue[q])
    end
  end

  always_comb begin
    `SAME(return_valid)
    `SAME(stored)
    `SAME(write_pointer)
    `SAME(read_pointer)
    `SAME(read_issued)
    `SAME(read_captured)
    `SAME(queue_count)
    `SAME(queue_write)
    `SAME(queue_read)
  end

  // each staging register file seen from both copies
  always_comb begin
    assume (u_first.u_low.rdata == u_second.u_low.rdata);
    assume (u_first.u_low.bist_fail == u_second.u_low.bist_fail);
    assume (u_first.u_high.rdata == u_second.u_high.rdata);
    assume (u_first.u_high.bist_fail == u_second.u_high.bist_fail);
  end

  // outputs and register file pins in use
  always_comb begin
    assert (first_valid == second_valid);
    assert (first_entry == second_entry);
    assert (first_fail == second_fail);
    assert (u_first.u_low.ren == u_second.u_low.ren);
    assert (u_first.u_low.wen == u_second.u_low.wen);
    assert (u_first.u_high.ren == u_second.u_high.ren);
    assert (u_first.u_high.wen == u_second.u_high.wen);
    if (u_first.u_low.ren) begin
      assert (u_first.u_low.raddr == u_second.u_low.raddr);
      assert (u_first.u_high.raddr == u_second.u_high.raddr);
    end
    if (u_first.u_low.wen) begin
      assert (u_first.u_low.waddr == u_second.u_low.waddr);
      assert (u_first.u_low.wdata == u_second.u_low.wdata);
    end
    if (u_first.u_high.wen) begin
      assert (u_first.u_high.waddr == u_second.u_high.waddr);
      assert (u_first.u_high.wdata == u_second.u_high.wdata);
    end
  end

endmodule
