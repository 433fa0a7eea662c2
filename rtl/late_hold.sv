// Late-hold store of one superlayer: single-port SRAM, valid and old flags, write list and the per-crossing access schedule.
module late_hold (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      phase,              // registered copy of the crossing phase
  input  logic [3:0]      row,                // crossing index mod 16, registered copy
  input  logic            lookup_request,     // phase 0
  input  logic [7:0]      lookup_address,
  input  logic [3:0]      lookup_crossing,    // crossing index bits 7:4
  output logic            lookup_hit,         // phase 2
  input  logic            lookup_take,        // phase 2
  input  logic            write_request,      // phase 2
  input  logic [7:0]      write_address,      // held from phase 1
  input  logic [47:0]     write_data,
  input  logic [8:0]      write_identifier,
  input  logic            write_commit,       // phase 2
  input  logic            write_old,          // phase 2, time zero 16 or more crossings old
  output logic            entry_valid,
  input  logic [1:0]      search_valid,       // replacements in the input stage, even partition first
  input  logic [1:0][8:0] search_identifier,
  input  logic [1:0]      search_arrived,     // their arrival cycle, seam duplicates dropped
  output logic [1:0]      search_found,
  output logic [1:0]      search_handed,      // input stage: the word handed to the sorter now is the one searched
  output logic            release_valid,      // two cycles after the choice
  output logic [47:0]     read_word,
  output logic [7:0]      read_address
);

  localparam int ROWS  = 16;
  localparam int BINS  = 12;
  localparam int SLOTS = 8;

  logic [ROWS-1:0][BINS-1:0] valid;
  logic [ROWS-1:0][BINS-1:0] old;
  logic [ROWS-1:0][BINS-1:0] valid_next;     // the flags at the closing edge

  function automatic logic valid_at(input logic [ROWS-1:0][BINS-1:0] store_valid, input logic [7:0] address);
    logic [15:0] bits;
    bits = 16'(store_valid[address[7:4]]);
    return bits[address[3:0]];
  endfunction

  // PHASE SLOTS
  // The controls of each access are driven in its cycle and sampled by the SRAM at
  // the closing edge: look-up in phase 0, release in phase 1, write in phase 2. A
  // hit_bc0 out of step can follow phase 0 or 1 with phase 0, so a release carries
  // its own state from the choice on. Phase 2 always follows phases 0 and 1, so a
  // look-up that sees no phase 2 is dropped.
  logic drive_lookup;
  logic drive_release;
  logic drive_write;

  assign drive_lookup  = (phase == 2'd0);
  assign drive_release = (phase == 2'd1);
  assign drive_write   = (phase == 2'd2);

  // WRITE LIST
  // Slot 0 holds the write of the last crossing. Identifiers are compared in the
  // input stage with the slots as they stand in the arrival cycle, so that cycle
  // only masks the flags. Seam duplicates are known only in the arrival cycle, where
  // the correlator's registered result masks the search.
  logic [SLOTS-1:0]      list_flag;
  logic [SLOTS-1:0][8:0] list_identifier;
  logic [SLOTS-1:0][7:0] list_address;
  logic [1:0][SLOTS-1:0] search_hit;
  logic [SLOTS-1:0]      release_slot;       // slot of a released word on its way to the sorter
  logic [SLOTS-1:0]      at_lookup;          // slot address equals the look-up's, from phase 1
  logic [SLOTS-1:0]      at_write;           // and the write's
  logic [SLOTS-1:0][8:0] next_identifier;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_next
    if (slot == 0) begin : g_first
      assign next_identifier[slot] = drive_write ? write_identifier : list_identifier[slot];
    end else begin : g_other
      assign next_identifier[slot] = drive_write ? list_identifier[slot - 1] : list_identifier[slot];
    end
  end

  logic [1:0][SLOTS-1:0] search_same;

  for (genvar k = 0; k < 2; k++) begin : g_search_same
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign search_same[k][slot] = (search_identifier[k] == next_identifier[slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_hit <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        search_hit[k] <= {SLOTS{search_valid[k]}} & search_same[k];
      end
    end
  end

  // REMOVAL
  // A removal acts before every other use of the flags in its cycle. An entry whose
  // release is already chosen keeps its flags clear, and only its word is discarded.
  logic [1:0][SLOTS-1:0] match;
  logic [SLOTS-1:0]      removed_slot;
  logic [1:0]            remove;
  logic [1:0][7:0]       remove_address;
  logic                  discard;
  logic                  lookup_removed;
  logic                  write_removed;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      match[k]          = search_hit[k] & list_flag & {SLOTS{search_arrived[k]}};
      remove[k]         = |(match[k] & ~release_slot);
      remove_address[k] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        remove_address[k] = remove_address[k] | ({8{match[k][slot]}} & list_address[slot]);
      end
    end
  end

  assign search_found   = {|match[1], |match[0]};
  assign removed_slot   = match[0] | match[1];
  assign discard        = |(removed_slot & release_slot);
  assign lookup_removed = |(removed_slot & at_lookup);
  assign write_removed  = |(removed_slot & at_write);

  // RELEASE CHOICE
  // The visit sees the entries that this cycle's removals take as empty.
  logic [BINS-1:0] row_removed;
  logic [BINS-1:0] row_due;
  logic            row_any;
  logic [3:0]      release_bin;

  for (genvar bin = 0; bin < BINS; bin++) begin : g_row_removed
    assign row_removed[bin] = (remove[0] && (remove_address[0] == {row, 4'(bin)}))
                           || (remove[1] && (remove_address[1] == {row, 4'(bin)}));
  end

  assign row_due = valid[row] & old[row] & ~row_removed;
  assign row_any = |row_due;

  always_comb begin
    release_bin = '0;
    for (int bin = BINS - 1; bin >= 0; bin--) begin
      if (row_due[bin]) begin
        release_bin = 4'(bin);
      end
    end
  end

  // SRAM
  logic        lookup_read;
  logic        sram_men;
  logic        sram_wen;
  logic [7:0]  sram_addr;
  logic [47:0] sram_dout;

  // The look-up's flag test here takes no removal mask: an entry removed in this cycle
  // is clear by the compare in phase 2, which decides the hit.
  assign lookup_read = drive_lookup && lookup_request && valid_at(valid, lookup_address);
  assign sram_wen    = drive_write && write_request;
  assign sram_men    = lookup_read || (drive_release && row_any) || sram_wen;

  always_comb begin
    if (drive_lookup) begin
      sram_addr = lookup_address;
    end else if (drive_release) begin
      sram_addr = {row, release_bin};
    end else begin
      sram_addr = write_address;
    end
  end

  sram_1p_256x48 u_sram (
    .clk  (clk),
    .men  (sram_men),
    .wen  (sram_wen),
    .ren  (!drive_write),
    .addr (sram_addr),
    .din  (write_data),
    .bm   ({48{1'b1}}),
    .dout (sram_dout)
  );

  // READ CAPTURE
  // Nothing may sit between the macro's outputs and these flops: the read data
  // arrive about 6.6 ns into the 8.3 ns cycle at the slow corner.
  logic read_pending;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sram_men && !sram_wen;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_word <= sram_dout;
  end

  // LOOK-UP
  logic       lookup_flag;
  logic [7:0] lookup_address_held;
  logic [3:0] lookup_crossing_held;
  logic       lookup_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_flag <= 1'b0;
    end else if (drive_lookup) begin
      lookup_flag <= lookup_read;
    end
  end

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (drive_lookup),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_address_held  <= lookup_address;
    lookup_crossing_held <= lookup_crossing;
  end

  // FLAGS SEEN IN PHASE 2
  // The look-up's compare and the write's test see the flags as they stand at the start
  // of phase 2. Both addresses are known in phase 1, so the flags' next values are read
  // there and registered, which keeps the flag array off the phase-2 paths into the
  // sorter. Phase 2 always follows phase 1.
  logic lookup_entry;
  logic write_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_entry <= 1'b0;
      write_entry  <= 1'b0;
    end else if (drive_release) begin
      lookup_entry <= valid_at(valid_next, lookup_address_held);
      write_entry  <= valid_at(valid_next, write_address);
    end
  end

  // The address gives the crossing index's low bits, so only bits 7:4 are compared.
  // A release in the cycle between read and compare clears the flag first.
  assign lookup_hit = drive_write && lookup_flag && lookup_entry && !lookup_removed
                   && (read_word[47:44] == lookup_crossing_held);

  // Slot addresses are compared with the look-up's and the write's in phase 1, when
  // both are known and the list does not move until the end of phase 2.
  logic compare_clk;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (drive_release),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      at_lookup[slot] <= (list_address[slot] == lookup_address_held);
      at_write[slot]  <= (list_address[slot] == write_address);
    end
  end

  // RELEASE
  // The chosen entry's valid flag is cleared in the choice cycle. Its word is
  // captured at the second edge and enters the sorter in the cycle after that,
  // unless its replacement discards it on the way.
  logic             release_issued;
  logic             release_read;
  logic             release_kept;
  logic [7:0]       release_address;
  logic [SLOTS-1:0] release_match;
  logic             release_clk;

  assign release_issued = drive_release && row_any;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_release_match
    assign release_match[slot] = list_flag[slot] && (list_address[slot] == {row, release_bin});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_read <= 1'b0;
      release_kept <= 1'b0;
      release_slot <= '0;
    end else begin
      release_read <= release_issued;
      release_kept <= release_read && !discard;
      if (release_issued) begin
        release_slot <= release_match;
      end else if (release_read && drive_write) begin
        release_slot <= {release_slot[SLOTS-2:0], 1'b0};
      end else if (!release_read) begin
        release_slot <= '0;
      end
    end
  end

  assign release_valid = release_kept && !discard;

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_issued),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_address <= {row, release_bin};
  end

  // A released word is read out two cycles after its choice, a looked-up one in phase 2.
  // The two never meet, since a release's third cycle is never a phase 2.
  assign read_address = release_kept ? release_address : lookup_address_held;

  // LIST UPDATE
  // A slot's flag clears when its entry leaves the store: taken by a look-up, its
  // released word entering the sorter, or removed by its replacement.
  logic             take;
  logic             commit;
  logic [SLOTS-1:0] leaving;
  logic [SLOTS-1:0] staying;
  logic             list_clk;

  assign take    = drive_write && lookup_take;
  assign commit  = drive_write && write_commit;
  assign leaving = removed_slot | ({SLOTS{take}} & at_lookup) | ({SLOTS{release_kept}} & release_slot);
  assign staying = list_flag & ~leaving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_flag <= '0;
    end else if (drive_write) begin
      list_flag <= {staying[SLOTS-2:0], commit};
    end else begin
      list_flag <= staying;
    end
  end

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (drive_write),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_identifier <= {list_identifier[SLOTS-2:0], write_identifier};
    list_address    <= {list_address[SLOTS-2:0], write_address};
  end

  // WORDS HANDED TO THE SORTER
  // A word that a look-up takes or a release brings to the sorter in this cycle is found
  // there by its replacement from the next cycle on, so a replacement in the input stage is
  // compared with it here. A take falls in phase 2, where the list moves on at the closing
  // edge, so slot s is compared as next slot s + 1. Slot 7 leaves the list at that edge,
  // and a replacement can no longer arrive for it. A released word never enters the
  // sorter in phase 2, so its slot keeps its place.
  logic [SLOTS-1:0] taken_slot;

  assign taken_slot = {SLOTS{take}} & at_lookup & list_flag;

  for (genvar k = 0; k < 2; k++) begin : g_handed
    assign search_handed[k] = |(taken_slot[SLOTS-2:0] & search_same[k][SLOTS-1:1])
                           || |({SLOTS{release_valid}} & release_slot & search_same[k]);
  end

  // FLAG UPDATE
  // A visit sets old on every entry of its row. Old is read only together with
  // valid and is written with it, so an empty entry's old flag never matters and
  // takes no reset.
  assign entry_valid = write_entry && !write_removed;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic            take_row;
    logic            visit_row;
    logic            release_row;
    logic            commit_row;
    logic [1:0]      remove_row;
    logic [BINS-1:0] clear_bits;
    logic [BINS-1:0] set_bits;
    logic [BINS-1:0] row_valid;
    logic [BINS-1:0] row_old;
    logic            row_clk;

    assign take_row      = take && (lookup_address_held[7:4] == 4'(r));
    assign visit_row     = drive_release && (row == 4'(r));
    assign release_row   = visit_row && row_any;
    assign commit_row    = commit && (write_address[7:4] == 4'(r));
    assign remove_row[0] = remove[0] && (remove_address[0][7:4] == 4'(r));
    assign remove_row[1] = remove[1] && (remove_address[1][7:4] == 4'(r));

    for (genvar b = 0; b < BINS; b++) begin : g_bin
      assign clear_bits[b] = (take_row && (lookup_address_held[3:0] == 4'(b)))
                          || (release_row && (release_bin == 4'(b)))
                          || (remove_row[0] && (remove_address[0][3:0] == 4'(b)))
                          || (remove_row[1] && (remove_address[1][3:0] == 4'(b)));
      assign set_bits[b]   = commit_row && (write_address[3:0] == 4'(b));
    end

    // Open in reset too: a simulation that starts with the reset already low sees no
    // falling edge, and the flags must still clear.
    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (take_row || visit_row || commit_row || |remove_row || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_valid <= '0;
      end else begin
        row_valid <= (row_valid & ~clear_bits) | set_bits;
      end
    end

    always_ff @(posedge row_clk) begin
      row_old <= (row_old & ~set_bits) | ({BINS{write_old}} & set_bits) | {BINS{visit_row}};
    end

    assign valid[r]      = row_valid;
    assign old[r]        = row_old;
    assign valid_next[r] = (row_valid & ~clear_bits) | set_bits;
  end

endmodule
