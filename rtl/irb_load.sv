// Load stream parser
module irb_load
  import irb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  cfg_t                   cfg,
  input  logic                   ld_en,
  input  logic                   cfg_start,
  // load stream
  input  logic                   ld_valid,
  output logic                   ld_ready,
  input  logic [WIDE_BITS-1:0]   ld_data,
  // block geometry
  input  logic [8:0]             row_beats,
  input  logic [9:0]             rows_used,
  input  logic [4:0]             out_cols,
  input  logic [9:0]             out_rows,
  // block state
  input  logic                   results_done,
  output logic                   pending,
  output logic                   running,
  output logic                   drop,
  output logic                   burst_open,
  output logic                   block_begin,
  output logic                   block_abort,
  output logic                   block_done,
  output logic                   ev_hdr_err,
  output logic                   ev_abort,
  output logic                   ev_done,
  // weight and parameter writes
  output logic                   wexp_we,
  output logic                   wprj_we,
  output logic                   prm_we,
  output logic [7:0]             write_addr,
  output logic [WIDE_BITS-1:0]   write_data,
  // pixel buffer towards expand
  output logic                   pixel_valid,
  output logic [2*WIDE_BITS-1:0] pixel_data,
  input  logic                   pixel_done,
  // residual writes
  output logic                   res_we,
  output logic [7:0]             res_addr,
  output logic [RES_BITS-1:0]    res_wdata,
  input  logic                   res_busy,
  output logic                   residual_row_begin,
  output logic [1:0]             residual_row_slot,
  input  logic [3:0]             residual_held,
  output logic [9:0]             residual_rows
);

  typedef enum logic [2:0] {
    S_OFF,
    S_HEAD,
    S_CHECK,
    S_WRITE,
    S_ROW,
    S_SKIP
  } state_t;

  logic gclk;

  state_t     state;
  state_t     state_next;
  logic       ready_q;
  logic       ready_next;
  logic       accept;

  logic [3:0] head_kind;
  logic       head_takeable;
  logic [3:0] hdr_kind;
  logic [7:0] hdr_start;
  logic [8:0] hdr_count;
  logic       hdr_weight;
  logic       hdr_row;
  logic       hdr_malformed;
  logic       hdr_fits;
  logic       hdr_row_ok;
  logic       hdr_takeable;

  logic [8:0] remaining;
  logic       last_beat;
  logic [7:0] next_addr;
  logic [1:0] write_kind;
  logic       write_valid;

  logic [9:0] rows_taken;
  logic       rows_left;
  logic       row_reached;
  logic       finish;
  logic       take_first_row;
  logic       take_row;
  logic       take_skip;
  logic       hdr_error;
  logic       hdr_abort;
  logic       buffer_clear;

  logic [2*WIDE_BITS-1:0] entry [2];
  logic [1:0] full;
  logic [1:0] full_seen;
  logic [1:0] landed;
  logic       pixel_write;
  logic       pixel_entry;
  logic       pixel_high;
  logic [1:0] expand_done;
  logic [1:0] residual_done;
  logic [1:0] entry_free;
  logic [1:0] full_next;
  logic       fill;
  logic       fill_next;
  logic       second_beat;
  logic       two_beats;
  logic       pixel_complete;
  logic       expand_entry;

  logic       residual_entry;
  logic [9:0] residual_row;
  logic [4:0] residual_column;
  logic [1:0] residual_word;
  logic [1:0] residual_word_last;
  logic       residual_slot_taken;
  logic       residual_row_used;
  logic       residual_column_used;
  logic [5:0] residual_index;
  logic       residual_active;
  logic       residual_need;
  logic       residual_advance;
  logic       residual_write;

  irb_clock_gate u_gate (
    .clk         (clk),
    .enable      (running || rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // handshake, closed during the core reset
  assign ld_ready = ready_q && !rst;
  assign accept = ld_valid && ld_ready;

  // a header at the head is taken only when the engine can use it
  assign rows_left = rows_taken != cfg.in_rows;
  assign head_kind = ld_data[3:0];

  always_comb begin
    case (head_kind)
      KIND_EXPAND, KIND_PROJECT, KIND_PARAM: head_takeable = !running;
      KIND_ROW:                              head_takeable = pending || (running && rows_left) || drop;
      default:                               head_takeable = 1'b1;
    endcase
  end

  // classify the captured header
  assign hdr_weight = hdr_kind == KIND_EXPAND || hdr_kind == KIND_PROJECT || hdr_kind == KIND_PARAM;
  assign hdr_row = hdr_kind == KIND_ROW;
  assign hdr_malformed = !(hdr_weight || hdr_row) || hdr_count == 9'd0;
  // START + COUNT reaches 510, so the sum and the compare take 10 bits
  assign hdr_fits = 10'(hdr_start) + 10'(hdr_count) <= 10'(SRAM_DEPTH);
  assign hdr_row_ok = hdr_count == row_beats;
  assign hdr_takeable = hdr_malformed
                        || (hdr_weight && !running)
                        || (hdr_row && (pending || (running && rows_left) || drop));

  assign finish = running && !rows_left && state != S_ROW && results_done;

  always_comb begin
    take_first_row = 1'b0;
    take_row = 1'b0;
    take_skip = 1'b0;
    hdr_error = 1'b0;
    if (state == S_CHECK && hdr_takeable) begin
      if (hdr_malformed) begin
        hdr_error = 1'b1;
        take_skip = 1'b1;
      end else if (hdr_weight) begin
        hdr_error = !hdr_fits;
        take_skip = !hdr_fits;
      end else if (drop) begin
        take_skip = 1'b1;
      end else begin
        hdr_error = !hdr_row_ok;
        take_skip = !hdr_row_ok;
        take_first_row = pending && hdr_row_ok;
        take_row = hdr_row_ok;
      end
    end
  end

  assign hdr_abort = hdr_error && (pending || (running && !finish));

  // next state of the parser
  assign last_beat = remaining == 9'd1;

  always_comb begin
    state_next = state;
    case (state)
      S_OFF: begin
        if (ld_en && accept)
          state_next = S_CHECK;
        else if (ld_en)
          state_next = S_HEAD;
      end
      S_HEAD:  if (accept) state_next = S_CHECK;
      S_CHECK: begin
        if (hdr_takeable) begin
          if (take_skip && hdr_count == 9'd0)
            state_next = S_HEAD;
          else if (take_skip)
            state_next = S_SKIP;
          else if (take_row)
            state_next = S_ROW;
          else
            state_next = S_WRITE;
        end
      end
      default: if (accept && last_beat) state_next = S_HEAD;
    endcase
    if (!ld_en)
      state_next = S_OFF;
  end

  // ready for the next cycle, so that the port is driven from a register
  assign two_beats = cfg.cin_groups > 4'd4;
  assign pixel_complete = state == S_ROW && accept && row_reached && (!two_beats || second_beat);
  assign entry_free = full & expand_done & residual_done;
  assign full_next = (full & ~entry_free) | ({fill, !fill} & {2{pixel_complete}});
  assign fill_next = fill ^ pixel_complete;

  always_comb begin
    case (state_next)
      S_OFF:   ready_next = 1'b1;
      S_HEAD:  ready_next = state == S_HEAD && ld_valid && head_takeable && !accept;
      S_WRITE,
      S_SKIP:  ready_next = 1'b1;
      S_ROW:   ready_next = !(state == S_CHECK ? (take_first_row || rows_taken < rows_used) : row_reached)
                        || !full_next[fill_next];
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_OFF;
      ready_q <= 1'b1;
    end else begin
      state <= state_next;
      ready_q <= ready_next;
    end
  end

  // header fields and burst counters
  always_ff @(posedge clk) begin
    if ((state == S_HEAD || state == S_OFF) && accept) begin
      hdr_kind <= ld_data[3:0];
      hdr_start <= ld_data[15:8];
      hdr_count <= ld_data[24:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 9'd0;
      next_addr <= 8'd0;
      write_kind <= 2'd0;
    end else if (state == S_CHECK) begin
      remaining <= hdr_count;
      next_addr <= hdr_start;
      write_kind <= hdr_kind[1:0];
    end else if (accept && state != S_OFF && state != S_HEAD) begin
      remaining <= remaining - 9'd1;
      next_addr <= next_addr + 8'd1;
    end
  end

  // weight and parameter writes, one cycle behind the beat
  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= state == S_WRITE && accept;
  end

  always_ff @(posedge clk) begin
    if (state == S_WRITE && accept)
      write_addr <= next_addr;
  end

  // capture every beat with no gate in front, the write strobes pick the ones taken
  always_ff @(posedge clk) begin
    write_data <= ld_data;
  end

  assign wexp_we = write_valid && write_kind == KIND_EXPAND[1:0];
  assign wprj_we = write_valid && write_kind == KIND_PROJECT[1:0];
  assign prm_we = write_valid && write_kind == KIND_PARAM[1:0];
  assign burst_open = state == S_WRITE || (state == S_CHECK && hdr_weight && !hdr_malformed);

  // block state: idle, pending, running, and the drop mode after an abort
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      running <= 1'b0;
      drop <= 1'b0;
      rows_taken <= 10'd0;
      row_reached <= 1'b0;
      block_begin <= 1'b0;
      block_abort <= 1'b0;
      block_done <= 1'b0;
      ev_hdr_err <= 1'b0;
      ev_abort <= 1'b0;
      ev_done <= 1'b0;
    end else begin
      block_begin <= take_first_row && !hdr_abort;
      block_abort <= hdr_abort;
      block_done <= finish;
      ev_hdr_err <= hdr_error;
      ev_abort <= hdr_abort;
      ev_done <= finish;
      if (cfg_start) begin
        pending <= 1'b1;
        drop <= 1'b0;
      end
      if (state == S_CHECK && hdr_takeable && hdr_weight)
        drop <= 1'b0;
      if (take_first_row) begin
        pending <= 1'b0;
        running <= 1'b1;
        rows_taken <= 10'd0;
      end
      if (take_row) begin
        rows_taken <= take_first_row ? 10'd1 : rows_taken + 10'd1;
        row_reached <= take_first_row || rows_taken < rows_used;
      end
      if (hdr_abort) begin
        pending <= 1'b0;
        running <= 1'b0;
        drop <= 1'b1;
      end
      if (finish)
        running <= 1'b0;
    end
  end

  // pixel buffer, two entries of one pixel each
  assign buffer_clear = rst || block_abort || block_done;

  // write a pixel beat from the captured beat one cycle after it is taken
  always_ff @(posedge clk) begin
    if (buffer_clear)
      pixel_write <= 1'b0;
    else
      pixel_write <= state == S_ROW && accept && row_reached;
    pixel_entry <= fill;
    pixel_high <= second_beat;
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    always_ff @(posedge gclk) begin
      if (pixel_write && pixel_entry == 1'(k)) begin
        if (pixel_high)
          entry[k][WIDE_BITS +: WIDE_BITS] <= write_data;
        else
          entry[k][0 +: WIDE_BITS] <= write_data;
      end
    end
  end

  // an entry can be read once its last beat has landed
  assign landed = full & full_seen;

  always_ff @(posedge clk) begin
    if (buffer_clear) begin
      full <= 2'b00;
      full_seen <= 2'b00;
      expand_done <= 2'b00;
      residual_done <= 2'b00;
      fill <= 1'b0;
      second_beat <= 1'b0;
      expand_entry <= 1'b0;
      residual_entry <= 1'b0;
    end else begin
      full <= full_next;
      full_seen <= full;
      fill <= fill_next;
      if (state == S_ROW && accept && row_reached && two_beats)
        second_beat <= !second_beat;
      if (pixel_done) begin
        expand_done[expand_entry] <= 1'b1;
        expand_entry <= !expand_entry;
      end
      if (residual_advance) begin
        residual_done[residual_entry] <= 1'b1;
        residual_entry <= !residual_entry;
      end
      for (int k = 0; k < 2; k++) begin
        if (entry_free[k]) begin
          expand_done[k] <= 1'b0;
          residual_done[k] <= 1'b0;
        end
      end
    end
  end

  assign pixel_valid = landed[expand_entry] && !expand_done[expand_entry];
  assign pixel_data = entry[expand_entry];

  // residual columns, written from the pixel buffer into the row's slot
  assign residual_index = 6'(residual_column) + 6'(cfg.pad_left) - 6'd1;
  assign residual_row_used = 11'(residual_row) + 11'(cfg.pad_top) >= 11'd1
                             && 11'(residual_row) + 11'(cfg.pad_top) <= 11'(out_rows);
  assign residual_column_used = !residual_index[5] && residual_index[4:0] < out_cols;
  assign residual_active = landed[residual_entry] && !residual_done[residual_entry];
  assign residual_need = cfg.residual && residual_row_used && residual_column_used;
  assign residual_word_last = cfg.cin_groups[2:1] - 2'd1;

  assign residual_row_begin = residual_active && residual_need && !residual_slot_taken
                              && !residual_held[residual_row[1:0]];
  assign residual_row_slot = residual_row[1:0];
  assign residual_write = residual_active && residual_need && residual_slot_taken && !res_busy;
  assign residual_advance = residual_active
                            && (!residual_need || (residual_write && residual_word == residual_word_last));

  assign res_we = residual_write;
  assign res_addr = {residual_row[1:0], residual_index[3:0], residual_word};
  assign res_wdata = entry[residual_entry][RES_BITS*residual_word +: RES_BITS];
  assign residual_rows = residual_row;

  always_ff @(posedge clk) begin
    if (buffer_clear) begin
      residual_row <= 10'd0;
      residual_column <= 5'd0;
      residual_word <= 2'd0;
      residual_slot_taken <= 1'b0;
    end else begin
      if (residual_row_begin)
        residual_slot_taken <= 1'b1;
      if (residual_write)
        residual_word <= residual_word + 2'd1;
      if (residual_advance) begin
        residual_word <= 2'd0;
        if (residual_column == cfg.in_cols - 5'd1) begin
          residual_column <= 5'd0;
          residual_row <= residual_row + 10'd1;
          residual_slot_taken <= 1'b0;
        end else begin
          residual_column <= residual_column + 5'd1;
        end
      end
    end
  end

endmodule
