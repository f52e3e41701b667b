// SRAM pin records for the testbench
`timescale 1ns/1ps

package sram_pins;

  // Factor banks: entry e of local user v at address 22 v + e div 2, factor entries below e = 36
  localparam int LANES = 2;
  localparam int USERS_PER_LANE = 8;
  localparam int WORDS_PER_USER = 22;
  localparam int FACTOR_WORDS_PER_USER = 18;
  localparam int LOOP_LATENCY = 15;
  localparam int LOOP_LIMIT = 22;
  localparam int MAX_ERRORS = 10;

  // Monitors found, and the state the bench sets; initialised before any initial block runs
  int banks_attached = 0;
  int buffers_attached = 0;
  bit bank_attached [0:LANES-1][0:1] = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
  longint a_edges [0:LANES-1][0:1] = '{'{0, 0}, '{0, 0}};
  longint b_edges [0:LANES-1][0:1] = '{'{0, 0}, '{0, 0}};
  bit in_reset = 1'b1;
  bit debug_window = 1'b0;
  int errors = 0;

  // Lane activity, the bench's debug accesses aside: edge of each lane's last factor-bank access since the
  // reset (-1: none), and whether an access is set up on a bank's pins for the next edge (seen between edges).
  // From edge halted_from on (-1: not halted), where the bench saw HALTED, no lane may access its banks.
  longint last_access [0:LANES-1] = '{-1, -1};
  bit set_up [0:LANES-1][0:1] = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
  longint halted_from = -1;

  // Rotation loop: edge of the last read of each factor word, or -1
  longint read_edge [0:LANES-1][0:1][0:255];

  // Loop figures over the whole run, and since the last reset
  int loop_count [0:LANES-1];
  int loop_min [0:LANES-1];
  int loop_max [0:LANES-1];
  int pass_count [0:LANES-1];
  int pass_min [0:LANES-1];
  int pass_max [0:LANES-1];

  // Writes of each factor word since the last reset: timed write-backs, and writes with no read before them
  int word_writebacks [0:LANES-1][0:1][0:255];
  int word_writes [0:LANES-1][0:1][0:255];

  // MAC issue order in each lane. A vector of user u reaches its lane at the edge that samples chip 16 F + u + 1
  // of frame F (lock_edge + 36 (16 F + u + 1)); its 8 output terms and 36 triangular terms then issue one at a
  // time, each taken at the edge where the access before it reached its bank.
  localparam int CLOCKS_PER_CHIP = 36;
  localparam int OUTPUT_TERMS = 8;
  localparam int VECTOR_TERMS = 44;
  localparam int UPDATE_READS = 8;
  localparam int LATENESS_LIMIT = 12;
  longint lock_edge = -1;
  longint vector_chip [0:LANES-1];
  longint vector_arrival [0:LANES-1];
  int vector_user [0:LANES-1];
  int vector_terms [0:LANES-1];
  int vector_takes [0:LANES-1];
  longint last_issue [0:LANES-1];
  int update_user [0:LANES-1];
  int update_reads [0:LANES-1];
  int order_checked [0:LANES-1];
  int order_yields [0:LANES-1];

  // Debug accesses asked for at the register port and not yet seen at a macro
  int debug_memory [$];
  bit debug_write [$];
  logic [7:0] debug_address [$];
  logic [31:0] debug_data [$];
  int debug_seen = 0;

  // Stops the run at the tenth error, as the bench does
  function automatic void fail(input string message);
    errors++;
    $display("ERROR: %s (t = %0.3f ns)", message, $realtime);
    if (errors >= MAX_ERRORS) begin
      $display("ERROR: too many errors at the SRAM pins");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit factor_word(input logic [7:0] address);
    return address < USERS_PER_LANE * WORDS_PER_USER && address % WORDS_PER_USER < FACTOR_WORDS_PER_USER;
  endfunction

  // Digit after "NAME[" in an instance path, or -1
  function automatic int index_after(input string path, input string name);
    int n;
    n = name.len();
    for (int i = 0; i + n < path.len(); i++) begin
      if (path.substr(i, i + n - 1) == name && path[i + n] >= "0" && path[i + n] <= "9") return path[i + n] - "0";
    end
    return -1;
  endfunction

  // Lane and bank of a factor-bank macro from its instance path, in RTL ("lanes[1]. ... banks[0]")
  // and in a flat netlist, whose instance names keep the same path
  function automatic void attach_bank(input string path, output int lane, output int bank);
    lane = index_after(path, "lanes[");
    bank = index_after(path, "banks[");
    if (lane < 0 || lane >= LANES || bank < 0 || bank > 1) begin
      fail({"factor-bank macro with no lane and bank in its path: ", path});
      lane = 0;
      bank = 0;
      return;
    end
    if (bank_attached[lane][bank]) fail({"second factor-bank macro for one lane and bank: ", path});
    bank_attached[lane][bank] = 1'b1;
    banks_attached++;
  endfunction

  function automatic void clear_reads();
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < 256; a++) read_edge[l][b][a] = -1;
  endfunction

  // Before the run: nothing measured yet
  function automatic void clear_run();
    for (int l = 0; l < LANES; l++) begin
      loop_count[l] = 0;
      loop_min[l] = 0;
      loop_max[l] = 0;
      order_checked[l] = 0;
      order_yields[l] = 0;
    end
    debug_window = 1'b0;
    debug_memory.delete();
    debug_write.delete();
    debug_address.delete();
    debug_data.delete();
    debug_seen = 0;
  endfunction

  // At each reset: reads in flight are lost, per-pass counts restart, the chip phase is found again
  function automatic void reset_asserted();
    in_reset = 1'b1;
    clear_reads();
    lock_edge = -1;
    halted_from = -1;
    for (int l = 0; l < LANES; l++) begin
      last_access[l] = -1;
      vector_chip[l] = -1;
      last_issue[l] = -1;
      update_user[l] = -1;
      update_reads[l] = UPDATE_READS;
      pass_count[l] = 0;
      pass_min[l] = 0;
      pass_max[l] = 0;
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < 256; a++) begin
          word_writebacks[l][b][a] = 0;
          word_writes[l][b][a] = 0;
        end
    end
  endfunction

  function automatic void reset_released();
    in_reset = 1'b0;
  endfunction

  // A debug access at the register port: memory select 0 is the chip buffer, 1 + 2 lane + bank a factor bank
  function automatic void expect_debug(input int memory, input bit write, input logic [7:0] address,
                                       input logic [31:0] data);
    debug_memory.push_back(memory);
    debug_write.push_back(write);
    debug_address.push_back(address);
    debug_data.push_back(data);
  endfunction

  function automatic void open_debug_window();
    debug_window = 1'b1;
  endfunction

  // After the debug accesses: the reads they made time no loop
  function automatic void close_debug_window();
    debug_window = 1'b0;
    clear_reads();
    if (debug_memory.size() != 0)
      fail($sformatf("%0d debug accesses never reached their SRAM", debug_memory.size()));
    debug_memory.delete();
    debug_write.delete();
    debug_address.delete();
    debug_data.delete();
  endfunction

  // Every SRAM access while debug accesses run is the oldest one asked for, once
  function automatic void debug_access(input int memory, input bit write, input logic [7:0] address,
                                       input logic [31:0] data);
    string what;
    what = $sformatf("memory %0d %s of word %0d", memory, write ? "write" : "read", address);
    if (debug_memory.size() == 0) begin
      fail({"SRAM access with no debug access asked for: ", what});
      return;
    end
    if (debug_memory[0] != memory || debug_write[0] != write || debug_address[0] != address ||
        (write && debug_data[0] != data)) begin
      fail($sformatf("SRAM access %s (data %08h), but the debug access asked for memory %0d %s of word %0d (data %08h)",
                     what, data, debug_memory[0], debug_write[0] ? "write" : "read", debug_address[0], debug_data[0]));
    end
    void'(debug_memory.pop_front());
    void'(debug_write.pop_front());
    void'(debug_address.pop_front());
    void'(debug_data.pop_front());
    debug_seen++;
  endfunction

  // Latest factor-bank access of any lane (-1: none since the reset), and its lane
  function automatic longint last_lane_access(output int lane);
    longint last;
    last = -1;
    lane = 0;
    for (int l = 0; l < LANES; l++)
      if (last_access[l] > last) begin
        last = last_access[l];
        lane = l;
      end
    return last;
  endfunction

  function automatic bit access_set_up();
    for (int l = 0; l < LANES; l++)
      if (set_up[l][0] || set_up[l][1]) return 1'b1;
    return 1'b0;
  endfunction

  // The edge that samples chip 0, from the bench
  function automatic void set_lock(input longint edge_index);
    lock_edge = edge_index;
  endfunction

  // One read of a lane's MAC issue stream: output terms, then weight updates, then triangular terms, and the
  // updates yield to the triangular terms once the vector has lost 12 clocks. Reads of another user's factor
  // words are the rotation engine's, and writes are weight writes, initialisation or debug.
  function automatic void issue_read(input int lane, input longint edge_index, input logic [7:0] address);
    longint chip;
    longint take;
    int user;
    int lateness;
    bit output_term;
    bit triangular;
    if (lock_edge < 0 || address >= USERS_PER_LANE * WORDS_PER_USER) return;
    user = address / WORDS_PER_USER;

    // The lane's latest vector arrival before this edge: chips of the lane's parity
    chip = (edge_index - 1 - lock_edge) / CLOCKS_PER_CHIP - 1;
    if (edge_index - 1 - lock_edge < 0) return;
    if (chip % 2 != lane) chip = chip - 1;
    if (chip < 0) return;
    if (chip != vector_chip[lane]) begin
      vector_chip[lane] = chip;
      vector_arrival[lane] = lock_edge + CLOCKS_PER_CHIP * (chip + 1);
      vector_user[lane] = int'(chip % 16) / 2;
      vector_terms[lane] = 0;
      vector_takes[lane] = 0;
    end

    // Output term, triangular term or update read; anything else is the rotation engine's
    output_term = user == vector_user[lane] && address % WORDS_PER_USER >= FACTOR_WORDS_PER_USER &&
                  vector_terms[lane] < OUTPUT_TERMS;
    triangular = user == vector_user[lane] && address % WORDS_PER_USER < FACTOR_WORDS_PER_USER &&
                 vector_terms[lane] >= OUTPUT_TERMS && vector_terms[lane] < VECTOR_TERMS;
    if (!output_term && !triangular && address % WORDS_PER_USER < FACTOR_WORDS_PER_USER) return;

    // Taken when the access before it reached its bank, the first term no earlier than the edge after arrival
    take = last_issue[lane];
    if ((output_term || triangular) && vector_takes[lane] == 0 && take < vector_arrival[lane] + 1)
      take = vector_arrival[lane] + 1;
    lateness = int'(take - vector_arrival[lane] - 1) - vector_takes[lane];
    if (lateness > LATENESS_LIMIT) lateness = LATENESS_LIMIT;

    // While an update is part done in the triangular phase, the lateness decides which goes first. A vector
    // with no update ends after its output terms, so an update read counts only once a triangular term has shown.
    if (!output_term && !triangular && (user != update_user[lane] || update_reads[lane] >= UPDATE_READS)) begin
      update_user[lane] = user;
      update_reads[lane] = 0;
    end
    if (update_reads[lane] > 0 && update_reads[lane] < UPDATE_READS &&
        (triangular || (user == update_user[lane] && vector_terms[lane] > OUTPUT_TERMS &&
                        vector_terms[lane] < VECTOR_TERMS))) begin
      order_checked[lane]++;
      if (triangular) order_yields[lane]++;
      if (triangular && lateness < LATENESS_LIMIT)
        fail($sformatf("lane %0d: triangular term %0d of user %0d went ahead of the update of user %0d (%0d of %0d reads done), %0d clocks late; the updates yield at %0d",
                       lane, vector_terms[lane] - OUTPUT_TERMS, vector_user[lane], update_user[lane],
                       update_reads[lane], UPDATE_READS, lateness, LATENESS_LIMIT));
      if (!triangular && lateness >= LATENESS_LIMIT)
        fail($sformatf("lane %0d: update read of user %0d went ahead of triangular term %0d of user %0d, which is %0d clocks late",
                       lane, update_user[lane], vector_terms[lane] - OUTPUT_TERMS, vector_user[lane], lateness));
    end
    if (output_term || triangular) begin
      vector_terms[lane]++;
      vector_takes[lane]++;
    end else begin
      update_reads[lane]++;
    end
    last_issue[lane] = edge_index;
  endfunction

  // One port of a factor bank at one clock edge
  function automatic void bank_port(input int lane, input int bank, input bit port_b, input longint edge_index,
                                    input bit enable, input bit write, input bit read, input logic [7:0] address,
                                    input logic [31:0] data);
    int latency;
    bit is_read;
    is_read = enable && read && !write;
    if (in_reset || !(enable && (write || read))) return;
    if (debug_window) begin
      debug_access(1 + 2 * lane + bank, write, address, data);
      return;
    end

    // A lane is idle once HALTED is set: no update, initialisation or debug access in flight
    if (halted_from >= 0 && edge_index >= halted_from) begin
      $display("BENCH FAIL: lane %0d bank %0d: %s of word %0d at clk_core edge %0d, %0d clocks after the STATUS sample at edge %0d that showed HALTED",
               lane, bank, is_read ? "read" : "write", address, edge_index, edge_index - halted_from, halted_from);
      fail($sformatf("lane %0d bank %0d: factor-bank access at edge %0d while HALTED, seen at edge %0d", lane, bank,
                     edge_index, halted_from));
    end
    if (edge_index > last_access[lane]) last_access[lane] = edge_index;
    if (is_read) issue_read(lane, edge_index, address);
    if (!factor_word(address)) return;

    // A read opens the loop of its word; the next write closes it
    if (is_read) begin
      read_edge[lane][bank][address] = edge_index;
      return;
    end
    if (read_edge[lane][bank][address] < 0) begin
      word_writes[lane][bank][address]++;
      return;
    end
    latency = int'(edge_index - read_edge[lane][bank][address]);
    read_edge[lane][bank][address] = -1;
    word_writebacks[lane][bank][address]++;
    if (!port_b)
      fail($sformatf("lane %0d bank %0d word %0d: write-back on port A, %0d edges after its read", lane, bank,
                     address, latency));
    if (latency > LOOP_LIMIT)
      fail($sformatf("lane %0d bank %0d word %0d: rotation loop %0d clocks, over the limit of %0d", lane, bank,
                     address, latency, LOOP_LIMIT));
    else if (latency != LOOP_LATENCY)
      fail($sformatf("lane %0d bank %0d word %0d: rotation loop %0d clocks, specified %0d", lane, bank, address,
                     latency, LOOP_LATENCY));
    if (loop_count[lane] == 0 || latency < loop_min[lane]) loop_min[lane] = latency;
    if (loop_count[lane] == 0 || latency > loop_max[lane]) loop_max[lane] = latency;
    loop_count[lane]++;
    if (pass_count[lane] == 0 || latency < pass_min[lane]) pass_min[lane] = latency;
    if (pass_count[lane] == 0 || latency > pass_max[lane]) pass_max[lane] = latency;
    pass_count[lane]++;
  endfunction

  // Port A then port B; one word on both ports in one edge is refused, as the macro has no conflict handling
  function automatic void bank_edge(input int lane, input int bank, input longint edge_index, input bit bist_enable,
                                    input bit a_enable, input bit a_write, input bit a_read, input logic [7:0] a_address,
                                    input logic [31:0] a_data,
                                    input bit b_enable, input bit b_write, input bit b_read, input logic [7:0] b_address,
                                    input logic [31:0] b_data);
    if (!in_reset && bist_enable) fail($sformatf("lane %0d bank %0d: a BIST_EN pin is high", lane, bank));
    if (!in_reset && a_enable && b_enable && a_address == b_address)
      fail($sformatf("lane %0d bank %0d word %0d: accessed on both ports in one clock", lane, bank, a_address));
    bank_port(lane, bank, 1'b0, edge_index, a_enable, a_write, a_read, a_address, a_data);
    bank_port(lane, bank, 1'b1, edge_index, b_enable, b_write, b_read, b_address, b_data);
  endfunction

  // The chip buffer: checked only while debug accesses run
  function automatic void buffer_edge(input bit bist_enable, input bit enable, input bit write, input bit read,
                                      input logic [7:0] address, input logic [63:0] data);
    if (!in_reset && bist_enable) fail("chip buffer: A_BIST_EN is high");
    if (in_reset || !debug_window || !(enable && (write || read))) return;
    debug_access(0, write, address, data[31:0]);
  endfunction

  // Updates since the last reset: every factor word of a user is written back equally often
  function automatic int lane_updates(input int lane);
    int updates;
    int first;
    int writes;
    updates = 0;
    for (int v = 0; v < USERS_PER_LANE; v++) begin
      first = word_writebacks[lane][0][WORDS_PER_USER * v];
      writes = word_writes[lane][0][WORDS_PER_USER * v];
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < FACTOR_WORDS_PER_USER; w++) begin
          if (word_writebacks[lane][b][WORDS_PER_USER * v + w] != first)
            fail($sformatf("lane %0d user %0d: factor word %0d of bank %0d written back %0d times, word 0 of bank 0 %0d times",
                           lane, v, WORDS_PER_USER * v + w, b, word_writebacks[lane][b][WORDS_PER_USER * v + w], first));
          if (word_writes[lane][b][WORDS_PER_USER * v + w] != writes)
            fail($sformatf("lane %0d user %0d: factor word %0d of bank %0d written %0d times with no read, word 0 of bank 0 %0d times",
                           lane, v, WORDS_PER_USER * v + w, b, word_writes[lane][b][WORDS_PER_USER * v + w], writes));
        end
      updates += first;
    end
    return updates;
  endfunction

endpackage
