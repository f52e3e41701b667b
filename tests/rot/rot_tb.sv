// Rotation engine unit test
`timescale 1ns / 1ps

module rot_tb;

    localparam integer MAX_JOBS = 2048;
    localparam integer USERS = 8;
    localparam integer JOB_SPACING = 72;
    localparam integer LOOP_CLOCKS = 15;

    // Lane handshake, measured on the lane: job offers 60 to 83 clocks apart, one in eight a
    // vector later; cmac reads the update job in place and takes it 11 to 23 clocks after it appears
    localparam integer LANE_GAP_MIN = 60;
    localparam integer LANE_GAP_MAX = 83;
    localparam integer LANE_UPDATE_MIN = 11;
    localparam integer LANE_UPDATE_MAX = 23;

    // Clock and reset
    real period_ns = 7.234;
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #(period_ns / 2.0) clk = ~clk;

    // Device under test
    reg          job_valid = 1'b0;
    wire         job_ready;
    reg  [2:0]   job_user = 3'd0;
    reg  [3:0]   job_k = 4'd0;
    reg  [255:0] job_a = 256'd0;
    reg  [31:0]  job_xi = 32'd0;
    wire         rd_valid;
    wire         rd_bank;
    wire [7:0]   rd_addr;
    reg  [31:0]  rd_data = 32'd0;
    wire         wr_valid;
    wire         wr_bank;
    wire [7:0]   wr_addr;
    wire [31:0]  wr_data;
    wire         upd_valid;
    reg          upd_ready = 1'b0;
    wire [2:0]   upd_user;
    wire [255:0] upd_h;
    wire [31:0]  upd_s;
    wire         rot_idle;

    rot dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_user(job_user),
        .job_k(job_k),
        .job_a(job_a),
        .job_xi(job_xi),
        .rd_valid(rd_valid),
        .rd_bank(rd_bank),
        .rd_addr(rd_addr),
        .rd_data(rd_data),
        .wr_valid(wr_valid),
        .wr_bank(wr_bank),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .upd_valid(upd_valid),
        .upd_ready(upd_ready),
        .upd_user(upd_user),
        .upd_h(upd_h),
        .upd_s(upd_s),
        .rot_idle(rot_idle)
    );

    // Jobs and the C model's answers
    reg [3:0]  jobs_k [0:MAX_JOBS-1];
    reg [31:0] jobs_a [0:MAX_JOBS*8-1];
    reg [31:0] jobs_xi [0:MAX_JOBS-1];
    reg [31:0] jobs_s_in [0:MAX_JOBS*36-1];
    reg [31:0] expect_s_out [0:MAX_JOBS*36-1];
    reg [31:0] expect_h [0:MAX_JOBS*8-1];
    reg [31:0] expect_scalar [0:MAX_JOBS-1];
    integer job_count = 0;

    // Factor banks: two banks of 256 words
    reg [31:0] bank [0:511];
    reg [31:0] read_word = 32'd0;

    // Bookkeeping per user
    integer    user_job [0:USERS-1];
    reg [35:0] user_writes [0:USERS-1];
    longint    user_taken_cycle [0:USERS-1];
    reg        user_offered [0:USERS-1];

    // Read history for the loop check
    reg        read_valid_history [0:31];
    reg [8:0]  read_address_history [0:31];

    longint cycle = 0;
    integer errors = 0;
    integer jobs_taken = 0;
    integer jobs_done = 0;
    integer writes_checked = 0;
    integer reads_seen = 0;
    integer in_flight = 0;
    integer in_flight_max = 0;
    longint latency_sum = 0;
    longint latency_max = 0;
    longint latency_min = 1000000;
    longint burst_first_take = -1;
    longint burst_last_done = 0;
    integer burst_jobs = 0;
    integer ready_percent = 100;
    integer stall_start = -1;
    integer stall_clocks = 0;
    string  test_name = "rate";
    longint job_offer_cycle = 0;
    longint job_wait_max = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("[%0d] ERROR %s", cycle, message);
    endtask

    // Read the job file and the model's results (hex words, comments removed)
    task automatic load_files;
        string  jobs_path;
        string  expect_path;
        integer fd_jobs;
        integer fd_expect;
        integer n;
        integer i;
        integer status;
        reg [31:0] word;
        if (!$value$plusargs("jobs=%s", jobs_path))
            jobs_path = "build/rot/jobs.hex";
        if (!$value$plusargs("expected=%s", expect_path))
            expect_path = "build/rot/expected.hex";
        fd_jobs = $fopen(jobs_path, "r");
        fd_expect = $fopen(expect_path, "r");
        if (fd_jobs == 0 || fd_expect == 0) begin
            $display("BENCH FAIL: cannot open %s or %s", jobs_path, expect_path);
            $finish;
        end
        n = 0;
        while (n < MAX_JOBS) begin
            status = $fscanf(fd_jobs, "%h", word);
            if (status != 1)
                break;
            jobs_k[n] = word[3:0];
            for (i = 0; i < 8; i++) begin
                status = $fscanf(fd_jobs, "%h", word);
                jobs_a[n*8+i] = word;
            end
            status = $fscanf(fd_jobs, "%h", word);
            jobs_xi[n] = word;
            for (i = 0; i < 36; i++) begin
                status = $fscanf(fd_jobs, "%h", word);
                jobs_s_in[n*36+i] = word;
            end
            for (i = 0; i < 36; i++) begin
                status = $fscanf(fd_expect, "%h", word);
                expect_s_out[n*36+i] = word;
            end
            for (i = 0; i < 8; i++) begin
                status = $fscanf(fd_expect, "%h", word);
                expect_h[n*8+i] = word;
            end
            status = $fscanf(fd_expect, "%h", word);
            if (status != 1) begin
                $display("BENCH FAIL: expected results end before job %0d", n);
                $finish;
            end
            expect_scalar[n] = word;
            n++;
        end
        job_count = n;
        $fclose(fd_jobs);
        $fclose(fd_expect);
        $display("rot_tb: %0d jobs from %s", job_count, jobs_path);
    endtask

    function automatic integer entry_of(input integer address, input integer bank_select);
        entry_of = 2 * (address % 22) + bank_select;
    endfunction

    // Bank model: read at the SRAM edge, then captured at the bank; written at the edge after wr_valid
    reg read_word_valid = 1'b0;
    always @(posedge clk) begin
        read_word <= bank[{rd_bank, rd_addr}];
        read_word_valid <= rd_valid;
        rd_data <= read_word_valid ? read_word : 32'hxxxxxxxx;
    end

    // Job handshake seen at the clock edge; the driver works on falling edges
    reg job_took = 1'b0;
    longint job_took_cycle = 0;

    // Monitor every clock
    always @(posedge clk) begin
        integer slot;
        integer user;
        integer entry;
        integer job;
        integer i;
        cycle <= cycle + 1;
        job_took = job_valid && job_ready;
        if (job_took)
            job_took_cycle = cycle;
        if (rst_n) begin
            slot = int'(cycle % 32);
            read_valid_history[slot] <= rd_valid;
            read_address_history[slot] <= {rd_bank, rd_addr};
            if (rd_valid)
                reads_seen = reads_seen + 1;

            // No read and write of one word in one clock
            if (rd_valid && wr_valid && rd_bank == wr_bank && rd_addr == wr_addr)
                fail($sformatf("read and write of bank %0d address %0d in one clock", wr_bank, wr_addr));

            if (wr_valid) begin
                integer past;
                past = int'((cycle - LOOP_CLOCKS) % 32);
                if (!read_valid_history[past] || read_address_history[past] != {wr_bank, wr_addr})
                    fail($sformatf("write of bank %0d address %0d not %0d clocks after its read",
                                   wr_bank, wr_addr, LOOP_CLOCKS));
                user = wr_addr / 22;
                entry = entry_of(wr_addr, wr_bank);
                if (wr_addr >= 176 || user_job[user] < 0) begin
                    fail($sformatf("write of bank %0d address %0d outside a job", wr_bank, wr_addr));
                end else begin
                    job = user_job[user];
                    if (user_writes[user][entry])
                        fail($sformatf("user %0d entry %0d written twice", user, entry));
                    user_writes[user][entry] = 1'b1;
                    if (wr_data !== expect_s_out[job*36+entry])
                        fail($sformatf("job %0d user %0d S entry %0d: %08h, model %08h", job, user, entry,
                                       wr_data, expect_s_out[job*36+entry]));
                    writes_checked = writes_checked + 1;
                end
                bank[{wr_bank, wr_addr}] <= wr_data;
            end

            // Update job offered: latency to the first clock of upd_valid
            if (upd_valid) begin
                user = upd_user;
                if (user_job[user] < 0) begin
                    fail($sformatf("update job for idle user %0d", user));
                end else if (!user_offered[user]) begin
                    longint latency;
                    user_offered[user] = 1'b1;
                    latency = cycle - user_taken_cycle[user];
                    latency_sum = latency_sum + latency;
                    if (latency > latency_max)
                        latency_max = latency;
                    if (latency < latency_min)
                        latency_min = latency;
                end
            end

            // Update job taken
            if (upd_valid && upd_ready) begin
                user = upd_user;
                if (user_job[user] >= 0) begin
                    job = user_job[user];
                    for (i = 0; i < 8; i++) begin
                        if (upd_h[32*i +: 32] !== expect_h[job*8+i])
                            fail($sformatf("job %0d user %0d H%0d: %08h, model %08h", job, user, i + 1,
                                           upd_h[32*i +: 32], expect_h[job*8+i]));
                    end
                    if (upd_s !== expect_scalar[job])
                        fail($sformatf("job %0d user %0d s: %08h, model %08h", job, user, upd_s,
                                       expect_scalar[job]));
                    if (user_writes[user] !== {36{1'b1}})
                        fail($sformatf("job %0d user %0d: update before all 36 write-backs (%09h)", job, user,
                                       user_writes[user]));
                    user_job[user] = -1;
                    user_offered[user] = 1'b0;
                    jobs_done = jobs_done + 1;
                    in_flight = in_flight - 1;
                end
            end
        end
    end

    // Update job held until taken
    reg          held_valid = 1'b0;
    reg [2:0]    held_user;
    reg [255:0]  held_h;
    reg [31:0]   held_s;
    always @(posedge clk) begin
        if (rst_n && held_valid) begin
            if (!upd_valid || upd_user !== held_user || upd_h !== held_h || upd_s !== held_s)
                fail("update job changed before it was taken");
        end
        held_valid <= upd_valid && !upd_ready;
        held_user <= upd_user;
        held_h <= upd_h;
        held_s <= upd_s;
    end

    // Consumer of update jobs: random ready, with one long stall in the burst test, or as cmac takes them
    integer update_clocks = 0;
    integer update_delay = 0;
    always @(negedge clk) begin
        if (!rst_n) begin
            upd_ready <= 1'b0;
        end else if (test_name == "lane") begin
            if (!upd_valid) begin
                update_clocks = 0;
                upd_ready <= 1'b0;
            end else begin
                if (update_clocks == 0)
                    update_delay = LANE_UPDATE_MIN + int'($urandom % (LANE_UPDATE_MAX - LANE_UPDATE_MIN + 1));
                upd_ready <= (update_clocks == update_delay);
                update_clocks = update_clocks + 1;
            end
        end else if (stall_start >= 0 && cycle >= stall_start && cycle < stall_start + stall_clocks) begin
            upd_ready <= 1'b0;
        end else begin
            upd_ready <= ($urandom % 100) < ready_percent;
        end
    end

    // Present job n for user n mod 8 once that user's last job is complete
    task automatic present_job(input integer n);
        integer user;
        integer i;
        user = n % USERS;
        while (user_job[user] >= 0)
            @(negedge clk);
        for (i = 0; i < 36; i++)
            bank[{i[0], 8'(22 * user + i / 2)}] = jobs_s_in[n*36+i];
        user_job[user] = n;
        user_writes[user] = 36'd0;
        user_offered[user] = 1'b0;
        job_user = 3'(user);
        job_k = jobs_k[n];
        job_xi = jobs_xi[n];
        for (i = 0; i < 8; i++)
            job_a[32*i +: 32] = jobs_a[n*8+i];
        job_valid = 1'b1;
        job_offer_cycle = cycle;
        @(negedge clk);
        while (!job_took)
            @(negedge clk);
        user_taken_cycle[user] = job_took_cycle;
        if (job_took_cycle - job_offer_cycle > job_wait_max)
            job_wait_max = job_took_cycle - job_offer_cycle;
        jobs_taken = jobs_taken + 1;
        in_flight = in_flight + 1;
        if (in_flight > in_flight_max)
            in_flight_max = in_flight;
        job_valid = 1'b0;
        job_a = {256{1'bx}};
        job_xi = 32'hxxxxxxxx;
    endtask

    // Watchdog: jobs must keep moving
    initial begin
        integer last_done;
        integer last_taken;
        integer quiet;
        last_done = 0;
        last_taken = 0;
        quiet = 0;
        forever begin
            repeat (1000) @(posedge clk);
            if (jobs_done == last_done && jobs_taken == last_taken) begin
                quiet = quiet + 1;
                if (quiet >= 5) begin
                    $display("BENCH FAIL: no job taken or completed for 5000 clocks (%0d taken, %0d done)",
                             jobs_taken, jobs_done);
                    $finish;
                end
            end else begin
                quiet = 0;
            end
            last_done = jobs_done;
            last_taken = jobs_taken;
        end
    end

    initial begin
        integer n;
        integer i;
        longint start_cycle;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "rate";
        for (i = 0; i < USERS; i++) begin
            user_job[i] = -1;
            user_writes[i] = 36'd0;
            user_offered[i] = 1'b0;
        end
        for (i = 0; i < 32; i++) begin
            read_valid_history[i] = 1'b0;
            read_address_history[i] = 9'd0;
        end
        for (i = 0; i < 512; i++)
            bank[i] = 32'd0;
        load_files();

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        if (!rot_idle || upd_valid || rd_valid || wr_valid)
            fail("not idle after reset");

        if (test_name == "rate") begin
            // One job every 72 clocks, update jobs taken at once
            $display("rot_tb: rate test, one job every %0d clocks", JOB_SPACING);
            ready_percent = 100;
            start_cycle = cycle;
            for (n = 0; n < job_count; n++) begin
                while (cycle < start_cycle + longint'(n) * JOB_SPACING)
                    @(negedge clk);
                present_job(n);
                if (job_took_cycle > start_cycle + longint'(n) * JOB_SPACING + 1)
                    fail($sformatf("job %0d taken %0d clocks late", n,
                                   job_took_cycle - (start_cycle + longint'(n) * JOB_SPACING)));
                if (n % 100 == 99)
                    $display("rot_tb: %0d jobs taken, %0d done, %0d write-backs checked", jobs_taken, jobs_done,
                             writes_checked);
            end
        end else if (test_name == "lane") begin
            // Jobs in user order at the lane's spacing, each offered a gap after the last was taken
            $display("rot_tb: lane test, jobs %0d to %0d clocks apart, update jobs taken after %0d to %0d clocks",
                     LANE_GAP_MIN, LANE_GAP_MAX, LANE_UPDATE_MIN, LANE_UPDATE_MAX);
            for (n = 0; n < job_count; n++) begin
                present_job(n);
                if (n % 100 == 99)
                    $display("rot_tb: %0d jobs taken, %0d done, %0d write-backs checked", jobs_taken, jobs_done,
                             writes_checked);
                i = LANE_GAP_MIN + int'($urandom % (LANE_GAP_MAX - LANE_GAP_MIN + 1));
                if ($urandom % 8 == 0)
                    i = i + JOB_SPACING;
                repeat (i) @(negedge clk);
            end
        end else begin
            // Bursts of back-to-back jobs with a random consumer and one long stall
            $display("rot_tb: burst test");
            ready_percent = 60;
            stall_start = int'(cycle) + 2000;
            stall_clocks = 600;
            n = 0;
            while (n < job_count / 2) begin
                for (i = 0; i < 24 && n < job_count / 2; i++) begin
                    present_job(n);
                    n++;
                end
                $display("rot_tb: %0d jobs taken, %0d done, %0d write-backs checked", jobs_taken, jobs_done,
                         writes_checked);
                repeat ($urandom % 200) @(negedge clk);
            end

            // Saturated: jobs back to back, update jobs taken at once; timed after the first eight
            $display("rot_tb: saturated test");
            while (jobs_done < jobs_taken)
                @(negedge clk);
            ready_percent = 100;
            while (n < job_count) begin
                present_job(n);
                if (n == job_count / 2 + 8) begin
                    burst_first_take = job_took_cycle;
                    burst_jobs = 0;
                end else if (burst_first_take >= 0) begin
                    burst_jobs++;
                    burst_last_done = job_took_cycle;
                end
                n++;
            end
        end

        while (jobs_done < jobs_taken)
            @(negedge clk);
        repeat (20) @(negedge clk);
        if (!rot_idle)
            fail("not idle after the last job");
        if (wr_valid || rd_valid || upd_valid)
            fail("bank or update traffic after the last job");

        $display("rot_tb: %0d jobs, %0d write-backs and %0d reads checked", jobs_done, writes_checked, reads_seen);
        if (jobs_done > 0)
            $display("FIGURE job_latency_mean_clocks %0.1f", real'(latency_sum) / jobs_done);
        $display("FIGURE job_latency_min_clocks %0d", latency_min);
        $display("FIGURE job_latency_max_clocks %0d", latency_max);
        $display("FIGURE jobs_in_flight_max %0d", in_flight_max);
        $display("FIGURE job_wait_max_clocks %0d", job_wait_max);
        if (test_name != "rate" && burst_jobs > 0)
            $display("FIGURE saturated_clocks_per_job %0.1f", real'(burst_last_done - burst_first_take) / burst_jobs);
        if (jobs_done != job_count)
            fail($sformatf("%0d of %0d jobs done", jobs_done, job_count));
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
