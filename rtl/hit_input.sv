// Partition input registers and the hit filter and decode.
module hit_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hit_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hit_data,        // fine-time bits 1:0 are dropped
  input  logic        guard_valid,
  input  logic [31:0] guard_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0] bx_number,
  input  logic [7:0]  bx_index,
  input  logic        cfg_enable,
  input  logic [5:0]  cfg_width_min,
  input  logic [5:0]  cfg_width_max,
  input  logic [5:0]  cfg_ivel,
  input  logic [7:0]  cfg_spread_max,
  input  logic [7:0]  cfg_beta_scale,

  output logic [5:0]  ivel,
  output logic [7:0]  spread_max,
  output logic [7:0]  beta_scale,

  output logic        own_accept,
  output logic        own_reject,
  output logic [1:0]  own_layer,
  output logic [5:0]  own_tube,        // tube mod 48, local column minus one
  output logic [7:0]  own_stored,
  output logic        guard_accept,
  output logic [1:0]  guard_layer,
  output logic        guard_side,      // 0: column 0, 1: column 49
  output logic [7:0]  guard_stored,
  output logic        epoch,
  output logic [3:0]  epoch_base       // bx_index[7:4] of the decode
);

  // INPUT REGISTERS
  logic        hit_valid_q;
  logic        guard_valid_q;
  logic [31:2] hit_q;
  logic [31:2] guard_q;
  logic [11:0] bx_number_q;
  logic [7:0]  bx_index_q;
  logic        enable_q;
  logic [5:0]  width_min_q;
  logic [5:0]  width_max_q;
  logic        hit_clk;
  logic        guard_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid_q   <= 1'b0;
      guard_valid_q <= 1'b0;
    end else begin
      hit_valid_q   <= hit_valid;
      guard_valid_q <= guard_valid;
    end
  end

  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (hit_valid),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (guard_valid),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_q <= hit_data[31:2];
  end

  always_ff @(posedge guard_clk) begin
    guard_q <= guard_data[31:2];
  end

  always_ff @(posedge clk) begin
    bx_number_q <= bx_number;
    bx_index_q  <= bx_index;
    enable_q    <= cfg_enable;
    width_min_q <= cfg_width_min;
    width_max_q <= cfg_width_max;
    ivel        <= cfg_ivel;
    spread_max  <= cfg_spread_max;
    beta_scale  <= cfg_beta_scale;
  end

  // FILTER AND DECODE
  logic [31:2] word [2];
  logic [1:0]  pass;
  logic [5:0]  tube_local [2];
  logic [7:0]  stored [2];

  assign word[0] = hit_q;
  assign word[1] = guard_q;

  for (genvar n = 0; n < 2; n++) begin : g_decode
    logic [6:0]  tube;
    logic [5:0]  width;
    logic [11:0] crossing;
    logic [12:0] diff;
    logic        young;
    logic [4:0]  index_now;
    logic [4:0]  index_wrapped;
    logic [4:0]  index;

    assign tube     = word[n][29:23];
    assign width    = word[n][22:17];
    assign crossing = word[n][16:5];

    // Age is bx_number - crossing modulo the orbit; a negative difference wraps by 3564
    assign diff  = {1'b0, bx_number_q} - {1'b0, crossing};
    assign young = diff[12] ? ($signed(diff) <= -13'sd3549) : (diff[11:4] == 8'd0);

    // 3564 is 12 modulo 32, so the wrapped case only shifts the low index bits
    assign index_now     = bx_index_q[4:0] - diff[4:0];
    assign index_wrapped = index_now - 5'd12;
    assign index         = diff[12] ? index_wrapped : index_now;

    assign pass[n] = enable_q
                   && width >= width_min_q
                   && width <= width_max_q
                   && crossing < 12'd3564
                   && tube < 7'd96
                   && young;

    assign tube_local[n] = (tube >= 7'd48) ? 6'(tube - 7'd48) : tube[5:0];
    assign stored[n]     = {index, word[n][4:2]};
  end

  // OWN HIT
  assign own_accept = hit_valid_q && pass[0];
  assign own_reject = hit_valid_q && !pass[0];
  assign own_layer  = hit_q[31:30];
  assign own_tube   = tube_local[0];
  assign own_stored = stored[0];

  // GUARD COPY
  // Only the seam tubes make guard columns; any other copy is dropped uncounted
  assign guard_accept = guard_valid_q && pass[1] && (tube_local[1] == 6'd47 || tube_local[1] == 6'd0);
  assign guard_layer  = guard_q[31:30];
  assign guard_side   = (tube_local[1] == 6'd0);
  assign guard_stored = stored[1];

  // EPOCH
  assign epoch      = bx_index_q[4];
  assign epoch_base = bx_index_q[7:4];

endmodule
