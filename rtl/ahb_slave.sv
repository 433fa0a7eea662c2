// AHB-Lite slave that hands each register access to the core domain by a four-phase handshake.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,      // word accesses only
  input  logic [1:0]  ahb_htrans,     // NONSEQ and SEQ alike
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        req,
  output logic [9:0]  held_addr,      // word address, haddr[11:2]
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        ack,            // clk domain
  input  logic [31:0] core_rdata,     // clk domain, stable while ack
  input  logic        core_ready      // clk domain
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // CROSSINGS FROM THE CORE
  // No reset here: after hresetn the slave must see the core's true levels at once.
  logic ack_sync;
  logic ready_sync;

  synchronizer_noreset #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (hclk),
    .d   ({ack, core_ready}),
    .q   ({ack_sync, ready_sync})
  );

  // STATE MACHINE
  // The state bits are req, hreadyout and hresp themselves, plus a flag for the first
  // data-phase cycle, so every output and the crossing req come straight from a flop.
  typedef enum logic [3:0] {
    IDLE         = 4'b0100,
    DATA         = 4'b0001,   // first data-phase cycle
    PENDING      = 4'b0000,   // waiting for the previous ack to fall
    WAITING      = 4'b1000,   // req raised
    ERROR_FIRST  = 4'b0010,
    ERROR_SECOND = 4'b0110
  } state_t;

  state_t state;
  state_t state_next;
  logic   address_phase;
  logic   serve;

  assign address_phase = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
  assign serve         = address_phase && (ahb_hsize == SIZE_WORD) && ready_sync;

  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_SECOND: begin
        if (serve) begin
          state_next = DATA;
        end else if (address_phase) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      DATA,
      PENDING: begin
        if (!ready_sync) begin
          state_next = ERROR_FIRST;
        end else if (!ack_sync) begin
          state_next = WAITING;
        end else begin
          state_next = PENDING;
        end
      end
      WAITING: begin
        if (ack_sync) begin
          state_next = IDLE;
        end else if (!ready_sync) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign req           = state[3];
  assign ahb_hreadyout = state[2];
  assign ahb_hresp     = state[1];

  // HELD ADDRESS AND DATA
  // No reset, so that a request already taken by the core completes there after a
  // fabric reset.
  logic address_clk;
  logic wdata_clk;
  logic wdata_load;

  assign wdata_load = (state == DATA) && held_write;

  clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge address_clk) begin
    held_addr  <= ahb_haddr[11:2];
    held_write <= ahb_hwrite;
  end

  always_ff @(posedge wdata_clk) begin
    held_wdata <= ahb_hwdata;
  end

  // READ DATA
  logic rdata_clk;
  logic rdata_load;

  assign rdata_load = (state == WAITING) && ack_sync && !held_write;

  clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ahb_hrdata <= core_rdata;
  end

endmodule
