// Requantizer
module irb_requant #(
  parameter int LANES = irb_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 in_valid,
  input  logic [LANES*32-1:0]  acc,
  input  logic [LANES*32-1:0]  scale_word,
  input  logic [4:0]           shift,
  input  logic                 relu,
  output logic                 out_valid,
  output logic [LANES*8-1:0]   result
);

  logic [LANES*32-1:0] held_acc;
  logic [LANES*32-1:0] held_scale;
  logic [2:0]          feed;
  logic [2:0]          collected;
  logic [3:0]          valid;
  logic [30:0]         half_step;

  logic signed [31:0] value;
  logic [31:0]        scale_lane;
  logic signed [39:0] low_product;
  logic signed [39:0] high_product;
  logic signed [47:0] product;
  logic signed [47:0] rounded;
  logic signed [47:0] shifted;
  logic               in_range;
  logic signed [7:0]  saturated;
  logic signed [7:0]  raised;
  logic signed [7:0]  lower [4];
  logic signed [7:0]  upper [4];

  // hold a group and feed one lane a cycle, the lanes of a group share one multiplier
  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_acc <= acc;
      held_scale <= scale_word;
    end else begin
      held_acc <= held_acc >> 32;
      held_scale <= held_scale >> 32;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      feed <= 3'd0;
    else if (in_valid)
      feed <= 3'(LANES);
    else if (feed != 3'd0)
      feed <= feed - 3'd1;
  end

  assign value = $signed(held_acc[31:0]);
  assign scale_lane = held_scale[31:0];

  // stage valids
  always_ff @(posedge clk) begin
    if (clear)
      valid <= 4'd0;
    else
      valid <= {valid[2:0], feed != 3'd0};
  end

  // half an output step, nothing at shift 0
  always_ff @(posedge clk) begin
    if (shift == 5'd0)
      half_step <= 31'd0;
    else
      half_step <= 31'd1 << (shift - 5'd1);
  end

  // stage 1: two partial products of the 16-bit scale
  always_ff @(posedge clk) begin
    low_product <= value * $signed({1'b0, scale_lane[7:0]});
    high_product <= value * $signed({1'b0, scale_lane[15:8]});
    if (relu && scale_lane[23])
      lower[0] <= 8'sd0;
    else
      lower[0] <= $signed(scale_lane[23:16]);
    upper[0] <= $signed(scale_lane[31:24]);
  end

  // stage 2: full product
  always_ff @(posedge clk) begin
    product <= 48'(low_product) + (48'(high_product) <<< 8);
    lower[1] <= lower[0];
    upper[1] <= upper[0];
  end

  // stage 3: round half up
  always_ff @(posedge clk) begin
    rounded <= product + $signed({17'd0, half_step});
    lower[2] <= lower[1];
    upper[2] <= upper[1];
  end

  // stage 4: shift and saturate to int8
  assign shifted = rounded >>> shift;
  assign in_range = (shifted[47:7] == {41{1'b0}}) || (shifted[47:7] == {41{1'b1}});

  always_ff @(posedge clk) begin
    if (in_range)
      saturated <= shifted[7:0];
    else if (shifted[47])
      saturated <= 8'sh80;
    else
      saturated <= 8'sh7f;
    lower[3] <= lower[2];
    upper[3] <= upper[2];
  end

  // stage 5: lower bound first, then upper, collected lane by lane
  assign raised = (saturated < lower[3]) ? lower[3] : saturated;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      if (raised > upper[3])
        result <= {upper[3], result[LANES*8-1:8]};
      else
        result <= {raised, result[LANES*8-1:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      collected <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[3] && collected == 3'(LANES - 1);
      if (valid[3])
        collected <= (collected == 3'(LANES - 1)) ? 3'd0 : collected + 3'd1;
    end
  end

  // a new group may arrive only while the last lane of the previous one is fed
  assert property (@(posedge clk) disable iff (clear) !in_valid || feed <= 3'd1);

endmodule
