// Trigger primitive partition: four layers by 48 tubes, hits in, candidates out.
module tpg_partition #(
  parameter int SOLVER_LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hit_valid,
  input  logic [31:0] hit_data,
  input  logic        guard_valid,
  input  logic [31:0] guard_data,
  input  logic [11:0] bx_number,
  input  logic [7:0]  bx_index,

  input  logic        cfg_enable,
  input  logic [5:0]  cfg_width_min,
  input  logic [5:0]  cfg_width_max,
  input  logic [5:0]  cfg_ivel,
  input  logic [7:0]  cfg_spread_max,
  input  logic [7:0]  cfg_beta_scale,

  output logic        stat_hit_accepted,
  output logic        stat_hit_filtered,
  output logic        stat_guard_accepted,
  output logic        stat_triplet_overflow,
  output logic        stat_cand_suppressed,
  output logic        stat_cand_emitted,

  output logic        cand_valid,
  output logic [63:0] cand_data,

  input  logic        scan_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  // RESET
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // HIT INPUT AND DECODE
  logic [5:0] ivel;
  logic [7:0] spread_max;
  logic [7:0] beta_scale;
  logic       own_accept;
  logic       own_reject;
  logic [1:0] own_layer;
  logic [5:0] own_tube;
  logic [7:0] own_stored;
  logic       guard_accept;
  logic [1:0] guard_layer;
  logic       guard_side;
  logic [7:0] guard_stored;
  logic       epoch;
  logic [3:0] epoch_base;

  hit_input u_hit_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .guard_valid    (guard_valid),
    .guard_data     (guard_data),
    .bx_number      (bx_number),
    .bx_index       (bx_index),
    .cfg_enable     (cfg_enable),
    .cfg_width_min  (cfg_width_min),
    .cfg_width_max  (cfg_width_max),
    .cfg_ivel       (cfg_ivel),
    .cfg_spread_max (cfg_spread_max),
    .cfg_beta_scale (cfg_beta_scale),
    .ivel           (ivel),
    .spread_max     (spread_max),
    .beta_scale     (beta_scale),
    .own_accept     (own_accept),
    .own_reject     (own_reject),
    .own_layer      (own_layer),
    .own_tube       (own_tube),
    .own_stored     (own_stored),
    .guard_accept   (guard_accept),
    .guard_layer    (guard_layer),
    .guard_side     (guard_side),
    .guard_stored   (guard_stored),
    .epoch          (epoch),
    .epoch_base     (epoch_base)
  );

  // HISTORY STORE
  logic                 search_valid;
  logic [1:0]           search_layer;
  logic [5:0]           search_tube;
  logic [7:0]           search_stored;
  logic                 search_slot;
  logic [3:0]           search_base;
  logic [3:0][31:0]     read_a;
  logic [3:0][31:0]     read_b;
  logic [2:0][3:0][1:0] snap_valid;
  logic [2:0][3:0][1:0] snap_parity;
  logic [2:0][1:0][7:0] snap_guard;

  hit_store u_hit_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .own_accept    (own_accept),
    .own_layer     (own_layer),
    .own_tube      (own_tube),
    .own_stored    (own_stored),
    .guard_accept  (guard_accept),
    .guard_layer   (guard_layer),
    .guard_side    (guard_side),
    .guard_stored  (guard_stored),
    .epoch         (epoch),
    .epoch_base    (epoch_base),
    .search_valid  (search_valid),
    .search_layer  (search_layer),
    .search_tube   (search_tube),
    .search_stored (search_stored),
    .search_slot   (search_slot),
    .search_base   (search_base),
    .read_a        (read_a),
    .read_b        (read_b),
    .snap_valid    (snap_valid),
    .snap_parity   (snap_parity),
    .snap_guard    (snap_guard)
  );

  // TRIPLET SEARCH
  tpg_pkg::lane_in_t [SOLVER_LANES-1:0] lane_in;
  tpg_pkg::search_ctx_t                 search_ctx;
  logic                                 triplet_overflow;

  triplet_search #(
    .LANES (SOLVER_LANES)
  ) u_triplet_search (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .search_valid  (search_valid),
    .search_layer  (search_layer),
    .search_tube   (search_tube),
    .search_stored (search_stored),
    .search_slot   (search_slot),
    .search_base   (search_base),
    .read_a        (read_a),
    .read_b        (read_b),
    .snap_valid    (snap_valid),
    .snap_parity   (snap_parity),
    .snap_guard    (snap_guard),
    .lane_in       (lane_in),
    .ctx           (search_ctx),
    .overflow      (triplet_overflow)
  );

  // SOLVER LANES
  tpg_pkg::lane_out_t [SOLVER_LANES-1:0] lane_out;

  for (genvar k = 0; k < SOLVER_LANES; k++) begin : g_lane
    solver_lane u_lane (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .lane_in  (lane_in[k]),
      .cfg_ivel (ivel),
      .lane_out (lane_out[k])
    );
  end

  // SEARCH CONTEXT, EDGES 6 TO 9
  // It travels beside the lanes so that the fitter sees it with their results
  tpg_pkg::search_ctx_t [4:0] ctx_pipe;

  assign ctx_pipe[0] = search_ctx;

  for (genvar d = 1; d < 5; d++) begin : g_ctx
    logic       ctx_clk;
    logic       valid_r;
    logic [5:0] fields_r;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        valid_r <= 1'b0;
      end else begin
        valid_r <= ctx_pipe[d-1].valid;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ctx_pipe[d-1].valid),
      .test_enable (scan_en),
      .gated_clk   (ctx_clk)
    );

    always_ff @(posedge ctx_clk) begin
      fields_r <= {ctx_pipe[d-1].layer, ctx_pipe[d-1].ebase};
    end

    assign ctx_pipe[d] = {valid_r, fields_r};
  end

  // CANDIDATE FIT AND ARBITRATION
  tpg_pkg::cand_fit_t cand;
  logic               cand_suppressed;
  logic               cand_emitted;

  beta_fitter #(
    .LANES (SOLVER_LANES)
  ) u_beta_fitter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lanes          (lane_out),
    .ctx            (ctx_pipe[4]),
    .cfg_spread_max (spread_max),
    .cfg_beta_scale (beta_scale),
    .cand           (cand)
  );

  ghost_arbiter u_ghost_arbiter (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .cand                 (cand),
    .cand_valid           (cand_valid),
    .cand_data            (cand_data),
    .stat_cand_suppressed (cand_suppressed),
    .stat_cand_emitted    (cand_emitted)
  );

  // STATUS PULSES AT THE BOUNDARY
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_hit_accepted     <= 1'b0;
      stat_hit_filtered     <= 1'b0;
      stat_guard_accepted   <= 1'b0;
      stat_triplet_overflow <= 1'b0;
      stat_cand_suppressed  <= 1'b0;
      stat_cand_emitted     <= 1'b0;
    end else begin
      stat_hit_accepted     <= own_accept;
      stat_hit_filtered     <= own_reject;
      stat_guard_accepted   <= guard_accept;
      stat_triplet_overflow <= triplet_overflow;
      stat_cand_suppressed  <= cand_suppressed;
      stat_cand_emitted     <= cand_emitted;
    end
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = 4'd0;

endmodule
