// Scan shift check
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
`ifndef SCAN_CYCLES
  `define SCAN_CYCLES 1400
`endif
  localparam int CYCLES = `SCAN_CYCLES;

  logic         core_clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;
  wire          ld_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  logic         sent [CHAINS][CYCLES];
  logic         seen [CHAINS][CYCLES];
  integer       failures = 0;
  integer       total = 0;

  irb_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .ld_valid    (1'b0),
    .ld_ready    (ld_ready),
    .ld_data     (128'd0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both clocks at the 250 MHz shift rate, in phase
  always #2.0 core_clk = ~core_clk;
  always #2.0 apb_pclk = ~apb_pclk;

  initial begin
    integer cycle;
    integer chain;
    integer length;
    integer polarity;
    integer bad;
    $display("scan_shift: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // drive a random pattern and record what leaves each chain
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = $urandom_range(1, 0);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 200 == 0)
        $display("scan_shift: cycle %0d", cycle);
    end

    // a chain of N flops gives its first known bit N cycles after the first bit went in
    for (chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (cycle = 1; cycle < CYCLES && length < 0; cycle++) begin
        if (seen[chain][cycle] !== 1'bx)
          length = cycle;
      end
      if (length < 0 || length > CYCLES - 64) begin
        $display("scan_shift: chain %0d never gives a known bit", chain);
        failures = failures + 1;
        continue;
      end
      polarity = seen[chain][length] ^ sent[chain][0];
      if ($test$plusargs("trace"))
        for (cycle = length; cycle < length + 24; cycle++)
          $display("scan_shift: chain %0d cycle %0d sent %b seen %b", chain, cycle, sent[chain][cycle - length], seen[chain][cycle]);
      bad = 0;
      for (cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ polarity[0]))
          bad = bad + 1;
      end
      $display("scan_shift: chain %0d: %0d flops, %s, %0d of %0d bits wrong", chain, length,
               polarity ? "inverted" : "upright", bad, CYCLES - length);
      total = total + length;
      if (bad != 0)
        failures = failures + 1;
    end

    $display("SCAN_FLOPS_ON_CHAINS %0d", total);
    if (failures != 0)
      $display("SCAN_SHIFT FAIL: %0d chains", failures);
    else
      $display("SCAN_SHIFT PASS");
    $finish;
  end

endmodule
