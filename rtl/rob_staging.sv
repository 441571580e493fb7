module rob_staging
  import rob_pkg::*;
#(
  parameter int ENTRY_WIDTH = DOMAIN_WIDTH + SEQ_WIDTH + DESC_WIDTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [SLICES-1:0]             ret_valid,
  input  logic [SLICES*LOCAL_WIDTH-1:0] ret_domain,
  input  logic [SLICES*SEQ_WIDTH-1:0]   ret_seq,
  input  logic [SLICES*DESC_WIDTH-1:0]  ret_desc,

  output logic                          head_valid,
  output logic [ENTRY_WIDTH-1:0]        head_entry,
  input  logic                          pop,

  input  logic                          bist_sel,
  input  logic                          bist_wen,
  input  logic                          bist_ren,
  input  logic [BIST_ADDR_WIDTH-1:0]    bist_addr,
  input  logic                          bist_wdata,
  input  logic                          bist_cmp,
  input  logic                          bist_expect,
  input  logic                          bist_clear,
  output logic [1:0]                    bist_fail
);

  // checker state for the assertions below, not logic: they start once a reset has
  // been seen, since every register is arbitrary before it. Synthesis drops it,
  // because nothing reads it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  localparam int QUEUE_DEPTH = 4;
  localparam int TAG_WIDTH = DOMAIN_WIDTH + SEQ_WIDTH;

  logic [SLICES-1:0]             return_valid;
  logic [SLICES*LOCAL_WIDTH-1:0] return_domain;
  logic [SLICES*SEQ_WIDTH-1:0]   return_seq;
  logic [SLICES*DESC_WIDTH-1:0]  return_desc;

  logic                          in_valid;
  logic [ENTRY_WIDTH-1:0]        in_entry;

  logic [STAGING_ADDR_WIDTH:0]   stored;
  logic [STAGING_ADDR_WIDTH-1:0] write_pointer;
  logic [STAGING_ADDR_WIDTH-1:0] read_pointer;
  logic                          read_issued;
  logic                          read_captured;
  logic                          bypass;
  logic                          sram_write;
  logic                          sram_read;

  logic [ENTRY_WIDTH-1:0]        queue [QUEUE_DEPTH];
  logic [2:0]                    queue_count;
  logic [1:0]                    queue_write;
  logic [1:0]                    queue_read;
  logic                          queue_push;
  logic [ENTRY_WIDTH-1:0]        queue_entry;

  logic [63:0]                   low_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                   high_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // release return registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_domain <= ret_domain;
    return_seq <= ret_seq;
    return_desc <= ret_desc;
  end

  // merge the four slices
  always_comb begin
    in_valid = |return_valid;
    in_entry = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (return_valid[s]) begin
        in_entry = in_entry | {return_domain[s*LOCAL_WIDTH +: LOCAL_WIDTH], 2'(s),
                               return_seq[s*SEQ_WIDTH +: SEQ_WIDTH],
                               return_desc[s*DESC_WIDTH +: DESC_WIDTH]};
      end
    end
  end

  // an entry goes straight to the output queue only when nothing older is in the macros or
  // on its way out of them.
  assign bypass = in_valid && stored == '0 && !read_issued && !read_captured && queue_count < 3'(QUEUE_DEPTH);
  assign sram_write = in_valid && !bypass;
  assign sram_read = stored != '0 && queue_count + 3'(read_issued) + 3'(read_captured) < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_issued <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      stored <= stored + (STAGING_ADDR_WIDTH + 1)'(sram_write) - (STAGING_ADDR_WIDTH + 1)'(sram_read);
      if (sram_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (sram_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_issued <= sram_read;
      read_captured <= read_issued;
    end
  end

  // staging macros: descriptor low, domain and sequence high
  rob_release_bank #(
    .WORDS(STAGING_DEPTH),
    .ADDR_WIDTH(STAGING_ADDR_WIDTH)
  ) u_low (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ren(sram_read),
    .raddr(read_pointer),
    .rdata(low_rdata),
    .wen(sram_write),
    .waddr(write_pointer),
    .wdata(in_entry[DESC_WIDTH-1:0]),
    .wmask({64{1'b1}}),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  rob_release_bank #(
    .WORDS(STAGING_DEPTH),
    .ADDR_WIDTH(STAGING_ADDR_WIDTH)
  ) u_high (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ren(sram_read),
    .raddr(read_pointer),
    .rdata(high_rdata),
    .wen(sram_write),
    .waddr(write_pointer),
    .wdata({{(64-TAG_WIDTH){1'b0}}, in_entry[ENTRY_WIDTH-1:DESC_WIDTH]}),
    .wmask({64{1'b1}}),
    .bist_sel(bist_sel),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  // output queue
  assign queue_push = bypass || read_captured;
  assign queue_entry = read_captured ? {high_rdata[TAG_WIDTH-1:0], low_rdata} : in_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(pop);
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= queue_entry;
    end
  end

  assign head_valid = queue_count != '0;
  assign head_entry = queue[queue_read];

  one_return : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) $onehot0(return_valid));
  no_overflow : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(sram_write && stored == (STAGING_ADDR_WIDTH + 1)'(STAGING_DEPTH)));
  queue_bound : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(queue_push && queue_count == 3'(QUEUE_DEPTH) && !pop));

endmodule
