// Parameter macro port
module irb_param_port
  import irb_pkg::*;
(
  input  logic                 clk,
  input  logic                 restart,
  input  logic                 enable,
  input  logic                 scan_en,
  input  logic                 running,
  input  cfg_t                 cfg,
  // load writes
  input  logic                 load_we,
  input  logic [7:0]           load_addr,
  input  logic [WIDE_BITS-1:0] load_wdata,
  // macro
  output logic                 prm_ce,
  output logic                 prm_we,
  output logic [7:0]           prm_addr,
  output logic [WIDE_BITS-1:0] prm_wdata,
  input  logic [WIDE_BITS-1:0] prm_rdata,
  // expand queues
  output logic [WIDE_BITS-1:0] expand_bias,
  output logic [2:0]           expand_bias_count,
  input  logic                 expand_bias_pop,
  output logic [WIDE_BITS-1:0] expand_scale,
  output logic [2:0]           expand_scale_count,
  input  logic                 expand_scale_pop,
  // project queues
  output logic [WIDE_BITS-1:0] project_bias,
  output logic [2:0]           project_bias_count,
  input  logic                 project_bias_pop,
  output logic [WIDE_BITS-1:0] project_scale,
  output logic [2:0]           project_scale_count,
  input  logic                 project_scale_pop,
  // depthwise queues
  output logic [WIDE_BITS-1:0] depth_bias,
  output logic [2:0]           depth_bias_count,
  input  logic                 depth_bias_pop,
  output logic [WIDE_BITS-1:0] depth_scale,
  output logic [2:0]           depth_scale_count,
  input  logic                 depth_scale_pop,
  output logic [95:0]          depth_tap,
  output logic [2:0]           depth_tap_count,
  input  logic                 depth_tap_pop
);

  localparam int BIAS_DEPTH = 2;
  localparam int SCALE_DEPTH = 3;
  localparam int TAP_DEPTH = 4;

  localparam logic [2:0] ITEM_BIAS = 3'd0;
  localparam logic [2:0] ITEM_SCALE = 3'd1;
  localparam logic [2:0] ITEM_TAP0 = 3'd2;
  localparam logic [2:0] ITEM_TAP2 = 3'd4;

  logic gclk;

  logic [4:0] group_last;
  logic [2:0] output_last;

  logic       expand_req, project_req, depth_req;
  logic [7:0] expand_req_addr, project_req_addr, depth_req_addr;
  logic       expand_req_scale, project_req_scale;
  logic [2:0] depth_req_item;
  logic       expand_grant, project_grant, depth_grant;

  logic       expand_next_scale, project_next_scale;
  logic [2:0] depth_next_item;
  logic [4:0] expand_group, depth_group;
  logic [2:0] project_group;
  logic [7:0] depth_tap_base;

  logic [2:0] expand_bias_tokens, expand_scale_tokens;
  logic [2:0] project_bias_tokens, project_scale_tokens;
  logic [2:0] depth_bias_tokens, depth_scale_tokens, depth_tap_tokens;

  logic expand_free, project_free, depth_free;
  logic expand_make, project_make, depth_make;
  logic depth_token;

  logic       return_expand, return_project, return_depth;
  logic       return_expand_scale, return_project_scale;
  logic [2:0] return_depth_item;

  irb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign group_last = {cfg.cexp_words[2:0] - 3'd1, 2'b11};
  assign output_last = {cfg.cout_beats[1:0] - 2'd1, 1'b1};

  // arbitrate: load, expand, project, depthwise
  assign expand_grant = expand_req && !load_we;
  assign project_grant = project_req && !load_we && !expand_req;
  assign depth_grant = depth_req && !load_we && !expand_req && !project_req;

  assign prm_ce = load_we || expand_req || project_req || depth_req;
  assign prm_we = load_we;
  assign prm_wdata = load_wdata;

  always_comb begin
    if (load_we)
      prm_addr = load_addr;
    else if (expand_req)
      prm_addr = expand_req_addr;
    else if (project_req)
      prm_addr = project_req_addr;
    else
      prm_addr = depth_req_addr;
  end

  // expand fetch: bias and scale word of each group in turn
  assign expand_free = !expand_req || expand_grant;
  assign expand_make = expand_free && running && !restart
                       && (expand_next_scale ? expand_scale_tokens != 3'd0 : expand_bias_tokens != 3'd0);

  always_ff @(posedge gclk) begin
    if (restart) begin
      expand_req <= 1'b0;
      expand_next_scale <= 1'b0;
      expand_group <= 5'd0;
    end else if (expand_free) begin
      expand_req <= expand_make;
      if (expand_make) begin
        expand_next_scale <= !expand_next_scale;
        if (expand_next_scale)
          expand_group <= (expand_group == group_last) ? 5'd0 : expand_group + 5'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (expand_free) begin
      expand_req_addr <= 8'(PRM_EXPAND_BASE) + {2'b00, expand_group, expand_next_scale};
      expand_req_scale <= expand_next_scale;
    end
  end

  always_ff @(posedge gclk) begin
    if (restart) begin
      expand_bias_tokens <= 3'(BIAS_DEPTH);
      expand_scale_tokens <= 3'(SCALE_DEPTH);
    end else begin
      expand_bias_tokens <= expand_bias_tokens - 3'(expand_make && !expand_next_scale) + 3'(expand_bias_pop);
      expand_scale_tokens <= expand_scale_tokens - 3'(expand_make && expand_next_scale) + 3'(expand_scale_pop);
    end
  end

  // project fetch: bias and scale word of each output group in turn
  assign project_free = !project_req || project_grant;
  assign project_make = project_free && running && !restart
                        && (project_next_scale ? project_scale_tokens != 3'd0 : project_bias_tokens != 3'd0);

  always_ff @(posedge gclk) begin
    if (restart) begin
      project_req <= 1'b0;
      project_next_scale <= 1'b0;
      project_group <= 3'd0;
    end else if (project_free) begin
      project_req <= project_make;
      if (project_make) begin
        project_next_scale <= !project_next_scale;
        if (project_next_scale)
          project_group <= (project_group == output_last) ? 3'd0 : project_group + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (project_free) begin
      project_req_addr <= 8'(PRM_PROJECT_BASE) + {4'b0000, project_group, project_next_scale};
      project_req_scale <= project_next_scale;
    end
  end

  always_ff @(posedge gclk) begin
    if (restart) begin
      project_bias_tokens <= 3'(BIAS_DEPTH);
      project_scale_tokens <= 3'(SCALE_DEPTH);
    end else begin
      project_bias_tokens <= project_bias_tokens - 3'(project_make && !project_next_scale) + 3'(project_bias_pop);
      project_scale_tokens <= project_scale_tokens - 3'(project_make && project_next_scale) + 3'(project_scale_pop);
    end
  end

  // depthwise fetch: bias, scale and three tap words of each group in turn
  assign depth_free = !depth_req || depth_grant;

  always_comb begin
    case (depth_next_item)
      ITEM_BIAS:  depth_token = depth_bias_tokens != 3'd0;
      ITEM_SCALE: depth_token = depth_scale_tokens != 3'd0;
      default:    depth_token = depth_tap_tokens != 3'd0;
    endcase
  end

  assign depth_make = depth_free && running && !restart && depth_token;

  always_ff @(posedge gclk) begin
    if (restart) begin
      depth_req <= 1'b0;
      depth_next_item <= ITEM_BIAS;
      depth_group <= 5'd0;
      depth_tap_base <= 8'd0;
    end else if (depth_free) begin
      depth_req <= depth_make;
      if (depth_make) begin
        if (depth_next_item == ITEM_TAP2) begin
          depth_next_item <= ITEM_BIAS;
          if (depth_group == group_last) begin
            depth_group <= 5'd0;
            depth_tap_base <= 8'd0;
          end else begin
            depth_group <= depth_group + 5'd1;
            depth_tap_base <= depth_tap_base + 8'd3;
          end
        end else begin
          depth_next_item <= depth_next_item + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (depth_free) begin
      case (depth_next_item)
        ITEM_BIAS:  depth_req_addr <= 8'(PRM_DEPTH_BASE) + {2'b00, depth_group, 1'b0};
        ITEM_SCALE: depth_req_addr <= 8'(PRM_DEPTH_BASE) + {2'b00, depth_group, 1'b1};
        default:    depth_req_addr <= depth_tap_base + 8'(depth_next_item - ITEM_TAP0);
      endcase
      depth_req_item <= depth_next_item;
    end
  end

  always_ff @(posedge gclk) begin
    if (restart) begin
      depth_bias_tokens <= 3'(BIAS_DEPTH);
      depth_scale_tokens <= 3'(SCALE_DEPTH);
      depth_tap_tokens <= 3'(TAP_DEPTH);
    end else begin
      depth_bias_tokens <= depth_bias_tokens - 3'(depth_make && depth_next_item == ITEM_BIAS)
                           + 3'(depth_bias_pop);
      depth_scale_tokens <= depth_scale_tokens - 3'(depth_make && depth_next_item == ITEM_SCALE)
                            + 3'(depth_scale_pop);
      depth_tap_tokens <= depth_tap_tokens - 3'(depth_make && depth_next_item >= ITEM_TAP0)
                          + 3'(depth_tap_pop);
    end
  end

  // read data arrives the cycle after the grant
  always_ff @(posedge gclk) begin
    if (restart) begin
      return_expand <= 1'b0;
      return_project <= 1'b0;
      return_depth <= 1'b0;
    end else begin
      return_expand <= expand_grant;
      return_project <= project_grant;
      return_depth <= depth_grant;
    end
  end

  always_ff @(posedge gclk) begin
    return_expand_scale <= expand_req_scale;
    return_project_scale <= project_req_scale;
    return_depth_item <= depth_req_item;
  end

  // parameter queues
  irb_queue #(
    .WIDTH (WIDE_BITS),
    .DEPTH (BIAS_DEPTH)
  ) u_expand_bias (
    .clk       (gclk),
    .clear     (restart),
    .push      (return_expand && !return_expand_scale),
    .push_data (prm_rdata),
    .pop       (expand_bias_pop),
    .head      (expand_bias),
    .count     (expand_bias_count)
  );

  irb_queue #(
    .WIDTH (WIDE_BITS),
    .DEPTH (SCALE_DEPTH)
  ) u_expand_scale (
    .clk       (gclk),
    .clear     (restart),
    .push      (return_expand && return_expand_scale),
    .push_data (prm_rdata),
    .pop       (expand_scale_pop),
    .head      (expand_scale),
    .count     (expand_scale_count)
  );

  irb_queue #(
    .WIDTH (WIDE_BITS),
    .DEPTH (BIAS_DEPTH)
  ) u_project_bias (
    .clk       (gclk),
    .clear     (restart),
    .push      (return_project && !return_project_scale),
    .push_data (prm_rdata),
    .pop       (project_bias_pop),
    .head      (project_bias),
    .count     (project_bias_count)
  );

  irb_queue #(
    .WIDTH (WIDE_BITS),
    .DEPTH (SCALE_DEPTH)
  ) u_project_scale (
    .clk       (gclk),
    .clear     (restart),
    .push      (return_project && return_project_scale),
    .push_data (prm_rdata),
    .pop       (project_scale_pop),
    .head      (project_scale),
    .count     (project_scale_count)
  );

  irb_queue #(
    .WIDTH (WIDE_BITS),
    .DEPTH (BIAS_DEPTH)
  ) u_depth_bias (
    .clk       (gclk),
    .clear     (restart),
    .push      (return_depth && return_depth_item == ITEM_BIAS),
    .push_data (prm_rdata),
    .pop       (depth_bias_pop),
    .head      (depth_bias),
    .count     (depth_bias_count)
  );

  irb_queue #(
    .WIDTH (WIDE_BITS),
    .DEPTH (SCALE_DEPTH)
  ) u_depth_scale (
    .clk       (gclk),
    .clear     (restart),
    .push      (return_depth && return_depth_item == ITEM_SCALE),
    .push_data (prm_rdata),
    .pop       (depth_scale_pop),
    .head      (depth_scale),
    .count     (depth_scale_count)
  );

  irb_queue #(
    .WIDTH (96),
    .DEPTH (TAP_DEPTH)
  ) u_depth_tap (
    .clk       (gclk),
    .clear     (restart),
    .push      (return_depth && return_depth_item >= ITEM_TAP0),
    .push_data (prm_rdata[95:0]),
    .pop       (depth_tap_pop),
    .head      (depth_tap),
    .count     (depth_tap_count)
  );

endmodule
