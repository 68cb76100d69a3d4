// Depthwise array
module irb_depthwise
  import irb_pkg::*;
(
  input  logic                 clk,
  input  logic                 restart,
  input  logic                 enable,
  input  logic                 scan_en,
  input  cfg_t                 cfg,
  input  logic [4:0]           out_cols,
  // row window
  input  logic                 row_ready,
  input  logic [2:0]           window_valid,
  input  logic [5:0]           window_bank,
  output logic                 row_done,
  output logic                 row_wait,
  output logic                 row_read,
  // line buffer
  output logic [3:0]           lb_ce,
  output logic [7:0]           lb_addr,
  input  logic [WIDE_BITS-1:0] lb_rdata [4],
  // parameter queues
  input  logic [WIDE_BITS-1:0] bias_head,
  input  logic [2:0]           bias_count,
  output logic                 bias_pop,
  input  logic [WIDE_BITS-1:0] scale_head,
  input  logic [2:0]           scale_count,
  output logic                 scale_pop,
  input  logic [95:0]          tap_head,
  input  logic [2:0]           tap_count,
  output logic                 tap_pop,
  // result buffer towards project
  input  logic                 read_half,
  input  logic [4:0]           read_group,
  output logic [LANES*8-1:0]   read_slice,
  output logic [1:0]           half_full,
  output logic [1:0]           half_starved,
  input  logic                 half_release
);

  localparam int HALF_BITS = MAX_CEXP * 8;

  logic gclk;

  logic [4:0] group_last;
  logic [3:0] column_last;

  logic [1:0]        tap_column;
  logic [4:0]        group;
  logic [3:0]        column;
  logic signed [6:0] column_base;
  logic signed [6:0] input_column;
  logic [1:0]        row_gap;
  logic              row_waited;
  logic [2:0]        bias_claimed;
  logic [2:0]        scale_claimed;
  logic [2:0]        tap_claimed;
  logic [1:0]        group_gap;

  logic first_tap;
  logic last_tap;
  logic pixel_first;
  logic pixel_last;
  logic row_first;
  logic row_last;
  logic column_valid;
  logic params_ready;
  logic half_ready;
  logic rows_ready;
  logic issue;
  logic row_short;

  logic [1:0] claimed;
  logic [1:0] half_late;
  logic       fill_half;
  logic       out_half;
  logic       release_half;

  logic       valid_a, first_a, last_a, row_a;
  logic       valid_b, first_b, last_b;
  logic       valid_c, first_c, last_c;
  logic       valid_d, first_d, last_d;
  logic       valid_e, first_e, last_e;
  logic       valid_f, last_f;
  logic       done_g;
  logic [2:0] mask_a, mask_b;
  logic [5:0] bank_a, bank_b;
  logic [1:0] slice_a, slice_b;

  logic [LANES*8-1:0] window_c [3];
  logic signed [15:0] product_d [LANES][3];
  logic signed [16:0] pair_e [LANES];
  logic signed [15:0] single_e [LANES];
  logic signed [17:0] sum_f [LANES];
  logic [4*LANES-1:0] first_f;
  logic [31:0]        initial_value [LANES];
  logic [31:0]        operand [LANES];
  logic [31:0]        acc [LANES];
  logic [LANES*32-1:0] acc_word;

  logic               out_valid;
  logic [LANES*8-1:0] out_data;
  logic [4:0]         out_group;
  logic [2*HALF_BITS-1:0] buffer;

  irb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // loop limits
  assign group_last = {cfg.cexp_words[2:0] - 3'd1, 2'b11};
  assign column_last = 4'(out_cols - 5'd1);

  // issue conditions
  assign first_tap = tap_column == 2'd0;
  assign last_tap = tap_column == 2'd2;
  assign pixel_first = first_tap && group == 5'd0;
  assign pixel_last = last_tap && group == group_last;
  assign row_first = pixel_first && column == 4'd0;
  assign row_last = pixel_last && column == column_last;
  assign input_column = column_base + 7'(tap_column);
  assign column_valid = !input_column[6] && input_column[5:0] < 6'(cfg.in_cols);
  assign params_ready = tap_count > tap_claimed
                        && (!first_tap
                            || (bias_count > bias_claimed && scale_count > scale_claimed && group_gap == 2'd0));
  assign half_ready = !pixel_first || !claimed[fill_half];
  assign rows_ready = !row_first || (row_ready && row_gap == 2'd0);
  assign issue = params_ready && half_ready && rows_ready && !restart;

  assign row_done = issue && row_last;

  // a half is late when its pixel lacked rows at some cycle before it started, whatever else it
  // waited for; row_wait is the narrower case of a pixel that waits for a row and nothing else
  assign row_short = row_first && row_gap == 2'd0 && !row_ready && !restart;
  assign half_starved = half_late | (~claimed & {2{row_short || row_waited}});
  assign row_wait = row_short && params_ready && half_ready;

  // walk kernel columns, groups and output columns
  always_ff @(posedge gclk) begin
    if (restart) begin
      tap_column <= 2'd0;
      group <= 5'd0;
      column <= 4'd0;
      column_base <= -7'(cfg.pad_left);
    end else if (issue) begin
      if (!last_tap) begin
        tap_column <= tap_column + 2'd1;
      end else begin
        tap_column <= 2'd0;
        if (group != group_last) begin
          group <= group + 5'd1;
        end else begin
          group <= 5'd0;
          if (column != column_last) begin
            column <= column + 4'd1;
            column_base <= column_base + (cfg.stride2 ? 7'sd2 : 7'sd1);
          end else begin
            column <= 4'd0;
            column_base <= -7'(cfg.pad_left);
          end
        end
      end
    end
  end

  // hold off the next row until the window of the sequencer has settled
  always_ff @(posedge gclk) begin
    if (restart)
      row_gap <= 2'd0;
    else if (issue && row_last)
      row_gap <= 2'd2;
    else if (row_gap != 2'd0)
      row_gap <= row_gap - 2'd1;
  end

  // space groups by the lane count, the requantizer takes one lane a cycle
  always_ff @(posedge gclk) begin
    if (restart)
      group_gap <= 2'd0;
    else if (issue && first_tap)
      group_gap <= 2'(LANES - 1);
    else if (group_gap != 2'd0)
      group_gap <= group_gap - 2'd1;
  end

  // parameter claims
  always_ff @(posedge gclk) begin
    if (restart) begin
      bias_claimed <= 3'd0;
      scale_claimed <= 3'd0;
      tap_claimed <= 3'd0;
    end else begin
      bias_claimed <= bias_claimed + 3'(issue && first_tap) - 3'(bias_pop);
      scale_claimed <= scale_claimed + 3'(issue && first_tap) - 3'(scale_pop);
      tap_claimed <= tap_claimed + 3'(issue) - 3'(tap_pop);
    end
  end

  // result buffer halves
  always_ff @(posedge gclk) begin
    if (restart) begin
      claimed <= 2'b00;
      half_full <= 2'b00;
      half_late <= 2'b00;
      fill_half <= 1'b0;
      out_half <= 1'b0;
      release_half <= 1'b0;
      row_waited <= 1'b0;
    end else begin
      if (row_short)
        row_waited <= 1'b1;
      if (issue && pixel_first) begin
        claimed[fill_half] <= 1'b1;
        half_late[fill_half] <= row_first && row_waited;
        if (row_first)
          row_waited <= 1'b0;
      end
      if (issue && pixel_last)
        fill_half <= !fill_half;
      if (out_valid && out_group == group_last) begin
        half_full[out_half] <= 1'b1;
        out_half <= !out_half;
      end
      if (half_release) begin
        claimed[release_half] <= 1'b0;
        half_full[release_half] <= 1'b0;
        release_half <= !release_half;
      end
    end
  end

  // line-buffer read request
  always_ff @(posedge gclk) begin
    if (restart) begin
      lb_ce <= 4'd0;
      valid_a <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        lb_ce[b] <= issue && column_valid
                    && ((window_valid[0] && window_bank[1:0] == 2'(b))
                     || (window_valid[1] && window_bank[3:2] == 2'(b))
                     || (window_valid[2] && window_bank[5:4] == 2'(b)));
      end
      valid_a <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    lb_addr <= {input_column[4:0], group[4:2]};
    first_a <= first_tap;
    last_a <= last_tap;
    row_a <= row_first;
    mask_a <= column_valid ? window_valid : 3'b000;
    bank_a <= window_bank;
    slice_a <= group[1:0];
  end

  assign row_read = valid_a && row_a;

  // pipeline control
  always_ff @(posedge gclk) begin
    if (restart) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      valid_f <= 1'b0;
      done_g <= 1'b0;
    end else begin
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      valid_f <= valid_e;
      done_g <= valid_f && last_f;
    end
  end

  always_ff @(posedge gclk) begin
    first_b <= first_a;
    last_b <= last_a;
    mask_b <= mask_a;
    bank_b <= bank_a;
    slice_b <= slice_a;
    first_c <= first_b;
    last_c <= last_b;
    first_d <= first_c;
    last_d <= last_c;
    first_e <= first_d;
    last_e <= last_d;
    last_f <= last_e;
  end

  // rotate banks onto kernel rows, slice the group and mask padding
  for (genvar y = 0; y < 3; y++) begin : g_row
    logic [WIDE_BITS-1:0] bank_word;
    logic [LANES*8-1:0]   group_word;

    assign bank_word = lb_rdata[bank_b[2*y +: 2]];
    assign group_word = bank_word[32*slice_b +: 32];

    always_ff @(posedge gclk) begin
      window_c[y] <= mask_b[y] ? group_word : '0;
    end
  end

  // multiply
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar y = 0; y < 3; y++) begin : g_tap
      always_ff @(posedge gclk) begin
        product_d[k][y] <= $signed(tap_head[8*(3*k+y) +: 8]) * $signed(window_c[y][8*k +: 8]);
      end
    end

    // reduce in two steps
    always_ff @(posedge gclk) begin
      pair_e[k] <= 17'(product_d[k][0]) + 17'(product_d[k][1]);
      single_e[k] <= product_d[k][2];
    end

    // zero the sum between groups, so that the accumulator needs no enable
    always_ff @(posedge gclk) begin
      if (valid_e)
        sum_f[k] <= 18'(pair_e[k]) + 18'(single_e[k]);
      else
        sum_f[k] <= 18'd0;
    end

    // take the bias one cycle ahead of the first accumulation
    always_ff @(posedge gclk) begin
      if (valid_e && first_e)
        initial_value[k] <= bias_head[32*k +: 32];
    end

    // keep a copy of the first flag for each byte, so that no select net spans the array
    for (genvar b = 0; b < 4; b++) begin : g_byte
      (* keep *)
      always_ff @(posedge gclk) begin
        first_f[4*k+b] <= valid_e && first_e;
      end

      assign operand[k][8*b +: 8] = first_f[4*k+b] ? initial_value[k][8*b +: 8] : acc[k][8*b +: 8];
    end

    // accumulate: register, initial-value select and add
    always_ff @(posedge gclk) begin
      acc[k] <= operand[k] + 32'(sum_f[k]);
    end

    assign acc_word[32*k +: 32] = acc[k];
  end

  assign tap_pop = valid_c;
  assign bias_pop = valid_e && first_e;
  assign scale_pop = done_g;

  irb_requant u_requant (
    .clk        (gclk),
    .clear      (restart),
    .in_valid   (done_g),
    .acc        (acc_word),
    .scale_word (scale_head),
    .shift      (cfg.shift_depth),
    .relu       (1'b1),
    .out_valid  (out_valid),
    .result     (out_data)
  );

  // fill the result buffer by group
  always_ff @(posedge gclk) begin
    if (restart)
      out_group <= 5'd0;
    else if (out_valid)
      out_group <= (out_group == group_last) ? 5'd0 : out_group + 5'd1;
  end

  // write each slice under its own enable, because a variable part-select on the left
  // becomes a negative shift in the Yosys netlist that Verilator reads wrongly
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar g = 0; g < MAX_CEXP / LANES; g++) begin : g_slice
      always_ff @(posedge gclk) begin
        if (out_valid && out_half == 1'(h) && out_group == 5'(g))
          buffer[HALF_BITS*h + 32*g +: 32] <= out_data;
      end
    end
  end

  assign read_slice = buffer[HALF_BITS*read_half + 32*read_group +: 32];

endmodule
