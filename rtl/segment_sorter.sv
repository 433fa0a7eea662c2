// Segment sorter: eight held segments, the best two sent in the first two cycles of each crossing.
module segment_sorter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       phase,               // registered copies of the crossing counter
  input  logic [11:0]      number,
  input  logic [7:0]       index,
  input  logic             crossing_start,      // the counter itself is in phase 0
  input  logic             aligned,
  input  logic [7:0]       segment_valid,
  input  logic [7:0][1:0]  segment_kind,
  input  logic [7:0][55:0] segment_primary,
  input  logic [7:0][32:0] segment_secondary,   // a pair's SL3 part: identifier, position, beta, quality
  input  logic [3:0]       replace_valid,
  input  logic [3:0][8:0]  search_identifier,   // the same replacements a cycle earlier, in the input stage
  input  logic [3:0][7:0]  search_port,         // ports that bring their first candidates in that cycle
  output logic [3:0]       replace_found,       // a single removed
  output logic [3:0]       pair_replaced,       // a part of a held or sent pair replaced
  output logic             seg_valid,
  output logic             seg_first,
  output logic [63:0]      seg_data,
  output logic [3:0]       event_drop
);

  localparam int          ENTRIES   = 8;
  localparam int          PORTS     = 8;
  localparam int          INPUTS    = 6;
  localparam logic [1:0]  KIND_SL3  = 2'd2;
  localparam logic [1:0]  KIND_PAIR = 2'd3;
  localparam logic [12:0] ORBIT     = 13'd3564;
  // A replacement arrives at most 27 cycles after its first candidate, and a pair is
  // picked at the earliest in the cycle after its later part arrived: nine picks a lane.
  localparam int          PLACES = 9;

  function automatic logic [2:0] count_of(input logic [3:0] bits);
    return (3'(bits[0]) + 3'(bits[1])) + (3'(bits[2]) + 3'(bits[3]));
  endfunction

  // ENTERING SEGMENTS
  // An entry holds two parts, each written on its own: the SL1 part of a pair or the
  // single (kind, replace, identifier, time zero, position, quality and held beta), and
  // the SL3 part of a pair (identifier, position, held beta and quality) or the single's
  // slope.
  logic [11:0] number_wrapped;

  assign number_wrapped = 12'(13'(number) + ORBIT);

  // Ports 4 and 5 carry segments in phase 2 only and ports 6 and 7 never, so each pair
  // shares one input of the entries.
  logic [INPUTS-1:0][1:0]  input_kind;
  logic [INPUTS-1:0][55:0] input_primary;
  logic [INPUTS-1:0][32:0] input_secondary;
  logic [INPUTS-1:0][53:0] incoming_first;
  logic [INPUTS-1:0][32:0] incoming_second;

  for (genvar port = 0; port < INPUTS; port++) begin : g_input
    if (port < 4) begin : g_own
      assign input_kind[port]      = segment_kind[port];
      assign input_primary[port]   = segment_primary[port];
      assign input_secondary[port] = segment_secondary[port];
    end else begin : g_shared
      assign input_kind[port]      = choose ? segment_kind[port]      : segment_kind[port + 2];
      assign input_primary[port]   = choose ? segment_primary[port]   : segment_primary[port + 2];
      assign input_secondary[port] = choose ? segment_secondary[port] : segment_secondary[port + 2];
    end
  end

  for (genvar port = 0; port < INPUTS; port++) begin : g_port
    logic        pair;
    logic [55:0] primary;
    logic [7:0]  age;
    logic        wrap;
    logic [11:0] crossing;

    assign pair    = (input_kind[port] == KIND_PAIR);
    assign primary = input_primary[port];

    // crossing number of time zero, with the orbit wrap decided beside the subtraction
    assign age      = index - primary[55:48];
    assign wrap     = (number[11:8] == 4'd0) && (age > number[7:0]);
    assign crossing = wrap ? number_wrapped - 12'(age) : number - 12'(age);

    assign incoming_first[port] = {input_kind[port],
                                   primary[9],
                                   input_kind[port] == KIND_SL3,
                                   primary[8],
                                   primary[7:4],
                                   primary[3:0],
                                   crossing,
                                   primary[47:43],
                                   primary[42:29],
                                   primary[11:10],
                                   primary[19:14],
                                   pair ? primary[13:12] : 2'b00};

    // A single's SL3 quality stays 0, so the rating adds both qualities alike. The
    // identifier bits carry an SL3 single's own identifier, where its replacement looks.
    assign incoming_second[port] = {input_secondary[port][32:24],
                                    pair ? input_secondary[port][23:0] : {5'd0, primary[28:20], 10'd0}};
  end

  // ENTRIES
  // First part: kind 53:52, replace 51, identifier 50:41, crossing number 40:29, quarter
  // ticks 28:24, position 23:10, quality 9:8, held beta 7:0. Second part: identifier
  // 32:24 (an SL3 single's own), position 23:10 (a single's slope in 18:10), held beta
  // 9:2, quality 1:0.
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][53:0] entry_first;
  logic [ENTRIES-1:0][32:0] entry_second;
  logic [ENTRIES-1:0][1:0]  entry_losses;
  logic [ENTRIES-1:0]       entry_pair;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_kind
    assign entry_pair[entry] = (entry_first[entry][53:52] == KIND_PAIR);
  end

  // TAKE-BACK PORTS
  // A pair taken back from the sent list enters on its replacement's port, which the
  // replacement itself leaves free.
  logic [3:0]             back_port;
  logic [PORTS-1:0]       port_valid;
  logic [INPUTS-1:0][53:0] port_first;
  logic [INPUTS-1:0][32:0] port_second;

  assign port_valid = segment_valid | {4'd0, back_port};

  // ORDER OF ENTRY
  // In-flight pairs (ports 0 to 3), look-up pairs (4, 5), full-queue singles (0 to
  // 3), write-slot singles (4, 5), releases (6, 7). A port's place is the number of
  // valid ports ahead of it, built from small counts rather than one long sum.
  logic [3:0]             arrival_pair;
  logic [3:0]             arrival_single;
  logic [1:0]             head_pair;
  logic [1:0]             head_single;
  logic [2:0]             pairs_in_flight;
  logic [2:0]             pairs_before_singles;
  logic [2:0]             late_count;
  logic [PORTS-1:0][2:0]  port_place;

  for (genvar port = 0; port < 4; port++) begin : g_arrival_bits
    assign arrival_pair[port]   = port_valid[port] && (segment_kind[port] == KIND_PAIR);
    assign arrival_single[port] = port_valid[port] && (segment_kind[port] != KIND_PAIR);
  end

  for (genvar head = 0; head < 2; head++) begin : g_head_bits
    assign head_pair[head]   = segment_valid[4 + head] && (segment_kind[4 + head] == KIND_PAIR);
    assign head_single[head] = segment_valid[4 + head] && (segment_kind[4 + head] != KIND_PAIR);
  end

  assign pairs_in_flight      = count_of(arrival_pair);
  assign pairs_before_singles = pairs_in_flight + 3'(head_pair[0]) + 3'(head_pair[1]);
  assign late_count           = count_of(port_valid[3:0]) + 3'(head_pair[0]) + 3'(head_pair[1]);

  for (genvar port = 0; port < 4; port++) begin : g_arrival_place
    logic [3:0] lower;

    assign lower            = 4'((1 << port) - 1);
    assign port_place[port] = arrival_pair[port] ? count_of(arrival_pair & lower)
                                                 : pairs_before_singles + count_of(arrival_single & lower);
  end

  assign port_place[4] = head_pair[0] ? pairs_in_flight : late_count;
  assign port_place[5] = head_pair[1] ? pairs_in_flight + 3'(head_pair[0]) : late_count + 3'(head_single[0]);
  assign port_place[6] = late_count + 3'(head_single[0]) + 3'(head_single[1]);
  assign port_place[7] = late_count + 3'(head_single[0]) + 3'(head_single[1]) + 3'(segment_valid[6]);

  // PARTS OF PAIRS
  // A replacement takes the place of its first candidate in a held pair, found by the
  // identifier of the part of its own superlayer. The pair keeps its entry, its order and
  // its losses, and sits out a pick in the same cycle; so does a single that its
  // replacement removes. The matches come registered from the search below, so the
  // arrival cycle only masks them.
  logic [3:0][ENTRIES-1:0] search_match;
  logic [3:0]              search_pair;         // the match is a part of a held pair
  logic [3:0][ENTRIES-1:0] part_match;
  logic [3:0][ENTRIES-1:0] found;
  logic [ENTRIES-1:0]      update_first;
  logic [ENTRIES-1:0]      update_second;
  logic [ENTRIES-1:0]      removed;
  logic [ENTRIES-1:0]      eligible;
  logic [3:0]              sent_found;

  for (genvar request = 0; request < 4; request++) begin : g_part_match
    assign part_match[request]    = {ENTRIES{replace_valid[request]}} & entry_valid & entry_pair & search_match[request];
    assign found[request]         = {ENTRIES{replace_valid[request]}} & entry_valid & ~entry_pair & search_match[request];
    assign replace_found[request] = |found[request];
    assign pair_replaced[request] = replace_valid[request] && (search_pair[request] || sent_found[request]);
  end

  assign update_first  = part_match[0] | part_match[1];
  assign update_second = part_match[2] | part_match[3];
  assign removed       = found[0] | found[1] | found[2] | found[3];
  assign eligible      = entry_valid & ~update_first & ~update_second & ~removed;

  // FREE ENTRIES
  // An entry freed in this cycle is taken only from the next cycle on.
  logic [ENTRIES-1:0]            free;
  logic [ENTRIES-1:0][3:0]       free_rank;
  logic [3:0]                    free_count;
  logic [ENTRIES-1:0][PORTS-1:0] assign_map;
  logic [ENTRIES-1:0]            written;
  logic [PORTS-1:0]              full_drop;

  assign free = ~entry_valid;

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_rank[entry] = free_count;
      free_count       = free_count + 4'(free[entry]);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_assign
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      assign assign_map[entry][port] = free[entry] && port_valid[port]
                                    && ({1'b0, port_place[port]} == free_rank[entry]);
    end

    assign written[entry] = |assign_map[entry];
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_full
    assign full_drop[port] = port_valid[port] && ({1'b0, port_place[port]} >= free_count);
  end

  // CHOICE
  // In each phase-2 cycle: pairs first, then the higher quality sum, the earlier
  // entry, the lower entry number.
  logic                            choose;
  logic [ENTRIES-1:0][3:0]         rating;
  logic [ENTRIES-1:0][ENTRIES-1:0] entered_before;
  logic [ENTRIES-1:0][ENTRIES-1:0] beats;
  logic [ENTRIES-1:0]              first;
  logic [ENTRIES-1:0]              second;
  logic [ENTRIES-1:0]              picked;
  logic [ENTRIES-1:0]              loser;
  logic [ENTRIES-1:0]              loss_drop;

  assign choose = (phase == 2'd2);

  logic [ENTRIES-1:0]              quadruplets;         // a pair of two quadruplets

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_rating
    assign rating[entry]      = {entry_pair[entry], 3'(entry_first[entry][9:8]) + 3'(entry_second[entry][1:0])};
    assign quadruplets[entry] = (rating[entry][2:0] == 3'd4);
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_beats
    for (genvar j = 0; j < ENTRIES; j++) begin : g_other
      if (i == j) begin : g_self
        assign beats[i][j] = 1'b0;
      end else begin : g_pair
        logic earlier;

        assign earlier     = entered_before[i][j] || (!entered_before[j][i] && (i < j));
        assign beats[i][j] = (rating[i] > rating[j]) || ((rating[i] == rating[j]) && earlier);
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_pick
    logic [3:0] better;

    always_comb begin
      first[i] = eligible[i];
      better   = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && eligible[j]) begin
          if (!beats[i][j]) begin
            first[i] = 1'b0;
          end
          if (beats[j][i]) begin
            better = better + 4'd1;
          end
        end
      end
    end

    assign second[i]    = eligible[i] && (better == 4'd1);
    assign picked[i]    = choose && (first[i] || second[i]);
    assign loser[i]     = choose && eligible[i] && !first[i] && !second[i];
    assign loss_drop[i] = loser[i] && (entry_losses[i] == 2'd3);
  end

  // entry order: an entry written now is later than every other, and entries of one
  // cycle are equal
  for (genvar i = 0; i < ENTRIES; i++) begin : g_order
    for (genvar j = 0; j < ENTRIES; j++) begin : g_other
      if (i != j) begin : g_pair
        always_ff @(posedge clk) begin
          if (written[i] || written[j]) begin
            entered_before[i][j] <= written[j] && !written[i];
          end
        end
      end else begin : g_self
        assign entered_before[i][j] = 1'b0;
      end
    end
  end

  // SEARCH, ONE CYCLE AHEAD
  // Each replacement in the input stage is compared with the part of its own superlayer in
  // every entry as the entry will stand in its arrival cycle: an entry written at this edge
  // takes the match of its port, and an entry that holds on keeps its own compare. A pair
  // still searched next cycle is one that is written now or stays held. Identifiers never
  // recur within a replacement's reach, so a part replaced now is not searched again.
  logic [PORTS-1:0]        port_pair;
  logic [PORTS-1:0]        port_kept;
  logic [ENTRIES-1:0]      stays_searched;
  logic [3:0][ENTRIES-1:0] stored_same;
  logic [3:0][ENTRIES-1:0] search_next;
  logic [3:0]              search_pair_next;
  logic [3:0][PORTS-1:0]   entering_same;       // ports that bring the first candidate in

  for (genvar port = 0; port < PORTS; port++) begin : g_port_kept
    assign port_pair[port] = (segment_kind[port] == KIND_PAIR);
    assign port_kept[port] = port_valid[port] && !full_drop[port];
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_stays
    assign stays_searched[entry] = entry_pair[entry] && entry_valid[entry] && !loss_drop[entry] && !picked[entry];
  end

  for (genvar request = 0; request < 4; request++) begin : g_search
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      if (request < 2) begin : g_sl1
        assign stored_same[request][entry] = entry_first[entry][52]
                                          && (entry_first[entry][49:41] == search_identifier[request]);
      end else begin : g_sl3
        assign stored_same[request][entry] = entry_first[entry][53]
                                          && (entry_second[entry][32:24] == search_identifier[request]);
      end

      assign search_next[request][entry] = written[entry] ? |(assign_map[entry] & entering_same[request])
                                                          : stored_same[request][entry];
    end

    assign search_pair_next[request] = |(entering_same[request] & port_pair & port_kept)
                                    || |(stored_same[request] & ~written & stays_searched);
  end

  always_ff @(posedge clk) begin
    search_match <= search_next;
    search_pair  <= search_pair_next;
  end

  // ENTRY UPDATE
  // A replaced part is written from its replacement's port, like a new segment.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             first_gated;
    logic             second_gated;
    logic [INPUTS-1:0] first_source;
    logic [INPUTS-1:0] second_source;
    logic [53:0]      first_in;
    logic [32:0]      second_in;
    logic [53:0]      first_stored;
    logic [32:0]      second_stored;

    assign first_source  = {assign_map[entry][5] | assign_map[entry][7], assign_map[entry][4] | assign_map[entry][6],
                            assign_map[entry][3:0] | {2'd0, part_match[1][entry], part_match[0][entry]}};
    assign second_source = {assign_map[entry][5] | assign_map[entry][7], assign_map[entry][4] | assign_map[entry][6],
                            assign_map[entry][3:0] | {part_match[3][entry], part_match[2][entry], 2'd0}};

    always_comb begin
      first_in  = '0;
      second_in = '0;
      for (int port = 0; port < INPUTS; port++) begin
        first_in  = first_in  | ({54{first_source[port]}}  & port_first[port]);
        second_in = second_in | ({33{second_source[port]}} & port_second[port]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry]  <= 1'b0;
        entry_losses[entry] <= '0;
      end else begin
        entry_valid[entry] <= (entry_valid[entry] && !picked[entry] && !loss_drop[entry] && !removed[entry])
                           || written[entry];
        if (written[entry]) begin
          entry_losses[entry] <= '0;
        end else if (loser[entry]) begin
          entry_losses[entry] <= entry_losses[entry] + 2'd1;
        end
      end
    end

    // A free entry loads at every edge, since only the registered free state then opens
    // its gates: the port selects arrive too late for a gate's enable, whose clock leads
    // the flops' by the gated branch. Until a segment is written it loads zero, which no
    // search or pick reads.
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (free[entry] || update_first[entry]),
      .test_enable (scan_en),
      .gated_clk   (first_gated)
    );

    clock_gate u_sl3_gate (
      .clk         (clk),
      .enable      (free[entry] || update_second[entry]),
      .test_enable (scan_en),
      .gated_clk   (second_gated)
    );

    // A part replaced in a held pair keeps the pair's replace flag, which a take-back set.
    always_ff @(posedge first_gated) begin
      first_stored <= {first_in[53:52], first_in[51] || (update_first[entry] && first_stored[51]), first_in[50:0]};
    end

    always_ff @(posedge second_gated) begin
      second_stored <= second_in;
    end

    assign entry_first[entry]  = first_stored;
    assign entry_second[entry] = second_stored;
  end

  // OUTGOING WORDS
  // Beta field: a pair of two quadruplets shifts the sum of its held betas by three, any
  // other pair or a single by two. A triplet's held beta is 0, so below two quadruplets
  // the sum is the bits of either part, and the field never overflows.
  logic [ENTRIES-1:0][63:0] leaving_word;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_leaving
    logic [53:0] first_part;
    // verilator lint_off UNUSEDSIGNAL
    logic [32:0] second_part;           // the identifier is only searched
    logic [8:0]  beta_sum;
    // verilator lint_on UNUSEDSIGNAL
    logic [14:0] distance;
    logic [9:0]  distance_field;
    logic [5:0]  beta_field;

    assign first_part  = entry_first[entry];
    assign second_part = entry_second[entry];

    assign distance = {1'b0, second_part[23:10]} - {1'b0, first_part[23:10]};

    always_comb begin
      if (distance[14:9] == {6{distance[14]}}) begin
        distance_field = distance[9:0];
      end else begin
        distance_field = distance[14] ? 10'h200 : 10'h1FF;
      end
    end

    assign beta_sum = {first_part[7], first_part[7:0]} + {second_part[9], second_part[9:2]};

    always_comb begin
      if (entry_pair[entry] && (first_part[9:8] == 2'd2) && (second_part[1:0] == 2'd2)) begin
        beta_field = beta_sum[8:3];
      end else begin
        beta_field = first_part[7:2] | second_part[9:4];
      end
    end

    assign leaving_word[entry] = {first_part[53:52],
                                  first_part[51],
                                  first_part[50:10],
                                  entry_pair[entry] ? distance_field : {second_part[18], second_part[18:10]},
                                  first_part[9:8],
                                  second_part[1:0],
                                  beta_field};
  end

  logic [63:0] first_word;
  logic [63:0] second_word;

  always_comb begin
    first_word  = '0;
    second_word = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      first_word  = first_word  | ({64{first[entry]}}  & leaving_word[entry]);
      second_word = second_word | ({64{second[entry]}} & leaving_word[entry]);
    end
  end

  // SENT LIST
  // Each phase-2 cycle writes both picks into their own lanes, each where it is a pair with a
  // triplet part, over the lane's oldest place: the write place goes round the nine places of
  // a lane, so a sent pair stays until the end of the ninth phase-2 cycle after its pick.
  // Places never move, since a shift between places behind separate clock gates took hold
  // buffers on every bit. A place keeps the sent word's SL1 fields, qualities and beta field,
  // the SL3 part's identifier and position, and the two low bits of a quadruplet part's held
  // beta, which the beta field leaves out. Place bits: SL1 identifier 74:66, crossing number
  // 65:54, quarter ticks 53:49, SL1 position 48:35, qualities 34:31, beta field 30:25, SL3
  // identifier 24:16, SL3 position 15:2, low beta bits 1:0. Lane 0 holds first picks in
  // places 0 to 8, lane 1 second picks in 9 to 17.
  localparam int PLACE_BITS = 75;
  localparam int SLOTS      = 2 * PLACES;

  logic [SLOTS-1:0]                 place_valid;
  logic [SLOTS-1:0][PLACE_BITS-1:0] place_data;
  logic [ENTRIES-1:0][24:0]         entry_extra;
  logic [1:0][ENTRIES-1:0]          kept;
  logic [1:0]                       kept_valid;
  logic [1:0][PLACE_BITS-1:0]       kept_data;
  logic [PLACES-1:0]                write_place;        // one-hot, the same in both lanes
  logic [SLOTS-1:0]                 writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_place <= PLACES'(1);
    end else if (choose) begin
      write_place <= {write_place[PLACES-2:0], write_place[PLACES-1]};
    end
  end

  assign writing = {SLOTS{choose}} & {write_place, write_place};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_extra
    assign entry_extra[entry] = {entry_second[entry][32:10],
                                 (entry_first[entry][9:8] == 2'd2) ? entry_first[entry][1:0] : entry_second[entry][3:2]};
  end

  assign kept[0] = first  & entry_pair & ~quadruplets;
  assign kept[1] = second & entry_pair & ~quadruplets;

  for (genvar lane = 0; lane < 2; lane++) begin : g_kept
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] word;                  // kind, replace and the SL3 field are not kept
    // verilator lint_on UNUSEDSIGNAL
    logic [24:0] extra;

    assign word = (lane == 0) ? first_word : second_word;

    always_comb begin
      extra = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        extra = extra | ({25{kept[lane][entry]}} & entry_extra[entry]);
      end
    end

    assign kept_valid[lane] = |kept[lane];
    assign kept_data[lane]  = {word[59:20], word[9:0], extra};
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_place
    logic                  place_clk;
    logic [PLACE_BITS-1:0] stored;

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (writing[slot]),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      stored <= kept_data[slot / PLACES];
    end

    assign place_data[slot] = stored;
  end

  // TAKE-BACK
  // The search runs a cycle ahead like the entries' own, against the places as they will
  // stand. Every replacement of a sent pair's part takes its pair back on its own port, and
  // an SL3 replacement of a pair that an SL1 replacement takes back in the same cycle joins
  // it on that port.
  logic [3:0][SLOTS-1:0]  place_same;
  logic [3:0][SLOTS-1:0]  place_next;
  logic [3:0][SLOTS-1:0]  place_match;
  logic [3:0][SLOTS-1:0]  place_hit;
  logic [3:0]             taker;
  logic [3:0][1:0]        joined;               // SL3 request joins the pair of SL1 port
  logic [SLOTS-1:0]       valid_next;
  logic [3:0]             found_next;
  logic [3:0]             found_held;
  logic [3:2][1:0]        shared_next;
  logic [3:2][1:0]        shared_held;
  logic [SLOTS-1:0]       back_place;

  for (genvar request = 0; request < 4; request++) begin : g_place_search
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_place
      if (request < 2) begin : g_sl1
        assign place_same[request][slot] = (place_data[slot][74:66] == search_identifier[request]);
      end else begin : g_sl3
        assign place_same[request][slot] = (place_data[slot][24:16] == search_identifier[request]);
      end

      assign place_next[request][slot] = writing[slot] ? |(stored_same[request] & kept[slot / PLACES])
                                                       : place_same[request][slot];
    end

    assign place_hit[request]  = {SLOTS{replace_valid[request]}} & place_valid & place_match[request];
    assign found_next[request] = |(place_next[request] & valid_next);
    assign sent_found[request] = replace_valid[request] && found_held[request];
  end

  always_ff @(posedge clk) begin
    place_match <= place_next;
  end

  // Identifiers never recur within a replacement's reach, so each request finds one place
  // and a place is found by one request of each superlayer at most. Whether a request finds
  // a place, and which SL3 and SL1 requests find the same one, is registered from the places
  // as they will stand, to keep the take-back ports off the long compare.
  for (genvar request = 0; request < 4; request++) begin : g_joined
    for (genvar port = 0; port < 2; port++) begin : g_port
      if (request < 2) begin : g_sl1
        assign joined[request][port] = 1'b0;
      end else begin : g_sl3
        assign shared_next[request][port] = |(place_next[request] & place_next[port] & valid_next);
        assign joined[request][port]      = replace_valid[request] && replace_valid[port]
                                         && shared_held[request][port];
      end
    end

    assign taker[request] = sent_found[request] && !(|joined[request]);
  end

  assign back_place = place_hit[0] | place_hit[1] | place_hit[2] | place_hit[3];
  assign back_port  = taker;

  // A triplet's held beta is 0, so the beta field and low bits belong to the quadruplet part.
  // SL1 takers read the SL3 part of their place, SL3 takers the SL1 part.
  for (genvar port = 0; port < 4; port++) begin : g_back
    if (port < 2) begin : g_sl1
      logic [32:0] data;
      logic [7:0]  beta;
      logic [32:0] back_second;

      always_comb begin
        data = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          data = data | ({33{place_hit[port][slot]}} & place_data[slot][32:0]);
        end
      end

      assign beta        = (data[32:31] == 2'd2) ? {data[30:25], data[1:0]} : 8'd0;
      assign back_second = {data[24:2], beta, data[32:31]};

      assign port_first[port]  = {incoming_first[port][53:52], incoming_first[port][51] || back_port[port],
                                  incoming_first[port][50:0]};
      assign port_second[port] = !back_port[port]   ? incoming_second[port]
                               : joined[2][port]    ? incoming_second[2]
                               : joined[3][port]    ? incoming_second[3]
                               :                      back_second;
    end else begin : g_sl3
      logic [49:0] data;
      logic [7:0]  beta;
      logic [53:0] back_first;

      always_comb begin
        data = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          data = data | ({50{place_hit[port][slot]}} & {place_data[slot][74:33], place_data[slot][30:25],
                                                        place_data[slot][1:0]});
        end
      end

      // data: SL1 fields 49:10, SL1 quality 9:8, beta field 7:2, low beta bits 1:0
      assign beta       = (data[9:8] == 2'd2) ? data[7:0] : 8'd0;
      assign back_first = {KIND_PAIR, 1'b1, 1'b0, data[49:8], beta};

      assign port_first[port]  = back_port[port] ? back_first : incoming_first[port];
      assign port_second[port] = incoming_second[port];
    end
  end

  for (genvar port = 4; port < INPUTS; port++) begin : g_port_word
    assign port_first[port]  = incoming_first[port];
    assign port_second[port] = incoming_second[port];
  end

  // a pair carried back on a port is searched next cycle as it entered there
  for (genvar request = 0; request < 4; request++) begin : g_entering_same
    logic [3:0] carried_same;

    for (genvar port = 0; port < 4; port++) begin : g_port
      assign carried_same[port] = back_port[port] && |(place_same[request] & place_hit[port]);
    end

    assign entering_same[request] = search_port[request] | {4'd0, carried_same};
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_valid_next
    assign valid_next[slot] = writing[slot] ? kept_valid[slot / PLACES] : place_valid[slot] && !back_place[slot];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= '0;
      found_held  <= '0;
      shared_held <= '0;
    end else begin
      place_valid <= valid_next;
      found_held  <= found_next;
      shared_held <= shared_next;
    end
  end

  // OUTPUT REGISTER
  // The first segment leaves with the pick, the second one cycle later; seg_data is
  // zero in a cycle without a segment and clears with rst_n.
  logic        second_valid;
  logic [63:0] second_held;
  logic        second_clk;
  logic        load_first;
  logic        load_second;

  assign load_first  = choose && |first;
  assign load_second = !choose && second_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      seg_valid    <= 1'b0;
      seg_first    <= 1'b0;
    end else begin
      second_valid <= choose && |second;
      seg_valid    <= load_first || load_second;
      seg_first    <= aligned && crossing_start;
    end
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (choose && |second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_held <= second_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_data <= '0;
    end else if (load_first) begin
      seg_data <= first_word;
    end else if (load_second) begin
      seg_data <= second_held;
    end else begin
      seg_data <= '0;
    end
  end

  // DROP EVENTS
  // Counts beyond four a cycle carry over to the next cycles.
  logic [ENTRIES-1:0] loss_seen;
  logic [PORTS-1:0]   full_seen;
  logic [4:0]         drop_total;
  logic [3:0]         drop_backlog;
  logic [4:0]         drop_rest;

  always_comb begin
    drop_total = 5'(drop_backlog);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      drop_total = drop_total + 5'(loss_seen[entry]);
    end
    for (int port = 0; port < PORTS; port++) begin
      drop_total = drop_total + 5'(full_seen[port]);
    end
  end

  assign drop_rest = (drop_total > 5'd4) ? drop_total - 5'd4 : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_seen    <= '0;
      full_seen    <= '0;
      drop_backlog <= '0;
      event_drop   <= '0;
    end else begin
      loss_seen    <= loss_drop;
      full_seen    <= full_drop;
      drop_backlog <= drop_rest[4] ? 4'd15 : drop_rest[3:0];
      event_drop   <= {drop_total > 5'd3, drop_total > 5'd2, drop_total > 5'd1, drop_total > 5'd0};
    end
  end

endmodule
