module rob_csr
  import rob_pkg::*;
(
  input  logic                       clk,
  input  logic                       config_rst_n,
  input  logic                       core_rst_n,

  input  logic                       access_valid,
  input  logic                       access_we,
  input  logic [15:0]                access_addr,
  input  logic [15:0]                access_wdata,
  output logic                       access_done,
  output logic [31:0]                access_rdata,

  output logic [TIMEOUT_WIDTH-1:0]   cfg_timeout,
  output logic [BURST_WIDTH-1:0]     cfg_burst,
  input  logic                       cmp_hold,

  output logic                       cnt_req,
  output logic                       cnt_macro,
  output logic [5:0]                 cnt_word,
  input  logic                       cnt_ack,
  input  logic [63:0]                cnt_data,

  output logic                       bist_start,
  input  logic                       bist_running,
  input  logic                       bist_done,
  input  logic [MACROS-1:0]          bist_fail_vector,
  input  logic [15:0]                bist_cycles
);

  localparam logic [BURST_WIDTH-1:0] BURST_MAX = 5'd16;

  typedef enum logic [1:0] {
    CSR_IDLE,
    CSR_PENDING,
    CSR_COUNT_WAIT
  } csr_state_t;

  csr_state_t                 state;
  logic                       count_outstanding;
  logic                       count_hit0;
  logic                       count_hit1;
  logic                       count_read;
  logic                       perform;
  logic                       issue;
  logic [31:0]                read_value;
  logic [TIMEOUT_WIDTH-1:0]   timeout_field;
  logic [BURST_WIDTH-1:0]     burst_field;

  // address decode
  // Each counter block is 64 domains of two words, 512 bytes on a 512-byte boundary.
  assign count_hit0 = access_addr[15:9] == REG_COUNT_BASE0[15:9] && access_addr[1:0] == 2'b00;
  assign count_hit1 = access_addr[15:9] == REG_COUNT_BASE1[15:9] && access_addr[1:0] == 2'b00;
  assign count_read = !access_we && (count_hit0 || count_hit1);

  always_comb begin
    case (access_addr)
      REG_ID:          read_value = ID_VALUE;
      REG_TIMEOUT:     read_value = {{(32-TIMEOUT_WIDTH){1'b0}}, cfg_timeout};
      REG_BURST:       read_value = {{(32-BURST_WIDTH){1'b0}}, cfg_burst};
      REG_STATUS:      read_value = {30'b0, bist_running, cmp_hold};
      REG_BIST_STATUS: read_value = {29'b0, |bist_fail_vector, bist_done, bist_running};
      REG_BIST_FAIL0:  read_value = bist_fail_vector[31:0];
      REG_BIST_FAIL1:  read_value = {{(64-MACROS){1'b0}}, bist_fail_vector[MACROS-1:32]};
      REG_BIST_CYCLES: read_value = {16'b0, bist_cycles};
      default:         read_value = '0;
    endcase
  end

  // access sequencing
  // Every access waits while the core is in reset. A counter read also waits for any read that a
  // register-port reset left behind in the release partition, whose acknowledge is then discarded.
  assign perform = state == CSR_PENDING && core_rst_n && !count_read;
  assign issue = config_rst_n && state == CSR_PENDING && core_rst_n && count_read && !count_outstanding;

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      state <= CSR_IDLE;
      access_done <= 1'b0;
      access_rdata <= '0;
      cnt_req <= 1'b0;
    end else begin
      access_done <= 1'b0;
      cnt_req <= 1'b0;
      case (state)
        CSR_IDLE: begin
          if (access_valid) begin
            state <= CSR_PENDING;
          end
        end
        CSR_PENDING: begin
          if (issue) begin
            cnt_req <= 1'b1;
            state <= CSR_COUNT_WAIT;
          end else if (perform) begin
            access_done <= 1'b1;
            access_rdata <= access_we ? '0 : read_value;
            state <= CSR_IDLE;
          end
        end
        default: begin
          if (cnt_ack && count_outstanding) begin
            access_done <= 1'b1;
            access_rdata <= access_addr[2] ? cnt_data[63:32] : cnt_data[31:0];
            state <= CSR_IDLE;
          end else if (!count_outstanding) begin
            state <= CSR_PENDING;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      cnt_macro <= count_hit1;
      cnt_word <= access_addr[8:3];
    end
  end

  // the release partition drops an outstanding read in its own reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_outstanding <= 1'b0;
    end else if (issue) begin
      count_outstanding <= 1'b1;
    end else if (cnt_ack) begin
      count_outstanding <= 1'b0;
    end
  end

  // configuration registers
  assign timeout_field = access_wdata[TIMEOUT_WIDTH-1:0];
  assign burst_field = access_wdata[BURST_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      cfg_timeout <= TIMEOUT_RESET;
      cfg_burst <= BURST_RESET;
      bist_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (perform && access_we) begin
        case (access_addr)
          REG_TIMEOUT: begin
            cfg_timeout <= (timeout_field < TIMEOUT_MIN) ? TIMEOUT_MIN : timeout_field;
          end
          REG_BURST: begin
            if (burst_field == '0) begin
              cfg_burst <= 5'd1;
            end else if (burst_field > BURST_MAX) begin
              cfg_burst <= BURST_MAX;
            end else begin
              cfg_burst <= burst_field;
            end
          end
          REG_BIST_CTRL: begin
            bist_start <= access_wdata[0] && !bist_running;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
