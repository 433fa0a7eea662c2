// Four-state start of rugao_tpg with both resets at their minimum lengths, then idle, hits and register reads.
`timescale 1ns/1ps

module four_state_top_tb;

  // TIMING
  localparam realtime CLK_PERIOD    = 8.316ns;
  localparam realtime HCLK_PERIOD   = 24.95ns;
  localparam realtime RESET_LENGTH  = 12 * HCLK_PERIOD;   // rst_n minimum
  localparam realtime HRESET_LENGTH = 2 * HCLK_PERIOD;    // hresetn minimum
  localparam realtime DRIVE_DELAY   = 1ns;
  localparam realtime SAMPLE_LEAD   = 0.25ns;

  // STIMULUS
  localparam int IDLE_CYCLES  = 300;
  localparam int BURST_CYCLES = 300;
  localparam int DRAIN_CYCLES = 400;
  localparam int LEAD_CYCLES  = 4;        // stream lines played before the first hit_bc0
  localparam int MAX_LINES    = 131072;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        hit_valid [4];
  logic [31:0] hit_data [4];
  logic        hit_bc0;
  logic        seg_valid;
  logic        seg_first;
  logic [63:0] seg_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rugao_tpg dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit0_valid    (hit_valid[0]),
    .hit0_data     (hit_data[0]),
    .hit1_valid    (hit_valid[1]),
    .hit1_data     (hit_data[1]),
    .hit2_valid    (hit_valid[2]),
    .hit2_data     (hit_data[2]),
    .hit3_valid    (hit_valid[3]),
    .hit3_data     (hit_data[3]),
    .hit_bc0       (hit_bc0),
    .seg_valid     (seg_valid),
    .seg_first     (seg_first),
    .seg_data      (seg_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // OUTPUT CHECKS
  // Each output is sampled just before every rising edge of its clock. Unknown samples count
  // as failures once its reset has been low for the minimum length.
  localparam int OUTPUTS = 5;
  string       output_name [OUTPUTS] = '{"seg_valid", "seg_first", "scan_out", "ahb_hreadyout", "ahb_hresp"};
  realtime     armed_at [OUTPUTS] = '{RESET_LENGTH, RESET_LENGTH, RESET_LENGTH, HRESET_LENGTH, HRESET_LENGTH};
  int          samples [OUTPUTS];
  int          unknown [OUTPUTS];
  realtime     first_known [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  int          data_unknown [2];     // seg_data in any cycle, ahb_hrdata at the end of a read
  int          segments;
  logic        ready_sampled;
  logic        resp_sampled;
  logic [31:0] rdata_sampled;

  function automatic void sample(int index, logic [7:0] value);
    if ($isunknown(value)) begin
      if ($realtime >= armed_at[index]) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
      first_known[index] = -1;
    end else if (first_known[index] < 0) begin
      first_known[index] = $realtime;
    end
    if ($realtime >= armed_at[index]) samples[index]++;
  endfunction

  initial begin
    foreach (samples[index]) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_known[index] = -1;
      first_unknown[index] = -1;
    end
    data_unknown = '{0, 0};
    segments = 0;
  end

  always @(posedge clk) begin
    #(CLK_PERIOD - SAMPLE_LEAD);
    sample(0, {7'b0, seg_valid});
    sample(1, {7'b0, seg_first});
    sample(2, scan_out);
    if ($realtime >= RESET_LENGTH && $isunknown(seg_data)) data_unknown[0]++;
    if (seg_valid === 1'b1) segments++;
  end

  always @(posedge hclk) begin
    #(HCLK_PERIOD - SAMPLE_LEAD);
    sample(3, {7'b0, ahb_hreadyout});
    sample(4, {7'b0, ahb_hresp});
    ready_sampled = ahb_hreadyout;
    resp_sampled = ahb_hresp;
    rdata_sampled = ahb_hrdata;
  end

  // HIT STREAM
  logic [135:0] stream [MAX_LINES];
  int           lines;
  int           first_bc0;

  task automatic load_stream();
    string path;
    int handle;
    if (!$value$plusargs("stim=%s", path)) $fatal(1, "no +stim=<stim.hex>");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot read %s", path);
    $fclose(handle);
    foreach (stream[line]) stream[line] = {2'b11, 134'b0};
    $readmemh(path, stream);
    lines = 0;
    while (lines < MAX_LINES && stream[lines][135:134] == 2'b00) lines++;
    first_bc0 = -1;
    for (int line = 0; line < lines && first_bc0 < 0; line++)
      if (stream[line][132]) first_bc0 = line;
    if (first_bc0 < 0) $fatal(1, "%s holds no hit_bc0", path);
  endtask

  // AHB-LITE MANAGER
  // Transfers start at a drive point and see the bus as it was sampled before each edge.
  logic [11:0] register_list [12] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h030,
                                      12'h040, 12'h080, 12'h098, 12'h0A4, 12'h0A8};
  int   reads;
  int   errors;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = HSIZE_WORD;
  endtask

  task automatic next_drive_point();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    int waited = 0;
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = HSIZE_WORD;
    do next_drive_point(); while (ready_sampled !== 1'b1 && ++waited < 40);
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'h0;
    waited = 0;
    do next_drive_point(); while (ready_sampled !== 1'b1 && ++waited < 40);
    if (ready_sampled !== 1'b1 || resp_sampled !== 1'b0) errors++;
    if (!write) reads++;
    if (!write && $isunknown(rdata_sampled)) data_unknown[1]++;
  endtask

  task automatic register_reads();
    next_drive_point();
    ahb_transfer(1'b1, 12'h004, 32'h1);
    foreach (register_list[index]) ahb_transfer(1'b0, register_list[index], 32'h0);
  endtask

  // SEQUENCE
  // Resets assert at time 0, so the asynchronous clears see a falling edge from the unknown start.
  initial begin
    rst_n = 1'bx;
    hresetn = 1'bx;
    #0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hit_bc0 = 1'b0;
    foreach (hit_valid[port]) begin
      hit_valid[port] = 1'b0;
      hit_data[port] = '0;
    end
    ahb_idle();
    ahb_hwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reads = 0;
    errors = 0;
    load_stream();
  end

  initial begin
    #(HRESET_LENGTH);
    hresetn = 1'b1;
  end

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
  end

  initial begin
    int line;
    #(RESET_LENGTH);
    repeat (IDLE_CYCLES) @(posedge clk);
    fork
      register_reads();
      begin
        for (int cycle = 0; cycle < BURST_CYCLES; cycle++) begin
          #(DRIVE_DELAY);
          line = first_bc0 - LEAD_CYCLES + cycle;
          hit_bc0 = line >= 0 && line < lines ? stream[line][132] : 1'b0;
          foreach (hit_valid[port]) begin
            hit_valid[port] = line >= 0 && line < lines ? stream[line][33 * port + 32] : 1'b0;
            hit_data[port] = hit_valid[port] ? stream[line][33 * port +: 32] : 32'h0;
          end
          @(posedge clk);
        end
        #(DRIVE_DELAY);
        hit_bc0 = 1'b0;
        foreach (hit_valid[port]) begin
          hit_valid[port] = 1'b0;
          hit_data[port] = '0;
        end
      end
    join
    repeat (DRAIN_CYCLES) @(posedge clk);
    register_reads();
    repeat (4) @(posedge clk);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    string path;
    foreach (output_name[index])
      $display("OUTPUT %s samples %0d unknown %0d known_from_ns %0.3f first_unknown_ns %0.3f checked_from_ns %0.3f",
               output_name[index], samples[index], unknown[index], first_known[index], first_unknown[index],
               armed_at[index]);
    $display("DATA seg_data unknown %0d ahb_hrdata unknown %0d", data_unknown[0], data_unknown[1]);
    $display("TRAFFIC segments %0d reads %0d errors %0d", segments, reads, errors);
    $display("BURST %s", segments > 0 && reads == 2 * $size(register_list) && errors == 0 ? "ok" : "short");
    if ($value$plusargs("dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, dut);
      #(1ps);
      $dumpflush;
    end
    $display("FOUR STATE done");
  endtask

endmodule
