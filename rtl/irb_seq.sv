// Row sequencer and slot credits
module irb_seq
  import irb_pkg::*;
(
  input  logic       clk,
  input  logic       restart,
  input  cfg_t       cfg,
  // block geometry
  output logic [4:0] out_cols,
  output logic [9:0] out_rows,
  output logic [9:0] rows_used,
  output logic [8:0] row_beats,
  // expand rows
  input  logic       expand_row_begin,
  input  logic       expand_row_done,
  output logic [3:0] slot_held,
  // depthwise rows
  input  logic       depth_row_done,
  output logic       depth_row_ready,
  output logic       depth_row_complete,
  output logic [2:0] window_valid,
  output logic [5:0] window_bank,
  // residual slots
  input  logic       residual_row_begin,
  input  logic [1:0] residual_row_slot,
  input  logic       project_row_done,
  output logic [3:0] residual_held
);

  logic [5:0]  padded_cols;
  logic [10:0] padded_rows;
  logic [10:0] reach_rows;

  logic [1:0]  expand_bank;
  logic [9:0]  rows_done;
  logic [9:0]  depth_row;
  logic [11:0] window_top;
  logic [11:0] need_raw;
  logic [9:0]  need;
  logic [9:0]  released;
  logic [11:0] release_limit;
  logic        release_step;
  logic [1:0]  project_slot;

  // derive the block geometry, the configuration is stable while busy
  always_ff @(posedge clk) begin
    padded_cols <= 6'(cfg.in_cols) + 6'(cfg.pad_left) + 6'(cfg.pad_right);
    padded_rows <= 11'(cfg.in_rows) + 11'(cfg.pad_top) + 11'(cfg.pad_bottom);
    row_beats <= cfg.cin_groups > 4'd4 ? {3'd0, cfg.in_cols, 1'b0} : {4'd0, cfg.in_cols};
  end

  always_ff @(posedge clk) begin
    if (cfg.stride2) begin
      out_cols <= 5'((padded_cols - 6'd3) >> 1) + 5'd1;
      out_rows <= 10'((padded_rows - 11'd3) >> 1) + 10'd1;
    end else begin
      out_cols <= 5'(padded_cols - 6'd2);
      out_rows <= 10'(padded_rows - 11'd2);
    end
  end

  // input rows that some window reaches
  assign reach_rows = (cfg.stride2 ? {out_rows, 1'b0} - 11'd2 : 11'(out_rows) - 11'd1)
                      + 11'd3 - 11'(cfg.pad_top);

  always_ff @(posedge clk) begin
    if (reach_rows < 11'(cfg.in_rows))
      rows_used <= reach_rows[9:0];
    else
      rows_used <= cfg.in_rows;
  end

  // expand takes a slot at the start of each row and completes it at the last write
  always_ff @(posedge clk) begin
    if (restart) begin
      expand_bank <= 2'd0;
      rows_done <= 10'd0;
    end else begin
      if (expand_row_begin)
        expand_bank <= expand_bank + 2'd1;
      if (expand_row_done)
        rows_done <= rows_done + 10'd1;
    end
  end

  // depthwise output row and its window of padded rows
  always_ff @(posedge clk) begin
    if (restart)
      depth_row <= 10'd0;
    else if (depth_row_done)
      depth_row <= depth_row + 10'd1;
  end

  assign window_top = cfg.stride2 ? {1'b0, depth_row, 1'b0} : {2'b00, depth_row};
  assign need_raw = window_top + 12'd3 - 12'(cfg.pad_top);

  always_ff @(posedge clk) begin
    if (need_raw < 12'(rows_used))
      need <= need_raw[9:0];
    else
      need <= rows_used;
    for (int y = 0; y < 3; y++) begin
      window_valid[y] <= (window_top + 12'(y) >= 12'(cfg.pad_top))
                         && (window_top + 12'(y) < 12'(cfg.in_rows) + 12'(cfg.pad_top));
      window_bank[2*y +: 2] <= 2'(window_top + 12'(y) - 12'(cfg.pad_top));
    end
  end

  // the window is complete once expand has finished its last real row
  assign depth_row_complete = rows_done >= need;

  always_ff @(posedge clk) begin
    if (restart)
      depth_row_ready <= 1'b0;
    else
      depth_row_ready <= depth_row_complete && depth_row < out_rows;
  end

  // release the rows that no later window needs, one a cycle
  assign release_limit = window_top - 12'(cfg.pad_top);
  assign release_step = !release_limit[11] && 12'(released) < release_limit && released < rows_used;

  always_ff @(posedge clk) begin
    if (restart)
      released <= 10'd0;
    else if (release_step)
      released <= released + 10'd1;
  end

  // one held flag per line-buffer slot
  always_ff @(posedge clk) begin
    if (restart) begin
      slot_held <= 4'd0;
    end else begin
      if (release_step)
        slot_held[released[1:0]] <= 1'b0;
      if (expand_row_begin)
        slot_held[expand_bank] <= 1'b1;
    end
  end

  // residual slots: held from the first write until project finishes the row
  always_ff @(posedge clk) begin
    if (restart)
      project_slot <= 2'd1 - 2'(cfg.pad_top);
    else if (project_row_done)
      project_slot <= project_slot + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      residual_held <= 4'd0;
    end else begin
      if (project_row_done && cfg.residual)
        residual_held[project_slot] <= 1'b0;
      if (residual_row_begin)
        residual_held[residual_row_slot] <= 1'b1;
    end
  end

endmodule
