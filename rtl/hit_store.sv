// History store: layer SRAMs, guard columns, flags and the search read.
module hit_store (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 own_accept,
  input  logic [1:0]           own_layer,
  input  logic [5:0]           own_tube,
  input  logic [7:0]           own_stored,
  input  logic                 guard_accept,
  input  logic [1:0]           guard_layer,
  input  logic                 guard_side,
  input  logic [7:0]           guard_stored,
  input  logic                 epoch,
  input  logic [3:0]           epoch_base,

  output logic                 search_valid,
  output logic [1:0]           search_layer,
  output logic [5:0]           search_tube,
  output logic [7:0]           search_stored,
  output logic                 search_slot,
  output logic [3:0]           search_base,
  output logic [3:0][31:0]     read_a,       // by absolute layer
  output logic [3:0][31:0]     read_b,
  output logic [2:0][3:0][1:0] snap_valid,   // layer offset 1 to 3, window column, slot
  output logic [2:0][3:0][1:0] snap_parity,
  output logic [2:0][1:0][7:0] snap_guard    // layer offset, slot: guard column of the window
);

  // DECODE STAGE REGISTERS
  logic            search_q;
  logic [3:0]      write_q;                  // per layer: port A writes
  logic [3:0]      read_q;                   // per layer: both ports read
  logic            epoch_q;
  logic [1:0]      layer_q;
  logic [5:0]      tube_q;
  logic            slot_q;
  logic [7:0]      stored_q;
  logic [3:0]      base_q;
  logic [3:0][4:0] addr_a_q;
  logic [4:0]      addr_b_q;
  logic [3:0]      lane_q;                   // byte lane written on port A
  logic            guard_write_q;
  logic [1:0]      guard_layer_q;
  logic            guard_side_q;
  logic [7:0]      guard_stored_q;
  logic            own_clk;
  logic            guard_in_clk;

  // COLUMN STATE
  logic [3:0][47:0][1:0]      valid_q;       // own columns 1 to 48, indexed by tube
  logic [3:0][47:0][1:0]      parity_q;
  logic [3:0][47:0]           next_q;
  logic [3:0][1:0][1:0]       guard_valid_q; // layer, side, slot
  logic [3:0][1:0][1:0]       guard_parity_q;
  logic [3:0][1:0]            guard_next_q;
  logic [3:0][1:0][1:0][7:0]  guard_byte_q;
  logic [1:0]                 clear_q;       // clear the flags of parity 0, of parity 1

  logic [3:0][47:0][1:0]      valid_d;
  logic [3:0][47:0][1:0]      parity_d;
  logic [3:0][47:0]           next_d;
  logic [3:0][1:0][1:0]       guard_valid_d;
  logic [3:0][1:0][1:0]       guard_parity_d;
  logic [3:0][1:0]            guard_next_d;
  logic [3:0][1:0][1:0][7:0]  guard_byte_d;
  logic [3:0][1:0][1:0]       guard_load;
  logic                       clear;
  logic                       guard_slot;

  // WRITE SLOT OF THE DECODED HIT
  // The slot reaches the SRAM mask at edge 1, so it is taken from the flags as they
  // will stand in the hit's access cycle: this cycle's updates, then its own epoch clear.
  logic [3:0][4:0] ahead_column;             // per layer: next, parity, valid of the tube
  logic [1:0]      ahead_valid;
  logic [1:0]      ahead_parity;
  logic            ahead_next;
  logic            clear_ahead;
  logic [1:0]      ahead_live;
  logic            own_slot;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      ahead_column[l] = {next_d[l][own_tube], parity_d[l][own_tube], valid_d[l][own_tube]};
    end
    {ahead_next, ahead_parity, ahead_valid} = ahead_column[own_layer];
    clear_ahead = (epoch != epoch_q);
    for (int s = 0; s < 2; s++) begin
      ahead_live[s] = ahead_valid[s] && !(clear_ahead && ahead_parity[s] == epoch);
    end
    if (!ahead_live[0]) begin
      own_slot = 1'b0;
    end else if (!ahead_live[1]) begin
      own_slot = 1'b1;
    end else begin
      own_slot = ahead_next;
    end
  end

  // DECODE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_q      <= 1'b0;
      write_q       <= '0;
      read_q        <= '0;
      guard_write_q <= 1'b0;
      epoch_q       <= 1'b0;
    end else begin
      search_q      <= own_accept;
      guard_write_q <= guard_accept;
      epoch_q       <= epoch;
      for (int l = 0; l < 4; l++) begin
        write_q[l] <= own_accept && own_layer == 2'(l);
        read_q[l]  <= own_accept && own_layer != 2'(l);
      end
    end
  end

  clock_gate u_own_gate (
    .clk         (clk),
    .enable      (own_accept),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    layer_q  <= own_layer;
    tube_q   <= own_tube;
    slot_q   <= own_slot;
    stored_q <= own_stored;
    base_q   <= epoch_base;
    addr_b_q <= own_tube[5:1] + 5'd1;
    lane_q   <= 4'b0001 << {~own_tube[0], own_slot};
    for (int l = 0; l < 4; l++) begin
      // Column c sits in word c >> 1; the search reads words (c - 1) >> 1 and the next
      if (own_layer == 2'(l)) begin
        addr_a_q[l] <= own_tube[5:1] + 5'(own_tube[0]);
      end else begin
        addr_a_q[l] <= own_tube[5:1];
      end
    end
  end

  clock_gate u_guard_in_gate (
    .clk         (clk),
    .enable      (guard_accept),
    .test_enable (scan_en),
    .gated_clk   (guard_in_clk)
  );

  always_ff @(posedge guard_in_clk) begin
    guard_layer_q  <= guard_layer;
    guard_side_q   <= guard_side;
    guard_stored_q <= guard_stored;
  end

  // SRAMS
  logic [3:0][31:0] dout_a;
  logic [3:0][31:0] dout_b;
  logic [31:0]      write_mask;

  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign write_mask[8*b +: 8] = {8{lane_q[b]}};
  end

  for (genvar l = 0; l < 4; l++) begin : g_sram
    sram_2p_512x32 u_sram (
      .clk    (clk),
      .a_men  (search_q),
      .a_wen  (write_q[l]),
      .a_ren  (read_q[l]),
      .a_addr ({4'd0, addr_a_q[l]}),
      .a_din  ({4{stored_q}}),
      .a_bm   (write_mask),
      .a_dout (dout_a[l]),
      .b_men  (read_q[l]),
      .b_wen  (1'b0),
      .b_ren  (read_q[l]),
      .b_addr ({4'd0, addr_b_q}),
      .b_din  (32'd0),
      .b_bm   (32'd0),
      .b_dout (dout_b[l])
    );
  end

  // ACCESS CYCLE: EPOCH CLEAR AND WRITES
  assign clear = |clear_q;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int t = 0; t < 48; t++) begin
        for (int s = 0; s < 2; s++) begin
          valid_d[l][t][s] = valid_q[l][t][s] && !clear_q[parity_q[l][t][s]];
        end
        parity_d[l][t] = parity_q[l][t];
        next_d[l][t]   = next_q[l][t];
        if (write_q[l] && tube_q == 6'(t)) begin
          valid_d[l][t][slot_q]  = 1'b1;
          parity_d[l][t][slot_q] = epoch_q;
          next_d[l][t]           = !slot_q;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int g = 0; g < 2; g++) begin
        for (int s = 0; s < 2; s++) begin
          guard_valid_d[l][g][s] = guard_valid_q[l][g][s] && !clear_q[guard_parity_q[l][g][s]];
        end
      end
    end
    guard_parity_d = guard_parity_q;
    guard_next_d   = guard_next_q;
    guard_byte_d   = guard_byte_q;
    guard_load     = '0;
    if (!guard_valid_d[guard_layer_q][guard_side_q][0]) begin
      guard_slot = 1'b0;
    end else if (!guard_valid_d[guard_layer_q][guard_side_q][1]) begin
      guard_slot = 1'b1;
    end else begin
      guard_slot = guard_next_q[guard_layer_q][guard_side_q];
    end
    if (guard_write_q) begin
      guard_valid_d[guard_layer_q][guard_side_q][guard_slot]  = 1'b1;
      guard_parity_d[guard_layer_q][guard_side_q][guard_slot] = epoch_q;
      guard_next_d[guard_layer_q][guard_side_q]               = !guard_slot;
      guard_byte_d[guard_layer_q][guard_side_q][guard_slot]   = guard_stored_q;
      guard_load[guard_layer_q][guard_side_q][guard_slot]     = 1'b1;
    end
  end

  // The clear of an access cycle is known in its decode cycle; registering it there
  // leaves one flop-driven net to fan out to the flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= '0;
    end else begin
      clear_q[0] <= clear_ahead && !epoch;
      clear_q[1] <= clear_ahead && epoch;
    end
  end

  // Flags of a layer are clocked only on an epoch clear, a write into that layer or in
  // reset. The gate opens in reset because a simulation that starts with the reset
  // already low sees no falling edge, so the reset value is loaded through the clock.
  for (genvar l = 0; l < 4; l++) begin : g_flags
    logic             layer_clk;
    logic [47:0][1:0] valid_r;
    logic [47:0][1:0] parity_r;
    logic [47:0]      next_r;
    logic [1:0][1:0]  guard_valid_r;
    logic [1:0][1:0]  guard_parity_r;
    logic [1:0]       guard_next_r;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || write_q[l] || (guard_write_q && guard_layer_q == 2'(l)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (layer_clk)
    );

    always_ff @(posedge layer_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_r       <= '0;
        next_r        <= '0;
        guard_valid_r <= '0;
        guard_next_r  <= '0;
      end else begin
        valid_r       <= valid_d[l];
        next_r        <= next_d[l];
        guard_valid_r <= guard_valid_d[l];
        guard_next_r  <= guard_next_d[l];
      end
    end

    // Parity only matters under a set flag
    always_ff @(posedge layer_clk) begin
      parity_r       <= parity_d[l];
      guard_parity_r <= guard_parity_d[l];
    end

    assign valid_q[l]        = valid_r;
    assign parity_q[l]       = parity_r;
    assign next_q[l]         = next_r;
    assign guard_valid_q[l]  = guard_valid_r;
    assign guard_parity_q[l] = guard_parity_r;
    assign guard_next_q[l]   = guard_next_r;

    for (genvar g = 0; g < 2; g++) begin : g_side
      for (genvar s = 0; s < 2; s++) begin : g_slot
        logic       byte_clk;
        logic [7:0] byte_r;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (guard_load[l][g][s]),
          .test_enable (scan_en),
          .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          byte_r <= guard_stored_q;
        end

        assign guard_byte_q[l][g][s] = byte_r;
      end
    end
  end

  // ACCESS CYCLE: SNAPSHOT
  // The window is the column pairs j and j + 1 with j = (c - 1) >> 1, the same words
  // that the SRAMs read. The guard columns 0 and 49 join after the pair selection and
  // come from their next state. The epoch clear is applied to the SRAM columns after
  // the selection, which keeps the clear and its fanout off this path.
  logic [3:0][24:0][1:0][3:0] pair_state;    // layer, pair, column in pair: parity and valid of both slots
  logic [4:0]                 window;
  logic [3:0]                 window_guard;  // window columns that are guard columns
  logic [3:0][3:0][3:0]       window_state;  // layer, window column: parity and valid of both slots
  logic [2:0][3:0][1:0]       snap_valid_d;
  logic [2:0][3:0][1:0]       snap_parity_d;
  logic [2:0][1:0][7:0]       snap_guard_d;

  assign window       = tube_q[5:1];
  assign window_guard = {window == 5'd23, 2'b00, window == 5'd0};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      pair_state[l] = '0;
      for (int t = 0; t < 48; t++) begin
        pair_state[l][(t + 1) / 2][(t + 1) % 2] = {parity_q[l][t], valid_q[l][t]};
      end
      {window_state[l][3], window_state[l][2]} = pair_state[l][window + 5'd1];
      {window_state[l][1], window_state[l][0]} = pair_state[l][window];
      if (window_guard[0]) begin
        window_state[l][0] = {guard_parity_d[l][0], guard_valid_d[l][0]};
      end
      if (window_guard[3]) begin
        window_state[l][3] = {guard_parity_d[l][1], guard_valid_d[l][1]};
      end
    end
    for (int m = 0; m < 3; m++) begin
      for (int i = 0; i < 4; i++) begin
        {snap_parity_d[m][i], snap_valid_d[m][i]} = window_state[layer_q + 2'(m + 1)][i];
        for (int s = 0; s < 2; s++) begin
          if (!window_guard[i] && clear_q[snap_parity_d[m][i][s]]) begin
            snap_valid_d[m][i][s] = 1'b0;
          end
        end
      end
      // Only windows 0 and 23 hold a guard column, so window[4] names its side
      snap_guard_d[m] = guard_byte_d[layer_q + 2'(m + 1)][window[4]];
    end
  end

  // ACCESS STAGE REGISTERS
  logic                 access_valid_q;
  logic [1:0]           access_layer_q;
  logic [5:0]           access_tube_q;
  logic [7:0]           access_stored_q;
  logic                 access_slot_q;
  logic [3:0]           access_base_q;
  logic [2:0][3:0][1:0] access_valid_snap_q;
  logic [2:0][3:0][1:0] access_parity_snap_q;
  logic [2:0][1:0][7:0] access_guard_snap_q;
  logic                 access_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= search_q;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (search_q),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_layer_q       <= layer_q;
    access_tube_q        <= tube_q;
    access_stored_q      <= stored_q;
    access_slot_q        <= slot_q;
    access_base_q        <= base_q;
    access_valid_snap_q  <= snap_valid_d;
    access_parity_snap_q <= snap_parity_d;
    access_guard_snap_q  <= snap_guard_d;
  end

  // CAPTURE AT THE SRAM PINS
  for (genvar l = 0; l < 4; l++) begin : g_capture
    logic        capture_clk;
    logic [31:0] word_a;
    logic [31:0] word_b;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (access_valid_q && access_layer_q != 2'(l)),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    // Read data go straight from the macro pins into these registers
    always_ff @(posedge capture_clk) begin
      word_a <= dout_a[l];
      word_b <= dout_b[l];
    end

    assign read_a[l] = word_a;
    assign read_b[l] = word_b;
  end

  // SEARCH REQUEST
  logic search_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= access_valid_q;
    end
  end

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (access_valid_q),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_layer  <= access_layer_q;
    search_tube   <= access_tube_q;
    search_stored <= access_stored_q;
    search_slot   <= access_slot_q;
    search_base   <= access_base_q;
    snap_valid    <= access_valid_snap_q;
    snap_parity   <= access_parity_snap_q;
    snap_guard    <= access_guard_snap_q;
  end

endmodule
