// Late-hold store of one superlayer: single-port SRAM, valid and old flags and the per-crossing access schedule.
module late_hold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,            // registered copy of the crossing phase
  input  logic [3:0]  row,              // crossing index mod 16, registered copy
  input  logic        lookup_request,   // phase 0
  input  logic [7:0]  lookup_address,
  input  logic [7:0]  lookup_crossing,
  output logic        lookup_hit,       // phase 2
  input  logic        lookup_take,      // phase 2
  input  logic        write_request,    // phase 2
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data,
  input  logic        write_commit,     // phase 2
  input  logic        write_old,        // phase 2, time zero 16 or more crossings old
  output logic        entry_valid,
  output logic        release_valid,    // phase 0
  output logic [47:0] read_word
);

  localparam int ROWS = 16;
  localparam int BINS = 12;

  logic [ROWS-1:0][BINS-1:0] valid;
  logic [ROWS-1:0][BINS-1:0] old;

  function automatic logic valid_at(input logic [ROWS-1:0][BINS-1:0] store_valid, input logic [7:0] address);
    logic [15:0] bits;
    bits = 16'(store_valid[address[7:4]]);
    return bits[address[3:0]];
  endfunction

  // PHASE SLOTS
  // The controls of each access are driven in its cycle and sampled by the SRAM at
  // the closing edge: look-up in phase 0, release in phase 1, write in phase 2.
  logic drive_lookup;
  logic drive_release;
  logic drive_write;

  assign drive_lookup  = (phase == 2'd0);
  assign drive_release = (phase == 2'd1);
  assign drive_write   = (phase == 2'd2);

  // RELEASE CHOICE
  logic [BINS-1:0] row_due;
  logic            row_any;
  logic [3:0]      release_bin;

  assign row_due = valid[row] & old[row];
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
  logic [7:0] lookup_crossing_held;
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

  // A release in the cycle between read and compare clears the flag first.
  assign lookup_hit = drive_write && lookup_flag && valid_at(valid, lookup_address_held)
                   && (read_word[47:40] == lookup_crossing_held);

  // RELEASE
  // The chosen entry's valid flag is cleared in the choice cycle. Its word is
  // captured at the second edge and enters the sorter in the cycle after that.
  logic release_issued;
  logic release_read;

  assign release_issued = drive_release && row_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_read  <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      release_read  <= release_issued;
      release_valid <= release_read;
    end
  end

  // FLAG UPDATE
  // A visit sets old on every entry of its row. Old is read only together with
  // valid and is written with it, so an empty entry's old flag never matters and
  // takes no reset.
  logic take;
  logic commit;

  assign take        = drive_write && lookup_take;
  assign commit      = drive_write && write_commit;
  assign entry_valid = valid_at(valid, write_address);

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic            take_row;
    logic            visit_row;
    logic            release_row;
    logic            commit_row;
    logic [BINS-1:0] clear_bits;
    logic [BINS-1:0] set_bits;
    logic [BINS-1:0] row_valid;
    logic [BINS-1:0] row_old;
    logic            row_clk;

    assign take_row    = take && (lookup_address_held[7:4] == 4'(r));
    assign visit_row   = drive_release && (row == 4'(r));
    assign release_row = visit_row && row_any;
    assign commit_row  = commit && (write_address[7:4] == 4'(r));

    for (genvar b = 0; b < BINS; b++) begin : g_bin
      assign clear_bits[b] = (take_row && (lookup_address_held[3:0] == 4'(b)))
                          || (release_row && (release_bin == 4'(b)));
      assign set_bits[b]   = commit_row && (write_address[3:0] == 4'(b));
    end

    // Open in reset too: a simulation that starts with the reset already low sees no
    // falling edge, and the flags must still clear.
    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (take_row || visit_row || commit_row || !rst_n),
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

    assign valid[r] = row_valid;
    assign old[r]   = row_old;
  end

endmodule
