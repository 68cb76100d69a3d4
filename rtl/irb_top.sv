// Bonette-IRB engine
module irb_top
  import irb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // only four lanes match the memory word layouts
  if (LANES != 4) begin : g_lanes_unsupported
    $error("irb_top supports LANES = 4 only");
  end

  localparam int RESET_COPIES = 9;
  localparam int RST_BRIDGE = 0;
  localparam int RST_REGS = 1;
  localparam int RST_LOAD = 2;
  localparam int RST_RESULT = 3;
  localparam int RST_SEQ = 4;
  localparam int RST_PARAM = 5;
  localparam int RST_EXPAND = 6;
  localparam int RST_DEPTH = 7;
  localparam int RST_PROJECT = 8;

  logic                    core_rst_n_sync;
  logic [RESET_COPIES-1:0] unit_rst;
  logic                    core_rst;

  // register file
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        core_irq;
  cfg_t        cfg;
  logic        cfg_start;
  logic        ld_en;

  // block state
  logic pending;
  logic running;
  logic drop;
  logic burst_open;
  logic busy;
  logic block_begin;
  logic block_abort;
  logic block_done;
  logic ev_hdr_err;
  logic ev_abort;
  logic ev_done;
  logic block_restart;
  logic seq_restart;
  logic param_restart;
  logic expand_restart;
  logic depth_restart;
  logic project_restart;

  // geometry
  logic [4:0] out_cols;
  logic [9:0] out_rows;
  logic [9:0] rows_used;
  logic [8:0] row_beats;

  // load writes
  logic                 load_wexp_we;
  logic                 load_wprj_we;
  logic                 load_prm_we;
  logic [7:0]           load_addr;
  logic [WIDE_BITS-1:0] load_data;

  // pixel buffer
  logic                   pixel_valid;
  logic [2*WIDE_BITS-1:0] pixel_data;
  logic                   pixel_done;

  // residual buffer
  logic                load_res_we;
  logic [7:0]          load_res_addr;
  logic [RES_BITS-1:0] load_res_wdata;
  logic                residual_row_begin;
  logic [1:0]          residual_row_slot;
  logic [3:0]          residual_held;
  logic [9:0]          residual_rows;
  logic                project_res_re;
  logic [7:0]          project_res_addr;
  logic                res_ce;
  logic                res_we;
  logic [7:0]          res_addr;
  logic [RES_BITS-1:0] res_rdata;

  // row credits
  logic [3:0] slot_held;
  logic       expand_row_begin;
  logic       expand_row_done;
  logic       depth_row_done;
  logic       depth_row_ready;
  logic       depth_row_complete;
  logic       depth_row_wait;
  logic       depth_row_read;
  logic [2:0] window_valid;
  logic [5:0] window_bank;
  logic       project_row_done;

  // weight macros
  logic                 expand_weight_ce;
  logic [7:0]           expand_weight_addr;
  logic [WIDE_BITS-1:0] wexp_rdata;
  logic                 project_weight_ce;
  logic [7:0]           project_weight_addr;
  logic [WIDE_BITS-1:0] wprj_rdata;

  // parameter macro
  logic                 prm_ce;
  logic                 prm_we;
  logic [7:0]           prm_addr;
  logic [WIDE_BITS-1:0] prm_wdata;
  logic [WIDE_BITS-1:0] prm_rdata;
  logic [WIDE_BITS-1:0] expand_bias, expand_scale;
  logic [WIDE_BITS-1:0] project_bias, project_scale;
  logic [WIDE_BITS-1:0] depth_bias, depth_scale;
  logic [95:0]          depth_tap;
  logic [2:0]           expand_bias_count, expand_scale_count;
  logic [2:0]           project_bias_count, project_scale_count;
  logic [2:0]           depth_bias_count, depth_scale_count, depth_tap_count;
  logic                 expand_bias_pop, expand_scale_pop;
  logic                 project_bias_pop, project_scale_pop;
  logic                 depth_bias_pop, depth_scale_pop, depth_tap_pop;

  // line buffer
  logic [3:0]           expand_lb_we;
  logic [7:0]           expand_lb_addr;
  logic [WIDE_BITS-1:0] expand_lb_wdata;
  logic [3:0]           depth_lb_ce;
  logic [7:0]           depth_lb_addr;
  logic [WIDE_BITS-1:0] lb_rdata [4];

  // depthwise to project
  logic [1:0]         half_full;
  logic [1:0]         half_starved;
  logic               half_release;
  logic               read_half;
  logic [4:0]         read_group;
  logic [LANES*8-1:0] read_slice;
  logic               project_wait;

  // results
  logic                beat_push;
  logic [RES_BITS-1:0] beat_data;
  logic                beat_taken;
  logic                result_empty;
  logic                project_done;

  // assertion state
  logic [2:0] row_latency;
  logic       sustained_shape;

  // core reset synchronizer, two stages here and the third repeated below
  irb_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  // repeat the third stage for each unit, so that no reset net spans the die
  for (genvar u = 0; u < RESET_COPIES; u++) begin : g_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      unit_rst[u] <= !core_rst_n_sync;
    end
  end

  assign core_rst = unit_rst[RST_BRIDGE];

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  irb_apb_bridge u_apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .core_irq    (core_irq)
  );

  assign busy = pending || running || !result_empty;

  irb_regs u_regs (
    .clk           (core_clk),
    .rst           (unit_rst[RST_REGS]),
    .scan_en       (scan_en),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .cfg           (cfg),
    .cfg_start     (cfg_start),
    .ld_en         (ld_en),
    .st_pending    (pending),
    .st_running    (running),
    .st_busy       (busy),
    .st_burst_open (burst_open),
    .st_drop       (drop),
    .ev_done       (ev_done),
    .ev_hdr_err    (ev_hdr_err),
    .ev_abort      (ev_abort),
    .core_irq      (core_irq)
  );

  // units restart at reset, at the start of a block and after its end
  assign block_restart = block_begin || block_abort || block_done;
  assign seq_restart = unit_rst[RST_SEQ] || block_restart;
  assign param_restart = unit_rst[RST_PARAM] || block_restart;
  assign expand_restart = unit_rst[RST_EXPAND] || block_restart;
  assign depth_restart = unit_rst[RST_DEPTH] || block_restart;
  assign project_restart = unit_rst[RST_PROJECT] || block_restart;

  irb_load u_load (
    .clk                (core_clk),
    .rst                (unit_rst[RST_LOAD]),
    .scan_en            (scan_en),
    .cfg                (cfg),
    .ld_en              (ld_en),
    .cfg_start          (cfg_start),
    .ld_valid           (ld_valid),
    .ld_ready           (ld_ready),
    .ld_data            (ld_data),
    .row_beats          (row_beats),
    .rows_used          (rows_used),
    .out_cols           (out_cols),
    .out_rows           (out_rows),
    .results_done       (project_done && result_empty),
    .pending            (pending),
    .running            (running),
    .drop               (drop),
    .burst_open         (burst_open),
    .block_begin        (block_begin),
    .block_abort        (block_abort),
    .block_done         (block_done),
    .ev_hdr_err         (ev_hdr_err),
    .ev_abort           (ev_abort),
    .ev_done            (ev_done),
    .wexp_we            (load_wexp_we),
    .wprj_we            (load_wprj_we),
    .prm_we             (load_prm_we),
    .write_addr         (load_addr),
    .write_data         (load_data),
    .pixel_valid        (pixel_valid),
    .pixel_data         (pixel_data),
    .pixel_done         (pixel_done),
    .res_we             (load_res_we),
    .res_addr           (load_res_addr),
    .res_wdata          (load_res_wdata),
    .res_busy           (project_res_re),
    .residual_row_begin (residual_row_begin),
    .residual_row_slot  (residual_row_slot),
    .residual_held      (residual_held),
    .residual_rows      (residual_rows)
  );

  irb_seq u_seq (
    .clk                (core_clk),
    .restart            (seq_restart),
    .cfg                (cfg),
    .out_cols           (out_cols),
    .out_rows           (out_rows),
    .rows_used          (rows_used),
    .row_beats          (row_beats),
    .expand_row_begin   (expand_row_begin),
    .expand_row_done    (expand_row_done),
    .slot_held          (slot_held),
    .depth_row_done     (depth_row_done),
    .depth_row_ready    (depth_row_ready),
    .depth_row_complete (depth_row_complete),
    .window_valid       (window_valid),
    .window_bank        (window_bank),
    .residual_row_begin (residual_row_begin),
    .residual_row_slot  (residual_row_slot),
    .project_row_done   (project_row_done),
    .residual_held      (residual_held)
  );

  irb_param_port u_param (
    .clk                 (core_clk),
    .restart             (param_restart),
    .enable              (running || param_restart),
    .scan_en             (scan_en),
    .running             (running),
    .cfg                 (cfg),
    .load_we             (load_prm_we),
    .load_addr           (load_addr),
    .load_wdata          (load_data),
    .prm_ce              (prm_ce),
    .prm_we              (prm_we),
    .prm_addr            (prm_addr),
    .prm_wdata           (prm_wdata),
    .prm_rdata           (prm_rdata),
    .expand_bias         (expand_bias),
    .expand_bias_count   (expand_bias_count),
    .expand_bias_pop     (expand_bias_pop),
    .expand_scale        (expand_scale),
    .expand_scale_count  (expand_scale_count),
    .expand_scale_pop    (expand_scale_pop),
    .project_bias        (project_bias),
    .project_bias_count  (project_bias_count),
    .project_bias_pop    (project_bias_pop),
    .project_scale       (project_scale),
    .project_scale_count (project_scale_count),
    .project_scale_pop   (project_scale_pop),
    .depth_bias          (depth_bias),
    .depth_bias_count    (depth_bias_count),
    .depth_bias_pop      (depth_bias_pop),
    .depth_scale         (depth_scale),
    .depth_scale_count   (depth_scale_count),
    .depth_scale_pop     (depth_scale_pop),
    .depth_tap           (depth_tap),
    .depth_tap_count     (depth_tap_count),
    .depth_tap_pop       (depth_tap_pop)
  );

  irb_expand u_expand (
    .clk          (core_clk),
    .restart      (expand_restart),
    .enable       (running || expand_restart),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_done   (pixel_done),
    .slot_held    (slot_held),
    .row_begin    (expand_row_begin),
    .row_done     (expand_row_done),
    .weight_ce    (expand_weight_ce),
    .weight_addr  (expand_weight_addr),
    .weight_rdata (wexp_rdata),
    .bias_head    (expand_bias),
    .bias_count   (expand_bias_count),
    .bias_pop     (expand_bias_pop),
    .scale_head   (expand_scale),
    .scale_count  (expand_scale_count),
    .scale_pop    (expand_scale_pop),
    .lb_we        (expand_lb_we),
    .lb_addr      (expand_lb_addr),
    .lb_wdata     (expand_lb_wdata)
  );

  irb_depthwise u_depthwise (
    .clk          (core_clk),
    .restart      (depth_restart),
    .enable       (running || depth_restart),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .out_cols     (out_cols),
    .row_ready    (depth_row_ready),
    .window_valid (window_valid),
    .window_bank  (window_bank),
    .row_done     (depth_row_done),
    .row_wait     (depth_row_wait),
    .row_read     (depth_row_read),
    .lb_ce        (depth_lb_ce),
    .lb_addr      (depth_lb_addr),
    .lb_rdata     (lb_rdata),
    .bias_head    (depth_bias),
    .bias_count   (depth_bias_count),
    .bias_pop     (depth_bias_pop),
    .scale_head   (depth_scale),
    .scale_count  (depth_scale_count),
    .scale_pop    (depth_scale_pop),
    .tap_head     (depth_tap),
    .tap_count    (depth_tap_count),
    .tap_pop      (depth_tap_pop),
    .read_half    (read_half),
    .read_group   (read_group),
    .read_slice   (read_slice),
    .half_full    (half_full),
    .half_starved    (half_starved),
    .half_release (half_release)
  );

  irb_project u_project (
    .clk            (core_clk),
    .restart        (project_restart),
    .enable         (running || project_restart),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .out_cols       (out_cols),
    .out_rows       (out_rows),
    .half_full      (half_full),
    .half_release   (half_release),
    .read_half      (read_half),
    .read_group     (read_group),
    .read_slice     (read_slice),
    .wait_depthwise (project_wait),
    .weight_ce      (project_weight_ce),
    .weight_addr    (project_weight_addr),
    .weight_rdata   (wprj_rdata),
    .bias_head      (project_bias),
    .bias_count     (project_bias_count),
    .bias_pop       (project_bias_pop),
    .scale_head     (project_scale),
    .scale_count    (project_scale_count),
    .scale_pop      (project_scale_pop),
    .residual_rows  (residual_rows),
    .res_re         (project_res_re),
    .res_addr       (project_res_addr),
    .res_rdata      (res_rdata),
    .row_done       (project_row_done),
    .beat_push      (beat_push),
    .beat_data      (beat_data),
    .beat_taken     (beat_taken),
    .all_done       (project_done)
  );

  irb_result u_result (
    .clk        (core_clk),
    .rst        (unit_rst[RST_RESULT]),
    .scan_en    (scan_en),
    .push       (beat_push),
    .push_data  (beat_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .beat_taken (beat_taken),
    .empty      (result_empty)
  );

  // expand weights: loads between blocks, expand reads during a block
  irb_sram_256x128 u_wexp (
    .clk   (core_clk),
    .ce    (load_wexp_we || expand_weight_ce),
    .we    (load_wexp_we),
    .addr  (load_wexp_we ? load_addr : expand_weight_addr),
    .wdata (load_data),
    .rdata (wexp_rdata)
  );

  // project weights
  irb_sram_256x128 u_wprj (
    .clk   (core_clk),
    .ce    (load_wprj_we || project_weight_ce),
    .we    (load_wprj_we),
    .addr  (load_wprj_we ? load_addr : project_weight_addr),
    .wdata (load_data),
    .rdata (wprj_rdata)
  );

  // taps, biases, scales and bounds
  irb_sram_256x128 u_prm (
    .clk   (core_clk),
    .ce    (prm_ce),
    .we    (prm_we),
    .addr  (prm_addr),
    .wdata (prm_wdata),
    .rdata (prm_rdata)
  );

  // residual rows: a project read wins, the load write waits a cycle
  assign res_ce = project_res_re || load_res_we;
  assign res_we = load_res_we && !project_res_re;
  assign res_addr = project_res_re ? project_res_addr : load_res_addr;

  irb_sram_256x64 u_res (
    .clk   (core_clk),
    .ce    (res_ce),
    .we    (res_we),
    .addr  (res_addr),
    .wdata (load_res_wdata),
    .rdata (res_rdata)
  );

  // line-buffer banks: expand writes, depthwise reads
  irb_sram_256x128 u_lb0 (
    .clk   (core_clk),
    .ce    (expand_lb_we[0] || depth_lb_ce[0]),
    .we    (expand_lb_we[0]),
    .addr  (expand_lb_we[0] ? expand_lb_addr : depth_lb_addr),
    .wdata (expand_lb_wdata),
    .rdata (lb_rdata[0])
  );

  irb_sram_256x128 u_lb1 (
    .clk   (core_clk),
    .ce    (expand_lb_we[1] || depth_lb_ce[1]),
    .we    (expand_lb_we[1]),
    .addr  (expand_lb_we[1] ? expand_lb_addr : depth_lb_addr),
    .wdata (expand_lb_wdata),
    .rdata (lb_rdata[1])
  );

  irb_sram_256x128 u_lb2 (
    .clk   (core_clk),
    .ce    (expand_lb_we[2] || depth_lb_ce[2]),
    .we    (expand_lb_we[2]),
    .addr  (expand_lb_we[2] ? expand_lb_addr : depth_lb_addr),
    .wdata (expand_lb_wdata),
    .rdata (lb_rdata[2])
  );

  irb_sram_256x128 u_lb3 (
    .clk   (core_clk),
    .ce    (expand_lb_we[3] || depth_lb_ce[3]),
    .we    (expand_lb_we[3]),
    .addr  (expand_lb_we[3] ? expand_lb_addr : depth_lb_addr),
    .wdata (expand_lb_wdata),
    .rdata (lb_rdata[3])
  );

  // no line-buffer bank is read and written in one cycle
  assert property (@(posedge core_clk) disable iff (expand_restart || depth_restart) (expand_lb_we & depth_lb_ce) == 4'd0);

  // count the cycles from the last write of a row that depthwise waits for to its first read
  always_ff @(posedge core_clk) begin
    if (seq_restart)
      row_latency <= 3'd0;
    else if (expand_row_done && depth_row_wait)
      row_latency <= 3'd1;
    else if (row_latency != 3'd0) begin
      if (depth_row_read || (row_latency == 3'd1 && !depth_row_complete))
        row_latency <= 3'd0;
      else if (row_latency != 3'd7)
        row_latency <= row_latency + 3'd1;
    end
  end

  assert property (@(posedge core_clk) disable iff (seq_restart) row_latency <= 3'd5);

  // in the sustained shape project waits only for a pixel that depthwise could not start for lack of rows
  assign sustained_shape = cfg.cin_groups == 4'd8 && cfg.cexp_words == 4'd8 && cfg.cout_beats == 3'd4;

  assert property (@(posedge core_clk) disable iff (core_rst || seq_restart)
                   !(project_wait && sustained_shape) || half_starved[read_half]);

  // neither stream moves inside the reset window
  assert property (@(posedge core_clk) !unit_rst[RST_LOAD] || !(ld_valid && ld_ready));
  assert property (@(posedge core_clk) !unit_rst[RST_RESULT] || !(res_valid && res_ready));

endmodule
