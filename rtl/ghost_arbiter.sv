// Ghost arbiter: merges the candidates of a track in one entry per group and orders their output.
module ghost_arbiter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  tpg_pkg::cand_fit_t cand,
  output logic               cand_valid,
  output logic [63:0]        cand_data,
  output logic               stat_cand_suppressed,
  output logic               stat_cand_emitted
);

  localparam int GROUPS = 13;

  // The hold count loads 2 at the write, so a candidate written at edge 13 reaches the
  // output register at edge 16, three cycles later. The life
  // counts from the edge that loads the output register: an entry sent at edge 16
  // reads as sent to a candidate written at edge 40 and as empty from edge 41.
  localparam logic [4:0] HOLD_LOAD = 5'd2;
  localparam logic [4:0] LIFE_LOAD = 5'd24;

  // At most one candidate is written a cycle and the hold count is never reloaded
  // while holding, so every holding entry is sent exactly three cycles after its
  // write and no two entries are ready in one cycle. At most three entries hold at
  // once: their candidates live in three slots named by the write cycle modulo 3,
  // and the table keeps per group only the state, the serial and what the compare
  // reads.

  // TABLE
  logic [GROUPS-1:0] holding;
  logic [GROUPS-1:0] sent;
  logic [GROUPS-1:0] quad_held;
  logic [4:0]        count     [GROUPS];   // hold count while holding, life while sent
  logic [3:0]        serial    [GROUPS];
  logic [12:0]       time_zero [GROUPS];

  // SLOT PHASE
  logic [1:0] phase;   // write cycle modulo 3

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // ENTRY READ
  // The entry flags depend on the table alone, so only the group decode, the read
  // and the time-zero compare lie between the candidate register and the table write.
  logic [GROUPS-1:0] ready;       // holding with count 0, sent in this cycle
  logic [GROUPS-1:0] addressed;
  logic [GROUPS-1:0] arrive;
  logic [GROUPS-1:0] empty_now;
  logic [GROUPS-1:0] sent_now;    // sent, or sent in this cycle
  logic              emitting;
  logic [12:0]       held_t0;
  logic              held_empty;
  logic              held_sent;
  logic              held_quad;
  logic [1:0]        held_age;    // hold count of a holding entry
  logic [3:0]        held_serial;

  for (genvar g = 0; g < GROUPS; g++) begin : g_flags
    assign ready[g]     = holding[g] && (count[g] == 5'd0);
    assign addressed[g] = (cand.group == 4'(g));
    assign arrive[g]    = cand.valid && addressed[g];
    assign empty_now[g] = !holding[g] && !sent[g];
    assign sent_now[g]  = sent[g] || ready[g];
  end

  assign emitting = |ready;

  always_comb begin
    held_t0     = '0;
    held_empty  = 1'b0;
    held_sent   = 1'b0;
    held_quad   = 1'b0;
    held_age    = '0;
    held_serial = '0;
    for (int g = 0; g < GROUPS; g++) begin
      held_t0     = held_t0 | (addressed[g] ? time_zero[g] : 13'd0);
      held_empty  = held_empty || (addressed[g] && empty_now[g]);
      held_sent   = held_sent || (addressed[g] && sent_now[g]);
      held_quad   = held_quad || (addressed[g] && quad_held[g]);
      held_age    = held_age | (addressed[g] ? count[g][1:0] : 2'd0);
      held_serial = held_serial | (addressed[g] ? serial[g] : 4'd0);
    end
  end

  // COMPARE
  // Related means a distance of at most 64 modulo 8192. The upper seven bits are
  // matched for equality against the candidate's and its two neighbours, computed
  // from the candidate alone, and only the lower six bits need a magnitude compare.
  logic [6:0] head;
  logic [6:0] head_before;
  logic [6:0] head_after;
  logic       related;
  logic       better;

  assign head        = cand.t0abs[12:6];
  assign head_before = head - 7'd1;
  assign head_after  = head + 7'd1;

  assign related = (held_t0[12:6] == head)
                || ((held_t0[12:6] == head_before) && (held_t0[5:0] >= cand.t0abs[5:0]))
                || ((held_t0[12:6] == head_after) && (held_t0[5:0] <= cand.t0abs[5:0]));

  assign better = (cand.quality == 2'd2) && !held_quad;

  // DECISION
  logic       new_hold;   // empty, or sent and unrelated: next serial
  logic       renew;      // sent and related, better: replace
  logic       take;       // holding and related, better: same slot
  logic [3:0] next_serial;

  assign new_hold    = cand.valid && (held_empty || (held_sent && !related));
  assign renew       = cand.valid && held_sent && related && better;
  assign take        = cand.valid && !held_empty && !held_sent && related && better;
  assign next_serial = held_serial + 4'd1;

  // TABLE WRITE
  logic [GROUPS-1:0] fresh;
  logic [GROUPS-1:0] reload;    // fresh or renewed: holds again with a new slot
  logic [GROUPS-1:0] write;

  assign fresh  = arrive & (empty_now | (sent_now & {GROUPS{!related}}));
  assign reload = fresh | (arrive & sent_now & {GROUPS{related && better}});
  assign write  = fresh | (arrive & ~empty_now & {GROUPS{related && better}});

  for (genvar g = 0; g < GROUPS; g++) begin : g_entry
    logic        holding_q;
    logic        sent_q;
    logic [4:0]  count_q;
    logic [3:0]  serial_q;
    logic [12:0] time_zero_q;
    logic        quad_q;
    logic        entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write[g]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      time_zero_q <= cand.t0abs;
      quad_q      <= (cand.quality == 2'd2);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        holding_q <= 1'b0;
        sent_q    <= 1'b0;
        count_q   <= 5'd0;
        serial_q  <= 4'd0;
      end else if (reload[g]) begin
        holding_q <= 1'b1;
        sent_q    <= 1'b0;
        count_q   <= HOLD_LOAD;
        if (fresh[g]) begin
          serial_q <= next_serial;
        end
      end else if (ready[g]) begin
        holding_q <= 1'b0;
        sent_q    <= 1'b1;
        count_q   <= LIFE_LOAD;
      end else if (count_q != 5'd0) begin
        count_q <= count_q - 5'd1;
        if (sent_q && (count_q == 5'd1)) begin
          sent_q <= 1'b0;
        end
      end
    end

    assign holding[g]   = holding_q;
    assign sent[g]      = sent_q;
    assign count[g]     = count_q;
    assign serial[g]    = serial_q;
    assign time_zero[g] = time_zero_q;
    assign quad_held[g] = quad_q;
  end

  // SLOTS
  // A new or renewed candidate goes to slot number phase, which the entry written
  // three cycles ago leaves in this cycle. A better one for a holding entry replaces
  // that entry's candidate in slot (phase + hold count) modulo 3.
  typedef struct packed {
    logic               replace;
    logic [3:0]         group;
    logic [3:0]         serial;
  } header_t;

  typedef struct packed {
    logic [1:0]         quality;
    logic [12:0]        t0abs;
    logic signed [13:0] pos;
    logic signed [11:0] slope;
    logic signed [10:0] beta;
    logic [1:0]         layer;
    logic               sigma;
  } body_t;

  logic [1:0] take_slot;
  logic [2:0] body_write;
  logic [2:0] header_write;
  header_t    header     [3];
  body_t      body       [3];
  header_t    new_header;
  body_t      new_body;

  always_comb begin
    case (3'(phase) + 3'(held_age))
      3'd1, 3'd4: take_slot = 2'd1;
      3'd2:       take_slot = 2'd2;
      default:    take_slot = 2'd0;
    endcase
  end

  assign new_header.replace = renew;
  assign new_header.group   = cand.group;
  assign new_header.serial  = new_hold ? next_serial : held_serial;

  assign new_body.quality = cand.quality;
  assign new_body.t0abs   = cand.t0abs;
  assign new_body.pos     = cand.pos;
  assign new_body.slope   = cand.slope;
  assign new_body.beta    = cand.beta;
  assign new_body.layer   = cand.layer;
  assign new_body.sigma   = cand.sigma;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    header_t header_q;
    body_t   body_q;
    logic    header_clk;
    logic    body_clk;

    assign header_write[s] = (new_hold || renew) && (phase == 2'(s));
    assign body_write[s]   = header_write[s] || (take && (take_slot == 2'(s)));

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_write[s]),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    clock_gate u_body_gate (
      .clk         (clk),
      .enable      (body_write[s]),
      .test_enable (scan_en),
      .gated_clk   (body_clk)
    );

    always_ff @(posedge header_clk) begin
      header_q <= new_header;
    end

    always_ff @(posedge body_clk) begin
      body_q <= new_body;
    end

    assign header[s] = header_q;
    assign body[s]   = body_q;
  end

  // OUTPUT REGISTER
  header_t sending_header;
  body_t   sending_body;
  logic    output_clk;

  always_comb begin
    case (phase)
      2'd0:    {sending_header, sending_body} = {header[0], body[0]};
      2'd1:    {sending_header, sending_body} = {header[1], body[1]};
      default: {sending_header, sending_body} = {header[2], body[2]};
    endcase
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (emitting),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cand_data <= {sending_body.quality, sending_header.replace, sending_header.group,
                  sending_header.serial, sending_body.t0abs, sending_body.pos, sending_body.slope,
                  sending_body.beta, sending_body.layer, sending_body.sigma};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid           <= 1'b0;
      stat_cand_suppressed <= 1'b0;
    end else begin
      cand_valid           <= emitting;
      stat_cand_suppressed <= cand.valid && !(new_hold || renew || take);
    end
  end

  assign stat_cand_emitted = cand_valid;

endmodule
