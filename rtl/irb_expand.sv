// Expand array
module irb_expand
  import irb_pkg::*;
(
  input  logic                 clk,
  input  logic                 restart,
  input  logic                 enable,
  input  logic                 scan_en,
  input  cfg_t                 cfg,
  // pixel buffer
  input  logic                 pixel_valid,
  input  logic [2*WIDE_BITS-1:0] pixel_data,
  output logic                 pixel_done,
  // row slots
  input  logic [3:0]           slot_held,
  output logic                 row_begin,
  output logic                 row_done,
  // expand weights
  output logic                 weight_ce,
  output logic [7:0]           weight_addr,
  input  logic [WIDE_BITS-1:0] weight_rdata,
  // parameter queues
  input  logic [WIDE_BITS-1:0] bias_head,
  input  logic [2:0]           bias_count,
  output logic                 bias_pop,
  input  logic [WIDE_BITS-1:0] scale_head,
  input  logic [2:0]           scale_count,
  output logic                 scale_pop,
  // line-buffer writes
  output logic [3:0]           lb_we,
  output logic [7:0]           lb_addr,
  output logic [WIDE_BITS-1:0] lb_wdata
);

  logic gclk;

  logic [2:0] input_last;
  logic [4:0] group_last;
  logic [4:0] column_last;

  logic [2:0] input_group;
  logic [4:0] group;
  logic [4:0] column;
  logic [1:0] bank;
  logic [2:0] bias_claimed;
  logic [2:0] scale_claimed;
  logic [1:0] group_gap;

  logic first_input;
  logic last_input;
  logic row_first;
  logic params_ready;
  logic slot_ready;
  logic issue;

  logic        valid1, first1, last1;
  logic        valid2, first2, last2;
  logic        valid3, first3, last3;
  logic        valid4, first4, last4;
  logic        valid5, last5;
  logic        done6;
  logic [31:0] pixel1;
  logic [31:0] pixel2;
  logic [WIDE_BITS-1:0] weight2;
  logic signed [15:0] product3 [LANES][LANES];
  logic signed [16:0] pair4 [LANES][2];
  logic signed [17:0] sum5 [LANES];
  logic [4*LANES-1:0] first5;
  logic [31:0] initial_value [LANES];
  logic [31:0] operand [LANES];
  logic [31:0] acc [LANES];
  logic [LANES*32-1:0] acc_word;

  logic                out_valid;
  logic [LANES*8-1:0]  out_data;
  logic [4:0]          out_group;
  logic [4:0]          out_column;
  logic [1:0]          out_bank;
  logic [LANES*8-1:0]  staging [3];

  irb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // loop limits
  assign input_last = cfg.cin_groups[2:0] - 3'd1;
  assign group_last = {cfg.cexp_words[2:0] - 3'd1, 2'b11};
  assign column_last = cfg.in_cols - 5'd1;

  // issue conditions
  assign first_input = input_group == 3'd0;
  assign last_input = input_group == input_last;
  assign row_first = first_input && group == 5'd0 && column == 5'd0;
  assign params_ready = !first_input
                        || (bias_count > bias_claimed && scale_count > scale_claimed && group_gap == 2'd0);
  assign slot_ready = !row_first || !slot_held[bank];
  assign issue = pixel_valid && params_ready && slot_ready && !restart;

  assign pixel_done = issue && last_input && group == group_last;
  assign row_begin = issue && row_first;
  assign weight_ce = issue;
  assign weight_addr = {group, input_group};

  // walk input groups, expanded groups, columns and rows
  always_ff @(posedge gclk) begin
    if (restart) begin
      input_group <= 3'd0;
      group <= 5'd0;
      column <= 5'd0;
      bank <= 2'd0;
    end else if (issue) begin
      if (!last_input) begin
        input_group <= input_group + 3'd1;
      end else begin
        input_group <= 3'd0;
        if (group != group_last) begin
          group <= group + 5'd1;
        end else begin
          group <= 5'd0;
          if (column != column_last) begin
            column <= column + 5'd1;
          end else begin
            column <= 5'd0;
            bank <= bank + 2'd1;
          end
        end
      end
    end
  end

  // space groups by the lane count, the requantizer takes one lane a cycle
  always_ff @(posedge gclk) begin
    if (restart)
      group_gap <= 2'd0;
    else if (issue && first_input)
      group_gap <= 2'(LANES - 1);
    else if (group_gap != 2'd0)
      group_gap <= group_gap - 2'd1;
  end

  // claim parameter words at the first input group
  always_ff @(posedge gclk) begin
    if (restart) begin
      bias_claimed <= 3'd0;
      scale_claimed <= 3'd0;
    end else begin
      bias_claimed <= bias_claimed + 3'(issue && first_input) - 3'(bias_pop);
      scale_claimed <= scale_claimed + 3'(issue && first_input) - 3'(scale_pop);
    end
  end

  // pipeline control
  always_ff @(posedge gclk) begin
    if (restart) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      done6 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      done6 <= valid5 && last5;
    end
  end

  always_ff @(posedge gclk) begin
    first1 <= first_input;
    last1 <= last_input;
    first2 <= first1;
    last2 <= last1;
    first3 <= first2;
    last3 <= last2;
    first4 <= first3;
    last4 <= last3;
    last5 <= last4;
  end

  // select the input group, register the weight word
  always_ff @(posedge gclk) begin
    pixel1 <= pixel_data[32*input_group +: 32];
    pixel2 <= pixel1;
    weight2 <= weight_rdata;
  end

  // multiply
  for (genvar e = 0; e < LANES; e++) begin : g_out
    for (genvar i = 0; i < LANES; i++) begin : g_in
      always_ff @(posedge gclk) begin
        product3[e][i] <= $signed(weight2[8*(LANES*e+i) +: 8]) * $signed(pixel2[8*i +: 8]);
      end
    end
  end

  // reduce in two steps
  for (genvar e = 0; e < LANES; e++) begin : g_acc
    always_ff @(posedge gclk) begin
      pair4[e][0] <= 17'(product3[e][0]) + 17'(product3[e][1]);
      pair4[e][1] <= 17'(product3[e][2]) + 17'(product3[e][3]);
    end

    // zero the sum between groups, so that the accumulator needs no enable
    always_ff @(posedge gclk) begin
      if (valid4)
        sum5[e] <= 18'(pair4[e][0]) + 18'(pair4[e][1]);
      else
        sum5[e] <= 18'd0;
    end

    // take the bias one cycle ahead of the first accumulation
    always_ff @(posedge gclk) begin
      if (valid4 && first4)
        initial_value[e] <= bias_head[32*e +: 32];
    end

    // keep a copy of the first flag for each byte, so that no select net spans the array
    for (genvar b = 0; b < 4; b++) begin : g_byte
      (* keep *)
      always_ff @(posedge gclk) begin
        first5[4*e+b] <= valid4 && first4;
      end

      assign operand[e][8*b +: 8] = first5[4*e+b] ? initial_value[e][8*b +: 8] : acc[e][8*b +: 8];
    end

    // accumulate: register, initial-value select and add
    always_ff @(posedge gclk) begin
      acc[e] <= operand[e] + 32'(sum5[e]);
    end

    assign acc_word[32*e +: 32] = acc[e];
  end

  assign bias_pop = valid4 && first4;
  assign scale_pop = done6;

  irb_requant u_requant (
    .clk        (gclk),
    .clear      (restart),
    .in_valid   (done6),
    .acc        (acc_word),
    .scale_word (scale_head),
    .shift      (cfg.shift_expand),
    .relu       (1'b1),
    .out_valid  (out_valid),
    .result     (out_data)
  );

  // collect four groups into one line-buffer word
  always_ff @(posedge gclk) begin
    if (out_valid && out_group[1:0] != 2'd3)
      staging[out_group[1:0]] <= out_data;
  end

  always_ff @(posedge gclk) begin
    if (restart) begin
      out_group <= 5'd0;
      out_column <= 5'd0;
      out_bank <= 2'd0;
    end else if (out_valid) begin
      if (out_group != group_last) begin
        out_group <= out_group + 5'd1;
      end else begin
        out_group <= 5'd0;
        if (out_column != column_last) begin
          out_column <= out_column + 5'd1;
        end else begin
          out_column <= 5'd0;
          out_bank <= out_bank + 2'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign lb_we[b] = out_valid && out_group[1:0] == 2'd3 && out_bank == 2'(b);
  end

  assign lb_addr = {out_column, out_group[4:2]};
  assign lb_wdata = {out_data, staging[2], staging[1], staging[0]};
  assign row_done = out_valid && out_group == group_last && out_column == column_last;

endmodule
