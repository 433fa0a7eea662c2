// Bunch-crossing counter aligned by hit_bc0, with the hit enable and the copies sent to the partitions.
module crossing_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bc0_pin,
  output logic [11:0] number,
  output logic [1:0]  phase,
  output logic [7:0]  index,
  output logic        aligned,
  output logic        hit_enable,
  output logic        event_bc0_error,
  output logic [11:0] bx_number,
  output logic [7:0]  bx_index
);

  localparam logic [11:0] LAST_NUMBER = 12'd3563;
  localparam logic [2:0]  SETTLE_LAST = 3'd7;

  // PIN REGISTER
  logic bc0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc0 <= 1'b0;
    end else begin
      bc0 <= bc0_pin;
    end
  end

  // COUNTER
  logic crossing_end;
  logic orbit_end;
  logic step;
  logic step_clk;

  assign crossing_end = (phase == 2'd2);
  assign orbit_end    = crossing_end && (number == LAST_NUMBER);
  assign step         = bc0 || crossing_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= '0;
      aligned         <= 1'b0;
      event_bc0_error <= 1'b0;
    end else begin
      phase           <= step ? 2'd0 : phase + 2'd1;
      aligned         <= aligned || bc0;
      event_bc0_error <= bc0 && aligned && !orbit_end;
    end
  end

  // Open in reset too, for a simulator that sees no falling edge of rst_n at time zero
  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      number <= '0;
      index  <= '0;
    end else begin
      number <= (bc0 || orbit_end) ? 12'd0 : number + 12'd1;
      index  <= index + 8'd1;
    end
  end

  // COPIES TO THE PARTITIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_number <= '0;
      bx_index  <= '0;
    end else begin
      bx_number <= number;
      bx_index  <= index;
    end
  end

  // HIT ENABLE
  // The aligned state needs one edge into bx_* and one into the partitions' input
  // registers, so hit_enable follows aligned by two edges.
  logic       aligned_delayed;
  logic [2:0] settle_count;
  logic       settled;

  assign settled = (settle_count == SETTLE_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count    <= '0;
      aligned_delayed <= 1'b0;
      hit_enable      <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end
      aligned_delayed <= aligned;
      hit_enable      <= aligned_delayed && settled;
    end
  end

endmodule
