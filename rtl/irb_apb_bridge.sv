// APB to core register bridge
module irb_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        core_irq
);

  // APB domain
  logic        apb_reset_n_sync;
  logic        apb_rst;
  logic        core_reset_n_seen;
  logic        core_reset_seen;
  logic        core_down;
  logic        acknowledge_sync;
  logic        irq_sync;
  logic        request;
  logic        access_open;
  logic        launch;
  logic [1:0]  settle_count;
  logic        settled;
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  // core domain
  logic        request_sync;
  logic        request_seen;
  logic        accept;
  logic        acknowledge;
  logic        capture_enable;
  logic        capture_clk;
  logic [31:0] read_data;
  logic        read_error;

  // synchronize the APB reset
  irb_sync #(.STAGES(2)) u_apb_reset_sync (
    .clk (apb_pclk),
    .d   (apb_presetn),
    .q   (apb_reset_n_sync)
  );

  assign apb_rst = !apb_reset_n_sync;

  // bring the core reset into the APB domain, from the pin and from the core
  irb_sync #(.STAGES(2)) u_core_pin_sync (
    .clk (apb_pclk),
    .d   (core_rst_n),
    .q   (core_reset_n_seen)
  );

  irb_sync #(.STAGES(2)) u_core_reset_back_sync (
    .clk (apb_pclk),
    .d   (core_rst),
    .q   (core_reset_seen)
  );

  assign core_down = apb_rst || !core_reset_n_seen || core_reset_seen;

  // bring the acknowledge and the interrupt into the APB domain
  irb_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk (apb_pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  irb_sync #(.STAGES(2)) u_irq_sync (
    .clk (apb_pclk),
    .d   (core_irq),
    .q   (irq_sync)
  );

  // hold off new requests after an APB reset
  // The reset drops the request, but a core that has already seen it can still raise and drop the
  // acknowledge up to five core cycles (4.5 ns) later. The acknowledge synchronizer shows that pulse
  // for two more edges, so a new request waits three edges before it trusts the acknowledge.
  always_ff @(posedge apb_pclk) begin
    if (apb_rst)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 2'd1;
  end

  assign settled = settle_count == 2'd3;

  // start a request once the last handshake has returned to zero
  assign access_open = apb_psel && !(apb_penable && apb_pready);
  assign launch = access_open && !request && !core_down && !acknowledge_sync && settled;

  // hold the access while the request is up
  // These registers have no reset, so an APB reset that drops the request cannot change the
  // address or data under a core that is already taking them.
  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      held_addr <= apb_paddr;
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
    end
  end

  // run the APB side of the handshake
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (request) begin
        // A late acknowledge after giving up is never taken for a later access. The next request
        // waits for core_down to clear, and the core reset holds the acknowledge low for at least
        // three APB cycles before that. The answer registers have no reset, so an acknowledge seen
        // before core_down still returns the true answer.
        if (core_down) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (acknowledge_sync) begin
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= read_error;
          apb_prdata <= read_data;
        end
      end else if (access_open && core_down) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (launch) begin
        request <= 1'b1;
      end
    end
  end

  // register the interrupt
  always_ff @(posedge apb_pclk) begin
    if (apb_rst)
      irq <= 1'b0;
    else
      irq <= irq_sync;
  end

  // synchronize the request into the core
  irb_sync #(.STAGES(2)) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // accept only a rising request
  // The request must have been seen low since the core reset ended, so a request that was
  // already up during the reset is never performed.
  assign accept = request_sync && !request_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_seen <= 1'b1;
      reg_access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      reg_access <= accept;
      acknowledge <= request_sync && (acknowledge || reg_access);
    end
  end

  // gate the access registers to the accept cycle
  assign capture_enable = accept || core_rst;

  irb_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // copy the held access into the core
  always_ff @(posedge capture_clk) begin
    reg_addr <= held_addr;
    reg_write <= held_write;
    reg_wdata <= held_wdata;
  end

  // keep the answer until the next access
  // The answer has no reset. A core reset that comes after the acknowledge has left would
  // otherwise clear it before the APB side samples it, and a read would return zero with no error.
  always_ff @(posedge core_clk) begin
    if (reg_access) begin
      read_data <= reg_rdata;
      read_error <= reg_error;
    end
  end

endmodule
