module rob_regport
  import rob_pkg::*;
(
  input  logic         reg_clk,
  input  logic         port_rst_n,
  input  logic         clk,
  input  logic         config_rst_n,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         access_valid,
  output logic         access_we,
  output logic [15:0]  access_addr,
  output logic [15:0]  access_wdata,
  input  logic         access_done,
  input  logic [31:0]  access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_RELEASE
  } port_state_t;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_BUSY,
    LINK_ACK
  } link_state_t;

  port_state_t port_state;
  link_state_t link_state;
  logic        request_level;
  logic        acknowledge_level;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        queued;
  logic        accept;
  logic        held_we;
  logic [15:0] held_addr;
  logic [15:0] held_wdata;

  // front end on reg_clk
  // After reset the front end waits in PORT_RELEASE until it sees the acknowledge low, so a stale
  // acknowledge can never complete a new access. A request arriving there is queued.
  assign accept = reg_req && (port_state != PORT_REQUEST) && !queued;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      port_state <= PORT_RELEASE;
      request_level <= 1'b0;
      queued <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      case (port_state)
        PORT_IDLE: begin
          if (reg_req) begin
            request_level <= 1'b1;
            port_state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (acknowledge_seen) begin
            reg_ack <= 1'b1;
            reg_rdata <= access_rdata;
            request_level <= 1'b0;
            port_state <= PORT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            if (queued || reg_req) begin
              request_level <= 1'b1;
              queued <= 1'b0;
              port_state <= PORT_REQUEST;
            end else begin
              port_state <= PORT_IDLE;
            end
          end else if (reg_req) begin
            queued <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // handshake crossing
  rob_sync u_request_sync (
    .clk(clk),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  rob_sync u_acknowledge_sync (
    .clk(reg_clk),
    .async_in(acknowledge_level),
    .sync_out(acknowledge_seen)
  );

  // clk half
  // The held command is stable while the request is high, so it is captured as the request is seen.
  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      link_state <= LINK_IDLE;
      acknowledge_level <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (link_state)
        LINK_IDLE: begin
          if (request_seen) begin
            access_valid <= 1'b1;
            link_state <= LINK_BUSY;
          end
        end
        LINK_BUSY: begin
          if (access_done) begin
            acknowledge_level <= 1'b1;
            link_state <= LINK_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge_level <= 1'b0;
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (link_state == LINK_IDLE && request_seen) begin
      access_we <= held_we;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

endmodule
