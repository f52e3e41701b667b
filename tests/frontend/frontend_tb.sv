// Front-end unit test

`timescale 1ns/1ps

module frontend_tb;

    localparam real CORE_HALF = 3.617;
    localparam real CFG_HALF = 10.0;
    localparam int  WATCHDOG_CYCLES = 400000;
    localparam int  MAX_CHIPS = 16384;
    localparam int  MAX_WORDS = 16384;

    // Clocks, reset and ports
    bit          clk_core = 1'b0;
    bit          clk_cfg = 1'b0;
    logic        rst_n = 1'b1;
    logic [63:0] chip_data = 64'd0;
    logic        chip_strobe = 1'b0;
    logic [31:0] code_data = 32'd0;
    logic        code_valid = 1'b0;
    wire         code_ready;
    wire  [31:0] sym_data;
    wire  [3:0]  sym_user;
    wire         sym_valid;
    logic        sym_ready = 1'b1;
    logic        cfg_req = 1'b0;
    logic        cfg_we = 1'b0;
    logic [7:0]  cfg_addr = 8'd0;
    logic [31:0] cfg_wdata = 32'd0;
    wire         cfg_ack;
    wire  [31:0] cfg_rdata;
    wire  [7:0]  scan_out;

    always #(CORE_HALF) clk_core = ~clk_core;
    always #(CFG_HALF) clk_cfg = ~clk_cfg;

    stc #(
        .NUM_LANES(2)
    ) dut (
        .clk_core(clk_core),
        .clk_cfg(clk_cfg),
        .rst_n(rst_n),
        .chip_data(chip_data),
        .chip_strobe(chip_strobe),
        .code_data(code_data),
        .code_valid(code_valid),
        .code_ready(code_ready),
        .sym_data(sym_data),
        .sym_user(sym_user),
        .sym_valid(sym_valid),
        .sym_ready(sym_ready),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // Register addresses
    localparam bit [7:0] ID = 8'h00;
    localparam bit [7:0] CTRL = 8'h01;
    localparam bit [7:0] STATUS = 8'h02;
    localparam bit [7:0] FRAME = 8'h03;
    localparam bit [7:0] FORCE_FRAME = 8'h04;
    localparam bit [7:0] K = 8'h05;
    localparam bit [7:0] PILOT = 8'h06;
    localparam bit [7:0] TRAIN = 8'h07;
    localparam bit [7:0] INIT_DIAG = 8'h08;
    localparam bit [7:0] REINIT = 8'h09;
    localparam bit [7:0] SYM_COUNT = 8'h0A;
    localparam bit [7:0] ERASE_COUNT = 8'h0B;
    localparam bit [7:0] LOOP_LAT = 8'h0C;
    localparam bit [7:0] DBG_ADDR = 8'h0D;
    localparam bit [7:0] DBG_HI = 8'h0E;
    localparam bit [7:0] DBG_DATA = 8'h0F;
    localparam bit [7:0] SLOT = 8'h20;
    localparam bit [7:0] OFFSET = 8'h40;

    localparam int UNDERRUN_BIT = 0;
    localparam int OVERFLOW_BIT = 1;
    localparam int INTERLOCK_BIT = 2;
    localparam int STROBE_BIT = 3;
    localparam int REFUSED_BIT = 4;
    localparam int DEBUG_REFUSED_BIT = 5;
    localparam int HALTED_BIT = 8;
    localparam int LOCKED_BIT = 9;

    // Reporting
    string test_name;
    int    errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("FAIL at %0.1f ns: %s", $realtime, message);
    endfunction

    function automatic void check(bit condition, string message);
        if (!condition) begin
            fail(message);
        end
    endfunction

    // Time base of the model: core edges since time 0, lock edge
    longint edge_count = 0;
    bit     model_locked = 1'b0;
    longint lock_edge = 0;
    longint strobe_start = 0;
    bit     strobes_on = 1'b0;

    // Chips and strobe events
    logic [63:0] chip_value [MAX_CHIPS];
    bit          strobe_missing [MAX_CHIPS];
    int          early_chip = -1;
    int          early_clocks = 0;

    // Code words and late deliveries
    logic [31:0] code_value [MAX_WORDS];
    bit          code_late [MAX_WORDS];
    int          code_release_clock [MAX_WORDS];
    int          generate_index = 0;
    logic [31:0] reference_fifo [$];
    int          owed = 0;
    logic [31:0] used_word [MAX_WORDS];
    bit          used_missing [MAX_WORDS];
    int          underruns = 0;

    // Configuration: shadow written by the test, copy in force from the model's boundaries
    bit slot_enable_shadow [32];
    int slot_delay_shadow [32];
    int offset_shadow [16];
    int k_shadow = 6;
    int pilots_shadow = 8;
    int pattern_shadow = 0;
    bit slot_enable_force [32];
    int slot_delay_force [32];
    int offset_force [16];
    int k_force = 6;
    int pilots_force = 8;
    int pattern_force = 0;
    int pending_frame = -1;
    int train_value = 8;

    // Halt model
    bit halt_request = 1'b0;
    bit halt_active = 1'b0;
    int refill = 15;
    bit frame_running = 1'b0;
    bit frame_init = 1'b0;
    int vectors_in_frame = 0;
    int vectors_expected = 0;
    bit debug_in_progress = 1'b0;

    // Users
    int train_count [16];
    bit reinit_pending [16];
    bit reinit_active [16];
    bit busy_forced [16];
    int interlock_misses = 0;

    // Symbols: issued to a lane, then accepted into the output FIFO
    typedef struct {
        int user;
        bit erasure;
        bit forward;
    } symbol_record;

    symbol_record issued [$];
    symbol_record accepted [$];
    int  output_occupancy = 0;
    int  port_symbols = 0;
    int  port_erasures = 0;
    int  dropped = 0;
    int  vectors_checked = 0;
    int  taps_checked = 0;
    int  accesses_checked = 0;

    function automatic void model_reset();
        model_locked = 1'b0;
        strobes_on = 1'b0;
        generate_index = 0;
        reference_fifo.delete();
        owed = 0;
        for (int index = 0; index < MAX_WORDS; index++) begin
            used_missing[index] = 1'b0;
            used_word[index] = 32'd0;
        end
        for (int entry = 0; entry < 32; entry++) begin
            slot_enable_shadow[entry] = 1'b0;
            slot_delay_shadow[entry] = 0;
            slot_enable_force[entry] = 1'b0;
            slot_delay_force[entry] = 0;
        end
        for (int user = 0; user < 16; user++) begin
            offset_shadow[user] = 0;
            offset_force[user] = 0;
            train_count[user] = 0;
            reinit_pending[user] = 1'b0;
            reinit_active[user] = 1'b0;
        end
        k_shadow = 6;
        k_force = 6;
        pilots_shadow = 8;
        pilots_force = 8;
        pattern_shadow = 0;
        pattern_force = 0;
        pending_frame = -1;
        train_value = 8;
        halt_request = 1'b0;
        halt_active = 1'b0;
        refill = 15;
        frame_running = 1'b0;
        frame_init = 1'b0;
        vectors_in_frame = 0;
        issued.delete();
        accepted.delete();
        output_occupancy = 0;
        port_symbols = 0;
        port_erasures = 0;
    endfunction

    // Chip sample tasks
    function automatic int sample_i(logic [63:0] word, int antenna);
        return int'($signed(word[16*antenna+8 +: 8]));
    endfunction

    function automatic int sample_q(logic [63:0] word, int antenna);
        return int'($signed(word[16*antenna +: 8]));
    endfunction

    // Direct despread of one entry: sum of r conj(c) over 16 chips
    function automatic logic [31:0] despread_direct(int frame, int delay, logic [31:0] code, int antenna);
        int total_re = 0;
        int total_im = 0;
        for (int j = 0; j < 16; j++) begin
            int chip = 16 * (frame - 15) + delay + j;
            int ri = sample_i(chip_value[chip], antenna);
            int rq = sample_q(chip_value[chip], antenna);
            int ci = code[2*j+1] ? -1 : 1;
            int cq = code[2*j] ? -1 : 1;
            total_re += ri * ci + rq * cq;
            total_im += rq * ci - ri * cq;
        end
        return {total_re[15:0], total_im[15:0]};
    endfunction

    function automatic int position_of(int frame, int user);
        return (frame + offset_force[user]) % 160;
    endfunction

    // Frame boundary of the model
    function automatic void model_boundary(int frame);
        if (frame > 0) begin
            check(vectors_in_frame == vectors_expected, $sformatf("frame %0d had %0d vectors, expected %0d",
                                                                  frame - 1, vectors_in_frame, vectors_expected));
        end
        vectors_in_frame = 0;
        if (frame == 0) begin
            halt_active = halt_request;
            refill = 15;
        end else if (halt_active && !halt_request) begin
            halt_active = 1'b0;
            refill = 15;
        end else if (!halt_active && halt_request) begin
            halt_active = 1'b1;
        end else if (!halt_active && refill > 0) begin
            refill--;
        end
        frame_init = !halt_active && refill == 15;
        frame_running = !halt_active && refill == 0;
        if (pending_frame == frame) begin
            for (int entry = 0; entry < 32; entry++) begin
                slot_enable_force[entry] = slot_enable_shadow[entry];
                slot_delay_force[entry] = slot_delay_shadow[entry];
            end
            for (int user = 0; user < 16; user++) begin
                offset_force[user] = offset_shadow[user];
            end
            k_force = k_shadow;
            pilots_force = pilots_shadow;
            pattern_force = pattern_shadow;
            pending_frame = -1;
        end
        // Re-initialisations run in frames with or without vectors
        vectors_expected = 0;
        for (int user = 0; user < 16; user++) begin
            reinit_active[user] = reinit_active[user] || reinit_pending[user];
            reinit_pending[user] = 1'b0;
            if (frame_init || frame_running || (reinit_active[user] && !busy_forced[user])) begin
                vectors_expected++;
            end
        end
        if (frame_init) begin
            for (int user = 0; user < 16; user++) begin
                train_count[user] = 0;
            end
        end
    endfunction

    // Vector handed to a lane at the end of chip period c
    function automatic void model_vector(longint edge_now);
        longint relative = edge_now - lock_edge;
        int     chip = int'(relative / 36) - 1;
        int     user = chip % 16;
        int     frame = chip / 16;
        int     lane = user % 2;
        bit     expect_init;
        bit     expect_mac;
        bit     expect_emit;
        bit     expect_update;
        bit     missing;
        bit     training;
        bit     pilot;
        int     position;
        int     pilot_value;
        bit     busy;
        symbol_record record;

        vectors_in_frame++;
        vectors_checked++;
        check(model_locked && relative % 36 == 0, "vector off the chip period end");
        check(dut.vec_valid == (2'b01 << lane), $sformatf("vector of user %0d on lane mask %b", user, dut.vec_valid));
        check(dut.vec_user == user / 2, $sformatf("vector local user %0d for user %0d", dut.vec_user, user));
        if (!(frame_init || frame_running || reinit_active[user])) begin
            fail($sformatf("vector for user %0d in frame %0d, which is neither running nor initialising", user, frame));
            return;
        end

        position = position_of(frame, user);
        pilot = position < pilots_force;
        pilot_value = (pattern_force >> (2 * (position % 8))) & 3;
        missing = 1'b0;
        if (frame >= 15) begin
            missing = used_missing[(frame - 15) * 32 + 2 * user] || used_missing[(frame - 15) * 32 + 2 * user + 1];
        end
        busy = busy_forced[user];
        training = train_count[user] < train_value;
        if (frame_init) begin
            expect_init = 1'b1;
            expect_mac = 1'b0;
            reinit_active[user] = 1'b0;
        end else if (reinit_active[user]) begin
            expect_init = !busy;
            expect_mac = 1'b0;
            reinit_active[user] = busy;
        end else begin
            expect_init = 1'b0;
            expect_mac = slot_enable_force[2*user] && slot_enable_force[2*user+1] && !missing && !busy;
        end
        if (frame_running && busy) begin
            interlock_misses++;
        end
        expect_emit = expect_mac && !training;
        expect_update = expect_mac && (!training || pilot);
        if (expect_init) begin
            train_count[user] = 0;
        end else if (expect_update && pilot && train_count[user] < 255) begin
            train_count[user]++;
        end

        check(dut.vec_init == expect_init, $sformatf("frame %0d user %0d vec_init %b", frame, user, dut.vec_init));
        check(dut.vec_mac == expect_mac, $sformatf("frame %0d user %0d vec_mac %b, expected %b", frame, user, dut.vec_mac, expect_mac));
        check(dut.vec_emit == expect_emit, $sformatf("frame %0d user %0d vec_emit %b", frame, user, dut.vec_emit));
        check(dut.vec_update == expect_update, $sformatf("frame %0d user %0d vec_update %b", frame, user, dut.vec_update));
        if (frame_running) begin
            check(dut.vec_pilot == pilot, $sformatf("frame %0d user %0d vec_pilot %b", frame, user, dut.vec_pilot));
            check(dut.vec_pilot_value == pilot_value[1:0], $sformatf("frame %0d user %0d pilot value %0d", frame, user, dut.vec_pilot_value));
            check(dut.vec_k == k_force[3:0], $sformatf("frame %0d user %0d vec_k %0d, expected %0d", frame, user, dut.vec_k, k_force));
        end

        // Taps against the direct sum
        if (expect_mac) begin
            for (int finger = 0; finger < 2; finger++) begin
                int entry = 2 * user + finger;
                logic [31:0] code = used_word[(frame - 15) * 32 + entry];
                for (int antenna = 0; antenna < 4; antenna++) begin
                    logic [31:0] expected = despread_direct(frame, slot_delay_force[entry], code, antenna);
                    logic [31:0] seen = dut.vec_taps[32*(4*finger+antenna) +: 32];
                    check(seen == expected, $sformatf("frame %0d entry %0d antenna %0d tap %h, direct %h",
                                                      frame, entry, antenna, seen, expected));
                end
            end
            taps_checked++;
        end

        record.user = user;
        record.erasure = !expect_emit;
        record.forward = frame_running;
        issued.push_back(record);
    endfunction

    // Chip-buffer accesses of the clock that ends at this edge
    function automatic void model_sram(longint edge_now);
        longint relative = edge_now - 1 - lock_edge;
        bit     memory_enable = dut.u_chip_buf.memory_enable;
        bit     memory_write = dut.u_chip_buf.memory_write;
        bit     memory_read = dut.u_chip_buf.memory_read;
        int     memory_address = dut.u_chip_buf.memory_address;
        bit     expect_write = 1'b0;
        bit     expect_read = 1'b0;
        int     expect_address = 0;

        if (model_locked && relative >= 0) begin
            int chip = int'(relative / 36);
            int clock = int'(relative % 36);
            int frame = chip / 16;
            int period = chip % 16;
            if (clock == 0 && !halt_active) begin
                expect_write = 1'b1;
                expect_address = chip % 256;
            end
            if (frame_running && clock >= 1 && clock <= 32) begin
                int entry = 2 * period + (clock >= 17 ? 1 : 0);
                int j = (clock - 1) % 16;
                expect_read = 1'b1;
                expect_address = (16 * (frame % 16) + 16 + slot_delay_force[entry] + j) % 256;
            end
            if (expect_write) begin
                check(memory_enable && memory_write && memory_address == expect_address
                      && dut.u_chip_buf.memory_write_data == chip_value[chip],
                      $sformatf("chip %0d write: enable %b write %b address %0d", chip, memory_enable, memory_write, memory_address));
                accesses_checked++;
            end else if (expect_read) begin
                check(memory_enable && memory_read && !memory_write && memory_address == expect_address,
                      $sformatf("chip %0d clock %0d read: enable %b read %b address %0d, expected %0d",
                                chip, clock, memory_enable, memory_read, memory_address, expect_address));
                accesses_checked++;
            end else if (!debug_in_progress) begin
                check(!memory_enable, $sformatf("chip %0d clock %0d: unplanned SRAM access", chip, clock));
            end
        end else if (!debug_in_progress) begin
            check(!memory_enable, "SRAM access before the lock");
        end
    endfunction

    // Scoreboard, once every core edge

    always @(posedge clk_core) begin : scoreboard
        longint edge_now;
        edge_now = edge_count;
        edge_count = edge_count + 1;

        if (!rst_n) begin
            check(code_ready == 1'b0, "code_ready during reset");
            check(sym_valid == 1'b0, "sym_valid during reset");
            model_locked = 1'b0;
        end

        // Lock at the first strobe after reset
        if (rst_n && dut.rst_core_n && !model_locked && chip_strobe) begin
            model_locked = 1'b1;
            lock_edge = edge_now;
        end

        // Debug accesses reach a memory only while halted
        if (dut.u_chip_buf.memory_enable && dut.u_chip_buf.memory_debug_data) begin
            check(dut.halted, "debug access to the chip buffer while not halted");
        end
        if (dut.lane_debug_request != 0) begin
            check(dut.halted, "debug request to a lane while not halted");
        end

        if (model_locked) begin
            if (dut.vec_valid != 0) begin
                model_vector(edge_now);
            end
            model_sram(edge_now);
        end else if (dut.vec_valid != 0) begin
            fail("vector before the lock");
        end

        if (model_locked && (edge_now - lock_edge) % 576 == 0) begin
            model_boundary(int'((edge_now - lock_edge) / 576));
        end

        // Entry takes precede arrivals of the same edge
        if (model_locked) begin
            longint relative;
            int     chip;
            int     clock;
            int     frame;
            int     index;
            relative = edge_now - lock_edge;
            chip = int'(relative / 36);
            clock = int'(relative % 36);
            frame = chip / 16;
            if (frame >= 15 && (clock == 1 || clock == 17)) begin
                index = (frame - 15) * 32 + 2 * (chip % 16) + (clock == 17 ? 1 : 0);
                if (reference_fifo.size() != 0) begin
                    used_word[index] = reference_fifo.pop_front();
                    used_missing[index] = 1'b0;
                end else begin
                    used_missing[index] = 1'b1;
                    owed++;
                    underruns++;
                end
            end
        end
        if (code_valid && code_ready) begin
            if (owed > 0) begin
                owed--;
            end else begin
                reference_fifo.push_back(code_data);
            end
            generate_index++;
        end

        // Symbols arriving from the lanes, in issue order
        for (int lane = 0; lane < 2; lane++) begin
            if (dut.lane_sym_valid[lane]) begin
                int          user;
                logic [31:0] data;
                symbol_record record;
                user = 2 * int'(dut.lane_sym_user[3*lane +: 3]) + lane;
                data = dut.lane_sym_data[32*lane +: 32];
                // A lane may send no symbol for an initialisation of the refill frame
                while (issued.size() != 0 && !issued[0].forward && issued[0].user != user) begin
                    void'(issued.pop_front());
                end
                if (issued.size() == 0) begin
                    fail($sformatf("lane %0d symbol for user %0d with none issued", lane, user));
                end else begin
                    record = issued.pop_front();
                    check(record.user == user, $sformatf("lane symbol for user %0d, expected user %0d", user, record.user));
                    if (record.erasure) begin
                        check(data == 32'd0, $sformatf("erasure of user %0d with data %h", user, data));
                    end
                    if (record.forward) begin
                        if (output_occupancy - (sym_valid ? 1 : 0) >= 16) begin
                            dropped++;
                        end else begin
                            accepted.push_back(record);
                            output_occupancy++;
                        end
                    end
                end
            end
        end

        // Symbols at the port
        if (sym_valid && sym_ready) begin
            symbol_record record;
            if (accepted.size() == 0) begin
                fail($sformatf("port symbol for user %0d with none expected", sym_user));
            end else begin
                record = accepted.pop_front();
                check(sym_user == record.user[3:0], $sformatf("port symbol for user %0d, expected %0d", sym_user, record.user));
                if (record.erasure) begin
                    check(sym_data == 32'd0, $sformatf("port erasure of user %0d with data %h", sym_user, sym_data));
                    port_erasures++;
                end
                port_symbols++;
                output_occupancy--;
            end
        end
    end

    // Chip source: a strobe every 36 clocks from strobe_start
    always @(negedge clk_core) begin : chip_source
        longint next_edge;
        longint relative;
        int     chip;
        next_edge = edge_count;
        chip_strobe <= 1'b0;
        chip_data <= {$urandom, $urandom};
        if (strobes_on && next_edge >= strobe_start) begin
            relative = next_edge - strobe_start;
            chip = int'(relative / 36);
            if (relative % 36 == 0 && chip < MAX_CHIPS) begin
                chip_data <= chip_value[chip];
                chip_strobe <= !strobe_missing[chip];
            end
            if (early_chip >= 0 && next_edge == strobe_start + 36 * longint'(early_chip) - early_clocks) begin
                chip_strobe <= 1'b1;
            end
        end
    end

    // Code source: words in entry order, a late word held back to the end of its chip period
    always @(negedge clk_core) begin : code_source
        int frame;
        int entry;
        bit hold;
        frame = 15 + generate_index / 32;
        entry = generate_index % 32;
        hold = 1'b0;
        if (code_late[generate_index]) begin
            hold = !model_locked || edge_count < lock_edge + 576 * longint'(frame) + 36 * longint'(entry / 2)
                                                 + longint'(code_release_clock[generate_index]);
        end
        code_valid <= rst_n && !hold && generate_index < MAX_WORDS;
        code_data <= code_value[generate_index];
    end

    // Four-phase handshake at the register port
    // The acknowledge moves at the edge before this sample, where the request is the last sample's
    bit          last_ack = 1'b0;
    bit          last_req = 1'b0;
    logic [31:0] last_rdata = 32'd0;

    always @(posedge clk_cfg) begin
        if (!rst_n) begin
            check(cfg_ack == 1'b0, "cfg_ack during reset");
        end
        if (cfg_ack && !last_ack) begin
            check(last_req, "cfg_ack rose without a request");
        end
        if (!cfg_ack && last_ack) begin
            check(!last_req, "cfg_ack fell while the request was high");
        end
        if (cfg_ack && last_ack) begin
            check(cfg_rdata == last_rdata, "cfg_rdata changed while cfg_ack was high");
        end
        last_ack = cfg_ack;
        last_req = cfg_req;
        last_rdata = cfg_rdata;
    end

    // Register access, returns clk_cfg cycles from request to acknowledge
    task automatic cfg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output int cycles);
        @(negedge clk_cfg);
        cfg_we = write;
        cfg_addr = address;
        cfg_wdata = data;
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cycles = 0;
        while (cfg_ack !== 1'b1) begin
            @(negedge clk_cfg);
            cycles++;
            if (cycles > 5000) begin
                fail($sformatf("no acknowledge for address %h", address));
                break;
            end
        end
        read_data = cfg_rdata;
        cfg_req = 1'b0;
        while (cfg_ack !== 1'b0) begin
            @(negedge clk_cfg);
        end
    endtask

    task automatic write_register(input bit [7:0] address, input bit [31:0] data);
        bit [31:0] ignored;
        int cycles;
        cfg_access(1'b1, address, data, ignored, cycles);
    endtask

    task automatic read_register(input bit [7:0] address, output bit [31:0] data);
        int cycles;
        cfg_access(1'b0, address, 32'd0, data, cycles);
    endtask

    task automatic expect_register(input bit [7:0] address, input bit [31:0] expected, input string what);
        bit [31:0] data;
        read_register(address, data);
        check(data == expected, $sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    // Position of the model in its frame, in core clocks
    function automatic int clock_in_frame();
        return int'((edge_count - 1 - lock_edge) % 576);
    endfunction

    function automatic int frame_now();
        return int'((edge_count - 1 - lock_edge) / 576);
    endfunction

    task automatic wait_frame(input int frame);
        while (!model_locked || frame_now() < frame) begin
            @(posedge clk_core);
        end
    endtask

    // Write inside chip periods 1 to 11 of a frame, so that it is in force from the next frame
    task automatic write_framed(input bit [7:0] address, input bit [31:0] data, output int frame);
        while (clock_in_frame() < 36 || clock_in_frame() >= 5 * 36) begin
            @(posedge clk_core);
        end
        frame = frame_now();
        write_register(address, data);
        check(frame_now() == frame && clock_in_frame() < 12 * 36, "framed write acknowledged late");
    endtask

    // Shadowed writes with the model's copy
    task automatic set_slot(input int entry, input bit enable, input int delay);
        int frame;
        slot_enable_shadow[entry] = enable;
        slot_delay_shadow[entry] = delay;
        if (model_locked) begin
            write_framed(SLOT + 8'(entry), {enable, 23'd0, 8'(delay)}, frame);
            pending_frame = frame + 1;
        end else begin
            write_register(SLOT + 8'(entry), {enable, 23'd0, 8'(delay)});
            slot_enable_force[entry] = enable;
            slot_delay_force[entry] = delay;
        end
    endtask

    task automatic set_offset(input int user, input int offset);
        int frame;
        offset_shadow[user] = offset;
        if (model_locked) begin
            write_framed(OFFSET + 8'(user), 32'(offset), frame);
            pending_frame = frame + 1;
        end else begin
            write_register(OFFSET + 8'(user), 32'(offset));
            offset_force[user] = offset;
        end
    endtask

    task automatic set_k(input int value);
        int frame;
        k_shadow = value;
        if (model_locked) begin
            write_framed(K, 32'(value), frame);
            pending_frame = frame + 1;
        end else begin
            write_register(K, 32'(value));
            k_force = value;
        end
    endtask

    task automatic set_pilot(input int pilots, input int pattern);
        int frame;
        pilots_shadow = pilots;
        pattern_shadow = pattern;
        if (model_locked) begin
            write_framed(PILOT, {16'(pattern), 8'd0, 8'(pilots)}, frame);
            pending_frame = frame + 1;
        end else begin
            write_register(PILOT, {16'(pattern), 8'd0, 8'(pilots)});
            pilots_force = pilots;
            pattern_force = pattern;
        end
    endtask

    task automatic set_halt(input bit value);
        int frame;
        if (model_locked) begin
            write_framed(CTRL, {31'd0, value}, frame);
        end else begin
            write_register(CTRL, {31'd0, value});
        end
        halt_request = value;
    endtask

    task automatic request_reinit(input int user);
        int frame;
        write_framed(REINIT, 32'd1 << user, frame);
        reinit_pending[user] = 1'b1;
    endtask

    // Status check and clear
    task automatic expect_status(input bit [5:0] expected, input string what);
        bit [31:0] data;
        read_register(STATUS, data);
        check(data[5:0] == expected, $sformatf("%s: STATUS sticky bits %b, expected %b", what, data[5:0], expected));
        write_register(STATUS, 32'h3F);
    endtask

    // Reset, then start the chip and code sources
    task automatic apply_reset(input int low_ns);
        rst_n = 1'b0;
        #(low_ns);
        model_reset();
        rst_n = 1'b1;
    endtask

    task automatic start_chips();
        strobe_start = edge_count + 20 + longint'($urandom_range(35));
        strobes_on = 1'b1;
    endtask

    // Default traffic: every entry enabled, delays spread, training off
    task automatic configure_traffic();
        for (int entry = 0; entry < 32; entry++) begin
            int delay = $urandom_range(224);
            if (entry == 0 || entry == 31) begin
                delay = 0;
            end
            if (entry == 1 || entry == 30) begin
                delay = 224;
            end
            set_slot(entry, 1'b1, delay);
        end
        write_register(TRAIN, 32'd0);
        train_value = 0;
    endtask

    task automatic drain_symbols();
        repeat (400) @(posedge clk_core);
        check(accepted.size() == 0, $sformatf("%0d symbols still expected at the port", accepted.size()));
    endtask

    // Transfers stop while the counters are read
    task automatic check_counters();
        bit [31:0] data;
        sym_ready = 1'b0;
        repeat (4) @(posedge clk_core);
        read_register(SYM_COUNT, data);
        check(data == 32'(port_symbols), $sformatf("SYM_COUNT %0d, port saw %0d", data, port_symbols));
        read_register(ERASE_COUNT, data);
        check(data == 32'(port_erasures), $sformatf("ERASE_COUNT %0d, port saw %0d", data, port_erasures));
        sym_ready = 1'b1;
    endtask

    // Test: every register's reset value and access type
    task automatic test_registers();
        bit [31:0] data;
        int cycles_plain;
        int cycles_debug;

        $display("registers: reset values");
        for (int address = 0; address < 256; address++) begin
            bit [31:0] expected = 32'd0;
            if (address == DBG_DATA) begin
                continue;
            end
            case (address)
                ID:        expected = 32'h5354_4301;
                K:         expected = 32'h0000_0006;
                PILOT:     expected = 32'h0000_0008;
                TRAIN:     expected = 32'h0000_0008;
                INIT_DIAG: expected = 32'h0000_2000;
                default:   expected = 32'd0;
            endcase
            expect_register(8'(address), expected, "reset value");
        end

        $display("registers: access types");
        for (int address = 0; address < 256; address++) begin
            if (address == CTRL || address == STATUS || address == DBG_DATA || address == REINIT) begin
                continue;
            end
            write_register(8'(address), 32'hFFFF_FFFF);
        end
        expect_register(ID, 32'h5354_4301, "ID is read-only");
        expect_register(FRAME, 32'd0, "FRAME is read-only");
        expect_register(FORCE_FRAME, 32'd0, "FORCE_FRAME is read-only");
        expect_register(SYM_COUNT, 32'd0, "SYM_COUNT is read-only");
        expect_register(ERASE_COUNT, 32'd0, "ERASE_COUNT is read-only");
        expect_register(LOOP_LAT, 32'd0, "LOOP_LAT is read-only");
        expect_register(K, 32'd6, "K refuses 15");
        expect_register(PILOT, 32'd8, "PILOT refuses 255 pilots");
        expect_register(TRAIN, 32'h0000_00FF, "TRAIN");
        expect_register(INIT_DIAG, 32'h0000_FFFF, "INIT_DIAG");
        expect_register(DBG_ADDR, 32'h0000_07FF, "DBG_ADDR");
        expect_register(DBG_HI, 32'hFFFF_FFFF, "DBG_HI");
        for (int entry = 0; entry < 32; entry++) begin
            expect_register(SLOT + 8'(entry), 32'd0, "SLOT refuses delay 255");
        end
        for (int user = 0; user < 16; user++) begin
            expect_register(OFFSET + 8'(user), 32'd0, "OFFSET refuses 255");
        end
        for (int address = 8'h10; address < 8'h20; address++) begin
            expect_register(8'(address), 32'd0, "unused address");
        end
        for (int address = 8'h50; address < 256; address++) begin
            expect_register(8'(address), 32'd0, "unused address");
        end
        expect_register(REINIT, 32'd0, "REINIT reads 0");
        expect_status(6'b010000, "refused values");
        expect_status(6'b000000, "STATUS cleared by writing 1");

        $display("registers: an event in the clock of its clear wins");
        fork
            write_register(STATUS, 32'h0000_0001);
            begin
                wait (dut.u_regs.write_status === 1'b1);
                #0.5;
                force dut.event_code_underrun = 1'b1;
                @(posedge clk_core);
                #0.5;
                // Forced back to its driver's value first: a bare release can leave the forced value
                force dut.event_code_underrun = 1'b0;
                #0.5;
                release dut.event_code_underrun;
            end
        join
        expect_status(6'b000001, "event in the clearing clock");
        expect_status(6'b000000, "cleared");

        $display("registers: value limits");
        for (int value = 0; value < 16; value++) begin
            write_register(K, 32'(value));
            if (value >= 4 && value <= 8) begin
                expect_register(K, 32'(value), "K in range");
                expect_status(6'b000000, "K in range");
            end else begin
                expect_status(6'b010000, "K out of range");
            end
        end
        write_register(PILOT, 32'hA5C3_00A0);
        expect_register(PILOT, 32'hA5C3_00A0, "PILOT 160 pilots");
        write_register(PILOT, 32'h1234_00A1);
        expect_register(PILOT, 32'hA5C3_00A0, "PILOT refuses 161");
        expect_status(6'b010000, "PILOT 161");
        write_register(SLOT + 8'd7, 32'hFFFF_FFE0);
        expect_register(SLOT + 8'd7, 32'h8000_00E0, "SLOT delay 224 with enable");
        write_register(SLOT + 8'd7, 32'h0000_00E1);
        expect_register(SLOT + 8'd7, 32'h8000_00E0, "SLOT refuses 225");
        expect_status(6'b010000, "SLOT 225");
        write_register(OFFSET + 8'd9, 32'hFFFF_FF9F);
        expect_register(OFFSET + 8'd9, 32'h0000_009F, "OFFSET 159");
        write_register(OFFSET + 8'd9, 32'h0000_00A0);
        expect_register(OFFSET + 8'd9, 32'h0000_009F, "OFFSET refuses 160");
        expect_status(6'b010000, "OFFSET 160");
        write_register(CTRL, 32'hFFFF_FFFE);
        expect_register(CTRL, 32'd0, "CTRL holds only HALT");

        $display("registers: debug access while not halted");
        cfg_access(1'b0, ID, 32'd0, data, cycles_plain);
        cfg_access(1'b0, DBG_DATA, 32'd0, data, cycles_debug);
        check(data == 32'd0, "refused debug read returns 0");
        check(cycles_debug <= cycles_plain + 1, $sformatf("refused debug access took %0d cycles, a plain read %0d",
                                                        cycles_debug, cycles_plain));
        expect_status(6'b100000, "debug read refused");
        cfg_access(1'b1, DBG_DATA, 32'h1234_5678, data, cycles_debug);
        check(cycles_debug <= cycles_plain + 1, "refused debug write acknowledged at once");
        expect_status(6'b100000, "debug write refused");
        check(!model_locked, "no lock without strobes");
        expect_register(STATUS, 32'd0, "STATUS before the lock");
    endtask

    // Test: lock, chip period plan, despread, shadow copies, training, re-initialisation
    task automatic test_frames();
        bit [31:0] data;
        int frame;

        $display("frames: configuration before the lock");
        configure_traffic();
        set_k(5);
        set_pilot(20, 16'h9C36);
        for (int user = 0; user < 16; user++) begin
            set_offset(user, (user < 8) ? 145 + user : $urandom_range(159));
        end
        write_register(TRAIN, 32'd2);
        train_value = 2;
        start_chips();
        wait_frame(1);
        read_register(STATUS, data);
        check(data[LOCKED_BIT] && !data[HALTED_BIT], $sformatf("STATUS after the lock %h", data));
        read_register(FRAME, data);
        check(data == 32'(frame_now()), $sformatf("FRAME %0d, model frame %0d", data, frame_now()));

        $display("frames: refill, then running from frame 15");
        wait_frame(17);
        check(taps_checked > 0, "no despread sums were checked");

        $display("frames: shadow writes under traffic");
        set_slot(4, 1'b1, 224);
        set_slot(5, 1'b1, 3);
        set_k(8);
        set_offset(3, 0);
        frame = pending_frame;
        wait_frame(frame);
        read_register(FORCE_FRAME, data);
        check(data == 32'(frame), $sformatf("FORCE_FRAME %0d, expected %0d", data, frame));
        expect_register(K, 32'd8, "K shadow");
        set_slot(9, 1'b0, 17);
        wait_frame(frame + 2);
        read_register(FORCE_FRAME, data);
        check(data == 32'(frame + 1), $sformatf("FORCE_FRAME %0d, expected %0d", data, frame + 1));

        $display("frames: re-initialisation of user 5 wins over its disabled entry");
        request_reinit(5);
        set_slot(10, 1'b0, 40);
        wait_frame(frame_now() + 2);
        set_slot(9, 1'b1, 17);
        set_slot(10, 1'b1, 40);
        wait_frame(frame_now() + 3);
        drain_symbols();
        check_counters();
        expect_status(6'b000000, "clean traffic");
    endtask

    // Test: missing and early strobes
    task automatic test_strobe();
        $display("strobe: missing strobe at chip 259, early strobe before chip 277");
        configure_traffic();
        strobe_missing[259] = 1'b1;
        early_chip = 277;
        early_clocks = 7;
        start_chips();
        wait_frame(17);
        expect_status(6'b001000, "missing strobe");
        wait_frame(18);
        expect_status(6'b001000, "early strobe");
        wait_frame(19);
        expect_status(6'b000000, "strobes on time");
        drain_symbols();
        check_counters();
    endtask

    // Test: code words withheld, owed words discarded, alignment back in the next frame
    task automatic test_underrun();
        $display("underrun: late words for frame 16 entry 6 and frame 17 entry 9");
        $display("underrun: word for frame 18 entry 13 arriving in the clock of its burst");
        configure_traffic();
        code_late[(16 - 15) * 32 + 6] = 1'b1;
        code_late[(17 - 15) * 32 + 9] = 1'b1;
        code_late[(18 - 15) * 32 + 13] = 1'b1;
        code_release_clock[(18 - 15) * 32 + 13] = 17;
        start_chips();
        wait_frame(16);
        expect_status(6'b000000, "no underrun in frame 15");
        wait_frame(17);
        expect_status(6'b000001, "underrun in frame 16");
        wait_frame(18);
        expect_status(6'b000001, "underrun in frame 17");
        wait_frame(19);
        expect_status(6'b000001, "underrun in frame 18");
        wait_frame(20);
        expect_status(6'b000000, "aligned again");
        check(underruns >= 2, $sformatf("model saw %0d underruns", underruns));
        check(owed == 0, "words still owed");
        drain_symbols();
        check_counters();
    endtask

    // March over one memory by the debug window
    task automatic march(input int memory, input int words);
        bit [31:0] data;
        for (int pass = 0; pass < 2; pass++) begin
            for (int word = 0; word < words; word++) begin
                bit [31:0] low = (pass == 0) ? {8'(memory), 8'(word), 16'h5A5A} : ~{8'(memory), 8'(word), 16'h5A5A};
                write_register(DBG_ADDR, {21'd0, 3'(memory), 8'(word)});
                if (memory == 0) begin
                    write_register(DBG_HI, ~low);
                end
                write_register(DBG_DATA, low);
            end
            for (int word = 0; word < words; word++) begin
                bit [31:0] low = (pass == 0) ? {8'(memory), 8'(word), 16'h5A5A} : ~{8'(memory), 8'(word), 16'h5A5A};
                write_register(DBG_ADDR, {21'd0, 3'(memory), 8'(word)});
                if (memory == 0) begin
                    write_register(DBG_HI, 32'd0);
                end
                read_register(DBG_DATA, data);
                check(data == low, $sformatf("memory %0d word %0d reads %h, wrote %h", memory, word, data, low));
                if (memory == 0) begin
                    read_register(DBG_HI, data);
                    check(data == ~low, $sformatf("chip buffer word %0d upper half %h", word, data));
                end
            end
        end
    endtask

    // Test: halt before the lock, halt at a boundary, debug access, resume
    task automatic test_halt();
        bit [31:0] data;
        int cycles;
        int frame;

        $display("halt: before the lock it takes effect at once");
        configure_traffic();
        set_halt(1'b1);
        expect_register(STATUS, 32'h0000_0100, "halted before the lock");
        debug_in_progress = 1'b1;
        march(0, 8);
        debug_in_progress = 1'b0;
        set_halt(1'b0);
        expect_register(STATUS, 32'h0000_0000, "resumed before the lock");

        start_chips();
        wait_frame(16);
        $display("halt: debug access while running is refused at once");
        cfg_access(1'b0, ID, 32'd0, data, cycles);
        for (int memory = 0; memory <= 4; memory++) begin
            write_register(DBG_ADDR, {21'd0, 3'(memory), 8'h05});
            cfg_access(1'b0, DBG_DATA, 32'd0, data, frame);
            check(data == 32'd0 && frame <= cycles + 1, "refused debug read while running");
            cfg_access(1'b1, DBG_DATA, 32'hDEAD_BEEF, data, frame);
            check(frame <= cycles + 1, "refused debug write while running");
            expect_status(6'b100000, "debug refused while running");
        end

        $display("halt: halt at the next boundary");
        set_halt(1'b1);
        frame = frame_now() + 1;
        wait_frame(frame);
        check(dut.vec_valid == 0, "no vector in the halted frame");
        cycles = 0;
        data = 32'd0;
        while (!data[HALTED_BIT] && cycles < 100) begin
            read_register(STATUS, data);
            check(!data[HALTED_BIT] || (&dut.lane_idle), "HALTED while a lane is busy");
            cycles++;
        end
        check(data[HALTED_BIT], $sformatf("HALTED after the lanes went idle, STATUS %h", data));
        $display("halt: HALTED %0d clocks into frame %0d", clock_in_frame(), frame_now());

        $display("halt: re-initialisation of user 7 while halted");
        request_reinit(7);
        wait_frame(frame_now() + 1);
        while (dut.vec_valid == 0) begin
            @(posedge clk_core);
        end
        check(dut.vec_init && dut.vec_valid == 2'b10 && dut.vec_user == 3'd3, "re-initialisation vector while halted");
        repeat (3) @(posedge clk_core);
        check(!dut.halted, "HALTED clears while the re-initialisation runs");
        cycles = 0;
        data = 32'd0;
        while (!data[HALTED_BIT] && cycles < 100) begin
            read_register(STATUS, data);
            cycles++;
        end
        check(data[HALTED_BIT], "HALTED again after the re-initialisation");

        $display("halt: march over the chip buffer and the lane banks");
        debug_in_progress = 1'b1;
        march(0, 256);
        for (int memory = 1; memory <= 4; memory++) begin
            march(memory, 16);
        end
        write_register(DBG_ADDR, 32'h0000_0700);
        read_register(DBG_DATA, data);
        check(data == 32'd0, "unused memory select reads 0");
        debug_in_progress = 1'b0;
        expect_status(6'b000000, "debug access while halted");

        $display("halt: resume, refill, running again");
        set_halt(1'b0);
        frame = frame_now() + 1;
        wait_frame(frame);
        expect_register(STATUS, 32'h0000_0200, "resumed");
        $display("halt: re-initialisation of user 2 in a refill frame");
        wait_frame(frame + 2);
        request_reinit(2);
        wait_frame(frame + 17);
        drain_symbols();
        check_counters();
    endtask

    // Test: output FIFO overflow with sym_ready low for two frames
    task automatic test_overflow();
        bit [31:0] data;
        $display("overflow: sym_ready low through frames 16 and 17");
        configure_traffic();
        start_chips();
        wait_frame(16);
        sym_ready = 1'b0;
        wait_frame(18);
        sym_ready = 1'b1;
        wait_frame(19);
        check(dropped > 0, "no symbol was dropped");
        $display("overflow: %0d symbols dropped", dropped);
        expect_status(6'b000010, "overflow");
        wait_frame(20);
        expect_status(6'b000000, "no overflow with sym_ready high");
        drain_symbols();
        check_counters();
    endtask

    // Test: a vector for a busy user becomes an erasure
    task automatic test_interlock();
        $display("interlock: user 3 busy at its vector in frame 17");
        configure_traffic();
        start_chips();
        wait_frame(17);
        while (clock_in_frame() < 3 * 36 + 2) begin
            @(posedge clk_core);
        end
        busy_forced[3] = 1'b1;
        force dut.user_busy = 16'h0200;
        repeat (36) @(posedge clk_core);
        release dut.user_busy;
        busy_forced[3] = 1'b0;
        wait_frame(18);
        expect_status(6'b000100, "interlock miss");
        check(interlock_misses == 1, $sformatf("model saw %0d interlock misses", interlock_misses));
        wait_frame(19);
        expect_status(6'b000000, "no interlock miss");
        drain_symbols();
        check_counters();
    endtask

    // Test: reset in mid-traffic, an access at once after it
    task automatic test_reset();
        bit [31:0] data;
        $display("reset: traffic to frame 16, then reset for 100 ns");
        configure_traffic();
        start_chips();
        wait_frame(16);
        repeat ($urandom_range(575)) @(posedge clk_core);
        write_register(K, 32'd4);
        fork
            begin
                rst_n = 1'b0;
                #100;
                check(code_ready == 1'b0 && sym_valid == 1'b0 && cfg_ack == 1'b0, "outputs during reset");
            end
            begin
                #40;
                cfg_we = 1'b0;
                cfg_addr = ID;
                cfg_req = 1'b1;
            end
        join
        model_reset();
        rst_n = 1'b1;
        $display("reset: request raised during reset is served after it");
        while (cfg_ack !== 1'b1) begin
            @(negedge clk_cfg);
        end
        check(cfg_rdata == 32'h5354_4301, "request from reset");
        cfg_req = 1'b0;
        while (cfg_ack !== 1'b0) begin
            @(negedge clk_cfg);
        end
        expect_register(K, 32'd6, "K after reset");
        expect_register(STATUS, 32'd0, "STATUS after reset");
        expect_register(FRAME, 32'd0, "FRAME after reset");
        $display("reset: lock again and run");
        configure_traffic();
        start_chips();
        wait_frame(17);
        drain_symbols();
        check_counters();
    endtask

    // Watchdog
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk_core);
        fail("watchdog");
        $display("TEST FAIL %s", test_name);
        $finish;
    end

    initial begin
        for (int chip = 0; chip < MAX_CHIPS; chip++) begin
            chip_value[chip] = {$urandom, $urandom};
            strobe_missing[chip] = 1'b0;
        end
        for (int word = 0; word < MAX_WORDS; word++) begin
            code_value[word] = $urandom;
            code_late[word] = 1'b0;
            code_release_clock[word] = 36;
        end
        for (int user = 0; user < 16; user++) begin
            busy_forced[user] = 1'b0;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "registers";
        end
        $display("test %s", test_name);
        // A falling reset edge after the synchronisers have released, so that gated registers reset too
        #(50);
        rst_n = 1'b0;
        #(100);
        model_reset();
        rst_n = 1'b1;
        repeat (4) @(posedge clk_cfg);
        case (test_name)
            "registers": test_registers();
            "frames":    test_frames();
            "strobe":    test_strobe();
            "underrun":  test_underrun();
            "halt":      test_halt();
            "overflow":  test_overflow();
            "interlock": test_interlock();
            "reset":     test_reset();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase
        $display("checked %0d vectors, %0d despread sums, %0d SRAM accesses, %0d port symbols (%0d erasures), %0d dropped",
                 vectors_checked, taps_checked, accesses_checked, port_symbols, port_erasures, dropped);
        if (errors == 0) begin
            $display("TEST PASS %s", test_name);
        end else begin
            $display("TEST FAIL %s (%0d errors)", test_name, errors);
        end
        $finish;
    end

endmodule
