// Core-level testbench that watches the memory macros during any run of the top-level bench
`timescale 1ns/1ps

module gateway_ldpc_core_tb;

    localparam integer COLUMNS = 40;
    localparam integer LAYER_READS = 20;
    localparam integer CODEWORD_LAYERS = 96;
    localparam integer LAYER_READ_TOTAL = CODEWORD_LAYERS * LAYER_READS;
    localparam integer CODEWORD_STROBES = LAYER_READ_TOTAL + COLUMNS;
    localparam integer POSTERIOR_MACROS = 7;
    localparam integer DELAY_LINE_MACROS = 6;
    localparam integer LAYER_LATENCY_LIMIT = 40;
    localparam integer DECODE_CYCLES_MARGIN = 16;
    localparam integer MAX_CODEWORDS = 64;
    localparam integer RESET_SETTLE_EDGES = 8;

    // The top-level bench runs as its plusargs say
    gateway_ldpc_tb bench ();

    wire        clk = bench.clk;
    wire        rst_n = bench.rst_n;
    wire        out_transfer = bench.out_valid === 1'b1 && bench.out_ready === 1'b1;
    wire [1:0]  out_type = bench.out_type;
    wire        out_last = bench.out_last;
    wire [63:0] out_data = bench.out_data;

    task automatic fail(input string message);
        bench.fail({"core: ", message});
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
            assign posterior_read[m] = bench.dut.g_posterior[m].u_posterior.u_macro.ren_in;
            assign posterior_read_address[m] = bench.dut.g_posterior[m].u_posterior.u_macro.raddr_in;
            assign posterior_write[m] = bench.dut.g_posterior[m].u_posterior.u_macro.wen_in;
            assign posterior_write_address[m] = bench.dut.g_posterior[m].u_posterior.u_macro.waddr_in;
        end
        for (m = 0; m < DELAY_LINE_MACROS; m++) begin : g_delay_probe
            assign delay_read[m] = bench.dut.g_delay_line[m].u_delay_line.u_macro.ren_in;
            assign delay_read_address[m] = bench.dut.g_delay_line[m].u_delay_line.u_macro.raddr_in;
            assign delay_write[m] = bench.dut.g_delay_line[m].u_delay_line.u_macro.wen_in;
            assign delay_write_address[m] = bench.dut.g_delay_line[m].u_delay_line.u_macro.waddr_in;
        end
    endgenerate

    // Strobe record of the codeword being read and of the one being written
    // A codeword's reads are its 1,920 layer reads and then the 40 of its read-out, and its
    // writes are the 40 of its initialization and then the 1,920 layer writes. The next
    // codeword's reads start only after this read-out, so one record of each kind is enough.
    int          read_count;
    int          write_count;
    int          first_write_edge;
    logic [63:0] readout_columns;
    logic [63:0] initialized_columns;
    logic [63:0] layer_read_columns [CODEWORD_LAYERS];
    logic [63:0] layer_write_columns [CODEWORD_LAYERS];
    int          layer_last_read_edge [CODEWORD_LAYERS];
    int          layer_last_write_edge [CODEWORD_LAYERS];
    bit          delay_word_unread [64];

    // Measured codewords waiting for the end of their output
    int measured_latency [$];
    int measured_span [$];
    bit output_measured;
    int output_latency;
    int output_span;

    // Totals for the summary
    int edge_number = 0;
    int settle_edges = 0;
    int codewords_measured = 0;
    int largest_latency = 0;
    int replies_compared = 0;
    int delay_writes = 0;
    int lanes = 64;

    task automatic clear_reads();
        read_count = 0;
        readout_columns = 64'd0;
        for (int l = 0; l < CODEWORD_LAYERS; l++) begin
            layer_read_columns[l] = 64'd0;
            layer_last_read_edge[l] = 0;
        end
    endtask

    task automatic clear_writes();
        write_count = 0;
        first_write_edge = 0;
        initialized_columns = 64'd0;
        for (int l = 0; l < CODEWORD_LAYERS; l++) begin
            layer_write_columns[l] = 64'd0;
            layer_last_write_edge[l] = 0;
        end
    endtask

    task automatic clear_all();
        clear_reads();
        clear_writes();
        for (int w = 0; w < 64; w++) begin
            delay_word_unread[w] = 1'b0;
        end
        measured_latency.delete();
        measured_span.delete();
        output_measured = 1'b0;
    endtask

    initial begin
        clear_all();
        lanes = bench.dut.LANES;
    end

    // Layer latencies of a codeword whose layer writes are complete
    task automatic measure_codeword();
        int latency;
        int largest;
        int largest_layer;
        int span;

        if (read_count < LAYER_READ_TOTAL) begin
            fail($sformatf("codeword %0d ended its layer writes after only %0d layer reads", codewords_measured + 1, read_count));
        end
        if (initialized_columns != {24'd0, {COLUMNS{1'b1}}}) begin
            fail($sformatf("codeword %0d: the first 40 writes cover columns %h", codewords_measured + 1, initialized_columns));
        end

        largest = 0;
        largest_layer = 0;
        for (int l = 0; l < CODEWORD_LAYERS; l++) begin
            if ($countones(layer_read_columns[l]) != LAYER_READS || layer_write_columns[l] != layer_read_columns[l]) begin
                fail($sformatf("codeword %0d layer %0d: reads cover %h, writes cover %h", codewords_measured + 1, l,
                               layer_read_columns[l], layer_write_columns[l]));
            end
            latency = layer_last_write_edge[l] - layer_last_read_edge[l];
            if (latency > largest) begin
                largest = latency;
                largest_layer = l;
            end
        end
        span = layer_last_write_edge[CODEWORD_LAYERS - 1] - first_write_edge;
        codewords_measured++;
        $display("core: codeword %0d, largest layer latency %0d cycles (layer %0d of iteration %0d), decode span %0d cycles",
                 codewords_measured, largest, largest_layer % 8, largest_layer / 8, span);

        if (largest > LAYER_LATENCY_LIMIT * 64 / lanes) begin
            fail($sformatf("codeword %0d: layer latency %0d cycles at %0d lanes", codewords_measured, largest, lanes));
        end
        if (largest > largest_latency) begin
            largest_latency = largest;
        end
        if (measured_latency.size() < MAX_CODEWORDS) begin
            measured_latency.push_back(largest);
            measured_span.push_back(span);
        end else begin
            fail("more than 64 measured codewords wait for their output");
        end
    endtask

    // A reply against the codeword output just before it
    task automatic compare_reply(input logic [63:0] reply);
        int reported;
        int reported_decode;

        if (!output_measured) begin
            return;
        end
        reported = int'(reply[15:8]);
        reported_decode = int'(reply[31:16]);
        replies_compared++;
        $display("core: reply %0d gives layer latency %0d and decode cycles %0d, the strobes %0d and %0d",
                 replies_compared, reported, reported_decode, output_latency, output_span);
        if (reported != output_latency) begin
            fail($sformatf("reply gives layer latency %0d, strobes give %0d", reported, output_latency));
        end
        if (reported_decode < output_span || reported_decode > output_span + DECODE_CYCLES_MARGIN) begin
            fail($sformatf("reply gives %0d decode cycles, strobes span %0d", reported_decode, output_span));
        end
    endtask

    // Everything is sampled at the rising edge at which it acts
    always @(posedge clk) begin
        int layer;
        int position;

        edge_number++;

        // Reset
        // The reset takes a few edges to pass the tree, so strobes and records are dropped
        // until it has surely reached every unit.
        if (rst_n !== 1'b1) begin
            settle_edges = RESET_SETTLE_EDGES;
        end
        if (settle_edges > 0) begin
            settle_edges--;
            clear_all();
        end else begin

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

            // Posterior reads, 20 to a layer, then the read-out
            if (posterior_read[0] === 1'b1) begin
                read_count++;
                if (read_count <= LAYER_READ_TOTAL) begin
                    layer = (read_count - 1) / LAYER_READS;
                    layer_read_columns[layer][posterior_read_address[0]] = 1'b1;
                    if (read_count % LAYER_READS == 0) begin
                        layer_last_read_edge[layer] = edge_number;
                    end
                end else begin
                    readout_columns[posterior_read_address[0]] = 1'b1;
                end
                if (read_count == CODEWORD_STROBES) begin
                    if (readout_columns != {24'd0, {COLUMNS{1'b1}}}) begin
                        fail($sformatf("read-out after codeword %0d covers columns %h", codewords_measured, readout_columns));
                    end
                    clear_reads();
                end
            end

            // Posterior writes, initialization first
            if (posterior_write[0] === 1'b1) begin
                write_count++;
                if (write_count == 1) begin
                    first_write_edge = edge_number;
                end
                if (write_count <= COLUMNS) begin
                    initialized_columns[posterior_write_address[0]] = 1'b1;
                end else begin
                    position = write_count - COLUMNS;
                    layer = (position - 1) / LAYER_READS;
                    layer_write_columns[layer][posterior_write_address[0]] = 1'b1;
                    if (position % LAYER_READS == 0) begin
                        layer_last_write_edge[layer] = edge_number;
                    end
                end
                if (write_count == CODEWORD_STROBES) begin
                    measure_codeword();
                    clear_writes();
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

            // Output transfers
            if (out_transfer && out_type == 2'd1 && out_last) begin
                if (measured_latency.size() == 0) begin
                    fail("a codeword output ended before its layer writes were seen");
                    output_measured = 1'b0;
                end else begin
                    output_measured = 1'b1;
                    output_latency = measured_latency.pop_front();
                    output_span = measured_span.pop_front();
                end
            end
            if (out_transfer && out_type == 2'd2) begin
                compare_reply(out_data);
            end
        end
    end

    // Summary
    // The top-level bench prints its verdict and stops the run. A run in which nothing was
    // measured adds a failure line after that verdict.
    final begin
        $display("core checks: %0d codewords measured, largest layer latency %0d cycles, %0d replies compared, %0d delay-line writes",
                 codewords_measured, largest_latency, replies_compared, delay_writes);
        if (codewords_measured == 0 || delay_writes == 0) begin
            $display("BENCH FAIL: core checks saw no complete codeword");
        end
    end

endmodule
