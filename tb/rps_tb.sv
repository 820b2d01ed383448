`timescale 1ns / 1ps

module rps_tb;

    localparam int ARRIVAL_DEPTH = 8192;
    localparam int SCRIPT_DEPTH = 2048;
    localparam int STALL_LIMIT = 6000;
    localparam int CYCLE_LIMIT = 60000;
    localparam int DIAG_MARGIN = 32;
    localparam int CLEAR_CYCLES = 128;
    localparam int READY_EDGE = 133;
    localparam int PULL_LATENCY = 12;
    localparam int SLICE_READ_CYCLES = 8;
    localparam int READMIT_LEAD = 20;
    localparam int READMIT_LATE = 8;
    localparam int BUILT_QUEUE_DEPTH = 40;
    // two entries in each of the four skids after the pull queue and the four ahead of admission
    localparam int PATH_SKID_ENTRIES = 16;

    // script operations, numbered as in the reference model
    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_RELEASE = 8'h01;
    localparam logic [7:0] OP_WAIT_ACCEPTED = 8'h02;
    localparam logic [7:0] OP_QUIET = 8'h03;
    localparam logic [7:0] OP_IDLE = 8'h04;
    localparam logic [7:0] OP_WRITE = 8'h05;
    localparam logic [7:0] OP_READ = 8'h06;
    localparam logic [7:0] OP_PULL_MODE = 8'h07;
    localparam logic [7:0] OP_CORE_RESET = 8'h08;
    localparam logic [7:0] OP_AXI_RESET = 8'h09;
    localparam logic [7:0] OP_MEASURE = 8'h0A;
    localparam logic [7:0] OP_RATE_CHECK = 8'h0B;
    localparam logic [7:0] OP_STALL_CHECK = 8'h0C;
    localparam logic [7:0] OP_DIAG = 8'h0D;
    localparam logic [7:0] OP_DIAG_WINDOW = 8'h0E;
    localparam logic [7:0] OP_CANDIDATE = 8'h0F;
    localparam logic [7:0] OP_WAIT_READY = 8'h10;
    localparam logic [7:0] OP_SAME_EDGE = 8'h11;
    localparam logic [7:0] OP_READMIT_WATCH = 8'h12;
    localparam logic [7:0] OP_LATENCY_FIGURE = 8'h13;
    localparam logic [7:0] OP_AXI_WAIT = 8'h14;
    localparam logic [7:0] OP_AXI_READY_MODE = 8'h15;
    localparam logic [7:0] OP_WAIT_WRITE_ACCEPTED = 8'h16;
    localparam logic [7:0] OP_AXI_PERIOD = 8'h17;
    localparam logic [7:0] OP_POLL = 8'h18;
    localparam logic [7:0] OP_READMIT_PHASE = 8'h19;
    localparam logic [7:0] OP_DIAG_PINNED = 8'h1A;
    localparam logic [7:0] OP_WAIT_STALLED = 8'h1B;
    localparam logic [7:0] OP_OFFER_AT_READY = 8'h1C;
    localparam logic [7:0] OP_STREAM_MARK = 8'h1D;
    localparam logic [7:0] OP_STREAM_CHECK = 8'h1E;
    localparam logic [7:0] OP_AXI_ACCEPTED = 8'h1F;
    localparam logic [7:0] OP_CORE_PULSE = 8'h20;
    localparam logic [7:0] OP_FILL = 8'h21;
    localparam logic [7:0] OP_DRAIN = 8'h22;
    localparam logic [7:0] OP_LINE_RATE = 8'h23;

    localparam logic [11:0] READMIT_INTERVAL = 12'h014;
    localparam logic [11:0] STATUS = 12'h018;
    localparam logic [11:0] DIAG_REQUEST = 12'h040;
    localparam logic [11:0] DIAG_STATUS = 12'h044;
    localparam logic [11:0] DIAG_A = 12'h048;
    localparam logic [11:0] DIAG_B = 12'h04C;
    localparam logic [11:0] SLICE_WORDS = 12'h100;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [31:0] CORE_READY = 32'h0000FF01;

    // ports
    logic        clk;
    logic        rst_n;
    logic        s_axi_aresetn;
    wire         axi_clk_out;

    logic        arr_valid;
    wire         arr_ready;
    logic [63:0] arr_data;

    wire         pull_valid;
    logic        pull_ready;
    wire  [47:0] pull_data;

    logic        scan_en;
    logic [17:0] scan_in;
    wire  [17:0] scan_out;

    logic        s_axi_awvalid;
    wire         s_axi_awready;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_wvalid;
    wire         s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    wire         s_axi_bvalid;
    logic        s_axi_bready;
    wire  [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    wire         s_axi_arready;
    logic [11:0] s_axi_araddr;
    wire         s_axi_rvalid;
    logic        s_axi_rready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;

    rps_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axi_aresetn(s_axi_aresetn),
        .axi_clk_out(axi_clk_out),
        .arr_valid(arr_valid),
        .arr_ready(arr_ready),
        .arr_data(arr_data),
        .pull_valid(pull_valid),
        .pull_ready(pull_ready),
        .pull_data(pull_data),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp)
    );

    // run data, each arrival line {gap, pull flags, entropy, base, advance, descriptor}
    string        test_name;
    bit started = 0;
    real          period_ns;
    int           pull_queue_depth;
    logic [115:0] arrival_table [0:ARRIVAL_DEPTH];
    logic [127:0] script_table [0:SCRIPT_DEPTH];
    int           arrival_count;
    int           script_count;
    int           slice_pulls [0:7][0:ARRIVAL_DEPTH-1];
    int          slice_total [0:7];
    int          slice_next [0:7];
    int          accept_edge [0:ARRIVAL_DEPTH-1];
    int          pull_edge [0:ARRIVAL_DEPTH-1];

    // timing
    event        drive_tick;
    int          edge_index;
    realtime     clk_edge_time;
    realtime     axi_rise_time;
    realtime     axi_rise_previous;
    int          axi_rise_count;
    int          axi_rise_seen;
    int          axi_edge_index;
    bit          axi_edge;
    bit          axi_edge_before;
    int          both_reset_streak;
    int          one_reset_streak;
    bit          checks_on;
    int          progress_edge;
    bit          finished;

    // arrival side
    int          arrival_next;
    int          arrival_limit;
    int          idle_left;
    int          accepted_total;
    int          release_edge;
    bit          first_after_release;
    bit          offer_at_ready;
    int          refused_streak;
    int          stream_edge;
    int          stream_arrivals;
    int          stream_pulls;

    // pull side
    int          pulls_total;
    int          pull_mode;
    int          pull_parameter;
    int          stretch_left;
    bit          stretch_high;
    int          latency_max;
    int          latency_seen;
    bit          pull_waiting;
    logic [47:0] pull_held;
    bit          pull_held_reset;

    // samples just before each clk edge
    logic        sampled_rst_n;
    logic        sampled_aresetn;
    logic        sampled_arr_valid;
    logic        sampled_arr_ready;
    logic        sampled_pull_valid;
    logic        sampled_pull_ready;
    logic [47:0] sampled_pull_data;
    logic        sampled_awvalid;
    logic        sampled_awready;
    logic        sampled_wvalid;
    logic        sampled_wready;
    logic        sampled_bvalid;
    logic        sampled_bready;
    logic [1:0]  sampled_bresp;
    logic        sampled_arvalid;
    logic        sampled_arready;
    logic        sampled_rvalid;
    logic        sampled_rready;
    logic [31:0] sampled_rdata;
    logic [1:0]  sampled_rresp;

    // values after each edge, before the bench drives
    logic        settled_rst_n;
    logic        settled_arr_ready;
    logic        settled_pull_valid;
    logic [47:0] settled_pull_data;

    // register master
    bit          ready_random;
    bit          write_busy;
    bit          write_aw_done;
    bit          write_w_done;
    bit          write_check;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobes;
    int          write_aw_wait;
    int          write_w_wait;
    logic [1:0]  write_expect;
    logic [1:0]  write_resp;
    int          write_effect_edge;
    int          write_effect_clk;
    int          write_effect_arrivals;
    int          axi_release_edge;
    bit          b_waiting;
    logic [1:0]  b_held;
    bit          read_busy;
    bit          read_ar_done;
    bit          read_check;
    bit          read_latency_check;
    bit          read_seen_valid;
    logic [11:0] read_address;
    logic [31:0] read_expect;
    logic [31:0] read_mask;
    logic [1:0]  read_expect_resp;
    int          read_accept_edge;
    int          read_rise_edge;
    int          read_accept_clk;
    int          read_rise_clk;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    int          read_done_arrivals;
    bit          r_waiting;
    logic [33:0] r_held;

    function automatic int slice_of(input logic [10:0] source);
        logic [7:0] row;
        logic [2:0] fold;
        row = source[10:3];
        fold = row[2:0] ^ row[5:3] ^ {1'b0, row[7:6]};
        return int'(source[2:0] ^ fold);
    endfunction

    task automatic fail(input string message);
        if (!finished) begin
            finished = 1;
            $display("BENCH FAIL %s: %s (clk edge %0d, %0t)", test_name, message, edge_index, $realtime);
            $finish;
        end
    endtask

    task automatic note_progress;
        progress_edge = edge_index;
    endtask

    // setup

    task automatic load_cases;
        string prefix;
        prefix = {"tests/cases/", test_name};
        arrival_table[0] = '1;
        script_table[0] = '1;
        $readmemh({prefix, ".arrivals.hex"}, arrival_table);
        $readmemh({prefix, ".script.hex"}, script_table);
        if (arrival_table[0] === '1 || script_table[0] === '1) begin
            fail({"cannot read the case files ", prefix, ".*.hex"});
        end
        arrival_count = int'(arrival_table[0][31:0]);
        script_count = int'(script_table[0][31:0]);
        if (arrival_count > ARRIVAL_DEPTH || script_count > SCRIPT_DEPTH) begin
            fail("case files larger than the bench tables");
        end
    endtask

    task automatic index_pulls;
        int k;
        for (k = 0; k < 8; k++) begin
            slice_total[k] = 0;
            slice_next[k] = 0;
        end
        for (int index = 0; index < arrival_count; index++) begin
            if (arrival_table[index + 1][104]) begin
                k = slice_of(arrival_table[index + 1][10:0]);
                slice_pulls[k][slice_total[k]] = index;
                slice_total[k]++;
            end
        end
        for (int i = 0; i < ARRIVAL_DEPTH; i++) begin
            accept_edge[i] = -1;
            pull_edge[i] = -1;
        end
    endtask

    task automatic init_state;
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        edge_index = 0;
        axi_rise_count = 0;
        axi_rise_seen = 0;
        axi_edge_index = 0;
        axi_edge = 0;
        axi_edge_before = 0;
        both_reset_streak = 0;
        one_reset_streak = 0;
        checks_on = 0;
        progress_edge = 0;
        finished = 0;
        arrival_next = 0;
        arrival_limit = 0;
        idle_left = 0;
        accepted_total = 0;
        release_edge = 0;
        first_after_release = 0;
        offer_at_ready = 0;
        refused_streak = 0;
        stream_edge = 0;
        stream_arrivals = 0;
        stream_pulls = 0;
        pulls_total = 0;
        pull_mode = 0;
        pull_parameter = 0;
        stretch_left = 0;
        stretch_high = 1;
        latency_max = 0;
        latency_seen = 0;
        pull_waiting = 0;
        pull_held = '0;
        pull_held_reset = 0;
        ready_random = 0;
        write_busy = 0;
        write_aw_done = 0;
        write_w_done = 0;
        write_check = 0;
        write_address = '0;
        write_data = '0;
        write_strobes = '0;
        write_aw_wait = 0;
        write_w_wait = 0;
        write_expect = OKAY;
        write_resp = OKAY;
        write_effect_edge = -1;
        write_effect_clk = 0;
        write_effect_arrivals = 0;
        axi_release_edge = -1;
        b_waiting = 0;
        b_held = '0;
        read_busy = 0;
        read_ar_done = 0;
        read_check = 0;
        read_latency_check = 0;
        read_seen_valid = 0;
        read_address = '0;
        read_expect = '0;
        read_mask = '0;
        read_expect_resp = OKAY;
        read_accept_edge = -1;
        read_rise_edge = -1;
        read_accept_clk = -1;
        read_rise_clk = -1;
        read_data = '0;
        read_resp = OKAY;
        read_done_arrivals = 0;
        r_waiting = 0;
        r_held = '0;
        sampled_rst_n = 1;
        sampled_aresetn = 1;
        sampled_arr_valid = 0;
        sampled_arr_ready = 0;
        sampled_pull_valid = 0;
        sampled_pull_ready = 0;
        sampled_pull_data = '0;
        sampled_awvalid = 0;
        sampled_awready = 0;
        sampled_wvalid = 0;
        sampled_wready = 0;
        sampled_bvalid = 0;
        sampled_bready = 0;
        sampled_bresp = '0;
        sampled_arvalid = 0;
        sampled_arready = 0;
        sampled_rvalid = 0;
        sampled_rready = 0;
        sampled_rdata = '0;
        sampled_rresp = '0;

        rst_n = 1;
        s_axi_aresetn = 1;
        arr_valid = 0;
        arr_data = '0;
        pull_ready = 1;
        scan_en = 0;
        scan_in = '0;
        s_axi_awvalid = 0;
        s_axi_awaddr = '0;
        s_axi_wvalid = 0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_bready = 1;
        s_axi_arvalid = 0;
        s_axi_araddr = '0;
        s_axi_rready = 1;
    endtask

    initial begin
        clk = 0;
        period_ns = 1.25;
        test_name = "";
        void'($value$plusargs("period_ns=%f", period_ns));
        pull_queue_depth = BUILT_QUEUE_DEPTH;
        void'($value$plusargs("pull_queue_depth=%d", pull_queue_depth));
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL no +test=NAME given");
            $finish;
        end
        init_state();
        load_cases();
        index_pulls();

        // both resets asserted from power-on, with a falling edge for the asynchronous stages
        #0.5;
        rst_n = 0;
        s_axi_aresetn = 0;
        checks_on = 1;
        #0.5;
        axi_rise_seen = axi_rise_count;
        started = 1;
        run_script();
    end

    // clock and edge bookkeeping, started once the resets are applied
    initial begin
        wait (started);
        forever begin
            #(period_ns / 2.0) clk = 1;
            #(period_ns / 2.0) clk = 0;
        end
    end

    initial begin
        wait (started);
        run_edges();
    end

    always @(posedge axi_clk_out) begin
        axi_rise_previous = axi_rise_time;
        axi_rise_time = $realtime;
        axi_rise_count++;
    end

    // sample before each edge, account after it, then drive

    task automatic run_edges;
        forever begin
            @(posedge clk);
            clk_edge_time = $realtime;
            edge_index++;
            #(period_ns * 0.25);
            settled_rst_n = rst_n;
            settled_arr_ready = arr_ready;
            settled_pull_valid = pull_valid;
            settled_pull_data = pull_data;
            edge_step();
            -> drive_tick;
            // the script reacts to this edge first, so a release and its first arrival share one cycle
            #0.001;
            drive_core();
            reset_outputs_check("at once");
            #(period_ns * 0.5 - 0.001);
            sample();
        end
    endtask

    task automatic edge_step;
        axi_edge = 0;
        if (axi_rise_count != axi_rise_seen) begin
            if (axi_rise_count - axi_rise_seen > 1 || axi_rise_time != clk_edge_time) begin
                fail("axi_clk_out rose away from a clk rising edge");
            end
            axi_edge = 1;
            axi_rise_seen = axi_rise_count;
            axi_edge_index++;
        end
        clock_ratio_check();
        core_step();
        if (axi_edge) begin
            axi_step();
        end
        if (edge_index - progress_edge > STALL_LIMIT) begin
            fail($sformatf("watchdog: nothing moved for %0d cycles", STALL_LIMIT));
        end
        if (edge_index > CYCLE_LIMIT) begin
            fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
        end
    endtask

    task automatic clock_ratio_check;
        if (!sampled_rst_n && !sampled_aresetn) begin
            both_reset_streak++;
            one_reset_streak = 0;
        end else begin
            one_reset_streak++;
            both_reset_streak = 0;
        end
        if (one_reset_streak > 6 && axi_edge == axi_edge_before) begin
            fail("axi_clk_out is not clk divided by 2 while a reset is released");
        end
        if (both_reset_streak > 6 && !axi_edge) begin
            fail("axi_clk_out skips a clk pulse while both resets are asserted");
        end
        axi_edge_before = axi_edge;
    endtask

    task automatic reset_outputs_check(input string when);
        if (!checks_on) begin
            return;
        end
        if (!rst_n && (arr_ready !== 1'b0 || pull_valid !== 1'b0)) begin
            fail({"arr_ready or pull_valid not low with rst_n asserted (", when, ")"});
        end
        if (!s_axi_aresetn && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
                || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
            fail({"an AXI ready or valid output not low with s_axi_aresetn asserted (", when, ")"});
        end
    endtask

    task automatic sample;
        sampled_rst_n = rst_n;
        sampled_aresetn = s_axi_aresetn;
        sampled_arr_valid = arr_valid;
        sampled_arr_ready = arr_ready;
        sampled_pull_valid = pull_valid;
        sampled_pull_ready = pull_ready;
        sampled_pull_data = pull_data;
        sampled_awvalid = s_axi_awvalid;
        sampled_awready = s_axi_awready;
        sampled_wvalid = s_axi_wvalid;
        sampled_wready = s_axi_wready;
        sampled_bvalid = s_axi_bvalid;
        sampled_bready = s_axi_bready;
        sampled_bresp = s_axi_bresp;
        sampled_arvalid = s_axi_arvalid;
        sampled_arready = s_axi_arready;
        sampled_rvalid = s_axi_rvalid;
        sampled_rready = s_axi_rready;
        sampled_rdata = s_axi_rdata;
        sampled_rresp = s_axi_rresp;
        reset_outputs_check("before the edge");
        if (checks_on && rst_n && settled_rst_n && edge_index > 0) begin
            if (arr_ready !== settled_arr_ready) begin
                fail("arr_ready changed between clk edges");
            end
            if (pull_valid !== settled_pull_valid || pull_data !== settled_pull_data) begin
                fail("pull_valid or pull_data changed between clk edges");
            end
        end
    endtask

    // core domain

    task automatic core_step;
        if (sampled_arr_valid && sampled_arr_ready && sampled_rst_n) begin
            accept_arrival();
        end
        refused_streak = sampled_arr_valid && !sampled_arr_ready && sampled_rst_n ? refused_streak + 1 : 0;
        if (sampled_pull_valid && sampled_pull_ready && sampled_rst_n) begin
            take_pull(sampled_pull_data);
        end
        if (pull_waiting && pull_held_reset && sampled_rst_n) begin
            if (sampled_pull_valid !== 1'b1) begin
                fail("pull_valid fell before its transfer");
            end else if (sampled_pull_data !== pull_held) begin
                fail($sformatf("pull_data changed from %h to %h before its transfer", pull_held, sampled_pull_data));
            end
        end
        pull_waiting = sampled_pull_valid && !sampled_pull_ready;
        pull_held = sampled_pull_data;
        pull_held_reset = sampled_rst_n;
    endtask

    task automatic accept_arrival;
        if (arrival_next >= arrival_count) begin
            fail("arrival accepted that the bench did not offer");
            return;
        end
        accept_edge[arrival_next] = edge_index;
        if (first_after_release) begin
            first_after_release = 0;
            if (edge_index - release_edge < CLEAR_CYCLES) begin
                fail($sformatf("arrival accepted %0d cycles after rst_n release, before the table clear",
                    edge_index - release_edge));
            end
        end
        arrival_next++;
        accepted_total++;
        idle_left = arrival_next < arrival_count ? int'(arrival_table[arrival_next + 1][115:108]) : 0;
        note_progress();
    endtask

    task automatic take_pull(input logic [47:0] data);
        int k;
        int index;
        logic [115:0] line;
        logic [3:0] flags;
        logic [47:0] expected;
        int latency;
        k = slice_of(data[10:0]);
        if (slice_next[k] >= slice_total[k]) begin
            fail($sformatf("unexpected pull %s from slice %0d", pull_text(data), k));
            return;
        end
        index = slice_pulls[k][slice_next[k]];
        line = arrival_table[index + 1];
        flags = line[107:104];
        expected = {line[69:64], line[95:72], line[102:96], line[10:0]};
        if (index >= arrival_next || accept_edge[index] < 0) begin
            fail($sformatf("pull %s came before arrival %0d was accepted", pull_text(data), index));
            return;
        end
        if (data[10:0] !== expected[10:0] || data[47:18] !== expected[47:18]
                || (flags[1] && data[17:11] !== expected[17:11])) begin
            fail($sformatf("slice %0d pull of arrival %0d is %s, expected %s", k, index, pull_text(data),
                pull_text(expected)));
            return;
        end
        latency = edge_index - accept_edge[index];
        if (flags[2]) begin
            latency_seen++;
            if (latency > latency_max) begin
                latency_max = latency;
            end
            if (latency != PULL_LATENCY) begin
                $display("FIGURE latency_cycles %0d", latency);
                fail($sformatf("isolated arrival %0d pulled after %0d cycles, not %0d", index, latency, PULL_LATENCY));
            end
        end
        pull_edge[index] = edge_index;
        slice_next[k]++;
        pulls_total++;
        note_progress();
    endtask

    function automatic string pull_text(input logic [47:0] data);
        return $sformatf("{source %0d, entropy %0d, base 0x%06h, advance %0d}", data[10:0], data[17:11],
            data[41:18], data[47:42]);
    endfunction

    task automatic drive_core;
        if (offer_at_ready && rst_n) begin
            first_ready_check();
        end
        if (idle_left > 0) begin
            idle_left--;
            arr_valid = 0;
        end else if (offer_at_ready) begin
            arr_valid = 0;
        end else if (arrival_next < arrival_limit && arrival_next < arrival_count) begin
            arr_valid = 1;
        end else begin
            arr_valid = 0;
        end
        // through a core reset the next descriptor waits on arr_data, the idle data most like an arrival
        if (arr_valid || (!rst_n && arrival_next < arrival_count)) begin
            arr_data = arrival_table[arrival_next + 1][63:0];
        end else begin
            arr_data = {$urandom, $urandom};
        end

        case (pull_mode)
            0: pull_ready = 1;
            1: pull_ready = ($urandom % 256) < pull_parameter;
            2: pull_ready = 0;
            default: begin
                if (stretch_left == 0) begin
                    stretch_high = !stretch_high;
                    stretch_left = stretch_high ? (pull_parameter >> 16) : (pull_parameter & 16'hFFFF);
                    stretch_left = stretch_left / 2 + int'($urandom % (stretch_left + 1));
                end
                stretch_left--;
                pull_ready = stretch_high;
            end
        endcase
    endtask

    // arr_valid rises in the cycle in which arr_ready is first seen high after the release, and not before.
    // Edges are numbered from 1 at the first edge after rst_n rises, so arr_ready must rise at edge 133.
    task automatic first_ready_check;
        int edge_number;
        edge_number = edge_index + 1 - release_edge;
        if (settled_arr_ready !== 1'b1) begin
            if (edge_number >= READY_EDGE) begin
                fail($sformatf("arr_ready still low at clk edge %0d after rst_n release, expected high from edge %0d",
                    edge_number, READY_EDGE));
            end
            return;
        end
        if (edge_number != READY_EDGE) begin
            fail($sformatf("arr_ready rose at clk edge %0d after rst_n release, not at edge %0d", edge_number,
                READY_EDGE));
        end
        offer_at_ready = 0;
        $display("NOTE arr_ready rose at clk edge %0d after rst_n release, arrival %0d offered in that cycle",
            edge_number, arrival_next);
    endtask

    function automatic bit pulls_done;
        for (int k = 0; k < 8; k++) begin
            if (slice_next[k] < slice_total[k] && slice_pulls[k][slice_next[k]] < arrival_next) begin
                return 0;
            end
        end
        return 1;
    endfunction

    function automatic int pulls_owed;
        int owed;
        owed = 0;
        for (int k = 0; k < 8; k++) begin
            for (int j = slice_next[k]; j < slice_total[k] && slice_pulls[k][j] < arrival_next; j++) begin
                owed++;
            end
        end
        return owed;
    endfunction

    task automatic skip_to_arrival(input int index);
        arrival_next = index;
        arrival_limit = index;
        idle_left = 0;
        for (int k = 0; k < 8; k++) begin
            while (slice_next[k] < slice_total[k] && slice_pulls[k][slice_next[k]] < index) begin
                slice_next[k]++;
            end
        end
    endtask

    // register domain, on axi_clk edges only

    task automatic axi_step;
        if (!sampled_aresetn) begin
            b_waiting = 0;
            r_waiting = 0;
            return;
        end

        if (sampled_bvalid) begin
            if (!(write_busy && write_aw_done && write_w_done)) begin
                fail("s_axi_bvalid without an accepted write");
            end else if (sampled_bready) begin
                complete_write(sampled_bresp);
            end
        end
        if (b_waiting && (sampled_bvalid !== 1'b1 || sampled_bresp !== b_held)) begin
            fail("s_axi_bvalid or s_axi_bresp changed before the response was taken");
        end
        b_waiting = sampled_bvalid && !sampled_bready;
        b_held = sampled_bresp;

        if (sampled_rvalid) begin
            if (!(read_busy && read_ar_done)) begin
                fail("s_axi_rvalid without an accepted read");
            end else begin
                if (!read_seen_valid) begin
                    read_seen_valid = 1;
                    read_rise_edge = axi_edge_index - 1;
                    read_rise_clk = edge_index - 2;
                end
                if (sampled_rready) begin
                    complete_read(sampled_rdata, sampled_rresp);
                end
            end
        end
        if (r_waiting && (sampled_rvalid !== 1'b1 || {sampled_rresp, sampled_rdata} !== r_held)) begin
            fail("s_axi_rvalid, rdata or rresp changed before the response was taken");
        end
        r_waiting = sampled_rvalid && !sampled_rready;
        r_held = {sampled_rresp, sampled_rdata};

        if (sampled_awvalid && sampled_awready) begin
            write_aw_done = 1;
            s_axi_awvalid = 0;
        end
        if (sampled_wvalid && sampled_wready) begin
            write_w_done = 1;
            s_axi_wvalid = 0;
        end
        if (write_busy && write_aw_done && write_w_done && write_effect_edge < 0) begin
            write_effect_edge = axi_edge_index;
            write_effect_clk = edge_index;
            write_effect_arrivals = arrival_next;
        end
        if (sampled_arvalid && sampled_arready) begin
            read_ar_done = 1;
            s_axi_arvalid = 0;
            read_accept_edge = axi_edge_index;
            read_accept_clk = edge_index;
        end

        if (write_busy && !write_aw_done && !s_axi_awvalid) begin
            write_aw_wait--;
            s_axi_awvalid = write_aw_wait <= 0;
        end
        if (write_busy && !write_w_done && !s_axi_wvalid) begin
            write_w_wait--;
            s_axi_wvalid = write_w_wait <= 0;
        end
        if (s_axi_awvalid) begin
            s_axi_awaddr = write_address;
        end
        if (s_axi_wvalid) begin
            s_axi_wdata = write_data;
            s_axi_wstrb = write_strobes;
        end
        s_axi_bready = ready_random ? $urandom % 3 != 0 : 1'b1;
        s_axi_rready = ready_random ? $urandom % 3 != 0 : 1'b1;
        if (!s_axi_awvalid) begin
            s_axi_awaddr = 12'($urandom);
        end
        if (!s_axi_wvalid) begin
            s_axi_wdata = $urandom;
            s_axi_wstrb = 4'($urandom);
        end
        if (!s_axi_arvalid) begin
            s_axi_araddr = 12'($urandom);
        end
    endtask

    task automatic complete_write(input logic [1:0] resp);
        if (write_check && resp !== write_expect) begin
            fail($sformatf("write to 0x%03h answered %0d, expected %0d", write_address, resp, write_expect));
        end
        write_resp = resp;
        write_busy = 0;
        note_progress();
    endtask

    task automatic complete_read(input logic [31:0] data, input logic [1:0] resp);
        if (resp !== OKAY && data !== 32'h0) begin
            fail($sformatf("read of 0x%03h answered an error with data %h", read_address, data));
        end
        if (read_check) begin
            if (resp !== read_expect_resp) begin
                fail($sformatf("read of 0x%03h answered %0d, expected %0d", read_address, resp, read_expect_resp));
            end else if ((data & read_mask) !== (read_expect & read_mask)) begin
                fail($sformatf("read of 0x%03h returned %h, expected %h (mask %h)", read_address, data,
                    read_expect, read_mask));
            end
        end
        if (read_latency_check && read_rise_edge - read_accept_edge != SLICE_READ_CYCLES) begin
            fail($sformatf("slice word read of 0x%03h took %0d axi_clk cycles to s_axi_rvalid, not %0d",
                read_address, read_rise_edge - read_accept_edge, SLICE_READ_CYCLES));
        end
        read_data = data;
        read_resp = resp;
        read_done_arrivals = arrival_next;
        read_busy = 0;
        note_progress();
    endtask

    // script steps, each wait on drive_tick after the edge has been accounted

    task automatic next_tick;
        @(drive_tick);
    endtask

    task automatic axi_cycles(input int count);
        for (int i = 0; i < count; i++) begin
            do next_tick(); while (!axi_edge);
        end
    endtask

    task automatic issue_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
            input logic [1:0] expect_resp, input bit check, input int w_delay, input int aw_delay);
        while (write_busy || !axi_edge || !s_axi_aresetn) begin
            next_tick();
        end
        write_busy = 1;
        write_aw_done = 0;
        write_w_done = 0;
        write_effect_edge = -1;
        write_check = check;
        write_expect = expect_resp;
        write_address = address;
        write_data = data;
        write_strobes = strobes;
        write_aw_wait = aw_delay;
        write_w_wait = w_delay;
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
        s_axi_awvalid = aw_delay == 0;
        s_axi_wvalid = w_delay == 0;
    endtask

    task automatic wait_write;
        while (write_busy) begin
            next_tick();
        end
    endtask

    task automatic issue_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
            input logic [1:0] expect_resp, input bit check, input bit latency);
        while (read_busy || !axi_edge || !s_axi_aresetn) begin
            next_tick();
        end
        read_busy = 1;
        read_ar_done = 0;
        read_seen_valid = 0;
        read_accept_edge = -1;
        read_rise_edge = -1;
        read_accept_clk = -1;
        read_rise_clk = -1;
        read_check = check;
        read_latency_check = latency;
        read_address = address;
        read_expect = expected;
        read_mask = mask;
        read_expect_resp = expect_resp;
        s_axi_araddr = address;
        s_axi_arvalid = 1;
    endtask

    task automatic wait_read;
        while (read_busy) begin
            next_tick();
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        issue_write(address, data, 4'hF, OKAY, 1, 0, 0);
        wait_write();
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        issue_read(address, '0, '0, OKAY, 1, address >= SLICE_WORDS && address < 12'h200);
        wait_read();
        data = read_data;
    endtask

    task automatic abort_axi;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        write_busy = 0;
        read_busy = 0;
        b_waiting = 0;
        r_waiting = 0;
    endtask

    task automatic wait_diag(output logic [31:0] status);
        int tries;
        tries = 0;
        do begin
            read_register(DIAG_STATUS, status);
            tries++;
            if (tries > 64) begin
                fail("diagnostic read still busy after 64 status reads");
            end
        end while (status[0]);
    endtask

    task automatic run_script;
        logic [127:0] word;
        logic [7:0]   op;
        logic [23:0]  a;
        logic [31:0]  b;
        logic [31:0]  c;
        logic [31:0]  d;
        int           pc;
        pc = 1;

        // power-on release of both resets
        repeat (10) next_tick();
        rst_n = 1;
        s_axi_aresetn = 1;

        forever begin
            if (pc > script_count) begin
                fail("script ran out without an end");
            end
            word = script_table[pc];
            op = word[127:120];
            a = word[119:96];
            b = word[95:64];
            c = word[63:32];
            d = word[31:0];
            pc++;
            case (op)
                OP_END: finish_run();
                OP_RELEASE: arrival_limit = int'(a);
                OP_WAIT_ACCEPTED: begin
                    while (arrival_next < int'(a)) begin
                        next_tick();
                    end
                end
                OP_QUIET: wait_quiet();
                OP_IDLE: repeat (int'(a)) next_tick();
                OP_WRITE: begin
                    issue_write(a[11:0], b, c[3:0], d[1:0], 1, int'(d[15:8]), int'(d[23:16]));
                    if (!d[4]) begin
                        wait_write();
                    end
                end
                OP_READ: begin
                    issue_read(a[11:0], b, c, d[1:0], 1, d[5]);
                    if (!d[4]) begin
                        wait_read();
                    end
                end
                OP_PULL_MODE: begin
                    pull_mode = int'(a);
                    pull_parameter = int'(b);
                    stretch_left = 0;
                end
                OP_CORE_RESET: core_reset(a[0], int'(b));
                OP_AXI_RESET: axi_reset(a[0], b[0], b[1]);
                OP_MEASURE: measure(int'(a));
                OP_RATE_CHECK: rate_check(int'(a), int'(b), int'(c), d[0]);
                OP_STALL_CHECK: stall_check(int'(a));
                OP_DIAG: diag_exact(a[2:0], a[14:8], b, c);
                OP_DIAG_WINDOW: begin
                    diag_window(a[2:0], a[14:8], int'(b), int'(c), int'(d), pc);
                    pc += int'(b);
                end
                OP_WAIT_READY: wait_ready();
                OP_SAME_EDGE: same_edge(a[11:0], b, c, d);
                OP_READMIT_WATCH: readmit_watch(a[7:0], int'(b), int'(c));
                OP_LATENCY_FIGURE: begin
                    if (latency_seen == 0) begin
                        fail("no isolated pull was measured");
                    end
                    $display("FIGURE latency_cycles %0d", latency_max);
                end
                OP_AXI_WAIT: begin
                    wait_write();
                    wait_read();
                end
                OP_AXI_READY_MODE: ready_random = a[0];
                OP_WAIT_WRITE_ACCEPTED: begin
                    while (write_busy && !(write_aw_done && write_w_done)) begin
                        next_tick();
                    end
                end
                OP_AXI_PERIOD: axi_period();
                OP_POLL: poll(a[11:0], b, c, int'(d));
                OP_READMIT_PHASE: readmit_phase(int'(a), int'(b));
                OP_DIAG_PINNED: begin
                    diag_pinned(a[2:0], a[14:8], int'(b), int'(c), int'(d), pc);
                    pc += int'(b);
                end
                OP_WAIT_STALLED: begin
                    while (refused_streak < int'(a)) begin
                        next_tick();
                    end
                end
                OP_OFFER_AT_READY: offer_at_ready = 1;
                OP_STREAM_MARK: begin
                    stream_edge = edge_index;
                    stream_arrivals = accepted_total;
                    stream_pulls = pulls_total;
                end
                OP_STREAM_CHECK: stream_check();
                OP_AXI_ACCEPTED: axi_accepted(int'(a));
                OP_CORE_PULSE: core_pulse(int'(a), int'(b), int'(c));
                OP_FILL: fill_figure(int'(a));
                OP_DRAIN: drain_figure();
                OP_LINE_RATE: line_rate_window(int'(a));
                default: fail($sformatf("unknown script operation %02h at step %0d", op, pc - 1));
            endcase
            note_progress();
        end
    endtask

    task automatic finish_run;
        next_tick();
        if (!pulls_done()) begin
            fail("run ended with pulls still expected");
        end
        if (write_busy || read_busy) begin
            fail("run ended with an AXI transfer open");
        end
        if (!finished) begin
            finished = 1;
            $display("NOTE %0d arrivals accepted, %0d pulls checked, %0d script steps, %0d clk cycles", accepted_total,
                pulls_total, script_count, edge_index);
            $display("BENCH PASS");
            $finish;
        end
    endtask

    task automatic wait_quiet;
        while (arrival_next < arrival_limit || !pulls_done()) begin
            next_tick();
        end
        repeat (32) next_tick();
    endtask

    task automatic wait_ready;
        logic [31:0] status;
        int tries;
        tries = 0;
        do begin
            read_register(STATUS, status);
            if ((status & ~CORE_READY) != 0 || (status[0] && status[15:8] != 8'hFF)) begin
                fail($sformatf("STATUS reads %h", status));
            end
            tries++;
            if (tries > 200) begin
                fail("STATUS.core_ready never rose");
            end
        end while (status != CORE_READY);
    endtask

    task automatic poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
            input int tries);
        logic [31:0] data;
        for (int i = 0; i < tries; i++) begin
            issue_read(address, '0, '0, OKAY, 1, 0);
            wait_read();
            data = read_data;
            if ((data & mask) == (expected & mask)) begin
                return;
            end
        end
        fail($sformatf("0x%03h still reads %h after %0d reads, expected %h", address, data, tries, expected));
    endtask

    task automatic core_reset(input bit leave, input int jump);
        if (!leave) begin
            rst_n = 0;
            skip_to_arrival(jump);
            first_after_release = 0;
            return;
        end
        while (!axi_edge) begin
            next_tick();
        end
        rst_n = 1;
        release_edge = edge_index + 1;
        first_after_release = 1;
    endtask

    // rst_n falls at the drive point a quarter cycle after edge N and rises width_ps later, before the sample
    // point, so the pulse lies between edges N and N + 1 and edge 1 is N + 1 for both changes
    task automatic core_pulse(input int width_ps, input int write_edge, input int jump);
        int fall_edge;
        realtime width;
        if (width_ps <= 0 || width_ps >= int'(period_ns * 500.0)) begin
            fail($sformatf("rst_n pulse of %0d ps does not end before the sample point", width_ps));
        end
        if (write_edge > 0 && !(write_busy && !write_aw_done && !write_w_done)) begin
            fail("no write waiting for acceptance at the rst_n pulse");
        end
        fall_edge = edge_index;
        width = width_ps / 1000.0;
        rst_n = 0;
        fork
            begin
                #(width);
                rst_n = 1;
            end
        join_none

        // the outputs fall between two edges, and no sample sees rst_n low
        settled_rst_n = 0;
        pull_held_reset = 0;
        skip_to_arrival(jump);
        release_edge = fall_edge + 1;
        first_after_release = 1;
        if (write_edge == 0) begin
            return;
        end

        while (write_busy && !(write_aw_done && write_w_done)) begin
            next_tick();
        end
        if (write_effect_clk - fall_edge != write_edge) begin
            fail($sformatf("write to 0x%03h took effect at clk edge %0d after the rst_n pulse, not at edge %0d",
                write_address, write_effect_clk - fall_edge, write_edge));
        end
        $display("NOTE rst_n pulse of %0d ps after clk edge %0d, write to 0x%03h took effect at edge %0d", width_ps,
            fall_edge, write_address, write_effect_clk - fall_edge);
    endtask

    task automatic axi_reset(input bit leave, input bit off_phase, input bit hold_master);
        if (!leave) begin
            s_axi_aresetn = 0;
            abort_axi();
            return;
        end
        while (axi_edge == off_phase) begin
            next_tick();
        end
        s_axi_aresetn = 1;
        if (!hold_master) begin
            return;
        end

        // AXI lets the master raise a valid only after an axi_clk edge that sees the reset released
        do next_tick(); while (!axi_edge);
        axi_release_edge = axi_edge_index;
    endtask

    task automatic axi_accepted(input int edges);
        if (axi_release_edge < 0 || read_accept_edge <= axi_release_edge || write_effect_edge <= axi_release_edge
                || read_accept_edge - axi_release_edge > edges || write_effect_edge - axi_release_edge > edges) begin
            fail($sformatf("read and write issued after axi_clk edge %0d were accepted on edges %0d and %0d, not within %0d",
                axi_release_edge, read_accept_edge, write_effect_edge, edges));
        end
    endtask

    task automatic stream_check;
        int cycles;
        int arrivals;
        int pulls;
        cycles = edge_index - stream_edge;
        arrivals = accepted_total - stream_arrivals;
        pulls = pulls_total - stream_pulls;
        $display("NOTE %0d arrivals and %0d pulls in %0d cycles across the s_axi_aresetn pulse", arrivals, pulls,
            cycles);
        if (arrivals != cycles || pulls != cycles) begin
            fail($sformatf("%0d arrivals and %0d pulls in %0d cycles across the s_axi_aresetn pulse, expected one of each per cycle",
                arrivals, pulls, cycles));
        end
    endtask

    task automatic axi_period;
        int count;
        count = axi_rise_count;
        while (axi_rise_count < count + 2) begin
            next_tick();
        end
        $display("NOTE axi_clk_out period %.3f ns during the reset", axi_rise_time - axi_rise_previous);
        if (axi_rise_time - axi_rise_previous > 2.0 * period_ns + 0.002
                || axi_rise_time - axi_rise_previous < 2.0 * period_ns - 0.002) begin
            fail($sformatf("axi_clk_out period %.3f ns, expected %.3f ns", axi_rise_time - axi_rise_previous,
                2.0 * period_ns));
        end
    endtask

    task automatic measure(input int window);
        int arrivals_start;
        int pulls_start;
        int arrivals;
        int pulls;
        arrivals_start = accepted_total;
        pulls_start = pulls_total;
        repeat (window) next_tick();
        arrivals = accepted_total - arrivals_start;
        pulls = pulls_total - pulls_start;
        $display("FIGURE arrivals_per_kcycle %0d", arrivals * 1000 / window);
        $display("FIGURE pulls_per_kcycle %0d", pulls * 1000 / window);
        if (arrivals != window || pulls != window) begin
            fail($sformatf("%0d arrivals and %0d pulls in %0d cycles with pull_ready high", arrivals, pulls, window));
        end
    endtask

    // the window of the slice's power analysis, in ns at the drive points that bound it: one arrival taken and
    // one pull leaving in every cycle, all of one slice and one bank as the case file gives them
    task automatic line_rate_window(input int window);
        int arrivals_start;
        int pulls_start;
        int arrivals;
        int pulls;
        arrivals_start = accepted_total;
        pulls_start = pulls_total;
        $display("FIGURE line_rate_from_ns %0d", $rtoi($realtime));
        repeat (window) next_tick();
        $display("FIGURE line_rate_to_ns %0d", $rtoi($realtime));
        arrivals = accepted_total - arrivals_start;
        pulls = pulls_total - pulls_start;
        $display("FIGURE line_rate_arrivals_per_kcycle %0d", arrivals * 1000 / window);
        $display("FIGURE line_rate_pulls_per_kcycle %0d", pulls * 1000 / window);
        if (arrivals != window || pulls != window) begin
            fail($sformatf("%0d arrivals and %0d pulls in the %0d-cycle line-rate window", arrivals, pulls, window));
        end
    endtask

    // counted from the step until an offered arrival has been refused for the given number of cycles
    task automatic fill_figure(input int cycles);
        int start;
        int taken;
        start = accepted_total;
        while (refused_streak < cycles) begin
            if (arrival_next >= arrival_limit) begin
                fail("every released arrival was taken without arr_ready falling");
            end
            next_tick();
        end
        taken = accepted_total - start;
        $display("FIGURE arrivals_before_stall %0d", taken);
        if (taken != pull_queue_depth + PATH_SKID_ENTRIES) begin
            fail($sformatf("%0d arrivals taken before arr_ready fell, expected %0d at PULL_QUEUE_DEPTH %0d", taken,
                pull_queue_depth + PATH_SKID_ENTRIES, pull_queue_depth));
        end
    endtask

    // pull_ready rises at this drive point, so the first pull of the backlog leaves on the next edge
    task automatic drain_figure;
        int backlog;
        int start_edge;
        int target;
        int cycles;
        backlog = pulls_owed();
        if (backlog == 0) begin
            fail("no pulls waiting when pull_ready rose");
        end
        start_edge = edge_index;
        target = pulls_total + backlog;
        pull_mode = 0;
        while (pulls_total < target) begin
            next_tick();
        end
        cycles = edge_index - start_edge;
        $display("NOTE backlog of %0d pulls left in %0d cycles after pull_ready rose", backlog, cycles);
        $display("FIGURE drain_pulls_per_kcycle %0d", backlog * 1000 / cycles);
        if (cycles != backlog) begin
            fail($sformatf("backlog of %0d pulls took %0d cycles with pull_ready high", backlog, cycles));
        end
    endtask

    task automatic rate_check(input int window, input int low, input int high, input bit from_first);
        int start;
        int count;
        start = pulls_total;
        if (from_first) begin
            while (pulls_total == start) begin
                next_tick();
            end
            repeat (window - 1) next_tick();
        end else begin
            repeat (window) next_tick();
        end
        count = pulls_total - start;
        $display("NOTE %0d pulls in %0d cycles (expected %0d to %0d)", count, window, low, high);
        if (count < low || count > high) begin
            fail($sformatf("%0d pulls in %0d cycles, expected %0d to %0d", count, window, low, high));
        end
    endtask

    task automatic stall_check(input int window);
        int start;
        int accepted;
        accepted = accepted_total;
        for (int i = 0; i < window; i++) begin
            next_tick();
            if (i == window - window / 4) begin
                start = pulls_total;
            end
            if (i > window - window / 4) begin
                if (sampled_arr_ready) begin
                    fail("arr_ready still high with the pacer stopped and the arrival path full");
                end
                if (pulls_total != start) begin
                    fail("a pull left with PACER_RATE at 0");
                end
            end
        end
        $display("NOTE %0d arrivals accepted after PACER_RATE became 0", accepted_total - accepted);
    endtask

    task automatic diag_exact(input logic [2:0] slice_index, input logic [6:0] entropy, input logic [31:0] expected_a,
            input logic [31:0] expected_b);
        logic [31:0] status;
        logic [31:0] data;
        write_register(DIAG_REQUEST, {17'h0, entropy, 5'h0, slice_index});
        wait_diag(status);
        if (status != 32'h2) begin
            fail($sformatf("diagnostic read of slice %0d entropy %0d ended with DIAG_STATUS %h", slice_index,
                entropy, status));
        end
        issue_read(DIAG_A, expected_a, '1, OKAY, 1, 0);
        wait_read();
        issue_read(DIAG_B, expected_b, '1, OKAY, 1, 0);
        wait_read();
    endtask

    task automatic diag_window(input logic [2:0] slice_index, input logic [6:0] entropy, input int count,
            input int low, input int high, input int first);
        logic [31:0] status;
        logic [31:0] entry_a;
        logic [31:0] entry_b;
        int seen_low;
        int seen_high;
        int start;
        int stop;
        bit found;
        write_register(DIAG_REQUEST, {17'h0, entropy, 5'h0, slice_index});
        seen_low = write_effect_arrivals - DIAG_MARGIN;
        wait_diag(status);
        seen_high = read_done_arrivals;
        if (status != 32'h2) begin
            fail($sformatf("diagnostic read of slice %0d entropy %0d ended with DIAG_STATUS %h", slice_index,
                entropy, status));
        end
        read_register(DIAG_A, entry_a);
        read_register(DIAG_B, entry_b);
        if (seen_low < low || seen_high > high) begin
            fail($sformatf("diagnostic read spanned arrivals %0d to %0d, outside the expected %0d to %0d",
                seen_low, seen_high, low, high));
        end
        found = 0;
        for (int i = 0; i < count; i++) begin
            start = int'(script_table[first + i][119:96]);
            stop = i + 1 < count ? int'(script_table[first + i + 1][119:96]) : high + 1;
            if (start <= seen_high && stop > seen_low && entry_a == script_table[first + i][95:64]
                    && entry_b == script_table[first + i][63:32]) begin
                found = 1;
            end
        end
        if (!found) begin
            fail($sformatf("slice %0d entropy %0d read A %h B %h while arrivals %0d to %0d were in flight", slice_index,
                entropy, entry_a, entry_b, seen_low, seen_high));
        end
    endtask

    // the token takes one admission slot of a slice whose input never runs dry during the stream, so the one
    // pull gap of two cycles between arrivals accepted back to back marks it, and the read must hold exactly
    // the arrivals pulled before the gap
    task automatic diag_pinned(input logic [2:0] slice_index, input logic [6:0] entropy, input int count,
            input int first, input int stop, input int table_first);
        logic [31:0] status;
        logic [31:0] entry_a;
        logic [31:0] entry_b;
        logic [31:0] expected_a;
        logic [31:0] expected_b;
        int included;
        int spacing;
        write_register(DIAG_REQUEST, {17'h0, entropy, 5'h0, slice_index});
        wait_diag(status);
        if (status != 32'h2) begin
            fail($sformatf("diagnostic read of slice %0d entropy %0d ended with DIAG_STATUS %h", slice_index,
                entropy, status));
        end
        read_register(DIAG_A, entry_a);
        read_register(DIAG_B, entry_b);
        while (arrival_next < stop || !pulls_done()) begin
            next_tick();
        end

        // token position
        included = -1;
        for (int i = first; i + 1 < stop; i++) begin
            if (pull_edge[i] < 0 || pull_edge[i + 1] < 0) begin
                fail($sformatf("arrival %0d of the pinned stream gave no pull", pull_edge[i] < 0 ? i : i + 1));
            end
            spacing = pull_edge[i + 1] - pull_edge[i];
            if (spacing == 2 && included < 0) begin
                included = i + 1;
            end else if (spacing != 1) begin
                fail($sformatf("pulls of arrivals %0d and %0d are %0d cycles apart in the pinned stream", i, i + 1,
                    spacing));
            end
        end
        if (included < 0) begin
            fail("the diagnostic token did not land inside the pinned stream");
        end
        if (accept_edge[included] - accept_edge[included - 1] != 1) begin
            fail($sformatf("the pull gap before arrival %0d follows a gap in its acceptance", included));
        end
        $display("NOTE diagnostic token after arrival %0d of the pinned stream %0d to %0d", included - 1, first,
            stop - 1);

        expected_a = '0;
        expected_b = '0;
        for (int i = 0; i < count; i++) begin
            if (int'(script_table[table_first + i][119:96]) <= included) begin
                expected_a = script_table[table_first + i][95:64];
                expected_b = script_table[table_first + i][63:32];
            end
        end
        if (entry_a !== expected_a || entry_b !== expected_b) begin
            fail($sformatf("slice %0d entropy %0d read A %h B %h with the token after arrival %0d, expected A %h B %h",
                slice_index, entropy, entry_a, entry_b, included - 1, expected_a, expected_b));
        end
    endtask

    task automatic same_edge(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
            input logic [31:0] restore);
        int aligned;
        logic [31:0] expected;
        aligned = 0;
        for (int offset = -1; offset <= 2; offset++) begin
            write_register(address, old_value);
            while (!axi_edge || write_busy || read_busy) begin
                next_tick();
            end
            if (offset < 0) begin
                issue_write(address, new_value, 4'hF, OKAY, 1, 0, 0);
                axi_cycles(1);
                issue_read(address, '0, '0, OKAY, 0, 0);
            end else begin
                issue_read(address, '0, '0, OKAY, 0, 0);
                axi_cycles(offset);
                issue_write(address, new_value, 4'hF, OKAY, 1, 0, 0);
            end
            wait_write();
            wait_read();
            expected = write_effect_edge >= read_accept_edge + 1 ? old_value : new_value;
            if (read_resp !== OKAY || read_data !== expected) begin
                fail($sformatf("read of 0x%03h accepted on axi edge %0d returned %h with the write on edge %0d, expected %h",
                    address, read_accept_edge, read_data, write_effect_edge, expected));
            end
            if (write_effect_edge == read_accept_edge + 1) begin
                aligned++;
            end
        end
        if (aligned == 0) begin
            fail("no read sampled a register on the edge of a write to it");
        end
        write_register(address, restore);
    endtask

    task automatic lagging_words(input logic [2:0] slice_index, output logic [127:0] flags);
        logic [31:0] data;
        for (int w = 0; w < 4; w++) begin
            read_register(SLICE_WORDS + 12'(32 * slice_index) + 12'(4 * (w + 4)), data);
            flags[32 * w +: 32] = data;
        end
    endtask

    function automatic int runs_of_ones(input logic [31:0] bits);
        int runs;
        runs = 0;
        for (int i = 0; i < 32; i++) begin
            if (bits[i] && (i == 0 || !bits[i - 1])) begin
                runs++;
            end
        end
        return runs;
    endfunction

    task automatic readmit_watch(input logic [7:0] slices, input int interval, input int duration);
        logic [127:0] flags;
        logic [127:0] previous [0:7];
        logic [127:0] stopped [0:7];
        int start;
        int first_edge;
        int last_edge;
        int cleared;
        int low;
        int high;
        for (int k = 0; k < 8; k++) begin
            if (slices[k]) begin
                lagging_words(3'(k), previous[k]);
                if (previous[k] != '1) begin
                    fail($sformatf("slice %0d has lagging flags %h before re-admission, expected all set", k,
                        previous[k]));
                end
            end
        end
        write_register(READMIT_INTERVAL, interval);
        start = write_effect_clk;
        cleared = 0;
        last_edge = start;
        while (edge_index - start < duration) begin
            for (int k = 0; k < 8; k++) begin
                if (!slices[k]) begin
                    continue;
                end
                first_edge = edge_index;
                lagging_words(3'(k), flags);
                last_edge = edge_index;
                if ((flags & ~previous[k]) != 0) begin
                    fail($sformatf("slice %0d lagging flags %h set again during re-admission", k, flags & ~previous[k]));
                end
                cleared = 128 - $countones(flags);
                for (int w = 0; w < 4; w++) begin
                    if (runs_of_ones(~flags[32 * w +: 32]) > 1) begin
                        fail($sformatf("slice %0d cleared lagging flags %h of word %0d are not one run of entropies", k,
                            ~flags[32 * w +: 32], w));
                    end
                end
                low = (first_edge - start - 40) / interval - 1;
                high = (last_edge - start) / interval + 2;
                if (low > 128) begin
                    low = 128;
                end
                if (cleared < low || cleared > high) begin
                    fail($sformatf("slice %0d has %0d flags cleared %0d to %0d cycles after READMIT_INTERVAL became %0d",
                        k, cleared, first_edge - start, last_edge - start, interval));
                end
                previous[k] = flags;
            end
        end
        $display("NOTE re-admission cleared %0d flags in %0d cycles at an interval of %0d", cleared,
            last_edge - start, interval);
        write_register(READMIT_INTERVAL, 0);
        repeat (16) next_tick();
        for (int k = 0; k < 8; k++) begin
            if (slices[k]) begin
                lagging_words(3'(k), stopped[k]);
            end
        end
        repeat (3 * interval) next_tick();
        for (int k = 0; k < 8; k++) begin
            if (slices[k]) begin
                lagging_words(3'(k), flags);
                if (flags != stopped[k]) begin
                    fail($sformatf("slice %0d lagging flags still cleared with READMIT_INTERVAL at 0", k));
                end
            end
        end
    endtask

    // slice k is read just before and just after entropy first + k is due for re-admission, (first + k + 1)
    // intervals after the rst_n release, with flags first to 31 set in every slice
    task automatic readmit_phase(input int first, input int interval);
        logic [31:0] data;
        int due;
        for (int k = 0; k < 8; k++) begin
            due = release_edge + (first + k + 1) * interval;
            if (edge_index > due - READMIT_LEAD) begin
                fail($sformatf("re-admission of entropy %0d due at clk edge %0d, too soon to watch", first + k, due));
            end
            while (edge_index < due - READMIT_LEAD) begin
                next_tick();
            end
            read_register(SLICE_WORDS + 12'(32 * k) + 12'h10, data);
            if (read_rise_clk >= due) begin
                fail("LAGGING0 read before the re-admission ended too late");
            end
            if (data !== 32'hFFFFFFFF << (first + k)) begin
                fail($sformatf("slice %0d LAGGING0 is %h at clk edges %0d to %0d, before entropy %0d is due for re-admission at %0d",
                    k, data, read_accept_clk, read_rise_clk, first + k, due));
            end
            while (edge_index <= due + READMIT_LATE) begin
                next_tick();
            end
            read_register(SLICE_WORDS + 12'(32 * k) + 12'h10, data);
            if (data !== 32'hFFFFFFFF << (first + k + 1)) begin
                fail($sformatf("slice %0d LAGGING0 is %h at clk edges %0d to %0d, after entropy %0d was due for re-admission at %0d",
                    k, data, read_accept_clk, read_rise_clk, first + k, due));
            end
        end
    endtask

endmodule
