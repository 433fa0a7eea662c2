// Rugao-TPG top level: hit ports, crossing counter, four partitions, superlayer correlation and register access.
module rugao_tpg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit0_valid,
  input  logic [31:0] hit0_data,
  input  logic        hit1_valid,
  input  logic [31:0] hit1_data,
  input  logic        hit2_valid,
  input  logic [31:0] hit2_data,
  input  logic        hit3_valid,
  input  logic [31:0] hit3_data,
  input  logic        hit_bc0,
  output logic        seg_valid,
  output logic        seg_first,
  output logic [63:0] seg_data,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out        // chains are completed in the layout
);

  assign scan_out = '0;

  // CORE RESET
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // CROSSING COUNTER
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0] number;                // the back end takes the registered copies
  logic [7:0]  index;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]  phase;
  logic        aligned;
  logic        hit_enable;
  logic        event_bc0_error;
  logic [11:0] bx_number;
  logic [7:0]  bx_index;

  // The back end runs on the registered copy of the counter that the partitions
  // get, with the phase copied beside it.
  logic [1:0]  bx_phase;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bx_phase <= '0;
    end else begin
      bx_phase <= phase;
    end
  end

  crossing_counter u_counter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bc0_pin         (hit_bc0),
    .number          (number),
    .phase           (phase),
    .index           (index),
    .aligned         (aligned),
    .hit_enable      (hit_enable),
    .event_bc0_error (event_bc0_error),
    .bx_number       (bx_number),
    .bx_index        (bx_index)
  );

  // HIT PORTS
  logic [3:0]       pin_valid;
  logic [3:0][31:0] pin_data;
  logic [3:0]       own_valid;
  logic [3:0][31:0] own_data;
  logic [3:0]       seam_valid;
  logic [3:0][31:0] seam_data;
  logic [3:0]       ev_offered;
  logic [3:0]       ev_filtered_top;
  logic [3:0]       ev_blocked;

  assign pin_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign pin_data  = {hit3_data, hit2_data, hit1_data, hit0_data};

  for (genvar port = 0; port < 4; port++) begin : g_hit_port
    hit_port #(
      .PORT (port)
    ) u_hit_port (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .hit_enable     (hit_enable),
      .pin_valid      (pin_valid[port]),
      .pin_data       (pin_data[port]),
      .own_valid      (own_valid[port]),
      .own_data       (own_data[port]),
      .seam_valid     (seam_valid[port]),
      .seam_data      (seam_data[port]),
      .event_offered  (ev_offered[port]),
      .event_filtered (ev_filtered_top[port]),
      .event_blocked  (ev_blocked[port])
    );
  end

  // REGISTER ACCESS
  logic        req;
  logic [9:0]  held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        ack;
  logic [31:0] core_rdata;
  logic        core_ready;
  logic        cfg_enable;
  logic [5:0]  cfg_width_min;
  logic [5:0]  cfg_width_max;
  logic [5:0]  cfg_ivel;
  logic [7:0]  cfg_spread_max;
  logic [7:0]  cfg_beta_scale;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .held_addr     (held_addr),
    .held_write    (held_write),
    .held_wdata    (held_wdata),
    .ack           (ack),
    .core_rdata    (core_rdata),
    .core_ready    (core_ready)
  );

  // PARTITIONS
  // Each partition synchronizes the raw rst_n itself.
  logic [3:0]       cand_valid;
  logic [3:0][63:0] cand_data;
  logic [3:0]       ev_accepted;
  logic [3:0]       ev_filtered_part;
  logic [3:0]       ev_guard;
  logic [3:0]       ev_overflow;
  logic [3:0]       ev_suppressed;
  logic [3:0]       ev_emitted;
  // SCAN CHAINS
  // Top chain k runs through chains 2(k mod 2) and 2(k mod 2)+1 of partition k/2, which meet
  // at its north edge. The layout appends the top's own flops before scan_out[k].
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][3:0]  partition_scan_out;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0][3:0]  partition_scan_in;

  for (genvar p = 0; p < 4; p++) begin : g_scan
    assign partition_scan_in[p][0] = scan_in[2*p];
    assign partition_scan_in[p][1] = partition_scan_out[p][0];
    assign partition_scan_in[p][2] = scan_in[2*p+1];
    assign partition_scan_in[p][3] = partition_scan_out[p][2];
  end

  tpg_partition u_part0 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hit_valid             (own_valid[0]),
    .hit_data              (own_data[0]),
    .guard_valid           (seam_valid[1]),
    .guard_data            (seam_data[1]),
    .bx_number             (bx_number),
    .bx_index              (bx_index),
    .cfg_enable            (cfg_enable),
    .cfg_width_min         (cfg_width_min),
    .cfg_width_max         (cfg_width_max),
    .cfg_ivel              (cfg_ivel),
    .cfg_spread_max        (cfg_spread_max),
    .cfg_beta_scale        (cfg_beta_scale),
    .stat_hit_accepted     (ev_accepted[0]),
    .stat_hit_filtered     (ev_filtered_part[0]),
    .stat_guard_accepted   (ev_guard[0]),
    .stat_triplet_overflow (ev_overflow[0]),
    .stat_cand_suppressed  (ev_suppressed[0]),
    .stat_cand_emitted     (ev_emitted[0]),
    .cand_valid            (cand_valid[0]),
    .cand_data             (cand_data[0]),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (partition_scan_in[0]),
    .scan_out              (partition_scan_out[0])
  );

  tpg_partition u_part1 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hit_valid             (own_valid[1]),
    .hit_data              (own_data[1]),
    .guard_valid           (seam_valid[0]),
    .guard_data            (seam_data[0]),
    .bx_number             (bx_number),
    .bx_index              (bx_index),
    .cfg_enable            (cfg_enable),
    .cfg_width_min         (cfg_width_min),
    .cfg_width_max         (cfg_width_max),
    .cfg_ivel              (cfg_ivel),
    .cfg_spread_max        (cfg_spread_max),
    .cfg_beta_scale        (cfg_beta_scale),
    .stat_hit_accepted     (ev_accepted[1]),
    .stat_hit_filtered     (ev_filtered_part[1]),
    .stat_guard_accepted   (ev_guard[1]),
    .stat_triplet_overflow (ev_overflow[1]),
    .stat_cand_suppressed  (ev_suppressed[1]),
    .stat_cand_emitted     (ev_emitted[1]),
    .cand_valid            (cand_valid[1]),
    .cand_data             (cand_data[1]),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (partition_scan_in[1]),
    .scan_out              (partition_scan_out[1])
  );

  tpg_partition u_part2 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hit_valid             (own_valid[2]),
    .hit_data              (own_data[2]),
    .guard_valid           (seam_valid[3]),
    .guard_data            (seam_data[3]),
    .bx_number             (bx_number),
    .bx_index              (bx_index),
    .cfg_enable            (cfg_enable),
    .cfg_width_min         (cfg_width_min),
    .cfg_width_max         (cfg_width_max),
    .cfg_ivel              (cfg_ivel),
    .cfg_spread_max        (cfg_spread_max),
    .cfg_beta_scale        (cfg_beta_scale),
    .stat_hit_accepted     (ev_accepted[2]),
    .stat_hit_filtered     (ev_filtered_part[2]),
    .stat_guard_accepted   (ev_guard[2]),
    .stat_triplet_overflow (ev_overflow[2]),
    .stat_cand_suppressed  (ev_suppressed[2]),
    .stat_cand_emitted     (ev_emitted[2]),
    .cand_valid            (cand_valid[2]),
    .cand_data             (cand_data[2]),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (partition_scan_in[2]),
    .scan_out              (partition_scan_out[2])
  );

  tpg_partition u_part3 (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hit_valid             (own_valid[3]),
    .hit_data              (own_data[3]),
    .guard_valid           (seam_valid[2]),
    .guard_data            (seam_data[2]),
    .bx_number             (bx_number),
    .bx_index              (bx_index),
    .cfg_enable            (cfg_enable),
    .cfg_width_min         (cfg_width_min),
    .cfg_width_max         (cfg_width_max),
    .cfg_ivel              (cfg_ivel),
    .cfg_spread_max        (cfg_spread_max),
    .cfg_beta_scale        (cfg_beta_scale),
    .stat_hit_accepted     (ev_accepted[3]),
    .stat_hit_filtered     (ev_filtered_part[3]),
    .stat_guard_accepted   (ev_guard[3]),
    .stat_triplet_overflow (ev_overflow[3]),
    .stat_cand_suppressed  (ev_suppressed[3]),
    .stat_cand_emitted     (ev_emitted[3]),
    .cand_valid            (cand_valid[3]),
    .cand_data             (cand_data[3]),
    .scan_mode             (scan_mode),
    .scan_en               (scan_en),
    .scan_in               (partition_scan_in[3]),
    .scan_out              (partition_scan_out[3])
  );

  // LATE HOLD
  // Element 0 is SL1's store, 1 is SL3's.
  logic [1:0]           lookup_request;
  logic [1:0][7:0]      lookup_address;
  logic [1:0][3:0]      lookup_crossing;
  logic [1:0]           lookup_hit;
  logic [1:0]           lookup_take;
  logic [1:0]           write_request;
  logic [1:0][7:0]      write_address;
  logic [1:0][47:0]     write_data;
  logic [1:0][8:0]      write_identifier;
  logic [1:0]           write_commit;
  logic [1:0]           write_old;
  logic [1:0]           entry_valid;
  logic [1:0][1:0]      search_valid;
  logic [1:0][1:0][8:0] search_identifier;
  logic [1:0][1:0]      search_arrived;
  logic [1:0][1:0]      search_found;
  logic [1:0][1:0]      search_handed;
  logic [1:0]           release_valid;
  logic [1:0][47:0]     hold_word;
  logic [1:0][7:0]      read_address;

  for (genvar sl = 0; sl < 2; sl++) begin : g_late_hold
    late_hold u_late_hold (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .phase             (bx_phase),
      .row               (bx_index[3:0]),
      .lookup_request    (lookup_request[sl]),
      .lookup_address    (lookup_address[sl]),
      .lookup_crossing   (lookup_crossing[sl]),
      .lookup_hit        (lookup_hit[sl]),
      .lookup_take       (lookup_take[sl]),
      .write_request     (write_request[sl]),
      .write_address     (write_address[sl]),
      .write_data        (write_data[sl]),
      .write_identifier  (write_identifier[sl]),
      .write_commit      (write_commit[sl]),
      .write_old         (write_old[sl]),
      .entry_valid       (entry_valid[sl]),
      .search_valid      (search_valid[sl]),
      .search_identifier (search_identifier[sl]),
      .search_arrived    (search_arrived[sl]),
      .search_found      (search_found[sl]),
      .search_handed     (search_handed[sl]),
      .release_valid     (release_valid[sl]),
      .read_word         (hold_word[sl]),
      .read_address      (read_address[sl])
    );
  end

  // CORRELATOR
  logic [3:0]       replace_valid;
  logic [3:0][7:0]  replace_port;
  logic [3:0]       replace_found;
  logic [7:0]       segment_valid;
  logic [7:0][1:0]  segment_kind;
  logic [7:0][55:0] segment_primary;
  logic [7:0][32:0] segment_secondary;
  logic [3:0]       pair_replaced;
  logic [1:0]       ev_seam_dup;
  logic [3:0]       ev_pairs;
  logic [3:0]       ev_late_overflow;
  logic [3:0]       ev_late_removed;
  logic [3:0]       ev_replace_unmatched;
  logic [3:0]       ev_sorter_drop;

  sl_correlator u_correlator (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .phase                   (bx_phase),
    .index                   (bx_index),
    .cand_valid              (cand_valid),
    .cand_data               (cand_data),
    .lookup_request          (lookup_request),
    .lookup_address          (lookup_address),
    .lookup_crossing         (lookup_crossing),
    .lookup_hit              (lookup_hit),
    .lookup_take             (lookup_take),
    .write_request           (write_request),
    .write_address           (write_address),
    .write_data              (write_data),
    .write_identifier        (write_identifier),
    .write_commit            (write_commit),
    .write_old               (write_old),
    .entry_valid             (entry_valid),
    .search_valid            (search_valid),
    .search_identifier       (search_identifier),
    .search_arrived          (search_arrived),
    .search_found            (search_found),
    .search_handed           (search_handed),
    .release_valid           (release_valid),
    .hold_word               (hold_word),
    .read_address            (read_address),
    .replace_valid           (replace_valid),
    .replace_port            (replace_port),
    .replace_found           (replace_found),
    .pair_replaced           (pair_replaced),
    .segment_valid           (segment_valid),
    .segment_kind            (segment_kind),
    .segment_primary         (segment_primary),
    .segment_secondary       (segment_secondary),
    .event_seam_duplicate    (ev_seam_dup),
    .event_pair              (ev_pairs),
    .event_late_overflow     (ev_late_overflow),
    .event_late_removed      (ev_late_removed),
    .event_replace_unmatched (ev_replace_unmatched)
  );

  // SORTER
  segment_sorter u_sorter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase             (bx_phase),
    .number            (bx_number),
    .index             (bx_index),
    .crossing_start    (phase == 2'd0),
    .aligned           (aligned),
    .segment_valid     (segment_valid),
    .segment_kind      (segment_kind),
    .segment_primary   (segment_primary),
    .segment_secondary (segment_secondary),
    .replace_valid     (replace_valid),
    .search_identifier (search_identifier),
    .search_port       (replace_port),
    .replace_found     (replace_found),
    .pair_replaced     (pair_replaced),
    .seg_valid         (seg_valid),
    .seg_first         (seg_first),
    .seg_data          (seg_data),
    .event_drop        (ev_sorter_drop)
  );

  // REGISTER FILE
  register_file u_register_file (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .req                  (req),
    .held_addr            (held_addr),
    .held_write           (held_write),
    .held_wdata           (held_wdata),
    .ack                  (ack),
    .rdata                (core_rdata),
    .core_ready           (core_ready),
    .cfg_enable           (cfg_enable),
    .cfg_width_min        (cfg_width_min),
    .cfg_width_max        (cfg_width_max),
    .cfg_ivel             (cfg_ivel),
    .cfg_spread_max       (cfg_spread_max),
    .cfg_beta_scale       (cfg_beta_scale),
    .status_aligned       (aligned),
    .status_hit_enable    (hit_enable),
    .ev_offered           (ev_offered),
    .ev_accepted          (ev_accepted),
    .ev_filtered_top      (ev_filtered_top),
    .ev_filtered_part     (ev_filtered_part),
    .ev_guard             (ev_guard),
    .ev_overflow          (ev_overflow),
    .ev_suppressed        (ev_suppressed),
    .ev_emitted           (ev_emitted),
    .ev_blocked           (ev_blocked),
    .ev_seam_dup          (ev_seam_dup),
    .ev_pairs             (ev_pairs),
    .ev_late_overflow     (ev_late_overflow),
    .ev_sorter_drop       (ev_sorter_drop),
    .ev_segment_sent      (seg_valid),
    .ev_bc0_error         (event_bc0_error),
    .ev_late_removed      (ev_late_removed),
    .ev_replace_unmatched (ev_replace_unmatched)
  );

endmodule
