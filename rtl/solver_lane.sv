// Mean-timer solution of one triplet over six lateralities, four cycles from lane input to result.
module solver_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  tpg_pkg::lane_in_t  lane_in,
  input  logic [5:0]         cfg_ivel,
  output tpg_pkg::lane_out_t lane_out
);

  typedef struct packed {
    logic       ttype;
    logic [6:0] p0;
    logic [6:0] p1;
    logic [6:0] p2;
    logic       s0;
    logic       s1;
    logic       s2;
  } cells_t;

  // Every triplet has |p1 - p0| = |p2 - p1| = 1, so the low two bits of each cell
  // tell on which side of p1 it lies.
  typedef struct packed {
    logic low_right;    // p0 = p1 + 1
    logic high_right;   // p2 = p1 + 1
  } sides_t;

  function automatic sides_t sides_of(input logic [1:0] low, input logic [1:0] middle,
                                      input logic [1:0] high);
    sides_of.low_right  = (low - middle) == 2'd1;
    sides_of.high_right = (high - middle) == 2'd1;
  endfunction

  // LATERALITIES
  // Index 0 to 5 in the order of preference: (+1,-1,+1), (-1,+1,-1), (+1,+1,-1),
  // (-1,-1,+1), (-1,+1,+1), (+1,-1,-1). A set bit is a sigma of +1.
  localparam int         LATERALITIES = 6;
  localparam int         PAIRS        = LATERALITIES * (LATERALITIES - 1) / 2;
  localparam logic [5:0] SIGMA0       = 6'b100101;
  localparam logic [5:0] SIGMA1       = 6'b010110;
  localparam logic [5:0] SIGMA2       = 6'b011001;

  function automatic int pair_index(input int first, input int second);
    return first * (2 * LATERALITIES - first - 1) / 2 + second - first - 1;
  endfunction

  function automatic logic in_range(input logic signed [10:0] value, input logic signed [10:0] low,
                                    input logic signed [10:0] high);
    return (value >= low) && (value <= high);
  endfunction

  // M / 4 of each laterality: 128 (p2 - p0) -+ (T0 - T2) for the alternating two,
  // -256 a0 -+ 2 (T0 - T1) for the next two and 256 a2 +- 2 (T2 - T1) for the last
  // two, with a_k = p_k - p1. A valid M is a multiple of 4 within 2048 in size.
  function automatic logic signed [10:0] quarter_m_of(input int laterality, input sides_t sides,
                                                      input logic signed [8:0] below,
                                                      input logic signed [8:0] above);
    logic signed [10:0] span;     // 128 (p2 - p0)
    logic signed [10:0] low;      // -256 a0
    logic signed [10:0] high;     // 256 a2
    logic signed [10:0] gap;      // T0 - T2

    span = (sides.low_right == sides.high_right) ? 11'sd0
         : (sides.high_right ? 11'sd256 : -11'sd256);
    low  = sides.low_right ? -11'sd256 : 11'sd256;
    high = sides.high_right ? 11'sd256 : -11'sd256;
    gap  = 11'(below) - 11'(above);

    case (laterality)
      0:       return span - gap;
      1:       return span + gap;
      2:       return low - (11'(below) <<< 1);
      3:       return low + (11'(below) <<< 1);
      4:       return high + (11'(above) <<< 1);
      default: return high - (11'(above) <<< 1);
    endcase
  endfunction

  // STAGE 1: TIME DIFFERENCES
  // D0 - D1 = 4 (T0 - T1) and D2 - D1 = 4 (T2 - T1) in every laterality, so a
  // solvable triplet has both differences within 128 in size and nine bits of each
  // carry on.
  logic signed [10:0] below;
  logic signed [10:0] above;
  logic               close;
  logic [6:0]         ivel_delay;   // (1 + a) ivel
  logic               valid1;
  cells_t             cells1;
  logic signed [8:0]  below1;       // T0 - T1
  logic signed [8:0]  above1;       // T2 - T1
  logic signed [12:0] base1;        // 4 T1 - (1 + a) ivel
  logic               clk1;

  assign below      = 11'(lane_in.t0) - 11'(lane_in.t1);
  assign above      = 11'(lane_in.t2) - 11'(lane_in.t1);
  assign close      = in_range(below, -128, 128) && in_range(above, -128, 128);
  assign ivel_delay = lane_in.ttype ? {cfg_ivel, 1'b0} : {1'b0, cfg_ivel};

  clock_gate u_gate1 (
    .clk         (clk),
    .enable      (lane_in.valid),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= lane_in.valid && close;
    end
  end

  always_ff @(posedge clk1) begin
    cells1.ttype <= lane_in.ttype;
    cells1.p0    <= lane_in.p0;
    cells1.p1    <= lane_in.p1;
    cells1.p2    <= lane_in.p2;
    cells1.s0    <= lane_in.s0;
    cells1.s1    <= lane_in.s1;
    cells1.s2    <= lane_in.s2;
    below1       <= 9'(below);
    above1       <= 9'(above);
    base1        <= (13'(lane_in.t1) <<< 2) - 13'(ivel_delay);
  end

  // STAGE 2: DRIFT WINDOWS AND |M| ORDER
  // With r_k = 4 T_k - S (S = T0 + 2 T1 + T2), g = T0 - T2 and c = 128 W, the
  // drifts D0, D1, D2 of each laterality are
  //   (+1,-1,+1)  r0 - c        r1 - c        r2 - c
  //   (-1,+1,-1)  r0 + c        r1 + c        r2 + c
  //   (+1,+1,-1)  2 (r0 + c)    2 (g + c)     2 (c - r1)
  //   (-1,-1,+1)  2 (r0 - c)    2 (g - c)     2 (-c - r1)
  //   (-1,+1,+1)  2 (c - r1)    2 (c - g)     2 (r2 + c)
  //   (+1,-1,-1)  2 (-c - r1)   2 (-c - g)    2 (r2 - c)
  // so the four sums r0, r1, r2 and g, each with c added and taken away, cover all
  // eighteen windows.
  sides_t             sides1;
  logic signed [10:0] wire_term;    // c
  logic signed [10:0] rest0;
  logic signed [10:0] rest1;
  logic signed [10:0] rest2;
  logic signed [10:0] gap;
  logic signed [10:0] rest0_plus;
  logic signed [10:0] rest0_minus;
  logic signed [10:0] rest1_plus;
  logic signed [10:0] rest1_minus;
  logic signed [10:0] rest2_plus;
  logic signed [10:0] rest2_minus;
  logic signed [10:0] gap_plus;
  logic signed [10:0] gap_minus;
  logic [5:0]         fits;
  logic [9:0]         size [LATERALITIES];   // |M| / 4
  logic [PAIRS-1:0]   order;                 // |M| of the earlier of a pair is not larger
  logic               valid2;
  cells_t             cells2;
  logic signed [8:0]  below2;
  logic signed [8:0]  above2;
  logic signed [12:0] base2;
  logic [5:0]         fits2;
  logic [PAIRS-1:0]   order2;
  logic               clk2;

  assign sides1    = sides_of(cells1.p0[1:0], cells1.p1[1:0], cells1.p2[1:0]);
  assign wire_term = (sides1.low_right != sides1.high_right) ? 11'sd0
                   : (sides1.low_right ? 11'sd256 : -11'sd256);

  assign rest0 = (11'(below1) <<< 1) + 11'(below1) - 11'(above1);
  assign rest1 = -11'(below1) - 11'(above1);
  assign rest2 = (11'(above1) <<< 1) + 11'(above1) - 11'(below1);
  assign gap   = 11'(below1) - 11'(above1);

  assign rest0_plus  = rest0 + wire_term;
  assign rest0_minus = rest0 - wire_term;
  assign rest1_plus  = rest1 + wire_term;
  assign rest1_minus = rest1 - wire_term;
  assign rest2_plus  = rest2 + wire_term;
  assign rest2_minus = rest2 - wire_term;
  assign gap_plus    = gap + wire_term;
  assign gap_minus   = gap - wire_term;

  assign fits[0] = in_range(rest0_minus, 0, 512) && in_range(rest1_minus, 0, 512)
                && in_range(rest2_minus, 0, 512);
  assign fits[1] = in_range(rest0_plus, 0, 512) && in_range(rest1_plus, 0, 512)
                && in_range(rest2_plus, 0, 512);
  assign fits[2] = in_range(rest0_plus, 0, 256) && in_range(gap_plus, 0, 256)
                && in_range(rest1_minus, -256, 0);
  assign fits[3] = in_range(rest0_minus, 0, 256) && in_range(gap_minus, 0, 256)
                && in_range(rest1_plus, -256, 0);
  assign fits[4] = in_range(rest1_minus, -256, 0) && in_range(gap_minus, -256, 0)
                && in_range(rest2_plus, 0, 256);
  assign fits[5] = in_range(rest1_plus, -256, 0) && in_range(gap_plus, -256, 0)
                && in_range(rest2_minus, 0, 256);

  for (genvar i = 0; i < LATERALITIES; i++) begin : g_size
    logic signed [10:0] quarter_m;

    assign quarter_m = quarter_m_of(i, sides1, below1, above1);
    assign size[i]   = quarter_m[10] ? 10'(-quarter_m) : 10'(quarter_m);
  end

  always_comb begin
    for (int i = 0; i < LATERALITIES; i++) begin
      for (int j = i + 1; j < LATERALITIES; j++) begin
        order[pair_index(i, j)] = size[i] <= size[j];
      end
    end
  end

  clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (clk2)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1 && (fits != 6'd0);
    end
  end

  always_ff @(posedge clk2) begin
    cells2 <= cells1;
    below2 <= below1;
    above2 <= above1;
    base2  <= base1;
    fits2  <= fits;
    order2 <= order;
  end

  // STAGE 3: CHOICE OF LATERALITIES
  // Option 0 takes the smallest |M| and serves a triplet candidate. Option 1 takes the
  // first other valid laterality, so that the fitter can join the lateralities of a
  // type A and a type B lane that agree.
  typedef struct packed {
    logic               valid;
    logic [2:0]         sigma;
    logic signed [10:0] offset;     // X1 - 512 p1 = sigma1 D1
    logic signed [10:0] quarter;    // M / 4
  } choice_t;

  sides_t             sides2;
  logic signed [10:0] wire_term2;
  logic signed [10:0] middle_rest2;
  logic signed [10:0] gap2;
  logic [5:0]         pick;
  logic [5:0]         second;
  logic signed [10:0] candidate_offset [LATERALITIES];
  logic signed [10:0] candidate_m [LATERALITIES];
  choice_t            choice [2];
  logic               valid3;
  cells_t             cells3;
  logic signed [12:0] base3;
  choice_t            choice3 [2];
  logic               clk3;

  assign sides2       = sides_of(cells2.p0[1:0], cells2.p1[1:0], cells2.p2[1:0]);
  assign wire_term2   = (sides2.low_right != sides2.high_right) ? 11'sd0
                      : (sides2.low_right ? 11'sd256 : -11'sd256);
  assign middle_rest2 = -11'(below2) - 11'(above2);
  assign gap2         = 11'(below2) - 11'(above2);

  // track offset from the middle wire
  assign candidate_offset[0] = wire_term2 - middle_rest2;
  assign candidate_offset[1] = middle_rest2 + wire_term2;
  assign candidate_offset[2] = (gap2 + wire_term2) <<< 1;
  assign candidate_offset[3] = (wire_term2 - gap2) <<< 1;
  assign candidate_offset[4] = (wire_term2 - gap2) <<< 1;
  assign candidate_offset[5] = (gap2 + wire_term2) <<< 1;

  for (genvar i = 0; i < LATERALITIES; i++) begin : g_quarter
    assign candidate_m[i] = quarter_m_of(i, sides2, below2, above2);
  end

  // The smallest |M| of the valid lateralities, the earlier one on a tie
  always_comb begin
    pick = fits2;
    for (int i = 0; i < LATERALITIES; i++) begin
      for (int j = i + 1; j < LATERALITIES; j++) begin
        if (fits2[i] && fits2[j]) begin
          if (order2[pair_index(i, j)]) begin
            pick[j] = 1'b0;
          end else begin
            pick[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    second = '0;
    for (int i = LATERALITIES - 1; i >= 0; i--) begin
      if (fits2[i] && !pick[i]) begin
        second    = '0;
        second[i] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [5:0] take;
      take             = (k == 0) ? pick : second;
      choice[k].valid  = take != 6'd0;
      choice[k].sigma  = {(take & SIGMA2) != 6'd0, (take & SIGMA1) != 6'd0,
                          (take & SIGMA0) != 6'd0};
      choice[k].offset = '0;
      choice[k].quarter = '0;
      for (int i = 0; i < LATERALITIES; i++) begin
        choice[k].offset  = choice[k].offset | (take[i] ? candidate_offset[i] : 11'sd0);
        choice[k].quarter = choice[k].quarter | (take[i] ? candidate_m[i] : 11'sd0);
      end
    end
  end

  clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clk3)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk3) begin
    cells3  <= cells2;
    base3   <= base2;
    choice3 <= choice;
  end

  // STAGE 4: TIME ZERO, CENTRE POSITION AND SLOPE OF BOTH OPTIONS
  // With m = M / 4, pos = (4 X1 +- M) >>> 5 reduces to 64 p1 + ((X1 - 512 p1 +- m) >>> 3)
  // and slope = M >>> 1 to 2 m. The time zero is 4 T1 - D1.
  tpg_pkg::lane_option_t [1:0] option;
  logic                        valid4;
  cells_t                      cells4;
  tpg_pkg::lane_option_t [1:0] option4;
  logic                        clk4;

  for (genvar k = 0; k < 2; k++) begin : g_option
    logic signed [11:0] centre;

    assign centre = 12'(choice3[k].offset)
                  + (cells3.ttype ? -12'(choice3[k].quarter) : 12'(choice3[k].quarter));

    assign option[k].valid   = choice3[k].valid;
    assign option[k].sigma   = choice3[k].sigma;
    assign option[k].t0c     = choice3[k].sigma[1] ? base3 - 13'(choice3[k].offset)
                                                   : base3 + 13'(choice3[k].offset);
    assign option[k].pos     = 14'({cells3.p1, 6'b0}) + 14'(centre >>> 3);
    assign option[k].quarter = choice3[k].quarter;
  end

  clock_gate u_gate4 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (clk4)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk4) begin
    cells4  <= cells3;
    option4 <= option;
  end

  // RESULT
  assign lane_out.valid  = valid4;
  assign lane_out.ttype  = cells4.ttype;
  assign lane_out.option = option4;
  assign lane_out.p0     = cells4.p0;
  assign lane_out.p1     = cells4.p1;
  assign lane_out.p2     = cells4.p2;
  assign lane_out.s0     = cells4.s0;
  assign lane_out.s1     = cells4.s1;
  assign lane_out.s2     = cells4.s2;

endmodule
