// Candidate fit from the solver lanes of one search, three cycles from lanes to candidate.
module beta_fitter #(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  tpg_pkg::lane_out_t [LANES-1:0]   lanes,
  input  tpg_pkg::search_ctx_t             ctx,
  input  logic [7:0]                       cfg_spread_max,
  input  logic [7:0]                       cfg_beta_scale,
  output tpg_pkg::cand_fit_t               cand
);

  // STAGE 1: QUADRUPLET SEARCH AND LANE SELECTION
  // Type A triplets fill the lower lanes, so a quadruplet pair (i, j) always has
  // i < j and the pairs with i > j are not built. Each lane offers two lateralities, and
  // a type A and a type B option join where they put the track on the same sides of the
  // wires of layers 1 and 2. Of the joining options of a lane pair, the one with the
  // smallest |t0c_B - t0c_A| is taken, the earlier in the order (A0, B0), (A0, B1),
  // (A1, B0), (A1, B1) on a tie.
  localparam int COMBOS = 4;

  logic [LANES-1:0][LANES-1:0]             pair_match;   // [i][j], i type A, j type B
  logic [LANES-1:0][LANES-1:0][COMBOS-1:0] pair_combo;   // one-hot choice of options

  for (genvar i = 0; i < LANES; i++) begin : g_first
    for (genvar j = 0; j < LANES; j++) begin : g_second
      if (j > i) begin : g_pair
        logic              cells_shared;
        logic [COMBOS-1:0] combo_ok;
        logic [COMBOS-1:0] combo_best;
        logic [7:0]        distance [COMBOS];   // |t0c_B - t0c_A| where within the spread

        assign cells_shared = lanes[i].valid && !lanes[i].ttype && lanes[j].valid && lanes[j].ttype
                           && (lanes[i].p1 == lanes[j].p0)
                           && (lanes[i].p2 == lanes[j].p1)
                           && (lanes[i].s1 == lanes[j].s0)
                           && (lanes[i].s2 == lanes[j].s1);

        for (genvar c = 0; c < COMBOS; c++) begin : g_combo
          tpg_pkg::lane_option_t option_a;
          tpg_pkg::lane_option_t option_b;
          logic signed [13:0]    delta;
          logic                  bounded;   // |delta| <= 255
          logic                  close;

          assign option_a    = lanes[i].option[c / 2];
          assign option_b    = lanes[j].option[c % 2];
          assign delta       = 14'(option_b.t0c) - 14'(option_a.t0c);
          assign bounded     = (delta[13:8] == 6'b000000)
                            || (delta[13:8] == 6'b111111 && delta[7:0] != 8'd0);
          assign distance[c] = delta[13] ? 8'(-delta) : delta[7:0];
          assign close       = bounded && (distance[c] <= cfg_spread_max);
          assign combo_ok[c] = cells_shared && option_a.valid && option_b.valid && close
                            && (option_a.sigma[2:1] == option_b.sigma[1:0]);
        end

        always_comb begin
          combo_best = combo_ok;
          for (int c = 0; c < COMBOS; c++) begin
            for (int d = c + 1; d < COMBOS; d++) begin
              if (combo_ok[c] && combo_ok[d]) begin
                if (distance[c] <= distance[d]) begin
                  combo_best[d] = 1'b0;
                end else begin
                  combo_best[c] = 1'b0;
                end
              end
            end
          end
        end

        assign pair_match[i][j] = combo_ok != '0;
        assign pair_combo[i][j] = combo_best;
      end else begin : g_none
        assign pair_match[i][j] = 1'b0;
        assign pair_combo[i][j] = '0;
      end
    end
  end

  logic              quad;
  logic [LANES-1:0]  pick_a;
  logic [LANES-1:0]  pick_b;
  logic [COMBOS-1:0] quad_combo;
  logic [LANES-1:0]  pick_first;
  logic              any_lane;

  always_comb begin
    quad       = 1'b0;
    pick_a     = '0;
    pick_b     = '0;
    quad_combo = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (pair_match[i][j] && !quad) begin
          quad       = 1'b1;
          pick_a[i]  = 1'b1;
          pick_b[j]  = 1'b1;
          quad_combo = pair_combo[i][j];
        end
      end
    end
  end

  always_comb begin
    any_lane   = 1'b0;
    pick_first = '0;
    for (int k = 0; k < LANES; k++) begin
      if (lanes[k].valid && !any_lane) begin
        any_lane      = 1'b1;
        pick_first[k] = 1'b1;
      end
    end
  end

  // A triplet candidate takes option 0 of its lane as both A and B, which gives delta 0
  // and leaves the joint time zero, position and slope equal to the lane's own.
  logic [LANES-1:0]      take_a;
  logic [LANES-1:0]      take_b;
  logic                  second_a;
  logic                  second_b;
  tpg_pkg::lane_out_t    lane_a;
  tpg_pkg::lane_out_t    lane_b;
  tpg_pkg::lane_option_t option_a;
  tpg_pkg::lane_option_t option_b;

  assign take_a   = quad ? pick_a : pick_first;
  assign take_b   = quad ? pick_b : pick_first;
  assign second_a = quad && (quad_combo[2] || quad_combo[3]);
  assign second_b = quad && (quad_combo[1] || quad_combo[3]);

  always_comb begin
    lane_a = '0;
    lane_b = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_a = lane_a | (take_a[k] ? lanes[k] : '0);
      lane_b = lane_b | (take_b[k] ? lanes[k] : '0);
    end
  end

  assign option_a = lane_a.option[second_a];
  assign option_b = lane_b.option[second_b];

  logic               valid1;
  logic [1:0]         quality1;
  logic               sigma1;
  logic signed [12:0] t0c_a1;
  logic signed [12:0] t0c_b1;
  logic signed [13:0] pos_a1;
  logic signed [13:0] pos_b1;
  logic signed [10:0] slope_a1;   // half of the solver's even slope
  logic signed [10:0] slope_b1;
  logic [3:0]         ebase1;  // epoch start over 16
  logic [1:0]         layer1;
  logic               clk1;

  clock_gate u_gate1 (
    .clk         (clk),
    .enable      (ctx.valid),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= ctx.valid && any_lane;
    end
  end

  always_ff @(posedge clk1) begin
    quality1 <= quad ? 2'd2 : {1'b0, lane_a.ttype};
    sigma1   <= option_a.sigma[0];
    t0c_a1   <= option_a.t0c;
    t0c_b1   <= option_b.t0c;
    pos_a1   <= option_a.pos;
    pos_b1   <= option_b.pos;
    slope_a1 <= option_a.quarter;
    slope_b1 <= option_b.quarter;
    ebase1   <= ctx.ebase;
    layer1   <= ctx.layer;
  end

  // STAGE 2: DELTA PRODUCT IN CARRY-SAVE FORM, TIME ZERO, MEANS
  // The spread check bounds delta to 255 in size, so its low nine bits are exact
  // and the 13 x 8 product shrinks to 9 x 8, reduced here to two rows.
  // Each row keeps its sign as one inverted bit, and the constant row 0x10100
  // settles the sign extension of all eight rows modulo 2^17.
  localparam logic [16:0] SIGN_FIX = 17'h10100;

  logic signed [8:0]  delta;
  logic [7:0][16:0]   partial;
  logic [16:0]        level1 [6];
  logic [16:0]        level2 [4];
  logic [16:0]        level3 [3];
  logic [16:0]        product_sum;
  logic [15:5]        product_carry;    // carry bits 0 to 4 and 16 are always zero

  function automatic logic [33:0] carry_save(input logic [16:0] a, input logic [16:0] b,
                                             input logic [16:0] c);
    logic [16:0] sum;
    logic [15:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[15:0] & b[15:0]) | (a[15:0] & c[15:0]) | (b[15:0] & c[15:0]);
    return {sum, carry, 1'b0};
  endfunction

  assign delta = 9'(t0c_b1) - 9'(t0c_a1);

  for (genvar k = 0; k < 8; k++) begin : g_partial
    logic       negative;
    logic [7:0] magnitude;
    assign negative   = delta[8] && cfg_beta_scale[k];
    assign magnitude  = cfg_beta_scale[k] ? delta[7:0] : 8'd0;
    assign partial[k] = 17'({!negative, magnitude}) << k;
  end

  assign {level1[0], level1[1]}       = carry_save(partial[0], partial[1], partial[2]);
  assign {level1[2], level1[3]}       = carry_save(partial[3], partial[4], partial[5]);
  assign {level1[4], level1[5]}       = carry_save(partial[6], partial[7], SIGN_FIX);
  assign {level2[0], level2[1]}       = carry_save(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]}       = carry_save(level1[3], level1[4], level1[5]);
  assign {level3[0], level3[1]}       = carry_save(level2[0], level2[1], level2[2]);
  assign level3[2]                    = level2[3];
  assign product_sum   = level3[0] ^ level3[1] ^ level3[2];
  assign product_carry = (level3[0][14:4] & level3[1][14:4]) | (level3[0][14:4] & level3[2][14:4])
                       | (level3[1][14:4] & level3[2][14:4]);

  logic               valid2;
  logic [1:0]         quality2;
  logic               sigma2;
  logic [1:0]         layer2;
  logic [12:0]        t0abs2;
  logic signed [13:0] pos2;
  logic signed [11:0] slope2;
  logic [16:0]        product_sum2;
  logic [15:5]        product_carry2;
  logic signed [14:0] pos_total;
  logic               clk2;

  assign pos_total = 15'(pos_a1) + 15'(pos_b1);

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
      valid2 <= valid1;
    end
  end

  // t0abs = 32 E + 2 t0c_A - t0c_B, modulo 8192, where the epoch start E = 16 ebase1
  always_ff @(posedge clk2) begin
    quality2       <= quality1;
    sigma2         <= sigma1;
    layer2         <= layer1;
    t0abs2         <= {ebase1, 9'b0} + (13'(t0c_a1) << 1) - 13'(t0c_b1);
    pos2           <= 14'(pos_total >>> 1);
    slope2         <= 12'(slope_a1) + 12'(slope_b1);
    product_sum2   <= product_sum;
    product_carry2 <= product_carry;
  end

  // STAGE 3: BETA SATURATION AND GROUP
  logic signed [16:0] product;
  logic signed [12:0] beta_wide;   // product >>> 4
  logic signed [10:0] beta;
  logic [3:0]         group;

  assign product   = product_sum2 + {1'b0, product_carry2, 5'b0};
  assign beta_wide = 13'(product >>> 4);

  always_comb begin
    if (beta_wide > 13'sd1023) begin
      beta = 11'sd1023;
    end else if (beta_wide < -13'sd1024) begin
      beta = -11'sd1024;
    end else begin
      beta = 11'(beta_wide);
    end
  end

  always_comb begin
    if (pos2 < 14'sd0) begin
      group = 4'd0;
    end else if (pos2[12:9] > 4'd12) begin
      group = 4'd12;
    end else begin
      group = pos2[12:9];
    end
  end

  logic               valid3;
  logic [1:0]         quality3;
  logic [3:0]         group3;
  logic [12:0]        t0abs3;
  logic signed [13:0] pos3;
  logic signed [11:0] slope3;
  logic signed [10:0] beta3;
  logic [1:0]         layer3;
  logic               sigma3;
  logic               clk3;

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
    quality3 <= quality2;
    group3   <= group;
    t0abs3   <= t0abs2;
    pos3     <= pos2;
    slope3   <= slope2;
    beta3    <= beta;
    layer3   <= layer2;
    sigma3   <= sigma2;
  end

  // CANDIDATE
  assign cand.valid   = valid3;
  assign cand.quality = quality3;
  assign cand.group   = group3;
  assign cand.t0abs   = t0abs3;
  assign cand.pos     = pos3;
  assign cand.slope   = slope3;
  assign cand.beta    = beta3;
  assign cand.layer   = layer3;
  assign cand.sigma   = sigma3;

endmodule
