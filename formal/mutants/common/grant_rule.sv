module grant_rule
  import rob_pkg::*;
#(
  parameter bit CHECK = 1'b0,
  parameter bit ACTIVE = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 grant,
  input  logic [RUN_WIDTH-1:0] report
);

  // grant and report of a domain at the release partition's ports, and its
  // own reset register, which equals the slice's from the cycle after the
  // first reset cycle (rob_reset loads both copies from one synchronizer,
  // and each partition registers its copy once). The rule starts a cycle
  // later. Cycles before power-up count as reset cycles.
  logic [4:1]           grant_history = '0;
  logic [5:1]           reset_history = '0;
  logic [RUN_WIDTH-1:0] report_before;
  logic [RUN_WIDTH-1:0] report_two_before;
  logic [1:0]           cycles = '0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 1'b1;
    end
    grant_history <= {grant_history[3:1], grant};
    reset_history <= {reset_history[4:1], rst_n};
    report_before <= report;
    report_two_before <= report_before;
  end

  // the decision in cycle t - 1 for a grant presented in cycle t reads the
  // report of cycle t - 2 and counts the grants presented in cycles t - 4 to
  // t - 1 that no reset has cleared since (specification, Release partition)
  logic [2:0] in_flight;

  assign in_flight = 3'(grant_history[1] && reset_history[2])
                   + 3'(grant_history[2] && &reset_history[3:2])
                   + 3'(grant_history[3] && &reset_history[4:2])
                   + 3'(grant_history[4] && &reset_history[5:2]);

  // a domain is granted only while its report exceeds its grants in flight
  logic allowed;

  assign allowed = reset_history[1] && 32'(report_two_before) > 32'(in_flight);

  always_comb begin
    if (ACTIVE && cycles == 2'd2 && grant) begin
      if (CHECK) begin
        assert (allowed);
      end else begin
        assume (allowed);
      end
    end
  end

endmodule
