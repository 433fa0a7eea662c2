// Superlayer correlator: seam duplicates, replacements, pending queues and pairing against the late hold.
module sl_correlator (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            phase,                // registered copies of the crossing counter
  input  logic [7:0]            index,
  input  logic [3:0]            cand_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][63:0]      cand_data,            // the slope's low bits, layer and laterality stay unused here
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]            lookup_request,       // element 0 is SL1's store, 1 is SL3's
  output logic [1:0][7:0]       lookup_address,
  output logic [1:0][3:0]       lookup_crossing,      // crossing index bits 7:4
  input  logic [1:0]            lookup_hit,
  output logic [1:0]            lookup_take,
  output logic [1:0]            write_request,
  output logic [1:0][7:0]       write_address,
  output logic [1:0][47:0]      write_data,
  output logic [1:0][8:0]       write_identifier,
  output logic [1:0]            write_commit,
  output logic [1:0]            write_old,
  input  logic [1:0]            entry_valid,
  output logic [1:0][1:0]       search_valid,         // input stage, even partition first
  output logic [1:0][1:0][8:0]  search_identifier,
  output logic [1:0][1:0]       search_arrived,       // arrival cycle
  input  logic [1:0][1:0]       search_found,
  input  logic [1:0][1:0]       search_handed,        // input stage: the store's word handed to the sorter now
  input  logic [1:0]            release_valid,
  input  logic [1:0][47:0]      hold_word,
  input  logic [1:0][7:0]       read_address,
  output logic [3:0]            replace_valid,
  output logic [3:0][7:0]       replace_port,         // input stage: the ports that bring the searched part to the sorter now
  input  logic [3:0]            replace_found,
  input  logic [3:0]            pair_replaced,        // the replacement took its part's place in a pair
  output logic [7:0]            segment_valid,
  output logic [7:0][1:0]       segment_kind,
  output logic [7:0][55:0]      segment_primary,
  output logic [7:0][32:0]      segment_secondary,
  output logic [1:0]            event_seam_duplicate,
  output logic [3:0]            event_pair,
  output logic [3:0]            event_late_overflow,
  output logic [3:0]            event_late_removed,
  output logic [3:0]            event_replace_unmatched
);

  localparam logic [1:0] KIND_SL1  = 2'd1;
  localparam logic [1:0] KIND_SL3  = 2'd2;
  localparam logic [1:0] KIND_PAIR = 2'd3;

  // Candidate word of the top: t0 55:43 (crossing index 55:48), spos 42:29, slope 28:20,
  // beta 19:12, quality 11:10, replace 9, odd partition 8, group 7:4, serial 3:0. The
  // late-hold SRAM keeps the same word without the crossing index's bits 3:0 and the
  // position's bin, which its address holds, so bits 38:0 agree in both.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [11:0] pairing_key(input logic [55:0] word);
    return {word[55:48], word[42:39]};
  endfunction

  function automatic logic [7:0] hold_address(input logic [55:0] word);
    return {word[51:48], word[42:39]};
  endfunction

  function automatic logic [47:0] stored_word(input logic [55:0] word);
    return {word[55:52], word[47:43], word[38:0]};
  endfunction

  function automatic logic [55:0] completed_word(input logic [47:0] stored, input logic [7:0] address);
    return {stored[47:44], address[7:4], stored[43:39], address[3:0], stored[38:0]};
  endfunction

  // identifier, position, held beta and quality of a pair's SL3 part
  function automatic logic [32:0] secondary_fields(input logic [55:0] word);
    return {word[8:0], word[42:29], word[19:12], word[11:10]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic [7:0] saturated_beta(input logic [10:0] beta);
    logic [7:0] result;
    if (beta[10] && !(&beta[9:7])) begin
      result = 8'h80;
    end else if (!beta[10] && |beta[9:7]) begin
      result = 8'h7F;
    end else begin
      result = beta[7:0];
    end
    return result;
  endfunction

  function automatic logic [3:0][3:0] age_matrix(input logic [5:0] order);
    logic [3:0][3:0] older;
    int              pair;
    older = '0;
    pair  = 0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        older[i][j] = order[pair];
        older[j][i] = !order[pair];
        pair++;
      end
    end
    return older;
  endfunction

  function automatic logic [3:0] oldest(input logic [3:0] candidates, input logic [3:0][3:0] older);
    logic [3:0] choice;
    for (int i = 0; i < 4; i++) begin
      choice[i] = candidates[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && candidates[j] && older[j][i]) begin
          choice[i] = 1'b0;
        end
      end
    end
    return choice;
  endfunction

  function automatic logic [3:0] lowest(input logic [3:0] bits);
    return bits & ~(bits - 4'd1);
  endfunction

  function automatic logic [55:0] select_word(input logic [3:0] choice, input logic [3:0][55:0] words);
    logic [55:0] word;
    word = '0;
    for (int j = 0; j < 4; j++) begin
      word = word | ({56{choice[j]}} & words[j]);
    end
    return word;
  endfunction

  // Counts beyond the width of an event vector carry over to the next cycles.
  function automatic logic [3:0] event_spill(input logic [4:0] total, input logic [2:0] width);
    logic [4:0] rest;
    rest = (total > 5'(width)) ? total - 5'(width) : 5'd0;
    return rest[4] ? 4'd15 : rest[3:0];
  endfunction

  function automatic logic [3:0] event_bits(input logic [4:0] total);
    logic [3:0] bits;
    for (int k = 0; k < 4; k++) begin
      bits[k] = (total > 5'(k));
    end
    return bits;
  endfunction

  // BOUNDARY REGISTERS AT THE PARTITIONS
  // The first register only samples the partition's pins, so that it can stand beside
  // its partition, up to 3 mm from the correlator.
  logic [3:0]       relay_valid;
  logic [3:0][57:0] relay_fields;      // cand_data 63:26, the slope's top nine bits and beta

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relay_valid <= '0;
    end else begin
      relay_valid <= cand_valid;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_relay
    logic relay_clk;

    clock_gate u_relay_gate (
      .clk         (clk),
      .enable      (cand_valid[part]),
      .test_enable (scan_en),
      .gated_clk   (relay_clk)
    );

    logic [57:0] fields;

    always_ff @(posedge relay_clk) begin
      fields <= {cand_data[part][63:26], cand_data[part][25:17], cand_data[part][13:3]};
    end

    assign relay_fields[part] = fields;
  end

  // SUPERLAYER POSITION AND CANDIDATE WORD
  // The conversion is made on the way to the second boundary register, which holds the
  // word that the input stage registers.
  logic [3:0][15:0] spos_raw;          // signed, before the clamp
  logic [3:0][13:0] spos;
  logic [3:0]       seam_near;
  logic [3:0][55:0] converted;
  logic [3:0][12:0] relay_t0;
  logic [3:0][13:0] relay_position;
  logic [3:0][15:0] seam_target;       // the same point in the other partition's coordinates

  for (genvar part = 0; part < 4; part++) begin : g_convert
    logic [1:0]  quality;
    logic        replacing;
    logic [3:0]  group;
    logic [3:0]  serial;
    logic [13:0] position;
    logic [8:0]  slope;
    logic [7:0]  beta;

    assign quality        = relay_fields[part][57:56];
    assign replacing      = relay_fields[part][55];
    assign group          = relay_fields[part][54:51];
    assign serial         = relay_fields[part][50:47];
    assign relay_t0[part] = relay_fields[part][46:34];
    assign position       = relay_fields[part][33:20];
    assign slope          = relay_fields[part][19:11];
    assign beta           = saturated_beta(relay_fields[part][10:0]);

    assign spos_raw[part] = {{2{position[13]}}, position} - 16'sd128 + ((part % 2 == 1) ? 16'sd6144 : 16'sd0);

    always_comb begin
      if ($signed(spos_raw[part]) < 0) begin
        spos[part] = 14'd0;
      end else if ($signed(spos_raw[part]) > 16'sd12287) begin
        spos[part] = 14'd12287;
      end else begin
        spos[part] = spos_raw[part][13:0];
      end
    end

    // within 512 of the seam at 6144, taken on the partition's own position
    if (part % 2 == 0) begin : g_even
      assign seam_near[part]   = ($signed(position) >= 14'sd5760) && ($signed(position) <= 14'sd6784);
      assign seam_target[part] = {{2{position[13]}}, position} - 16'sd6144;
    end else begin : g_odd
      assign seam_near[part]   = ($signed(position) >= -14'sd384) && ($signed(position) <= 14'sd640);
      assign seam_target[part] = {{2{position[13]}}, position} + 16'sd6144;
    end

    assign relay_position[part] = position;
    assign converted[part]      = {relay_t0[part], spos[part], slope, beta, quality, replacing,
                                   1'(part % 2), group, serial};
  end

  // BOUNDARY REGISTERS AT THE CORRELATOR
  // Beside the converted word, each candidate's seam comparisons with the window are
  // registered here (see the seam duplicates).
  logic [3:0]       boundary_valid;
  logic [3:0]       boundary_clk;
  logic [3:0][55:0] boundary_word;
  logic [3:0]       boundary_near;
  logic [3:0][15:0] boundary_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_valid <= '0;
    end else begin
      boundary_valid <= relay_valid;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_boundary
    clock_gate u_boundary_gate (
      .clk         (clk),
      .enable      (relay_valid[part]),
      .test_enable (scan_en),
      .gated_clk   (boundary_clk[part])
    );

    logic [55:0] word;
    logic        near;
    logic [15:0] target;

    always_ff @(posedge boundary_clk[part]) begin
      word   <= converted[part];
      near   <= seam_near[part];
      target <= seam_target[part];
    end

    assign boundary_word[part]   = word;
    assign boundary_near[part]   = near;
    assign boundary_target[part] = target;
  end

  // INPUT STAGE
  logic [3:0]      replacing;
  logic [3:0][8:0] identifier;

  for (genvar part = 0; part < 4; part++) begin : g_input
    assign replacing[part]  = boundary_word[part][9];
    assign identifier[part] = boundary_word[part][8:0];
  end

  // SEAM DUPLICATES
  // Kept candidates are compared in the coordinates of the other partition, so the
  // new candidate's position needs no conversion first.
  function automatic logic seam_match(input logic [13:0] position_new, input logic [15:0] target,
                                      input logic [12:0] t0_new, input logic [12:0] t0_kept);
    logic [15:0] distance;
    logic [12:0] delay;
    distance = {{2{position_new[13]}}, position_new} - target;
    delay    = t0_new - t0_kept;
    return ($signed(distance) >= -16'sd64) && ($signed(distance) <= 16'sd64)
        && ((delay <= 13'd16) || (delay >= 13'd8176));
  endfunction

  // The even candidate's target is its position less 6144, which is folded into the
  // range so that the two positions meet in one subtraction.
  function automatic logic seam_pair_match(input logic [13:0] position_odd, input logic [13:0] position_even,
                                           input logic [12:0] t0_odd, input logic [12:0] t0_even);
    logic [15:0] distance;
    logic [12:0] delay;
    distance = {{2{position_odd[13]}}, position_odd} - {{2{position_even[13]}}, position_even};
    delay    = t0_odd - t0_even;
    return ($signed(distance) >= -16'sd6208) && ($signed(distance) <= -16'sd6080)
        && ((delay <= 13'd16) || (delay >= 13'd8176));
  endfunction

  logic [3:0]       duplicate;
  logic [3:0]       arrival_valid;
  logic [3:0][55:0] arrival_held;

  for (genvar sl = 0; sl < 2; sl++) begin : g_seam
    localparam int EVEN = 2 * sl;
    localparam int ODD  = 2 * sl + 1;

    // The candidates kept in the last cycle wait in pending registers and join the
    // window one edge later, so the window's shift depends on registers only. The
    // visible window is the pending ones and then the window, four entries at most.
    logic              pending_even;
    logic              pending_odd;
    logic [15:0]       pending_target_even;
    logic [15:0]       pending_target_odd;
    logic [1:0]        pending_count;
    logic [3:0]        kept_valid;
    logic [3:0]        kept_visible;
    logic [3:0]        kept_odd;
    logic [3:0][15:0]  kept_target;
    logic [3:0][12:0]  kept_t0;
    logic [3:0][5:0]   kept_age;
    logic [3:0]        next_odd;
    logic [3:0][15:0]  next_target;
    logic [3:0][12:0]  next_t0;
    logic [3:0]        even_ahead;
    logic [3:0]        odd_ahead;
    logic              even_ahead_pending;
    logic              odd_ahead_pending;
    logic              odd_ahead_even;
    logic [4:0]        even_hits;      // window entries, then the pending odd candidate
    logic [5:0]        odd_hits;       // window entries, the pending even candidate, then the even arrival
    logic              keep_even;
    logic              keep_odd;
    logic              pending_clk;
    logic              window_clk;

    assign pending_count   = 2'(pending_even) + 2'(pending_odd);
    assign kept_visible[0] = kept_valid[0];
    assign kept_visible[1] = kept_valid[1];
    assign kept_visible[2] = kept_valid[2] && (pending_count < 2'd2);
    assign kept_visible[3] = kept_valid[3] && (pending_count == 2'd0);

    // window contents at the next edge
    always_comb begin
      if (pending_even && pending_odd) begin
        next_odd    = {kept_odd[1:0], 1'b0, 1'b1};
        next_target = {kept_target[1], kept_target[0], pending_target_even, pending_target_odd};
        next_t0     = {kept_t0[1], kept_t0[0], arrival_held[EVEN][55:43], arrival_held[ODD][55:43]};
      end else if (pending_even || pending_odd) begin
        next_odd    = {kept_odd[2:0], pending_odd};
        next_target = {kept_target[2], kept_target[1], kept_target[0],
                       pending_odd ? pending_target_odd : pending_target_even};
        next_t0     = {kept_t0[2], kept_t0[1], kept_t0[0],
                       pending_odd ? arrival_held[ODD][55:43] : arrival_held[EVEN][55:43]};
      end else begin
        next_odd    = kept_odd;
        next_target = kept_target;
        next_t0     = kept_t0;
      end
    end

    // Each candidate at the first boundary register is compared with the window as it
    // will stand in its input-stage cycle: the window's next contents, the candidates
    // now in the input stage, which are the next pending ones, and the other candidate
    // beside it. The input stage then only masks the results with the window's flags.
    for (genvar w = 0; w < 4; w++) begin : g_ahead
      assign even_ahead[w] = next_odd[w]
                          && seam_match(relay_position[EVEN], next_target[w], relay_t0[EVEN], next_t0[w]);
      assign odd_ahead[w]  = !next_odd[w]
                          && seam_match(relay_position[ODD], next_target[w], relay_t0[ODD], next_t0[w]);
    end

    assign even_ahead_pending = seam_match(relay_position[EVEN], boundary_target[ODD], relay_t0[EVEN],
                                           boundary_word[ODD][55:43]);
    assign odd_ahead_pending  = seam_match(relay_position[ODD], boundary_target[EVEN], relay_t0[ODD],
                                           boundary_word[EVEN][55:43]);
    assign odd_ahead_even     = seam_pair_match(relay_position[ODD], relay_position[EVEN], relay_t0[ODD],
                                                relay_t0[EVEN]);

    always_ff @(posedge boundary_clk[EVEN]) begin
      even_hits <= {even_ahead_pending, even_ahead};
    end

    always_ff @(posedge boundary_clk[ODD]) begin
      odd_hits <= {odd_ahead_even, odd_ahead_pending, odd_ahead};
    end

    // The odd candidate also meets the even one when that is kept in the same cycle.
    assign duplicate[EVEN] = boundary_valid[EVEN] && (|(kept_visible & even_hits[3:0]) || (pending_odd && even_hits[4]));
    assign keep_even       = boundary_valid[EVEN] && !duplicate[EVEN] && boundary_near[EVEN];
    assign duplicate[ODD]  = boundary_valid[ODD] && (|(kept_visible & odd_hits[3:0]) || (pending_even && odd_hits[4])
                                                     || (keep_even && odd_hits[5]));
    assign keep_odd        = boundary_valid[ODD] && !duplicate[ODD] && boundary_near[ODD];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_even <= 1'b0;
        pending_odd  <= 1'b0;
      end else begin
        pending_even <= keep_even;
        pending_odd  <= keep_odd;
      end
    end

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (boundary_valid[EVEN] || boundary_valid[ODD]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_target_even <= boundary_target[EVEN];
      pending_target_odd  <= boundary_target[ODD];
    end

    // window ages: an entry is seen for 64 cycles, its first one as pending
    logic [3:0]       aged_valid;
    logic [3:0][5:0]  aged_age;

    for (genvar w = 0; w < 4; w++) begin : g_age
      assign aged_valid[w] = kept_valid[w] && (kept_age[w] != 6'd63);
      assign aged_age[w]   = kept_age[w] + 6'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        kept_valid <= '0;
        kept_age   <= '0;
      end else begin
        unique case ({pending_odd, pending_even})
          2'b11: begin
            kept_valid <= {aged_valid[1:0], 2'b11};
            kept_age   <= {aged_age[1], aged_age[0], 6'd1, 6'd1};
          end
          2'b01, 2'b10: begin
            kept_valid <= {aged_valid[2:0], 1'b1};
            kept_age   <= {aged_age[2], aged_age[1], aged_age[0], 6'd1};
          end
          default: begin
            kept_valid <= aged_valid;
            kept_age   <= aged_age;
          end
        endcase
      end
    end

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (pending_even || pending_odd),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      kept_odd    <= next_odd;
      kept_target <= next_target;
      kept_t0     <= next_t0;
    end
  end

  // ARRIVAL REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= boundary_valid & ~duplicate;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_arrival
    logic arrival_clk;

    clock_gate u_arrival_gate (
      .clk         (clk),
      .enable      (boundary_valid[part]),
      .test_enable (scan_en),
      .gated_clk   (arrival_clk)
    );

    logic [55:0] word;

    always_ff @(posedge arrival_clk) begin
      word <= boundary_word[part];
    end

    assign arrival_held[part] = word;
  end

  // SEAM EVENTS
  logic [3:0] seam_seen;
  logic [3:0] seam_backlog;
  logic [4:0] seam_total;

  assign seam_total = 5'(seam_backlog) + 5'(seam_seen[0]) + 5'(seam_seen[1]) + 5'(seam_seen[2]) + 5'(seam_seen[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seam_seen            <= '0;
      seam_backlog         <= '0;
      event_seam_duplicate <= '0;
    end else begin
      seam_seen            <= duplicate;
      seam_backlog         <= event_spill(seam_total, 3'd2);
      event_seam_duplicate <= {seam_total > 5'd1, seam_total > 5'd0};
    end
  end

  // PENDING QUEUES
  // Element 0 is SL1's queue, 1 is SL3's. Slots keep their place, and a pairwise
  // age order tells the oldest.
  logic [1:0][3:0]       slot_valid;
  logic [1:0][3:0][55:0] slot_word;
  logic [1:0][5:0]       slot_order;
  logic [1:0][3:0][3:0]  older;
  logic [1:0][3:0]       lookup_slot;    // head whose look-up is under way
  logic [1:0]            at_compare;     // its phase-2 cycle

  for (genvar sl = 0; sl < 2; sl++) begin : g_order
    assign older[sl] = age_matrix(slot_order[sl]);
  end

  // COMPARISONS, ONE CYCLE AHEAD
  // Each candidate's pairing key is compared in the input stage with the other
  // superlayer's slots, and its identifier with its own superlayer's slots, as they
  // will stand in the next cycle: a slot written at this edge takes the comparison
  // with the arrival written into it.
  logic [3:0][3:0] key_match_held;
  logic [3:0][3:0] identifier_match_held;
  logic [3:0][3:0] identifier_same;      // input stage against its own superlayer's slots as they stand
  logic [3:2][1:0] arrival_match_held;
  logic [1:0][3:0] written;
  logic [1:0][3:0] written_first;

  for (genvar part = 0; part < 4; part++) begin : g_key_ahead
    localparam int SL    = part / 2;
    localparam int OTHER = 1 - part / 2;

    logic [11:0] key;
    logic [3:0]  slot_match;
    logic [3:0]  slot_same;
    logic [1:0]  arrival_ahead;
    logic [1:0]  arrival_same;

    assign key = pairing_key(boundary_word[part]);

    for (genvar j = 0; j < 4; j++) begin : g_slot
      assign slot_match[j] = (key == pairing_key(slot_word[OTHER][j]));
      assign slot_same[j]  = (identifier[part] == slot_word[SL][j][8:0]);
    end

    assign identifier_same[part] = slot_same;

    assign arrival_ahead[0] = (key == pairing_key(arrival_held[2 * OTHER]));
    assign arrival_ahead[1] = (key == pairing_key(arrival_held[2 * OTHER + 1]));
    assign arrival_same[0]  = (identifier[part] == arrival_held[2 * SL][8:0]);
    assign arrival_same[1]  = (identifier[part] == arrival_held[2 * SL + 1][8:0]);

    always_ff @(posedge clk) begin
      if (boundary_valid[part]) begin
        for (int j = 0; j < 4; j++) begin
          if (written[OTHER][j]) begin
            key_match_held[part][j] <= written_first[OTHER][j] ? arrival_ahead[0] : arrival_ahead[1];
          end else begin
            key_match_held[part][j] <= slot_match[j];
          end
          if (written[SL][j]) begin
            identifier_match_held[part][j] <= written_first[SL][j] ? arrival_same[0] : arrival_same[1];
          end else begin
            identifier_match_held[part][j] <= slot_same[j];
          end
        end
      end
    end

    if (part >= 2) begin : g_sl3
      always_ff @(posedge clk) begin
        if (boundary_valid[part]) begin
          arrival_match_held[part][0] <= (key == pairing_key(boundary_word[0]));
          arrival_match_held[part][1] <= (key == pairing_key(boundary_word[1]));
        end
      end
    end
  end

  // The late hold compares replacements with its write list in the input stage too.
  for (genvar part = 0; part < 4; part++) begin : g_search
    assign search_valid[part / 2][part % 2]      = boundary_valid[part] && replacing[part];
    assign search_identifier[part / 2][part % 2] = identifier[part];
    assign search_arrived[part / 2][part % 2]    = arrival_valid[part];
  end

  // REPLACEMENTS
  // Replacements act first in the arrival cycle: a removed entry takes no part in
  // this cycle's pairing, and its slot is free for this cycle's arrivals. The late
  // hold removes an entry of its write list in the same cycle.
  logic [3:0][3:0]  replace_match;
  logic [1:0][3:0]  replace_removed;
  logic [1:0][3:0]  taken;
  logic [3:0][55:0] arrival_word;
  logic [3:0]       replace_unmatched;
  logic [3:0]       alone;              // unmatched SL3 replacement, sent on as a single
  logic [3:0]       arrival_open;       // arrival that takes part in the pairing

  for (genvar part = 0; part < 4; part++) begin : g_replace
    localparam int SL = part / 2;

    logic held_found;

    assign replace_valid[part] = arrival_valid[part] && arrival_held[part][9];

    for (genvar j = 0; j < 4; j++) begin : g_slot
      assign replace_match[part][j] = replace_valid[part] && slot_valid[SL][j] && identifier_match_held[part][j];
    end

    assign held_found              = |replace_match[part] || search_found[SL][part % 2] || pair_replaced[part];
    assign replace_unmatched[part] = replace_valid[part] && !held_found && !replace_found[part];

    assign arrival_word[part] = {arrival_held[part][55:10],
                                 arrival_held[part][9] && !held_found && !replace_found[part],
                                 arrival_held[part][8:0]};
    // A pair carries the SL1 part's identifier and replace flag only, so an unmatched SL3
    // replacement must not pair.
    assign alone[part]        = (part >= 2) && replace_unmatched[part];
    assign arrival_open[part] = arrival_valid[part] && !pair_replaced[part] && !alone[part];
  end

  for (genvar sl = 0; sl < 2; sl++) begin : g_removed
    assign replace_removed[sl] = replace_match[2 * sl] | replace_match[2 * sl + 1];
  end

  // IN-FLIGHT PAIRING
  // SL1 arrivals (even first) meet SL3's queue, then SL3 arrivals meet SL1's queue
  // together with the SL1 arrivals that entered it in this cycle.
  logic [1:0][3:0] alive;
  logic [3:0][3:0] key_match;             // arrival against the other superlayer's slots
  logic [3:0][3:0] partner;               // slot taken by each arrival
  logic [1:0]      even_partner_arrival;  // SL1 arrival taken by an SL3 arrival
  logic [1:0]      odd_partner_arrival;
  logic [3:0]      paired;
  logic [3:0]      enters;                // arrival finds room in its queue
  logic [3:0]      full_single;

  assign alive[0] = slot_valid[0] & ~replace_removed[0];
  assign alive[1] = slot_valid[1] & ~replace_removed[1];

  for (genvar part = 0; part < 4; part++) begin : g_key
    localparam int OTHER = 1 - part / 2;

    for (genvar j = 0; j < 4; j++) begin : g_slot
      assign key_match[part][j] = arrival_open[part] && alive[OTHER][j] && key_match_held[part][j];
    end
  end

  // SL1 arrivals
  logic [3:0] even_sl1_match;
  logic [3:0] odd_sl1_match;
  logic [2:0] sl1_count;
  logic [2:0] sl3_count;

  assign even_sl1_match = key_match[0];
  assign odd_sl1_match  = key_match[1] & ~partner[0];
  assign partner[0]     = oldest(even_sl1_match, older[1]);
  assign partner[1]     = oldest(odd_sl1_match, older[1]);
  assign paired[0]      = |even_sl1_match;
  assign paired[1]      = |odd_sl1_match;
  assign taken[1]       = partner[0] | partner[1];

  assign sl1_count      = 3'(alive[0][0]) + 3'(alive[0][1]) + 3'(alive[0][2]) + 3'(alive[0][3]);
  assign enters[0]      = arrival_open[0] && !paired[0] && (sl1_count < 3'd4);
  assign enters[1]      = arrival_open[1] && !paired[1] && ((sl1_count + 3'(enters[0])) < 3'd4);
  assign full_single[0] = arrival_open[0] && !paired[0] && !enters[0];
  assign full_single[1] = arrival_open[1] && !paired[1] && !enters[1];

  // SL3 arrivals
  logic [3:2][1:0] arrival_match;

  for (genvar part = 2; part < 4; part++) begin : g_sl3_arrival
    for (genvar early = 0; early < 2; early++) begin : g_early
      assign arrival_match[part][early] = arrival_open[part] && enters[early] && arrival_match_held[part][early];
    end
  end

  logic [3:0] even_sl3_match;
  logic [1:0] even_sl3_arrival;
  logic [3:0] odd_sl3_match;
  logic [1:0] odd_sl3_arrival;

  // the even SL1 arrival is the older of the two
  function automatic logic [1:0] first_arrival(input logic [1:0] candidates);
    return {candidates[1] && !candidates[0], candidates[0]};
  endfunction

  assign even_sl3_match       = key_match[2];
  assign even_sl3_arrival     = arrival_match[2];
  assign partner[2]           = oldest(even_sl3_match, older[0]);
  assign even_partner_arrival = (|even_sl3_match) ? 2'b00 : first_arrival(even_sl3_arrival);
  assign paired[2]            = |even_sl3_match || |even_sl3_arrival;

  assign odd_sl3_match        = key_match[3] & ~partner[2];
  assign odd_sl3_arrival      = arrival_match[3] & ~even_partner_arrival;
  assign partner[3]           = oldest(odd_sl3_match, older[0]);
  assign odd_partner_arrival  = (|odd_sl3_match) ? 2'b00 : first_arrival(odd_sl3_arrival);
  assign paired[3]            = |odd_sl3_match || |odd_sl3_arrival;

  assign taken[0] = partner[2] | partner[3];

  assign sl3_count   = 3'(alive[1][0] && !taken[1][0]) + 3'(alive[1][1] && !taken[1][1])
                     + 3'(alive[1][2] && !taken[1][2]) + 3'(alive[1][3] && !taken[1][3]);
  assign enters[2]   = arrival_open[2] && !paired[2] && (sl3_count < 3'd4);
  assign enters[3]   = arrival_open[3] && !paired[3] && ((sl3_count + 3'(enters[2])) < 3'd4);
  assign full_single[2] = arrival_open[2] && !paired[2] && !enters[2];
  assign full_single[3] = arrival_open[3] && !paired[3] && !enters[3];

  // LOOK-UP AND WRITE
  // The head at the start of a phase-0 cycle drives the other store's look-up. Its
  // result is compared in phase 2, where a miss leads to the write or to a single.
  logic [1:0][3:0]  removed;
  logic [1:0][3:0]  head;
  logic [1:0][55:0] head_word;
  logic [1:0]       lookup_active;
  logic [1:0][55:0] lookup_word;
  logic [1:0]       lookup_removed;
  logic [1:0]       lookup_pair;
  logic [1:0]       miss;
  logic [1:0]       too_old;
  logic [1:0]       write_single;
  logic [1:0]       write_overflow;

  for (genvar sl = 0; sl < 2; sl++) begin : g_head
    localparam int OTHER = 1 - sl;

    logic [7:0] age;

    assign removed[sl]   = replace_removed[sl] | taken[sl];
    assign head[sl]      = oldest(slot_valid[sl], older[sl]);
    assign head_word[sl] = select_word(head[sl], slot_word[sl]);

    assign lookup_request[OTHER]  = (phase == 2'd0) && |slot_valid[sl];
    assign lookup_address[OTHER]  = hold_address(head_word[sl]);
    assign lookup_crossing[OTHER] = head_word[sl][55:52];

    assign lookup_word[sl]    = select_word(lookup_slot[sl], slot_word[sl]);
    assign lookup_removed[sl] = |(lookup_slot[sl] & removed[sl]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_active[sl] <= 1'b0;
      end else begin
        unique case (phase)
          2'd0:    lookup_active[sl] <= |slot_valid[sl] && !(|(head[sl] & removed[sl]));
          2'd2:    lookup_active[sl] <= 1'b0;
          default: lookup_active[sl] <= lookup_active[sl] && !lookup_removed[sl];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (phase == 2'd0) begin
        lookup_slot[sl] <= head[sl];
      end
    end

    // The crossing index holds from phase 1 to phase 2, so the age test for the write is
    // registered in phase 1.
    assign age = index - lookup_word[sl][55:48];

    always_ff @(posedge clk) begin
      if (phase == 2'd1) begin
        too_old[sl] <= (age >= 8'd32);
      end
    end

    assign at_compare[sl]     = (phase == 2'd2) && lookup_active[sl];
    assign lookup_pair[sl]    = at_compare[sl] && lookup_hit[OTHER] && !lookup_removed[sl];
    assign miss[sl]           = at_compare[sl] && !lookup_hit[OTHER];
    assign lookup_take[OTHER] = lookup_pair[sl];

    // The SRAM write goes ahead for a head removed in this cycle; only its flags are
    // withheld.
    assign write_address[sl]    = hold_address(lookup_word[sl]);
    assign write_data[sl]       = stored_word(lookup_word[sl]);
    assign write_identifier[sl] = lookup_word[sl][8:0];
    assign write_request[sl]    = miss[sl] && !too_old[sl] && !entry_valid[sl];
    assign write_commit[sl]     = write_request[sl] && !lookup_removed[sl];
    assign write_old[sl]        = (age >= 8'd16);
    assign write_single[sl]     = miss[sl] && (too_old[sl] || entry_valid[sl]) && !lookup_removed[sl];
    assign write_overflow[sl]   = miss[sl] && entry_valid[sl] && !lookup_removed[sl];
  end

  // QUEUE UPDATE
  // Arrivals take the lowest free slots as the queue stands for them, SL3 arrivals
  // including the partners taken by SL1 arrivals.
  logic [1:0][3:0] free_slot;
  logic [1:0][3:0] first_slot;
  logic [1:0][3:0] second_slot;
  logic [3:0]      stays;              // arrival written into its queue

  assign free_slot[0] = ~alive[0];
  assign free_slot[1] = ~alive[1] | taken[1];

  assign stays[0] = enters[0] && !even_partner_arrival[0] && !odd_partner_arrival[0];
  assign stays[1] = enters[1] && !even_partner_arrival[1] && !odd_partner_arrival[1];
  assign stays[2] = enters[2];
  assign stays[3] = enters[3];

  for (genvar sl = 0; sl < 2; sl++) begin : g_update
    localparam int FIRST  = 2 * sl;
    localparam int SECOND = 2 * sl + 1;

    logic [3:0] second_target;
    logic [3:0] leaving;
    logic [5:0] order_next;

    assign first_slot[sl]  = lowest(free_slot[sl]);
    assign second_slot[sl] = lowest(free_slot[sl] & ~first_slot[sl]);
    assign second_target   = enters[FIRST] ? second_slot[sl] : first_slot[sl];

    assign written_first[sl] = stays[FIRST] ? first_slot[sl] : 4'b0000;
    assign written[sl]       = written_first[sl] | (stays[SECOND] ? second_target : 4'b0000);
    assign leaving           = removed[sl] | (at_compare[sl] ? lookup_slot[sl] : 4'b0000);

    always_comb begin
      int pair;
      pair       = 0;
      order_next = slot_order[sl];
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (written[sl][i] && written[sl][j]) begin
            order_next[pair] = written_first[sl][i];
          end else if (written[sl][j]) begin
            order_next[pair] = 1'b1;
          end else if (written[sl][i]) begin
            order_next[pair] = 1'b0;
          end
          pair++;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[sl] <= '0;
        slot_order[sl] <= '0;
      end else begin
        slot_valid[sl] <= (slot_valid[sl] & ~leaving) | written[sl];
        slot_order[sl] <= order_next;
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_slot
      logic        slot_clk;
      logic [55:0] word;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (written[sl][j]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= written_first[sl][j] ? arrival_word[FIRST] : arrival_word[SECOND];
      end

      assign slot_word[sl][j] = word;
    end
  end

  // SEGMENTS TO THE SORTER
  // Ports 0 to 3 carry each arrival's in-flight pair, full-queue single or unmatched SL3
  // replacement, ports 4 and 5 each superlayer's look-up pair or write-slot single (phase
  // 2), ports 6 and 7 the releases (never phase 2). A replacement that takes the place of
  // a part of a pair in the sorter leaves its part's fields on its own port as a pair.
  for (genvar part = 0; part < 2; part++) begin : g_sl1_port
    assign segment_valid[part]     = paired[part] || full_single[part];
    assign segment_kind[part]      = (paired[part] || pair_replaced[part]) ? KIND_PAIR : KIND_SL1;
    assign segment_primary[part]   = arrival_word[part];
    assign segment_secondary[part] = secondary_fields(select_word(partner[part], slot_word[1]));
  end

  for (genvar part = 2; part < 4; part++) begin : g_sl3_port
    logic [1:0]  taken_arrival;
    logic [47:0] partner_word;       // all but the crossing index

    assign taken_arrival = (part == 2) ? even_partner_arrival : odd_partner_arrival;
    assign partner_word  = 48'(select_word(partner[part], slot_word[0])
                             | ({56{taken_arrival[0]}} & arrival_word[0])
                             | ({56{taken_arrival[1]}} & arrival_word[1]));

    // The parts of a pair share their key, so the crossing index needs no partner.
    assign segment_valid[part]     = paired[part] || full_single[part] || alone[part];
    assign segment_kind[part]      = (paired[part] || pair_replaced[part]) ? KIND_PAIR : KIND_SL3;
    assign segment_primary[part]   = {arrival_word[part][55:48], paired[part] ? partner_word : arrival_word[part][47:0]};
    assign segment_secondary[part] = secondary_fields(arrival_word[part]);
  end

  // Words read from a store are completed from their address.
  logic [1:0][55:0] hold_completed;

  assign hold_completed[0] = completed_word(hold_word[0], read_address[0]);
  assign hold_completed[1] = completed_word(hold_word[1], read_address[1]);

  assign segment_valid[4]     = lookup_pair[0] || write_single[0];
  assign segment_kind[4]      = lookup_pair[0] ? KIND_PAIR : KIND_SL1;
  assign segment_primary[4]   = lookup_word[0];
  assign segment_secondary[4] = secondary_fields(hold_completed[1]);

  assign segment_valid[5]     = lookup_pair[1] || write_single[1];
  assign segment_kind[5]      = lookup_pair[1] ? KIND_PAIR : KIND_SL3;
  // The crossing index comes from the head in either case, so the sorter's crossing
  // conversion does not wait for the hit.
  assign segment_primary[5]   = {lookup_word[1][55:48], lookup_pair[1] ? hold_completed[0][47:0] : lookup_word[1][47:0]};
  assign segment_secondary[5] = secondary_fields(lookup_word[1]);

  assign segment_valid[6]     = release_valid[0];
  assign segment_kind[6]      = KIND_SL1;
  assign segment_primary[6]   = hold_completed[0];
  assign segment_secondary[6] = '0;

  assign segment_valid[7]     = release_valid[1];
  assign segment_kind[7]      = KIND_SL3;
  assign segment_primary[7]   = hold_completed[1];
  assign segment_secondary[7] = secondary_fields(hold_completed[1]);

  // PARTS HANDED TO THE SORTER
  // A replacement in the input stage is compared with the parts that enter the sorter in
  // this cycle from a queue or a store, so that the sorter can register its search a
  // cycle ahead. Arrivals of this cycle are left out: a replacement comes at least three
  // cycles after its first candidate on the same path. Ports 4 and 5 carry a head's own
  // part, or as a look-up pair the other store's word, and a store's take and release
  // never fall in one cycle.
  for (genvar part = 0; part < 2; part++) begin : g_sl1_search
    assign replace_port[part] = {1'b0,
                                 search_handed[0][part],
                                 search_handed[0][part],
                                 |(lookup_slot[0] & identifier_same[part]),
                                 |(partner[3] & identifier_same[part]),
                                 |(partner[2] & identifier_same[part]),
                                 2'b00};
  end

  for (genvar part = 2; part < 4; part++) begin : g_sl3_search
    assign replace_port[part] = {search_handed[1][part - 2],
                                 1'b0,
                                 |(lookup_slot[1] & identifier_same[part]),
                                 search_handed[1][part - 2],
                                 2'b00,
                                 |(partner[1] & identifier_same[part]),
                                 |(partner[0] & identifier_same[part])};
  end

  // PAIR AND OVERFLOW EVENTS
  logic [5:0] pair_seen;
  logic [5:0] overflow_seen;
  logic [3:0] pair_backlog;
  logic [4:0] pair_total;
  logic [3:0] overflow_backlog;
  logic [4:0] overflow_total;

  assign pair_total = 5'(pair_backlog) + 5'(pair_seen[0]) + 5'(pair_seen[1]) + 5'(pair_seen[2])
                    + 5'(pair_seen[3]) + 5'(pair_seen[4]) + 5'(pair_seen[5]);
  assign overflow_total = 5'(overflow_backlog) + 5'(overflow_seen[0]) + 5'(overflow_seen[1]) + 5'(overflow_seen[2])
                        + 5'(overflow_seen[3]) + 5'(overflow_seen[4]) + 5'(overflow_seen[5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_seen           <= '0;
      overflow_seen       <= '0;
      pair_backlog        <= '0;
      overflow_backlog    <= '0;
      event_pair          <= '0;
      event_late_overflow <= '0;
    end else begin
      pair_seen           <= {lookup_pair, paired};
      overflow_seen       <= {write_overflow, full_single};
      pair_backlog        <= event_spill(pair_total, 3'd4);
      overflow_backlog    <= event_spill(overflow_total, 3'd4);
      event_pair          <= event_bits(pair_total);
      event_late_overflow <= event_bits(overflow_total);
    end
  end

  // REPLACEMENT EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_late_removed      <= '0;
      event_replace_unmatched <= '0;
    end else begin
      event_late_removed      <= search_found;
      event_replace_unmatched <= replace_unmatched;
    end
  end

endmodule
