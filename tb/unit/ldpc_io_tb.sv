// Unit testbench of the reset tree, input loader, LLR banks and output packer with a stub core
`timescale 1ns/1ps

module ldpc_io_tb;

    localparam integer LEAVES = 3;
    localparam integer LEAF_LOADER = 0;
    localparam integer LEAF_PACKER = 1;
    localparam integer LEAF_CORE = 2;
    localparam integer RESET_RELEASE_LIMIT = 8;
    localparam integer WATCHDOG_CYCLES = 400000;

    localparam integer READY_ALWAYS = 0;
    localparam integer READY_RANDOM = 1;
    localparam integer READY_LOW = 2;

    // Clock and ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic [1:0]   in_type = 2'd0;
    logic [255:0] in_data = 256'd0;
    wire          in_ready;
    wire          out_valid;
    logic         out_ready = 1'b1;
    wire  [1:0]   out_type;
    wire          out_last;
    wire  [63:0]  out_data;

    always #5 clk = ~clk;

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Units under test
    wire [LEAVES-1:0] reset_leaf;
    wire              reset_done;
    wire              reset_pin;

    wire              load_valid;
    wire              load_bank;
    wire [5:0]        load_column;
    wire [255:0]      load_data;
    wire              codeword_ready;
    wire              codeword_bank;
    wire [7:0]        codeword_penalty;
    wire              codeword_slip_enable;
    logic             codeword_take = 1'b0;
    logic             decode_release = 1'b0;

    logic             read_valid = 1'b0;
    logic             read_bank = 1'b0;
    logic [5:0]       read_column = 6'd0;
    wire  [255:0]     read_data;

    wire              request_valid;
    wire  [2:0]       request_tag;
    wire  [15:0]      request_discards;
    wire  [7:0]       request_penalty;
    wire              request_slip_enable;
    wire              request_free;

    wire              readout_ready;
    logic             readout_valid = 1'b0;
    logic [5:0]       readout_column = 6'd0;
    logic [63:0]      readout_hard = 64'd0;
    logic [1:0]       readout_estimate = 2'd0;
    logic [7:0]       readout_layer_latency = 8'd0;
    logic [15:0]      readout_decode_cycles = 16'd0;

    ldpc_reset_tree #(
        .LEAVES (LEAVES)
    ) u_reset_tree (
        .clk        (clk),
        .rst_n      (rst_n),
        .reset_leaf (reset_leaf),
        .reset_done (reset_done),
        .reset_pin  (reset_pin)
    );

    ldpc_input_loader u_loader (
        .clk                  (clk),
        .reset                (reset_leaf[LEAF_LOADER]),
        .reset_pin            (reset_pin),
        .reset_done           (reset_done),
        .in_valid             (in_valid),
        .in_ready             (in_ready),
        .in_type              (in_type),
        .in_data              (in_data),
        .load_valid           (load_valid),
        .load_bank            (load_bank),
        .load_column          (load_column),
        .load_data            (load_data),
        .codeword_ready       (codeword_ready),
        .codeword_bank        (codeword_bank),
        .codeword_penalty     (codeword_penalty),
        .codeword_slip_enable (codeword_slip_enable),
        .codeword_take        (codeword_take),
        .decode_release       (decode_release),
        .request_valid        (request_valid),
        .request_tag          (request_tag),
        .request_discards     (request_discards),
        .request_penalty      (request_penalty),
        .request_slip_enable  (request_slip_enable),
        .request_free         (request_free)
    );

    ldpc_llr_banks u_llr_banks (
        .clk         (clk),
        .load_valid  (load_valid),
        .load_bank   (load_bank),
        .load_column (load_column),
        .load_data   (load_data),
        .read_valid  (read_valid),
        .read_bank   (read_bank),
        .read_column (read_column),
        .read_data   (read_data)
    );

    ldpc_output_packer u_packer (
        .clk                   (clk),
        .reset                 (reset_leaf[LEAF_PACKER]),
        .reset_pin             (reset_pin),
        .reset_done            (reset_done),
        .out_valid             (out_valid),
        .out_ready             (out_ready),
        .out_type              (out_type),
        .out_last              (out_last),
        .out_data              (out_data),
        .readout_ready         (readout_ready),
        .readout_valid         (readout_valid),
        .readout_column        (readout_column),
        .readout_hard          (readout_hard),
        .readout_estimate      (readout_estimate),
        .readout_layer_latency (readout_layer_latency),
        .readout_decode_cycles (readout_decode_cycles),
        .request_valid         (request_valid),
        .request_tag           (request_tag),
        .request_discards      (request_discards),
        .request_penalty       (request_penalty),
        .request_slip_enable   (request_slip_enable),
        .request_free          (request_free)
    );

    // Separate bank instance for the read timing with alternating banks
    logic         check_load_valid = 1'b0;
    logic         check_load_bank = 1'b0;
    logic [5:0]   check_load_column = 6'd0;
    logic [255:0] check_load_data = 256'd0;
    logic         check_read_valid = 1'b0;
    logic         check_read_bank = 1'b0;
    logic [5:0]   check_read_column = 6'd0;
    wire  [255:0] check_read_data;

    ldpc_llr_banks u_bank_check (
        .clk         (clk),
        .load_valid  (check_load_valid),
        .load_bank   (check_load_bank),
        .load_column (check_load_column),
        .load_data   (check_load_data),
        .read_valid  (check_read_valid),
        .read_bank   (check_read_bank),
        .read_column (check_read_column),
        .read_data   (check_read_data)
    );

    // Column table of the code, for the expected syndrome
    wire [11:0] rom_layers [0:39];
    wire [23:0] rom_shifts [0:39];

    genvar rom_column;
    generate
        for (rom_column = 0; rom_column < 40; rom_column = rom_column + 1) begin : g_rom
            ldpc_column_rom u_column_rom (
                .column (rom_column[5:0]),
                .layers (rom_layers[rom_column]),
                .shifts (rom_shifts[rom_column])
            );
        end
    endgenerate

    // Failures
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors >= 10) begin
            $display("FAIL: %0d errors", errors);
            $fatal(1, "too many errors");
        end
    endfunction

    // What the stub core makes of a codeword's LLRs
    function automatic logic [63:0] hard_word(input logic [255:0] llr);
        logic [63:0] hard;
        for (int element = 0; element < 64; element++) begin
            hard[element] = llr[4*element + 3];
        end
        return hard;
    endfunction

    // The estimate of a column is bits 5:4 of its LLR word, the layer latency
    // the low byte of column 0 and the decode cycles the penalty over the low
    // byte of column 1.
    function automatic logic [1:0] stub_estimate(input logic [1:0] llr_bits, input logic slip_enable);
        return slip_enable ? llr_bits : 2'd0;
    endfunction

    function automatic logic [15:0] stub_cycles(input logic [7:0] second_column, input logic [7:0] penalty);
        return {penalty, second_column};
    endfunction

    // Reference model of the input rules and the output order
    typedef struct packed {
        logic [1:0]  kind;
        logic        last;
        logic [63:0] data;
    } beat_t;

    beat_t        expected [$];
    logic         model_open = 1'b0;
    int           model_column = 0;
    int           model_discards = 0;
    logic [7:0]   model_penalty = 8'd32;
    logic         model_slip_enable = 1'b1;
    logic [7:0]   codeword_settings_penalty;
    logic         codeword_settings_enable;
    logic [255:0] model_llr [0:39];
    logic         model_output_seen = 1'b0;
    logic [7:0]   model_last_latency = 8'd0;
    logic [15:0]  model_last_cycles = 16'd0;
    int           codewords_expected = 0;
    int           beats_lost = 0;
    int           replies_expected = 0;
    int           zero_syndrome_codewords = 0;

    function automatic void model_reset();
        beats_lost += expected.size();
        expected.delete();
        model_open = 1'b0;
        model_column = 0;
        model_discards = 0;
        model_penalty = 8'd32;
        model_slip_enable = 1'b1;
        model_output_seen = 1'b0;
        model_last_latency = 8'd0;
        model_last_cycles = 16'd0;
    endfunction

    function automatic void expect_codeword();
        logic [63:0]  hard [0:39];
        logic [511:0] syndrome = 512'd0;
        logic [79:0]  estimates;
        int           unsatisfied = 0;
        beat_t        beat;

        for (int column = 0; column < 40; column++) begin
            hard[column] = hard_word(model_llr[column]);
            estimates[2*column +: 2] = stub_estimate(model_llr[column][5:4], codeword_settings_enable);
            for (int entry = 0; entry < 4; entry++) begin
                int layer = int'(rom_layers[column][3*entry +: 3]);
                int shift = int'(rom_shifts[column][6*entry +: 6]);
                for (int check = 0; check < 64; check++) begin
                    syndrome[64*layer + check] ^= hard[column][(check + shift) % 64];
                end
            end
        end
        for (int check = 0; check < 512; check++) begin
            unsatisfied += syndrome[check];
        end
        if (unsatisfied == 0) begin
            zero_syndrome_codewords++;
        end

        for (int column = 0; column < 32; column++) begin
            beat.kind = 2'd0;
            beat.last = 1'b0;
            beat.data = hard[column];
            expected.push_back(beat);
        end
        beat.kind = 2'd1;
        beat.last = 1'b0;
        beat.data = estimates[63:0];
        expected.push_back(beat);
        beat.kind = 2'd1;
        beat.last = 1'b1;
        beat.data = {37'd0, 10'(unsatisfied), (unsatisfied == 0), estimates[79:64]};
        expected.push_back(beat);

        model_output_seen = 1'b1;
        model_last_latency = model_llr[0][7:0];
        model_last_cycles = stub_cycles(model_llr[1][7:0], codeword_settings_penalty);
        codewords_expected++;
    endfunction

    function automatic void expect_reply();
        beat_t beat;
        beat.kind = 2'd2;
        beat.last = 1'b1;
        beat.data = {7'd0, model_slip_enable, model_penalty, 16'(model_discards),
                     model_output_seen ? model_last_cycles : 16'd0,
                     model_output_seen ? model_last_latency : 8'd0, 8'd64};
        expected.push_back(beat);
        replies_expected++;
    endfunction

    function automatic void model_accept(input logic [1:0] kind, input logic [255:0] data);
        case (kind)
            2'd3: begin
                if (model_open) begin
                    model_discards += model_column;
                end
                model_open = 1'b1;
                model_column = 1;
                codeword_settings_penalty = model_penalty;
                codeword_settings_enable = model_slip_enable;
                model_llr[0] = data;
            end
            2'd0: begin
                if (model_open) begin
                    model_llr[model_column] = data;
                    model_column++;
                    if (model_column == 40) begin
                        model_open = 1'b0;
                        expect_codeword();
                    end
                end else begin
                    model_discards++;
                end
            end
            2'd1: begin
                model_penalty = data[7:0];
                model_slip_enable = data[8];
            end
            default: begin
                expect_reply();
            end
        endcase
        if (model_discards > 65535) begin
            model_discards = 65535;
        end
    endfunction

    // Input and output monitors
    int    beats_accepted = 0;
    int    beats_checked = 0;
    int    replies_checked = 0;
    logic  held = 1'b0;
    beat_t held_beat;
    logic  reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset_seen && in_valid && in_ready) begin
            beats_accepted++;
            if (rst_n) begin
                model_accept(in_type, in_data);
            end
        end

        // The ports are undefined until the first reset edge.
        if (reset_seen && out_valid && out_ready) begin
            if (expected.size() == 0) begin
                fail($sformatf("unexpected output beat type %0d data %h", out_type, out_data));
            end else begin
                beat_t want;
                want = expected.pop_front();
                if (out_type !== want.kind || out_last !== want.last || out_data !== want.data) begin
                    fail($sformatf("output beat type %0d last %0d data %h, expected type %0d last %0d data %h",
                                   out_type, out_last, out_data, want.kind, want.last, want.data));
                end
                beats_checked++;
                if (want.kind == 2'd2) begin
                    replies_checked++;
                end
            end
        end

        if (held && rst_n) begin
            if (out_valid !== 1'b1 || out_type !== held_beat.kind || out_last !== held_beat.last
                || out_data !== held_beat.data) begin
                fail("output beat changed before it was taken");
            end
        end
        held = rst_n && out_valid && !out_ready;
        held_beat = '{out_type, out_last, out_data};

        if (!rst_n) begin
            model_reset();
            reset_seen = 1'b1;
        end
    end

    // Internal bounds
    always @(posedge clk) begin
        if (reset_done && u_packer.fifo_count > 5'd16) begin
            fail($sformatf("beat FIFO holds %0d entries", u_packer.fifo_count));
        end
        if (reset_done && 3'(u_packer.u_status_queue.write_pointer - u_packer.u_status_queue.read_pointer) > 3'd4) begin
            fail("status queue holds more than four requests");
        end
        if (codeword_take && !codeword_ready) begin
            fail("stub core took a codeword that was not ready");
        end
    end

    // Reset checks
    // From the edge after a reset edge, in_ready and out_valid must read 0
    // until in_ready rises, at most RESET_RELEASE_LIMIT cycles after the
    // first edge with rst_n high. Edges are numbered by the cycle they start.
    logic recovering = 1'b0;
    int   release_edge = -1;
    int   release_cycles [$];

    always @(posedge clk) begin
        if (recovering) begin
            if (in_ready === 1'b1) begin
                if (release_edge < 0) begin
                    fail("in_ready rose while rst_n was low");
                end else begin
                    release_cycles.push_back(cycle - release_edge);
                    if (cycle - release_edge > RESET_RELEASE_LIMIT) begin
                        fail($sformatf("in_ready rose %0d cycles after reset release", cycle - release_edge));
                    end
                end
                recovering = 1'b0;
            end else if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
                fail($sformatf("in_ready %b out_valid %b during reset recovery", in_ready, out_valid));
            end else if (release_edge >= 0 && cycle - release_edge > RESET_RELEASE_LIMIT) begin
                fail("in_ready did not rise after reset");
                recovering = 1'b0;
            end
        end
        if (!rst_n) begin
            recovering = 1'b1;
            release_edge = -1;
        end else if (recovering && release_edge < 0) begin
            release_edge = cycle + 1;
        end
    end

    // reset_done may be 1 only one cycle after every leaf has released
    logic leaves_released = 1'b0;

    always @(posedge clk) begin
        if (reset_done === 1'b1 && !leaves_released) begin
            fail("reset_done high before every leaf had released");
        end
        leaves_released = (reset_leaf === '0);
    end

    // Stub core: takes a codeword, reads its LLRs, waits, releases the bank
    // and hands the result to the read-out once the previous read-out is issued
    localparam integer CORE_IDLE = 0;
    localparam integer CORE_TAKE = 1;
    localparam integer CORE_LOAD = 2;
    localparam integer CORE_DECODE = 3;
    localparam integer CORE_HANDOVER = 4;

    wire          core_reset = reset_leaf[LEAF_CORE];
    int           core_state = CORE_IDLE;
    logic         core_bank;
    logic [7:0]   core_penalty;
    logic         core_slip_enable;
    logic [255:0] core_llr [0:39];
    int           core_issue = 0;
    int           core_wait = 0;
    logic [2:0]   read_pending = 3'd0;
    logic [5:0]   read_pending_column [0:2];
    int           decode_min = 10;
    int           decode_max = 150;

    // Read-out side of the stub
    logic         readout_busy = 1'b0;
    int           readout_issue = 0;
    logic [63:0]  readout_hard_words [0:39];
    logic [1:0]   readout_estimates [0:39];
    logic [7:0]   readout_latency_value;
    logic [15:0]  readout_cycles_value;
    int           last_due = 0;
    logic         slot_valid [0:15];
    logic [5:0]   slot_column [0:15];
    logic [63:0]  slot_hard [0:15];
    logic [1:0]   slot_estimate [0:15];
    logic [7:0]   slot_latency [0:15];
    logic [15:0]  slot_cycles [0:15];
    int           issue_percent = 75;
    int           grants_unused = 0;

    initial begin
        for (int slot = 0; slot < 16; slot++) begin
            slot_valid[slot] = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            core_state <= CORE_IDLE;
            codeword_take <= 1'b0;
            decode_release <= 1'b0;
            read_valid <= 1'b0;
            read_pending <= 3'd0;
            readout_busy <= 1'b0;
            readout_valid <= 1'b0;
            for (int slot = 0; slot < 16; slot++) begin
                slot_valid[slot] = 1'b0;
            end
            last_due = 0;
        end else begin
            codeword_take <= 1'b0;
            decode_release <= 1'b0;
            read_valid <= 1'b0;

            // LLR reads land MEMORY_READ_CYCLES after the request edge
            read_pending <= {read_pending[1:0], read_valid};
            read_pending_column[0] <= read_column;
            read_pending_column[1] <= read_pending_column[0];
            read_pending_column[2] <= read_pending_column[1];
            if (read_pending[2]) begin
                core_llr[read_pending_column[2]] <= read_data;
            end

            case (core_state)
                CORE_IDLE: begin
                    if (codeword_ready) begin
                        codeword_take <= 1'b1;
                        core_state <= CORE_TAKE;
                    end
                end
                CORE_TAKE: begin
                    core_bank <= codeword_bank;
                    core_penalty <= codeword_penalty;
                    core_slip_enable <= codeword_slip_enable;
                    core_issue <= 0;
                    core_state <= CORE_LOAD;
                end
                CORE_LOAD: begin
                    if (core_issue < 40) begin
                        read_valid <= 1'b1;
                        read_bank <= core_bank;
                        read_column <= 6'(core_issue);
                        core_issue <= core_issue + 1;
                    end else if (read_pending == 3'd0 && !read_valid) begin
                        core_wait <= $urandom_range(decode_max, decode_min);
                        core_state <= CORE_DECODE;
                    end
                end
                CORE_DECODE: begin
                    if (core_wait == 0) begin
                        decode_release <= 1'b1;
                        core_state <= CORE_HANDOVER;
                    end else begin
                        core_wait <= core_wait - 1;
                    end
                end
                default: begin
                    if (!readout_busy) begin
                        for (int column = 0; column < 40; column++) begin
                            readout_hard_words[column] <= hard_word(core_llr[column]);
                            readout_estimates[column] <= stub_estimate(core_llr[column][5:4], core_slip_enable);
                        end
                        readout_latency_value <= core_llr[0][7:0];
                        readout_cycles_value <= stub_cycles(core_llr[1][7:0], core_penalty);
                        readout_issue <= 0;
                        readout_busy <= 1'b1;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase

            // Read-out issue under readout_ready, each column landing 1 to 8
            // cycles later and in column order
            if (readout_busy && readout_ready) begin
                if ($urandom_range(99, 0) < issue_percent) begin
                    int due;
                    due = cycle + $urandom_range(8, 1);
                    if (due <= last_due) begin
                        due = last_due + 1;
                    end
                    last_due = due;
                    slot_valid[due % 16] = 1'b1;
                    slot_column[due % 16] = 6'(readout_issue);
                    slot_hard[due % 16] = readout_hard_words[readout_issue];
                    slot_estimate[due % 16] = readout_estimates[readout_issue];
                    slot_latency[due % 16] = readout_latency_value;
                    slot_cycles[due % 16] = readout_cycles_value;
                    if (readout_issue == 39) begin
                        readout_busy <= 1'b0;
                    end
                    readout_issue <= readout_issue + 1;
                end else begin
                    grants_unused++;
                end
            end

            readout_valid <= slot_valid[(cycle + 1) % 16];
            readout_column <= slot_column[(cycle + 1) % 16];
            readout_hard <= slot_hard[(cycle + 1) % 16];
            readout_estimate <= slot_estimate[(cycle + 1) % 16];
            readout_layer_latency <= slot_latency[(cycle + 1) % 16];
            readout_decode_cycles <= slot_cycles[(cycle + 1) % 16];
            slot_valid[(cycle + 1) % 16] = 1'b0;
        end
    end

    // Output flow control
    int ready_mode = READY_ALWAYS;

    always @(posedge clk) begin
        case (ready_mode)
            READY_ALWAYS: out_ready <= 1'b1;
            READY_RANDOM: out_ready <= ($urandom_range(99, 0) < 55);
            default: out_ready <= 1'b0;
        endcase
    end

    // Stimulus
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // Drive a beat right after an edge and hold it until it is taken
    task automatic send_beat(input logic [1:0] kind, input logic [255:0] payload);
        in_valid = 1'b1;
        in_type = kind;
        in_data = payload;
        @(negedge clk);
        while (in_ready !== 1'b1) begin
            @(negedge clk);
        end
        @(posedge clk);
        #1;
        in_valid = 1'b0;
    endtask

    function automatic logic [255:0] random_llrs();
        logic [255:0] word;
        for (int part = 0; part < 8; part++) begin
            word[32*part +: 32] = $urandom();
        end
        return word;
    endfunction

    task automatic send_config(input logic [7:0] penalty, input logic slip_enable);
        logic [255:0] payload = random_llrs();
        payload[8:0] = {slip_enable, penalty};
        send_beat(2'd1, payload);
    endtask

    task automatic send_request();
        send_beat(2'd2, random_llrs());
    endtask

    // A codeword with optional settings or a request after a given column
    task automatic send_codeword(input logic positive, input int config_after, input logic [8:0] settings,
                                 input int request_after);
        for (int column = 0; column < 40; column++) begin
            logic [255:0] llr = random_llrs();
            if (positive) begin
                for (int element = 0; element < 64; element++) begin
                    llr[4*element + 3] = 1'b0;
                end
            end
            send_beat(column == 0 ? 2'd3 : 2'd0, llr);
            if (column == config_after) begin
                send_config(settings[7:0], settings[8]);
            end
            if (column == request_after) begin
                send_request();
            end
        end
    endtask

    task automatic send_partial(input int columns);
        for (int column = 0; column < columns; column++) begin
            send_beat(column == 0 ? 2'd3 : 2'd0, random_llrs());
        end
    endtask

    task automatic wait_drained(input int limit);
        int waited = 0;
        while ((expected.size() != 0 || out_valid) && waited < limit) begin
            wait_cycles(1);
            waited++;
        end
        if (expected.size() != 0) begin
            fail($sformatf("%0d expected beats still missing", expected.size()));
        end
    endtask

    task automatic pulse_reset();
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic random_traffic(input int codewords);
        for (int item = 0; item < codewords; item++) begin
            int choice = $urandom_range(99, 0);
            if (choice < 8) begin
                send_partial($urandom_range(39, 1));
            end else if (choice < 12) begin
                send_beat(2'd0, random_llrs());
            end
            send_codeword($urandom_range(9, 0) == 0,
                          $urandom_range(3, 0) == 0 ? $urandom_range(38, 0) : -1,
                          9'($urandom()),
                          $urandom_range(3, 0) == 0 ? $urandom_range(38, 0) : -1);
            if ($urandom_range(4, 0) == 0) begin
                send_request();
            end
        end
    endtask

    function automatic logic [255:0] bank_pattern(input logic bank, input logic [5:0] column);
        return {8{15'd0, bank, 10'd0, column}};
    endfunction

    // Each word lands two edges after its request edge and stays until the
    // next read's word lands, whichever bank it comes from.
    task automatic check_bank_reads();
        int order [$];
        for (int bank = 0; bank < 2; bank++) begin
            for (int column = 0; column < 64; column++) begin
                check_load_valid = 1'b1;
                check_load_bank = bank[0];
                check_load_column = 6'(column);
                check_load_data = bank_pattern(bank[0], 6'(column));
                wait_cycles(1);
            end
        end
        check_load_valid = 1'b0;
        for (int read = 0; read < 200; read++) begin
            order.push_back($urandom_range(127, 0));
        end
        fork
            begin
                foreach (order[read]) begin
                    check_read_valid = ($urandom_range(3, 0) != 0);
                    check_read_bank = order[read][6];
                    check_read_column = 6'(order[read]);
                    wait_cycles(1);
                end
                check_read_valid = 1'b0;
            end
            begin
                logic [255:0] want = 'x;
                logic [1:0]   pending = 2'd0;
                logic [6:0]   address [0:1];
                repeat (order.size() + 4) begin
                    @(posedge clk);
                    if (pending[1]) begin
                        want = bank_pattern(address[1][6], address[1][5:0]);
                    end
                    pending = {pending[0], check_read_valid};
                    address[1] = address[0];
                    address[0] = {check_read_bank, check_read_column};
                    @(negedge clk);
                    if (!$isunknown(want) && check_read_data !== want) begin
                        fail($sformatf("bank read %h, expected %h", check_read_data[31:0], want[31:0]));
                    end
                end
            end
        join
    endtask

    // Watchdog
    initial begin
        wait_cycles(WATCHDOG_CYCLES);
        fail("watchdog expired");
        $fatal(1, "watchdog");
    end

    int long_stall = 0;
    int stall_run = 0;
    int column_zero_held = 0;
    int fifo_peak = 0;
    int requests_peak = 0;
    int both_slots_cycles = 0;

    always @(posedge clk) begin
        if (readout_busy && readout_issue == 0 && !readout_ready && u_packer.status_state != 2'd0) begin
            column_zero_held++;
        end
        if (int'(u_packer.fifo_count) > fifo_peak) begin
            fifo_peak = int'(u_packer.fifo_count);
        end
        if (u_packer.slot_valid == 2'b11) begin
            both_slots_cycles++;
        end
        if (int'(u_loader.requests_waiting) > requests_peak) begin
            requests_peak = int'(u_loader.requests_waiting);
        end
    end
    int accepted_before = 0;

    always @(posedge clk) begin
        if (in_valid && !in_ready && rst_n && reset_done) begin
            stall_run++;
            if (stall_run > long_stall) begin
                long_stall = stall_run;
            end
        end else begin
            stall_run = 0;
        end
    end

    initial begin
        // Reset of several cycles from power-up
        rst_n = 1'b0;
        wait_cycles(5);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(1);

        $display("phase: bank read timing");
        check_bank_reads();

        // Stray codeword beats and a first request
        $display("phase: discards and settings");
        repeat (3) send_beat(2'd0, random_llrs());
        send_request();
        send_config(8'd20, 1'b0);

        // Settings and a request inside a codeword
        send_codeword(1'b0, 10, {1'b1, 8'd50}, 20);
        send_request();

        // Abandoned codeword, then a complete one and an all-positive one
        $display("phase: abandonment and parity");
        send_partial(10);
        send_codeword(1'b0, -1, 9'd0, -1);
        send_request();
        send_codeword(1'b1, -1, 9'd0, -1);
        wait_drained(5000);

        // Four waiting requests with the output stopped
        $display("phase: four requests wait");
        ready_mode = READY_LOW;
        wait_cycles(2);
        repeat (4) send_request();
        wait_cycles(2);
        if (in_ready !== 1'b0) begin
            fail("in_ready high with four requests waiting");
        end
        accepted_before = beats_accepted;
        fork
            send_request();
            begin
                wait_cycles(100);
                if (beats_accepted != accepted_before) begin
                    fail("fifth request taken while four wait");
                end
                ready_mode = READY_ALWAYS;
            end
        join
        wait_drained(5000);

        // Banks full and the output stopped
        $display("phase: backpressure");
        ready_mode = READY_LOW;
        long_stall = 0;
        fork
            for (int codeword = 0; codeword < 6; codeword++) begin
                send_codeword(1'b0, -1, 9'd0, codeword < 2 ? 5 : -1);
            end
            begin
                wait_cycles(4000);
                ready_mode = READY_RANDOM;
            end
        join
        if (long_stall < 1000) begin
            fail($sformatf("input stalled at most %0d cycles with the output stopped", long_stall));
        end
        wait_drained(20000);
        ready_mode = READY_ALWAYS;

        // Random traffic, with a one-cycle reset in the middle of it
        $display("phase: random traffic and reset");
        ready_mode = READY_RANDOM;
        fork
            random_traffic(12);
            begin
                wait_cycles(1500);
                pulse_reset();
            end
        join
        // After a reset every unfinished codeword is gone, so a type-3 beat
        // starts the next one.
        random_traffic(20);
        wait_drained(20000);

        // Reset while output beats wait behind a stopped port
        $display("phase: reset with the output stopped");
        ready_mode = READY_LOW;
        send_codeword(1'b0, -1, 9'd0, 20);
        send_codeword(1'b0, -1, 9'd0, -1);
        wait_cycles(600);
        if (!out_valid) begin
            fail("no output beat waiting before the reset");
        end
        pulse_reset();
        wait_cycles(2);
        ready_mode = READY_ALWAYS;
        wait_cycles(200);

        // Reset with the next codeword's first beat held at the port through it
        $display("phase: beat held through reset");
        fork
            pulse_reset();
            begin
                wait_cycles(1);
                send_codeword(1'b0, -1, 9'd0, -1);
            end
        join
        send_codeword(1'b0, 0, {1'b0, 8'd7}, 39);
        send_request();
        ready_mode = READY_ALWAYS;
        wait_drained(20000);

        $display("beats accepted %0d, output beats checked %0d, replies %0d, codewords %0d (%0d with zero syndrome)",
                 beats_accepted, beats_checked, replies_checked, codewords_expected, zero_syndrome_codewords);
        $display("longest input stall %0d cycles, unused read-out grants %0d", long_stall, grants_unused);
        $display("column 0 held back %0d cycles, FIFO peak %0d, requests waiting peak %0d, both output slots full %0d cycles",
                 column_zero_held, fifo_peak, requests_peak, both_slots_cycles);
        $display("beats lost to resets %0d", beats_lost);
        if (beats_checked + beats_lost != 34 * codewords_expected + replies_expected) begin
            fail($sformatf("%0d beats checked and %0d lost, but %0d were expected", beats_checked, beats_lost,
                           34 * codewords_expected + replies_expected));
        end
        if (column_zero_held == 0 || fifo_peak < 16 || requests_peak < 4 || both_slots_cycles == 0
            || zero_syndrome_codewords == 0) begin
            fail("a planned case was not reached");
        end
        foreach (release_cycles[index]) begin
            $display("in_ready rose %0d cycles after the first edge with rst_n high", release_cycles[index]);
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
            $fatal(1, "unit bench failed");
        end
        $finish;
    end

endmodule
