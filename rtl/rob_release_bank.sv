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

  logic                  in_range;
  logic                  collar_sel;
  logic                  collar_wen;
  logic                  collar_ren;
  logic                  collar_cmp;
  logic                  collar_clear;
  logic [ADDR_WIDTH-1:0] collar_addr;
  logic                  collar_wdata;
  logic                  collar_expect;

  logic                  macro_ren;
  logic [ADDR_WIDTH-1:0] macro_raddr;
  logic [63:0]           macro_rdata;
  logic                  macro_wen;
  logic [ADDR_WIDTH-1:0] macro_waddr;
  logic [63:0]           macro_wdata;
  logic [63:0]           macro_wmask;

  logic                  read_done;
  logic                  check_read;
  logic                  check_capture;
  logic                  expect_read;
  logic                  expect_capture;
  logic                  fail;

  // a short macro sits out the march above its last word
  assign in_range = 32'(bist_addr) < WORDS;

  // collar registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_sel <= 1'b0;
      collar_wen <= 1'b0;
      collar_ren <= 1'b0;
      collar_cmp <= 1'b0;
      collar_clear <= 1'b0;
    end else begin
      collar_sel <= bist_sel;
      collar_wen <= bist_wen & in_range;
      collar_ren <= bist_ren & in_range;
      collar_cmp <= bist_cmp & in_range;
      collar_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    collar_addr <= bist_addr[ADDR_WIDTH-1:0];
    collar_wdata <= bist_wdata;
    collar_expect <= bist_expect;
  end

  // macro pin select
  assign macro_ren = collar_sel ? collar_ren : ren;
  assign macro_raddr = collar_sel ? collar_addr : raddr;
  assign macro_wen = collar_sel ? collar_wen : wen;
  assign macro_waddr = collar_sel ? collar_addr : waddr;
  assign macro_wdata = collar_sel ? {64{collar_wdata}} : wdata;
  assign macro_wmask = collar_sel ? {64{1'b1}} : wmask;

  if (WORDS == 128) begin : g_deep
    rob_sram_128x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ren(macro_ren),
      .raddr(macro_raddr),
      .rdata(macro_rdata),
      .wen(macro_wen),
      .waddr(macro_waddr),
      .wdata(macro_wdata),
      .wmask(macro_wmask)
    );
  end else begin : g_short
    rob_sram_64x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ren(macro_ren),
      .raddr(macro_raddr),
      .rdata(macro_rdata),
      .wen(macro_wen),
      .waddr(macro_waddr),
      .wdata(macro_wdata),
      .wmask(macro_wmask)
    );
  end

  // read capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

  // compare and sticky flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_capture <= 1'b0;
      fail <= 1'b0;
    end else begin
      check_read <= collar_sel & collar_cmp;
      check_capture <= check_read;
      if (collar_clear) begin
        fail <= 1'b0;
      end else if (check_capture && rdata != {64{expect_capture}}) begin
        fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_read <= collar_expect;
    expect_capture <= expect_read;
  end

  assign bist_fail = fail;

endmodule
