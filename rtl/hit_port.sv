// Hit input port of one partition: pin register, range filter and forwarding register.
module hit_port #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hit_enable,
  input  logic        pin_valid,
  input  logic [31:0] pin_data,
  output logic        own_valid,
  output logic [31:0] own_data,
  output logic        seam_valid,    // copy for the neighbour's guard input
  output logic [31:0] seam_data,
  output logic        event_offered,
  output logic        event_filtered,
  output logic        event_blocked
);

  localparam logic [6:0] TUBE_LOW  = 7'((PORT % 2) * 48);
  localparam logic [6:0] SEAM_TUBE = (PORT % 2 == 0) ? 7'd47 : 7'd48;

  // PIN REGISTER
  logic        pin_valid_q;
  logic [31:0] pin_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= pin_data;
  end

  // RANGE FILTER AND ENABLE
  logic [6:0] tube;
  logic       in_range;      // a tube below TUBE_LOW wraps to 80 or more
  logic       forward;
  logic       forward_seam;

  assign tube         = pin_data_q[29:23];
  assign in_range     = (tube - TUBE_LOW) < 7'd48;
  assign forward      = pin_valid_q && hit_enable && in_range;
  assign forward_seam = forward && (tube == SEAM_TUBE);

  // FORWARDING REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid      <= 1'b0;
      seam_valid     <= 1'b0;
      event_offered  <= 1'b0;
      event_filtered <= 1'b0;
      event_blocked  <= 1'b0;
    end else begin
      own_valid      <= forward;
      seam_valid     <= forward_seam;
      event_offered  <= pin_valid_q;
      event_filtered <= pin_valid_q && hit_enable && !in_range;
      event_blocked  <= pin_valid_q && !hit_enable;
    end
  end

  logic own_clk;
  logic seam_clk;

  clock_gate u_own_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  clock_gate u_seam_gate (
    .clk         (clk),
    .enable      (forward_seam),
    .test_enable (scan_en),
    .gated_clk   (seam_clk)
  );

  always_ff @(posedge own_clk) begin
    own_data <= pin_data_q;
  end

  always_ff @(posedge seam_clk) begin
    seam_data <= pin_data_q;
  end

endmodule
