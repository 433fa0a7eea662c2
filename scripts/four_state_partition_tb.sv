// Four-state start of tpg_partition with its reset at the minimum length, then idle and a burst of hits.
`timescale 1ns/1ps

module four_state_partition_tb;

  // TIMING
  localparam realtime CLK_PERIOD   = 8.316ns;
  localparam realtime RESET_LENGTH = 12 * 24.95ns;     // rst_n minimum, twelve fabric periods
  localparam realtime DRIVE_DELAY  = 1ns;
  localparam realtime SAMPLE_LEAD  = 0.25ns;

  // STIMULUS
  localparam int IDLE_CYCLES  = 300;
  localparam int BURST_CYCLES = 300;
  localparam int DRAIN_CYCLES = 200;
  localparam int LEAD_CYCLES  = 4;        // stream lines played before the first hit_bc0
  localparam int MAX_LINES    = 131072;
  localparam int PORT         = 0;        // stream port of this partition
  localparam int GUARD_PORT   = 1;        // neighbour whose tube 48 is copied to the guard input
  localparam int HIT_DELAY    = 2;        // pin and forwarding registers of the top

  logic        clk;
  logic        rst_n;
  logic        hit_valid;
  logic [31:0] hit_data;
  logic        guard_valid;
  logic [31:0] guard_data;
  logic [11:0] bx_number;
  logic [7:0]  bx_index;
  logic        stat_hit_accepted;
  logic        stat_hit_filtered;
  logic        stat_guard_accepted;
  logic        stat_triplet_overflow;
  logic        stat_cand_suppressed;
  logic        stat_cand_emitted;
  logic        cand_valid;
  logic [63:0] cand_data;
  logic        scan_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  tpg_partition dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hit_valid             (hit_valid),
    .hit_data              (hit_data),
    .guard_valid           (guard_valid),
    .guard_data            (guard_data),
    .bx_number             (bx_number),
    .bx_index              (bx_index),
    .cfg_enable            (1'b1),
    .cfg_width_min         (6'd0),
    .cfg_width_max         (6'd63),
    .cfg_ivel              (6'd0),
    .cfg_spread_max        (8'd64),
    .cfg_beta_scale        (8'd16),
    .stat_hit_accepted     (stat_hit_accepted),
    .stat_hit_filtered     (stat_hit_filtered),
    .stat_guard_accepted   (stat_guard_accepted),
    .stat_triplet_overflow (stat_triplet_overflow),
    .stat_cand_suppressed  (stat_cand_suppressed),
    .stat_cand_emitted     (stat_cand_emitted),
    .cand_valid            (cand_valid),
    .cand_data             (cand_data),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // OUTPUT CHECKS
  localparam int OUTPUTS = 8;
  string   output_name [OUTPUTS] = '{"cand_valid", "stat_hit_accepted", "stat_hit_filtered", "stat_guard_accepted",
                                     "stat_triplet_overflow", "stat_cand_suppressed", "stat_cand_emitted", "scan_out"};
  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  realtime first_known [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      data_unknown;
  int      candidates;
  int      accepted;

  function automatic void sample(int index, logic [3:0] value);
    if ($isunknown(value)) begin
      if ($realtime >= RESET_LENGTH) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
      first_known[index] = -1;
    end else if (first_known[index] < 0) begin
      first_known[index] = $realtime;
    end
    if ($realtime >= RESET_LENGTH) samples[index]++;
  endfunction

  initial begin
    foreach (samples[index]) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_known[index] = -1;
      first_unknown[index] = -1;
    end
    data_unknown = 0;
    candidates = 0;
    accepted = 0;
  end

  always @(posedge clk) begin
    #(CLK_PERIOD - SAMPLE_LEAD);
    sample(0, {3'b0, cand_valid});
    sample(1, {3'b0, stat_hit_accepted});
    sample(2, {3'b0, stat_hit_filtered});
    sample(3, {3'b0, stat_guard_accepted});
    sample(4, {3'b0, stat_triplet_overflow});
    sample(5, {3'b0, stat_cand_suppressed});
    sample(6, {3'b0, stat_cand_emitted});
    sample(7, scan_out);
    if (cand_valid === 1'b1) begin
      candidates++;
      if ($isunknown(cand_data)) data_unknown++;
    end
    if (stat_hit_accepted === 1'b1) accepted++;
  end

  // HIT STREAM
  logic [135:0] stream [MAX_LINES];
  int           lines;
  int           first_bc0;

  task automatic load_stream();
    string path;
    int handle;
    if (!$value$plusargs("stim=%s", path)) $fatal(1, "no +stim=<stim.hex>");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot read %s", path);
    $fclose(handle);
    foreach (stream[line]) stream[line] = {2'b11, 134'b0};
    $readmemh(path, stream);
    lines = 0;
    while (lines < MAX_LINES && stream[lines][135:134] == 2'b00) lines++;
    first_bc0 = -1;
    for (int line = 0; line < lines && first_bc0 < 0; line++)
      if (stream[line][132]) first_bc0 = line;
    if (first_bc0 < 0) $fatal(1, "%s holds no hit_bc0", path);
  endtask

  // Hit word of a stream line for one port, or 0 where the port is idle or the tube is not wanted.
  function automatic logic [32:0] port_hit(int line, int port, int tube_low, int tube_high);
    logic [31:0] word;
    if (line < 0 || line >= lines || !stream[line][33 * port + 32]) return '0;
    word = stream[line][33 * port +: 32];
    if (word[29:23] < tube_low || word[29:23] > tube_high) return '0;
    return {1'b1, word};
  endfunction

  // CROSSING COUNTER
  // The top's counter with its hit_bc0 pin register and its output register, stepped once a
  // cycle before the pins of that cycle are set.
  logic        bc0_pin;
  logic        bc0_registered;
  logic [11:0] count_number;
  logic [1:0]  count_phase;
  logic [7:0]  count_index;

  task automatic step_counter();
    bx_number = count_number;
    bx_index = count_index;
    if (bc0_registered) begin
      count_number = '0;
      count_phase = '0;
      count_index++;
    end else if (count_phase == 2'd2) begin
      count_phase = '0;
      count_number = count_number == 12'd3563 ? '0 : count_number + 1'b1;
      count_index++;
    end else begin
      count_phase++;
    end
    bc0_registered = bc0_pin;
  endtask

  // SEQUENCE
  initial begin
    logic [32:0] own;
    logic [32:0] guard;
    int line;
    rst_n = 1'bx;
    #0;
    rst_n = 1'b0;
    hit_valid = 1'b0;
    hit_data = '0;
    guard_valid = 1'b0;
    guard_data = '0;
    bx_number = '0;
    bx_index = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bc0_pin = 1'b0;
    bc0_registered = 1'b0;
    count_number = '0;
    count_phase = '0;
    count_index = '0;
    load_stream();
    #(RESET_LENGTH);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      step_counter();
    end
    for (int cycle = 0; cycle < BURST_CYCLES + DRAIN_CYCLES; cycle++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      line = first_bc0 - LEAD_CYCLES + cycle;
      step_counter();
      bc0_pin = line >= 0 && line < lines && cycle < BURST_CYCLES ? stream[line][132] : 1'b0;
      own = cycle < BURST_CYCLES + HIT_DELAY ? port_hit(line - HIT_DELAY, PORT, 0, 47) : '0;
      guard = cycle < BURST_CYCLES + HIT_DELAY ? port_hit(line - HIT_DELAY, GUARD_PORT, 48, 48) : '0;
      {hit_valid, hit_data} = own;
      {guard_valid, guard_data} = guard;
    end
    repeat (4) @(posedge clk);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    string path;
    foreach (output_name[index])
      $display("OUTPUT %s samples %0d unknown %0d known_from_ns %0.3f first_unknown_ns %0.3f checked_from_ns %0.3f",
               output_name[index], samples[index], unknown[index], first_known[index], first_unknown[index],
               RESET_LENGTH);
    $display("DATA cand_data unknown %0d", data_unknown);
    $display("TRAFFIC candidates %0d accepted %0d", candidates, accepted);
    $display("BURST %s", candidates > 0 && accepted > 0 ? "ok" : "short");
    if ($value$plusargs("dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, dut);
      #(1ps);
      $dumpflush;
    end
    $display("FOUR STATE done");
  endtask

endmodule
