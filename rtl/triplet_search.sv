// Triplet search: hit times, window filter and lane selection.
module triplet_search #(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            search_valid,
  input  logic [1:0]                      search_layer,
  input  logic [5:0]                      search_tube,
  input  logic [7:0]                      search_stored,
  input  logic                            search_slot,
  input  logic [3:0]                      search_base,
  input  logic [3:0][31:0]                read_a,
  input  logic [3:0][31:0]                read_b,
  input  logic [2:0][3:0][1:0]            snap_valid,
  input  logic [2:0][3:0][1:0]            snap_parity,
  input  logic [2:0][1:0][7:0]            snap_guard,

  output tpg_pkg::lane_in_t [LANES-1:0]   lane_in,
  output tpg_pkg::search_ctx_t            ctx,
  output logic                            overflow
);

  localparam int COUNT = LANES + 1;          // thermometer count, saturated one past the lanes

  // Relative time in ticks from a stored byte {crossing index [4:0], tick}
  function automatic logic signed [8:0] ticks(input logic [7:0] stored, input logic parity, input logic epoch);
    logic older;
    logic wrapped;
    older   = parity ^ epoch;
    wrapped = stored[7] ^ parity;
    ticks   = {older | wrapped, older ^ wrapped, stored[6:0]};
  endfunction

  // |time_a - time_b| <= 128 ticks, taken on whole crossings and the tick within one
  function automatic logic near(input logic signed [8:0] time_a, input logic signed [8:0] time_b);
    logic signed [6:0] crossings;
    crossings = 7'($signed(time_a[8:3])) - 7'($signed(time_b[8:3]));
    near = (crossings >= -7'sd15 && crossings <= 7'sd15)
        || (crossings == 7'sd16 && time_a[2:0] <= time_b[2:0])
        || (crossings == -7'sd16 && time_a[2:0] >= time_b[2:0]);
  endfunction

  // TIME RECONSTRUCTION
  logic              epoch;
  logic [6:0]        hit_position;
  logic signed [8:0] hit_time;
  logic [1:0]        adjacent_base;
  logic              guard_low;
  logic              guard_high;

  assign epoch         = search_base[0];
  assign hit_position  = {search_tube + 6'd1, search_layer[0]};
  assign hit_time      = ticks(search_stored, epoch, epoch);
  assign adjacent_base = 2'(search_tube[0]) + 2'(search_layer[0]);
  assign guard_low     = (search_tube[5:1] == 5'd0);
  assign guard_high    = (search_tube[5:1] == 5'd23);

  // Window entries of the layers above (+1), two away (+2) and below (+3)
  logic [2:0][3:0][1:0][7:0] window_byte;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      for (int s = 0; s < 2; s++) begin
        window_byte[m][0][s] = read_a[search_layer + 2'(m + 1)][8*s +: 8];
        window_byte[m][1][s] = read_a[search_layer + 2'(m + 1)][16 + 8*s +: 8];
        window_byte[m][2][s] = read_b[search_layer + 2'(m + 1)][8*s +: 8];
        window_byte[m][3][s] = read_b[search_layer + 2'(m + 1)][16 + 8*s +: 8];
        if (guard_low) begin
          window_byte[m][0][s] = snap_guard[m][s];
        end
        if (guard_high) begin
          window_byte[m][3][s] = snap_guard[m][s];
        end
      end
    end
  end

  // Cells beside the hit: adjacent layers at -1 and +1 half-cell, the far layer at -2, 0, +2
  logic [1:0][1:0][8:0] above_time;          // offset, slot
  logic [1:0][1:0][8:0] below_time;
  logic [2:0][1:0][8:0] far_time;
  logic [1:0][1:0]      above_ok;
  logic [1:0][1:0]      below_ok;
  logic [2:0][1:0]      far_ok;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int o = 0; o < 2; o++) begin
        above_time[o][s] = ticks(window_byte[0][adjacent_base + 2'(o)][s], snap_parity[0][adjacent_base + 2'(o)][s], epoch);
        below_time[o][s] = ticks(window_byte[2][adjacent_base + 2'(o)][s], snap_parity[2][adjacent_base + 2'(o)][s], epoch);
        above_ok[o][s]   = snap_valid[0][adjacent_base + 2'(o)][s] && near(above_time[o][s], hit_time);
        below_ok[o][s]   = snap_valid[2][adjacent_base + 2'(o)][s] && near(below_time[o][s], hit_time);
      end
      for (int o = 0; o < 3; o++) begin
        far_time[o][s] = ticks(window_byte[1][2'(search_tube[0]) + 2'(o)][s], snap_parity[1][2'(search_tube[0]) + 2'(o)][s], epoch);
        far_ok[o][s]   = snap_valid[1][2'(search_tube[0]) + 2'(o)][s] && near(far_time[o][s], hit_time);
      end
    end
  end

  // Cells of the outer layer three away from a hit in layer 0 or 3, at -3, -1, +1 and +3
  // half-cells. The snapshot holds only four columns there, so the cell at -3 from a hit
  // in layer 0 of an odd column, and the one at +3 from a hit in layer 3 of an even column,
  // are out of reach.
  logic                 outer_hit;
  logic [1:0]           outer_window;   // window of the outer layer: below or above
  logic [3:0][1:0]      outer_ok;
  logic [3:0][1:0][8:0] outer_time;

  assign outer_hit    = (search_layer == 2'd0) || (search_layer == 2'd3);
  assign outer_window = (search_layer == 2'd0) ? 2'd2 : 2'd0;

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      logic [2:0] column;   // window column, 7 where out of reach
      if (search_layer == 2'd0) begin
        column = 3'(u) + 3'(search_tube[0]) - 3'd1;
      end else begin
        column = 3'(u) + 3'(search_tube[0]);
      end
      for (int s = 0; s < 2; s++) begin
        outer_time[u][s] = ticks(window_byte[outer_window][column[1:0]][s], snap_parity[outer_window][column[1:0]][s], epoch);
        outer_ok[u][s]   = outer_hit && !column[2] && snap_valid[outer_window][column[1:0]][s]
                        && near(outer_time[u][s], hit_time);
      end
    end
  end

  // Outer cell of the other type, by g1 + g2: the first eligible of the cell at -1 from the
  // inner one (slot 0, then 1) and the cell at +1 (slot 0, then 1)
  logic [2:0]        outer_any;
  logic [2:0]        outer_right;
  logic [2:0]        outer_slot;
  logic [2:0][8:0]   outer_choice;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      outer_any[v]   = (outer_ok[v] != 2'b00) || (outer_ok[v + 1] != 2'b00);
      outer_right[v] = (outer_ok[v] == 2'b00);
      if (outer_ok[v] != 2'b00) begin
        outer_slot[v]   = !outer_ok[v][0];
        outer_choice[v] = outer_time[v][!outer_ok[v][0]];
      end else begin
        outer_slot[v]   = !outer_ok[v + 1][0];
        outer_choice[v] = outer_time[v + 1][!outer_ok[v + 1][0]];
      end
    end
  end

  // ELIGIBLE TRIPLETS
  // Triplet {type, g1, g2, sx, sy}; the hit's role r = layer - type is 0 or 2 when it
  // is an outer layer and 1 when it is the middle one. Role 3 is the other type of a hit
  // in layer 0 or 3: it takes the cells of the own type's triplet of the same number in
  // layers 1 and 2, and the chosen outer cell beside them.
  logic [31:0] eligible;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [1:0] role;
      logic       first_ok;
      logic       second_ok;
      logic       outer_found;
      role = search_layer - 2'(i[4]);
      if (role == 2'd0 || search_layer == 2'd0) begin
        first_ok = above_ok[i[3]][i[1]];
      end else begin
        first_ok = below_ok[i[3]][i[1]];
      end
      if (role == 2'd1) begin
        second_ok = above_ok[i[2]][i[0]];
      end else begin
        second_ok = far_ok[2'(i[3]) + 2'(i[2])][i[0]];
      end
      outer_found = (role != 2'd3) || outer_any[2'(i[3]) + 2'(i[2])];
      eligible[i] = search_valid && first_ok && second_ok && outer_found;
    end
  end

  // FILTER STAGE REGISTERS
  logic                        filter_valid;
  logic [31:0]                 filter_eligible;
  logic [1:0]                  filter_layer;
  logic [3:0]                  filter_base;
  logic [6:0]                  filter_position;
  logic signed [8:0]           filter_time;
  logic                        filter_slot;
  logic [1:0][1:0][8:0]        filter_above;
  logic [1:0][1:0][8:0]        filter_below;
  logic [2:0][1:0][8:0]        filter_far;
  logic [2:0]                  filter_outer_right;
  logic [2:0]                  filter_outer_slot;
  logic [2:0][8:0]             filter_outer;
  logic                        filter_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid    <= 1'b0;
      filter_eligible <= '0;
    end else begin
      filter_valid    <= search_valid;
      filter_eligible <= eligible;
    end
  end

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (search_valid),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    filter_layer    <= search_layer;
    filter_base     <= search_base;
    filter_position <= hit_position;
    filter_time     <= hit_time;
    filter_slot     <= search_slot;
    filter_above    <= above_time;
    filter_below    <= below_time;
    filter_far      <= far_time;
    filter_outer_right <= outer_right;
    filter_outer_slot  <= outer_slot;
    filter_outer       <= outer_choice;
  end

  // RUNNING COUNT OF ELIGIBLE TRIPLETS
  // Sklansky prefix of saturating thermometer counts; bit j of count[i] is set when
  // triplets 0 to i hold more than j eligible ones.
  function automatic logic [COUNT-1:0] merge(input logic [COUNT-1:0] low, input logic [COUNT-1:0] high);
    merge = low | high;
    for (int j = 1; j < COUNT; j++) begin
      for (int m = 0; m < j; m++) begin
        merge[j] = merge[j] | (low[m] & high[j-1-m]);
      end
    end
  endfunction

  logic [COUNT-1:0] count [6][32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      count[0][i] = COUNT'(filter_eligible[i]);
    end
    for (int d = 0; d < 5; d++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> d) & 1) == 1) begin
          count[d+1][i] = merge(count[d][((i >> d) << d) - 1], count[d][i]);
        end else begin
          count[d+1][i] = count[d][i];
        end
      end
    end
  end

  // LANE SELECTION
  // Lane k takes the triplet at which the count first exceeds k
  logic [LANES-1:0][31:0] pick;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      pick[k][0] = count[5][0][k];
      for (int i = 1; i < 32; i++) begin
        pick[k][i] = count[5][i][k] && !count[5][i-1][k];
      end
    end
  end

  // Times of the first other cell (by type, g1, sx) and of the second (by type, g1, g2, sy)
  logic [1:0][1:0][1:0][8:0]      first_time;
  logic [1:0][1:0][1:0][1:0][8:0] second_time;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [1:0] role;
      role = filter_layer - 2'(t);
      for (int g1 = 0; g1 < 2; g1++) begin
        for (int s = 0; s < 2; s++) begin
          first_time[t][g1][s] = (role == 2'd0 || filter_layer == 2'd0) ? filter_above[g1][s]
                                                                          : filter_below[g1][s];
        end
        for (int g2 = 0; g2 < 2; g2++) begin
          for (int s = 0; s < 2; s++) begin
            second_time[t][g1][g2][s] = (role == 2'd1) ? filter_above[g2][s] : filter_far[g1 + g2][s];
          end
        end
      end
    end
  end

  logic [6:0] position_minus2;
  logic [6:0] position_minus1;
  logic [6:0] position_plus1;
  logic [6:0] position_plus2;

  assign position_minus2 = filter_position - 7'd2;
  assign position_minus1 = filter_position - 7'd1;
  assign position_plus1  = filter_position + 7'd1;
  assign position_plus2  = filter_position + 7'd2;

  // Each type is placed on its own, since the hit's role in it is known from the layer
  // alone; the lane then takes the type that holds its pick.
  tpg_pkg::lane_in_t [LANES-1:0] lane_d;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      tpg_pkg::lane_in_t [1:0] by_type;

      for (int t = 0; t < 2; t++) begin
        logic              g1;
        logic              g2;
        logic              sx;
        logic              sy;
        logic [1:0]        role;
        logic signed [8:0] first;
        logic signed [8:0] second;
        logic [6:0]        first_position;
        logic [6:0]        second_position;
        logic [1:0]        inner;
        logic              sz;
        logic signed [8:0] outer;
        logic [6:0]        outer_position;

        g1     = 1'b0;
        g2     = 1'b0;
        sx     = 1'b0;
        sy     = 1'b0;
        first  = '0;
        second = '0;
        for (int n = 0; n < 16; n++) begin
          g1 = g1 | (pick[k][16*t + n] & n[3]);
          g2 = g2 | (pick[k][16*t + n] & n[2]);
          sx = sx | (pick[k][16*t + n] & n[1]);
          sy = sy | (pick[k][16*t + n] & n[0]);
        end
        for (int a = 0; a < 2; a++) begin
          for (int s = 0; s < 2; s++) begin
            logic takes_first;
            takes_first = pick[k][{t[0], a[0], 1'b0, s[0], 1'b0}] | pick[k][{t[0], a[0], 1'b0, s[0], 1'b1}]
                        | pick[k][{t[0], a[0], 1'b1, s[0], 1'b0}] | pick[k][{t[0], a[0], 1'b1, s[0], 1'b1}];
            first = first | ({9{takes_first}} & first_time[t][a][s]);
          end
          for (int b = 0; b < 2; b++) begin
            for (int s = 0; s < 2; s++) begin
              logic takes_second;
              takes_second = pick[k][{t[0], a[0], b[0], 1'b0, s[0]}] | pick[k][{t[0], a[0], b[0], 1'b1, s[0]}];
              second = second | ({9{takes_second}} & second_time[t][a][b][s]);
            end
          end
        end

        role           = filter_layer - 2'(t);
        inner          = 2'(g1) + 2'(g2);
        sz             = filter_outer_slot[inner];
        outer          = filter_outer[inner];
        first_position = g1 ? position_plus1 : position_minus1;
        if (role == 2'd1) begin
          second_position = g2 ? position_plus1 : position_minus1;
        end else if (g1 && g2) begin
          second_position = position_plus2;
        end else if (!g1 && !g2) begin
          second_position = position_minus2;
        end else begin
          second_position = filter_position;
        end
        outer_position = filter_outer_right[inner] ? second_position + 7'd1 : second_position - 7'd1;

        by_type[t].valid = 1'b0;
        by_type[t].ttype = t[0];
        case (role)
          2'd0: begin
            by_type[t].p0 = filter_position;
            by_type[t].p1 = first_position;
            by_type[t].p2 = second_position;
            by_type[t].t0 = 10'(filter_time);
            by_type[t].t1 = 10'(first);
            by_type[t].t2 = 10'(second);
            by_type[t].s0 = filter_slot;
            by_type[t].s1 = sx;
            by_type[t].s2 = sy;
          end
          2'd1: begin
            by_type[t].p0 = first_position;
            by_type[t].p1 = filter_position;
            by_type[t].p2 = second_position;
            by_type[t].t0 = 10'(first);
            by_type[t].t1 = 10'(filter_time);
            by_type[t].t2 = 10'(second);
            by_type[t].s0 = sx;
            by_type[t].s1 = filter_slot;
            by_type[t].s2 = sy;
          end
          2'd2: begin
            by_type[t].p0 = second_position;
            by_type[t].p1 = first_position;
            by_type[t].p2 = filter_position;
            by_type[t].t0 = 10'(second);
            by_type[t].t1 = 10'(first);
            by_type[t].t2 = 10'(filter_time);
            by_type[t].s0 = sy;
            by_type[t].s1 = sx;
            by_type[t].s2 = filter_slot;
          end
          default: begin
            if (filter_layer == 2'd0) begin
              by_type[t].p0 = first_position;
              by_type[t].p1 = second_position;
              by_type[t].p2 = outer_position;
              by_type[t].t0 = 10'(first);
              by_type[t].t1 = 10'(second);
              by_type[t].t2 = 10'(outer);
              by_type[t].s0 = sx;
              by_type[t].s1 = sy;
              by_type[t].s2 = sz;
            end else begin
              by_type[t].p0 = outer_position;
              by_type[t].p1 = second_position;
              by_type[t].p2 = first_position;
              by_type[t].t0 = 10'(outer);
              by_type[t].t1 = 10'(second);
              by_type[t].t2 = 10'(first);
              by_type[t].s0 = sz;
              by_type[t].s1 = sy;
              by_type[t].s2 = sx;
            end
          end
        endcase
      end

      lane_d[k]       = (pick[k][15:0] != 16'd0) ? by_type[0] : by_type[1];
      lane_d[k].valid = count[5][31][k];
    end
  end

  // LANE INPUT REGISTERS
  localparam int FIELDS = $bits(tpg_pkg::lane_in_t) - 1;   // all but the valid bit

  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][FIELDS-1:0] lane_data;
  logic                         ctx_valid;
  logic [1:0]                   ctx_layer;
  logic [3:0]                   ctx_base;
  logic                         lane_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      ctx_valid  <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        lane_valid[k] <= lane_d[k].valid;
      end
      ctx_valid <= filter_valid;
      overflow  <= count[5][31][LANES];
    end
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (filter_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_data[k] <= lane_d[k][FIELDS-1:0];
    end
    ctx_layer <= filter_layer;
    ctx_base  <= filter_base;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign lane_in[k] = {lane_valid[k], lane_data[k]};
  end

  assign ctx.valid = ctx_valid;
  assign ctx.layer = ctx_layer;
  assign ctx.ebase = ctx_base;

endmodule
