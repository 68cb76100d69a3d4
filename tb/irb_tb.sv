// Bonette-IRB top-level testbench
`timescale 1ns / 1ps

module irb_tb;

  // register addresses
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_CMD        = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_CHANNELS   = 12'h020;
  localparam logic [11:0] REG_GEOMETRY   = 12'h024;
  localparam logic [11:0] REG_SHIFTS     = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4952_4201;

  // STATUS bits
  localparam logic [31:0] ST_BUSY       = 32'h01;
  localparam logic [31:0] ST_PENDING    = 32'h02;
  localparam logic [31:0] ST_RUNNING    = 32'h04;
  localparam logic [31:0] ST_BURST_OPEN = 32'h08;
  localparam logic [31:0] ST_DROP       = 32'h10;
  localparam logic [31:0] ST_STATE      = 32'h07;

  // interrupt flags
  localparam logic [31:0] FLAG_DONE       = 32'h01;
  localparam logic [31:0] FLAG_HDR_ERR    = 32'h02;
  localparam logic [31:0] FLAG_START_ERR  = 32'h04;
  localparam logic [31:0] FLAG_CFG_ERR    = 32'h08;
  localparam logic [31:0] FLAG_BUSY_WRITE = 32'h10;
  localparam logic [31:0] FLAG_ABORT      = 32'h20;
  localparam logic [31:0] FLAG_ALL        = 32'h3F;

  // writable bits of the configuration registers
  localparam logic [31:0] CHANNELS_MASK = 32'h0007_0F0F;
  localparam logic [31:0] GEOMETRY_MASK = 32'h3F03_FF1F;
  localparam logic [31:0] SHIFTS_MASK   = 32'h1F1F_1F1F;

  // header kinds
  localparam int KIND_EXPAND  = 1;
  localparam int KIND_PROJECT = 2;
  localparam int KIND_PARAM   = 3;
  localparam int KIND_ROW     = 4;

  // result stream ready modes
  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;

  localparam int LOAD_MAX = 32768;
  localparam int RESULT_MAX = 16384;
  localparam int APB_TIMEOUT = 64;
  localparam realtime APB_HALF_NS = 2.5;
  localparam realtime APB_PERIOD_NS = 5.0;
  localparam int CYCLES_PER_PIXEL_LIMIT = 310;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [127:0] ld_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  irb_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // one block as written by the reference model
  class test_case;
    string name;
    bit [31:0] channels;
    bit [31:0] geometry;
    bit [31:0] shifts;
    int load_beats;
    int weight_beats;
    int result_beats;
    int row_length;
    bit [127:0] load[];
    bit [63:0] result[];
  endclass

  string test_name = "";
  int unsigned seed = 1;
  realtime core_period_ns = 0.889;
  longint core_cycle = 0;
  longint watchdog_cycle = 64'd4_000_000;

  // load source
  bit [127:0] ld_mem [LOAD_MAX];
  int ld_count = 0;
  int ld_index = 0;
  int ld_limit = 0;
  int ld_gap_percent = 0;
  bit ld_gap_phases = 1'b0;
  bit [31:0] ld_random = 32'h1234_5679;
  bit [31:0] build_random = 32'h2468_ace1;
  longint first_ld_cycle = -1;
  longint last_ld_cycle = -1;

  // result sink
  bit [63:0] res_mem [RESULT_MAX];
  int res_count = 0;
  int res_index = 0;
  string res_block_name [$];
  int res_block_end [$];
  int ready_mode = READY_LOW;
  int res_gap_percent = 0;
  int res_stop_at = 32'h7FFF_FFFF;
  bit res_gap_phases = 1'b0;
  bit [31:0] res_random = 32'h9abc_def1;
  longint last_res_cycle = -1;
  bit res_offer_pending = 1'b0;
  bit [63:0] res_offer_data = '0;

  // core reset window
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_window = 1'b0;
  bit core_live = 1'b0;
  int grace_ld_beats = 0;
  int grace_res_beats = 0;
  int window_ld_offers = 0;
  realtime core_rise_time = 0.0;

  // APB reset window
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_window = 1'b0;
  bit apb_live = 1'b0;
  realtime apb_setup_time = 0.0;

  // report a failure and stop
  function automatic void fail(string message);
    $display("BENCH FAIL: %s: %s (at %0t)", test_name, message, $realtime);
    $fatal(1, "%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic bit [31:0] next_random(inout bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [127:0] random_beat(inout bit [31:0] state);
    return {next_random(state), next_random(state), next_random(state), next_random(state)};
  endfunction

  // clocks
  initial begin
    realtime high_ns;
    realtime low_ns;
    if ($value$plusargs("period_ns=%f", core_period_ns) == 0)
      core_period_ns = 0.889;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // run the APB clock at an odd phase to the core clock
  initial begin
    #1.337;
    forever begin
      #(APB_HALF_NS) apb_pclk = 1'b1;
      #(APB_HALF_NS) apb_pclk = 1'b0;
    end
  end

  // geometry of a configuration
  function automatic int in_cols_of(bit [31:0] geometry);
    return int'(geometry[4:0]);
  endfunction

  function automatic int in_rows_of(bit [31:0] geometry);
    return int'(geometry[17:8]);
  endfunction

  function automatic int out_cols_of(bit [31:0] geometry);
    int wide = in_cols_of(geometry) + int'(geometry[25]) + int'(geometry[26]);
    return (wide - 3) / (geometry[24] ? 2 : 1) + 1;
  endfunction

  function automatic int out_rows_of(bit [31:0] geometry);
    int tall = in_rows_of(geometry) + int'(geometry[27]) + int'(geometry[28]);
    return (tall - 3) / (geometry[24] ? 2 : 1) + 1;
  endfunction

  function automatic int row_length_of(bit [31:0] channels, bit [31:0] geometry);
    return in_cols_of(geometry) * ((channels[3:0] > 4) ? 2 : 1);
  endfunction

  function automatic int kind_of(bit [127:0] beat);
    return int'(beat[3:0]);
  endfunction

  function automatic int count_of(bit [127:0] beat);
    return int'(beat[24:16]);
  endfunction

  function automatic bit [127:0] make_header(int kind, int start, int count);
    bit [127:0] beat;
    beat = random_beat(build_random);
    beat[3:0] = kind[3:0];
    beat[15:8] = start[7:0];
    beat[24:16] = count[8:0];
    return beat;
  endfunction

  // case files
  bit [31:0] cfg_buffer [6];
  bit [127:0] load_buffer [LOAD_MAX];
  bit [63:0] result_buffer [RESULT_MAX];

  function automatic bit is_hex(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  function automatic int count_lines(string path);
    int fd;
    int lines = 0;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail({"cannot open ", path});
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && is_hex(line.getc(0)))
        lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic test_case read_case(string name);
    test_case item = new;
    string base = {"tests/cases/", name};
    int lines;
    int position;
    int rows;
    item.name = name;

    // read the configuration words
    lines = count_lines({base, ".cfg.hex"});
    if (lines != 6)
      fail($sformatf("%s.cfg.hex has %0d lines, 6 expected", name, lines));
    $readmemh({base, ".cfg.hex"}, cfg_buffer);
    item.channels = cfg_buffer[0];
    item.geometry = cfg_buffer[1];
    item.shifts = cfg_buffer[2];
    item.load_beats = int'(cfg_buffer[3]);
    item.weight_beats = int'(cfg_buffer[4]);
    item.result_beats = int'(cfg_buffer[5]);
    item.row_length = row_length_of(item.channels, item.geometry);
    if (item.load_beats < 1 || item.load_beats > LOAD_MAX || item.result_beats < 1 || item.result_beats > RESULT_MAX)
      fail($sformatf("%s: beat counts %0d and %0d out of the bench's range", name, item.load_beats, item.result_beats));

    // read the load beats
    lines = count_lines({base, ".load.hex"});
    if (lines != item.load_beats)
      fail($sformatf("%s.load.hex has %0d lines, the cfg says %0d", name, lines, item.load_beats));
    $readmemh({base, ".load.hex"}, load_buffer);
    item.load = new[item.load_beats];
    foreach (item.load[i])
      item.load[i] = load_buffer[i];

    // read the result beats
    lines = count_lines({base, ".result.hex"});
    if (lines != item.result_beats)
      fail($sformatf("%s.result.hex has %0d lines, the cfg says %0d", name, lines, item.result_beats));
    $readmemh({base, ".result.hex"}, result_buffer);
    item.result = new[item.result_beats];
    foreach (item.result[i])
      item.result[i] = result_buffer[i];

    // check the case against the specification's stream rules
    if (item.result_beats != out_rows_of(item.geometry) * out_cols_of(item.geometry) * int'(item.channels[18:16]))
      fail($sformatf("%s: %0d result beats, the geometry gives %0d", name, item.result_beats,
                     out_rows_of(item.geometry) * out_cols_of(item.geometry) * int'(item.channels[18:16])));
    position = 0;
    rows = 0;
    while (position < item.load_beats) begin
      int kind = kind_of(item.load[position]);
      if (position < item.weight_beats && (kind < KIND_EXPAND || kind > KIND_PARAM))
        fail($sformatf("%s: beat %0d is a header of kind %0d among the weight bursts", name, position, kind));
      if (position >= item.weight_beats) begin
        if (kind != KIND_ROW || count_of(item.load[position]) != item.row_length)
          fail($sformatf("%s: beat %0d is not a row header of %0d beats", name, position, item.row_length));
        rows++;
      end
      if (position < item.weight_beats && position + 1 + count_of(item.load[position]) > item.weight_beats)
        fail($sformatf("%s: the weight bursts do not end at beat %0d", name, item.weight_beats));
      position += 1 + count_of(item.load[position]);
    end
    if (position != item.load_beats || rows != in_rows_of(item.geometry))
      fail($sformatf("%s: bursts end at %0d of %0d beats with %0d rows", name, position, item.load_beats, rows));
    note($sformatf("case %s: CHANNELS %08h GEOMETRY %08h SHIFTS %08h, %0d load beats, %0d result beats",
                   name, item.channels, item.geometry, item.shifts, item.load_beats, item.result_beats));
    return item;
  endfunction

  // load source contents
  function automatic int push_beat(bit [127:0] beat);
    if (ld_count >= LOAD_MAX)
      fail("load source full");
    ld_mem[ld_count] = beat;
    ld_count++;
    return ld_count - 1;
  endfunction

  function automatic void push_load(test_case item, int from, int to);
    for (int i = from; i < to; i++)
      void'(push_beat(item.load[i]));
  endfunction

  function automatic void push_random(int count);
    for (int i = 0; i < count; i++)
      void'(push_beat(random_beat(build_random)));
  endfunction

  // push beats that would write expand weight words 0 to 3 if parsed as headers
  function automatic void push_decoys(int pairs);
    for (int i = 0; i < pairs; i++) begin
      void'(push_beat(make_header(KIND_EXPAND, i % 4, 1)));
      void'(push_beat(random_beat(build_random)));
    end
  endfunction

  // expand weight word of a case, random where the case does not load it
  function automatic bit [127:0] expand_word(test_case item, int word);
    bit [127:0] value = random_beat(build_random);
    int position = 0;
    while (position < item.weight_beats) begin
      int start = int'(item.load[position][15:8]);
      int count = count_of(item.load[position]);
      if (kind_of(item.load[position]) == KIND_EXPAND && word >= start && word < start + count)
        value = item.load[position + 1 + word - start];
      position += 1 + count;
    end
    return value;
  endfunction

  // word of a memory as the weight bursts of a case load it
  function automatic bit loaded_word(test_case item, int kind, int word, output bit [127:0] value);
    int position = 0;
    bit found = 1'b0;
    value = '0;
    while (position < item.weight_beats) begin
      int start = int'(item.load[position][15:8]);
      int count = count_of(item.load[position]);
      if (kind_of(item.load[position]) == kind && word >= start && word < start + count) begin
        value = item.load[position + 1 + word - start];
        found = 1'b1;
      end
      position += 1 + count;
    end
    return found;
  endfunction

  // push a case with its parameter burst cut to start at word 1
  function automatic void push_without_word0(test_case item);
    int position = 0;
    bit cut = 1'b0;
    while (position < item.weight_beats) begin
      int count = count_of(item.load[position]);
      if (kind_of(item.load[position]) == KIND_PARAM && item.load[position][15:8] == 8'd0 && count > 1) begin
        void'(push_beat(make_header(KIND_PARAM, 1, count - 1)));
        push_load(item, position + 2, position + 1 + count);
        cut = 1'b1;
      end else begin
        push_load(item, position, position + 1 + count);
      end
      position += 1 + count;
    end
    if (!cut)
      fail($sformatf("%s: no parameter burst from word 0 to cut", item.name));
    push_load(item, item.weight_beats, item.load_beats);
  endfunction

  // first beat after the burst whose header is at or before index
  function automatic int burst_end(int index);
    int position = 0;
    int next;
    while (position < ld_count) begin
      next = position + 1 + count_of(ld_mem[position]);
      if (next > index)
        return next;
      position = next;
    end
    return ld_count;
  endfunction

  function automatic int burst_start(int index);
    int position = 0;
    int next;
    while (position < ld_count) begin
      next = position + 1 + count_of(ld_mem[position]);
      if (next > index)
        return position;
      position = next;
    end
    return ld_count;
  endfunction

  // expected results
  function automatic void expect_results(test_case item, int count);
    if (res_index == res_count) begin
      res_index = 0;
      res_count = 0;
      res_block_name.delete();
      res_block_end.delete();
    end
    if (res_count + count > RESULT_MAX)
      fail("result expectation full");
    for (int i = 0; i < count; i++)
      res_mem[res_count + i] = item.result[i];
    res_count += count;
    res_block_name.push_back(item.name);
    res_block_end.push_back(res_count);
  endfunction

  function automatic string beat_place(int index);
    int start = 0;
    foreach (res_block_end[i]) begin
      if (index < res_block_end[i])
        return $sformatf("beat %0d of %s", index - start, res_block_name[i]);
      start = res_block_end[i];
    end
    return $sformatf("beat %0d after every expected block", index);
  endfunction

  // drive the load stream between core edges
  always @(negedge core_clk) begin
    bit offer;
    offer = (ld_index < ld_limit) && (ld_index < ld_count);
    if (ld_gap_phases && core_cycle % 512 == 0)
      ld_gap_percent = int'(next_random(ld_random) % 4) * 30;
    if (offer && ld_gap_percent > 0 && int'(next_random(ld_random) % 100) < ld_gap_percent)
      offer = 1'b0;
    ld_valid <= offer;
    ld_data <= offer ? ld_mem[ld_index] : random_beat(ld_random);
  end

  // drive the result ready between core edges
  always @(negedge core_clk) begin
    if (res_gap_phases && core_cycle % 700 == 0)
      res_gap_percent = int'(next_random(res_random) % 4) * 30;
    if (res_index >= res_stop_at)
      res_ready <= 1'b0;
    else case (ready_mode)
      READY_HIGH:   res_ready <= 1'b1;
      READY_TOGGLE: res_ready <= ~res_ready;
      READY_RANDOM: res_ready <= int'(next_random(res_random) % 100) >= res_gap_percent;
      default:      res_ready <= 1'b0;
    endcase
  end

  // check both streams at every core edge
  always @(posedge core_clk) begin
    core_cycle++;

    // count edges of the core reset window
    if (!core_rst_n) begin
      core_high_edges = 0;
      if (core_low_edges < 1_000_000)
        core_low_edges++;
      if (core_low_edges == 4) begin
        core_window = 1'b1;
        res_count = res_index;
      end
    end else begin
      core_low_edges = 0;
      if (core_window) begin
        core_high_edges++;
        if (core_high_edges > 3) begin
          core_window = 1'b0;
          core_live = 1'b1;
        end
      end
    end

    if (core_window) begin
      if (ld_ready !== 1'b0)
        fail($sformatf("ld_ready is %b inside the core reset window (low edge %0d, high edge %0d)",
                       ld_ready, core_low_edges, core_high_edges));
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid is %b inside the core reset window (low edge %0d, high edge %0d)",
                       res_valid, core_low_edges, core_high_edges));
      if (ld_valid)
        window_ld_offers++;
      res_offer_pending = 1'b0;
    end else if (core_live) begin
      if ($isunknown(ld_ready) || $isunknown(res_valid))
        fail($sformatf("ld_ready %b or res_valid %b unknown after reset", ld_ready, res_valid));

      // take a load beat
      if (ld_valid && ld_ready) begin
        if (first_ld_cycle < 0)
          first_ld_cycle = core_cycle;
        if (!core_rst_n)
          grace_ld_beats++;
        ld_index++;
        last_ld_cycle = core_cycle;
      end

      // hold an offered result until it is taken
      if (res_offer_pending && (res_valid !== 1'b1 || res_data !== res_offer_data))
        fail($sformatf("result %s withdrawn or changed before acceptance: was %h, now valid %b data %h",
                       beat_place(res_index), res_offer_data, res_valid, res_data));

      // compare a taken result
      if (res_valid && res_ready) begin
        if (res_index >= res_count)
          fail($sformatf("unexpected result beat %h (%0d beats expected)", res_data, res_count));
        if ($isunknown(res_data) || res_data !== res_mem[res_index])
          fail($sformatf("result %s: expected %h, seen %h", beat_place(res_index), res_mem[res_index], res_data));
        if (!core_rst_n)
          grace_res_beats++;
        res_index++;
        last_res_cycle = core_cycle;
      end
      res_offer_pending = res_valid && !res_ready;
      res_offer_data = res_data;
    end

    if (core_cycle > watchdog_cycle)
      fail($sformatf("watchdog at core cycle %0d: load beat %0d of %0d (limit %0d), result beat %0d of %0d",
                     core_cycle, ld_index, ld_count, ld_limit, res_index, res_count));
  end

  // check the APB side at every APB edge
  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_high_edges = 0;
      if (apb_low_edges < 1_000_000)
        apb_low_edges++;
      if (apb_low_edges == 4)
        apb_window = 1'b1;
    end else begin
      apb_low_edges = 0;
      if (apb_window) begin
        apb_high_edges++;
        if (apb_high_edges > 2) begin
          apb_window = 1'b0;
          apb_live = 1'b1;
        end
      end
    end

    // allow three edges for the reset to pass its synchronizer and reach the output registers
    if (apb_window && apb_psel && apb_penable && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b during the APB reset or in the two edges after it", apb_pready));
    if (apb_window && !apb_presetn && irq !== 1'b0)
      fail($sformatf("irq is %b during the APB reset", irq));
    if (apb_live && !apb_window && $isunknown(irq))
      fail("irq unknown after reset");
    if (apb_live && !apb_window && apb_psel && apb_penable && $isunknown(apb_pready))
      fail("apb_pready unknown during an access");
  end

  // APB master, serving one request of the test sequence at a time
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_wdata = '0;
  bit apb_request_now = 1'b0;
  bit apb_request_cancel = 1'b0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 1'b0;
  int apb_result_waits = 0;
  bit apb_result_cancelled = 1'b0;

  // drive each access between APB edges
  initial begin
    forever begin
      wait (apb_request);
      if (!apb_request_now)
        @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_wdata : next_random(build_random);
      @(posedge apb_pclk);
      apb_setup_time = $realtime;
      @(negedge apb_pclk);
      apb_result_waits = 0;
      apb_result_error = 1'b0;
      apb_result_data = '0;
      apb_result_cancelled = 1'b0;
      if (apb_request_cancel && !apb_presetn) begin
        apb_result_cancelled = 1'b1;
      end else begin
        apb_penable = 1'b1;
        forever begin
          @(posedge apb_pclk);
          apb_result_waits++;
          if (apb_pready === 1'b1)
            break;
          if (apb_result_waits > APB_TIMEOUT)
            fail($sformatf("APB %s of %03h got no apb_pready in %0d cycles", apb_request_write ? "write" : "read",
                           apb_request_address, apb_result_waits));
          @(negedge apb_pclk);
          if (apb_request_cancel && !apb_presetn) begin
            apb_result_cancelled = 1'b1;
            break;
          end
        end
        if (!apb_result_cancelled) begin
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          if ($isunknown(apb_result_error) || (!apb_request_write && !apb_result_error && $isunknown(apb_result_data)))
            fail($sformatf("APB access of %03h returned unknown data %h or pslverr %b", apb_request_address,
                           apb_result_data, apb_result_error));
          @(negedge apb_pclk);
        end
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_request = 1'b0;
    end
  end

  // one APB access; with now set, the caller stands on a falling APB edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit now,
                              input bit cancel_on_reset, output logic [31:0] rdata, output bit error,
                              output int waits, output bit cancelled);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_now = now;
    apb_request_cancel = cancel_on_reset;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_result_data;
    error = apb_result_error;
    waits = apb_result_waits;
    cancelled = apb_result_cancelled;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit cancelled;
    int waits;
    apb_transfer(1'b0, address, '0, 1'b0, 1'b0, data, error, waits, cancelled);
    if (error)
      fail($sformatf("read of %03h ended with apb_pslverr", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    bit cancelled;
    int waits;
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, 1'b0, 1'b0, unused, error, waits, cancelled);
    if (error)
      fail($sformatf("write of %08h to %03h ended with apb_pslverr", data, address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic status_expect(input logic [31:0] expected, input string what);
    reg_expect(REG_STATUS, expected, {what, ": STATUS"});
  endtask

  task automatic flags_expect(input logic [31:0] expected, input string what);
    reg_expect(REG_IRQ_STATUS, expected, {what, ": IRQ_STATUS"});
  endtask

  task automatic flags_clear(input logic [31:0] flags);
    reg_write(REG_IRQ_STATUS, flags);
  endtask

  // irq follows flags and enables within four APB cycles
  task automatic irq_expect(input bit level, input string what);
    for (int i = 0; i < 5; i++) begin
      @(posedge apb_pclk);
      if (irq === level)
        return;
    end
    fail($sformatf("%s: irq is %b, expected %b within four apb_pclk cycles", what, irq, level));
  endtask

  // read after a core reset, retrying an access refused with apb_pslverr
  task automatic read_after_core_reset(input logic [11:0] address, input bit now, output logic [31:0] data);
    bit error;
    bit cancelled;
    int waits;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_transfer(1'b0, address, '0, now && attempt == 0, 1'b0, data, error, waits, cancelled);
      if (!error)
        return;
      if (apb_setup_time - core_rise_time > 6.0 * APB_PERIOD_NS)
        fail($sformatf("APB read of %03h refused %0.1f ns after core_rst_n rose, beyond six apb_pclk cycles",
                       address, apb_setup_time - core_rise_time));
    end
    fail("APB access never succeeded after the core reset");
  endtask

  // raise core_rst_n on a core falling edge just after an APB rising edge
  task automatic core_reset_release();
    @(posedge apb_pclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_load_taken(input int index, input int timeout_cycles, input string what);
    longint deadline = core_cycle + longint'(timeout_cycles);
    while (ld_index < index) begin
      @(negedge core_clk);
      if (core_cycle > deadline)
        fail($sformatf("%s: load stream stopped at beat %0d, %0d expected taken", what, ld_index, index));
    end
  endtask

  task automatic wait_results(input int count, input int timeout_cycles, input string what);
    longint deadline = core_cycle + longint'(timeout_cycles);
    int step = (count >= 400) ? count / 4 : count + 1;
    int next_report = step;
    while (res_index < count) begin
      @(negedge core_clk);
      if (res_index >= next_report) begin
        note($sformatf("%s: %0d of %0d result beats", what, res_index, count));
        next_report += step;
      end
      if (core_cycle > deadline)
        fail($sformatf("%s: %0d of %0d result beats after %0d cycles (load beat %0d of %0d)", what, res_index,
                       count, timeout_cycles, ld_index, ld_count));
    end
  endtask

  // poll a register until a masked value appears
  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input int timeout_cycles, input string what, output logic [31:0] data);
    longint deadline = core_cycle + longint'(timeout_cycles);
    forever begin
      reg_read(address, data);
      if ((data & mask) == expected)
        return;
      if (core_cycle > deadline)
        fail($sformatf("%s: register %03h reads %08h, waiting for %08h under mask %08h", what, address, data,
                       expected, mask));
    end
  endtask

  // reset both domains and enable the load stream
  task automatic init_dut(input bit enable_load);
    logic [31:0] data;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    ready_mode = READY_LOW;
    repeat (6) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    core_reset_release();
    read_after_core_reset(REG_ID, 1'b0, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h after reset", data));
    if (enable_load)
      reg_write(REG_CTRL, 32'h1);
    note("out of reset");
  endtask

  task automatic write_config(input test_case item);
    reg_write(REG_CHANNELS, item.channels);
    reg_write(REG_GEOMETRY, item.geometry);
    reg_write(REG_SHIFTS, item.shifts);
    reg_expect(REG_CHANNELS, item.channels & CHANNELS_MASK, "CHANNELS readback");
    reg_expect(REG_GEOMETRY, item.geometry & GEOMETRY_MASK, "GEOMETRY readback");
    reg_expect(REG_SHIFTS, item.shifts & SHIFTS_MASK, "SHIFTS readback");
  endtask

  // write the configuration and start, with no other flag set beforehand
  task automatic start_block(input test_case item);
    logic [31:0] data;
    write_config(item);
    reg_write(REG_CMD, 32'h1);
    reg_read(REG_IRQ_STATUS, data);
    if ((data & (FLAG_START_ERR | FLAG_CFG_ERR | FLAG_BUSY_WRITE)) != 0)
      fail($sformatf("start of %s refused, IRQ_STATUS %08h", item.name, data));
    reg_read(REG_STATUS, data);
    if ((data & ST_STATE) != (ST_BUSY | ST_PENDING) && (data & ST_STATE) != (ST_BUSY | ST_RUNNING))
      fail($sformatf("start of %s: STATUS %08h shows neither pending nor running", item.name, data));
    note($sformatf("started %s, STATUS %08h", item.name, data));
  endtask

  // wait for every beat of the block, then DONE, and clear it
  task automatic finish_block(input test_case item, input int timeout_cycles);
    logic [31:0] data;
    wait_results(res_block_end[res_block_end.size() - 1], timeout_cycles, item.name);
    irq_expect(1'b1, {item.name, " DONE"});
    flags_expect(FLAG_DONE, {item.name, " end"});
    flags_clear(FLAG_DONE);
    irq_expect(1'b0, {item.name, " DONE cleared"});
    reg_read(REG_STATUS, data);
    if ((data & ST_STATE) != 0)
      fail($sformatf("%s: STATUS %08h after DONE", item.name, data));
    note($sformatf("%s passed, %0d result beats", item.name, item.result_beats));
  endtask

  // check that the block reports RUNNING once results flow
  task automatic check_running(input test_case item);
    logic [31:0] data;
    wait_results(res_index + 1, 400_000, item.name);
    reg_read(REG_STATUS, data);
    if ((data & ST_STATE) != (ST_BUSY | ST_RUNNING) && res_index < res_count)
      fail($sformatf("%s: STATUS %08h while results flow", item.name, data));
  endtask

  // one block with START ahead of the stream
  task automatic run_single(input test_case item, input int timeout_cycles);
    push_load(item, 0, item.load_beats);
    run_pushed(item, timeout_cycles);
  endtask

  // one block whose beats are already in the source, with START ahead of them
  task automatic run_pushed(input test_case item, input int timeout_cycles);
    expect_results(item, item.result_beats);
    start_block(item);
    status_expect(ST_BUSY | ST_PENDING, {item.name, " pending"});
    ld_limit = ld_count;
    check_running(item);
    finish_block(item, timeout_cycles);
    wait_load_taken(ld_count, 1000, item.name);
  endtask

  task automatic check_quiet();
    wait_core(64);
    if (ld_index != ld_count)
      fail($sformatf("load beats left over: %0d of %0d taken", ld_index, ld_count));
    if (res_index != res_count)
      fail($sformatf("result beats missing: %0d of %0d seen", res_index, res_count));
  endtask

  // sustained workload and throughput figure
  task automatic test_workload(input bit toggle);
    test_case item = read_case("workload");
    longint cycles;
    longint per_pixel;
    int pixels = out_rows_of(item.geometry) * out_cols_of(item.geometry);
    if (pixels != 1024)
      fail($sformatf("workload case has %0d output pixels, 1024 expected", pixels));
    watchdog_cycle = 450_000;
    init_dut(1'b1);
    ready_mode = toggle ? READY_TOGGLE : READY_HIGH;
    push_load(item, 0, item.load_beats);
    expect_results(item, item.result_beats);
    start_block(item);
    status_expect(ST_BUSY | ST_PENDING, "workload pending");
    first_ld_cycle = -1;
    ld_limit = ld_count;
    finish_block(item, 420_000);
    cycles = last_res_cycle - first_ld_cycle;
    per_pixel = (cycles + longint'(pixels) - 1) / longint'(pixels);
    if (toggle) begin
      note($sformatf("%0d cycles with res_ready toggling, %0d per pixel", cycles, per_pixel));
    end else begin
      note($sformatf("%0d cycles from the first load beat to the last result beat", cycles));
      $display("FIGURE cycles_per_pixel %0d", per_pixel);
      $display("FIGURE lanes %0d", irb_pkg::LANES);
      if (per_pixel > longint'(CYCLES_PER_PIXEL_LIMIT))
        fail($sformatf("%0d cycles per pixel, above %0d", per_pixel, CYCLES_PER_PIXEL_LIMIT));
    end
  endtask

  // weights first, then configuration and START, then rows
  task automatic test_stride2();
    test_case item = read_case("stride2");
    watchdog_cycle = 1_000_000;
    init_dut(1'b1);
    ready_mode = READY_HIGH;
    push_load(item, 0, item.load_beats);
    expect_results(item, item.result_beats);
    ld_limit = item.weight_beats;
    wait_load_taken(item.weight_beats, 5000, "stride2 weights");
    wait_core(8);
    status_expect(32'h0, "stride2 weights loaded");
    start_block(item);
    status_expect(ST_BUSY | ST_PENDING, "stride2 pending");
    ld_limit = ld_count;
    check_running(item);
    finish_block(item, 900_000);
  endtask

  task automatic test_smallest();
    test_case item;
    string more [3] = '{"smallest_b", "smallest_c", "bigacc"};
    watchdog_cycle = 1_000_000;
    init_dut(1'b1);
    ready_mode = READY_HIGH;
    item = read_case("smallest_a");
    run_single(item, 400_000);
    foreach (more[i]) begin
      item = read_case(more[i]);
      run_single(item, 400_000);
    end
  endtask

  task automatic test_stalls();
    test_case item = read_case("stalls");
    watchdog_cycle = 2_000_000;
    ld_random ^= seed * 32'h9e37_79b9;
    res_random ^= seed * 32'h85eb_ca6b;
    if (ld_random == 0)
      ld_random = 1;
    if (res_random == 0)
      res_random = 1;
    note($sformatf("seed %0d", seed));
    init_dut(1'b1);
    ld_gap_phases = 1'b1;
    res_gap_phases = 1'b1;
    ready_mode = READY_RANDOM;
    run_single(item, 1_800_000);
  endtask

  // START between weight bursts, or before the first header, or retried
  task automatic start_between_bursts(input test_case item, input int pause_at);
    logic [31:0] data;
    wait_load_taken(pause_at, 20_000, {item.name, " first weight burst"});
    wait_core(4);
    reg_read(REG_STATUS, data);
    if (data != 0)
      fail($sformatf("%s: STATUS %08h before START between bursts", item.name, data));
    start_block(item);
    status_expect(ST_BUSY | ST_PENDING, {item.name, " pending between bursts"});
  endtask

  task automatic start_with_retry(input test_case item);
    logic [31:0] data;
    write_config(item);
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_write(REG_CMD, 32'h1);
      reg_read(REG_IRQ_STATUS, data);
      if (data == 0) begin
        note($sformatf("%s started after %0d refused attempts", item.name, attempt));
        return;
      end
      if (data != FLAG_START_ERR)
        fail($sformatf("%s: IRQ_STATUS %08h after START", item.name, data));
      flags_clear(FLAG_START_ERR);
    end
    fail($sformatf("%s: START refused 200 times", item.name));
  endtask

  task automatic test_b2b();
    test_case first = read_case("b2b_a");
    test_case second = read_case("b2b_b");
    int first_at [2];
    int second_at [2];
    int pause;
    if (first.row_length == second.row_length)
      note("warning: b2b_a and b2b_b have the same row length");
    watchdog_cycle = 3_000_000;
    init_dut(1'b1);
    ready_mode = READY_HIGH;
    for (int i = 0; i < 2; i++) begin
      first_at[i] = ld_count;
      push_load(first, 0, first.load_beats);
      second_at[i] = ld_count;
      push_load(second, 0, second.load_beats);
    end
    push_load(second, second.weight_beats, second.load_beats);

    // A with the weights of B queued behind its rows
    expect_results(first, first.result_beats);
    start_block(first);
    pause = burst_end(second_at[0]);
    if (pause >= second_at[0] + second.weight_beats)
      fail("b2b_b has a single weight burst, so no START between bursts is possible");
    ld_limit = pause;
    finish_block(first, 1_000_000);

    // B started between its weight bursts
    expect_results(second, second.result_beats);
    start_between_bursts(second, pause);
    ld_limit = second_at[1];
    finish_block(second, 1_000_000);

    // A again, started with retries while its weights stream in
    wait_load_taken(first_at[1], 20_000, "b2b_b rows");
    expect_results(first, first.result_beats);
    ld_limit = second_at[1];
    start_with_retry(first);
    finish_block(first, 1_000_000);

    // B started before its first header is offered
    wait_load_taken(second_at[1], 20_000, "b2b_a rows");
    wait_core(4);
    status_expect(32'h0, "idle before B");
    expect_results(second, second.result_beats);
    start_block(second);
    status_expect(ST_BUSY | ST_PENDING, "b2b_b pending before its weights");
    ld_limit = ld_count;
    finish_block(second, 1_000_000);

    // B once more on unchanged weights, its row headers held behind the rows of the last block
    expect_results(second, second.result_beats);
    start_block(second);
    finish_block(second, 1_000_000);
  endtask

  // illegal configurations, one of each class
  task automatic cfg_error_classes();
    logic [31:0] channels [14];
    logic [31:0] geometry [14];
    string label [14];
    int classes = 0;

    // legal base: Cin 4, Cexp 16, Cout 8, 4 by 4 pixels
    channels[classes] = 32'h0001_0100; geometry[classes] = 32'h0000_0404; label[classes++] = "CIN_GROUPS 0";
    channels[classes] = 32'h0001_0109; geometry[classes] = 32'h0000_0404; label[classes++] = "CIN_GROUPS 9";
    channels[classes] = 32'h0001_0001; geometry[classes] = 32'h0000_0404; label[classes++] = "CEXP_WORDS 0";
    channels[classes] = 32'h0001_0901; geometry[classes] = 32'h0000_0404; label[classes++] = "CEXP_WORDS 9";
    channels[classes] = 32'h0000_0101; geometry[classes] = 32'h0000_0404; label[classes++] = "COUT_BEATS 0";
    channels[classes] = 32'h0005_0101; geometry[classes] = 32'h0000_0404; label[classes++] = "COUT_BEATS 5";
    channels[classes] = 32'h0001_0101; geometry[classes] = 32'h0600_0400; label[classes++] = "IN_COLS 0";
    channels[classes] = 32'h0001_0101; geometry[classes] = 32'h0100_0413; label[classes++] = "IN_COLS 19";
    channels[classes] = 32'h0001_0101; geometry[classes] = 32'h1800_0004; label[classes++] = "IN_ROWS 0";
    channels[classes] = 32'h0001_0101; geometry[classes] = 32'h0000_0402; label[classes++] = "V below 3";
    channels[classes] = 32'h0001_0101; geometry[classes] = 32'h0000_0204; label[classes++] = "R below 3";
    channels[classes] = 32'h0001_0101; geometry[classes] = 32'h0200_0412; label[classes++] = "out_cols 17";
    channels[classes] = 32'h0001_0102; geometry[classes] = 32'h2100_0808; label[classes++] = "residual at stride 2";
    channels[classes] = 32'h0001_0101; geometry[classes] = 32'h2000_0404; label[classes++] = "residual with Cin 4, Cout 8";

    // first class with CFG_ERR masked, to check IRQ_ENABLE and RW1C
    reg_write(REG_IRQ_ENABLE, FLAG_ALL & ~FLAG_CFG_ERR);
    for (int i = 0; i < classes; i++) begin
      reg_write(REG_CHANNELS, channels[i]);
      reg_write(REG_GEOMETRY, geometry[i]);
      reg_write(REG_SHIFTS, 32'h0102_0304);
      reg_write(REG_CMD, 32'h1);
      flags_expect(FLAG_CFG_ERR, {"CFG_ERR for ", label[i]});
      status_expect(32'h0, {"refused start, ", label[i]});
      if (i == 0) begin
        wait_core(30);
        irq_expect(1'b0, "CFG_ERR masked");
        reg_write(REG_IRQ_ENABLE, FLAG_CFG_ERR);
        irq_expect(1'b1, "CFG_ERR enabled alone");
        flags_clear(FLAG_ALL & ~FLAG_CFG_ERR);
        flags_expect(FLAG_CFG_ERR, "RW1C of other flags");
        flags_clear(32'h0);
        flags_expect(FLAG_CFG_ERR, "RW1C of zero");
        irq_expect(1'b1, "irq held by CFG_ERR");
        reg_write(REG_IRQ_ENABLE, FLAG_ALL & ~FLAG_CFG_ERR);
        irq_expect(1'b0, "CFG_ERR disabled again");
        reg_write(REG_IRQ_ENABLE, FLAG_ALL);
        irq_expect(1'b1, "all enabled");
      end else begin
        irq_expect(1'b1, {"irq for CFG_ERR, ", label[i]});
      end
      flags_clear(FLAG_CFG_ERR);
      flags_expect(32'h0, "CFG_ERR cleared");
      irq_expect(1'b0, "irq after CFG_ERR cleared");
    end
    note($sformatf("%0d illegal configurations refused", classes));
  endtask

  // wait for the load stream to take a malformed burst and check HDR_ERR alone
  task automatic idle_header_error(input int stop_at, input string what);
    ld_limit = stop_at;
    wait_load_taken(stop_at, 5000, what);
    wait_core(8);
    flags_expect(FLAG_HDR_ERR, what);
    status_expect(32'h0, what);
    irq_expect(1'b1, what);
    flags_clear(FLAG_HDR_ERR);
    irq_expect(1'b0, {what, " cleared"});
  endtask

  task automatic test_regs_errors();
    test_case first = read_case("stalls");
    test_case second = read_case("errors");
    logic [31:0] data;
    bit error;
    bit cancelled;
    int waits;
    logic [11:0] unmapped [10];
    int abort_pending_end;
    int weights_end;
    int malformed_at [6];
    int open_at;
    int decoy_end;
    int row;
    int position;
    int bad_row;
    int bad_row_at;
    int resume_at;
    int second_at;
    bit queued;
    int beats_at_abort;

    if (first.row_length < 2 || in_rows_of(first.geometry) < 6)
      fail("the aborted block needs at least 6 rows of at least 2 beats");
    if (first.row_length == second.row_length)
      note("warning: the aborted and the next block have the same row length");
    watchdog_cycle = 2_000_000;
    init_dut(1'b0);
    ready_mode = READY_HIGH;

    // reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL reset");
    reg_expect(REG_CMD, 32'h0, "CMD reads zero");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    reg_expect(REG_IRQ_ENABLE, FLAG_ALL, "IRQ_ENABLE reset");
    reg_expect(REG_CHANNELS, 32'h0, "CHANNELS reset");
    reg_expect(REG_GEOMETRY, 32'h0, "GEOMETRY reset");
    reg_expect(REG_SHIFTS, 32'h0, "SHIFTS reset");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // read-write fields
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h0, "CTRL bit 0 clear");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1, "CTRL LD_EN");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL cleared");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFC0);
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE unused bits");
    reg_write(REG_IRQ_ENABLE, 32'h2A);
    reg_expect(REG_IRQ_ENABLE, 32'h2A, "IRQ_ENABLE pattern");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, FLAG_ALL, "IRQ_ENABLE all");
    for (int i = 0; i < 3; i++) begin
      logic [31:0] pattern;
      pattern = (i == 0) ? 32'hFFFF_FFFF : ((i == 1) ? 32'hA5A5_A5A5 : 32'h5A5A_5A5A);
      reg_write(REG_CHANNELS, pattern);
      reg_write(REG_GEOMETRY, pattern);
      reg_write(REG_SHIFTS, pattern);
      reg_expect(REG_CHANNELS, pattern & CHANNELS_MASK, "CHANNELS fields");
      reg_expect(REG_GEOMETRY, pattern & GEOMETRY_MASK, "GEOMETRY fields");
      reg_expect(REG_SHIFTS, pattern & SHIFTS_MASK, "SHIFTS fields");
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a write");
    reg_write(REG_CMD, 32'hFFFF_FFFE);
    reg_expect(REG_CMD, 32'h0, "CMD after a write without START");
    status_expect(32'h0, "no start without CMD.START");
    flags_expect(32'h0, "no flag from register writes");

    // byte address bits 1:0 ignored
    apb_transfer(1'b1, REG_CHANNELS | 12'h3, 32'h0003_0402, 1'b0, 1'b0, data, error, waits, cancelled);
    if (error)
      fail("write to CHANNELS at byte offset 3 ended with apb_pslverr");
    apb_transfer(1'b0, REG_CHANNELS | 12'h1, '0, 1'b0, 1'b0, data, error, waits, cancelled);
    if (error || data !== 32'h0003_0402)
      fail($sformatf("CHANNELS at byte offset 1 reads %08h with pslverr %b", data, error));

    // unmapped addresses, with a legal configuration so that an aliased START would show
    reg_write(REG_GEOMETRY, 32'h0000_0404);
    reg_write(REG_SHIFTS, 32'h0102_0304);
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h408, 12'h410, 12'h420, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], '0, 1'b0, 1'b0, data, error, waits, cancelled);
      if (!error || data !== 32'h0)
        fail($sformatf("read of unmapped %03h: data %08h, pslverr %b", unmapped[i], data, error));
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, 1'b0, 1'b0, data, error, waits, cancelled);
      if (!error)
        fail($sformatf("write to unmapped %03h ended without pslverr", unmapped[i]));
    end
    reg_expect(REG_CTRL, 32'h0, "CTRL after unmapped writes");
    reg_expect(REG_STATUS, 32'h0, "STATUS after unmapped writes");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after unmapped writes");
    reg_expect(REG_IRQ_ENABLE, FLAG_ALL, "IRQ_ENABLE after unmapped writes");
    reg_expect(REG_CHANNELS, 32'h0003_0402, "CHANNELS after unmapped writes");
    reg_expect(REG_GEOMETRY, 32'h0000_0404, "GEOMETRY after unmapped writes");
    reg_expect(REG_SHIFTS, 32'h0102_0304, "SHIFTS after unmapped writes");
    note("register access checked");

    // build the load stream
    abort_pending_end = 0;
    void'(push_beat(make_header(KIND_ROW, 0, 5)));
    push_random(5);
    abort_pending_end = ld_count;
    push_load(first, 0, first.weight_beats);
    weights_end = ld_count;
    malformed_at[0] = push_beat(make_header(0, 0, 3));
    push_decoys(1);
    void'(push_beat(make_header(KIND_EXPAND, 0, 1)));
    malformed_at[1] = push_beat(make_header(5, 0, 1));
    push_random(1);
    malformed_at[2] = push_beat(make_header(15, 7, 4));
    push_decoys(2);
    malformed_at[3] = push_beat(make_header(KIND_EXPAND, 0, 0));
    malformed_at[4] = push_beat(make_header(KIND_EXPAND, 1, 256));
    push_decoys(128);
    malformed_at[5] = push_beat(make_header(KIND_PARAM, 100, 157));
    push_random(157);
    open_at = ld_count;
    void'(push_beat(make_header(KIND_EXPAND, 0, 8)));
    for (int word = 0; word < 8; word++)
      void'(push_beat(expand_word(first, word)));
    push_decoys(6);
    decoy_end = ld_count;
    bad_row = in_rows_of(first.geometry) / 2;
    bad_row_at = -1;
    resume_at = -1;
    row = 0;
    position = first.weight_beats;
    while (position < first.load_beats) begin
      int count = count_of(first.load[position]);
      if (row == bad_row) begin
        bit [127:0] header = first.load[position];
        header[24:16] = 9'(count - 1);
        bad_row_at = push_beat(header);
        push_load(first, position + 1, position + count);
      end else begin
        if (row == bad_row + 2)
          resume_at = ld_count;
        push_load(first, position, position + 1 + count);
      end
      position += 1 + count;
      row++;
    end
    if (resume_at < 0)
      resume_at = ld_count;
    second_at = ld_count;
    push_load(second, 0, second.load_beats);

    // start refused for each illegal configuration
    reg_write(REG_CTRL, 32'h1);
    cfg_error_classes();

    // malformed row header while a start is pending
    reg_write(REG_CHANNELS, 32'h0001_0102);
    reg_write(REG_GEOMETRY, 32'h3800_0112);
    reg_write(REG_SHIFTS, 32'h0);
    reg_write(REG_CMD, 32'h1);
    flags_expect(32'h0, "legal start at the limits");
    status_expect(ST_BUSY | ST_PENDING, "pending at the limits");
    reg_write(REG_CMD, 32'h1);
    flags_expect(FLAG_START_ERR, "START while pending");
    reg_write(REG_SHIFTS, 32'h0101_0101);
    flags_expect(FLAG_START_ERR | FLAG_BUSY_WRITE, "SHIFTS write while pending");
    reg_expect(REG_SHIFTS, 32'h0, "SHIFTS unchanged while pending");
    flags_clear(FLAG_START_ERR | FLAG_BUSY_WRITE);
    ld_limit = abort_pending_end;
    wait_load_taken(abort_pending_end, 5000, "row burst of the wrong length while pending");
    wait_core(8);
    flags_expect(FLAG_HDR_ERR | FLAG_ABORT, "header error while pending");
    status_expect(ST_DROP, "dropping rows after the pending block ended");
    flags_clear(FLAG_HDR_ERR | FLAG_ABORT);
    irq_expect(1'b0, "abort flags cleared");

    // weights of the first block end the drop
    ld_limit = weights_end;
    wait_load_taken(weights_end, 20_000, "errors weights");
    wait_core(8);
    status_expect(32'h0, "weights loaded after the drop");
    flags_expect(32'h0, "weights loaded after the drop");

    // malformed headers while idle, discarded by count
    idle_header_error(malformed_at[1], "unknown KIND 0");
    if (ld_index != malformed_at[1])
      fail("stream misaligned after KIND 0");
    idle_header_error(malformed_at[2], "unknown KIND 5");
    idle_header_error(malformed_at[3], "unknown KIND 15");
    idle_header_error(malformed_at[4], "COUNT 0");
    idle_header_error(malformed_at[5], "expand START 1 COUNT 256");
    idle_header_error(open_at, "parameter START 100 COUNT 157");

    // start refused while a burst is open
    ld_limit = open_at + 4;
    wait_load_taken(open_at + 4, 2000, "open burst");
    wait_core(8);
    status_expect(ST_BURST_OPEN, "burst open");
    write_config(first);
    reg_write(REG_CMD, 32'h1);
    flags_expect(FLAG_START_ERR, "START during an open burst");
    status_expect(ST_BURST_OPEN, "start refused during an open burst");
    flags_clear(FLAG_START_ERR);

    // clearing LD_EN drops the burst and discards every beat
    reg_write(REG_CTRL, 32'h0);
    status_expect(32'h0, "LD_EN cleared during a burst");
    ld_limit = decoy_end;
    wait_load_taken(decoy_end, 2000, "beats discarded with LD_EN clear");
    wait_core(8);
    flags_expect(32'h0, "beats discarded with LD_EN clear");
    status_expect(32'h0, "beats discarded with LD_EN clear");
    reg_write(REG_CTRL, 32'h1);
    note("malformed headers and refused starts checked");

    // start the block, then refused start and ignored writes while pending and running
    expect_results(first, first.result_beats);
    start_block(first);
    status_expect(ST_BUSY | ST_PENDING, "errors pending");
    reg_write(REG_CMD, 32'h1);
    reg_write(REG_CHANNELS, first.channels ^ 32'h0000_0001);
    flags_expect(FLAG_START_ERR | FLAG_BUSY_WRITE, "START and CHANNELS while pending");
    reg_expect(REG_CHANNELS, first.channels & CHANNELS_MASK, "CHANNELS unchanged while pending");
    flags_clear(FLAG_START_ERR | FLAG_BUSY_WRITE);
    ld_limit = bad_row_at;
    wait_results(1, 400_000, "aborted block's first result");
    reg_write(REG_CMD, 32'h1);
    reg_write(REG_GEOMETRY, first.geometry ^ 32'h0000_0100);
    reg_write(REG_SHIFTS, first.shifts ^ 32'h0000_0001);
    flags_expect(FLAG_START_ERR | FLAG_BUSY_WRITE, "START and writes while running");
    reg_expect(REG_GEOMETRY, first.geometry & GEOMETRY_MASK, "GEOMETRY unchanged while running");
    reg_expect(REG_SHIFTS, first.shifts & SHIFTS_MASK, "SHIFTS unchanged while running");
    status_expect(ST_BUSY | ST_RUNNING, "running");
    flags_clear(FLAG_START_ERR | FLAG_BUSY_WRITE);

    // malformed row header in the running block, with results queued
    wait_load_taken(bad_row_at, 400_000, "rows ahead of the malformed header");
    ready_mode = READY_LOW;
    wait_core(200);
    ld_limit = resume_at;
    for (int tries = 0; ; tries++) begin
      reg_read(REG_IRQ_STATUS, data);
      if ((data & FLAG_ABORT) != 0)
        break;
      if (tries == 200) begin
        note("no abort with res_ready held low, releasing the result stream");
        ready_mode = READY_HIGH;
      end
      if (tries > 2000)
        fail($sformatf("no ABORT after the malformed row header, IRQ_STATUS %08h", data));
    end
    queued = res_valid;
    beats_at_abort = res_index;
    flags_expect(FLAG_HDR_ERR | FLAG_ABORT, "header error in a running block");
    reg_read(REG_STATUS, data);
    if ((data & (ST_DROP | ST_PENDING | ST_RUNNING)) != ST_DROP || (queued && (data & ST_BUSY) == 0))
      fail($sformatf("STATUS %08h after the abort, result queued %b", data, queued));
    ready_mode = READY_HIGH;
    poll_register(REG_STATUS, ST_BUSY, 32'h0, 100_000, "queued results after the abort", data);
    if (queued && res_index == beats_at_abort)
      fail("no queued result came out after the abort");
    note($sformatf("abort after %0d result beats, %0d came out afterwards", beats_at_abort,
                   res_index - beats_at_abort));
    wait_load_taken(resume_at, 400_000, "rows discarded after the abort");
    wait_core(8);
    status_expect(ST_DROP, "DROP while the ended block's rows are discarded");
    flags_expect(FLAG_HDR_ERR | FLAG_ABORT, "no DONE after the abort");
    flags_clear(FLAG_HDR_ERR | FLAG_ABORT);
    res_count = res_index;

    // the next block loads its weights and runs
    ld_limit = second_at + second.weight_beats;
    wait_load_taken(second_at + second.weight_beats, 400_000, "rest of the ended block and the next weights");
    wait_core(8);
    status_expect(32'h0, "weights after the drop");
    expect_results(second, second.result_beats);
    start_block(second);
    ld_limit = ld_count;
    finish_block(second, 400_000);
  endtask

  // core reset in mid-traffic, inside APB accesses and between blocks
  task automatic test_core_reset();
    test_case first = read_case("s1_nores");
    test_case second = read_case("smallest_a");
    logic [31:0] data;
    bit error;
    bit cancelled;
    int waits;
    realtime offset;
    int hold_cycles;
    longint first_pace;
    longint second_pace;
    longint cycles;
    watchdog_cycle = 2_000_000;
    init_dut(1'b1);

    // both blocks whole after the first reset: the pace that a core reset must restore, since it
    // resets every register of the engine
    ready_mode = READY_HIGH;
    push_load(first, 0, first.load_beats);
    run_after_reset(first, first_pace);
    push_load(second, 0, second.load_beats);
    run_after_reset(second, second_pace);
    note($sformatf("pace after the first reset: %s %0d cycles, %s %0d cycles", first.name, first_pace,
                   second.name, second_pace));

    // cut a block with a core reset while both streams move, then with results queued
    cut_block_with_reset(first, 1'b0);
    cut_block_with_reset(first, 1'b1);

    // run the block whole after the cuts, at the pace of the first run
    push_load(first, 0, first.load_beats);
    run_after_reset(first, cycles);
    check_pace(first, cycles, first_pace, "after two cut blocks");

    // core reset at the shortest length while every unit is idle, then a block
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_core(18);
    core_reset_release();
    read_after_core_reset(REG_ID, 1'b1, data);
    reg_write(REG_CTRL, 32'h1);
    push_load(second, 0, second.load_beats);
    run_after_reset(second, cycles);
    check_pace(second, cycles, second_pace, "after an idle core reset");

    // core resets inside APB reads and writes
    for (int i = 0; i < 8; i++) begin
      offset = 0.7 + 2.3 * i;
      hold_cycles = (i % 2 == 0) ? 90 : 18;
      fork
        begin
          bit write = (i % 4) >= 2;
          apb_transfer(write, write ? REG_CHANNELS : REG_ID, 32'h0001_0101, 1'b0, 1'b0, data, error, waits,
                       cancelled);
          if (!write && !error && data !== ID_VALUE)
            fail($sformatf("read of ID across a core reset returned %08h", data));
          note($sformatf("%s across a core reset %0.1f ns into the access: pslverr %b after %0d cycles",
                         write ? "write" : "read", offset, error, waits));
          if (hold_cycles > 40) begin
            wait (core_rst_n === 1'b0);
            repeat (3) @(posedge apb_pclk);
            if (core_rst_n)
              fail("core reset ended before the access inside it");
            apb_transfer(1'b1, REG_IRQ_ENABLE, 32'h0, 1'b0, 1'b0, data, error, waits, cancelled);
            if (!error || waits != 1)
              fail($sformatf("write during core reset: pslverr %b after %0d cycles, expected 1 and 1", error,
                             waits));
          end
        end
        begin
          wait (apb_psel === 1'b1);
          @(posedge apb_pclk);
          #(offset);
          @(negedge core_clk);
          core_rst_n = 1'b0;
          wait_core(hold_cycles);
        end
      join
      core_reset_release();
      read_after_core_reset(REG_CHANNELS, 1'b1, data);
      if (data !== 32'h0)
        fail($sformatf("CHANNELS reads %08h after a write cut by a core reset", data));
      reg_expect(REG_IRQ_ENABLE, FLAG_ALL, "IRQ_ENABLE after a write during core reset");
      reg_expect(REG_ID, ID_VALUE, "ID after a core reset inside an access");
    end
    note("core resets inside APB accesses checked");

    // a final block after all of it
    reg_write(REG_CTRL, 32'h1);
    push_load(second, 0, second.load_beats);
    run_after_reset(second, cycles);
    check_pace(second, cycles, second_pace, "after core resets inside APB accesses");
  endtask

  // start a block, reset the core in its traffic, drain the cut burst and enable the load stream
  task automatic cut_block_with_reset(input test_case item, input bit queued);
    logic [31:0] data;
    int cut_end;
    bit middle;
    bit found;
    ready_mode = READY_HIGH;
    push_load(item, 0, item.load_beats);
    expect_results(item, item.result_beats);
    start_block(item);
    ld_limit = ld_count;
    wait_results(res_index + item.result_beats / 5, 800_000, {item.name, " before the core reset"});

    // queue a result with res_ready low, then reset while a row burst is half done
    found = 1'b0;
    for (int attempt = 0; attempt < 40 && !found; attempt++) begin
      ready_mode = READY_HIGH;
      wait_core(40 + attempt * 37);
      ready_mode = READY_LOW;
      for (int tries = 0; tries < 3000; tries++) begin
        @(negedge core_clk);
        middle = ld_valid && ld_index > burst_start(ld_index) && burst_end(ld_index) - ld_index >= 6;
        if (middle && res_valid && (queued || core_cycle - last_ld_cycle <= 1)) begin
          found = 1'b1;
          break;
        end
      end
    end
    if (!found)
      fail("no cycle found with a result offered and a row burst half done");
    core_rst_n = 1'b0;
    if (!queued)
      ready_mode = READY_HIGH;
    cut_end = burst_end(ld_index);
    ld_limit = cut_end;
    grace_ld_beats = 0;
    grace_res_beats = 0;
    window_ld_offers = 0;
    wait_core(40);
    ready_mode = READY_HIGH;
    core_reset_release();
    note($sformatf("core reset in %s: %0d load and %0d result beats moved in the first three edges, %0d of %0d results seen",
                   queued ? "queued results" : "mid-traffic", grace_ld_beats, grace_res_beats, res_index,
                   res_block_end[res_block_end.size() - 1]));
    if (window_ld_offers == 0)
      fail("no load beat was offered inside the reset window");
    if (queued && grace_res_beats != 0)
      fail("a result beat moved with res_ready low");

    // an access in the first APB cycle after the reset
    read_after_core_reset(REG_ID, 1'b1, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h after the core reset", data));

    // drain the cut burst, discarded because LD_EN is clear
    wait_load_taken(cut_end, 2000, "rest of the cut burst");
    wait_core(8);
    reg_expect(REG_CTRL, 32'h0, "CTRL after the core reset");
    status_expect(32'h0, "STATUS after the cut burst");
    flags_expect(32'h0, "IRQ_STATUS after the cut burst");
    reg_expect(REG_IRQ_ENABLE, FLAG_ALL, "IRQ_ENABLE after the core reset");
    reg_expect(REG_CHANNELS, 32'h0, "CHANNELS after the core reset");
    reg_expect(REG_GEOMETRY, 32'h0, "GEOMETRY after the core reset");
    reg_expect(REG_SHIFTS, 32'h0, "SHIFTS after the core reset");
    if (res_index != res_count)
      fail("result beats still expected after the core reset");
    ld_count = cut_end;
    reg_write(REG_CTRL, 32'h1);
  endtask

  // one block whose beats are already in the source, with START ahead of them and res_ready high;
  // cycles counts core cycles from its first load beat to its last result beat
  task automatic run_after_reset(input test_case item, output longint cycles);
    expect_results(item, item.result_beats);
    start_block(item);
    status_expect(ST_BUSY | ST_PENDING, {item.name, " pending after the core reset"});
    first_ld_cycle = -1;
    ld_limit = ld_count;
    finish_block(item, 800_000);
    cycles = last_res_cycle - first_ld_cycle;
    wait_load_taken(ld_count, 1000, item.name);
  endtask

  // the same block with the same streams takes as many cycles as after the first reset
  task automatic check_pace(input test_case item, input longint cycles, input longint reference,
                            input string when);
    if (cycles != reference)
      fail($sformatf("%s %s took %0d cycles from its first load beat to its last result beat, %0d after the first reset",
                     item.name, when, cycles, reference));
    else
      note($sformatf("%s %s: %0d cycles, as after the first reset", item.name, when, cycles));
  endtask

  // APB reset alone in mid-traffic, inside an access, and an access right after it
  task automatic test_apb_reset();
    test_case item = read_case("s1_nores");
    logic [31:0] data;
    logic [31:0] pattern;
    bit error;
    bit cancelled;
    int waits;
    int beats_before;
    realtime rise_time;
    realtime done_time;
    watchdog_cycle = 2_000_000;
    init_dut(1'b1);
    ready_mode = READY_HIGH;
    push_load(item, 0, item.load_beats);
    expect_results(item, item.result_beats);
    start_block(item);
    ld_limit = ld_count;
    wait_results(item.result_beats / 8, 800_000, "s1_nores before the APB reset");

    // hold irq high with an ignored configuration write
    reg_write(REG_SHIFTS, item.shifts ^ 32'h0000_0101);
    irq_expect(1'b1, "BUSY_WRITE before the APB reset");
    beats_before = res_index;
    if (res_index >= res_count)
      fail("block ended before the APB reset");

    // APB reset with an access started inside it
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (3) @(negedge apb_pclk);
    fork
      begin
        apb_transfer(1'b0, REG_IRQ_STATUS, '0, 1'b1, 1'b0, data, error, waits, cancelled);
        done_time = $realtime;
      end
      begin
        repeat (40) @(negedge apb_pclk);
        apb_presetn = 1'b1;
        rise_time = $realtime;
        repeat (4) @(posedge apb_pclk);
        if (irq !== 1'b1)
          fail("irq did not follow BUSY_WRITE within three apb_pclk cycles after the APB reset");
      end
    join
    if (error || data !== FLAG_BUSY_WRITE)
      fail($sformatf("read started during the APB reset: data %08h, pslverr %b", data, error));
    if (done_time < rise_time + 2.0 * APB_PERIOD_NS)
      fail("read started during the APB reset completed too early");
    note($sformatf("APB reset: %0d result beats moved meanwhile", res_index - beats_before));
    reg_expect(REG_SHIFTS, item.shifts & SHIFTS_MASK, "SHIFTS after the ignored write");
    flags_clear(FLAG_BUSY_WRITE);
    irq_expect(1'b0, "BUSY_WRITE cleared");

    // an access in the first cycle after the reset
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_transfer(1'b0, REG_ID, '0, 1'b1, 1'b0, data, error, waits, cancelled);
    if (error || data !== ID_VALUE)
      fail($sformatf("read in the first cycle after the APB reset: data %08h, pslverr %b", data, error));

    // APB reset inside writes and reads
    for (int i = 0; i < 8; i++) begin
      bit write = (i < 6);
      int delay = write ? i : 2 * (i - 6);
      pattern = 32'h15 << (i % 2);
      fork
        begin
          apb_transfer(write, write ? REG_IRQ_ENABLE : REG_IRQ_STATUS, pattern, 1'b0, 1'b1, data, error, waits,
                       cancelled);
        end
        begin
          wait (apb_psel === 1'b1);
          @(posedge apb_pclk);
          repeat (delay) @(posedge apb_pclk);
          @(negedge apb_pclk);
          apb_presetn = 1'b0;
          repeat (4) @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
      note($sformatf("APB reset %0d cycles into a %s: %s", delay, write ? "write" : "read",
                     cancelled ? "cut" : "completed"));
      reg_read(REG_IRQ_ENABLE, data);
      if (write && data !== FLAG_ALL && data !== pattern)
        fail($sformatf("IRQ_ENABLE reads %08h after a write cut by the APB reset, %08h or %08h expected", data,
                       FLAG_ALL, pattern));
      if (!write && data !== FLAG_ALL)
        fail($sformatf("IRQ_ENABLE reads %08h after a read cut by the APB reset", data));
      reg_write(REG_IRQ_ENABLE, FLAG_ALL);
    end
    if (res_index >= res_count)
      note("warning: the block ended during the APB resets inside accesses");
    finish_block(item, 800_000);
  endtask

  // hold the last result beat to check BUSY, DONE and a refused start while beats remain
  task automatic test_s1_nores();
    test_case item = read_case("s1_nores");
    logic [31:0] data;
    watchdog_cycle = 1_000_000;
    init_dut(1'b1);
    ready_mode = READY_HIGH;
    push_load(item, 0, item.load_beats);
    expect_results(item, item.result_beats);
    start_block(item);
    status_expect(ST_BUSY | ST_PENDING, "s1_nores pending");
    res_stop_at = item.result_beats - 1;
    ld_limit = ld_count;
    check_running(item);
    wait_results(item.result_beats - 1, 900_000, item.name);
    wait_load_taken(ld_count, 1000, item.name);
    while (res_valid !== 1'b1)
      @(negedge core_clk);
    wait_core(100);
    reg_read(REG_STATUS, data);
    if ((data & ST_BUSY) == 0)
      fail($sformatf("STATUS %08h with the last result beat not yet accepted", data));
    flags_expect(32'h0, "no DONE before the last beat is accepted");
    reg_write(REG_CMD, 32'h1);
    flags_expect(FLAG_START_ERR, "START while a result beat remains");
    flags_clear(FLAG_START_ERR);
    irq_expect(1'b0, "START_ERR cleared");
    res_stop_at = 32'h7FFF_FFFF;
    finish_block(item, 1000);

    // the sustained shape at 4 x 3 pixels with every pad and no residual, under the pacing assertion
    run_single(read_case("pace"), 200_000);
    note("pace checked");
  endtask

  // set CTRL.LD_EN and open the source up to limit at the APB edge that completes the write
  task automatic enable_then_offer(input int limit, output int taken);
    fork
      reg_write(REG_CTRL, 32'h1);
      begin
        do
          @(posedge apb_pclk);
        while (!(apb_psel && apb_penable && apb_pwrite && apb_paddr == REG_CTRL && apb_pready === 1'b1));
        taken = ld_index;
        ld_limit = limit;
      end
    join
  endtask

  // hold res_ready low from the cycle the source has handed over every beat before index
  task automatic hold_results_after(input int index, input string what);
    wait_load_taken(index, 400_000, what);
    ready_mode = READY_LOW;
    wait_core(4);
    if (res_index >= res_count)
      fail($sformatf("%s: the block ended with its last row, so it cannot be held running", what));
    status_expect(ST_BUSY | ST_RUNNING, {what, ", results held back"});
  endtask

  // check that no beat moves for a while, as when a header is held
  task automatic expect_held(input int index, input string what);
    wait_core(300);
    if (ld_index != index)
      fail($sformatf("%s: %0d beats taken while the block runs, the header must wait", what, ld_index - index));
  endtask

  // stream copies of one beat while CTRL.LD_EN is written, so that parsing starts somewhere inside the run
  task automatic copies_across_enable(input bit [127:0] copy, input int copies, input bit running,
                                      input string what);
    int first = ld_count;
    int taken;
    for (int i = 0; i < copies; i++)
      void'(push_beat(copy));
    ld_limit = ld_count;
    wait_load_taken(first + 8, 200, {what, ": copies discarded with LD_EN clear"});
    enable_then_offer(ld_count, taken);
    if (taken >= ld_count)
      fail($sformatf("%s: the copies ran out before the LD_EN write completed", what));
    note($sformatf("%s: %0d of %0d copies taken when the LD_EN write completed", what, taken - first, copies));
    if (running)
      expect_held(taken, what);
  endtask

  // LD_EN set while a header stream flows and just ahead of a header, idle and with a block running
  task automatic test_ld_enable();
    test_case held = read_case("s1_nores");
    test_case fresh = read_case("ld_enable");
    bit [127:0] copy;
    bit [127:0] other;
    logic [31:0] data;
    int first;
    int taken;
    watchdog_cycle = core_cycle + 2_000_000;
    if (!loaded_word(fresh, KIND_PARAM, 0, copy) || kind_of(copy) != KIND_PARAM || copy[15:8] != 8'd0
        || count_of(copy) != 1)
      fail("ld_enable: parameter word 0 is not a header for word 0 with one beat");
    if (!loaded_word(held, KIND_PARAM, 0, other) || other == copy)
      fail("s1_nores: parameter word 0 must be loaded and differ from that of ld_enable");
    init_dut(1'b0);
    ready_mode = READY_HIGH;

    // copies of parameter word 0, which also reads as its own header, across the LD_EN write while idle
    copies_across_enable(copy, 160, 1'b0, "copies while idle");
    wait_load_taken(ld_count, 5000, "copies while idle");
    wait_core(8);
    reg_write(REG_CTRL, 32'h0);
    status_expect(32'h0, "copies while idle, LD_EN cleared");
    flags_expect(32'h0, "copies while idle");
    reg_write(REG_CTRL, 32'h1);

    // the fresh block takes word 0 from the copies alone
    push_without_word0(fresh);
    run_pushed(fresh, 400_000);

    // weight header offered in the first core cycle after the LD_EN write, engine idle
    reg_write(REG_CTRL, 32'h0);
    first = ld_count;
    push_load(held, 0, held.load_beats);
    enable_then_offer(ld_count, taken);
    if (taken != first)
      fail("beats taken before LD_EN was set");
    wait_load_taken(first + held.weight_beats, 20_000, "weights offered right after LD_EN");
    wait_core(8);
    status_expect(32'h0, "weights offered right after LD_EN");
    expect_results(held, held.result_beats);
    start_block(held);
    hold_results_after(ld_count, "s1_nores rows");

    // copies across the LD_EN write while the block runs: the header parsed first must wait for its end
    reg_write(REG_CTRL, 32'h0);
    status_expect(ST_BUSY | ST_RUNNING, "LD_EN cleared with every row taken");
    copies_across_enable(copy, 160, 1'b1, "copies while running");
    reg_read(REG_STATUS, data);
    if ((data & (ST_STATE | ST_DROP)) != (ST_BUSY | ST_RUNNING))
      fail($sformatf("copies while running: STATUS %08h", data));
    flags_expect(32'h0, "copies while running");
    ready_mode = READY_HIGH;
    finish_block(held, 400_000);
    wait_load_taken(ld_count, 5000, "copies after the block");
    wait_core(8);
    reg_write(REG_CTRL, 32'h0);
    status_expect(32'h0, "copies after the block, LD_EN cleared");
    flags_expect(32'h0, "copies after the block");
    reg_write(REG_CTRL, 32'h1);

    // the fresh block again, on word 0 written after the held block ended
    push_without_word0(fresh);
    expect_results(fresh, fresh.result_beats);
    start_block(fresh);
    ld_limit = ld_count;
    hold_results_after(ld_count, "ld_enable rows");

    // weight header offered in the first core cycle after the LD_EN write while the block runs
    reg_write(REG_CTRL, 32'h0);
    first = ld_count;
    push_load(held, 0, held.load_beats);
    enable_then_offer(ld_count, taken);
    if (taken != first)
      fail("beats taken before LD_EN was set");
    expect_held(first, "weights offered right after LD_EN while running");
    flags_expect(32'h0, "weights offered right after LD_EN while running");
    ready_mode = READY_HIGH;
    finish_block(fresh, 400_000);

    // the held weights load once the block has ended
    wait_load_taken(first + held.weight_beats, 20_000, "weights held during the block");
    wait_core(8);
    status_expect(32'h0, "weights held during the block");
    expect_results(held, held.result_beats);
    start_block(held);
    finish_block(held, 400_000);
  endtask

  // malformed headers met while a start is pending and while a block runs
  task automatic test_header_errors();
    test_case short_block = read_case("errors");
    test_case long_block = read_case("stalls");
    logic [31:0] data;
    int bad_at;
    int beats_before;
    bit queued;
    watchdog_cycle = core_cycle + 2_000_000;
    if (short_block.row_length == long_block.row_length)
      note("warning: errors and stalls have the same row length");
    init_dut(1'b1);
    ready_mode = READY_HIGH;

    // unknown KIND while a start is pending, its payload row headers discarded by count
    push_load(short_block, 0, short_block.weight_beats);
    ld_limit = ld_count;
    wait_load_taken(ld_count, 20_000, "errors weights");
    wait_core(8);
    write_config(short_block);
    reg_write(REG_CMD, 32'h1);
    status_expect(ST_BUSY | ST_PENDING, "errors pending");
    void'(push_beat(make_header(6, 0, 3)));
    for (int i = 0; i < 3; i++)
      void'(push_beat(make_header(KIND_ROW, 0, short_block.row_length)));
    ld_limit = ld_count;
    wait_load_taken(ld_count, 2000, "unknown KIND while pending");
    wait_core(8);
    flags_expect(FLAG_HDR_ERR | FLAG_ABORT, "unknown KIND while pending");
    status_expect(ST_DROP, "unknown KIND while pending");
    irq_expect(1'b1, "unknown KIND while pending");
    flags_clear(FLAG_HDR_ERR | FLAG_ABORT);

    // rows of the ended block are dropped, and an accepted start ends the drop
    push_load(short_block, short_block.weight_beats, short_block.load_beats);
    ld_limit = ld_count;
    wait_load_taken(ld_count, 5000, "rows dropped after the pending abort");
    wait_core(8);
    status_expect(ST_DROP, "rows dropped after the pending abort");
    flags_expect(32'h0, "rows dropped after the pending abort");
    push_load(short_block, short_block.weight_beats, short_block.load_beats);
    run_pushed(short_block, 200_000);
    note("unknown KIND while pending checked");

    // unknown KIND between two rows of a running block, before any result exists
    expect_results(short_block, short_block.result_beats);
    start_block(short_block);
    push_load(short_block, short_block.weight_beats, short_block.weight_beats + 2 * (1 + short_block.row_length));
    void'(push_beat(make_header(9, 'h55, 2)));
    for (int i = 0; i < 2; i++)
      void'(push_beat(make_header(KIND_ROW, 0, short_block.row_length)));
    ld_limit = ld_count;
    push_load(short_block, short_block.weight_beats + 2 * (1 + short_block.row_length), short_block.load_beats);
    wait_load_taken(ld_limit, 20_000, "unknown KIND while running");
    wait_core(8);
    flags_expect(FLAG_HDR_ERR | FLAG_ABORT, "unknown KIND while running");
    status_expect(ST_DROP, "unknown KIND while running, no result queued");
    if (res_index != res_count - short_block.result_beats)
      fail("a result came out of a block aborted before its last row");
    res_count = res_index;
    flags_clear(FLAG_HDR_ERR | FLAG_ABORT);

    // its last row is dropped, then a weight header ends the drop
    ld_limit = ld_count;
    wait_load_taken(ld_count, 5000, "last row of the aborted block");
    wait_core(8);
    status_expect(ST_DROP, "last row of the aborted block");
    push_load(short_block, 0, 1 + count_of(short_block.load[0]));
    ld_limit = ld_count;
    wait_load_taken(ld_count, 5000, "weight burst after the drop");
    wait_core(8);
    status_expect(32'h0, "weight burst after the drop");
    flags_expect(32'h0, "weight burst after the drop");
    run_single(short_block, 200_000);
    note("unknown KIND while running checked");

    // unknown KIND once the running block has taken every row, its results held back
    push_load(long_block, 0, long_block.load_beats);
    expect_results(long_block, long_block.result_beats);
    start_block(long_block);
    ld_limit = ld_count;
    hold_results_after(ld_count, "stalls rows");
    for (int i = 0; res_valid !== 1'b1; i++) begin
      if (i > 100_000)
        fail("no result offered after the last row of stalls");
      @(negedge core_clk);
    end
    wait_core(500);
    beats_before = res_index;
    void'(push_beat(make_header(7, 0, 1)));
    void'(push_beat(make_header(KIND_ROW, 0, long_block.row_length)));
    ld_limit = ld_count;
    wait_load_taken(ld_count, 200, "unknown KIND after the last row");
    wait_core(8);
    queued = res_valid;
    flags_expect(FLAG_HDR_ERR | FLAG_ABORT, "unknown KIND after the last row");
    reg_read(REG_STATUS, data);
    if ((data & (ST_PENDING | ST_RUNNING | ST_DROP | ST_BURST_OPEN)) != ST_DROP || (queued && (data & ST_BUSY) == 0))
      fail($sformatf("unknown KIND after the last row: STATUS %08h, result queued %b", data, queued));
    ready_mode = READY_HIGH;
    poll_register(REG_STATUS, ST_BUSY, 32'h0, 100_000, "queued results after the abort", data);
    if (queued && res_index == beats_before)
      fail("no queued result came out after the abort");
    note($sformatf("abort after the last row: %0d of %0d results, %0d came out afterwards", res_index -
                   (res_count - long_block.result_beats), long_block.result_beats, res_index - beats_before));
    res_count = res_index;
    status_expect(ST_DROP, "after the queued results");
    flags_expect(FLAG_HDR_ERR | FLAG_ABORT, "no DONE after the abort");
    flags_clear(FLAG_HDR_ERR | FLAG_ABORT);
    run_single(short_block, 200_000);
    note("unknown KIND after the last row checked");

    // START + COUNT beyond the macro behind the rows of a running block: held, then malformed when taken
    expect_results(short_block, short_block.result_beats);
    start_block(short_block);
    push_load(short_block, short_block.weight_beats, short_block.load_beats);
    bad_at = push_beat(make_header(KIND_EXPAND, 200, 100));
    push_decoys(50);
    ld_limit = ld_count;
    hold_results_after(bad_at, "errors rows ahead of the malformed weight header");
    expect_held(bad_at, "malformed weight header while running");
    flags_expect(32'h0, "malformed weight header while running");
    status_expect(ST_BUSY | ST_RUNNING, "malformed weight header while running");
    ready_mode = READY_HIGH;
    wait_results(res_count, 200_000, "errors with a weight header held");
    wait_load_taken(ld_count, 5000, "malformed weight burst discarded");
    wait_core(8);
    flags_expect(FLAG_DONE | FLAG_HDR_ERR, "malformed weight header taken after the block");
    status_expect(32'h0, "malformed weight header taken after the block");
    flags_clear(FLAG_DONE | FLAG_HDR_ERR);
    irq_expect(1'b0, "flags cleared");

    // the expand words that the decoys name are unchanged
    push_load(short_block, short_block.weight_beats, short_block.load_beats);
    run_pushed(short_block, 200_000);
    note("malformed weight header while running checked");

    // START + COUNT of 512 or more, one header of each weight kind while idle: each sets HDR_ERR, its
    // beats are discarded with BURST_OPEN clear, and every memory keeps the block's words
    begin
      int kinds [3] = '{KIND_EXPAND, KIND_PROJECT, KIND_PARAM};
      int starts [3] = '{42, 255, 1};
      int counts [3] = '{494, 257, 511};
      int header_at;
      foreach (kinds[k]) begin
        header_at = push_beat(make_header(kinds[k], starts[k], counts[k]));
        for (int i = 0; i < counts[k]; i++)
          void'(push_beat(random_beat(build_random)));
        ld_limit = header_at + 1 + counts[k] / 2;
        wait_load_taken(ld_limit, 5000, "first half of an oversized burst");
        wait_core(8);
        status_expect(32'h0, $sformatf("kind %0d, START %0d + COUNT %0d, halfway through its beats",
                                       kinds[k], starts[k], counts[k]));
        ld_limit = ld_count;
        wait_load_taken(ld_count, 5000, "second half of an oversized burst");
        wait_core(50);
        flags_expect(FLAG_HDR_ERR, $sformatf("kind %0d, START %0d + COUNT %0d", kinds[k], starts[k],
                                             counts[k]));
        flags_clear(FLAG_HDR_ERR);
      end
    end
    push_load(short_block, short_block.weight_beats, short_block.load_beats);
    run_pushed(short_block, 200_000);
    note("START + COUNT of 512 or more checked");
  endtask

  // choose the test, then wait for its process to finish
  int selected = 0;
  bit test_finished = 1'b0;

  initial begin
    string names [12] = '{"workload", "workload_toggle", "stride2", "s1_nores", "smallest", "stalls", "b2b",
                          "regs_errors", "core_reset", "apb_reset", "ld_enable", "header_errors"};
    string list;
    string chain [$];
    int order [$];
    int from;
    int found;
    $timeformat(-9, 3, " ns", 12);
    if ($value$plusargs("test=%s", list) == 0)
      fail("no +test= given");
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;

    // split a chain of tests, separated by commas
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        chain.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (chain[k]) begin
      found = 0;
      foreach (names[i])
        if (names[i] == chain[k])
          found = i + 1;
      if (found == 0)
        fail({"unknown test ", chain[k]});
      order.push_back(found);
    end

    // run each test in its own process, one after the other
    foreach (order[k]) begin
      test_name = chain[k];
      note("starting");
      selected = order[k];
      wait (test_finished);
      test_finished = 1'b0;
      check_quiet();
    end
    note($sformatf("done at core cycle %0d", core_cycle));
    $display("BENCH PASS");
    $finish(0);
  end

  // one process per test keeps each compiled coroutine small
  initial begin
    wait (selected == 1);
    test_workload(1'b0);
    test_finished = 1'b1;
  end

  initial begin
    wait (selected == 2);
    test_workload(1'b1);
    test_finished = 1'b1;
  end

  initial begin
    wait (selected == 3);
    test_stride2();
    test_finished = 1'b1;
  end

  initial begin
    wait (selected == 4);
    test_s1_nores();
    test_finished = 1'b1;
  end

  initial begin
    wait (selected == 5);
    test_smallest();
    test_finished = 1'b1;
  end

  initial begin
    wait (selected == 6);
    test_stalls();
    test_finished = 1'b1;
  end

  initial begin
    wait (selected == 7);
    test_b2b();
    test_finished = 1'b1;
  end

  initial begin
    wait (selected == 8);
    test_regs_errors();
    test_finished = 1'b1;
  end

  initial begin
    wait (selected == 9);
    test_core_reset();
    test_finished = 1'b1;
  end

  initial begin
    wait (selected == 10);
    test_apb_reset();
    test_finished = 1'b1;
  end

  initial begin
    wait (selected == 11);
    test_ld_enable();
    test_finished = 1'b1;
  end

  initial begin
    wait (selected == 12);
    test_header_errors();
    test_finished = 1'b1;
  end

endmodule
