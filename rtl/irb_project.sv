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
  logic        init_ready;
  logic        init_make;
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
  logic        done5;
  logic [LANES*8-1:0] slice1;
  logic [LANES*8-1:0] slice2;
  logic [WIDE_BITS-1:0] weight2;
  logic signed [15:0] product3 [LANES][LANES];
  logic signed [17:0] sum4 [LANES];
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

  // fetch the residual word of each pair of output groups
  always_ff @(posedge gclk) begin
    if (restart) begin
      res_re <= 1'b0;
      res_pending <= 1'b0;
      res_arrive <= 1'b0;
      res_have <= 1'b0;
    end else begin
      res_re <= cfg.residual && !res_have && !res_re && !res_pending && !res_arrive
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

  // bias plus the shifted residual, one output group ahead
  assign init_ready = bias_count != 3'd0 && init_count < 3'(INIT_DEPTH)
                      && (!cfg.residual || res_have);
  assign init_make = init_ready && !restart;

  for (genvar o = 0; o < LANES; o++) begin : g_init
    logic signed [31:0] residual_term;

    assign residual_term = cfg.residual
                           ? 32'($signed(res_word[8*(LANES*fetch_output[0]+o) +: 8])) <<< cfg.shift_residual
                           : 32'sd0;
    assign init_value[32*o +: 32] = bias_head[32*o +: 32] + residual_term;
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
    .push      (init_make),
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
      done5 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      done5 <= valid4 && last4;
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

  // reduce and accumulate
  for (genvar o = 0; o < LANES; o++) begin : g_acc
    always_ff @(posedge gclk) begin
      sum4[o] <= 18'(product3[o][0]) + 18'(product3[o][1]) + 18'(product3[o][2]) + 18'(product3[o][3]);
    end

    always_ff @(posedge gclk) begin
      if (valid4) begin
        if (first4)
          acc[o] <= init_head[32*o +: 32] + 32'(sum4[o]);
        else
          acc[o] <= acc[o] + 32'(sum4[o]);
      end
    end

    assign acc_word[32*o +: 32] = acc[o];
  end

  assign init_pop = valid4 && first4;
  assign scale_pop = done5;

  irb_requant u_requant (
    .clk        (gclk),
    .clear      (restart),
    .in_valid   (done5),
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
