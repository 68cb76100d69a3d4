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

  localparam int STAGES = 8;

  logic [LANES*32-1:0] held_acc;
  logic [LANES*32-1:0] held_scale;
  logic [2:0]          feed;
  logic [2:0]          collected;
  logic [STAGES-1:0]   valid;
  logic [4:0]          shift_held;
  logic [47:0]         half_step;

  logic signed [31:0] value;
  logic [31:0]        scale_lane;
  logic [47:0]        partial [16];
  logic [47:0]        level1 [11];
  logic [47:0]        level2 [8];
  logic [47:0]        level3 [6];
  logic [47:0]        level4 [4];
  logic [47:0]        rows4 [4];
  logic [47:0]        level5 [4];
  logic [47:0]        level6 [3];
  logic [47:0]        level7 [2];
  logic [47:0]        rows2 [2];
  logic [16:0]        low_sum;
  logic [15:0]        low_part;
  logic [31:0]        middle_part;
  logic               low_carry;
  logic [31:0]        upper_rows [2];
  logic [16:0]        middle_sum;
  logic               middle_carry;
  logic [15:0]        high_rows [2];
  logic signed [47:0] rounded;
  logic signed [47:0] shifted;
  logic               in_range;
  logic signed [7:0]  saturated;
  logic signed [7:0]  raised;
  logic signed [7:0]  lower [7];
  logic signed [7:0]  upper [8];

  // add three rows into a sum row and a carry row
  function automatic logic [95:0] compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [47:0] sum;
    logic [47:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) | (b[46:0] & c[46:0]), 1'b0};
    return {carry, sum};
  endfunction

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
      valid <= '0;
    else
      valid <= {valid[STAGES-2:0], feed != 3'd0};
  end

  // keep a local copy of the shift, the configuration is stable during a block
  always_ff @(posedge clk) begin
    shift_held <= shift;
  end

  // half an output step, nothing at shift 0
  always_ff @(posedge clk) begin
    if (shift_held == 5'd0)
      half_step <= 48'd0;
    else
      half_step <= 48'd1 << (shift_held - 5'd1);
  end

  // stage 1: sixteen partial products reduced to four rows
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      partial[j] = scale_lane[j] ? 48'(48'(value) << j) : 48'd0;
    end

    for (int g = 0; g < 5; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    level1[10] = partial[15];

    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
  end

  always_ff @(posedge clk) begin
    rows4 <= level4;
    if (relu && scale_lane[23])
      lower[0] <= 8'sd0;
    else
      lower[0] <= $signed(scale_lane[23:16]);
    upper[0] <= $signed(scale_lane[31:24]);
  end

  // stage 2: four rows and the rounding half reduced to two
  always_comb begin
    {level5[1], level5[0]} = compress(rows4[0], rows4[1], rows4[2]);
    level5[2] = rows4[3];
    level5[3] = half_step;
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);
  end

  always_ff @(posedge clk) begin
    rows2 <= level7;
    lower[1] <= lower[0];
    upper[1] <= upper[0];
  end

  // stages 3 to 5: carry-propagate add in thirds, the carry registered between them
  assign low_sum = {1'b0, rows2[0][15:0]} + {1'b0, rows2[1][15:0]};

  always_ff @(posedge clk) begin
    low_part <= low_sum[15:0];
    low_carry <= low_sum[16];
    upper_rows[0] <= rows2[0][47:16];
    upper_rows[1] <= rows2[1][47:16];
    lower[2] <= lower[1];
    upper[2] <= upper[1];
  end

  assign middle_sum = {1'b0, upper_rows[0][15:0]} + {1'b0, upper_rows[1][15:0]} + 17'(low_carry);

  always_ff @(posedge clk) begin
    middle_part <= {middle_sum[15:0], low_part};
    middle_carry <= middle_sum[16];
    high_rows[0] <= upper_rows[0][31:16];
    high_rows[1] <= upper_rows[1][31:16];
    lower[3] <= lower[2];
    upper[3] <= upper[2];
  end

  always_ff @(posedge clk) begin
    rounded <= $signed({high_rows[0] + high_rows[1] + 16'(middle_carry), middle_part});
    lower[4] <= lower[3];
    upper[4] <= upper[3];
  end

  // stage 6: arithmetic shift
  always_ff @(posedge clk) begin
    shifted <= rounded >>> shift_held;
    lower[5] <= lower[4];
    upper[5] <= upper[4];
  end

  // stage 7: saturate to int8
  assign in_range = (shifted[47:7] == {41{1'b0}}) || (shifted[47:7] == {41{1'b1}});

  always_ff @(posedge clk) begin
    if (in_range)
      saturated <= shifted[7:0];
    else if (shifted[47])
      saturated <= 8'sh80;
    else
      saturated <= 8'sh7f;
    lower[6] <= lower[5];
    upper[6] <= upper[5];
  end

  // stage 8: lower bound first
  always_ff @(posedge clk) begin
    if (saturated < lower[6])
      raised <= lower[6];
    else
      raised <= saturated;
    upper[7] <= upper[6];
  end

  // stage 9: then the upper bound, collected lane by lane
  always_ff @(posedge clk) begin
    if (valid[STAGES-1]) begin
      if (raised > upper[7])
        result <= {upper[7], result[LANES*8-1:8]};
      else
        result <= {raised, result[LANES*8-1:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      collected <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[STAGES-1] && collected == 3'(LANES - 1);
      if (valid[STAGES-1])
        collected <= (collected == 3'(LANES - 1)) ? 3'd0 : collected + 3'd1;
    end
  end

  // a new group may arrive only while the last lane of the previous one is fed
  assert property (@(posedge clk) disable iff (clear) !in_valid || feed <= 3'd1);

endmodule
