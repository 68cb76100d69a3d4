// Four-state reset check
`timescale 1ns/1ps
module fourstate_tb;

  logic         core_clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         ld_valid = 1'b0;
  logic [127:0] ld_data = '0;
  logic         res_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire          ld_ready;
  wire          res_valid;
  wire [63:0]   res_data;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire [15:0]   scan_out;
  integer       unknown = 0;
  integer       checked = 0;

  irb_top dut (.*);

  always #0.4445 core_clk = ~core_clk;
  always #2.5 apb_pclk = ~apb_pclk;

  // count unknown control outputs once both resets have acted
  task automatic sample(input string phase);
    if ((^{ld_ready, res_valid, apb_pready, apb_pslverr, irq, scan_out}) === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5)
        $display("fourstate: %s: unknown control output at %0.3f ns: ld_ready %b res_valid %b pready %b pslverr %b irq %b scan_out %h",
                 phase, $realtime, ld_ready, res_valid, apb_pready, apb_pslverr, irq, scan_out);
    end
    checked = checked + 1;
  endtask

  initial begin
    $display("fourstate: holding both resets for 20 APB cycles");
    if (!$test$plusargs("skip_reset")) begin
      repeat (20) @(posedge apb_pclk);
    end else begin
      core_rst_n = 1'bx;
      apb_presetn = 1'bx;
      repeat (20) @(posedge apb_pclk);
    end
    repeat (4) begin
      @(negedge apb_pclk);
      sample("in reset");
    end
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("fourstate: resets released, sampling for 200 core cycles");
    repeat (200) begin
      @(negedge core_clk);
      sample("after reset");
    end

    // read the ID register
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    repeat (40) begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
    end
    $display("fourstate: ID read gives %h, pready %b, pslverr %b", apb_prdata, apb_pready, apb_pslverr);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h49524201)
      unknown = unknown + 1;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (20) begin
      @(negedge core_clk);
      sample("after access");
    end

    $display("fourstate: %0d samples, %0d with an unknown control output or a bad ID read", checked, unknown);
    if (unknown != 0)
      $display("FOURSTATE FAIL");
    else
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
