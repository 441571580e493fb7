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

  // collar registers
  logic                       collar_sel;
  logic                       collar_wen;
  logic                       collar_ren;
  logic [BIST_ADDR_WIDTH-1:0] collar_addr;
  logic                       collar_wdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collar_sel <= 1'b0;
      collar_wen <= 1'b0;
      collar_ren <= 1'b0;
    end else begin
      collar_sel <= bist_sel;
      collar_wen <= bist_wen;
      collar_ren <= bist_ren;
    end
    collar_addr <= bist_addr;
    collar_wdata <= bist_wdata;
  end

  // macro pins, one multiplexer level
  logic                  macro_ren;
  logic [6:0]            macro_raddr;
  logic [DESC_WIDTH-1:0] macro_rdata;
  logic                  macro_wen;
  logic [6:0]            macro_waddr;
  logic [DESC_WIDTH-1:0] macro_wdata;
  logic [DESC_WIDTH-1:0] macro_wmask;

  assign macro_ren = collar_sel ? collar_ren : read_enable;
  assign macro_raddr = collar_sel ? collar_addr : read_address;
  assign macro_wen = collar_sel ? collar_wen : write_enable;
  assign macro_waddr = collar_sel ? collar_addr : write_address;
  assign macro_wdata = collar_sel ? {DESC_WIDTH{collar_wdata}} : write_data;

  // both sides write whole words
  assign macro_wmask = '1;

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

  // read capture, with nothing between the macro and this register
  always_ff @(posedge clk) begin
    read_data <= macro_rdata;
  end

  // compare commands follow the read to the capture register
  logic [2:0] compare_delay;
  logic [2:0] expect_delay;
  logic [2:0] clear_delay;
  logic       mismatch;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_delay <= '0;
      clear_delay <= '0;
    end else begin
      compare_delay <= {compare_delay[1:0], bist_cmp};
      clear_delay <= {clear_delay[1:0], bist_clear};
    end
    expect_delay <= {expect_delay[1:0], bist_expect};
  end

  // a word of the background bit is all ones or all zeros
  assign mismatch = compare_delay[2] && (expect_delay[2] ? !(&read_data) : |read_data);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
    end else if (clear_delay[2]) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
