// Self-checking testbench of the decoder engine at its ports
`timescale 1ns/1ps

module gateway_ldpc_tb;

    localparam integer MAX_BEATS = 8192;
    localparam integer MAX_CODEWORDS = 64;
    localparam integer WATCHDOG_IDLE_CYCLES = 12000;
    localparam integer WATCHDOG_TOTAL_CYCLES = 150000;
    localparam integer RESET_RELEASE_CYCLES = 4;
    localparam integer STATUS_HOLD_CYCLES = 300;
    localparam integer FIRST_STATUS_HOLD_CYCLES = 2600;
    localparam integer DATA_HOLD_CYCLES = 200;
    localparam integer LONG_RESET_CYCLES = 64;
    localparam integer REFUSAL_LIMIT_CYCLES = 64;
    localparam integer DISCARD_LIMIT = 65535;
    localparam integer COLUMNS = 40;
    localparam integer DATA_BEATS = 32;
    localparam integer OUTPUT_BEATS = 34;
    localparam integer MAX_SLIP_CODEWORDS = 160;

    // Limits at 64 lanes, scaled by 64 / lanes
    localparam integer CODEWORD_CYCLES_LIMIT = 2450;
    localparam integer DECODE_LATENCY_LIMIT = 2500;
    localparam integer LAYER_LATENCY_LIMIT = 40;
    localparam integer LAYER_READ_CYCLES = 1920;

    localparam integer READY_ALWAYS = 0;
    localparam integer READY_RANDOM = 1;
    localparam integer READY_LOW = 2;

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         in_valid = 1'b0;
    wire          in_ready;
    logic [1:0]   in_type = 2'd0;
    logic [255:0] in_data = 256'd0;
    wire          out_valid;
    logic         out_ready = 1'b0;
    wire  [1:0]   out_type;
    wire          out_last;
    wire  [63:0]  out_data;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = 16'd0;
    wire  [15:0]  scan_out;

    gateway_ldpc dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_type   (in_type),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_type  (out_type),
        .out_last  (out_last),
        .out_data  (out_data),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Run options and clock
    // The high and low phases are whole picoseconds that add up to the period, so 0.709 ns
    // gives 354 ps and 355 ps rather than two rounded halves of 355 ps.
    string test_name;
    string set_name;
    string cases_dir;
    int unsigned seed;
    real period_ns;

    initial begin
        int period_ps;
        int high_ps;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "clean";
        end
        if (!$value$plusargs("set=%s", set_name)) begin
            set_name = "slip";
        end
        if (!$value$plusargs("cases=%s", cases_dir)) begin
            cases_dir = "tests/cases";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.709;
        end

        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        high_ps = period_ps / 2;
        forever begin
            #((period_ps - high_ps) / 1000.0);
            clk = 1'b1;
            #(high_ps / 1000.0);
            clk = 1'b0;
        end
    end

    // Edge count and sampled reset
    int   cycle = 0;
    logic reset_at_edge = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        reset_at_edge <= ~rst_n;
    end

    // Failure reporting
    int error_count = 0;

    task automatic fail(input string message);
        error_count++;
        $display("BENCH FAIL: %s (edge %0d)", message, cycle);
        $error("%s", message);
    endtask

    int longest_refusal = 0;

    task automatic finish_run();
        $display("in_ready was low for at most %0d cycles while a bank was free", longest_refusal);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
        end
        $finish;
    endtask

    // Runs longer than the watchdog's total raise this limit
    int total_cycle_limit = WATCHDOG_TOTAL_CYCLES;

    // Random streams
    // Input gaps and out_ready draw from separate xorshift states, so the two sides keep
    // their sequences whatever order the simulator runs their processes in.
    int unsigned input_random_state;
    int unsigned output_random_state;

    function automatic int unsigned xorshift(inout int unsigned state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic int unsigned input_random(input int unsigned range);
        return xorshift(input_random_state) % range;
    endfunction

    function automatic int unsigned output_random(input int unsigned range);
        return xorshift(output_random_state) % range;
    endfunction

    // Vectors
    logic [259:0] input_beats [0:MAX_BEATS-1];
    logic [67:0]  expected_beats [0:MAX_BEATS-1];
    int input_count = 0;
    int expected_count = 0;
    int expected_index = 0;
    bit compare_enable = 1'b0;
    bit exact_replies = 1'b0;

    task automatic load_set(input string name);
        string path;

        for (int i = 0; i < MAX_BEATS; i++) begin
            input_beats[i] = {260{1'bx}};
            expected_beats[i] = {68{1'bx}};
        end

        path = {cases_dir, "/", name, ".in.hex"};
        $readmemh(path, input_beats);
        input_count = -1;
        for (int i = 0; i < MAX_BEATS; i++) begin
            if (input_beats[i][259:256] === 4'hf) begin
                input_count = i;
                break;
            end
            if ($isunknown(input_beats[i]) || input_beats[i][259:258] != 2'd0) begin
                fail($sformatf("%s line %0d is not an input beat", path, i + 1));
                break;
            end
        end
        if (input_count < 0) begin
            fail($sformatf("%s has no sentinel line", path));
            input_count = 0;
        end

        path = {cases_dir, "/", name, ".out.hex"};
        $readmemh(path, expected_beats);
        expected_count = -1;
        for (int i = 0; i < MAX_BEATS; i++) begin
            if (expected_beats[i][67:64] === 4'hf) begin
                expected_count = i;
                break;
            end
            if ($isunknown(expected_beats[i]) || expected_beats[i][67] != 1'b0) begin
                fail($sformatf("%s line %0d is not an output beat", path, i + 1));
                break;
            end
        end
        if (expected_count < 0) begin
            fail($sformatf("%s has no sentinel line", path));
            expected_count = 0;
        end

        expected_index = 0;
        $display("set %s: %0d input beats, %0d output beats", name, input_count, expected_count);
    endtask

    // Index after the beat that completes codeword number `count` (1 for the first)
    function automatic int codeword_end(input int count);
        int column;
        int done;

        column = 0;
        done = 0;
        for (int i = 0; i < input_count; i++) begin
            if (input_beats[i][257:256] == 2'd3) begin
                column = 1;
            end else if (input_beats[i][257:256] == 2'd0 && column != 0) begin
                column++;
                if (column == 40) begin
                    column = 0;
                    done++;
                    if (done == count) begin
                        return i + 1;
                    end
                end
            end
        end
        return -1;
    endfunction

    // Input side
    int input_gap_percent = 0;
    int input_column = 0;
    int input_codewords = 0;
    int codeword_last_input_edge [0:MAX_CODEWORDS-1];

    task automatic present_idle();
        in_valid = 1'b0;
        if (input_gap_percent > 0) begin
            in_type = 2'(input_random(4));
            for (int w = 0; w < 8; w++) begin
                in_data[32*w +: 32] = xorshift(input_random_state);
            end
        end
    endtask

    task automatic present_beat(input int index);
        in_valid = 1'b1;
        in_type = input_beats[index][257:256];
        in_data = input_beats[index][255:0];
    endtask

    // Codeword assembly as the interface defines it, to time-stamp each codeword's last beat
    task automatic note_input(input int index, input int edge_number);
        if (input_beats[index][257:256] == 2'd3) begin
            input_column = 1;
        end else if (input_beats[index][257:256] == 2'd0 && input_column != 0) begin
            input_column++;
            if (input_column == 40) begin
                input_column = 0;
                if (input_codewords < MAX_CODEWORDS) begin
                    codeword_last_input_edge[input_codewords] = edge_number;
                end
                input_codewords++;
            end
        end
    endtask

    // Every task of the input side starts and ends just after a falling edge.
    task automatic send_raw(input logic [1:0] beat_type, input logic [255:0] data);
        if (input_gap_percent > 0 && input_random(100) < input_gap_percent) begin
            int gap;
            gap = 1 + input_random(8);
            repeat (gap) begin
                present_idle();
                @(negedge clk);
            end
        end

        in_valid = 1'b1;
        in_type = beat_type;
        in_data = data;
        while (in_ready !== 1'b1) begin
            @(negedge clk);
        end
        @(negedge clk);
        present_idle();
    endtask

    task automatic send_beat(input int index);
        send_raw(input_beats[index][257:256], input_beats[index][255:0]);
        note_input(index, cycle);
    endtask

    task automatic send_beats(input int first, input int last);
        for (int i = first; i < last; i++) begin
            send_beat(i);
        end
    endtask

    // Output side
    int          ready_mode = READY_ALWAYS;
    int          ready_percent = 100;
    bit          status_holds = 1'b0;
    int          hold_remaining = 0;
    int          holds_applied = 0;
    bit          status_beat_held = 1'b0;
    int          data_hold_beat = -1;
    int          data_beats_taken = 0;
    bit          data_beat_held = 1'b0;
    bit          beat_pending = 1'b0;
    logic [67:0] pending_beat;
    bit          reset_seen = 1'b0;
    bit          inside_codeword_output = 1'b0;
    int          codewords_output = 0;
    int          first_beat_count = 0;
    int          first_output_edge [0:MAX_CODEWORDS-1];
    int          idle_cycles = 0;
    logic [63:0] last_reply;
    bit          reply_seen = 1'b0;

    localparam logic [63:0] REPLY_TIMING_MASK = 64'h0000_0000_ffff_ff00;

    function automatic logic [67:0] output_beat();
        return {1'b0, out_last, out_type, out_data};
    endfunction

    task automatic check_reply(input logic [63:0] data);
        int lanes;
        int layer_latency;
        int decode_cycles;
        int layer_limit;
        int decode_floor;

        lanes = int'(data[7:0]);
        layer_latency = int'(data[15:8]);
        decode_cycles = int'(data[31:16]);
        last_reply = data;
        reply_seen = 1'b1;

        if (codewords_output == 0) begin
            if (layer_latency != 0 || decode_cycles != 0) begin
                fail($sformatf("reply before any codeword gives layer latency %0d and decode cycles %0d, expected 0",
                               layer_latency, decode_cycles));
            end
            return;
        end

        if (lanes != 32 && lanes != 64) begin
            fail($sformatf("reply gives %0d lanes", lanes));
            return;
        end
        layer_limit = LAYER_LATENCY_LIMIT * 64 / lanes;
        decode_floor = LAYER_READ_CYCLES * 64 / lanes;
        if (layer_latency < 1 || layer_latency > layer_limit) begin
            fail($sformatf("reply gives layer latency %0d, outside 1 to %0d", layer_latency, layer_limit));
        end
        if (decode_cycles < decode_floor) begin
            fail($sformatf("reply gives %0d decode cycles, below the %0d layer reads", decode_cycles, decode_floor));
        end
    endtask

    // Slip labels
    // Each codeword's slipped columns and states come from its expected status beats, two
    // bits a column as in those beats.
    bit slip_labels = 1'b0;
    bit several_slips = 1'b0;
    int slip_codewords = 0;
    logic [79:0] codeword_states [0:MAX_SLIP_CODEWORDS-1];
    bit codeword_wrong [0:MAX_SLIP_CODEWORDS-1];

    function automatic int slip_state(input int codeword, input int column);
        return int'(codeword_states[codeword][2 * column +: 2]);
    endfunction

    function automatic string slip_label(input int codeword);
        string label;

        label = "";
        for (int c = 0; c < COLUMNS; c++) begin
            if (slip_state(codeword, c) != 0) begin
                if (label != "") begin
                    label = {label, ", "};
                end
                label = {label, $sformatf("column %0d state %0d", c, slip_state(codeword, c))};
            end
        end
        return label;
    endfunction

    task automatic report_slip_mismatch(input logic [67:0] beat, input logic [67:0] expected);
        int codeword;

        codeword = expected_index / OUTPUT_BEATS;
        codeword_wrong[codeword] = 1'b1;
        fail($sformatf("output beat %0d (codeword %0d beat %0d, %s) is %h, expected %h",
                       expected_index, codeword, expected_index % OUTPUT_BEATS, slip_label(codeword), beat, expected));
    endtask

    task automatic accept_output(input logic [67:0] beat);
        logic [67:0] expected;
        logic [67:0] mask;

        if (beat[65:64] == 2'd0 && !inside_codeword_output) begin
            inside_codeword_output = 1'b1;
            if (first_beat_count < MAX_CODEWORDS) begin
                first_output_edge[first_beat_count] = cycle + 1;
            end
            first_beat_count++;
        end
        if (beat[65:64] == 2'd0) begin
            data_beats_taken++;
        end
        if (beat[65:64] == 2'd1 && beat[66]) begin
            inside_codeword_output = 1'b0;
            codewords_output++;
            data_beats_taken = 0;
            data_beat_held = 1'b0;
        end

        if (!compare_enable) begin
            return;
        end
        if (expected_index >= expected_count) begin
            fail($sformatf("unexpected output beat %h", beat));
            return;
        end

        expected = expected_beats[expected_index];
        mask = {68{1'b1}};
        if (expected[65:64] == 2'd2 && !exact_replies) begin
            mask[63:0] = ~REPLY_TIMING_MASK;
        end
        if ((beat & mask) !== (expected & mask)) begin
            if (slip_labels) begin
                report_slip_mismatch(beat, expected);
            end else begin
                fail($sformatf("output beat %0d is %h, expected %h", expected_index, beat, expected));
            end
        end
        if (beat[65:64] == 2'd2) begin
            check_reply(beat[63:0]);
        end
        expected_index++;
    endtask

    function automatic logic choose_out_ready();
        if (ready_mode == READY_LOW) begin
            return 1'b0;
        end
        if (ready_mode == READY_RANDOM) begin
            return output_random(100) < ready_percent;
        end
        return 1'b1;
    endfunction

    always @(negedge clk) begin
        bit transfer;

        transfer = 1'b0;

        // Reset and handshake checks
        if (reset_at_edge) begin
            reset_seen = 1'b1;
            beat_pending = 1'b0;
            hold_remaining = 0;
            status_beat_held = 1'b0;
            data_beats_taken = 0;
            data_beat_held = 1'b0;
            inside_codeword_output = 1'b0;
            codewords_output = 0;
            if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
                fail($sformatf("in_ready %b and out_valid %b after a reset edge", in_ready, out_valid));
            end
        end else if (reset_seen) begin
            if ($isunknown(in_ready) || $isunknown(out_valid)) begin
                fail($sformatf("in_ready %b, out_valid %b after reset", in_ready, out_valid));
            end
            if (beat_pending && (out_valid !== 1'b1 || output_beat() !== pending_beat)) begin
                fail($sformatf("output beat %h changed to valid %b beat %h before it was taken",
                               pending_beat, out_valid, output_beat()));
            end
        end

        // out_ready for the coming edge
        if (hold_remaining > 0) begin
            hold_remaining--;
            out_ready = 1'b0;
        end else if (status_holds && !status_beat_held && out_valid === 1'b1 && out_type == 2'd1 && !out_last) begin
            hold_remaining = (holds_applied == 0 ? FIRST_STATUS_HOLD_CYCLES : STATUS_HOLD_CYCLES) - 1;
            holds_applied++;
            status_beat_held = 1'b1;
            out_ready = 1'b0;
        end else if (data_beats_taken == data_hold_beat && !data_beat_held && out_valid === 1'b1) begin
            hold_remaining = DATA_HOLD_CYCLES - 1;
            data_beat_held = 1'b1;
            out_ready = 1'b0;
        end else begin
            out_ready = choose_out_ready();
        end

        // Transfers at the coming edge
        if (reset_seen && out_valid === 1'b1) begin
            if ($isunknown(output_beat())) begin
                fail($sformatf("output beat %h has unknown bits", output_beat()));
            end
            if (compare_enable && expected_index >= expected_count) begin
                fail($sformatf("unexpected output beat %h", output_beat()));
                compare_enable = 1'b0;
            end
            if (out_ready) begin
                if (out_type == 2'd1 && !out_last) begin
                    status_beat_held = 1'b0;
                end
                accept_output(output_beat());
                beat_pending = 1'b0;
                transfer = 1'b1;
            end else begin
                beat_pending = 1'b1;
                pending_beat = output_beat();
            end
        end
        if (in_valid && in_ready === 1'b1) begin
            transfer = 1'b1;
        end

        // Watchdog
        idle_cycles = transfer ? 0 : idle_cycles + 1;
        if (idle_cycles > WATCHDOG_IDLE_CYCLES || cycle > total_cycle_limit) begin
            fail($sformatf("watchdog: %0d cycles without a transfer, %0d of %0d output beats seen",
                           idle_cycles, expected_index, expected_count));
            finish_run();
        end
    end

    // Input refusals
    // A codeword is counted from its last beat to its first output beat, by which time its
    // decode has freed its LLR bank, and a request until its reply is taken. With fewer than
    // two such codewords and three requests, a bank and a request slot are free, so in_ready
    // may only be low for a few cycles. Three rather than four allows for a request in flight.
    int  held_codewords = 0;
    int  held_column = 0;
    bit  held_output = 1'b0;
    int  requests_waiting = 0;
    int  refusal_cycles = 0;
    bit  refusal_reported = 1'b0;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            held_codewords = 0;
            held_column = 0;
            held_output = 1'b0;
            requests_waiting = 0;
            refusal_cycles = 0;
        end else if (reset_seen) begin
            if (in_valid && in_ready === 1'b1) begin
                if (in_type == 2'd3) begin
                    held_column = 1;
                end else if (in_type == 2'd0 && held_column != 0) begin
                    held_column++;
                    if (held_column == 40) begin
                        held_column = 0;
                        held_codewords++;
                    end
                end else if (in_type == 2'd2) begin
                    requests_waiting++;
                end
            end
            if (out_valid === 1'b1 && out_ready) begin
                if (out_type == 2'd0 && !held_output) begin
                    held_output = 1'b1;
                    held_codewords--;
                end else if (out_type == 2'd1 && out_last) begin
                    held_output = 1'b0;
                end else if (out_type == 2'd2) begin
                    requests_waiting--;
                end
            end

            if (in_ready === 1'b0 && held_codewords < 2 && requests_waiting < 3) begin
                refusal_cycles++;
            end else begin
                refusal_cycles = 0;
            end
            if (refusal_cycles > longest_refusal) begin
                longest_refusal = refusal_cycles;
            end
            if (refusal_cycles > REFUSAL_LIMIT_CYCLES && !refusal_reported) begin
                refusal_reported = 1'b1;
                fail($sformatf("in_ready low for %0d cycles with %0d complete codewords held and %0d requests waiting",
                               refusal_cycles, held_codewords, requests_waiting));
            end
        end
    end

    // Waits
    task automatic wait_cycles(input int count);
        repeat (count) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_outputs(input int count);
        while (expected_index < count && compare_enable) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_first_beats(input int count);
        while (first_beat_count < count) begin
            @(negedge clk);
        end
    endtask

    // Reset for a number of edges, with the next set loaded after the first
    task automatic apply_reset(input int edges, input string next_set);
        int release_edge;

        rst_n = 1'b0;
        @(negedge clk);
        if (next_set != "") begin
            load_set(next_set);
            compare_enable = 1'b1;
        end
        wait_cycles(edges - 1);

        // Release, with the first beat already presented
        rst_n = 1'b1;
        input_column = 0;
        release_edge = cycle + 1;
        if (next_set != "") begin
            present_beat(0);
        end else begin
            present_idle();
        end

        while (in_ready !== 1'b1) begin
            @(negedge clk);
            if (cycle - release_edge >= RESET_RELEASE_CYCLES && in_ready !== 1'b1) begin
                fail($sformatf("in_ready still 0 %0d cycles after reset release", cycle - release_edge));
                finish_run();
            end
        end
        $display("in_ready rose %0d cycles after the first edge with rst_n high", cycle - release_edge);
        if (cycle - release_edge != RESET_RELEASE_CYCLES) begin
            fail($sformatf("in_ready rose %0d cycles after reset release, not %0d", cycle - release_edge, RESET_RELEASE_CYCLES));
        end
    endtask

    // Whole set, then the end of its output and a quiet tail
    task automatic run_set(input string name);
        load_set(name);
        compare_enable = 1'b1;
        send_beats(0, input_count);
        wait_outputs(expected_count);
        wait_cycles(200);
    endtask

    task automatic check_complete();
        if (expected_index != expected_count) begin
            fail($sformatf("%0d of %0d output beats seen", expected_index, expected_count));
        end
    endtask

    // Reset in mid-traffic, then the rest of the interrupted codeword and more traffic
    task automatic reset_phase(input bit long_reset);
        int prefix;
        int sent;
        int blocked;

        load_set("clean");
        compare_enable = 1'b1;
        ready_mode = long_reset ? READY_ALWAYS : READY_RANDOM;
        prefix = long_reset ? codeword_end(1) : codeword_end(2);
        if (prefix < 0) begin
            fail("clean set has too few codewords for the reset test");
            finish_run();
        end

        // Traffic up to the reset
        send_beats(0, prefix);
        if (long_reset) begin
            input_gap_percent = 30;
            send_beats(prefix, prefix + 20);
            input_gap_percent = 0;
            wait_cycles(700);
            sent = prefix + 20;
        end else begin
            wait_first_beats(first_beat_count + 1);
            while (expected_index < 8) begin
                @(negedge clk);
            end
            ready_mode = READY_LOW;
            sent = prefix;
            blocked = 0;
            while (sent < prefix + 15 && blocked < 200) begin
                present_beat(sent);
                if (in_ready === 1'b1) begin
                    note_input(sent, cycle + 1);
                    sent++;
                    blocked = 0;
                end else begin
                    blocked++;
                end
                @(negedge clk);
            end
        end
        present_beat(sent);
        $display("reset of %0d cycles after %0d input and %0d output beats, out_valid %b",
                 long_reset ? LONG_RESET_CYCLES : 1, sent, expected_index, out_valid);

        // Reset and the first beat after it
        apply_reset(long_reset ? LONG_RESET_CYCLES : 1, "reset_after");
        ready_mode = READY_RANDOM;
        send_beats(0, input_count);
        wait_outputs(expected_count);
        wait_cycles(200);
        check_complete();
    endtask

    // Status requests against a held output
    // A reply with no beat between it and the previous one repeats that reply in every field,
    // so each expected reply is the last one seen.
    task automatic request_burst(input int count);
        int accepted;
        int blocked;

        if (!reply_seen || expected_index != expected_count) begin
            fail("no settled reply before the status request burst");
            return;
        end
        for (int k = 0; k < count; k++) begin
            expected_beats[expected_count + k] = {4'h6, last_reply};
        end
        expected_count += count;
        exact_replies = 1'b1;

        // Requests until in_ready stays low
        ready_mode = READY_LOW;
        wait_cycles(2);
        accepted = 0;
        blocked = 0;
        while (accepted < count && blocked < 20) begin
            in_valid = 1'b1;
            in_type = 2'd2;
            in_data = {8{xorshift(input_random_state)}};
            if (in_ready === 1'b1) begin
                accepted++;
                blocked = 0;
            end else begin
                blocked++;
            end
            @(negedge clk);
        end
        present_idle();
        $display("%0d status requests accepted while the output was held", accepted);
        if (accepted < 4 || accepted > 5) begin
            fail($sformatf("%0d status requests accepted while the output was held, expected 4 or 5", accepted));
        end

        // The rest with the output running
        ready_mode = READY_ALWAYS;
        for (int k = accepted; k < count; k++) begin
            send_raw(2'd2, 256'd0);
        end
        wait_outputs(expected_count);
        wait_cycles(50);
    endtask

    // Discarded-beat count up to its limit
    // Stray codeword beats are sent with no codeword open, and each request expects the
    // set's last reply with only bits 47:32 changed.
    task automatic expect_discard_reply(input int discards);
        logic [63:0] reply;

        reply = last_reply;
        reply[47:32] = 16'(discards);
        expected_beats[expected_count] = {4'h6, reply};
        expected_count++;
        send_raw(2'd2, 256'd0);
    endtask

    task automatic discard_flood();
        int discards;
        int strays;

        if (!reply_seen || expected_index != expected_count) begin
            fail("no settled reply before the stray beats");
            return;
        end
        ready_mode = READY_ALWAYS;
        exact_replies = 1'b1;
        discards = int'(last_reply[47:32]);

        // A hundred more
        strays = 100;
        for (int k = 0; k < strays; k++) begin
            send_raw(2'd0, {8{xorshift(input_random_state)}});
        end
        discards += strays;
        expect_discard_reply(discards);

        // Past the limit
        strays = DISCARD_LIMIT - discards + 20;
        for (int k = 0; k < strays; k++) begin
            send_raw(2'd0, {8{xorshift(input_random_state)}});
        end
        expect_discard_reply(DISCARD_LIMIT);
        $display("%0d stray beats sent", strays + 100);

        wait_outputs(expected_count);
        wait_cycles(50);
    endtask

    // Slipped set against its own input
    // Every LLR must be +7 or -7. The expected data beats must be the signs of the input
    // LLRs, with the quadrant pairs (a, b) of every slipped column turned back by the state
    // table, and the status beats must give parity satisfied, no unsatisfied check and one
    // to max_slips slipped columns. A set that fails here ends the run before anything is
    // sent.
    function automatic logic [1:0] sent_quadrant_bits(input logic [3:0] a, input logic [3:0] b, input int state);
        case (state)
            1: return {~a[3], b[3]};
            2: return {~b[3], ~a[3]};
            3: return {a[3], ~b[3]};
            default: return {b[3], a[3]};
        endcase
    endfunction

    task automatic label_slip_set(input string name, input int max_slips);
        int errors;
        int slips;
        int fewest_slips;
        int most_slips;
        logic [63:0] low;
        logic [63:0] high;
        logic [255:0] column_word;
        logic [63:0] sent;
        logic [3:0] llr;

        errors = 0;
        fewest_slips = COLUMNS;
        most_slips = 0;
        slip_codewords = expected_count / OUTPUT_BEATS;
        if (slip_codewords == 0 || slip_codewords > MAX_SLIP_CODEWORDS || expected_count != slip_codewords * OUTPUT_BEATS
            || input_count != slip_codewords * COLUMNS) begin
            fail($sformatf("%s set: %0d input and %0d output beats do not make whole codewords", name, input_count, expected_count));
            finish_run();
        end

        for (int k = 0; k < slip_codewords; k++) begin
            codeword_wrong[k] = 1'b0;

            // Status beats
            low = expected_beats[OUTPUT_BEATS * k + DATA_BEATS][63:0];
            high = expected_beats[OUTPUT_BEATS * k + DATA_BEATS + 1][63:0];
            codeword_states[k] = {high[15:0], low};
            slips = 0;
            for (int c = 0; c < COLUMNS; c++) begin
                if (slip_state(k, c) != 0) begin
                    slips++;
                end
            end
            if (slips < 1 || slips > max_slips || high[63:16] != 48'd1
                || expected_beats[OUTPUT_BEATS * k + DATA_BEATS][67:64] != 4'h1
                || expected_beats[OUTPUT_BEATS * k + DATA_BEATS + 1][67:64] != 4'h5) begin
                fail($sformatf("%s set: codeword %0d has status beats %h %h", name, k,
                               expected_beats[OUTPUT_BEATS * k + DATA_BEATS], expected_beats[OUTPUT_BEATS * k + DATA_BEATS + 1]));
                errors++;
                continue;
            end
            fewest_slips = slips < fewest_slips ? slips : fewest_slips;
            most_slips = slips > most_slips ? slips : most_slips;

            // LLRs and data beats
            for (int c = 0; c < COLUMNS; c++) begin
                if (input_beats[COLUMNS * k + c][257:256] != (c == 0 ? 2'd3 : 2'd0)) begin
                    fail($sformatf("%s set: input beat %0d has type %0d", name, COLUMNS * k + c, input_beats[COLUMNS * k + c][257:256]));
                    errors++;
                end
                column_word = input_beats[COLUMNS * k + c][255:0];
                for (int e = 0; e < 64; e++) begin
                    llr = column_word[4 * e +: 4];
                    sent[e] = llr[3];
                    if (llr != 4'h7 && llr != 4'h9) begin
                        fail($sformatf("%s set: codeword %0d column %0d element %0d has LLR %0d", name, k, c, e, $signed(llr)));
                        errors++;
                        break;
                    end
                end
                if (slip_state(k, c) != 0) begin
                    for (int t = 0; t < 16; t++) begin
                        sent[4 * t +: 2] = sent_quadrant_bits(column_word[16 * t +: 4], column_word[16 * t + 4 +: 4], slip_state(k, c));
                    end
                end
                if (c < DATA_BEATS && expected_beats[OUTPUT_BEATS * k + c] !== {4'h0, sent}) begin
                    fail($sformatf("%s set: codeword %0d (%s) expects %h at beat %0d, its input sent %h",
                                   name, k, slip_label(k), expected_beats[OUTPUT_BEATS * k + c], c, {4'h0, sent}));
                    errors++;
                end
            end
        end

        if (errors > 0) begin
            fail($sformatf("%s set: %0d errors, nothing sent", name, errors));
            finish_run();
        end
        if (max_slips == 1) begin
            $display("%s set: %0d codewords, each with one slipped column, checked against its input", name, slip_codewords);
        end else begin
            $display("%s set: %0d codewords, each with %0d to %0d slipped columns, checked against its input",
                     name, slip_codewords, fewest_slips, most_slips);
        end
        several_slips = most_slips > 1;
        slip_labels = 1'b1;
    endtask

    // Summary of wrong codewords
    task automatic report_slip_set(input string name);
        int wrong;
        string states;

        wrong = 0;
        for (int k = 0; k < slip_codewords; k++) begin
            wrong += codeword_wrong[k];
        end
        $display("%s: %0d of %0d codewords wrong", name, wrong, slip_codewords);
        if (several_slips) begin
            for (int k = 0; k < slip_codewords; k++) begin
                if (codeword_wrong[k]) begin
                    $display("%s: codeword %0d wrong, %s", name, k, slip_label(k));
                end
            end
            return;
        end
        for (int c = 0; c < COLUMNS; c++) begin
            states = "";
            for (int k = 0; k < slip_codewords; k++) begin
                if (codeword_wrong[k] && slip_state(k, c) != 0) begin
                    states = {states, $sformatf(" %0d", slip_state(k, c))};
                end
            end
            if (states != "") begin
                $display("%s: column %0d wrong at state%s", name, c, states);
            end
        end
    endtask

    // Workload figures
    task automatic report_workload();
        int lanes;
        int layer_latency;
        int latency;
        int spacing;
        int largest_spacing;

        if (!reply_seen || first_beat_count < 3 || input_codewords < 1) begin
            fail("workload gave too few codewords or no status reply for its figures");
            return;
        end

        lanes = int'(last_reply[7:0]);
        layer_latency = int'(last_reply[15:8]);
        latency = first_output_edge[0] - codeword_last_input_edge[0];
        largest_spacing = 0;
        for (int k = 1; k + 1 < first_beat_count && k + 1 < MAX_CODEWORDS; k++) begin
            spacing = first_output_edge[k + 1] - first_output_edge[k];
            if (spacing > largest_spacing) begin
                largest_spacing = spacing;
            end
        end

        $display("FIGURE codeword_cycles %0d", largest_spacing);
        $display("FIGURE decode_latency_cycles %0d", latency);
        $display("FIGURE lanes %0d", lanes);
        $display("FIGURE layer_latency_cycles %0d", layer_latency);

        if (lanes < 32 || lanes > 64) begin
            fail($sformatf("%0d lanes, outside 32 to 64", lanes));
            return;
        end
        if (largest_spacing > CODEWORD_CYCLES_LIMIT * 64 / lanes) begin
            fail($sformatf("codeword every %0d cycles, limit %0d", largest_spacing, CODEWORD_CYCLES_LIMIT * 64 / lanes));
        end
        if (latency > DECODE_LATENCY_LIMIT * 64 / lanes) begin
            fail($sformatf("decode latency %0d cycles, limit %0d", latency, DECODE_LATENCY_LIMIT * 64 / lanes));
        end
        if (layer_latency > LAYER_LATENCY_LIMIT * 64 / lanes) begin
            fail($sformatf("layer latency %0d cycles, limit %0d", layer_latency, LAYER_LATENCY_LIMIT * 64 / lanes));
        end
    endtask

    // Test sequence
    initial begin
        @(negedge clk);
        input_random_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0001 + 1);
        output_random_state = 32'h85eb_ca6b ^ (seed * 32'h0100_0001 + 7);
        $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

        // Reset at start
        apply_reset(10, "");

        case (test_name)
            "clean", "slip", "slip_toggle": begin
                run_set(test_name);
                check_complete();
            end

            // The undecodable set follows with a slow output. The hold after the 15th data beat comes
            // when the engine has buffered the codeword's last data beats, so its status beats
            // wait for room.
            "extreme": begin
                run_set(test_name);
                check_complete();
                ready_mode = READY_RANDOM;
                ready_percent = 10;
                data_hold_beat = 15;
                run_set("undecodable");
                check_complete();
            end

            "config_status": begin
                run_set(test_name);
                request_burst(8);
                discard_flood();
                check_complete();
            end

            "stalls": begin
                input_gap_percent = 30;
                ready_mode = READY_RANDOM;
                ready_percent = 60;
                status_holds = 1'b1;
                run_set(set_name);
                check_complete();
                if (holds_applied == 0) begin
                    fail("no status beat was held");
                end
            end

            "reset": begin
                ready_percent = 70;
                reset_phase(1'b0);
                reset_phase(1'b1);
            end

            // The one_slip set runs far past the watchdog's total, so the limit grows by two
            // codeword spacings for each codeword, enough for 32 lanes.
            "one_slip", "half_turns": begin
                load_set(test_name);
                label_slip_set(test_name, test_name == "one_slip" ? 1 : COLUMNS);
                total_cycle_limit = WATCHDOG_TOTAL_CYCLES + 2 * CODEWORD_CYCLES_LIMIT * slip_codewords;
                compare_enable = 1'b1;
                send_beats(0, input_count);
                wait_outputs(expected_count);
                wait_cycles(200);
                check_complete();
                report_slip_set(test_name);
            end

            "workload": begin
                run_set("workload");
                check_complete();
                report_workload();
            end

            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase

        finish_run();
    end

endmodule
