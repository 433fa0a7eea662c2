// Self-checking testbench of rugao_tpg, driven by the reference model's case files.
`timescale 1ns/1ps

module rugao_tpg_tb;

  // LIMITS
  localparam int MAX_CYCLES   = 131072;
  localparam int MAX_WRITES   = 64;
  localparam int MAX_COUNTERS = 256;
  localparam int MAX_PROBES   = 4096;
  localparam int MAX_WAIT     = 40;     // hclk cycles from address phase to response
  localparam int MAX_RETRIES  = 16;
  localparam int TAIL_CYCLES  = 200;
  localparam int CONFIG_LIMIT = 400;    // stream cycle by which the configuration is in place
  localparam int MAX_SHIFTS   = 16;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CONTROL       = 12'h004;
  localparam logic [11:0] ADDR_WIDTH         = 12'h008;
  localparam logic [11:0] ADDR_FIT           = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h014;
  localparam logic [11:0] ADDR_HITS_OFFERED  = 12'h020;
  localparam logic [11:0] ADDR_HITS_ACCEPTED = 12'h030;
  localparam logic [11:0] ADDR_LAST_COUNTER  = 12'h0B0;
  localparam logic [11:0] ADDR_UNMAPPED      = 12'h100;

  localparam logic [31:0] ID_VALUE      = 32'h5254_4731;
  localparam logic [31:0] RESET_CONTROL = 32'h0000_0001;
  localparam logic [31:0] RESET_WIDTH   = 32'h0000_3F00;
  localparam logic [31:0] RESET_FIT     = 32'h0010_4000;

  // AHB-LITE CODES
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE    = 3'b000;
  localparam logic [2:0] HSIZE_HALF    = 3'b001;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  // TIMING
  localparam real DRIVE_DELAY = 1.0;    // inputs change this long after a rising edge
  localparam real SAMPLE_LEAD = 0.25;   // outputs are sampled this long before a rising edge

  real clk_period  = 8.316;
  real clk_half    = 4.158;
  real hclk_period = 24.95;
  real hclk_half   = 12.475;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  hit_valid = '0;
  logic [31:0] hit_data [4] = '{default: '0};
  logic        hit_bc0 = 1'b0;
  logic        seg_valid;
  logic        seg_first;
  logic [63:0] seg_data;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic [7:0]  scan_out;

  // Single subordinate on the bus, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  rugao_tpg dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit0_valid    (hit_valid[0]),
    .hit0_data     (hit_data[0]),
    .hit1_valid    (hit_valid[1]),
    .hit1_data     (hit_data[1]),
    .hit2_valid    (hit_valid[2]),
    .hit2_data     (hit_data[2]),
    .hit3_valid    (hit_valid[3]),
    .hit3_data     (hit_data[3]),
    .hit_bc0       (hit_bc0),
    .seg_valid     (seg_valid),
    .seg_first     (seg_first),
    .seg_data      (seg_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // CASE DATA
  logic [31:0]  lengths [4];
  logic [135:0] stim [MAX_CYCLES];
  logic [67:0]  expected [MAX_CYCLES];
  logic [43:0]  config_words [MAX_WRITES];
  logic [43:0]  counter_words [MAX_COUNTERS];
  logic [95:0]  probe_words [MAX_PROBES];

  string test_name = "";
  string case_dir = "";
  int    stream_cycles = 0;
  int    write_count = 0;
  int    counter_count = 0;
  int    probe_count = 0;

  // RUN STATE
  int    fail_count = 0;
  int    max_fails = 10;
  bit    strict_data = 1'b0;
  int    cycle = 0;                 // core cycle whose inputs are on the pins
  int    hclk_cycle = -1;           // index of the hclk cycle under way
  int    rst_fall_hcycle = -1;
  bit    config_done = 1'b0;
  bit    fabric_done = 1'b0;
  int    compared_cycles = 0;

  // STREAM FACTS
  int    first_release = -1;
  int    last_release = -1;
  int    last_hit = -1;
  int    pulse_fall [$];
  int    pulse_release [$];
  int    offered [4] = '{default: 0};
  bit    hits_near_release = 1'b0;
  bit    width_seen [64] = '{default: 1'b0};

  // EXPECTED REGISTER IMAGE
  logic [31:0] image_control = RESET_CONTROL;
  logic [31:0] image_width   = RESET_WIDTH;
  logic [31:0] image_fit     = RESET_FIT;

  // ALIGNMENT MODEL
  typedef enum logic [1:0] {ALIGN_NONE, ALIGN_KNOWN, ALIGN_UNKNOWN} align_t;
  align_t align_state = ALIGN_NONE;
  int     last_bc0 = 0;
  int     pending_bc0 [$];
  bit     pending_certain [$];
  bit     expect_first = 1'b0;
  bit     expect_first_known = 1'b0;
  bit     outputs_must_idle = 1'b0;
  bit     output_checks_armed = 1'b0;

  // SEGMENT LOG
  int          seen_cycle [$];
  logic [63:0] seen_data [$];

  // FABRIC COVERAGE
  int    read_length = 0;
  int    write_length = 0;
  bit    covered_alone [MAX_SHIFTS] = '{default: 1'b0};
  bit    covered_together [MAX_SHIFTS] = '{default: 1'b0};

  typedef struct packed {
    logic        error;
    logic        aborted;
    logic        hung;
    logic [31:0] data;
    logic [31:0] cycles;
    logic [31:0] start;
  } transfer_t;

  event hclk_sample;

  // REPORTING

  function automatic void bench_fail(string reason);
    fail_count++;
    $display("BENCH FAIL: [%0t] %s", $realtime, reason);
  endfunction

  function automatic void note(string text);
    $display("NOTE: %s", text);
  endfunction

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in case %s", fail_count, test_name);
      $error("testbench checks failed");
    end
    $finish;
  endtask

  function automatic string segment_text(logic [63:0] word);
    /* verilator no_inline_task */
    return $sformatf("kind %0d rep %0d id %03h bx %0d fine %0d pos %0d dpos %0d q1 %0d q3 %0d id3 %02h",
                     word[63:62], word[61], word[60:51], word[50:39], word[38:34], word[33:20],
                     $signed(word[19:10]), word[9:8], word[7:6], word[5:0]);
  endfunction

  function automatic string register_name(logic [11:0] address);
    /* verilator no_inline_task */
    string groups [7] = '{"HITS_OFFERED", "HITS_ACCEPTED", "HITS_FILTERED", "GUARD_ACCEPTED",
                          "TRIPLET_OVERFLOW", "CAND_SUPPRESSED", "CAND_EMITTED"};
    string singles [9] = '{"HITS_BLOCKED", "SEAM_DUPLICATES", "PAIRS", "LATE_OVERFLOW",
                           "SORTER_DROPS", "SEGMENTS_SENT", "BC0_ERRORS", "LATE_REMOVED",
                           "REPLACE_UNMATCHED"};
    case (address)
      ADDR_ID:            return "ID";
      ADDR_CONTROL:       return "CONTROL";
      ADDR_WIDTH:         return "WIDTH";
      ADDR_FIT:           return "FIT";
      ADDR_STATUS:        return "STATUS";
      ADDR_COUNTER_CLEAR: return "COUNTER_CLEAR";
      default: ;
    endcase
    if (address >= 12'h020 && address < 12'h090 && address[1:0] == 2'b00)
      return $sformatf("%s[%0d]", groups[(address - 12'h020) >> 4], address[3:2]);
    if (address >= 12'h090 && address <= ADDR_LAST_COUNTER && address[1:0] == 2'b00)
      return singles[(address - 12'h090) >> 2];
    return $sformatf("0x%03h", address);
  endfunction

  // SETTINGS AND FILES

  function automatic real round_ps(real value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  task automatic read_settings();
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    if ($value$plusargs("hclk_ns=%f", period)) hclk_period = period;
    // Keep both half periods on the 1 ps grid so that computed edge times match the clocks
    clk_half = round_ps(clk_period / 2.0);
    clk_period = 2.0 * clk_half;
    hclk_half = round_ps(hclk_period / 2.0);
    hclk_period = 2.0 * hclk_half;
    void'($value$plusargs("max_fails=%d", max_fails));
    strict_data = $test$plusargs("strict_data");
  endtask

  function automatic bit file_exists(string name);
    int handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string root = "tests/cases";
    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no case given, run with +test=<case>");
      finish_run();
    end
    void'($value$plusargs("cases=%s", root));
    case_dir = {root, "/", test_name};
    foreach (lengths[i]) lengths[i] = '1;
    if (!file_exists({case_dir, "/length.hex"}) || !file_exists({case_dir, "/stim.hex"}) ||
        !file_exists({case_dir, "/expect.hex"})) begin
      bench_fail($sformatf("case files missing in %s", case_dir));
      finish_run();
    end
    $readmemh({case_dir, "/length.hex"}, lengths);
    if (lengths[0] == '1 || lengths[1] == '1 || lengths[2] == '1 || lengths[3] == '1) begin
      bench_fail("length.hex must hold four counts");
      finish_run();
    end
    stream_cycles = lengths[0];
    write_count = lengths[1];
    counter_count = lengths[2];
    probe_count = lengths[3];
    if (stream_cycles < 1 || stream_cycles > MAX_CYCLES || write_count > MAX_WRITES ||
        counter_count > MAX_COUNTERS || probe_count > MAX_PROBES) begin
      bench_fail($sformatf("case sizes out of range: %0d cycles, %0d writes, %0d counters, %0d probes",
                           stream_cycles, write_count, counter_count, probe_count));
      finish_run();
    end

    // A line left unread keeps its marker in the spare top bits
    stim[stream_cycles - 1] = {2'b11, 134'b0};
    expected[stream_cycles - 1] = {2'b11, 66'b0};
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/expect.hex"}, expected);
    if (stim[stream_cycles - 1][135:134] != 2'b00 || expected[stream_cycles - 1][67:66] != 2'b00) begin
      bench_fail($sformatf("stim.hex or expect.hex holds fewer than %0d lines", stream_cycles));
      finish_run();
    end
    load_list("config.hex", write_count);
    load_list("counters.hex", counter_count);
    load_list("probes.hex", probe_count);
    $display("NOTE: case %s: %0d cycles, %0d config writes, %0d counter checks, %0d probes",
             test_name, stream_cycles, write_count, counter_count, probe_count);
  endtask

  task automatic load_list(string name, int count);
    string path = {case_dir, "/", name};
    if (count == 0) return;
    if (!file_exists(path)) begin
      bench_fail($sformatf("%s missing", path));
      finish_run();
    end
    case (name)
      "config.hex": begin
        config_words[count - 1] = '1;
        $readmemh(path, config_words);
        if (config_words[count - 1] == '1) bench_fail("config.hex is short");
      end
      "counters.hex": begin
        counter_words[count - 1] = '1;
        $readmemh(path, counter_words);
        if (counter_words[count - 1] == '1) bench_fail("counters.hex is short");
      end
      default: begin
        probe_words[count - 1] = '1;
        $readmemh(path, probe_words);
        if (probe_words[count - 1] == '1) bench_fail("probes.hex is short");
      end
    endcase
  endtask

  // STIMULUS FIELDS

  function automatic logic stim_rst(int k);
    if (k < 0) return 1'b0;
    if (k >= stream_cycles) return stim[stream_cycles - 1][133];
    return stim[k][133];
  endfunction

  function automatic logic stim_bc0(int k);
    if (k < 0 || k >= stream_cycles) return 1'b0;
    return stim[k][132];
  endfunction

  function automatic logic stim_valid(int k, int port);
    if (k < 0 || k >= stream_cycles) return 1'b0;
    return stim[k][33 * port + 32];
  endfunction

  function automatic logic [31:0] stim_hit(int k, int port);
    return stim[k][33 * port +: 32];
  endfunction

  // Inputs change shortly after the edge that starts cycle k
  function automatic real cycle_start(int k);
    if (k <= 0) return 0.0;
    return (k - 1) * clk_period + clk_half + DRIVE_DELAY;
  endfunction

  function automatic int hclk_cycle_at(real t);
    return $rtoi($floor((t - hclk_half) / hclk_period));
  endfunction

  task automatic prescan();
    bit early_traffic = 1'b0;
    for (int k = 0; k < stream_cycles; k++) begin
      if (stim_rst(k) && !stim_rst(k - 1)) begin
        if (first_release < 0) first_release = k;
        else pulse_release.push_back(k);
        last_release = k;
        offered = '{default: 0};
        hits_near_release = 1'b0;
      end
      if (!stim_rst(k) && stim_rst(k - 1)) pulse_fall.push_back(k);
      if (k < CONFIG_LIMIT && stim_bc0(k)) early_traffic = 1'b1;
      for (int port = 0; port < 4; port++) begin
        if (stim_valid(k, port)) begin
          logic [31:0] word = stim_hit(k, port);
          last_hit = k;
          width_seen[word[22:17]] = 1'b1;
          if (k < CONFIG_LIMIT) early_traffic = 1'b1;
          if (stim_rst(k) && stim_rst(k - 1)) begin
            if (k <= last_release + 4) hits_near_release = 1'b1;
            else offered[port]++;
          end
        end
      end
    end
    if (first_release < 0) bench_fail("rst_n never releases in stim.hex");
    if (early_traffic) bench_fail($sformatf("stim.hex holds a hit or hit_bc0 before cycle %0d", CONFIG_LIMIT));
    if (pulse_release.size() < pulse_fall.size()) bench_fail("stim.hex ends with rst_n low");
    if (pulse_fall.size() > 0)
      note($sformatf("%0d rst_n pulse(s) after the start, first at cycle %0d", pulse_fall.size(), pulse_fall[0]));
  endtask

  // REGISTER IMAGE

  function automatic logic [31:0] field_mask(logic [11:0] address);
    /* verilator no_inline_task */
    case (address)
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_WIDTH:   return 32'h0000_3F3F;
      ADDR_FIT:     return 32'h00FF_FF3F;
      default:      return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit is_writable(logic [11:0] address);
    return address == ADDR_CONTROL || address == ADDR_WIDTH || address == ADDR_FIT;
  endfunction

  function automatic void image_reset();
    image_control = RESET_CONTROL;
    image_width = RESET_WIDTH;
    image_fit = RESET_FIT;
  endfunction

  function automatic void image_write(logic [11:0] address, logic [31:0] data);
    case (address)
      ADDR_CONTROL: image_control = data & field_mask(address);
      ADDR_WIDTH:   image_width = data & field_mask(address);
      ADDR_FIT:     image_fit = data & field_mask(address);
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] image_read(logic [11:0] address);
    case (address)
      ADDR_CONTROL: return image_control;
      ADDR_WIDTH:   return image_width;
      ADDR_FIT:     return image_fit;
      ADDR_ID:      return ID_VALUE;
      default:      return '0;
    endcase
  endfunction

  // WIDTH values that accept and reject exactly the hits of this stream, as the present one does
  function automatic logic [31:0] neutral_width(int turn);
    int low = image_width[5:0];
    int high = image_width[13:8];
    int low_first = 0;
    int low_last = 63;
    int high_first = 0;
    int high_last = 63;
    logic [31:0] choice [2];
    for (int w = 0; w < 64; w++) begin
      if (width_seen[w] && w < low && w + 1 > low_first) low_first = w + 1;
      if (width_seen[w] && w >= low && w < low_last) low_last = w;
      if (width_seen[w] && w <= high && w > high_first) high_first = w;
      if (width_seen[w] && w > high && w - 1 < high_last) high_last = w - 1;
    end
    choice[0] = {18'b0, 6'(high_last), 2'b0, 6'(low_first)};
    choice[1] = {18'b0, 6'(high_first), 2'b0, 6'(low_last)};
    if (choice[turn % 2] != image_width) return choice[turn % 2];
    return choice[(turn + 1) % 2];
  endfunction

  // CORE STREAM

  task automatic apply_cycle(int k);
    logic [135:0] word;
    if (k < stream_cycles) word = stim[k];
    else word = {2'b00, stim_rst(k), 133'b0};
    rst_n = word[133];
    hit_bc0 = word[132];
    for (int port = 0; port < 4; port++) begin
      hit_valid[port] = word[33 * port + 32];
      hit_data[port] = word[33 * port +: 32];
    end
  endtask

  // Counter phase as the pins see it: seg_first in cycles n+3, n+6, ... after hit_bc0 in cycle n
  task automatic step_alignment(int k);
    while (pending_bc0.size() > 0 && pending_bc0[0] + 3 <= k) begin
      last_bc0 = pending_bc0.pop_front();
      align_state = pending_certain.pop_front() ? ALIGN_KNOWN : ALIGN_UNKNOWN;
    end
    if (!stim_rst(k)) begin
      align_state = ALIGN_NONE;
      pending_bc0.delete();
      pending_certain.delete();
    end
    expect_first_known = (align_state != ALIGN_UNKNOWN);
    expect_first = (align_state == ALIGN_KNOWN) && ((k - last_bc0) % 3 == 0);
    outputs_must_idle = (k >= 2) && (!stim_rst(k) || align_state == ALIGN_NONE);
    if (stim_rst(k) && stim_bc0(k)) begin
      // A hit_bc0 within three cycles of the core reset release may or may not be taken
      pending_bc0.push_back(k);
      pending_certain.push_back(stim_rst(k - 1) && stim_rst(k - 2) && stim_rst(k - 3));
    end
  endtask

  task automatic check_cycle(int k);
    logic       want_valid;
    logic       want_first;
    logic [63:0] want_data;

    if (seg_valid === 1'b1) begin
      seen_cycle.push_back(k);
      seen_data.push_back(seg_data);
    end

    if (k >= 2 && expect_first_known && seg_first !== expect_first) begin
      if (align_state == ALIGN_KNOWN)
        bench_fail($sformatf("cycle %0d: seg_first %b, expected %b from hit_bc0 in cycle %0d",
                             k, seg_first, expect_first, last_bc0));
      else
        bench_fail($sformatf("cycle %0d: seg_first %b in core reset or before alignment", k, seg_first));
    end

    if (k < stream_cycles && stim_rst(k) && stim_rst(k - 1)) begin
      want_valid = expected[k][65];
      want_first = expected[k][64];
      want_data = expected[k][63:0];
      compared_cycles++;
      if (seg_valid !== want_valid || seg_first !== want_first ||
          ((want_valid || strict_data) && seg_data !== want_data)) begin
        bench_fail($sformatf("cycle %0d: expected valid %b first %b data %016h, seen valid %b first %b data %016h",
                             k, want_valid, want_first, want_data, seg_valid, seg_first, seg_data));
        if (want_valid) $display("  expected %s", segment_text(want_data));
        if (seg_valid === 1'b1) $display("  seen     %s", segment_text(seg_data));
      end
    end else if (k >= stream_cycles && seg_valid !== 1'b0) begin
      bench_fail($sformatf("cycle %0d: segment after the end of the stream: %s", k, segment_text(seg_data)));
    end
  endtask

  task automatic core_stream();
    apply_cycle(0);
    step_alignment(0);
    #(clk_half - SAMPLE_LEAD);
    for (int k = 0; ; k++) begin
      check_cycle(k);
      if (fail_count >= max_fails) finish_run();
      if (k >= stream_cycles && fabric_done) break;
      @(posedge clk);
      #(DRIVE_DELAY);
      cycle = k + 1;
      apply_cycle(k + 1);
      step_alignment(k + 1);
      if (k + 1 == 2) output_checks_armed = 1'b1;
      if (k + 1 == CONFIG_LIMIT && !config_done)
        bench_fail($sformatf("configuration writes not finished by cycle %0d", CONFIG_LIMIT));
      @(negedge clk);
      #(clk_half - SAMPLE_LEAD);
    end
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d stream cycles compared, %0d segments seen", compared_cycles, seen_cycle.size()));
    finish_run();
  endtask

  // AHB-LITE MANAGER

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_next_cycle();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic ahb_sample(output logic ready, output logic resp, output logic [31:0] rdata);
    @(hclk_sample);
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    ahb_next_cycle();
  endtask

  // Called at a drive point: hresetn falls half a cycle later and stays low for two periods
  task automatic fabric_reset_pulse();
    #(hclk_half);
    hresetn = 1'b0;
    ahb_idle();
    #(2.0 * hclk_period);
    hresetn = 1'b1;
  endtask

  // One transfer, address phase first. reset_cycle names the cycle of the transfer in which
  // hresetn is pulsed, or -1. Every transfer runs in one server process, which keeps Verilator
  // from copying the transfer body into each caller.
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_wdata = '0;
  logic [2:0]  request_size = HSIZE_WORD;
  int          request_reset_cycle = -1;
  bit          request_pending = 1'b0;
  transfer_t   response = '0;

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input int reset_cycle, output transfer_t result);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request_reset_cycle = reset_cycle;
    request_pending = 1'b1;
    wait (request_pending == 1'b0);
    result = response;
  endtask

  task automatic transfer_server();
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    bit          address_taken;
    int          count;

    forever begin
      wait (request_pending == 1'b1);
      response = '0;
      response.start = hclk_cycle;
      address_taken = 1'b0;
      count = 0;
      ahb_hsel = 1'b1;
      ahb_htrans = HTRANS_NONSEQ;
      ahb_haddr = request_address;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;
      while (request_pending) begin
        if (count == request_reset_cycle) begin
          fabric_reset_pulse();
          response.aborted = 1'b1;
          response.cycles = count;
          request_pending = 1'b0;
          break;
        end
        ahb_sample(ready, resp, rdata);
        count++;
        if (!address_taken) begin
          if (ready === 1'b1) begin
            address_taken = 1'b1;
            ahb_idle();
            ahb_hwdata = request_write ? request_wdata : 32'h0;
          end
        end else if (ready === 1'b1) begin
          response.error = resp;
          response.data = rdata;
          response.cycles = count;
          request_pending = 1'b0;
        end
        if (request_pending && count >= MAX_WAIT) begin
          bench_fail($sformatf("transfer (hwrite %b) to %s did not end within %0d hclk cycles", request_write,
                               register_name(request_address), MAX_WAIT));
          ahb_idle();
          response.hung = 1'b1;
          request_pending = 1'b0;
        end
      end
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output transfer_t result);
    ahb_transfer(1'b0, address, 32'h0, HSIZE_WORD, -1, result);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output transfer_t result);
    ahb_transfer(1'b1, address, data, HSIZE_WORD, -1, result);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string context_text);
    transfer_t result;
    logic [31:0] mask = field_mask(address);
    ahb_read(address, result);
    if (result.hung) return;
    if (result.error !== 1'b0)
      bench_fail($sformatf("%s: read of %s answered with ERROR", context_text, register_name(address)));
    else if ((result.data & mask) !== (value & mask))
      bench_fail($sformatf("%s: %s reads %08h, expected %08h", context_text, register_name(address),
                           result.data, value));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] value, input string context_text);
    transfer_t result;
    ahb_write(address, value, result);
    if (result.hung) return;
    if (result.error !== 1'b0)
      bench_fail($sformatf("%s: write of %s answered with ERROR", context_text, register_name(address)));
    else image_write(address, value);
  endtask

  task automatic read_back_all(input string context_text);
    read_expect(ADDR_ID, ID_VALUE, context_text);
    read_expect(ADDR_CONTROL, image_control, context_text);
    read_expect(ADDR_WIDTH, image_width, context_text);
    read_expect(ADDR_FIT, image_fit, context_text);
  endtask

  // Back-to-back transfers: each address phase overlaps the data phase before it
  logic        pipe_write [8] = '{default: 1'b0};
  logic [11:0] pipe_address [8] = '{default: '0};
  logic [31:0] pipe_wdata [8] = '{default: '0};
  logic [31:0] pipe_rdata [8] = '{default: '0};
  logic        pipe_error [8] = '{default: 1'b0};

  task automatic ahb_pipeline(input int count);
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    int          in_address = 0;
    int          in_data = -1;
    int          issued = 1;
    int          waits = 0;

    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = pipe_address[0];
    ahb_hwrite = pipe_write[0];
    ahb_hsize = HSIZE_WORD;
    forever begin
      ahb_sample(ready, resp, rdata);
      if (ready === 1'b1) begin
        waits = 0;
        if (in_data >= 0) begin
          pipe_rdata[in_data] = rdata;
          pipe_error[in_data] = resp;
        end
        in_data = in_address;
        in_address = -1;
        if (in_data >= 0) ahb_hwdata = pipe_write[in_data] ? pipe_wdata[in_data] : 32'h0;
        if (issued < count) begin
          ahb_hsel = 1'b1;
          ahb_htrans = HTRANS_NONSEQ;
          ahb_haddr = pipe_address[issued];
          ahb_hwrite = pipe_write[issued];
          in_address = issued;
          issued++;
        end else begin
          ahb_idle();
        end
        if (in_data < 0 && in_address < 0) return;
      end else if (++waits >= MAX_WAIT) begin
        bench_fail($sformatf("back-to-back transfer %0d did not end within %0d hclk cycles", in_data, MAX_WAIT));
        ahb_idle();
        return;
      end
    end
  endtask

  // CONFIGURATION

  // First access of a core reset release: ERROR until core-ready has crossed, then OKAY on retry
  task automatic configure(input bit first_time);
    transfer_t    result;
    int           errors = 0;
    int           index = 0;
    logic [43:0]  word;
    string        context_text = "configuration";

    if (!first_time) context_text = "configuration after a rst_n pulse";
    image_reset();
    if (!first_time)
      while (index < write_count && !is_writable(config_words[index][43:32])) index++;
    word = (index < write_count) ? config_words[index] : {ADDR_CONTROL, RESET_CONTROL};
    forever begin
      ahb_write(word[43:32], word[31:0], result);
      if (result.hung || !result.error) break;
      errors++;
      if (errors > MAX_RETRIES) break;
    end
    if (result.hung) return;
    if (errors == 0)
      bench_fail($sformatf("%s: write in the first hclk cycle after rst_n release was not answered with ERROR",
                           context_text));
    if (result.error) begin
      bench_fail($sformatf("%s: still ERROR after %0d retries", context_text, MAX_RETRIES));
      return;
    end
    image_write(word[43:32], word[31:0]);
    read_expect(word[43:32], image_read(word[43:32]), $sformatf("%s, read-back of the first write", context_text));

    for (int next = index + 1; next < write_count; next++) begin
      word = config_words[next];
      if (!first_time && !is_writable(word[43:32])) continue;
      write_expect(word[43:32], word[31:0], context_text);
    end
    if (first_time) config_done = 1'b1;
    read_back_all(context_text);
  endtask

  // TRANSFER LENGTHS

  task automatic measure_lengths();
    transfer_t result;
    for (int i = 0; i < 3; i++) begin
      ahb_read(ADDR_ID, result);
      if (!result.hung && result.cycles > read_length) read_length = result.cycles;
      ahb_write(ADDR_CONTROL, image_control, result);
      if (!result.hung && result.cycles > write_length) write_length = result.cycles;
    end
    if (read_length < 1) read_length = 1;
    if (write_length < 1) write_length = 1;
    if (read_length > MAX_SHIFTS) read_length = MAX_SHIFTS;
    if (write_length > MAX_SHIFTS) write_length = MAX_SHIFTS;
    note($sformatf("register read takes %0d hclk cycles, write %0d, address phase included",
                   read_length, write_length));
  endtask

  // FABRIC RESET IN A TRANSFER

  // First access after hresetn releases is served normally
  task automatic fabric_reset_then_write(logic [31:0] value);
    ahb_next_cycle();
    fabric_reset_pulse();
    write_expect(ADDR_WIDTH, value, "write in the first cycle after hresetn release");
    read_expect(ADDR_WIDTH, image_width, "read-back after hresetn release");
  endtask

  task automatic fabric_read_sweep();
    transfer_t result;
    for (int shift = 0; shift < read_length; shift++) begin
      ahb_next_cycle();
      ahb_transfer(1'b0, ADDR_ID, 32'h0, HSIZE_WORD, shift, result);
      if (result.hung) return;
      if (!result.aborted) begin
        if (result.error || result.data !== ID_VALUE)
          bench_fail($sformatf("read with hresetn in cycle %0d ended before the reset with a wrong response", shift));
        continue;
      end
      // A read that the reset cut off must not leave its data for the next one
      read_expect(ADDR_WIDTH, image_width, $sformatf("first read after hresetn in cycle %0d of a read", shift));
      read_expect(ADDR_ID, ID_VALUE, $sformatf("second read after hresetn in cycle %0d of a read", shift));
    end
  endtask

  // A write cut off by hresetn lands only if its request reached the core. It never lands with
  // the reset in the address phase, always lands with the reset in the completing cycle, and once
  // it lands for one cycle it lands for every later one.
  task automatic fabric_write_sweep(input logic [11:0] address, input bit neutral);
    transfer_t   result;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          landed;
    bit          landed_before = 1'b0;
    string       where;
    string       landed_list = "";

    for (int shift = 0; shift < write_length; shift++) begin
      old_value = image_read(address);
      case (address)
        ADDR_WIDTH:   new_value = neutral ? neutral_width(shift % 2) : {18'b0, 6'(40 + shift), 2'b0, 6'(shift + 1)};
        ADDR_FIT:     new_value = {8'b0, 8'(8'h20 + shift), 8'(8'h30 + 2 * shift), 2'b0, 6'(shift + 3)};
        default:      new_value = {31'b0, ~old_value[0]};
      endcase
      where = $sformatf("write of %s with hresetn in cycle %0d", register_name(address), shift);
      ahb_next_cycle();
      ahb_transfer(1'b1, address, new_value, HSIZE_WORD, shift, result);
      if (result.hung) return;
      if (!result.aborted) begin
        if (result.error) bench_fail($sformatf("%s: ERROR before the reset", where));
        else image_write(address, new_value);
        continue;
      end
      ahb_read(address, result);
      if (result.hung) return;
      if (result.error) begin
        bench_fail($sformatf("%s: first read after the reset answered with ERROR", where));
        continue;
      end
      if ((result.data & field_mask(address)) == (new_value & field_mask(address))) landed = 1'b1;
      else if ((result.data & field_mask(address)) == (old_value & field_mask(address))) landed = 1'b0;
      else begin
        bench_fail($sformatf("%s: reads %08h, neither old %08h nor new %08h", where, result.data, old_value, new_value));
        continue;
      end
      if (new_value != old_value) begin
        if (shift == 0 && landed) bench_fail($sformatf("%s: landed although the address phase was reset", where));
        if (shift == write_length - 1 && !landed) bench_fail($sformatf("%s: acknowledged write was lost", where));
        if (landed_before && !landed) bench_fail($sformatf("%s: lost although an earlier reset let it land", where));
        landed_before = landed_before | landed;
      end
      if (landed) image_write(address, new_value);
      if (landed) landed_list = {landed_list, $sformatf(" %0d", shift)};
      read_back_all(where);
    end
    note($sformatf("write of %s cut by hresetn landed in cycles:%s (of 0 to %0d)", register_name(address),
                   landed_list, write_length - 1));
  endtask

  // CORE RESET IN A TRANSFER

  task automatic core_reset_pulse(input int index, input int shift, input bit together);
    transfer_t result = '0;
    int        fall = pulse_fall[index];
    real       fall_time = cycle_start(fall);
    real       release_time = cycle_start(pulse_release[index]);
    int        start = hclk_cycle_at(fall_time) - shift;
    string     where = $sformatf("rst_n pulse %0d (cycle %0d)", index, fall);

    if (together) where = {where, " with hresetn"};
    if (hclk_cycle >= start) begin
      note($sformatf("%s: fabric side busy, no transfer lined up", where));
    end else begin
      while (hclk_cycle < start) ahb_next_cycle();
      ahb_transfer(1'b0, ADDR_ID, 32'h0, HSIZE_WORD, together ? shift : -1, result);
      if (result.hung) return;
      if (rst_fall_hcycle - int'(result.start) >= 0 && rst_fall_hcycle - int'(result.start) < MAX_SHIFTS &&
          rst_fall_hcycle >= start) begin
        if (together) covered_together[rst_fall_hcycle - int'(result.start)] = 1'b1;
        else covered_alone[rst_fall_hcycle - int'(result.start)] = 1'b1;
      end
      if (!result.aborted && !result.error && result.data !== ID_VALUE)
        bench_fail($sformatf("%s: read of ID cut by the reset returned %08h", where, result.data));
    end

    // Every access while the core is in reset ends with ERROR
    if (!result.aborted) while ($realtime < fall_time + 4.0 * hclk_period) ahb_next_cycle();
    if (rst_n === 1'b0 && $realtime + 6.0 * hclk_period < release_time) begin
      ahb_read(ADDR_WIDTH, result);
      if (!result.hung && result.error !== 1'b1)
        bench_fail($sformatf("%s: read during core reset was not answered with ERROR", where));
    end

    wait (rst_n === 1'b1);
    ahb_next_cycle();
    configure(1'b0);
  endtask

  // FABRIC SIDE

  task automatic read_counters();
    transfer_t result;
    for (int i = 0; i < counter_count; i++) begin
      logic [11:0] address = counter_words[i][43:32];
      logic [31:0] value = counter_words[i][31:0];
      ahb_read(address, result);
      if (result.hung) return;
      if (result.error !== 1'b0) bench_fail($sformatf("read of %s answered with ERROR", register_name(address)));
      else if (result.data !== value)
        bench_fail($sformatf("%s reads %0d (%08h), expected %0d (%08h)", register_name(address),
                             result.data, result.data, value, value));
    end
  endtask

  task automatic check_own_counters();
    transfer_t result;
    real       ratio = 0.0;
    bit        any_port = 1'b0;

    if (align_state == ALIGN_KNOWN) read_expect(ADDR_STATUS, 32'h3, "STATUS after the stream");
    if (align_state == ALIGN_NONE) read_expect(ADDR_STATUS, 32'h0, "STATUS after the stream");
    if (hits_near_release) begin
      note("hits right after the last rst_n release, HITS_OFFERED left to counters.hex");
    end else begin
      for (int port = 0; port < 4; port++)
        read_expect(ADDR_HITS_OFFERED + 12'(4 * port), offered[port], "hits offered since the last release");
    end

    for (int port = 0; port < 4; port++) begin
      ahb_read(ADDR_HITS_ACCEPTED + 12'(4 * port), result);
      if (result.hung || result.error) begin
        bench_fail($sformatf("read of HITS_ACCEPTED[%0d] failed", port));
        continue;
      end
      note($sformatf("port %0d: %0d hits accepted of %0d offered", port, result.data, offered[port]));
      if (offered[port] > 0) begin
        real port_ratio = real'(result.data) / real'(offered[port]);
        if (!any_port || port_ratio < ratio) ratio = port_ratio;
        any_port = 1'b1;
      end
    end
    if (test_name == "workload") begin
      if (any_port) $display("FIGURE hits_per_cycle %.3f", ratio);
      else bench_fail("workload offers no hits");
    end
  endtask

  task automatic check_probes();
    int latency_max = -1;
    for (int i = 0; i < probe_count; i++) begin
      int          pin_cycle = probe_words[i][95:64];
      logic [63:0] word = probe_words[i][63:0];
      int          found = -1;
      foreach (seen_cycle[j])
        if (seen_cycle[j] > pin_cycle && seen_data[j] == word) begin
          found = seen_cycle[j];
          break;
        end
      if (found < 0) begin
        bench_fail($sformatf("probe %0d: segment %016h after cycle %0d never sent (%s)", i, word, pin_cycle,
                             segment_text(word)));
        continue;
      end
      if (found - pin_cycle - 1 > latency_max) latency_max = found - pin_cycle - 1;
    end
    if (probe_count == 0) return;
    if (test_name == "workload") $display("FIGURE latency_cycles %0d", latency_max);
    else note($sformatf("largest probe latency %0d cycles", latency_max));
  endtask

  task automatic counter_clear_check();
    transfer_t result;
    write_expect(ADDR_COUNTER_CLEAR, 32'h1, "COUNTER_CLEAR");
    for (logic [11:0] address = ADDR_HITS_OFFERED; address <= ADDR_LAST_COUNTER; address += 12'h4)
      read_expect(address, 32'h0, "counter after COUNTER_CLEAR");
  endtask

  task automatic pipeline_checks();
    logic [11:0] reads [5] = '{ADDR_ID, ADDR_CONTROL, ADDR_WIDTH, ADDR_FIT, ADDR_UNMAPPED};
    foreach (reads[i]) begin
      pipe_write[i] = 1'b0;
      pipe_address[i] = reads[i];
      pipe_wdata[i] = '0;
    end
    ahb_next_cycle();
    ahb_pipeline(5);
    foreach (reads[i])
      if (pipe_error[i] !== 1'b0 || pipe_rdata[i] !== image_read(reads[i]))
        bench_fail($sformatf("back-to-back read of %s: hresp %b data %08h, expected OKAY %08h", register_name(reads[i]),
                             pipe_error[i], pipe_rdata[i], image_read(reads[i])));

    // Read right behind a write of the same register returns the new value
    pipe_write[0] = 1'b1; pipe_address[0] = ADDR_WIDTH; pipe_wdata[0] = 32'h0000_2A05;
    pipe_write[1] = 1'b0; pipe_address[1] = ADDR_WIDTH;
    pipe_write[2] = 1'b1; pipe_address[2] = ADDR_FIT;   pipe_wdata[2] = 32'h0018_2203;
    pipe_write[3] = 1'b0; pipe_address[3] = ADDR_FIT;
    pipe_write[4] = 1'b0; pipe_address[4] = ADDR_WIDTH;
    ahb_pipeline(5);
    image_write(ADDR_WIDTH, 32'h0000_2A05);
    image_write(ADDR_FIT, 32'h0018_2203);
    for (int i = 0; i < 5; i++) begin
      if (pipe_error[i] !== 1'b0)
        bench_fail($sformatf("back-to-back transfer %0d (%s) answered with ERROR", i, register_name(pipe_address[i])));
      else if (!pipe_write[i] && pipe_rdata[i] !== image_read(pipe_address[i]))
        bench_fail($sformatf("read of %s right behind a write: %08h, expected %08h", register_name(pipe_address[i]),
                             pipe_rdata[i], image_read(pipe_address[i])));
    end
  endtask

  task automatic protocol_checks();
    transfer_t result;
    // Sizes other than word end with ERROR and change nothing
    ahb_transfer(1'b0, ADDR_ID, 32'h0, HSIZE_BYTE, -1, result);
    if (!result.hung && result.error !== 1'b1) bench_fail("byte read of ID not answered with ERROR");
    ahb_transfer(1'b1, ADDR_WIDTH, 32'h0000_1111, HSIZE_HALF, -1, result);
    if (!result.hung && result.error !== 1'b1) bench_fail("halfword write of WIDTH not answered with ERROR");
    read_back_all("after transfers of the wrong size");

    // A transfer without hsel, and an IDLE one with it, are ignored
    ahb_hsel = 1'b0; ahb_htrans = HTRANS_NONSEQ; ahb_haddr = ADDR_CONTROL; ahb_hwrite = 1'b1;
    ahb_next_cycle();
    ahb_hsel = 1'b1; ahb_htrans = HTRANS_IDLE; ahb_haddr = ADDR_WIDTH;
    ahb_hwdata = 32'h0;
    ahb_next_cycle();
    ahb_idle();
    ahb_hwdata = 32'h0000_0505;
    repeat (4) ahb_next_cycle();
    read_back_all("after unselected and IDLE transfers");

    // Addresses not in the map read 0 and ignore writes
    write_expect(ADDR_UNMAPPED, 32'hFFFF_FFFF, "write to an unmapped address");
    read_expect(ADDR_UNMAPPED, 32'h0, "unmapped address");
    read_expect(12'hFFC, 32'h0, "unmapped address");
    read_back_all("after the unmapped write");
  endtask

  task automatic wait_for_cycle(int target);
    while (cycle < target) ahb_next_cycle();
  endtask

  task automatic fabric_side();
    transfer_t   result;
    int          shift;
    bit          together;
    logic [31:0] saved_width;

    // Fabric reset for the first four hclk periods, then one access while the core is in reset
    repeat (5) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    if (first_release > 30) begin
      ahb_read(ADDR_ID, result);
      if (!result.hung && result.error !== 1'b1)
        bench_fail("read in the first cycle after hresetn release, core in reset: not answered with ERROR");
    end

    wait (rst_n === 1'b1);
    ahb_next_cycle();
    configure(1'b1);
    measure_lengths();

    // DURING THE STREAM
    for (int i = 0; i < pulse_release.size(); i++) begin
      shift = 1;
      together = 1'b0;
      if (test_name == "both_resets") begin
        shift = (i / 2) % read_length;
        together = i[0];
      end
      core_reset_pulse(i, shift, together);
    end
    if (test_name == "both_resets") begin
      string text_alone = "";
      string text_together = "";
      for (int s = 0; s < read_length; s++) begin
        if (covered_alone[s]) text_alone = {text_alone, $sformatf(" %0d", s)};
        if (covered_together[s]) text_together = {text_together, $sformatf(" %0d", s)};
      end
      note($sformatf("rst_n fell in read cycles:%s alone,%s with hresetn (of 0 to %0d)",
                     text_alone, text_together, read_length - 1));
    end
    if (test_name == "fabric_reset" || test_name == "both_resets") begin
      saved_width = image_width;
      fabric_reset_then_write(neutral_width(0));
      fabric_read_sweep();
      fabric_write_sweep(ADDR_WIDTH, 1'b1);
      write_expect(ADDR_WIDTH, saved_width, "WIDTH restored after the sweeps");
    end

    // AFTER THE STREAM
    wait_for_cycle(stream_cycles > last_hit + TAIL_CYCLES ? stream_cycles : last_hit + TAIL_CYCLES);
    read_counters();
    check_own_counters();
    check_probes();
    if (test_name == "workload") begin
      counter_clear_check();
      pipeline_checks();
    end
    if (test_name == "fabric_reset") begin
      fabric_write_sweep(ADDR_FIT, 1'b0);
      fabric_write_sweep(ADDR_CONTROL, 1'b0);
      protocol_checks();
    end
    fabric_done = 1'b1;
  endtask

  task automatic watchdog();
    real limit = (stream_cycles + 40000) * clk_period;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    bench_fail($sformatf("watchdog: run not finished after %0.0f ns", limit));
    finish_run();
  endtask

  // MONITORS

  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  always @(negedge hclk) begin
    #(hclk_half - SAMPLE_LEAD);
    ->hclk_sample;
  end

  always @(negedge rst_n) rst_fall_hcycle = hclk_cycle;

  // AHB-LITE PROTOCOL AT THE PORTS
  logic data_phase = 1'b0;
  int   wait_states = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      wait_states <= 0;
    end else begin
      if (ahb_hready) data_phase <= ahb_hsel && ahb_htrans[1];
      wait_states <= ahb_hreadyout ? 0 : wait_states + 1;
    end
  end

  error_first_cycle: assert property (@(posedge hclk) disable iff (!hresetn)
      (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout))
    else bench_fail("ERROR response not followed by its second cycle");

  error_second_cycle: assert property (@(posedge hclk) disable iff (!hresetn)
      (ahb_hresp && ahb_hreadyout) |-> $past(ahb_hresp && !ahb_hreadyout))
    else bench_fail("ERROR response without its first cycle");

  ready_bound: assert property (@(posedge hclk) disable iff (!hresetn) wait_states <= MAX_WAIT)
    else bench_fail($sformatf("hreadyout low for more than %0d hclk cycles", MAX_WAIT));

  idle_response: assert property (@(posedge hclk) disable iff (!hresetn)
      !data_phase |-> (ahb_hreadyout && !ahb_hresp))
    else bench_fail("response outside a data phase");

  // OUTPUTS DURING RESET AND BEFORE ALIGNMENT
  outputs_idle: assert property (@(posedge clk) disable iff (!output_checks_armed)
      outputs_must_idle |-> (!seg_valid && !seg_first && seg_data == 64'd0))
    else bench_fail($sformatf("cycle %0d: seg_valid or seg_first high, or seg_data not zero, in core reset or before alignment", cycle));

  // MAIN

  initial begin : main
    read_settings();
    load_case();
    prescan();
    if (fail_count > 0) finish_run();
    fork
      forever #(clk_half) clk = ~clk;
      forever #(hclk_half) hclk = ~hclk;
      core_stream();
      transfer_server();
      fabric_side();
      watchdog();
    join_none
  end

endmodule
