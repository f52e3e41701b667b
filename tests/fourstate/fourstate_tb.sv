// stc four-state reset test
`timescale 1ns/1ps

module fourstate_tb;

  // Clocks and reset, from the interface
  localparam real CORE_PERIOD_NS = 7.234;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real CFG_OFFSET_NS = 3.1;
  localparam real RESET_MIN_NS = 100.0;
  // Before the first clock edge, so that no register has been clocked
  localparam real POWER_UP_NS = 1.0;
  localparam real DRIVE_NS = 1.0;

  // Frame plan
  localparam int CLOCKS_PER_CHIP = 36;
  localparam int CLOCKS_PER_FRAME = 576;
  localparam int CFG_TIMEOUT = 200;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FRAME = 8'h03;
  localparam logic [7:0] REG_TRAIN = 8'h07;
  localparam logic [7:0] REG_SYM_COUNT = 8'h0A;
  localparam logic [7:0] REG_LOOP_LAT = 8'h0C;
  localparam logic [7:0] REG_SLOT = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h5354_4301;

  // Checked outputs: the handshake and scan outputs, then the data qualified by them
  localparam int OUT_CODE_READY = 0;
  localparam int OUT_SYM_VALID = 1;
  localparam int OUT_CFG_ACK = 2;
  localparam int OUT_SCAN_OUT = 3;
  localparam int OUT_SYM_DATA = 4;
  localparam int OUT_SYM_USER = 5;
  localparam int OUT_CFG_RDATA = 6;
  localparam int OUTPUTS = 7;

  // Ports, every input at a known level from time 0
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] chip_data = 64'd0;
  logic chip_strobe = 1'b0;
  logic [31:0] code_data = 32'd0;
  logic code_valid = 1'b0;
  wire code_ready;
  wire [31:0] sym_data;
  wire [3:0] sym_user;
  wire sym_valid;
  logic sym_ready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = 8'd0;
  logic [31:0] cfg_wdata = 32'd0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  stc dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_n       (rst_n),
    .chip_data   (chip_data),
    .chip_strobe (chip_strobe),
    .code_data   (code_data),
    .code_valid  (code_valid),
    .code_ready  (code_ready),
    .sym_data    (sym_data),
    .sym_user    (sym_user),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  int frames = 16;
  int users = 2;
  bit in_reset = 1'b0;
  bit checking = 1'b0;
  bit released = 1'b0;
  bit traffic_on = 1'b0;
  longint edges_after_reset = 0;
  longint lock_edge = -1;
  int sym_transfers = 0;
  int sym_nonzero = 0;
  int cfg_reads = 0;
  int errors = 0;
  logic [31:0] chip_state = 32'h1;
  logic [31:0] code_state = 32'h2;

  // Per-output tallies
  string out_name [0:OUTPUTS-1];
  longint samples [0:OUTPUTS-1];
  longint unknown_in_reset [0:OUTPUTS-1];
  longint unknown_after [0:OUTPUTS-1];
  real first_unknown_ns [0:OUTPUTS-1];

  initial begin
    out_name[OUT_CODE_READY] = "code_ready";
    out_name[OUT_SYM_VALID] = "sym_valid";
    out_name[OUT_CFG_ACK] = "cfg_ack";
    out_name[OUT_SCAN_OUT] = "scan_out";
    out_name[OUT_SYM_DATA] = "sym_data while sym_valid";
    out_name[OUT_SYM_USER] = "sym_user while sym_valid";
    out_name[OUT_CFG_RDATA] = "cfg_rdata while read ack";
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown_in_reset[i] = 0;
      unknown_after[i] = 0;
      first_unknown_ns[i] = -1.0;
    end
  end

  // Galois LFSR step, for known but varied input words
  function automatic logic [31:0] next_word(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0001 : 32'd0);
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin : core_clock
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin : cfg_clock
    #(CFG_OFFSET_NS);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk_core) begin
    if (released) edges_after_reset <= edges_after_reset + 1;
  end

  // ------------------------------------------------------------------
  // X and Z checks, at both edges of both clocks
  // ------------------------------------------------------------------

  task automatic tally(input int index, input bit unknown);
    samples[index] = samples[index] + 1;
    if (unknown) begin
      if (in_reset) unknown_in_reset[index] = unknown_in_reset[index] + 1;
      else unknown_after[index] = unknown_after[index] + 1;
      if (first_unknown_ns[index] < 0.0) begin
        first_unknown_ns[index] = $realtime;
        $display("ERROR: %s unknown at %0.3f ns (%s)", out_name[index], $realtime,
                 in_reset ? "in reset" : "after reset");
      end
    end
  endtask

  task automatic check_outputs();
    tally(OUT_CODE_READY, $isunknown(code_ready));
    tally(OUT_SYM_VALID, $isunknown(sym_valid));
    tally(OUT_CFG_ACK, $isunknown(cfg_ack));
    tally(OUT_SCAN_OUT, $isunknown(scan_out));
    if (sym_valid === 1'b1) begin
      tally(OUT_SYM_DATA, $isunknown(sym_data));
      tally(OUT_SYM_USER, $isunknown(sym_user));
    end
    if (cfg_ack === 1'b1 && cfg_we === 1'b0) tally(OUT_CFG_RDATA, $isunknown(cfg_rdata));
  endtask

  always @(clk_core or clk_cfg) begin
    if (checking) check_outputs();
  end

  // Count soft symbols at their transfers
  always @(posedge clk_core) begin
    if (checking && sym_valid === 1'b1 && sym_ready === 1'b1) begin
      sym_transfers = sym_transfers + 1;
      if (sym_data !== 32'd0) begin
        sym_nonzero = sym_nonzero + 1;
        $display("soft symbol of user %0d: %08h, core edge %0d after reset", sym_user, sym_data, edges_after_reset);
      end
    end
  end

  // ------------------------------------------------------------------
  // Chip samples and code words after reset
  // ------------------------------------------------------------------

  // Strobe every 36 clocks, new samples with each strobe
  initial begin : chips
    int clock_in_chip;
    wait (traffic_on);
    clock_in_chip = 0;
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      if (clock_in_chip == 0) begin
        if (lock_edge < 0) lock_edge = edges_after_reset + 1;
        chip_strobe = 1'b1;
        chip_state = next_word(next_word(chip_state));
        chip_data = {chip_state, next_word(chip_state)};
      end else begin
        chip_strobe = 1'b0;
      end
      clock_in_chip = (clock_in_chip + 1) % CLOCKS_PER_CHIP;
    end
  end

  // Code generator always ready to send: a new word after each transfer
  initial begin : codes
    bit taken;
    wait (traffic_on);
    code_valid = 1'b1;
    code_data = code_state;
    forever begin
      @(posedge clk_core);
      taken = code_valid === 1'b1 && code_ready === 1'b1;
      #(DRIVE_NS);
      if (taken) begin
        code_state = next_word(code_state);
        code_data = code_state;
      end
    end
  end

  // ------------------------------------------------------------------
  // Register port, 4-phase on clk_cfg
  // ------------------------------------------------------------------

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge clk_cfg);
    #(DRIVE_NS);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      $display("ERROR: no cfg_ack for address %02h after %0d clk_cfg cycles (cfg_ack = %b)", address, waited, cfg_ack);
      errors++;
    end
    read_data = cfg_rdata;
    #(DRIVE_NS);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      $display("ERROR: cfg_ack did not fall for address %02h (cfg_ack = %b)", address, cfg_ack);
      errors++;
    end
    if (!write) cfg_reads++;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin : stimulus
    logic [31:0] value;
    logic [31:0] reported_frame;
    real reset_start_ns;
    if ($value$plusargs("frames=%d", frames)) begin
    end
    if ($value$plusargs("users=%d", users)) begin
    end
    $display("four-state run: rst_n low for %0.1f ns, then %0d frames after the lock with %0d users enabled",
             RESET_MIN_NS, frames, users);

    // Power up with every register unknown, then reset of the minimum length
    #(POWER_UP_NS);
    rst_n = 1'b0;
    reset_start_ns = $realtime;
    in_reset = 1'b1;
    @(posedge clk_core);
    checking = 1'b1;
    $display("rst_n low at %0.3f ns; checks on from %0.3f ns", reset_start_ns, $realtime);

    // Read ID, requested during reset, served after release
    fork
      begin
        #(reset_start_ns + RESET_MIN_NS - $realtime);
        rst_n = 1'b1;
        in_reset = 1'b0;
        released = 1'b1;
        $display("rst_n high at %0.3f ns", $realtime);
      end
      begin
        #(RESET_MIN_NS / 2.0);
        cfg_access(1'b0, REG_ID, 32'd0, value);
      end
    join
    if (value !== ID_VALUE) begin
      $display("ERROR: ID reads %08h, expected %08h", value, ID_VALUE);
      errors++;
    end
    $display("ID %08h at %0.3f ns", value, $realtime);

    // Traffic, decision-directed updates from the first symbol. Users 0 and 1 use both lanes, and
    // the others stay disabled to keep the run short: Icarus takes seconds for each update.
    traffic_on = 1'b1;
    cfg_write(REG_TRAIN, 32'd0);
    for (int e = 0; e < 2 * users; e++) begin
      cfg_write(REG_SLOT + e, 32'h8000_0000 | ((e * 7) % 225));
    end
    $display("registers written at %0.3f ns (core edge %0d after reset)", $realtime, edges_after_reset);

    // Run the frames after the lock and four chip periods more, polling the live registers.
    // Frame 15 gives the first symbols from weights 0, and frame 16 the first from updated weights.
    reported_frame = 0;
    while (edges_after_reset < lock_edge + longint'(frames) * CLOCKS_PER_FRAME + 4 * CLOCKS_PER_CHIP) begin
      cfg_access(1'b0, REG_STATUS, 32'd0, value);
      cfg_access(1'b0, REG_FRAME, 32'd0, value);
      if (value != reported_frame && value % 4 == 0) begin
        $display("frame %0d at core edge %0d after reset, %0d soft symbols", value, edges_after_reset, sym_transfers);
        reported_frame = value;
      end
      cfg_access(1'b0, REG_LOOP_LAT, 32'd0, value);
      cfg_access(1'b0, REG_SYM_COUNT, 32'd0, value);
    end
    finish_run();
  end

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  task automatic finish_run();
    bit failed;
    failed = errors != 0;
    $display("");
    $display("%-26s %10s %14s %16s  %s", "output", "samples", "X/Z in reset", "X/Z after reset", "verdict");
    for (int i = 0; i < OUTPUTS; i++) begin
      bit bad;
      bad = unknown_in_reset[i] != 0 || unknown_after[i] != 0 || samples[i] == 0;
      if (bad) failed = 1'b1;
      $display("%-26s %10d %14d %16d  %s", out_name[i], samples[i], unknown_in_reset[i], unknown_after[i],
               bad ? (samples[i] == 0 ? "FAIL (never sampled)" : "FAIL") : "pass");
    end
    $display("%0d core edges after reset, %0d soft symbols (%0d non-zero), %0d register reads",
             edges_after_reset, sym_transfers, sym_nonzero, cfg_reads);
    if (sym_nonzero == 0) begin
      $display("ERROR: no non-zero soft symbol: the data check saw only erasures");
      failed = 1'b1;
    end
    if (failed) begin
      $display("FOURSTATE FAIL");
      $fatal(1, "four-state check failed");
    end
    $display("FOURSTATE PASS");
    $finish;
  endtask

  // Watchdog: the run's frames and four more
  initial begin : watchdog
    int watchdog_frames;
    watchdog_frames = frames;
    if ($value$plusargs("frames=%d", watchdog_frames)) begin
    end
    #(POWER_UP_NS + RESET_MIN_NS + CORE_PERIOD_NS * CLOCKS_PER_FRAME * (watchdog_frames + 4));
    $display("ERROR: watchdog expired at %0.3f ns", $realtime);
    $display("FOURSTATE FAIL");
    $fatal(1, "watchdog");
  end

endmodule
