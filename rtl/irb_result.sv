// Result FIFO
module irb_result
  import irb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                push,
  input  logic [RES_BITS-1:0] push_data,
  output logic                res_valid,
  input  logic                res_ready,
  output logic [RES_BITS-1:0] res_data,
  output logic                beat_taken,
  output logic                empty
);

  localparam int DEPTH = 4;

  logic       gclk;
  logic [2:0] count;

  irb_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || push || !empty),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  irb_queue #(
    .WIDTH (RES_BITS),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (gclk),
    .clear     (rst),
    .push      (push),
    .push_data (push_data),
    .pop       (beat_taken),
    .head      (res_data),
    .count     (count)
  );

  // offer the head, never during the core reset
  assign empty = count == 3'd0;
  assign res_valid = !empty && !rst;
  assign beat_taken = res_valid && res_ready;

endmodule
