// Core-level testbench of layer latency and delay-line reuse at the memory macros
`timescale 1ns/1ps

module gateway_ldpc_core_tb;

    localparam integer MAX_BEATS = 1024;
    localparam integer COLUMNS = 40;
    localparam integer LAYER_READS = 20;
    localparam integer CODEWORD_LAYERS = 96;
    localparam integer LAYER_READ_TOTAL = CODEWORD_LAYERS * LAYER_READS;
    localparam integer POSTERIOR_MACROS = 7;
    localparam integer DELAY_LINE_MACROS = 6;
    localparam integer LAYER_LATENCY_LIMIT = 40;
    localparam integer DECODE_CYCLES_MARGIN = 16;
    localparam integer WATCHDOG_IDLE_CYCLES = 12000;

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         in_valid = 1'b0;
    wire          in_ready;
    logic [1:0]   in_type = 2'd0;
    logic [255:0] in_data = 256'd0;
    wire          out_valid;
    logic         out_ready = 1'b1;
    wire  [1:0]   out_type;
    wire          out_last;
    wire  [63:0]  out_data;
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
        .scan_en   (1'b0),
        .scan_in   (16'd0),
        .scan_out  (scan_out)
    );

    // Options and clock
    string set_name;
    string cases_dir;
    real period_ns;
    bit back_to_back;

    initial begin
        int period_ps;
        int high_ps;

        if (!$value$plusargs("set=%s", set_name)) begin
            set_name = "slip";
        end
        if (!$value$plusargs("cases=%s", cases_dir)) begin
            cases_dir = "tests/cases";
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.709;
        end
        back_to_back = $test$plusargs("back_to_back");

        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        high_ps = period_ps / 2;
        forever begin
            #((period_ps - high_ps) / 1000.0);
            clk = 1'b1;
            #(high_ps / 1000.0);
            clk = 1'b0;
        end
    end

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Failure reporting
    int error_count = 0;

    task automatic fail(input string message);
        error_count++;
        $display("BENCH FAIL: %s (edge %0d)", message, cycle);
        $error("%s", message);
    endtask

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
        end
        $finish;
    endtask

    // Macro strobes
    logic       posterior_read [POSTERIOR_MACROS];
    logic [5:0] posterior_read_address [POSTERIOR_MACROS];
    logic       posterior_write [POSTERIOR_MACROS];
    logic [5:0] posterior_write_address [POSTERIOR_MACROS];
    logic       delay_read [DELAY_LINE_MACROS];
    logic [5:0] delay_read_address [DELAY_LINE_MACROS];
    logic       delay_write [DELAY_LINE_MACROS];
    logic [5:0] delay_write_address [DELAY_LINE_MACROS];

    genvar m;
    generate
        for (m = 0; m < POSTERIOR_MACROS; m++) begin : g_posterior_probe
            assign posterior_read[m] = dut.g_posterior[m].u_posterior.u_macro.ren_in;
            assign posterior_read_address[m] = dut.g_posterior[m].u_posterior.u_macro.raddr_in;
            assign posterior_write[m] = dut.g_posterior[m].u_posterior.u_macro.wen_in;
            assign posterior_write_address[m] = dut.g_posterior[m].u_posterior.u_macro.waddr_in;
        end
        for (m = 0; m < DELAY_LINE_MACROS; m++) begin : g_delay_probe
            assign delay_read[m] = dut.g_delay_line[m].u_delay_line.u_macro.ren_in;
            assign delay_read_address[m] = dut.g_delay_line[m].u_delay_line.u_macro.raddr_in;
            assign delay_write[m] = dut.g_delay_line[m].u_delay_line.u_macro.wen_in;
            assign delay_write_address[m] = dut.g_delay_line[m].u_delay_line.u_macro.waddr_in;
        end
    endgenerate

    // Per-codeword strobe record
    int          read_count = 0;
    int          write_count = 0;
    int          first_write_edge = 0;
    logic [63:0] initialized_columns = 64'd0;
    logic [63:0] layer_read_columns [CODEWORD_LAYERS];
    logic [63:0] layer_write_columns [CODEWORD_LAYERS];
    int          layer_last_read_edge [CODEWORD_LAYERS];
    int          layer_last_write_edge [CODEWORD_LAYERS];
    bit          delay_word_unread [64];
    int          delay_writes = 0;
    bit          counting = 1'b0;

    task automatic clear_record();
        read_count = 0;
        write_count = 0;
        first_write_edge = 0;
        initialized_columns = 64'd0;
        for (int l = 0; l < CODEWORD_LAYERS; l++) begin
            layer_read_columns[l] = 64'd0;
            layer_write_columns[l] = 64'd0;
            layer_last_read_edge[l] = 0;
            layer_last_write_edge[l] = 0;
        end
    endtask

    always @(negedge clk) begin
        int layer;
        int position;

        // Slices of one group strobe together
        for (int i = 1; i < POSTERIOR_MACROS; i++) begin
            if (posterior_read[i] !== posterior_read[0] || posterior_write[i] !== posterior_write[0]
                || (posterior_read[0] && posterior_read_address[i] !== posterior_read_address[0])
                || (posterior_write[0] && posterior_write_address[i] !== posterior_write_address[0])) begin
                fail($sformatf("posterior macro %0d strobes differ from macro 0", i));
            end
        end
        for (int i = 1; i < DELAY_LINE_MACROS; i++) begin
            if (delay_read[i] !== delay_read[0] || delay_write[i] !== delay_write[0]
                || (delay_read[0] && delay_read_address[i] !== delay_read_address[0])
                || (delay_write[0] && delay_write_address[i] !== delay_write_address[0])) begin
                fail($sformatf("delay-line macro %0d strobes differ from macro 0", i));
            end
        end

        // Posterior reads, 20 to a layer
        if (counting && posterior_read[0] === 1'b1) begin
            read_count++;
            if (read_count <= LAYER_READ_TOTAL) begin
                layer = (read_count - 1) / LAYER_READS;
                layer_read_columns[layer][posterior_read_address[0]] = 1'b1;
                if (read_count % LAYER_READS == 0) begin
                    layer_last_read_edge[layer] = cycle + 1;
                end
            end
        end

        // Posterior writes, initialization first
        if (counting && posterior_write[0] === 1'b1) begin
            write_count++;
            if (write_count == 1) begin
                first_write_edge = cycle + 1;
            end
            if (write_count <= COLUMNS) begin
                initialized_columns[posterior_write_address[0]] = 1'b1;
            end else if (write_count <= COLUMNS + LAYER_READ_TOTAL) begin
                position = write_count - COLUMNS;
                layer = (position - 1) / LAYER_READS;
                layer_write_columns[layer][posterior_write_address[0]] = 1'b1;
                if (position % LAYER_READS == 0) begin
                    layer_last_write_edge[layer] = cycle + 1;
                end
            end
        end

        // Delay-line reuse
        // A read and a write of one word at the same edge return the old word, so the read
        // is taken first.
        if (delay_read[0] === 1'b1) begin
            delay_word_unread[delay_read_address[0]] = 1'b0;
        end
        if (delay_write[0] === 1'b1) begin
            if (delay_word_unread[delay_write_address[0]]) begin
                fail($sformatf("delay-line word %0d written again before it was read", delay_write_address[0]));
            end
            delay_word_unread[delay_write_address[0]] = 1'b1;
            delay_writes++;
        end
    end

    // Vectors
    logic [259:0] input_beats [0:MAX_BEATS-1];
    logic [67:0]  expected_beats [0:MAX_BEATS-1];
    int input_count = 0;
    int expected_count = 0;
    int expected_index = 0;

    task automatic load_set(input string name);
        string path;

        path = {cases_dir, "/", name, ".in.hex"};
        $readmemh(path, input_beats);
        input_count = -1;
        for (int i = 0; i < MAX_BEATS; i++) begin
            if (input_beats[i][259:256] === 4'hf) begin
                input_count = i;
                break;
            end
        end

        path = {cases_dir, "/", name, ".out.hex"};
        $readmemh(path, expected_beats);
        expected_count = -1;
        for (int i = 0; i < MAX_BEATS; i++) begin
            if (expected_beats[i][67:64] === 4'hf) begin
                expected_count = i;
                break;
            end
        end

        if (input_count < 0 || expected_count < 0) begin
            fail($sformatf("set %s has no sentinel line", name));
            finish_run();
        end
        $display("set %s: %0d input beats, %0d output beats", name, input_count, expected_count);
    endtask

    // Output side
    bit          own_request = 1'b0;
    bit          own_reply_seen = 1'b0;
    logic [63:0] own_reply;
    int          idle_cycles = 0;

    always @(negedge clk) begin
        logic [67:0] beat;
        logic [67:0] mask;

        idle_cycles++;
        if (rst_n && out_valid === 1'b1 && out_ready) begin
            idle_cycles = 0;
            beat = {1'b0, out_last, out_type, out_data};
            if (own_request && out_type == 2'd2) begin
                own_request = 1'b0;
                own_reply_seen = 1'b1;
                own_reply = out_data;
            end else if (expected_index >= expected_count) begin
                fail($sformatf("unexpected output beat %h", beat));
            end else begin
                mask = {68{1'b1}};
                if (expected_beats[expected_index][65:64] == 2'd2) begin
                    mask[31:8] = 24'd0;
                end
                if ((beat & mask) !== (expected_beats[expected_index] & mask)) begin
                    fail($sformatf("output beat %0d is %h, expected %h", expected_index, beat,
                                   expected_beats[expected_index]));
                end
                expected_index++;
            end
        end
        if (in_valid && in_ready === 1'b1) begin
            idle_cycles = 0;
        end
        if (idle_cycles > WATCHDOG_IDLE_CYCLES) begin
            fail("watchdog: no transfer");
            finish_run();
        end
    end

    // Input side
    task automatic send_beat(input logic [1:0] beat_type, input logic [255:0] data);
        in_valid = 1'b1;
        in_type = beat_type;
        in_data = data;
        while (in_ready !== 1'b1) begin
            @(negedge clk);
        end
        @(negedge clk);
        in_valid = 1'b0;
    endtask

    // Index just past the k-th codeword's last output beat
    function automatic int codeword_output_end(input int count);
        int done;

        done = 0;
        for (int i = 0; i < expected_count; i++) begin
            if (expected_beats[i][66] && expected_beats[i][65:64] == 2'd1) begin
                done++;
                if (done == count) begin
                    return i + 1;
                end
            end
        end
        return -1;
    endfunction

    // Layer latencies of the finished codeword against its own status reply
    task automatic check_codeword(input int number);
        int latency;
        int largest;
        int largest_layer;
        int lanes;
        int reported;
        int decode_span;
        int reported_decode;

        if (read_count != LAYER_READ_TOTAL + COLUMNS || write_count != LAYER_READ_TOTAL + COLUMNS) begin
            fail($sformatf("codeword %0d: %0d posterior reads and %0d writes, expected %0d each, so layers cannot be told apart",
                           number, read_count, write_count, LAYER_READ_TOTAL + COLUMNS));
            return;
        end
        if (initialized_columns != {24'd0, {COLUMNS{1'b1}}}) begin
            fail($sformatf("codeword %0d: the first 40 writes cover columns %h", number, initialized_columns));
            return;
        end

        largest = 0;
        largest_layer = 0;
        for (int l = 0; l < CODEWORD_LAYERS; l++) begin
            if ($countones(layer_read_columns[l]) != LAYER_READS || layer_write_columns[l] != layer_read_columns[l]) begin
                fail($sformatf("codeword %0d layer %0d: reads cover %h, writes cover %h", number, l,
                               layer_read_columns[l], layer_write_columns[l]));
            end
            latency = layer_last_write_edge[l] - layer_last_read_edge[l];
            if (latency > largest) begin
                largest = latency;
                largest_layer = l;
            end
        end
        decode_span = layer_last_write_edge[CODEWORD_LAYERS - 1] - first_write_edge;

        lanes = int'(own_reply[7:0]);
        reported = int'(own_reply[15:8]);
        reported_decode = int'(own_reply[31:16]);
        $display("codeword %0d: largest layer latency %0d cycles (layer %0d of iteration %0d), reply %0d; decode span %0d cycles, reply %0d; %0d delay-line writes so far",
                 number, largest, largest_layer % 8, largest_layer / 8, reported, decode_span, reported_decode, delay_writes);

        if (reported != largest) begin
            fail($sformatf("codeword %0d: reply gives layer latency %0d, strobes give %0d", number, reported, largest));
        end
        if (lanes == 0 || largest > LAYER_LATENCY_LIMIT * 64 / lanes) begin
            fail($sformatf("codeword %0d: layer latency %0d cycles at %0d lanes", number, largest, lanes));
        end
        if (reported_decode < decode_span || reported_decode > decode_span + DECODE_CYCLES_MARGIN) begin
            fail($sformatf("codeword %0d: reply gives %0d decode cycles, strobes span %0d", number, reported_decode, decode_span));
        end
    endtask

    // Sequence
    initial begin
        int column;
        int codewords;
        int output_end;

        @(negedge clk);
        $display("core bench, set %s, clock %0.3f ns", set_name, period_ns);
        if (back_to_back) begin
            $display("codewords back to back, delay line only");
        end
        load_set(set_name);
        clear_record();
        for (int w = 0; w < 64; w++) begin
            delay_word_unread[w] = 1'b0;
        end

        // Reset
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        while (in_ready !== 1'b1) begin
            @(negedge clk);
        end
        counting = !back_to_back;

        // One codeword at a time into an idle engine, unless only the delay line is watched
        column = 0;
        codewords = 0;
        for (int i = 0; i < input_count; i++) begin
            send_beat(input_beats[i][257:256], input_beats[i][255:0]);
            if (input_beats[i][257:256] == 2'd3) begin
                column = 1;
            end else if (input_beats[i][257:256] == 2'd0 && column != 0) begin
                column++;
            end
            if (column == COLUMNS) begin
                column = 0;
                codewords++;
                if (back_to_back) begin
                    continue;
                end
                output_end = codeword_output_end(codewords);
                if (output_end < 0) begin
                    fail("expected output has fewer codewords than the input");
                    finish_run();
                end
                while (expected_index < output_end) begin
                    @(negedge clk);
                end
                repeat (20) @(negedge clk);

                own_request = 1'b1;
                own_reply_seen = 1'b0;
                send_beat(2'd2, 256'd0);
                while (!own_reply_seen) begin
                    @(negedge clk);
                end
                check_codeword(codewords);
                clear_record();
            end
        end

        // Rest of the expected output
        while (expected_index < expected_count) begin
            @(negedge clk);
        end
        repeat (100) @(negedge clk);
        if (codewords < 2) begin
            fail($sformatf("set %s holds %0d codewords, two or more are needed", set_name, codewords));
        end
        $display("%0d delay-line writes, none before the word's previous read", delay_writes);
        finish_run();
    end

endmodule
