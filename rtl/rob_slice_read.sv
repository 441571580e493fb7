module rob_slice_read
  import rob_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic                                  gnt_valid,
  input  logic [LOCAL_WIDTH-1:0]                gnt_domain,

  output logic                                  grant_valid,
  output logic [LOCAL_WIDTH-1:0]                grant_domain,
  input  logic [SLOT_WIDTH-1:0]                 pop_slot,
  input  logic [SEQ_WIDTH-1:0]                  pop_expected,
  input  logic [$clog2(RUN_WINDOW)-1:0]         pop_offset,

  output logic [DESC_BANKS-1:0]                 read_enable,
  output logic [6:0]                            read_address,
  input  logic [DESC_BANKS-1:0][DESC_WIDTH-1:0] bank_data,

  output logic                                  ret_valid,
  output logic [LOCAL_WIDTH-1:0]                ret_domain,
  output logic [SEQ_WIDTH-1:0]                  ret_seq,
  output logic [DESC_WIDTH-1:0]                 ret_desc
);

  localparam int BANK_WIDTH = $clog2(DESC_BANKS);
  localparam int OFFSET_WIDTH = $clog2(RUN_WINDOW);

  // grant register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= gnt_valid;
    end
    grant_domain <= gnt_domain;
  end

  // read address
  always_comb begin
    for (int b = 0; b < DESC_BANKS; b++) begin
      read_enable[b] = grant_valid && grant_domain[BANK_WIDTH-1:0] == BANK_WIDTH'(b);
    end
  end

  assign read_address = {grant_domain[LOCAL_WIDTH-1:BANK_WIDTH], pop_slot};

  // macro read and capture stages, with the popped sequence summed one stage late
  logic                    read_valid;
  logic [LOCAL_WIDTH-1:0]  read_domain;
  logic [SEQ_WIDTH-1:0]    read_expected;
  logic [OFFSET_WIDTH-1:0] read_offset;
  logic                    capture_valid;
  logic [LOCAL_WIDTH-1:0]  capture_domain;
  logic [SEQ_WIDTH-1:0]    capture_seq;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid <= grant_valid;
      capture_valid <= read_valid;
    end
    read_domain <= grant_domain;
    read_expected <= pop_expected;
    read_offset <= pop_offset;
    capture_domain <= read_domain;
    capture_seq <= read_expected + SEQ_WIDTH'(read_offset);
  end

  // return register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= capture_valid;
    end
    ret_domain <= capture_domain;
    ret_seq <= capture_seq;
    ret_desc <= bank_data[capture_domain[BANK_WIDTH-1:0]];
  end

endmodule
