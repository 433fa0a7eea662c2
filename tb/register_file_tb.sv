// Unit testbench of register_file: event counters, COUNTER_CLEAR and the partitions' status register.
`timescale 1ns/1ps

module register_file_tb;

  // REGISTER MAP
  // Word addresses, as the slave holds them (haddr[11:2])
  localparam logic [9:0]  WORD_ID            = 10'h000;
  localparam logic [9:0]  WORD_CONTROL       = 10'h001;
  localparam logic [9:0]  WORD_COUNTER_CLEAR = 10'h005;
  localparam logic [9:0]  WORD_FIRST_COUNTER = 10'h008;   // HITS_OFFERED[0] at 0x020
  localparam int          COUNTERS           = 37;        // 0x020 to 0x0B0
  localparam logic [31:0] ID_VALUE           = 32'h5254_4731;

  // TIMING
  localparam real CLK_HALF     = 4.158;
  localparam real DRIVE_DELAY  = 1.0;         // inputs change and outputs are read this long after an edge
  localparam int  SYNC_STAGES  = 2;           // req synchronizer in the core
  localparam int  ACCESS_LIMIT = 24;          // cycles from a change of req to the matching ack

  // SCANS
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET  = 3;
  localparam int TOP          = 0;
  localparam int PARTITION    = 1;

  // EVENT INPUTS
  typedef struct packed {
    logic [3:0] offered;
    logic [3:0] accepted;
    logic [3:0] filtered_top;
    logic [3:0] filtered_part;
    logic [3:0] guard;
    logic [3:0] overflow;
    logic [3:0] suppressed;
    logic [3:0] emitted;
    logic [3:0] blocked;
    logic [1:0] seam_dup;
    logic [3:0] pairs;
    logic [3:0] late_overflow;
    logic [3:0] sorter_drop;
    logic       segment_sent;
    logic       bc0_error;
    logic [3:0] late_removed;
    logic [3:0] replace_unmatched;
  } events_t;

  localparam int EVENT_BITS = $bits(events_t);

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req = 1'b0;
  logic [9:0]  held_addr = '0;
  logic        held_write = 1'b0;
  logic [31:0] held_wdata = '0;
  logic        ack;
  logic [31:0] rdata;
  logic        core_ready;
  logic        cfg_enable;
  logic [5:0]  cfg_width_min;
  logic [5:0]  cfg_width_max;
  logic [5:0]  cfg_ivel;
  logic [7:0]  cfg_spread_max;
  logic [7:0]  cfg_beta_scale;
  events_t     events = '0;

  register_file dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .req                  (req),
    .held_addr            (held_addr),
    .held_write           (held_write),
    .held_wdata           (held_wdata),
    .ack                  (ack),
    .rdata                (rdata),
    .core_ready           (core_ready),
    .cfg_enable           (cfg_enable),
    .cfg_width_min        (cfg_width_min),
    .cfg_width_max        (cfg_width_max),
    .cfg_ivel             (cfg_ivel),
    .cfg_spread_max       (cfg_spread_max),
    .cfg_beta_scale       (cfg_beta_scale),
    .status_aligned       (1'b1),
    .status_hit_enable    (1'b0),
    .ev_offered           (events.offered),
    .ev_accepted          (events.accepted),
    .ev_filtered_top      (events.filtered_top),
    .ev_filtered_part     (events.filtered_part),
    .ev_guard             (events.guard),
    .ev_overflow          (events.overflow),
    .ev_suppressed        (events.suppressed),
    .ev_emitted           (events.emitted),
    .ev_blocked           (events.blocked),
    .ev_seam_dup          (events.seam_dup),
    .ev_pairs             (events.pairs),
    .ev_late_overflow     (events.late_overflow),
    .ev_sorter_drop       (events.sorter_drop),
    .ev_segment_sent      (events.segment_sent),
    .ev_bc0_error         (events.bc0_error),
    .ev_late_removed      (events.late_removed),
    .ev_replace_unmatched (events.replace_unmatched)
  );

  // BENCH STATE
  real         watchdog_ns = 2_000_000.0;
  int          max_fails = 20;
  int          cycle = 0;
  int          fail_count = 0;
  events_t     schedule [int];                  // pulses by cycle
  events_t     previous_events = '0;            // partition pulses still in the status register
  logic [31:0] expected [COUNTERS];             // counts as seen in the current cycle
  logic [31:0] execute_view [COUNTERS];         // counts as seen by the last access
  int          clear_cycle = -1;
  int          last_execute = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  int          first_hidden [2][COUNTERS];
  int          first_surviving [2][COUNTERS];

  // REPORTING
  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d check(s) failed", fail_count);
      $fatal(1, "testbench checks failed");
    end
  endtask

  task automatic bench_fail(string reason);
    fail_count++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
    if (fail_count >= max_fails) finish_run();
  endtask

  function automatic string counter_name(int index);
    string groups [7] = '{"HITS_OFFERED", "HITS_ACCEPTED", "HITS_FILTERED", "GUARD_ACCEPTED",
                          "TRIPLET_OVERFLOW", "CAND_SUPPRESSED", "CAND_EMITTED"};
    string singles [9] = '{"HITS_BLOCKED", "SEAM_DUPLICATES", "PAIRS", "LATE_OVERFLOW", "SORTER_DROPS",
                           "SEGMENTS_SENT", "BC0_ERRORS", "LATE_REMOVED", "REPLACE_UNMATCHED"};
    if (index < 28) return $sformatf("%s[%0d]", groups[index / 4], index % 4);
    return singles[index - 28];
  endfunction

  function automatic string group_name(int group);
    if (group == TOP) return "top";
    return "partition";
  endfunction

  // COUNTING RULES
  // The top's own events count in their cycle; a partition's pulse counts one cycle later.
  function automatic int top_increment(events_t pulse, int index);
    if (index < 4) return int'(pulse.offered[index]);
    if (index >= 8 && index < 12) return int'(pulse.filtered_top[index - 8]);
    case (index)
      28: return $countones(pulse.blocked);
      29: return $countones(pulse.seam_dup);
      30: return $countones(pulse.pairs);
      31: return $countones(pulse.late_overflow);
      32: return $countones(pulse.sorter_drop);
      33: return int'(pulse.segment_sent);
      34: return int'(pulse.bc0_error);
      35: return $countones(pulse.late_removed);
      36: return $countones(pulse.replace_unmatched);
      default: return 0;
    endcase
  endfunction

  function automatic int partition_increment(events_t pulse, int index);
    int port = index % 4;
    case (index / 4)
      1: return int'(pulse.accepted[port]);
      2: return int'(pulse.filtered_part[port]);
      3: return int'(pulse.guard[port]);
      4: return int'(pulse.overflow[port]);
      5: return int'(pulse.suppressed[port]);
      6: return int'(pulse.emitted[port]);
      default: return 0;
    endcase
  endfunction

  function automatic events_t group_events(int group);
    events_t pulse = '0;
    if (group == TOP) begin
      pulse.offered           = '1;
      pulse.filtered_top      = '1;
      pulse.blocked           = '1;
      pulse.seam_dup          = '1;
      pulse.pairs             = '1;
      pulse.late_overflow     = '1;
      pulse.sorter_drop       = '1;
      pulse.segment_sent      = 1'b1;
      pulse.bc0_error         = 1'b1;
      pulse.late_removed      = '1;
      pulse.replace_unmatched = '1;
    end else begin
      pulse.accepted      = '1;
      pulse.filtered_part = '1;
      pulse.guard         = '1;
      pulse.overflow      = '1;
      pulse.suppressed    = '1;
      pulse.emitted       = '1;
    end
    return pulse;
  endfunction

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // About one event input in four is high
  function automatic events_t random_events();
    logic [63:0] bits = next_random() & next_random();
    return events_t'(bits[EVENT_BITS-1:0]);
  endfunction

  // CYCLES
  // Every input changes, and every output is read, DRIVE_DELAY after the edge that starts the
  // cycle. The expected counts move at the edge like the counters.
  task automatic step();
    @(posedge clk);
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n || cycle == clear_cycle) begin
        expected[index] = '0;
      end else begin
        expected[index] += 32'(top_increment(events, index) + partition_increment(previous_events, index));
      end
    end
    previous_events = rst_n ? events : '0;
    #(DRIVE_DELAY);
    cycle++;
    events = '0;
    if (schedule.exists(cycle)) begin
      events = schedule[cycle];
      schedule.delete(cycle);
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  task automatic schedule_pulse(int at, events_t pulse);
    if (at <= cycle) bench_fail($sformatf("pulse planned for past cycle %0d", at));
    schedule[at] = schedule.exists(at) ? (schedule[at] | pulse) : pulse;
  endtask

  // Cycle in which an access started after the given idle cycles executes
  function automatic int execute_after(int idle_cycles);
    return cycle + idle_cycles + 1 + SYNC_STAGES;
  endfunction

  // ACCESSES
  // The held address and data are set one cycle ahead of req, as the slave registers them. A req
  // raised in cycle R passes the two synchronizer stages, so the access executes in cycle R+2
  // and ack reads high from R+3. Any other ack timing fails, because every expected value
  // below depends on the execute cycle.
  task automatic access(input logic [9:0] word, input logic write, input logic [31:0] data,
                        output logic [31:0] value);
    int request_cycle;
    int execute_cycle;

    held_addr  = word;
    held_write = write;
    held_wdata = data;
    step();
    req = 1'b1;
    request_cycle = cycle;
    execute_cycle = cycle + SYNC_STAGES;
    last_execute = execute_cycle;
    if (write && word == WORD_COUNTER_CLEAR) clear_cycle = execute_cycle;
    while (!ack && cycle < request_cycle + ACCESS_LIMIT) begin
      step();
      if (cycle == execute_cycle) execute_view = expected;
    end
    if (!ack) begin
      bench_fail($sformatf("no ack within %0d cycles of req", ACCESS_LIMIT));
      finish_run();
    end
    if (cycle != execute_cycle + 1) begin
      bench_fail($sformatf("ack high in cycle %0d, %0d cycles after req; expected %0d", cycle,
                           cycle - request_cycle, SYNC_STAGES + 1));
    end
    value = rdata;

    req = 1'b0;
    request_cycle = cycle;
    while (ack && cycle < request_cycle + ACCESS_LIMIT) step();
    if (ack) begin
      bench_fail($sformatf("ack still high %0d cycles after req fell", ACCESS_LIMIT));
      finish_run();
    end
  endtask

  task automatic write_register(logic [9:0] word, logic [31:0] data);
    logic [31:0] unused;
    access(word, 1'b1, data, unused);
  endtask

  task automatic read_expect(logic [9:0] word, logic [31:0] wanted, string name);
    logic [31:0] value;
    access(word, 1'b0, next_random_word(), value);
    if (value !== wanted) bench_fail($sformatf("%s reads %08h, expected %08h", name, value, wanted));
  endtask

  // Checked against the counts in the read's execute cycle
  task automatic read_counter(int index, output logic [31:0] value);
    access(WORD_FIRST_COUNTER + 10'(index), 1'b0, next_random_word(), value);
    if (value !== execute_view[index]) begin
      bench_fail($sformatf("%s reads %0d, expected %0d (read executed in cycle %0d)", counter_name(index),
                           value, execute_view[index], last_execute));
    end
  endtask

  task automatic read_all_counters();
    logic [31:0] value;
    for (int index = 0; index < COUNTERS; index++) read_counter(index, value);
  endtask

  function automatic logic [31:0] next_random_word();
    logic [63:0] bits = next_random();
    return bits[31:0];
  endfunction

  task automatic random_traffic(int from, int cycles);
    for (int offset = 0; offset < cycles; offset++) schedule_pulse(from + offset, random_events());
  endtask

  // RESET
  task automatic core_reset();
    rst_n = 1'b0;
    idle(3);
    if (core_ready !== 1'b0) bench_fail("core_ready high in reset");
    rst_n = 1'b1;
    idle(2);
    if (core_ready !== 1'b1) bench_fail("core_ready low two cycles after reset");
  endtask

  // SCANS
  // Offsets count from the cycle in which an access executes. Each offset is a trial of its
  // own with one pulse on every input of a group. The read scan finds the first offset whose
  // event is missing from a read executing in that cycle; earlier events are in the counter
  // when an access executes. The clear scan finds the first offset whose event survives a
  // COUNTER_CLEAR executing in that cycle. The offsets between the two are events that are in
  // the counter neither before nor after the clear, that is, lost. Exactly one must be: offset
  // 0 for the top's events and -1 for the partitions' pulses, which count a cycle later.
  task automatic read_scan(int group);
    events_t pulse = group_events(group);
    logic [31:0] first_value;
    logic [31:0] second_value;
    int events_counted;

    for (int index = 0; index < COUNTERS; index++) begin
      events_counted = top_increment(pulse, index) + partition_increment(pulse, index);
      first_hidden[group][index] = LAST_OFFSET + 1;
      if (events_counted == 0) continue;
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        write_register(WORD_COUNTER_CLEAR, next_random_word());
        idle(2);
        schedule_pulse(execute_after(2) + offset, pulse);
        idle(2);
        read_counter(index, first_value);
        idle(3);
        read_counter(index, second_value);
        if (second_value !== 32'(events_counted)) begin
          bench_fail($sformatf("%s counts %0d for a pulse of %0d event(s) at offset %0d", counter_name(index),
                               second_value, events_counted, offset));
        end
        if (first_value === 32'd0) begin
          if (first_hidden[group][index] > LAST_OFFSET) first_hidden[group][index] = offset;
        end else if (first_value !== 32'(events_counted) || first_hidden[group][index] <= LAST_OFFSET) begin
          bench_fail($sformatf("%s read at offset %0d gives %0d, not 0 or %0d in order", counter_name(index),
                               offset, first_value, events_counted));
        end
      end
    end
  endtask

  task automatic clear_scan(int group);
    events_t pulse = group_events(group);
    logic [31:0] value;
    int events_counted;

    for (int index = 0; index < COUNTERS; index++) first_surviving[group][index] = LAST_OFFSET + 1;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      // every counter at 3 or more before the clear
      for (int preload = 1; preload <= 3; preload++) schedule_pulse(cycle + preload, '1);
      idle(6);
      for (int index = 0; index < COUNTERS; index++) begin
        if (expected[index] == '0) bench_fail($sformatf("%s not preloaded", counter_name(index)));
      end

      schedule_pulse(execute_after(2) + offset, pulse);
      idle(2);
      write_register(WORD_COUNTER_CLEAR, next_random_word());
      idle(3);
      for (int index = 0; index < COUNTERS; index++) begin
        read_counter(index, value);
        events_counted = top_increment(pulse, index) + partition_increment(pulse, index);
        if (events_counted == 0) continue;
        if (value === 32'(events_counted)) begin
          if (first_surviving[group][index] > LAST_OFFSET) first_surviving[group][index] = offset;
        end else if (value !== 32'd0 || first_surviving[group][index] <= LAST_OFFSET) begin
          bench_fail($sformatf("%s after a clear with its pulse at offset %0d reads %0d, not 0 or %0d in order",
                               counter_name(index), offset, value, events_counted));
        end
      end
    end
  endtask

  task automatic check_scans();
    events_t pulse;
    int wanted;
    int lost_first;
    int lost_last;
    int counters_checked;
    int counters_wrong;
    string lost;

    for (int group = TOP; group <= PARTITION; group++) begin
      pulse = group_events(group);
      wanted = group == TOP ? 0 : -1;
      counters_checked = 0;
      counters_wrong = 0;
      for (int index = 0; index < COUNTERS; index++) begin
        if (top_increment(pulse, index) + partition_increment(pulse, index) == 0) continue;
        lost_first = first_hidden[group][index];
        lost_last = first_surviving[group][index] - 1;
        counters_checked++;
        if (lost_first != wanted || lost_last != wanted) begin
          counters_wrong++;
          if (lost_last < lost_first) lost = "at no offset";
          else if (lost_last == lost_first) lost = $sformatf("at offset %0d", lost_first);
          else lost = $sformatf("at offsets %0d to %0d", lost_first, lost_last);
          bench_fail($sformatf("%s, %s event: lost %s, expected at offset %0d only", counter_name(index),
                               group_name(group), lost, wanted));
        end
      end
      if (counters_wrong == 0) begin
        $display("SCAN %s events, %0d counters: lost at offset %0d only, counted from offset %0d on",
                 group_name(group), counters_checked, wanted, wanted + 1);
      end
    end
  endtask

  // CLEARS AND READS UNDER TRAFFIC
  task automatic traffic_checks();
    logic [31:0] value;

    random_traffic(cycle + 1, 600);
    repeat (10) begin
      write_register(WORD_COUNTER_CLEAR, next_random_word());
      idle(int'(next_random_word() % 4));
      repeat (4) read_counter(int'(next_random_word() % COUNTERS), value);
      access(WORD_COUNTER_CLEAR, 1'b0, next_random_word(), value);
      write_register(WORD_CONTROL, 32'h1);
      repeat (2) read_counter(int'(next_random_word() % COUNTERS), value);
    end
    read_all_counters();
    schedule.delete();
    idle(3);
    read_all_counters();
  endtask

  // MAIN
  initial begin : watchdog
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("max_fails=%d", max_fails));
    #(watchdog_ns);
    bench_fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  initial begin : main
    realtime started;

    for (int index = 0; index < COUNTERS; index++) expected[index] = '0;
    fork
      forever #(CLK_HALF) clk = ~clk;
    join_none
    #(DRIVE_DELAY);
    core_reset();

    // reset values and decode
    read_all_counters();
    read_expect(WORD_ID, ID_VALUE, "ID");
    read_expect(10'h006, 32'h0, "0x018");
    read_expect(10'h007, 32'h0, "0x01C");
    read_expect(10'h02D, 32'h0, "0x0B4");
    read_expect(10'h040, 32'h0, "0x100");
    read_expect(10'h3FF, 32'h0, "0xFFC");

    // counting under random traffic, then at rest
    random_traffic(cycle + 1, 400);
    read_all_counters();
    schedule.delete();
    idle(3);
    read_all_counters();

    started = $realtime;
    read_scan(TOP);
    read_scan(PARTITION);
    clear_scan(TOP);
    clear_scan(PARTITION);
    check_scans();
    $display("SCAN %0d cycles", int'(($realtime - started) / (2.0 * CLK_HALF)));

    traffic_checks();

    // reset clears the counters
    random_traffic(cycle + 1, 20);
    idle(24);
    core_reset();
    read_all_counters();

    $display("RUN %0d cycles", cycle);
    finish_run();
  end

endmodule
