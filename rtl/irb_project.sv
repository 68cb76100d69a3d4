// Project array
module irb_project
  import irb_pkg::*;
(
  input  logic                 clk,
  input  logic                 restart,
  input  logic                 enable,
  input  logic                 scan_en,
  input  cfg_t                 cfg,
  input  logic [4:0]           out_cols,
  input  logic [9:0]           out_rows,
  // depthwise result buffer
  input  logic [1:0]           half_full,
  output logic                 half_release,
  output logic                 read_half,
  output logic [4:0]           read_group,
  input  logic [LANES*8-1:0]   read_slice,
  output logic                 wait_depthwise,
  // project weights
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
  // residual buffer
  input  logic [9:0]           residual_rows,
  output logic                 res_re,
  output logic [7:0]           res_addr,
  input  logic [RES_BITS-1:0]  res_rdata,
  output logic                 row_done,
  // result beats
  output logic                 beat_push,
  output logic [RES_BITS-1:0]  beat_data,
  input  logic                 beat_taken,
  output logic                 all_done
);

  localparam int INIT_DEPTH = 2;
  localparam int FIFO_DEPTH = 4;

  logic gclk;

  logic [4:0] group_last;
  logic [2:0] output_last;
  logic [3:0] column_last;
  logic [9:0] row_last;

  // init value generator
  logic [2:0]  fetch_output;
  logic [3:0]  fetch_column;
  logic [9:0]  fetch_row;
  logic [10:0] fetch_need;
  logic        res_have;
  logic        res_pending;
  logic        res_arrive;
  logic        res_written;
  logic [RES_BITS-1:0] res_word;
  logic        residual_on;
  logic [4:0]  shift_held;
  logic        init_ready;
  logic        init_make;
  logic        init_shifted;
  logic        init_push;
  logic [LANES*32-1:0] init_bias;
  logic [LANES*32-1:0] init_residual;
  logic [LANES*32-1:0] init_value;
  logic [LANES*32-1:0] init_head;
  logic [2:0]  init_count;
  logic        init_pop;

  // issue side
  logic [4:0] group;
  logic [2:0] out_group;
  logic [3:0] column;
  logic [9:0] row;
  logic       finished;
  logic       half;
  logic [2:0] init_claimed;
  logic [2:0] scale_claimed;
  logic [2:0] credit;
  logic [4:0] in_flight;

  logic first_group;
  logic last_group;
  logic pixel_first;
  logic pixel_last;
  logic group_ready;
  logic half_ready;
  logic issue;

  logic        valid1, first1, last1;
  logic        valid2, first2, last2;
  logic        valid3, first3, last3;
  logic        valid4, first4, last4;
  logic        valid5, last5;
  logic        done6;
  logic [LANES*8-1:0] slice1;
  logic [LANES*8-1:0] slice2;
  logic [WIDE_BITS-1:0] weight2;
  logic signed [15:0] product3 [LANES][LANES];
  logic signed [16:0] pair4 [LANES][2];
  logic signed [17:0] sum5 [LANES];
  logic [4*LANES-1:0] first5;
  logic [31:0] initial_value [LANES];
  logic [31:0] operand [LANES];
  logic [31:0] acc [LANES];
  logic [LANES*32-1:0] acc_word;

  logic               out_valid;
  logic [LANES*8-1:0] out_data;
  logic               out_odd;
  logic [LANES*8-1:0] out_even;

  irb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // loop limits
  assign group_last = {cfg.cexp_words[2:0] - 3'd1, 2'b11};
  assign output_last = {cfg.cout_beats[1:0] - 2'd1, 1'b1};
  assign column_last = 4'(out_cols - 5'd1);
  assign row_last = out_rows - 10'd1;

  // keep local copies of the residual settings, the configuration is stable during a block
  always_ff @(posedge gclk) begin
    residual_on <= cfg.residual;
    shift_held <= cfg.shift_residual;
  end

  // fetch the residual word of each pair of output groups
  always_ff @(posedge gclk) begin
    if (restart) begin
      res_re <= 1'b0;
      res_pending <= 1'b0;
      res_arrive <= 1'b0;
      res_have <= 1'b0;
    end else begin
      res_re <= residual_on && !res_have && !res_re && !res_pending && !res_arrive
                && !fetch_output[0] && res_written;
      res_arrive <= res_re;
      if (res_re)
        res_pending <= 1'b1;
      else if (res_arrive)
        res_pending <= 1'b0;
      if (res_arrive)
        res_have <= 1'b1;
      else if (init_make && fetch_output[0])
        res_have <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    res_addr <= {fetch_row[1:0] + 2'd1 - 2'(cfg.pad_top), fetch_column, fetch_output[2:1]};
    if (res_arrive)
      res_word <= res_rdata;
  end

  // the residual row must have been written by the load unit
  assign fetch_need = 11'(fetch_row) + 11'd2 - 11'(cfg.pad_top);
  assign res_written = 11'(residual_rows) >= fetch_need;

  // bias plus the shifted residual, one output group ahead: shift, add, then push
  assign init_ready = bias_count != 3'd0 && init_count + 3'(init_shifted) + 3'(init_push) < 3'(INIT_DEPTH)
                      && (!residual_on || res_have);
  assign init_make = init_ready && !restart;

  always_ff @(posedge gclk) begin
    if (restart) begin
      init_shifted <= 1'b0;
      init_push <= 1'b0;
    end else begin
      init_shifted <= init_make;
      init_push <= init_shifted;
    end
  end

  for (genvar o = 0; o < LANES; o++) begin : g_init
    logic signed [31:0] residual_input;

    assign residual_input = 32'($signed(res_word[8*(LANES*fetch_output[0]+o) +: 8]));

    always_ff @(posedge gclk) begin
      if (init_make) begin
        init_bias[32*o +: 32] <= bias_head[32*o +: 32];
        if (residual_on)
          init_residual[32*o +: 32] <= residual_input <<< shift_held;
        else
          init_residual[32*o +: 32] <= 32'd0;
      end
    end

    always_ff @(posedge gclk) begin
      if (init_shifted)
        init_value[32*o +: 32] <= init_bias[32*o +: 32] + init_residual[32*o +: 32];
    end
  end

  assign bias_pop = init_make;

  always_ff @(posedge gclk) begin
    if (restart) begin
      fetch_output <= 3'd0;
      fetch_column <= 4'd0;
      fetch_row <= 10'd0;
    end else if (init_make) begin
      if (fetch_output != output_last) begin
        fetch_output <= fetch_output + 3'd1;
      end else begin
        fetch_output <= 3'd0;
        if (fetch_column != column_last) begin
          fetch_column <= fetch_column + 4'd1;
        end else begin
          fetch_column <= 4'd0;
          fetch_row <= fetch_row + 10'd1;
        end
      end
    end
  end

  irb_queue #(
    .WIDTH (LANES*32),
    .DEPTH (INIT_DEPTH)
  ) u_init (
    .clk       (gclk),
    .clear     (restart),
    .push      (init_push),
    .push_data (init_value),
    .pop       (init_pop),
    .head      (init_head),
    .count     (init_count)
  );

  // issue conditions
  assign first_group = group == 5'd0;
  assign last_group = group == group_last;
  assign pixel_first = first_group && out_group == 3'd0;
  assign pixel_last = last_group && out_group == output_last;
  assign group_ready = !first_group
                       || (init_count > init_claimed && scale_count > scale_claimed
                           && (out_group[0] || credit != 3'd0));
  assign half_ready = !pixel_first || half_full[half];
  assign issue = group_ready && half_ready && !finished && !restart;
  assign wait_depthwise = pixel_first && !half_full[half] && group_ready && !finished && !restart;

  assign weight_ce = issue;
  assign weight_addr = {out_group, group};
  assign read_half = half;
  assign read_group = group;
  assign half_release = issue && pixel_last;
  assign row_done = issue && pixel_last && column == column_last;

  // walk expanded groups, output groups, columns and rows
  always_ff @(posedge gclk) begin
    if (restart) begin
      group <= 5'd0;
      out_group <= 3'd0;
      column <= 4'd0;
      row <= 10'd0;
      half <= 1'b0;
      finished <= 1'b0;
    end else if (issue) begin
      if (!last_group) begin
        group <= group + 5'd1;
      end else begin
        group <= 5'd0;
        if (out_group != output_last) begin
          out_group <= out_group + 3'd1;
        end else begin
          out_group <= 3'd0;
          half <= !half;
          if (column != column_last) begin
            column <= column + 4'd1;
          end else begin
            column <= 4'd0;
            row <= row + 10'd1;
            if (row == row_last)
              finished <= 1'b1;
          end
        end
      end
    end
  end

  // claims, result credits and groups in flight
  always_ff @(posedge gclk) begin
    if (restart) begin
      init_claimed <= 3'd0;
      scale_claimed <= 3'd0;
      credit <= 3'(FIFO_DEPTH);
      in_flight <= 5'd0;
    end else begin
      init_claimed <= init_claimed + 3'(issue && first_group) - 3'(init_pop);
      scale_claimed <= scale_claimed + 3'(issue && first_group) - 3'(scale_pop);
      credit <= credit - 3'(issue && first_group && !out_group[0]) + 3'(beat_taken);
      in_flight <= in_flight + 5'(issue && last_group) - 5'(out_valid);
    end
  end

  assign all_done = finished && in_flight == 5'd0;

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
    first1 <= first_group;
    last1 <= last_group;
    first2 <= first1;
    last2 <= last1;
    first3 <= first2;
    last3 <= last2;
    first4 <= first3;
    last4 <= last3;
    last5 <= last4;
  end

  // register the depthwise slice and the weight word
  always_ff @(posedge gclk) begin
    slice1 <= read_slice;
    slice2 <= slice1;
    weight2 <= weight_rdata;
  end

  // multiply
  for (genvar o = 0; o < LANES; o++) begin : g_out
    for (genvar e = 0; e < LANES; e++) begin : g_in
      always_ff @(posedge gclk) begin
        product3[o][e] <= $signed(weight2[8*(LANES*o+e) +: 8]) * $signed(slice2[8*e +: 8]);
      end
    end
  end

  // reduce in two steps
  for (genvar o = 0; o < LANES; o++) begin : g_acc
    always_ff @(posedge gclk) begin
      pair4[o][0] <= 17'(product3[o][0]) + 17'(product3[o][1]);
      pair4[o][1] <= 17'(product3[o][2]) + 17'(product3[o][3]);
    end

    // zero the sum between groups, so that the accumulator needs no enable
    always_ff @(posedge gclk) begin
      if (valid4)
        sum5[o] <= 18'(pair4[o][0]) + 18'(pair4[o][1]);
      else
        sum5[o] <= 18'd0;
    end

    // take the initial value one cycle ahead of the first accumulation
    always_ff @(posedge gclk) begin
      if (valid4 && first4)
        initial_value[o] <= init_head[32*o +: 32];
    end

    // keep a copy of the first flag for each byte, so that no select net spans the array
    for (genvar b = 0; b < 4; b++) begin : g_byte
      (* keep *)
      always_ff @(posedge gclk) begin
        first5[4*o+b] <= valid4 && first4;
      end

      assign operand[o][8*b +: 8] = first5[4*o+b] ? initial_value[o][8*b +: 8] : acc[o][8*b +: 8];
    end

    // accumulate: register, initial-value select and add
    always_ff @(posedge gclk) begin
      acc[o] <= operand[o] + 32'(sum5[o]);
    end

    assign acc_word[32*o +: 32] = acc[o];
  end

  assign init_pop = valid4 && first4;
  assign scale_pop = done6;

  irb_requant u_requant (
    .clk        (gclk),
    .clear      (restart),
    .in_valid   (done6),
    .acc        (acc_word),
    .scale_word (scale_head),
    .shift      (cfg.shift_project),
    .relu       (1'b0),
    .out_valid  (out_valid),
    .result     (out_data)
  );

  // pack two output groups into a beat
  always_ff @(posedge gclk) begin
    if (restart)
      out_odd <= 1'b0;
    else if (out_valid)
      out_odd <= !out_odd;
  end

  always_ff @(posedge gclk) begin
    if (out_valid && !out_odd)
      out_even <= out_data;
  end

  assign beat_push = out_valid && out_odd;
  assign beat_data = {out_data, out_even};

endmodule
