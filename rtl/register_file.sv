// Configuration and status registers in the core domain, accessed through the request handshake.
module register_file (
  input  logic        clk,
  input  logic        rst_n,              // synchronized core reset
  input  logic        scan_en,
  input  logic        req,                // hclk domain
  input  logic [9:0]  held_addr,
  input  logic        held_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] held_wdata,         // bits 31:24 and 7:6 have no field
  // verilator lint_on UNUSEDSIGNAL
  output logic        ack,
  output logic [31:0] rdata,
  output logic        core_ready,
  output logic        cfg_enable,
  output logic [5:0]  cfg_width_min,
  output logic [5:0]  cfg_width_max,
  output logic [5:0]  cfg_ivel,
  output logic [7:0]  cfg_spread_max,
  output logic [7:0]  cfg_beta_scale,
  input  logic        status_aligned,
  input  logic        status_hit_enable,
  input  logic [3:0]  ev_offered,
  input  logic [3:0]  ev_accepted,
  input  logic [3:0]  ev_filtered_top,
  input  logic [3:0]  ev_filtered_part,
  input  logic [3:0]  ev_guard,
  input  logic [3:0]  ev_overflow,
  input  logic [3:0]  ev_suppressed,
  input  logic [3:0]  ev_emitted,
  input  logic [3:0]  ev_blocked,
  input  logic [1:0]  ev_seam_dup,
  input  logic [3:0]  ev_pairs,
  input  logic [3:0]  ev_late_overflow,
  input  logic [3:0]  ev_sorter_drop,
  input  logic        ev_segment_sent,
  input  logic        ev_bc0_error,
  input  logic [3:0]  ev_late_removed,
  input  logic [3:0]  ev_replace_unmatched
);

  // WORD ADDRESSES
  localparam logic [9:0]  ADDR_ID            = 10'h000;
  localparam logic [9:0]  ADDR_CONTROL       = 10'h001;
  localparam logic [9:0]  ADDR_WIDTH         = 10'h002;
  localparam logic [9:0]  ADDR_FIT           = 10'h003;
  localparam logic [9:0]  ADDR_STATUS        = 10'h004;
  localparam logic [9:0]  ADDR_COUNTER_CLEAR = 10'h005;
  localparam logic [9:0]  ADDR_COUNTER_FIRST = 10'h008;   // HITS_OFFERED[0] at 0x020
  localparam int          COUNTERS           = 37;        // 0x020 to 0x0B0

  localparam logic [31:0] DESIGN_ID          = 32'h5254_4731;

  // REQUEST FROM THE FABRIC
  logic req_sync;
  logic execute;

  synchronizer #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // ack follows the synchronized req by one edge, so it marks its rising edge too
  assign execute = req_sync && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack        <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      ack        <= req_sync;
      core_ready <= 1'b1;
    end
  end

  logic write_strobe;
  logic read_strobe;

  assign write_strobe = execute && held_write;
  assign read_strobe  = execute && !held_write;

  // CONFIGURATION
  // The gates below also open in reset. A simulator that starts with the reset already
  // low sees no falling edge, so the reset value is loaded through the clock instead.
  logic width_write;
  logic fit_write;
  logic width_clk;
  logic fit_clk;

  assign width_write = write_strobe && (held_addr == ADDR_WIDTH);
  assign fit_write   = write_strobe && (held_addr == ADDR_FIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
    end else if (write_strobe && (held_addr == ADDR_CONTROL)) begin
      cfg_enable <= held_wdata[0];
    end
  end

  clock_gate u_width_gate (
    .clk         (clk),
    .enable      (width_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  always_ff @(posedge width_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width_min <= 6'd0;
      cfg_width_max <= 6'd63;
    end else begin
      cfg_width_min <= held_wdata[5:0];
      cfg_width_max <= held_wdata[13:8];
    end
  end

  clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (fit_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ivel       <= 6'd0;
      cfg_spread_max <= 8'd64;
      cfg_beta_scale <= 8'd16;
    end else begin
      cfg_ivel       <= held_wdata[5:0];
      cfg_spread_max <= held_wdata[15:8];
      cfg_beta_scale <= held_wdata[23:16];
    end
  end

  // PARTITION EVENTS
  // The partitions' stat pulses cross up to 5 mm to the counters, so each passes one
  // register first. The top's own events count in their cycle.
  logic [3:0] partition_accepted;
  logic [3:0] partition_filtered;
  logic [3:0] partition_guard;
  logic [3:0] partition_overflow;
  logic [3:0] partition_suppressed;
  logic [3:0] partition_emitted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_accepted   <= '0;
      partition_filtered   <= '0;
      partition_guard      <= '0;
      partition_overflow   <= '0;
      partition_suppressed <= '0;
      partition_emitted    <= '0;
    end else begin
      partition_accepted   <= ev_accepted;
      partition_filtered   <= ev_filtered_part;
      partition_guard      <= ev_guard;
      partition_overflow   <= ev_overflow;
      partition_suppressed <= ev_suppressed;
      partition_emitted    <= ev_emitted;
    end
  end

  // EVENT COUNTERS
  logic        counter_clear;
  logic [2:0]  increment [COUNTERS];
  logic [31:0] count     [COUNTERS];

  function automatic logic [2:0] popcount(input logic [3:0] events);
    return 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  assign counter_clear = write_strobe && (held_addr == ADDR_COUNTER_CLEAR);

  for (genvar part = 0; part < 4; part++) begin : g_partition_events
    assign increment[part]      = 3'(ev_offered[part]);
    assign increment[4 + part]  = 3'(partition_accepted[part]);
    assign increment[8 + part]  = 3'(ev_filtered_top[part]) + 3'(partition_filtered[part]);
    assign increment[12 + part] = 3'(partition_guard[part]);
    assign increment[16 + part] = 3'(partition_overflow[part]);
    assign increment[20 + part] = 3'(partition_suppressed[part]);
    assign increment[24 + part] = 3'(partition_emitted[part]);
  end

  assign increment[28] = popcount(ev_blocked);
  assign increment[29] = popcount({2'b00, ev_seam_dup});
  assign increment[30] = popcount(ev_pairs);
  assign increment[31] = popcount(ev_late_overflow);
  assign increment[32] = popcount(ev_sorter_drop);
  assign increment[33] = 3'(ev_segment_sent);
  assign increment[34] = 3'(ev_bc0_error);
  assign increment[35] = popcount(ev_late_removed);
  assign increment[36] = popcount(ev_replace_unmatched);

  // The clear takes priority, so an event in the clearing cycle is lost.
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic counter_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_clear || (increment[counter] != 3'd0) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (counter_clear) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[counter]);
      end
    end

    assign count[counter] = value;
  end

  // READ DATA
  logic [31:0] read_value;
  logic [9:0]  counter_offset;
  logic        rdata_clk;

  assign counter_offset = held_addr - ADDR_COUNTER_FIRST;

  always_comb begin
    read_value = '0;
    case (held_addr)
      ADDR_ID:      read_value = DESIGN_ID;
      ADDR_CONTROL: read_value = {31'd0, cfg_enable};
      ADDR_WIDTH:   read_value = {18'd0, cfg_width_max, 2'd0, cfg_width_min};
      ADDR_FIT:     read_value = {8'd0, cfg_beta_scale, cfg_spread_max, 2'd0, cfg_ivel};
      ADDR_STATUS:  read_value = {30'd0, status_hit_enable, status_aligned};
      default: begin
        if (counter_offset < 10'(COUNTERS)) begin
          read_value = count[counter_offset[5:0]];
        end
      end
    endcase
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

endmodule
