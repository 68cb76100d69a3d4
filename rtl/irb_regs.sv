// Engine register file
module irb_regs (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          reg_access,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  output logic          reg_error,
  output irb_pkg::cfg_t cfg,
  output logic          cfg_start,
  output logic          ld_en,
  input  logic          st_pending,
  input  logic          st_running,
  input  logic          st_busy,
  input  logic          st_burst_open,
  input  logic          st_drop,
  input  logic          ev_done,
  input  logic          ev_hdr_err,
  input  logic          ev_abort,
  output logic          core_irq
);

  localparam logic [31:0] ID_VALUE = 32'h4952_4201;
  localparam logic [5:0] IRQ_ENABLE_RESET = 6'h3F;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_CMD = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] WORD_CHANNELS = 10'h008;
  localparam logic [9:0] WORD_GEOMETRY = 10'h009;
  localparam logic [9:0] WORD_SHIFTS = 10'h00A;

  // interrupt flag positions
  localparam int FLAG_DONE = 0;
  localparam int FLAG_HDR_ERR = 1;
  localparam int FLAG_START_ERR = 2;
  localparam int FLAG_CFG_ERR = 3;
  localparam int FLAG_BUSY_WRITE = 4;
  localparam int FLAG_ABORT = 5;

  logic [9:0]  word;
  logic        select_id;
  logic        select_ctrl;
  logic        select_cmd;
  logic        select_status;
  logic        select_irq_status;
  logic        select_irq_enable;
  logic        select_channels;
  logic        select_geometry;
  logic        select_shifts;
  logic        select_config;
  logic        write_enable;
  logic        config_write;
  logic        config_blocked;
  logic        start_write;
  logic        start_busy;
  logic        start_illegal;
  logic        config_enable;
  logic        config_clk;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;
  logic        legal;
  logic        legal_next;
  logic        channels_ok;
  logic        geometry_ok;
  logic        residual_ok;
  logic [5:0]  padded_cols;
  logic [10:0] padded_rows;
  logic [5:0]  col_span;
  logic [5:0]  last_out_col;

  // decode the word address
  assign word = reg_addr[11:2];
  assign select_id = word == WORD_ID;
  assign select_ctrl = word == WORD_CTRL;
  assign select_cmd = word == WORD_CMD;
  assign select_status = word == WORD_STATUS;
  assign select_irq_status = word == WORD_IRQ_STATUS;
  assign select_irq_enable = word == WORD_IRQ_ENABLE;
  assign select_channels = word == WORD_CHANNELS;
  assign select_geometry = word == WORD_GEOMETRY;
  assign select_shifts = word == WORD_SHIFTS;
  assign select_config = select_channels || select_geometry || select_shifts;

  assign reg_error = !(select_id || select_ctrl || select_cmd || select_status || select_irq_status
                       || select_irq_enable || select_config);

  // read mux
  always_comb begin
    reg_rdata = '0;
    if (select_id)
      reg_rdata = ID_VALUE;
    if (select_ctrl)
      reg_rdata[0] = ld_en;
    if (select_status)
      reg_rdata[4:0] = {st_drop, st_burst_open, st_running, st_pending, st_busy};
    if (select_irq_status)
      reg_rdata[5:0] = irq_status;
    if (select_irq_enable)
      reg_rdata[5:0] = irq_enable;
    if (select_channels) begin
      reg_rdata[3:0] = cfg.cin_groups;
      reg_rdata[11:8] = cfg.cexp_words;
      reg_rdata[18:16] = cfg.cout_beats;
    end
    if (select_geometry) begin
      reg_rdata[4:0] = cfg.in_cols;
      reg_rdata[17:8] = cfg.in_rows;
      reg_rdata[29:24] = {cfg.residual, cfg.pad_bottom, cfg.pad_top, cfg.pad_right, cfg.pad_left, cfg.stride2};
    end
    if (select_shifts) begin
      reg_rdata[4:0] = cfg.shift_expand;
      reg_rdata[12:8] = cfg.shift_depth;
      reg_rdata[20:16] = cfg.shift_project;
      reg_rdata[28:24] = cfg.shift_residual;
    end
  end

  // classify the write
  assign write_enable = reg_access && reg_write;
  assign config_write = write_enable && select_config && !st_busy;
  assign config_blocked = write_enable && select_config && st_busy;
  assign start_write = write_enable && select_cmd && reg_wdata[0];
  assign start_busy = start_write && (st_busy || st_burst_open);
  assign start_illegal = start_write && !start_busy && !legal;

  // control register
  always_ff @(posedge clk) begin
    if (rst)
      ld_en <= 1'b0;
    else if (write_enable && select_ctrl)
      ld_en <= reg_wdata[0];
  end

  // configuration registers, clocked only when written or in reset
  assign config_enable = config_write || rst;

  irb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg <= '0;
    end else begin
      if (select_channels) begin
        cfg.cin_groups <= reg_wdata[3:0];
        cfg.cexp_words <= reg_wdata[11:8];
        cfg.cout_beats <= reg_wdata[18:16];
      end
      if (select_geometry) begin
        cfg.in_cols <= reg_wdata[4:0];
        cfg.in_rows <= reg_wdata[17:8];
        cfg.stride2 <= reg_wdata[24];
        cfg.pad_left <= reg_wdata[25];
        cfg.pad_right <= reg_wdata[26];
        cfg.pad_top <= reg_wdata[27];
        cfg.pad_bottom <= reg_wdata[28];
        cfg.residual <= reg_wdata[29];
      end
      if (select_shifts) begin
        cfg.shift_expand <= reg_wdata[4:0];
        cfg.shift_depth <= reg_wdata[12:8];
        cfg.shift_project <= reg_wdata[20:16];
        cfg.shift_residual <= reg_wdata[28:24];
      end
    end
  end

  // check the configuration one cycle ahead
  // A start always arrives many cycles after the last configuration write, so the registered
  // verdict is current and the check stays off the start path.
  assign padded_cols = {1'b0, cfg.in_cols} + {5'd0, cfg.pad_left} + {5'd0, cfg.pad_right};
  assign padded_rows = {1'b0, cfg.in_rows} + {10'd0, cfg.pad_top} + {10'd0, cfg.pad_bottom};
  assign col_span = padded_cols - 6'd3;
  assign last_out_col = cfg.stride2 ? {1'b0, col_span[5:1]} : col_span;

  assign channels_ok = cfg.cin_groups != 4'd0 && cfg.cin_groups <= 4'd8
                       && cfg.cexp_words != 4'd0 && cfg.cexp_words <= 4'd8
                       && cfg.cout_beats != 3'd0 && cfg.cout_beats <= 3'd4;
  assign geometry_ok = cfg.in_cols != 5'd0 && cfg.in_cols <= 5'd18 && cfg.in_rows != 10'd0
                       && padded_cols >= 6'd3 && padded_rows >= 11'd3 && last_out_col <= 6'd15;
  assign residual_ok = !cfg.residual || (!cfg.stride2 && cfg.cin_groups == {cfg.cout_beats, 1'b0});
  assign legal_next = channels_ok && geometry_ok && residual_ok;

  always_ff @(posedge clk) begin
    if (rst)
      legal <= 1'b0;
    else
      legal <= legal_next;
  end

  // start pulse
  always_ff @(posedge clk) begin
    if (rst)
      cfg_start <= 1'b0;
    else
      cfg_start <= start_write && !start_busy && legal;
  end

  // collect the interrupt flags
  assign irq_set[FLAG_DONE] = ev_done;
  assign irq_set[FLAG_HDR_ERR] = ev_hdr_err;
  assign irq_set[FLAG_START_ERR] = start_busy;
  assign irq_set[FLAG_CFG_ERR] = start_illegal;
  assign irq_set[FLAG_BUSY_WRITE] = config_blocked;
  assign irq_set[FLAG_ABORT] = ev_abort;
  assign irq_clear = (write_enable && select_irq_status) ? reg_wdata[5:0] : 6'd0;

  // a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_set;
  end

  always_ff @(posedge clk) begin
    if (rst)
      irq_enable <= IRQ_ENABLE_RESET;
    else if (write_enable && select_irq_enable)
      irq_enable <= reg_wdata[5:0];
  end

  // register the interrupt so that it crosses from a single flip-flop
  always_ff @(posedge clk) begin
    if (rst)
      core_irq <= 1'b0;
    else
      core_irq <= |(irq_status & irq_enable);
  end

endmodule
