`timescale 1ps/100fs

module rob_xprop_slice
  import rob_pkg::*;
#(
  parameter string PREFIX = "u_slice"
) (
  input logic                       clk,
  input logic                       enable,
  input logic                       ret_valid,
  input logic                       evt_valid,
  input logic                       evt_loss_valid,
  input logic [DESC_BANKS-1:0]      bist_fail,
  input logic [16*RUN_WIDTH-1:0]    run_count
);

  rob_xprop_watch #(.NAME({PREFIX, ".ret_valid"})) u_ret_valid (
    .clk(clk), .enable(enable), .value(ret_valid));
  rob_xprop_watch #(.NAME({PREFIX, ".evt_valid"})) u_evt_valid (
    .clk(clk), .enable(enable), .value(evt_valid));
  rob_xprop_watch #(.NAME({PREFIX, ".evt_loss_valid"})) u_evt_loss_valid (
    .clk(clk), .enable(enable), .value(evt_loss_valid));
  rob_xprop_watch #(.WIDTH(DESC_BANKS), .NAME({PREFIX, ".bist_fail"})) u_bist_fail (
    .clk(clk), .enable(enable), .value(bist_fail));
  rob_xprop_watch #(.WIDTH(16*RUN_WIDTH), .NAME({PREFIX, ".run_count"})) u_run_count (
    .clk(clk), .enable(enable), .value(run_count));

  function automatic int errors();
    return u_ret_valid.errors + u_evt_valid.errors + u_evt_loss_valid.errors + u_bist_fail.errors + u_run_count.errors;
  endfunction

endmodule
