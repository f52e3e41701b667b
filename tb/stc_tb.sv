// stc top-level testbench
`timescale 1ns/1ps

module stc_tb;

  // Case table sizes
  localparam int MAX_CHIPS = 65536;
  localparam int MAX_CODES = 131072;
  localparam int MAX_EXPECTED = 65536;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_LIST = 256;

  // Frame plan
  localparam int CLOCKS_PER_CHIP = 36;
  localparam int CHIPS_PER_FRAME = 16;
  localparam int CLOCKS_PER_FRAME = CLOCKS_PER_CHIP * CHIPS_PER_FRAME;
  localparam int FIRST_CODE_FRAME = 15;
  localparam int ENTRIES = 32;
  localparam int ODD_ENTRY_CLOCKS = 16;
  localparam int DIAGONAL_WORDS = 8;

  // Clocks, reset and register-port timing
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real CFG_OFFSET_NS = 3.1;
  localparam real RESET_MIN_NS = 100.0;
  localparam real EDGE_CLEARANCE_NS = 0.5;
  localparam real DRIVE_NS = 1.0;
  localparam real POWER_UP_NS = 61.0;
  localparam int CFG_TIMEOUT = 200;
  localparam int MARCH_FULL_ACCESSES = 4 * 256 * 7 + 256 * 11;
  localparam int MARCH_SHORT_ACCESSES = 4 * (256 * 3 + 18) + 256 * 4 + 28;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FRAME = 8'h03;
  localparam logic [7:0] REG_FORCE_FRAME = 8'h04;
  localparam logic [7:0] REG_K = 8'h05;
  localparam logic [7:0] REG_PILOT = 8'h06;
  localparam logic [7:0] REG_TRAIN = 8'h07;
  localparam logic [7:0] REG_INIT_DIAG = 8'h08;
  localparam logic [7:0] REG_REINIT = 8'h09;
  localparam logic [7:0] REG_SYM_COUNT = 8'h0A;
  localparam logic [7:0] REG_ERASE_COUNT = 8'h0B;
  localparam logic [7:0] REG_LOOP_LAT = 8'h0C;
  localparam logic [7:0] REG_DBG_ADDR = 8'h0D;
  localparam logic [7:0] REG_DBG_HI = 8'h0E;
  localparam logic [7:0] REG_DBG_DATA = 8'h0F;
  localparam logic [31:0] ID_VALUE = 32'h5354_4301;
  localparam logic [31:0] TRAIN_RESET = 32'h0000_0008;
  localparam int STATUS_HALTED = 8;
  localparam int STATUS_LOCKED = 9;

  // HALTED timing. A register read takes its value in the clk_core cycle before the 4th clk_core edge after
  // the clk_cfg edge that samples cfg_req: two synchroniser flops, the access register, then the read
  // register. HALTED sets 8 clocks after every lane is idle, and a lane whose access reaches its SRAM at
  // edge W is idle from edge W + 1 at the earliest, so a sample at edge S shows HALTED only if S >= W + 9.
  localparam int READ_SAMPLE_EDGES = 4;
  localparam int HALTED_AFTER_ACCESS = 9;
  // A HALTED poll starts in the first clock with no factor-bank access after one with an access, or once the
  // lanes have been quiet for two chip periods (the gap between the two lanes' last vectors is one).
  localparam int PAUSE_FALLBACK = 2 * CLOCKS_PER_CHIP;
  localparam real PIN_SETTLE_NS = 0.1;
  // Latest request after a clk_cfg edge, inside the port's 10 ns input budget
  localparam real REQUEST_LATEST_NS = 9.0;

  // Register-port actions of a frame
  localparam int EV_REG = 1;
  localparam int EV_HALT = 2;
  localparam int EV_RESUME = 3;
  localparam int EV_DEBUG = 4;
  localparam int EV_REG_AT = 5;
  localparam int EV_DIAG_READ = 6;

  // A timed write is performed at its target edge or at most this many edges later, at the first clk_cfg
  // edge that reaches it
  localparam int TIMED_WRITE_SPREAD = 2;

  // Ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] chip_data = '0;
  logic chip_strobe = 1'b0;
  logic [31:0] code_data = '0;
  logic code_valid = 1'b0;
  logic code_ready;
  logic [31:0] sym_data;
  logic [3:0] sym_user;
  logic sym_valid;
  logic sym_ready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // Run options
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  bit verbose = 1'b0;
  real period_ns = 7.234;
  real core_high_ns = 3.617;
  real core_low_ns = 3.617;
  bit options_read = 1'b0;
  logic [31:0] random_state = 32'h1;
  int error_count = 0;
  int max_errors = 10;

  // Case tables
  logic [63:0] chips [0:MAX_CHIPS-1];
  logic [31:0] codes [0:MAX_CODES-1];
  bit strobe_missing [0:MAX_CHIPS-1];
  int silent_first [0:MAX_LIST-1];
  int silent_count [0:MAX_LIST-1];
  int silent_after [0:MAX_LIST-1];
  int n_silent = 0;
  int n_chips = 0;
  int n_codes = 0;
  int n_frames = 0;
  int early_chip [0:MAX_LIST-1];
  int early_clocks [0:MAX_LIST-1];
  int n_early = 0;
  int window_from [0:MAX_LIST-1];
  int window_to [0:MAX_LIST-1];
  int n_windows = 0;
  int ev_kind [0:MAX_EVENTS-1];
  int ev_frame [0:MAX_EVENTS-1];
  logic [7:0] ev_addr [0:MAX_EVENTS-1];
  logic [31:0] ev_value [0:MAX_EVENTS-1];
  int ev_chip [0:MAX_EVENTS-1];
  int ev_clock [0:MAX_EVENTS-1];
  int n_events = 0;
  int last_disturb_frame = -1;
  bit halt_before_lock = 1'b0;
  int exp_frame [0:MAX_EXPECTED-1];
  logic [3:0] exp_user [0:MAX_EXPECTED-1];
  logic [31:0] exp_data [0:MAX_EXPECTED-1];
  bit exp_optional [0:MAX_EXPECTED-1];
  int n_expected = 0;
  int n_optional = 0;
  logic [31:0] exp_status = '0;
  int exp_symbols = -1;
  int exp_erasures = -1;
  bit have_status = 1'b0;
  int diag_frame [0:MAX_EXPECTED-1];
  int diag_user [0:MAX_EXPECTED-1];
  int diag_entry [0:MAX_EXPECTED-1];
  logic [31:0] diag_data [0:MAX_EXPECTED-1];
  int n_diag = 0;
  int diag_checked = 0;

  // Core time: at a clk_core edge, cyc is the index of that edge
  longint cyc = 0;
  longint lock_cyc = -1;
  longint run_deadline = -1;
  bit traffic_on = 1'b0;
  int case_gen = 0;
  int code_index = 0;

  // Symbol checking state
  bit monitor_on = 1'b0;
  int exp_ptr = 0;
  int req_ptr = 0;
  int received = 0;
  int received_zero = 0;
  int dropped = 0;
  int dropped_zero = 0;
  bit hold_pending = 1'b0;
  logic [31:0] held_data = '0;
  logic [3:0] held_user = '0;
  longint stall_clocks = 0;
  int steady_from = 0;
  int steady_to = 0;
  int steady_symbols = 0;
  int progress_frame = 0;

  // Register port state
  bit cfg_busy = 1'b0;
  logic [10:0] debug_select = '0;
  real cfg_done_time = -1.0;
  logic [31:0] shadow [0:255];
  logic [31:0] readback_mask [0:255];
  int last_force_frame = 0;
  bit force_known = 1'b1;

  // HALTED samples: clk_core edge that takes the value of the current read, the first sample of the current
  // halt that showed HALTED, and the last one that showed it clear (-1: none). A halt is watched while
  // CTRL.HALT was last written 1; after a resume is written, the lanes start again at its boundary.
  bit halt_written = 1'b0;
  longint read_sample_edge = -1;
  longint halt_seen_edge = -1;
  longint halt_clear_edge = -1;

  // Reset observation
  bit reset_seen = 1'b0;
  int core_since_release = 0;
  bit pulse_done = 1'b0;
  int cfg_since_release = 0;
  logic cfg_req_seen = 1'b0;
  logic cfg_ack_seen = 1'b0;

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  function automatic void fatal(input string message);
    error_count = error_count + 1;
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void error(input string message);
    error_count = error_count + 1;
    $display("ERROR: %s (t = %0.3f ns)", message, $realtime);
    if (error_count >= max_errors) fatal("too many errors");
  endfunction

  // Upper half of a linear congruential step: its low bits repeat too soon
  function automatic logic [31:0] next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return {16'd0, random_state[31:16]};
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin : core_clock
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    period_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0;
    core_high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    options_read = 1'b1;
    forever begin
      #(core_low_ns);
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  // Odd start offset keeps the two clocks apart
  initial begin : cfg_clock
    #(CFG_OFFSET_NS);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk_core) cyc <= cyc + 1;

  // Distance of a time from the nearest rising edge of either clock
  function automatic real edge_distance(input real t, input real first, input real period);
    real x;
    x = t - first;
    x = x - period * $floor(x / period);
    if (period - x < x) x = period - x;
    return x;
  endfunction

  function automatic bit clear_of_edges(input real t);
    return edge_distance(t, core_low_ns, period_ns) >= EDGE_CLEARANCE_NS &&
           edge_distance(t, CFG_OFFSET_NS, CFG_PERIOD_NS) >= EDGE_CLEARANCE_NS;
  endfunction

  // Delay from now at which a reset of the minimum length starts and ends clear of every edge
  function automatic real reset_delay(input real nominal);
    real d;
    d = nominal;
    while (!(clear_of_edges($realtime + d) && clear_of_edges($realtime + d + RESET_MIN_NS)))
      d = d + 0.37;
    return d;
  endfunction

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  function automatic string trim(input string s);
    int first;
    int last;
    first = 0;
    last = s.len() - 1;
    while (first <= last && (s[first] == " " || s[first] == "\t")) first++;
    while (last >= first && (s[last] == " " || s[last] == "\t" || s[last] == "\n" || s[last] == "\r")) last--;
    if (last < first) return "";
    return s.substr(first, last);
  endfunction

  function automatic bit skip_line(input string s);
    if (s.len() == 0) return 1'b1;
    if (s[0] == "#") return 1'b1;
    if (s.len() >= 2 && s[0] == "/" && s[1] == "/") return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] parse_hex(input string s);
    logic [31:0] v;
    int r;
    if (s.len() > 2 && s[0] == "0" && (s[1] == "x" || s[1] == "X")) s = s.substr(2, s.len() - 1);
    v = '0;
    r = $sscanf(s, "%h", v);
    if (r != 1) fatal($sformatf("not a hexadecimal number: '%s'", s));
    return v;
  endfunction

  function automatic string case_file(input string leaf);
    return {case_root, "/", case_name, "/", leaf};
  endfunction

  task automatic load_chips();
    int fd;
    int r;
    string line;
    logic [63:0] v;
    fd = $fopen(case_file("chips.hex"), "r");
    if (fd == 0) fatal({"cannot read ", case_file("chips.hex")});
    n_chips = 0;
    while ($fgets(line, fd) > 0) begin
      line = trim(line);
      if (skip_line(line)) continue;
      r = $sscanf(line, "%h", v);
      if (r != 1) fatal({"chips.hex: bad line '", line, "'"});
      if (n_chips >= MAX_CHIPS) fatal("chips.hex: too many chips");
      chips[n_chips] = v;
      n_chips++;
    end
    $fclose(fd);
  endtask

  task automatic load_codes();
    int fd;
    int r;
    string line;
    logic [31:0] v;
    fd = $fopen(case_file("codes.hex"), "r");
    if (fd == 0) fatal({"cannot read ", case_file("codes.hex")});
    n_codes = 0;
    while ($fgets(line, fd) > 0) begin
      line = trim(line);
      if (skip_line(line)) continue;
      r = $sscanf(line, "%h", v);
      if (r != 1) fatal({"codes.hex: bad line '", line, "'"});
      if (n_codes >= MAX_CODES) fatal("codes.hex: too many code words");
      codes[n_codes] = v;
      n_codes++;
    end
    $fclose(fd);
  endtask

  task automatic add_action(input int kind, input int frame, input logic [7:0] addr, input logic [31:0] value,
                            input int chip = 0, input int clock = 0);
    int i;
    if (n_events >= MAX_EVENTS) fatal("events.txt: too many events");

    // Keep frame order, and file order within a frame
    i = n_events;
    while (i > 0 && ev_frame[i - 1] > frame) begin
      ev_kind[i] = ev_kind[i - 1];
      ev_frame[i] = ev_frame[i - 1];
      ev_addr[i] = ev_addr[i - 1];
      ev_value[i] = ev_value[i - 1];
      ev_chip[i] = ev_chip[i - 1];
      ev_clock[i] = ev_clock[i - 1];
      i--;
    end
    ev_kind[i] = kind;
    ev_frame[i] = frame;
    ev_addr[i] = addr;
    ev_value[i] = value;
    ev_chip[i] = chip;
    ev_clock[i] = clock;
    n_events++;
  endtask

  task automatic load_events();
    int fd;
    int r;
    int a;
    int b;
    int c;
    int d;
    string line;
    string word;
    string addr_text;
    string value_text;
    fd = $fopen(case_file("events.txt"), "r");
    if (fd == 0) fatal({"cannot read ", case_file("events.txt")});

    // Gate-level runs fill uninitialised bench variables, so every table starts cleared
    for (int n = 0; n < MAX_CHIPS; n++) strobe_missing[n] = 1'b0;
    n_silent = 0;
    n_events = 0;
    halt_before_lock = 1'b0;
    last_disturb_frame = -1;
    n_early = 0;
    n_windows = 0;
    while ($fgets(line, fd) > 0) begin
      line = trim(line);
      if (skip_line(line)) continue;
      r = $sscanf(line, "%s", word);
      if (word == "frames") begin
        r = $sscanf(line, "%s %d", word, n_frames);
        if (r != 2) fatal({"events.txt: bad line '", line, "'"});
      end else if (word == "reg") begin
        r = $sscanf(line, "%s %d %s %s", word, a, addr_text, value_text);
        if (r != 4) fatal({"events.txt: bad line '", line, "'"});
        add_action(EV_REG, a, parse_hex(addr_text), parse_hex(value_text));
      end else if (word == "halt_before_lock") begin
        halt_before_lock = 1'b1;
      end else if (word == "halt" || word == "resume" || word == "debug_test") begin
        r = $sscanf(line, "%s %d", word, a);
        if (r != 2) fatal({"events.txt: bad line '", line, "'"});
        add_action(word == "halt" ? EV_HALT : word == "resume" ? EV_RESUME : EV_DEBUG, a, '0, '0);
        if (a > last_disturb_frame) last_disturb_frame = a;
      end else if (word == "strobe_missing") begin
        r = $sscanf(line, "%s %d", word, a);
        if (r != 2 || a < 1 || a >= MAX_CHIPS) fatal({"events.txt: bad line '", line, "'"});
        strobe_missing[a] = 1'b1;
      end else if (word == "strobe_early") begin
        r = $sscanf(line, "%s %d %d", word, a, b);
        if (r != 3 || a < 1 || b < 1 || b >= CLOCKS_PER_CHIP || n_early >= MAX_LIST)
          fatal({"events.txt: bad line '", line, "'"});
        early_chip[n_early] = a;
        early_clocks[n_early] = b;
        n_early++;
      end else if (word == "code_late" || word == "code_silent") begin
        // A late word is offered again at the sampling edge of the next chip period's even entry, so it
        // arrives as that entry underruns; a silence of N entries from the edge after its N-th entry's
        if (word == "code_late") begin
          r = $sscanf(line, "%s %d %d", word, a, b);
          c = 3 - b % 2;
          d = 0;
          if (r == 3) r = 4;
        end else begin
          r = $sscanf(line, "%s %d %d %d", word, a, b, c);
          d = 1;
        end
        if (r != 4 || a < FIRST_CODE_FRAME || b < 0 || b >= ENTRIES || c < 1 || n_silent >= MAX_LIST)
          fatal({"events.txt: bad line '", line, "'"});
        silent_first[n_silent] = (a - FIRST_CODE_FRAME) * ENTRIES + b;
        silent_count[n_silent] = c;
        silent_after[n_silent] = d;
        n_silent++;
        if (a + (b + c) / ENTRIES > last_disturb_frame) last_disturb_frame = a + (b + c) / ENTRIES;
      end else if (word == "reg_at") begin
        r = $sscanf(line, "%s %d %d %d %s %s", word, a, c, d, addr_text, value_text);
        if (r != 6 || c < 1 || c >= CHIPS_PER_FRAME || d < 0 || d >= CLOCKS_PER_CHIP)
          fatal({"events.txt: bad line '", line, "'"});
        add_action(EV_REG_AT, a, parse_hex(addr_text), parse_hex(value_text), c, d);
      end else if (word == "diag_read") begin
        r = $sscanf(line, "%s %d %d", word, a, b);
        if (r != 3 || b < 0 || b > 15) fatal({"events.txt: bad line '", line, "'"});
        add_action(EV_DIAG_READ, a, '0, b);
      end else if (word == "ready_low") begin
        r = $sscanf(line, "%s %d %d", word, a, b);
        if (r != 3 || b <= a || n_windows >= MAX_LIST) fatal({"events.txt: bad line '", line, "'"});
        window_from[n_windows] = a;
        window_to[n_windows] = b;
        n_windows++;
        if (b > last_disturb_frame) last_disturb_frame = b;
      end else begin
        fatal({"events.txt: unknown event '", line, "'"});
      end
    end
    $fclose(fd);
    if (n_frames <= FIRST_CODE_FRAME + 1) fatal("events.txt: no 'frames N' line, or too few frames");
    if (n_events > 0 && ev_frame[n_events - 1] >= n_frames) fatal("events.txt: event after the last frame");
  endtask

  task automatic load_expected();
    int fd;
    int r;
    int f;
    int u;
    logic [31:0] d;
    string line;
    string word;
    fd = $fopen(case_file("expected.txt"), "r");
    if (fd == 0) fatal({"cannot read ", case_file("expected.txt")});
    n_expected = 0;
    n_optional = 0;
    n_diag = 0;
    diag_checked = 0;
    have_status = 1'b0;
    exp_symbols = -1;
    exp_erasures = -1;
    while ($fgets(line, fd) > 0) begin
      line = trim(line);
      if (skip_line(line)) continue;
      r = $sscanf(line, "%s", word);
      if (word == "status") begin
        r = $sscanf(line, "%s %h", word, exp_status);
        have_status = 1'b1;
      end else if (word == "symbols") begin
        r = $sscanf(line, "%s %d", word, exp_symbols);
      end else if (word == "erasures") begin
        r = $sscanf(line, "%s %d", word, exp_erasures);
      end else if (word == "diag") begin
        if (n_diag >= MAX_EXPECTED) fatal("expected.txt: too many diag lines");
        r = $sscanf(line, "%s %d %d %d %h", word, diag_frame[n_diag], diag_user[n_diag], diag_entry[n_diag],
                    diag_data[n_diag]);
        if (r != 5 || diag_entry[n_diag] < 0 || diag_entry[n_diag] > 35) fatal({"expected.txt: bad line '", line, "'"});
        n_diag++;
      end else begin
        r = $sscanf(line, "%d %d %h", f, u, d);
        if (r != 3 || u < 0 || u > 15) fatal({"expected.txt: bad line '", line, "'"});
        if (n_expected >= MAX_EXPECTED) fatal("expected.txt: too many symbols");
        if (f < FIRST_CODE_FRAME || f >= n_frames) fatal({"expected.txt: symbol outside the run: '", line, "'"});
        exp_frame[n_expected] = f;
        exp_user[n_expected] = u[3:0];
        exp_data[n_expected] = d;
        exp_optional[n_expected] = line[line.len() - 1] == "?";
        if (exp_optional[n_expected]) n_optional++;
        n_expected++;
      end
    end
    $fclose(fd);
    if (!have_status || exp_symbols < 0 || exp_erasures < 0)
      fatal("expected.txt: missing 'status', 'symbols' or 'erasures' line");
    if (exp_symbols != n_expected)
      fatal($sformatf("expected.txt: 'symbols %0d' but %0d symbol lines", exp_symbols, n_expected));
  endtask

  task automatic load_case();
    load_chips();
    load_codes();
    load_events();
    load_expected();
    if (n_chips < n_frames * CHIPS_PER_FRAME)
      fatal($sformatf("chips.hex: %0d chips for %0d frames", n_chips, n_frames));
    if (n_codes < (n_frames - FIRST_CODE_FRAME) * ENTRIES)
      fatal($sformatf("codes.hex: %0d words for %0d frames", n_codes, n_frames));
    $display("case %s: %0d frames, %0d chips, %0d code words, %0d register actions, %0d symbols (%0d may be missing), status %08h",
             case_name, n_frames, n_chips, n_codes, n_events, n_expected, n_optional, exp_status);
  endtask

  // ------------------------------------------------------------------
  // Chip time
  // ------------------------------------------------------------------

  function automatic longint chip_edge(input longint n);
    return lock_cyc + n * CLOCKS_PER_CHIP;
  endfunction

  // Latest chip sampled at or before core edge k
  function automatic longint chip_at(input longint k);
    if (lock_cyc < 0 || k < lock_cyc) return -1;
    return (k - lock_cyc) / CLOCKS_PER_CHIP;
  endfunction

  // Latest clk_core edge at or before now, from the time itself
  function automatic longint edge_now();
    return longint'($floor(($realtime - core_low_ns) / period_ns + 1.0e-6));
  endfunction

  // Latest chip sampled at or before now
  function automatic longint chip_now();
    return chip_at(edge_now());
  endfunction

  function automatic logic [63:0] chip_word(input longint n);
    if (n >= 0 && n < n_chips && n < n_frames * CHIPS_PER_FRAME) return chips[n];
    return '0;
  endfunction

  function automatic bit early_strobe_at(input longint k);
    for (int i = 0; i < n_early; i++)
      if (chip_edge(early_chip[i]) - early_clocks[i] == k) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit ready_low_at(input longint chip);
    if (chip < 0) return 1'b0;
    for (int i = 0; i < n_windows; i++)
      if (chip >= window_from[i] * CHIPS_PER_FRAME && chip < window_to[i] * CHIPS_PER_FRAME) return 1'b1;
    return 1'b0;
  endfunction

  // A ready_low window that touches frames f and f + 1 lets symbols of frame f leave later
  function automatic bit window_near(input int f);
    for (int i = 0; i < n_windows; i++)
      if (window_from[i] <= f + 1 && window_to[i] >= f) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] code_word(input int index);
    if (index < n_codes) return codes[index];
    return '0;
  endfunction

  // Sampling edge of stream position p: entry p mod 32 of frame 15 + p div 32; 16 clocks after the chip's
  // sampling edge for an odd entry
  function automatic longint entry_edge(input int p);
    int f;
    int e;
    f = FIRST_CODE_FRAME + p / ENTRIES;
    e = p % ENTRIES;
    return chip_edge(f * CHIPS_PER_FRAME + e / 2) + ODD_ENTRY_CLOCKS * (e % 2);
  endfunction

  // A silence withholds its first word, and so every word behind it, until its release edge; from then the
  // backlog is offered at every edge
  function automatic bit code_withheld(input int index, input longint k);
    for (int i = 0; i < n_silent; i++)
      if (index == silent_first[i] &&
          k < entry_edge(silent_first[i] + silent_count[i] - 1) + silent_after[i]) return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Drivers, clk_core
  // ------------------------------------------------------------------

  // Chip data is exact only at its sampling edge and complemented between edges
  longint chip_next;
  longint chip_index;
  always @(posedge clk_core) begin : drive_chips
    chip_next = cyc + 1;
    if (!traffic_on || lock_cyc < 0 || chip_next < lock_cyc) begin
      chip_strobe <= 1'b0;
      chip_data <= '0;
    end else begin
      chip_index = (chip_next - lock_cyc) / CLOCKS_PER_CHIP;
      if ((chip_next - lock_cyc) % CLOCKS_PER_CHIP == 0) begin
        chip_strobe <= !(chip_index < MAX_CHIPS && strobe_missing[chip_index]);
        chip_data <= chip_word(chip_index);
      end else begin
        chip_strobe <= early_strobe_at(chip_next);
        chip_data <= ~chip_word(chip_index);
      end
    end
  end

  // Code words in order, as fast as code_ready allows
  always @(posedge clk_core) begin : drive_codes
    if (code_valid && code_ready) code_index = code_index + 1;
    if (!traffic_on || code_withheld(code_index, cyc)) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= 1'b1;
      code_data <= code_word(code_index);
    end
  end

  always @(posedge clk_core) begin : drive_ready
    sym_ready <= !(traffic_on && ready_low_at(chip_at(cyc)));
  end

  // ------------------------------------------------------------------
  // Symbol checks
  // ------------------------------------------------------------------

  task automatic advance_required();
    req_ptr = exp_ptr;
    while (req_ptr < n_expected && exp_optional[req_ptr]) req_ptr++;
  endtask

  task automatic accept_symbol(input logic [3:0] user, input logic [31:0] data);
    longint chip;
    int f;
    int j;
    chip = chip_at(cyc);
    received++;
    if (data == 0) received_zero++;
    if (chip >= steady_from * CHIPS_PER_FRAME && chip < steady_to * CHIPS_PER_FRAME) steady_symbols++;
    // Find the symbol among the lines that may be missing, up to the next line that may not
    j = exp_ptr;
    while (j < n_expected && exp_optional[j] && !(exp_user[j] == user && exp_data[j] == data)) j++;
    if (j >= n_expected) begin
      error($sformatf("extra symbol: user %0d data %08h at chip %0d", user, data, chip));
      return;
    end
    if (!(exp_user[j] == user && exp_data[j] == data) && j > exp_ptr) begin
      error($sformatf("symbol user %0d data %08h at chip %0d matches none of lines %0d to %0d (frames %0d to %0d)",
                      user, data, chip, exp_ptr, j, exp_frame[exp_ptr], exp_frame[j]));
      return;
    end
    for (int p = exp_ptr; p < j; p++) begin
      dropped++;
      if (exp_data[p] == 0) dropped_zero++;
    end
    exp_ptr = j;
    f = exp_frame[exp_ptr];
    if (exp_user[exp_ptr] != user || exp_data[exp_ptr] != data) begin
      error($sformatf("symbol %0d (frame %0d user %0d): expected %08h, got user %0d data %08h",
                      exp_ptr, f, exp_user[exp_ptr], exp_data[exp_ptr], user, data));
    end else if (chip < f * CHIPS_PER_FRAME + exp_user[exp_ptr]) begin
      error($sformatf("symbol %0d (frame %0d user %0d) left at chip %0d, before its chip period",
                      exp_ptr, f, user, chip));
    end else if (!window_near(f) && chip >= (f + 2) * CHIPS_PER_FRAME) begin
      error($sformatf("symbol %0d (frame %0d user %0d) left at chip %0d, after frame %0d",
                      exp_ptr, f, user, chip, f + 1));
    end
    exp_ptr++;
    advance_required();
  endtask

  always @(posedge clk_core) begin : watch_symbols
    if (!rst_n) begin
      hold_pending = 1'b0;
      stall_clocks = 0;
    end else if (monitor_on) begin
      if (hold_pending && (!sym_valid || sym_data != held_data || sym_user != held_user))
        error("sym_valid, sym_data or sym_user changed while sym_ready = 0");
      if (sym_valid && sym_ready) begin
        accept_symbol(sym_user, sym_data);
        stall_clocks = 0;
      end else if (sym_ready && req_ptr < n_expected && lock_cyc >= 0 &&
                   cyc >= chip_edge((exp_frame[req_ptr] + 2) * CHIPS_PER_FRAME)) begin
        stall_clocks++;
        if (stall_clocks >= 3 * CLOCKS_PER_FRAME)
          fatal($sformatf("no symbol for 3 frames while symbol %0d (frame %0d user %0d) is due",
                          req_ptr, exp_frame[req_ptr], exp_user[req_ptr]));
      end
      hold_pending = sym_valid && !sym_ready;
      held_data = sym_data;
      held_user = sym_user;
    end
  end

  // Run length and progress
  always @(posedge clk_core) begin : watch_run
    if (traffic_on && run_deadline >= 0 && cyc > run_deadline)
      fatal($sformatf("run exceeded %0d frames plus margin", n_frames));
    if (traffic_on && lock_cyc >= 0 && cyc >= lock_cyc && (cyc - lock_cyc) % CLOCKS_PER_FRAME == 0) begin
      progress_frame = int'((cyc - lock_cyc) / CLOCKS_PER_FRAME);
      if (progress_frame % 8 == 0)
        $display("frame %0d: %0d symbols checked, %0d errors", progress_frame, exp_ptr, error_count);
    end
  end

  // ------------------------------------------------------------------
  // Reset checks
  // ------------------------------------------------------------------

  // No port accepts a transfer while the logic behind it is in reset
  always @(posedge clk_core) begin : watch_reset_core
    if (!rst_n) core_since_release = 0;
    else if (core_since_release < 3) core_since_release++;
    if (reset_seen && core_since_release < 3 && (code_ready !== 1'b0 || sym_valid !== 1'b0))
      error($sformatf("code_ready = %b, sym_valid = %b while clk_core is in reset", code_ready, sym_valid));
  end

  always @(posedge clk_cfg) begin : watch_reset_cfg
    if (!rst_n) cfg_since_release = 0;
    else if (cfg_since_release < 3) cfg_since_release++;
    if (reset_seen && cfg_since_release < 3 && cfg_ack !== 1'b0)
      error($sformatf("cfg_ack = %b while clk_cfg is in reset", cfg_ack));
  end

  // SRAM pin records restart at each reset
  always @(negedge rst_n) begin : pins_reset_assert
    sram_pins::reset_asserted();
    halt_written = 1'b0;
    halt_seen_edge = -1;
    halt_clear_edge = -1;
  end

  always @(posedge rst_n) begin : pins_reset_release
    sram_pins::reset_released();
  end

  always @(negedge rst_n) begin : watch_reset_assert
    reset_seen = 1'b1;
    #0.2;
    if (code_ready !== 1'b0 || sym_valid !== 1'b0 || cfg_ack !== 1'b0)
      error("code_ready, sym_valid or cfg_ack not 0 just after rst_n fell");
  end

  // Each domain leaves reset on its second edge after rst_n rises, so no output register moves before the third
  int core_edges_out = 0;
  int cfg_edges_out = 0;

  always @(posedge clk_core or negedge rst_n) begin : count_core_release
    if (!rst_n) core_edges_out = 0;
    else if (core_edges_out < 3) core_edges_out = core_edges_out + 1;
  end

  always @(posedge clk_cfg or negedge rst_n) begin : count_cfg_release
    if (!rst_n) cfg_edges_out = 0;
    else if (cfg_edges_out < 3) cfg_edges_out = cfg_edges_out + 1;
  end

  always @(negedge clk_core) begin : watch_release_core
    if (reset_seen && rst_n && core_edges_out <= 2 && (code_ready !== 1'b0 || sym_valid !== 1'b0))
      error($sformatf("code_ready = %b, sym_valid = %b after clk_core edge %0d out of reset; the domain leaves reset at edge 2",
                      code_ready, sym_valid, core_edges_out));
  end

  always @(negedge clk_cfg) begin : watch_release_cfg
    if (reset_seen && rst_n && cfg_edges_out <= 2 && cfg_ack !== 1'b0)
      error($sformatf("cfg_ack = %b after clk_cfg edge %0d out of reset; the domain leaves reset at edge 2",
                      cfg_ack, cfg_edges_out));
  end

  // 4-phase rules seen from the requester
  always @(posedge clk_cfg) begin : watch_handshake
    if (reset_seen && rst_n && cfg_since_release >= 3) begin
      if (cfg_ack && !cfg_ack_seen && !cfg_req_seen) error("cfg_ack rose without cfg_req");
      if (!cfg_ack && cfg_ack_seen && cfg_req_seen) error("cfg_ack fell while cfg_req = 1");
    end
    cfg_req_seen = cfg_req;
    cfg_ack_seen = cfg_ack;
  end

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  // With at_pause, the request waits for the lanes to go quiet (a HALTED poll); with start_ns, it starts at
  // the clk_cfg edge at that time
  task automatic cfg_access(input int gen, input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok, input bit at_pause = 1'b0,
                            input real start_ns = -1.0);
    int n;
    ok = 1'b0;
    rdata = '0;
    while (cfg_busy) begin
      @(posedge clk_cfg);
      if (gen != case_gen) return;
    end
    cfg_busy = 1'b1;

    // Start at a clk_cfg edge: at once when the previous access has just ended
    if (start_ns >= 0.0) begin
      if ($realtime > start_ns) fatal($sformatf("access to %02h due at %0.3f ns starts late", addr, start_ns));
      while ($realtime < start_ns - 0.001) @(posedge clk_cfg);
    end else if ($realtime != cfg_done_time) begin
      @(posedge clk_cfg);
    end
    #(DRIVE_NS);
    if (gen != case_gen) return;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    #(DRIVE_NS);
    if (gen != case_gen) return;

    // A DBG_DATA access of a memory test must reach its SRAM exactly once
    if (we && addr == REG_DBG_ADDR) debug_select = wdata[10:0];
    if (sram_pins::debug_window && addr == REG_DBG_DATA && debug_select[10:8] <= 3'd4)
      sram_pins::expect_debug(int'(debug_select[10:8]), we, debug_select[7:0], wdata);
    if (at_pause) begin
      wait_lane_pause(gen);
      if (gen != case_gen) return;
    end

    // A resume or a re-initialisation ends the halt that the watch holds
    if (we && addr == REG_CTRL) halt_written = wdata[0];
    if (we && ((addr == REG_CTRL && !wdata[0]) || addr == REG_REINIT)) halt_watch_clear();
    cfg_req = 1'b1;
    read_sample_edge = read_sample_after($realtime);

    // Wait for the acknowledge
    n = 0;
    do begin
      @(posedge clk_cfg);
      if (gen != case_gen) return;
      n++;
      if (n > CFG_TIMEOUT) fatal($sformatf("no cfg_ack for access to %02h", addr));
    end while (!cfg_ack);
    rdata = cfg_rdata;
    #(DRIVE_NS);
    if (gen != case_gen) return;
    cfg_req = 1'b0;

    // Read data holds until the acknowledge falls
    n = 0;
    do begin
      @(posedge clk_cfg);
      if (gen != case_gen) return;
      n++;
      if (n > CFG_TIMEOUT) fatal($sformatf("cfg_ack stays 1 after access to %02h", addr));
      if (cfg_ack && !we && cfg_rdata != rdata)
        error($sformatf("cfg_rdata of %02h changed while cfg_ack = 1", addr));
    end while (cfg_ack);
    cfg_done_time = $realtime;
    cfg_busy = 1'b0;
    ok = 1'b1;
    if (!we && addr == REG_STATUS) halt_sample(rdata[STATUS_HALTED], read_sample_edge);
    if (sram_pins::debug_window && addr == REG_DBG_DATA && sram_pins::debug_memory.size() != 0)
      error($sformatf("debug %s of memory %0d word %0d acknowledged before it reached the SRAM",
                      we ? "write" : "read", debug_select[10:8], debug_select[7:0]));
    if (verbose)
      $display("cfg %s %02h %08h at %0.3f ns, chip %0d", we ? "write" : "read ", addr, we ? wdata : rdata,
               $realtime, chip_now());
  endtask

  // clk_core edge that takes the value of a read whose cfg_req rises at time t; -1 while either domain is
  // still leaving reset, whose registers hold until their second edge
  function automatic longint read_sample_after(input real t);
    real sampling_cfg_edge;
    longint first_core_edge;
    if (!rst_n || cfg_edges_out < 2 || core_edges_out < 2) return -1;
    sampling_cfg_edge = CFG_OFFSET_NS + CFG_PERIOD_NS * ($floor((t - CFG_OFFSET_NS) / CFG_PERIOD_NS) + 1.0);
    first_core_edge = longint'($floor((sampling_cfg_edge - core_low_ns) / period_ns)) + 1;
    return first_core_edge + READ_SAMPLE_EDGES - 1;
  endfunction

  function automatic real since_cfg_edge();
    real x;
    x = $realtime - CFG_OFFSET_NS;
    return x - CFG_PERIOD_NS * $floor(x / CFG_PERIOD_NS);
  endfunction

  // Until the first clock with no factor-bank access set up after an edge with one, or two chip periods
  // of quiet; then within the request window of a clk_cfg edge
  task automatic wait_lane_pause(input int gen);
    longint last;
    int lane;
    last = sram_pins::last_lane_access(lane);
    while (last >= 0 && edge_now() - last < PAUSE_FALLBACK) begin
      @(negedge clk_core);
      #(PIN_SETTLE_NS);
      if (gen != case_gen) return;
      last = sram_pins::last_lane_access(lane);
      if (!sram_pins::access_set_up() && last == edge_now()) break;
    end
    if (since_cfg_edge() > REQUEST_LATEST_NS) begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
    end
  endtask

  function automatic void halt_watch_clear();
    halt_seen_edge = -1;
    sram_pins::halted_from = -1;
  endfunction

  // A STATUS sample at clk_core edge s (-1: not known, not judged): HALTED no earlier than 9 clocks after the
  // lanes' last factor-bank access, and no access from the first sample that shows it (checked at the pins)
  // until the halt ends
  function automatic void halt_sample(input bit halted, input longint s);
    longint last;
    int lane;
    string clear_note;
    if (s < 0) return;
    if (!halted) begin
      halt_clear_edge = s;
      halt_watch_clear();
      return;
    end
    if (halt_seen_edge >= 0) return;
    if (halt_written) begin
      halt_seen_edge = s;
      sram_pins::halted_from = s;
    end
    last = sram_pins::last_lane_access(lane);
    if (last < 0) begin
      $display("halt: HALTED seen at clk_core edge %0d, no factor-bank access since the reset", s);
    end else if (s - last < HALTED_AFTER_ACCESS) begin
      $display("BENCH FAIL: HALTED seen at clk_core edge %0d, %0d clocks after lane %0d's factor-bank access at edge %0d; specified at least %0d",
               s, s - last, lane, last, HALTED_AFTER_ACCESS);
      error($sformatf("HALTED set %0d clocks after lane %0d's last factor-bank access, at least %0d specified",
                      s - last, lane, HALTED_AFTER_ACCESS));
    end else begin
      clear_note = halt_clear_edge > last ?
                   $sformatf("; clear at edge %0d, %0d clocks after it", halt_clear_edge, halt_clear_edge - last) : "";
      $display("halt: HALTED seen at clk_core edge %0d, %0d clocks after the lanes' last factor-bank access (lane %0d, edge %0d; at least %0d)%s",
               s, s - last, lane, last, HALTED_AFTER_ACCESS, clear_note);
    end
  endfunction

  // STATUS read until HALTED, each request as the lanes go quiet
  task automatic poll_halted(input int gen, input int max_polls, input string what, output real access_ns,
                             output bit ok);
    logic [31:0] status;
    int polls;
    real t0;
    polls = 0;
    access_ns = 0.0;
    do begin
      t0 = $realtime;
      cfg_access(gen, 1'b0, REG_STATUS, '0, status, ok, 1'b1);
      if (!ok) return;
      if ($realtime - t0 > access_ns) access_ns = $realtime - t0;
      polls++;
      if (polls > max_polls) fatal($sformatf("STATUS.HALTED not set %s", what));
    end while (!status[STATUS_HALTED]);
  endtask

  task automatic cfg_write(input int gen, input logic [7:0] addr, input logic [31:0] value, output bit ok,
                           input real start_ns = -1.0);
    logic [31:0] unused;
    cfg_access(gen, 1'b1, addr, value, unused, ok, 1'b0, start_ns);
  endtask

  task automatic cfg_read(input int gen, input logic [7:0] addr, output logic [31:0] value, output bit ok);
    cfg_access(gen, 1'b0, addr, '0, value, ok);
  endtask

  task automatic cfg_expect(input int gen, input logic [7:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string what, output bit ok);
    logic [31:0] got;
    cfg_read(gen, addr, got, ok);
    if (ok && (got & mask) != (value & mask))
      error($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", what, addr, got, value, mask));
  endtask

  // Bench copy of the register file
  task automatic reset_shadow();
    for (int a = 0; a < 256; a++) begin
      shadow[a] = '0;
      readback_mask[a] = '0;
    end
    shadow[REG_ID] = ID_VALUE;
    readback_mask[REG_ID] = 32'hFFFF_FFFF;
    readback_mask[REG_CTRL] = 32'h0000_0001;
    shadow[REG_K] = 32'h0000_0006;
    readback_mask[REG_K] = 32'h0000_000F;
    shadow[REG_PILOT] = 32'h0000_0008;
    readback_mask[REG_PILOT] = 32'hFFFF_00FF;
    shadow[REG_TRAIN] = TRAIN_RESET;
    readback_mask[REG_TRAIN] = 32'h0000_00FF;
    shadow[REG_INIT_DIAG] = 32'h0000_2000;
    readback_mask[REG_INIT_DIAG] = 32'h0000_FFFF;
    readback_mask[REG_REINIT] = 32'hFFFF_FFFF;
    readback_mask[REG_DBG_ADDR] = 32'h0000_07FF;
    readback_mask[REG_DBG_HI] = 32'hFFFF_FFFF;
    for (int e = 0; e < 32; e++) readback_mask[8'h20 + e] = 32'h8000_00FF;
    for (int u = 0; u < 16; u++) readback_mask[8'h40 + u] = 32'h0000_00FF;
    for (int a = 8'h10; a < 8'h20; a++) readback_mask[a] = 32'hFFFF_FFFF;
    for (int a = 8'h50; a < 256; a++) readback_mask[a] = 32'hFFFF_FFFF;
    last_force_frame = 0;
    force_known = 1'b1;
  endtask

  function automatic bit is_shadowed(input logic [7:0] addr);
    return addr == REG_K || addr == REG_PILOT || (addr >= 8'h20 && addr < 8'h50);
  endfunction

  function automatic bit is_writable(input logic [7:0] addr);
    return addr == REG_CTRL || addr == REG_K || addr == REG_PILOT || addr == REG_TRAIN ||
           addr == REG_INIT_DIAG || addr == REG_DBG_ADDR || addr == REG_DBG_HI ||
           (addr >= 8'h20 && addr < 8'h50);
  endfunction

  function automatic bit value_accepted(input logic [7:0] addr, input logic [31:0] v);
    if (addr == REG_K) return v[3:0] >= 4 && v[3:0] <= 8;
    if (addr == REG_PILOT) return v[7:0] <= 160;
    if (addr >= 8'h20 && addr < 8'h40) return v[7:0] <= 224;
    if (addr >= 8'h40 && addr < 8'h50) return v[7:0] <= 159;
    return 1'b1;
  endfunction

  // Write at a case event; returns 1 for a shadowed value put in the shadow copy
  task automatic event_write(input int gen, input int f, input logic [7:0] addr, input logic [31:0] value,
                             output bit shadow_written, output bit ok, input real start_ns = -1.0);
    shadow_written = 1'b0;
    cfg_write(gen, addr, value, ok, start_ns);
    if (!ok) return;
    if (edge_now() >= chip_edge(f * CHIPS_PER_FRAME + 12))
      error($sformatf("frame %0d: write of %02h acknowledged at chip %0d, after chip %0d",
                      f, addr, chip_now(), f * CHIPS_PER_FRAME + 12));
    if (is_writable(addr) && value_accepted(addr, value)) shadow[addr] = value;
    if (is_shadowed(addr)) begin
      if (value_accepted(addr, value)) shadow_written = 1'b1;
      else force_known = 1'b0;
    end
  endtask

  // First clk_core edge after time t
  function automatic longint core_edge_after(input real t);
    return longint'($floor((t - core_low_ns) / period_ns)) + 1;
  endfunction

  // A write that the register takes at clk_core edge chip_edge(16 f + chip) + clock, or up to
  // TIMED_WRITE_SPREAD edges later: the request rises 2 ns after the clk_cfg edge before the one whose
  // 4th clk_core edge (two synchroniser flops, the access register, then the write) first reaches the target
  task automatic timed_write(input int gen, input int f, input int chip, input int clock, input logic [7:0] addr,
                             input logic [31:0] value, output bit shadow_written, output bit ok);
    longint target;
    longint taken;
    real sampling_ns;
    target = chip_edge(f * CHIPS_PER_FRAME + chip) + clock;
    sampling_ns = CFG_OFFSET_NS + CFG_PERIOD_NS * ($floor(($realtime - CFG_OFFSET_NS) / CFG_PERIOD_NS) + 2.0);
    while (core_edge_after(sampling_ns) + READ_SAMPLE_EDGES - 1 < target) sampling_ns = sampling_ns + CFG_PERIOD_NS;
    taken = core_edge_after(sampling_ns) + READ_SAMPLE_EDGES - 1;
    if (taken > target + TIMED_WRITE_SPREAD)
      fatal($sformatf("frame %0d: write of %02h due at chip %0d clock %0d cannot be reached from %0.3f ns", f, addr,
                      f * CHIPS_PER_FRAME + chip, clock, $realtime));
    event_write(gen, f, addr, value, shadow_written, ok, sampling_ns - CFG_PERIOD_NS);
    if (!ok) return;
    if (read_sample_edge != taken)
      error($sformatf("frame %0d: write of %02h taken at clk_core edge %0d, planned %0d", f, addr, read_sample_edge,
                      taken));
    $display("frame %0d: %02h = %08h taken at chip %0d clock %0d (due at clock %0d)", f, addr, value,
             f * CHIPS_PER_FRAME + chip, taken - chip_edge(f * CHIPS_PER_FRAME + chip), clock);
  endtask

  // The eight diagonal words of a user's factor through the debug window, against the model. Entry e of local
  // user v lies in bank e mod 2 at word 22 v + e div 2; memory select 1 + 2 lane + bank.
  task automatic diag_read(input int gen, input int f, input int user, output bit ok);
    real access_ns;
    int memory;
    int address;
    int found;
    logic [31:0] got;
    poll_halted(gen, 200, $sformatf("in frame %0d for the diagonal of user %0d", f, user), access_ns, ok);
    if (!ok) return;
    sram_pins::open_debug_window();
    found = 0;
    for (int n = 0; n < n_diag && ok; n++) begin
      if (diag_frame[n] != f || diag_user[n] != user) continue;
      found++;
      memory = 1 + 2 * (user % 2) + diag_entry[n] % 2;
      address = 22 * (user / 2) + diag_entry[n] / 2;
      cfg_write(gen, REG_DBG_ADDR, {21'd0, memory[2:0], address[7:0]}, ok);
      if (ok) cfg_read(gen, REG_DBG_DATA, got, ok);
      if (!ok) break;
      diag_checked++;
      $display("diag: frame %0d user %0d entry %0d (memory %0d word %0d) reads %08h, model %08h", f, user,
               diag_entry[n], memory, address, got, diag_data[n]);
      if (got != diag_data[n])
        error($sformatf("user %0d factor entry %0d reads %08h, expected %08h", user, diag_entry[n], got,
                        diag_data[n]));
    end
    sram_pins::close_debug_window();
    if (ok && found != DIAGONAL_WORDS)
      error($sformatf("frame %0d: %0d diagonal words of user %0d in expected.txt, %0d needed", f, found, user,
                      DIAGONAL_WORDS));
  endtask

  // ------------------------------------------------------------------
  // SRAM march test through the debug window
  // ------------------------------------------------------------------

  function automatic logic [31:0] pattern_low(input int a);
    logic [7:0] b;
    b = a[7:0];
    return {b, ~b, b, ~b};
  endfunction

  function automatic logic [31:0] pattern_high(input int a);
    logic [7:0] b;
    b = a[7:0];
    return {~b, b, ~b, b};
  endfunction

  task automatic march_write(input int gen, input int sel, input int a, input bit invert, output bit ok);
    logic [31:0] low;
    logic [31:0] high;
    low = invert ? ~pattern_low(a) : pattern_low(a);
    high = invert ? ~pattern_high(a) : pattern_high(a);
    cfg_write(gen, REG_DBG_ADDR, {21'd0, sel[2:0], a[7:0]}, ok);
    if (ok && sel == 0) cfg_write(gen, REG_DBG_HI, high, ok);
    if (ok) cfg_write(gen, REG_DBG_DATA, low, ok);
  endtask

  task automatic march_read(input int gen, input int sel, input int a, input bit invert, input bit set_addr,
                            output bit ok);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] got;
    low = invert ? ~pattern_low(a) : pattern_low(a);
    high = invert ? ~pattern_high(a) : pattern_high(a);
    ok = 1'b1;
    if (set_addr) cfg_write(gen, REG_DBG_ADDR, {21'd0, sel[2:0], a[7:0]}, ok);
    if (ok) cfg_read(gen, REG_DBG_DATA, got, ok);
    if (ok && got != low)
      error($sformatf("march: memory %0d word %0d reads %08h, expected %08h", sel, a, got, low));
    if (ok && sel == 0) begin
      cfg_read(gen, REG_DBG_HI, got, ok);
      if (ok && got != high)
        error($sformatf("march: memory 0 word %0d bits 63:32 read %08h, expected %08h", a, got, high));
    end
  endtask

  // Frames that a test of n register accesses takes, at the access time just measured
  function automatic int frames_for(input int accesses, input real access_ns);
    return $rtoi(accesses * access_ns / (CLOCKS_PER_FRAME * period_ns)) + 2;
  endfunction

  // March over every word of the chip buffer and the four factor banks: up w(P), up r(P) w(~P), down r(~P)
  task automatic march_full(input int gen, output bit ok);
    ok = 1'b1;
    for (int sel = 0; sel < 5; sel++) begin
      for (int a = 0; a < 256 && ok; a++) march_write(gen, sel, a, 1'b0, ok);
      for (int a = 0; a < 256 && ok; a++) begin
        march_read(gen, sel, a, 1'b0, 1'b1, ok);
        if (ok && sel == 0) cfg_write(gen, REG_DBG_HI, ~pattern_high(a), ok);
        if (ok) cfg_write(gen, REG_DBG_DATA, ~pattern_low(a), ok);
      end
      for (int a = 255; a >= 0 && ok; a--) march_read(gen, sel, a, 1'b1, 1'b1, ok);
      if (!ok) return;
      $display("march: memory %0d passed, chip %0d", sel, chip_now());
    end
  endtask

  // Shorter test of every word: up (w P, r P), then a read at address 0 and at each single address bit.
  // The chip buffer's upper half keeps one pattern per memory pass, since each read reloads DBG_HI.
  task automatic march_short(input int gen, output bit ok);
    logic [31:0] got;
    int a;
    ok = 1'b1;
    for (int sel = 0; sel < 5; sel++) begin
      if (sel == 0) cfg_write(gen, REG_DBG_HI, pattern_high(0), ok);
      for (a = 0; a < 256 && ok; a++) begin
        cfg_write(gen, REG_DBG_ADDR, {21'd0, sel[2:0], a[7:0]}, ok);
        if (ok) cfg_write(gen, REG_DBG_DATA, pattern_low(a) ^ {4{sel[7:0]}}, ok);
        if (ok) cfg_read(gen, REG_DBG_DATA, got, ok);
        if (ok && got != (pattern_low(a) ^ {4{sel[7:0]}}))
          error($sformatf("memory test: memory %0d word %0d reads %08h, expected %08h", sel, a, got,
                          pattern_low(a) ^ {4{sel[7:0]}}));
        if (ok && sel == 0) begin
          cfg_read(gen, REG_DBG_HI, got, ok);
          if (ok && got != pattern_high(0))
            error($sformatf("memory test: memory 0 word %0d bits 63:32 read %08h, expected %08h", a, got,
                            pattern_high(0)));
        end
      end
      for (int bit_index = -1; bit_index < 8 && ok; bit_index++) begin
        a = bit_index < 0 ? 0 : 1 << bit_index;
        cfg_write(gen, REG_DBG_ADDR, {21'd0, sel[2:0], a[7:0]}, ok);
        if (ok) cfg_read(gen, REG_DBG_DATA, got, ok);
        if (ok && got != (pattern_low(a) ^ {4{sel[7:0]}}))
          error($sformatf("memory test: memory %0d word %0d reads %08h after the pass, expected %08h", sel, a, got,
                          pattern_low(a) ^ {4{sel[7:0]}}));
      end
      if (!ok) return;
      $display("memory test: memory %0d passed, chip %0d", sel, chip_now());
    end
  endtask

  // The full march when the case leaves it time, else the shorter test
  task automatic debug_test(input int gen, input int f, input int next_frame, output bit ok);
    int available;
    real access_ns;
    poll_halted(gen, 200, $sformatf("in frame %0d for the debug test", f), access_ns, ok);
    if (!ok) return;
    available = next_frame - int'(chip_now() / CHIPS_PER_FRAME) - 1;
    $display("frame %0d: halted at chip %0d; %0d frames to frame %0d, %0.1f ns a register access",
             f, chip_now(), available, next_frame, access_ns);

    // While halted, every SRAM access is one that the memory test asks for
    sram_pins::open_debug_window();
    if (frames_for(MARCH_FULL_ACCESSES, access_ns) <= available) begin
      $display("march test over every word, %0d frames", frames_for(MARCH_FULL_ACCESSES, access_ns));
      march_full(gen, ok);
    end else begin
      $display("note: a march over every word needs %0d frames; the case leaves %0d, so the shorter test runs (%0d frames)",
               frames_for(MARCH_FULL_ACCESSES, access_ns), available, frames_for(MARCH_SHORT_ACCESSES, access_ns));
      march_short(gen, ok);
    end
    $display("memory test: %0d SRAM accesses seen at the macro pins, each asked for once", sram_pins::debug_seen);
    sram_pins::close_debug_window();
  endtask

  // ------------------------------------------------------------------
  // Case sequence
  // ------------------------------------------------------------------

  task automatic wait_chip(input int gen, input longint n, output bit ok);
    ok = 1'b0;
    while (chip_now() < n) begin
      @(posedge clk_core);
      if (gen != case_gen) return;
    end
    ok = 1'b1;
  endtask

  task automatic clear_symbol_state();
    exp_ptr = 0;
    received = 0;
    received_zero = 0;
    dropped = 0;
    dropped_zero = 0;
    steady_symbols = 0;
    stall_clocks = 0;
    advance_required();
  endtask

  // Called at the instant rst_n rises: chip 0 is sampled in the first clk_core cycle out of reset
  task automatic start_traffic();
    code_index = 0;
    clear_symbol_state();
    traffic_on = 1'b1;
    monitor_on = 1'b1;
    if (halt_before_lock) begin
      lock_cyc = -1;
      run_deadline = -1;
      $display("rst_n high at %0.3f ns: chip 0 after the halt", $realtime);
    end else begin
      plan_lock(cyc + 2);
      $display("rst_n high at %0.3f ns: chip 0 at clk_core edge %0d (%0.3f ns)",
               $realtime, lock_cyc, core_low_ns + lock_cyc * period_ns);
    end
  endtask

  task automatic plan_lock(input longint lock_edge);
    lock_cyc = lock_edge;
    sram_pins::set_lock(lock_edge);
    run_deadline = chip_edge((n_frames + 8) * CHIPS_PER_FRAME);
  endtask

  // CTRL.HALT written 1 after reset and before the first strobe: it takes effect at once
  task automatic halt_unlocked(input int gen, output bit ok);
    logic [31:0] status;
    cfg_write(gen, REG_CTRL, 32'h1, ok);
    if (!ok) return;
    shadow[REG_CTRL] = 32'h1;
    cfg_read(gen, REG_STATUS, status, ok);
    if (!ok) return;
    if (!status[STATUS_HALTED] || status[STATUS_LOCKED])
      error($sformatf("halt before the lock: STATUS reads %08h, expected HALTED = 1 and LOCKED = 0", status));
    plan_lock(edge_now() + 3);
    $display("halted before the lock: chip 0 at clk_core edge %0d (%0.3f ns)",
             lock_cyc, core_low_ns + lock_cyc * period_ns);
  endtask

  task automatic run_events(input int gen, output bit finished);
    int i;
    int n_back;
    bit ok;
    bit written;
    bit frame_shadowed;
    bit force_due;
    int force_before;
    bit known_before;
    logic [7:0] back_addr [0:63];
    logic [31:0] got;
    finished = 1'b0;
    i = 0;
    force_due = 1'b0;
    if (halt_before_lock) begin
      halt_unlocked(gen, ok);
      if (!ok) return;
    end
    for (int f = 0; f < n_frames; f++) begin
      if (!(force_due || f == n_frames - 1 || (i < n_events && ev_frame[i] == f))) continue;
      wait_chip(gen, f * CHIPS_PER_FRAME + 1, ok);
      if (!ok) return;
      if (chip_now() >= f * CHIPS_PER_FRAME + 2)
        error($sformatf("frame %0d: register actions start late, at chip %0d", f, chip_now()));

      // Shadow copies written in the previous frame are in force from this one
      if (force_due && chip_now() == f * CHIPS_PER_FRAME + 1) begin
        cfg_expect(gen, REG_FORCE_FRAME, 32'hFFFF_FFFF, f, "FORCE_FRAME after a rewrite", ok);
        if (!ok) return;
      end
      force_due = 1'b0;

      // Actions of the frame, in file order
      force_before = last_force_frame;
      known_before = force_known;
      frame_shadowed = 1'b0;
      n_back = 0;
      while (i < n_events && ev_frame[i] == f) begin
        case (ev_kind[i])
          EV_REG: begin
            event_write(gen, f, ev_addr[i], ev_value[i], written, ok);
            frame_shadowed = frame_shadowed | written;
            if (n_back < 64 && readback_mask[ev_addr[i]] != 0) begin
              back_addr[n_back] = ev_addr[i];
              n_back++;
            end
          end
          EV_REG_AT: begin
            timed_write(gen, f, ev_chip[i], ev_clock[i], ev_addr[i], ev_value[i], written, ok);
            frame_shadowed = frame_shadowed | written;
            if (n_back < 64 && readback_mask[ev_addr[i]] != 0) begin
              back_addr[n_back] = ev_addr[i];
              n_back++;
            end
          end
          EV_HALT: event_write(gen, f, REG_CTRL, 32'h1, written, ok);
          EV_RESUME: event_write(gen, f, REG_CTRL, 32'h0, written, ok);
          EV_DIAG_READ: diag_read(gen, f, int'(ev_value[i]), ok);
          default: debug_test(gen, f, i + 1 < n_events ? ev_frame[i + 1] : n_frames, ok);
        endcase
        if (!ok) return;
        i++;
      end

      // FORCE_FRAME moves only at the boundary, whatever was written in the frame
      if (frame_shadowed && known_before && chip_now() < f * CHIPS_PER_FRAME + 13) begin
        cfg_expect(gen, REG_FORCE_FRAME, 32'hFFFF_FFFF, force_before, "FORCE_FRAME before the boundary", ok);
        if (!ok) return;
      end

      // Halt after the last frame, so that the port goes quiet for the final reads
      if (f == n_frames - 1) begin
        event_write(gen, f, REG_CTRL, 32'h1, written, ok);
        if (!ok) return;
      end
      if (frame_shadowed) begin
        force_due = 1'b1;
        last_force_frame = f + 1;
        force_known = 1'b1;
      end

      // Read back what was written, while the frame leaves time
      for (int b = 0; b < n_back && chip_now() < f * CHIPS_PER_FRAME + 14; b++) begin
        cfg_expect(gen, back_addr[b], readback_mask[back_addr[b]], shadow[back_addr[b]], "read-back", ok);
        if (!ok) return;
      end
    end
    finished = 1'b1;
  endtask

  // Rotation loop from each factor-bank read to the write-back of the same word, at the macro pins
  task automatic loop_checks(input int gen, output bit ok);
    logic [31:0] loop_lat;
    int last;
    int max;
    int updates;
    if (sram_pins::banks_attached != 2 * sram_pins::LANES || sram_pins::buffers_attached != 1)
      error($sformatf("pin monitors on %0d factor banks and %0d chip buffers, expected %0d and 1",
                      sram_pins::banks_attached, sram_pins::buffers_attached, 2 * sram_pins::LANES));
    for (int lane = 0; lane < sram_pins::LANES; lane++) begin
      updates = sram_pins::lane_updates(lane);
      $display("rotation loop, lane %0d: %0d write-backs timed at the SRAM pins, min %0d max %0d clocks (specified %0d, limit %0d); %0d updates since the last reset",
               lane, sram_pins::loop_count[lane], sram_pins::loop_min[lane], sram_pins::loop_max[lane],
               sram_pins::LOOP_LATENCY, sram_pins::LOOP_LIMIT, updates);
      if (sram_pins::loop_count[lane] == 0) error($sformatf("lane %0d: no rotation write-back was timed", lane));
      $display("MAC issue order, lane %0d: %0d reads checked against a part-done weight update, %0d triangular terms went ahead of one",
               lane, sram_pins::order_checked[lane], sram_pins::order_yields[lane]);
      if (test_name == "workload" && sram_pins::order_checked[lane] == 0)
        error($sformatf("lane %0d: no read was checked against a part-done weight update", lane));
      if (updates == 0) error($sformatf("lane %0d: no update since the last reset", lane));
      for (int bank = 0; bank < 2; bank++)
        if (sram_pins::a_edges[lane][bank] != sram_pins::b_edges[lane][bank])
          error($sformatf("lane %0d bank %0d: %0d edges on A_CLK, %0d on B_CLK", lane, bank,
                          sram_pins::a_edges[lane][bank], sram_pins::b_edges[lane][bank]));
    end

    // LOOP_LAT times rotation reads since the last reset, as the pins did
    cfg_read(gen, REG_LOOP_LAT, loop_lat, ok);
    if (!ok) return;
    $display("LOOP_LAT %08h: lane 0 last %0d max %0d, lane 1 last %0d max %0d",
             loop_lat, loop_lat[7:0], loop_lat[15:8], loop_lat[23:16], loop_lat[31:24]);
    for (int lane = 0; lane < sram_pins::LANES; lane++) begin
      last = loop_lat[16 * lane +: 8];
      max = loop_lat[16 * lane + 8 +: 8];
      if (sram_pins::pass_count[lane] == 0) begin
        if (last != 0 || max != 0)
          error($sformatf("lane %0d: LOOP_LAT last %0d max %0d with no write-back at the pins since the reset",
                          lane, last, max));
      end else if (last < sram_pins::pass_min[lane] || last > sram_pins::pass_max[lane] ||
                   max < sram_pins::pass_min[lane] || max > sram_pins::pass_max[lane]) begin
        error($sformatf("lane %0d: LOOP_LAT last %0d max %0d, the pins gave %0d to %0d since the reset", lane, last,
                        max, sram_pins::pass_min[lane], sram_pins::pass_max[lane]));
      end
    end
  endtask

  task automatic final_checks(input int gen);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] erasures;
    logic [31:0] value;
    longint frame_before;
    real access_ns;
    bit ok;

    // Drain the symbols of the last frames
    while (req_ptr < n_expected) begin
      @(posedge clk_core);
      if (gen != case_gen) return;
    end
    poll_halted(gen, 100, "after the last frame", access_ns, ok);
    if (!ok) return;
    repeat (CLOCKS_PER_FRAME) @(posedge clk_core);
    dropped = dropped + (n_expected - exp_ptr);
    for (int p = exp_ptr; p < n_expected; p++) if (exp_data[p] == 0) dropped_zero++;
    exp_ptr = n_expected;
    $display("symbols: %0d received, %0d of %0d optional missing, %0d erasures received",
             received, dropped, n_optional, received_zero);

    // Sticky flags; SYM_OVERFLOW follows the drops where symbols may be missing
    cfg_read(gen, REG_STATUS, status, ok);
    if (!ok) return;
    value = {22'd0, 1'b1, 1'b1, 2'd0, exp_status[5:0]};
    if (n_optional > 0) value[1] = dropped > 0;
    if (status != value)
      error($sformatf("STATUS reads %08h, expected %08h (case status %08h, %0d symbols dropped)",
                      status, value, exp_status, dropped));

    // Counters at the port
    cfg_read(gen, REG_SYM_COUNT, count, ok);
    if (!ok) return;
    if (count != received)
      error($sformatf("SYM_COUNT reads %0d, %0d symbols were transferred", count, received));
    if (received != exp_symbols - dropped)
      error($sformatf("%0d symbols transferred, case gives %0d less %0d dropped", received, exp_symbols, dropped));
    cfg_read(gen, REG_ERASE_COUNT, erasures, ok);
    if (!ok) return;
    if (erasures != exp_erasures - dropped_zero)
      error($sformatf("ERASE_COUNT reads %0d, case gives %0d less %0d dropped", erasures, exp_erasures, dropped_zero));

    // Rotation loop at the factor-bank pins, then LOOP_LAT against what the pins showed
    loop_checks(gen, ok);
    if (!ok) return;

    // Frame registers and identification
    if (force_known) begin
      cfg_expect(gen, REG_FORCE_FRAME, 32'hFFFF_FFFF, last_force_frame, "final FORCE_FRAME", ok);
      if (!ok) return;
    end
    frame_before = chip_now() / CHIPS_PER_FRAME;
    cfg_read(gen, REG_FRAME, value, ok);
    if (!ok) return;
    if (value < frame_before || value > chip_now() / CHIPS_PER_FRAME)
      error($sformatf("FRAME reads %0d, chip counter of the bench is in frame %0d", value, frame_before));
    cfg_expect(gen, REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID", ok);
    if (!ok) return;
    cfg_expect(gen, REG_REINIT, 32'hFFFF_FFFF, 32'h0, "REINIT", ok);
    if (!ok) return;
    if (diag_checked != n_diag)
      error($sformatf("%0d of %0d diagonal words in expected.txt were read", diag_checked, n_diag));
    if (n_diag > 0) $display("diag: %0d factor words read through the debug window, as the model gives", diag_checked);
    if (received_zero != erasures)
      $display("note: %0d zero symbols received, ERASE_COUNT %0d", received_zero, erasures);
  endtask

  // ------------------------------------------------------------------
  // Halt and resume timing, after the case
  // ------------------------------------------------------------------

  localparam int MAX_TAIL = 1024;
  bit tail_on = 1'b0;
  int n_tail = 0;
  longint tail_chip [0:MAX_TAIL-1];
  logic [3:0] tail_user [0:MAX_TAIL-1];
  logic [31:0] tail_data [0:MAX_TAIL-1];

  always @(posedge clk_core) begin : record_tail
    if (tail_on && sym_valid && sym_ready && n_tail < MAX_TAIL) begin
      tail_chip[n_tail] = chip_at(cyc);
      tail_user[n_tail] = sym_user;
      tail_data[n_tail] = sym_data;
      n_tail++;
    end
  end

  // CTRL.HALT written at chip 1 of frame f, one value after the other
  task automatic write_halt_pair(input int gen, input int f, input bit first, input bit last, output bit ok);
    bit written;
    wait_chip(gen, f * CHIPS_PER_FRAME + 1, ok);
    if (!ok) return;
    event_write(gen, f, REG_CTRL, {31'd0, first}, written, ok);
    if (ok) event_write(gen, f, REG_CTRL, {31'd0, last}, written, ok);
  endtask

  task automatic expect_halted(input int gen, input bit halted, input string what, output bit ok);
    logic [31:0] status;
    cfg_read(gen, REG_STATUS, status, ok);
    if (ok && status[STATUS_HALTED] != halted)
      error($sformatf("%s: STATUS reads %08h at chip %0d, expected HALTED = %0d", what, status, chip_now(), halted));
  endtask

  // Symbols recorded from chip 'from' to chip 'to', checked for count, order and erasure
  task automatic check_tail(input longint from, input longint to, input int least, input int most, input string what);
    int count;
    int next_user;
    count = 0;
    next_user = 0;
    for (int n = 0; n < n_tail; n++) begin
      if (tail_chip[n] < from || tail_chip[n] >= to) continue;
      count++;
      if (tail_user[n] != next_user[3:0])
        error($sformatf("%s: symbol of user %0d at chip %0d, expected user %0d", what, tail_user[n], tail_chip[n],
                        next_user));
      next_user = (tail_user[n] + 1) % 16;
      // Three frames of pilots at most, so TRAIN of 3 or more keeps every user in training
      if (shadow[REG_TRAIN][7:0] >= 3 && tail_data[n] != 0)
        error($sformatf("%s: user %0d in training sent %08h at chip %0d, not an erasure", what, tail_user[n],
                        tail_data[n], tail_chip[n]));
    end
    if (count < least || count > most)
      error($sformatf("%s: %0d symbols from chip %0d to chip %0d, expected %0d to %0d", what, count, from, to - 1,
                      least, most));
    $display("%s: %0d symbols from frame %0d to frame %0d", what, count, from / CHIPS_PER_FRAME,
             (to - 1) / CHIPS_PER_FRAME);
  endtask

  // From the halt after the last frame: HALT written twice before a boundary, a resume, and a halt of one frame.
  // Vectors start 15 frames after each resume, so the port is silent until then and every user is in training.
  task automatic halt_timing(input int gen);
    int a;
    int r;
    int s;
    int r2;
    real access_ns;
    bit ok;
    monitor_on = 1'b0;
    a = int'(chip_now() / CHIPS_PER_FRAME) + 1;
    run_deadline = chip_edge((a + 45) * CHIPS_PER_FRAME);
    n_tail = 0;
    tail_on = 1'b1;

    // Resume then halt in one frame: the last value counts, the macro stays halted
    write_halt_pair(gen, a, 1'b0, 1'b1, ok);
    if (!ok) return;
    wait_chip(gen, (a + 1) * CHIPS_PER_FRAME + 1, ok);
    if (!ok) return;
    expect_halted(gen, 1'b1, "HALT written 0 then 1 before a boundary", ok);
    if (!ok) return;

    // Halt then resume in one frame: resume at the next boundary
    write_halt_pair(gen, a + 1, 1'b1, 1'b0, ok);
    if (!ok) return;
    expect_halted(gen, 1'b1, "resume written, before its boundary", ok);
    if (!ok) return;
    r = a + 2;
    wait_chip(gen, r * CHIPS_PER_FRAME + 1, ok);
    if (!ok) return;
    expect_halted(gen, 1'b0, "first chip period after the resume boundary", ok);
    if (!ok) return;

    // Running from r + 15: halt for the one frame s + 1, resume at s + 2
    s = r + 16;
    write_halt_pair(gen, s, 1'b0, 1'b1, ok);
    if (!ok) return;

    // HALTED in the halted frame, polled from its boundary as the lanes finish the vectors started before it
    wait_chip(gen, (s + 1) * CHIPS_PER_FRAME, ok);
    if (!ok) return;
    poll_halted(gen, 8, $sformatf("in the one-frame halt, frame %0d", s + 1), access_ns, ok);
    if (!ok) return;
    write_halt_pair(gen, s + 1, 1'b1, 1'b0, ok);
    if (!ok) return;
    r2 = s + 2;
    wait_chip(gen, r2 * CHIPS_PER_FRAME + 1, ok);
    if (!ok) return;
    expect_halted(gen, 1'b0, "first chip period after a one-frame halt", ok);
    if (!ok) return;
    wait_chip(gen, (r2 + 17) * CHIPS_PER_FRAME, ok);
    if (!ok) return;
    tail_on = 1'b0;
    $display("halt timing: resume boundaries at frames %0d and %0d, %0d symbols after the case", r, r2, n_tail);

    check_tail(a * CHIPS_PER_FRAME, (r + 15) * CHIPS_PER_FRAME, 0, 0, "halted and refill after a resume");
    check_tail((r + 15) * CHIPS_PER_FRAME, (s + 2) * CHIPS_PER_FRAME, 32, 32, "frames 15 and 16 after a resume");
    check_tail((s + 2) * CHIPS_PER_FRAME, (r2 + 15) * CHIPS_PER_FRAME, 0, 0, "refill after a one-frame halt");
    check_tail((r2 + 15) * CHIPS_PER_FRAME, (r2 + 17) * CHIPS_PER_FRAME, 16, 32, "frames 15 and 16 after the second resume");
  endtask

  task automatic run_case(input int gen);
    bit finished;
    run_events(gen, finished);
    if (finished) final_checks(gen);
    if (finished && test_name == "halt" && gen == case_gen) halt_timing(gen);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // rst_n low for exactly the minimum length; the requester is reset with the macro
  task automatic reset_pulse(input real nominal_delay);
    #(reset_delay(nominal_delay));
    case_gen++;
    traffic_on = 1'b0;
    monitor_on = 1'b0;
    rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_busy = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    reset_shadow();
  endtask

  // A read of ID in the first clk_cfg cycle after the cfg domain leaves reset
  // Called while rst_n is low
  task automatic first_cycle_read();
    int n;
    cfg_busy = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = REG_ID;
    cfg_wdata = '0;
    @(posedge rst_n);
    @(posedge clk_cfg);
    @(posedge clk_cfg);
    #(DRIVE_NS);
    cfg_req = 1'b1;
    n = 0;
    do begin
      @(posedge clk_cfg);
      n++;
      if (n > CFG_TIMEOUT) fatal("no cfg_ack for the first access after reset");
    end while (!cfg_ack);
    if (cfg_rdata != ID_VALUE) error($sformatf("first access after reset: ID reads %08h", cfg_rdata));
    #(DRIVE_NS);
    cfg_req = 1'b0;
    n = 0;
    do begin
      @(posedge clk_cfg);
      n++;
      if (n > CFG_TIMEOUT) fatal("cfg_ack stays 1 after the first access after reset");
    end while (cfg_ack);
    cfg_done_time = $realtime;
    cfg_busy = 1'b0;
  endtask

  // Read of ID with a reset pulse starting after clk_cfg edge k of the transfer.
  // An unacknowledged request is held through the reset and must be served after it.
  task automatic read_with_reset(input int k, output bit served_after);
    int n;
    bit acked;
    pulse_done = 1'b0;
    served_after = 1'b0;
    @(posedge clk_cfg);
    #(DRIVE_NS);
    cfg_we = 1'b0;
    cfg_addr = REG_ID;
    cfg_wdata = '0;
    #(DRIVE_NS);
    cfg_req = 1'b1;
    acked = 1'b0;
    n = 0;
    while (1) begin
      @(posedge clk_cfg);
      n++;
      if (n == k) begin
        fork
          begin
            #(reset_delay(3.0));
            rst_n = 1'b0;
            #(RESET_MIN_NS);
            rst_n = 1'b1;
            pulse_done = 1'b1;
          end
        join_none
      end
      if (n > CFG_TIMEOUT) fatal($sformatf("transfer with a reset after edge %0d does not complete", k));
      if (!acked && cfg_ack) begin
        acked = 1'b1;
        served_after = pulse_done;
        if (cfg_rdata != ID_VALUE) error($sformatf("reset after edge %0d: ID reads %08h", k, cfg_rdata));
        #(DRIVE_NS);
        cfg_req = 1'b0;
      end else if (acked && !cfg_ack && pulse_done && cfg_since_release >= 3) begin
        break;
      end
    end
    cfg_done_time = -1.0;
  endtask

  // Length of an undisturbed read in clk_cfg edges
  task automatic measure_transfer(output int edges);
    int n;
    @(posedge clk_cfg);
    #(DRIVE_NS);
    cfg_we = 1'b0;
    cfg_addr = REG_ID;
    #(DRIVE_NS);
    cfg_req = 1'b1;
    n = 0;
    do begin
      @(posedge clk_cfg);
      n++;
    end while (!cfg_ack && n < CFG_TIMEOUT);
    #(DRIVE_NS);
    cfg_req = 1'b0;
    do begin
      @(posedge clk_cfg);
      n++;
    end while (cfg_ack && n < 2 * CFG_TIMEOUT);
    if (n >= CFG_TIMEOUT) fatal("register port does not complete a read");
    edges = n;
  endtask

  // Reset values, ignored writes, refusals and write-1-to-clear, before the lock
  task automatic register_checks();
    bit ok;
    logic [31:0] got;
    logic [7:0] read_only [0:8];
    read_only = '{REG_ID, REG_FRAME, REG_FORCE_FRAME, REG_SYM_COUNT, REG_ERASE_COUNT, REG_LOOP_LAT,
                  8'h10, 8'h50, 8'hFF};

    // Every register at its reset value; unused addresses read 0
    cfg_expect(case_gen, REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset", ok);
    for (int a = 0; a < 256; a++) begin
      if (a == REG_STATUS || a == REG_DBG_DATA) continue;
      if (a > 8'h0F && a < 8'h20 && a != 8'h10 && a != 8'h1F) continue;
      if (a > 8'h4F && a != 8'h50 && a != 8'h80 && a != 8'hFF) continue;
      cfg_expect(case_gen, a[7:0], 32'hFFFF_FFFF, shadow[a], "reset value", ok);
    end

    // Writes to read-only and unused addresses are ignored
    for (int i = 0; i < 9; i++) begin
      cfg_write(case_gen, read_only[i], 32'hFFFF_FFFF, ok);
      cfg_expect(case_gen, read_only[i], 32'hFFFF_FFFF, shadow[read_only[i]], "write to a read-only address", ok);
    end

    // A refused value keeps the old one and sets VALUE_REFUSED
    cfg_write(case_gen, REG_K, 32'h3, ok);
    cfg_expect(case_gen, REG_K, 32'hF, shadow[REG_K], "refused K", ok);
    cfg_expect(case_gen, REG_STATUS, 32'hFFFF_FFFF, 32'h10, "STATUS after a refused K", ok);

    // A debug access while not halted returns 0 and sets DEBUG_REFUSED
    cfg_read(case_gen, REG_DBG_DATA, got, ok);
    if (got != 0) error($sformatf("DBG_DATA reads %08h while not halted", got));
    cfg_expect(case_gen, REG_STATUS, 32'hFFFF_FFFF, 32'h30, "STATUS after a refused debug access", ok);

    // Write 1 to clear, one flag at a time
    cfg_write(case_gen, REG_STATUS, 32'h10, ok);
    cfg_expect(case_gen, REG_STATUS, 32'hFFFF_FFFF, 32'h20, "STATUS after clearing VALUE_REFUSED", ok);
    cfg_write(case_gen, REG_STATUS, 32'h20, ok);
    cfg_expect(case_gen, REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after clearing DEBUG_REFUSED", ok);
    $display("register checks: reset values, read-only and unused addresses, refusals, write 1 to clear");
  endtask

  task automatic transfer_resets();
    int edges;
    bit ok;
    bit served_after;
    int held;
    held = 0;
    measure_transfer(edges);
    $display("register transfer: %0d clk_cfg edges from cfg_req rising to cfg_ack low", edges);
    for (int k = 1; k <= edges; k++) begin
      cfg_write(case_gen, REG_TRAIN, 32'h40 + k, ok);
      cfg_expect(case_gen, REG_TRAIN, 32'hFF, 32'h40 + k, "TRAIN before reset", ok);
      cfg_busy = 1'b1;
      read_with_reset(k, served_after);
      if (served_after) held++;
      cfg_busy = 1'b0;
      cfg_expect(case_gen, REG_TRAIN, 32'hFF, TRAIN_RESET, "TRAIN after reset", ok);
      cfg_write(case_gen, REG_TRAIN, 32'h5A, ok);
      cfg_expect(case_gen, REG_TRAIN, 32'hFF, 32'h5A, "TRAIN after reset, written", ok);
      cfg_expect(case_gen, REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset", ok);
    end
    $display("register port: reset after each of %0d edges of a transfer, %0d requests held through it and served after it",
             edges, held);
    if (held == 0) error("no request was held through a reset");

    // Reset in idle, then an access in the first clk_cfg cycle after it
    fork
      reset_pulse(5.0);
    join_none
    @(negedge rst_n);
    fork
      first_cycle_read();
    join_none
    @(posedge rst_n);
    wait (!cfg_busy);
    cfg_expect(case_gen, REG_TRAIN, 32'hFF, TRAIN_RESET, "TRAIN after idle reset", ok);
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // Clocks run with rst_n high for three clk_cfg edges first. The reset synchronisers then fall at the
  // reset, so every flip-flop with an asynchronous reset sees the edge that a simulator needs, whatever
  // its start state. Nothing is checked before rst_n falls.
  task automatic first_reset();
    rst_n = 1'b1;
    #(POWER_UP_NS);
    rst_n = 1'b0;
    reset_shadow();
    #(reset_delay(1.5 * RESET_MIN_NS) + RESET_MIN_NS);
    rst_n = 1'b1;
  endtask

  task automatic run_plain();
    int gen;
    first_reset();
    start_traffic();
    gen = case_gen;
    run_case(gen);
  endtask

  // Mid-traffic reset at a random clock, then the case again from its start
  task automatic run_reset();
    int gen;
    int frame;
    int clocks;
    longint target;
    real delay;
    first_reset();
    wait (!cfg_busy);
    register_checks();
    transfer_resets();

    // First pass, cut by the reset
    fork
      reset_pulse(3.0);
    join_none
    @(posedge rst_n);
    start_traffic();
    gen = case_gen;
    fork
      run_case(gen);
    join_none
    frame = FIRST_CODE_FRAME + 2;
    if (n_frames > FIRST_CODE_FRAME + 5) frame = frame + int'(next_random() % (n_frames - FIRST_CODE_FRAME - 4));
    clocks = int'(next_random() % CLOCKS_PER_FRAME);
    delay = 0.5 + (next_random() % 1000) * (period_ns - 1.0) / 1000.0;
    target = lock_cyc + longint'(frame) * CLOCKS_PER_FRAME + clocks;
    $display("mid-traffic reset planned in frame %0d, clock %0d, %0.3f ns after the edge (seed %0d)",
             frame, clocks, delay, seed);
    while (cyc < target) @(posedge clk_core);
    fork
      reset_pulse(delay);
    join_none
    @(negedge rst_n);
    $display("rst_n low at %0.3f ns, %0d symbols checked before it", $realtime, exp_ptr);
    fork
      first_cycle_read();
    join_none
    @(posedge rst_n);
    start_traffic();
    gen = case_gen;
    $display("rst_n high at %0.3f ns: case replayed from its start", $realtime);
    wait (!cfg_busy);
    run_case(gen);
  endtask

  // Another case after the first, from a reset of the minimum length (sign-off allows twelve runs)
  task automatic run_then(input string next_case);
    int gen;
    case_name = next_case;
    $display("then case %s", case_name);
    load_case();
    wall_limit_ns = $realtime + (3 * n_frames + 30) * CLOCKS_PER_FRAME * period_ns + 100000.0;
    sram_pins::clear_run();
    reset_pulse(3.0);
    start_traffic();
    gen = case_gen;
    run_case(gen);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  real wall_limit_ns;
  initial begin : main
    string arg;
    if ($value$plusargs("test=%s", arg)) test_name = arg;
    if ($value$plusargs("case=%s", arg)) case_name = arg;
    if ($value$plusargs("cases=%s", arg)) case_root = arg;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("max_errors=%d", max_errors)) begin
    end
    random_state = seed * 32'd2654435761 ^ 32'h5BD1_E995;
    repeat (4) void'(next_random());
    if (case_name == "") begin
      if (test_name == "reset") case_name = "workload";
      else case_name = test_name;
    end
    wait (options_read);
    $display("stc_tb: test %s, case %s, clk_core %0.3f ns, clk_cfg %0.1f ns, seed %0d",
             test_name, case_name, period_ns, CFG_PERIOD_NS, seed);
    load_case();
    steady_from = FIRST_CODE_FRAME + 2;
    if (last_disturb_frame + 2 > steady_from) steady_from = last_disturb_frame + 2;
    steady_to = n_frames;
    wall_limit_ns = (3 * n_frames + 30) * CLOCKS_PER_FRAME * period_ns + 100000.0;
    reset_shadow();
    sram_pins::clear_run();

    if (test_name == "reset") run_reset();
    else run_plain();
    if ($value$plusargs("then=%s", arg)) run_then(arg);

    $display("FIGURE cycles %0d", cyc);
    if (test_name == "workload") begin
      if (steady_to - steady_from < 4 || steady_symbols == 0) begin
        error("workload: fewer than 4 steady-state frames to measure");
      end else begin
        $display("steady state: frames %0d to %0d, %0d symbols", steady_from, steady_to - 1, steady_symbols);
        $display("FIGURE clocks_per_symbol %0.3f",
                 real'((steady_to - steady_from) * CLOCKS_PER_FRAME) / real'(steady_symbols));
        $display("FIGURE steady_from_ns %0.1f", core_low_ns + chip_edge(steady_from * CHIPS_PER_FRAME) * period_ns);
        $display("FIGURE steady_to_ns %0.1f", core_low_ns + chip_edge(steady_to * CHIPS_PER_FRAME) * period_ns);
      end
    end
    if (sram_pins::errors != 0) begin
      $display("%0d errors at the SRAM pins", sram_pins::errors);
      error_count = error_count + sram_pins::errors;
    end
    if (error_count != 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin : watchdog
    wait (wall_limit_ns > 0.0);
    while ($realtime < wall_limit_ns) #(wall_limit_ns - $realtime);
    fatal("simulation time limit reached");
  end

endmodule
