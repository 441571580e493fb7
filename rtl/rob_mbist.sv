module rob_mbist
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        config_rst_n,

  input  logic                        start,
  output logic                        running,
  output logic                        traffic_stop,
  output logic                        done,
  output logic [MACROS-1:0]           fail_vector,
  output logic [15:0]                 cycles,

  output logic                        bist_sel,
  output logic                        bist_wen,
  output logic                        bist_ren,
  output logic [BIST_ADDR_WIDTH-1:0]  bist_addr,
  output logic                        bist_wdata,
  output logic                        bist_cmp,
  output logic                        bist_expect,
  output logic                        bist_clear,
  input  logic [MACROS-1:0]           bist_fail
);

  // A read leaves the command register and passes the partition's command and collar registers,
  // the macro, the capture flop and the sticky fail flag, which a partition may register once more
  // on its way out. The top samples the flags eight edges after the last read, one edge spare.
  localparam int DRAIN_CYCLES = 8;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [BIST_ADDR_WIDTH-1:0] TOP_ADDRESS = '1;

  typedef enum logic [1:0] {
    MBIST_IDLE,
    MBIST_SETUP,
    MBIST_MARCH,
    MBIST_DRAIN
  } mbist_state_t;

  mbist_state_t                 state;
  logic [2:0]                   element;
  logic [BIST_ADDR_WIDTH-1:0]   address;
  logic                         phase;
  logic [3:0]                   drain_count;
  logic [15:0]                  cycle_count;
  logic                         descending;
  logic                         read_op;
  logic                         write_op;
  logic                         step;
  logic                         last_address;
  logic                         finish;

  // March C- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  // A read and the write that follows it at one address go on consecutive cycles, so no macro
  // is read and written at one edge.
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_op = element != 3'd0 && !phase;
  assign write_op = element == 3'd0 || (element != LAST_ELEMENT && phase);
  assign step = element == 3'd0 || element == LAST_ELEMENT || phase;
  assign last_address = descending ? (address == '0) : (address == TOP_ADDRESS);
  assign finish = state == MBIST_DRAIN && drain_count == DRAIN_CYCLES[3:0] - 4'd1;

  assign running = state != MBIST_IDLE;

  // sequencer
  // The cycle count runs from the edge that performs the starting write, one edge before the
  // sequencer leaves idle, to the edge that sets done.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= MBIST_IDLE;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      drain_count <= '0;
      cycle_count <= '0;
      traffic_stop <= 1'b0;
    end else begin
      if (running) begin
        cycle_count <= cycle_count + 16'd1;
      end
      case (state)
        MBIST_IDLE: begin
          if (start) begin
            element <= '0;
            address <= '0;
            phase <= 1'b0;
            drain_count <= '0;
            cycle_count <= 16'd2;
            traffic_stop <= 1'b1;
            state <= MBIST_SETUP;
          end
        end
        MBIST_SETUP: begin
          state <= MBIST_MARCH;
        end
        MBIST_MARCH: begin
          if (step) begin
            phase <= 1'b0;
            if (last_address) begin
              if (element == LAST_ELEMENT) begin
                state <= MBIST_DRAIN;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? TOP_ADDRESS : '0;
              end
            end else if (descending) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end else begin
            phase <= 1'b1;
          end
        end
        default: begin
          drain_count <= drain_count + 4'd1;
          if (finish) begin
            state <= MBIST_IDLE;
          end
        end
      endcase
    end
  end

  // command bus
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_sel <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= 1'b0;
      bist_cmp <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_sel <= (state == MBIST_IDLE) ? start : !finish;
      bist_clear <= state == MBIST_IDLE && start;
      bist_wen <= state == MBIST_MARCH && write_op;
      bist_ren <= state == MBIST_MARCH && read_op;
      bist_cmp <= state == MBIST_MARCH && read_op;
      bist_addr <= address;
      bist_wdata <= element[0];
      bist_expect <= !element[0];
    end
  end

  // status survives the core reset that must follow a march
  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      done <= 1'b0;
      fail_vector <= '0;
      cycles <= '0;
    end else if (state == MBIST_IDLE && start && core_rst_n) begin
      done <= 1'b0;
      fail_vector <= '0;
      cycles <= '0;
    end else if (finish && core_rst_n) begin
      done <= 1'b1;
      fail_vector <= bist_fail;
      cycles <= cycle_count;
    end
  end

endmodule
