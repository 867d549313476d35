// Unit testbench of the slip unit against a reference of the slip node written from the specification
`timescale 1ns / 1ps

module ldpc_slip_unit_tb;

    localparam integer SLIP_LEAD = 3;
    localparam integer SLIP_CYCLES = 9;
    localparam integer ESTIMATE_CYCLES = 4;
    localparam integer COLUMNS = 40;
    localparam integer BARRED_LEADS = 120;
    localparam integer BARRED_TERM = -2048;
    localparam integer BELIEF_SHIFT = 2;
    localparam logic [47:0] INITIAL_BELIEF = {12'h800, 12'h800, 12'h800, 12'h000};

    logic         clk = 1'b0;
    logic         reset;
    logic         scan_en;
    logic         codeword_start;
    logic [7:0]   penalty;
    logic         slip_enable;
    logic         reload_request;
    wire          reload_busy;
    logic         lead_valid;
    logic [5:0]   lead_column;
    logic [255:0] lead_llr;
    logic         word_valid;
    logic [447:0] word_posterior;
    wire          result_valid;
    wire  [447:0] result_posterior;
    logic         estimate_valid;
    logic [5:0]   estimate_column;
    wire  [1:0]   estimate;

    always #0.5 clk = !clk;

    ldpc_slip_unit dut (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .codeword_start   (codeword_start),
        .penalty          (penalty),
        .slip_enable      (slip_enable),
        .reload_request   (reload_request),
        .reload_busy      (reload_busy),
        .lead_valid       (lead_valid),
        .lead_column      (lead_column),
        .lead_llr         (lead_llr),
        .word_valid       (word_valid),
        .word_posterior   (word_posterior),
        .result_valid     (result_valid),
        .result_posterior (result_posterior),
        .estimate_valid   (estimate_valid),
        .estimate_column  (estimate_column),
        .estimate         (estimate)
    );

    // Seeded stimulus, the same sequence in every simulator
    class stimulus;
        logic [31:0] state;

        function new(input int seed);
            state = 32'h1234_5678 ^ seed;
        endfunction

        function logic [31:0] next();
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            return state;
        endfunction

        function int range(input int low, input int high);
            return low + int'(next() % (high - low + 1));
        endfunction

        // Normalized belief: near 0, partly at the floor, or anywhere
        function logic [47:0] belief(input int kind);
            int value [4];
            int best;
            logic [47:0] word;
            for (int s = 0; s < 4; s++) begin
                case (kind)
                    0: value[s] = range(-20, 0);
                    1: value[s] = (range(0, 1) == 0) ? -2048 : range(-24, 0);
                    default: value[s] = range(-2048, 0);
                endcase
            end
            best = value[0];
            for (int s = 1; s < 4; s++) begin
                if (value[s] > best) begin
                    best = value[s];
                end
            end
            for (int s = 0; s < 4; s++) begin
                int normalized;
                normalized = value[s] - best;
                if (normalized < -2048) begin
                    normalized = -2048;
                end
                word[12*s +: 12] = normalized[11:0];
            end
            return word;
        endfunction

        // Quiet words keep the four raw metrics close, so the new beliefs land near 0
        function logic [447:0] posterior(input int quiet);
            logic [447:0] word;
            for (int k = 0; k < 64; k++) begin
                int value;
                if (quiet != 0) begin
                    value = range(-4, 4);
                end else if (range(0, 9) == 0) begin
                    value = (range(0, 1) == 0) ? -64 : 63;
                end else begin
                    value = range(-64, 63);
                end
                word[7*k +: 7] = value[6:0];
            end
            return word;
        endfunction

        function logic [255:0] llr(input int quiet);
            logic [255:0] word;
            for (int k = 0; k < 64; k++) begin
                int value;
                value = (quiet != 0) ? range(-2, 2) : range(-8, 7);
                word[4*k +: 4] = value[3:0];
            end
            return word;
        endfunction

        function void shuffle(ref int order [COLUMNS]);
            for (int c = 0; c < COLUMNS; c++) begin
                order[c] = c;
            end
            for (int c = COLUMNS - 1; c > 0; c--) begin
                int other;
                int held;
                other = range(0, c);
                held = order[c];
                order[c] = order[other];
                order[other] = held;
            end
        endfunction
    endclass

    // Reference slip node
    class slip_reference;
        static function int saturate(input int value, input int bits);
            int high;
            int low;
            int result;
            high = (1 << (bits - 1)) - 1;
            low = -(1 << (bits - 1));
            result = value;
            if (value > high) begin
                result = high;
            end
            if (value < low) begin
                result = low;
            end
            return result;
        endfunction

        static function int belief_of(input logic [47:0] word, input int s);
            return int'($signed(word[12*s +: 12]));
        endfunction

        static function int llr_of(input logic [255:0] llr, input int k);
            return int'($signed(llr[4*k +: 4]));
        endfunction

        static function int lam(input logic [255:0] llr, input int t, input int q, input int s);
            int a;
            int b;
            int result;
            a = 2 * llr_of(llr, 4 * t);
            b = 2 * llr_of(llr, 4 * t + 1);
            case (s)
                0: result = (q == 0) ? a : b;
                1: result = (q == 0) ? b : -a;
                2: result = (q == 0) ? -a : -b;
                default: result = (q == 0) ? -b : a;
            endcase
            return result;
        endfunction

        static function int marginal(input logic [47:0] belief, input logic [255:0] llr, input int t, input int q);
            int plus;
            int minus;
            plus = -100000;
            minus = -100000;
            for (int s = 0; s < 4; s++) begin
                int half;
                int raised;
                int lowered;
                half = lam(llr, t, q, s) / 2;
                raised = belief_of(belief, s) + half;
                lowered = belief_of(belief, s) - half;
                if (raised > plus) begin
                    plus = raised;
                end
                if (lowered > minus) begin
                    minus = lowered;
                end
            end
            return plus - minus;
        endfunction

        static function int distance(input int s, input int r);
            int d;
            d = (s > r) ? s - r : r - s;
            return (d == 3) ? 1 : d;
        endfunction

        static function logic [447:0] slip_node(
            input  logic [447:0] posterior,
            input  logic [255:0] llr,
            input  logic [47:0]  own,
            input  logic [47:0]  previous,
            input  logic [47:0]  next,
            input  int           has_previous,
            input  int           has_next,
            input  int           weight,
            input  int           barred,
            output logic [47:0]  belief
        );
            int error [32];
            int evidence [4];
            int raw [4];
            int neighbours;
            int best;
            logic [447:0] written;

            // Steps 1 and 2
            for (int t = 0; t < 16; t++) begin
                for (int q = 0; q < 2; q++) begin
                    error[2*t+q] = saturate(int'($signed(posterior[7*(4*t+q) +: 7])) - marginal(own, llr, t, q), 7);
                end
            end

            // Steps 3 to 5
            for (int s = 0; s < 4; s++) begin
                evidence[s] = 0;
                for (int t = 0; t < 16; t++) begin
                    for (int q = 0; q < 2; q++) begin
                        int x;
                        x = error[2*t+q] + lam(llr, t, q, s);
                        evidence[s] += ((x < 0) ? -x : x) >> 1;
                    end
                end
                neighbours = 0;
                for (int n = 0; n < 2; n++) begin
                    logic [47:0] other;
                    int term;
                    if ((n == 0 && has_previous != 0) || (n == 1 && has_next != 0)) begin
                        other = (n == 0) ? previous : next;
                        term = -100000;
                        for (int r = 0; r < 4; r++) begin
                            if (belief_of(other, r) - weight * distance(s, r) > term) begin
                                term = belief_of(other, r) - weight * distance(s, r);
                            end
                        end
                        neighbours += term;
                    end
                end
                if (s == 2 && barred != 0) begin
                    neighbours = BARRED_TERM;
                end
                raw[s] = (evidence[s] + neighbours) >>> BELIEF_SHIFT;
            end

            // Step 6
            best = raw[0];
            for (int s = 1; s < 4; s++) begin
                if (raw[s] > best) begin
                    best = raw[s];
                end
            end
            for (int s = 0; s < 4; s++) begin
                int value;
                value = raw[s] - best;
                if (value < -2048) begin
                    value = -2048;
                end
                belief[12*s +: 12] = value[11:0];
            end

            // Steps 7 and 8
            written = posterior;
            for (int t = 0; t < 16; t++) begin
                for (int q = 0; q < 2; q++) begin
                    int value;
                    value = saturate(error[2*t+q] + marginal(belief, llr, t, q), 7);
                    written[7*(4*t+q) +: 7] = value[6:0];
                end
            end
            return written;
        endfunction

        // Beliefs with two or more states within 16 of the best reach every branch of the marginalizer
        static function int close_states(input logic [47:0] belief);
            int count;
            count = 0;
            for (int s = 0; s < 4; s++) begin
                if (belief_of(belief, s) >= -16) begin
                    count++;
                end
            end
            return count;
        endfunction

        static function logic [1:0] lowest_best(input logic [47:0] belief);
            logic [1:0] result;
            result = 2'd0;
            for (int s = 3; s >= 0; s--) begin
                if (belief[12*s +: 12] == 12'd0) begin
                    result = s[1:0];
                end
            end
            return result;
        endfunction
    endclass

    // Reference state
    stimulus     source;
    logic [47:0] previous_beliefs [COLUMNS];
    logic [47:0] memory_beliefs [COLUMNS];
    logic        memory_written [COLUMNS];
    int          reference_penalty;
    int          reference_slip;
    int          leads_since_start = 0;

    // Checks against expected queues
    int unsigned cycle = 0;
    int          errors = 0;
    int          results_checked = 0;
    int          estimates_checked = 0;
    int          close_old = 0;
    int          close_new = 0;
    int          model_cases = 0;
    int          barred_words = 0;
    int          free_words = 0;
    int          barred_model_cases = 0;
    int          free_model_cases = 0;

    typedef struct {
        int unsigned  due;
        int           column;
        logic [447:0] posterior;
    } result_entry;

    typedef struct {
        int unsigned due;
        int          column;
        logic [1:0]  value;
    } estimate_entry;

    result_entry   expected_results [$];
    estimate_entry expected_estimates [$];

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        if (!reset) begin
            if (result_valid) begin
                if (expected_results.size() == 0) begin
                    $error("cycle %0d: result with none expected", cycle);
                    errors++;
                end else begin
                    result_entry entry;
                    entry = expected_results.pop_front();
                    if (entry.due != cycle) begin
                        $error("cycle %0d: result of column %0d due at %0d", cycle, entry.column, entry.due);
                        errors++;
                    end else if (result_posterior !== entry.posterior) begin
                        $error("cycle %0d: column %0d result %h, expected %h", cycle, entry.column, result_posterior, entry.posterior);
                        errors++;
                    end
                    results_checked++;
                end
            end else if (expected_results.size() != 0 && expected_results[0].due <= cycle) begin
                $error("cycle %0d: result of column %0d missing", cycle, expected_results[0].column);
                errors++;
                void'(expected_results.pop_front());
            end

            if (expected_estimates.size() != 0 && expected_estimates[0].due == cycle) begin
                estimate_entry entry;
                entry = expected_estimates.pop_front();
                if (estimate !== entry.value) begin
                    $error("cycle %0d: estimate of column %0d is %0d, expected %0d", cycle, entry.column, estimate, entry.value);
                    errors++;
                end
                estimates_checked++;
            end
        end
    end

    // Gated clock edges, to see the gate shut while slip is disabled
    int gated_edges = 0;

    always @(posedge dut.slip_clk) begin
        gated_edges++;
    end

    // Stimulus
    task automatic idle_inputs();
        codeword_start = 1'b0;
        reload_request = 1'b0;
        lead_valid = 1'b0;
        lead_column = 6'bx;
        lead_llr = 256'bx;
        word_valid = 1'b0;
        word_posterior = 448'bx;
        estimate_valid = 1'b0;
        estimate_column = 6'bx;
    endtask

    task automatic wait_cycles(input int count);
        for (int i = 0; i < count; i++) begin
            @(negedge clk);
            idle_inputs();
        end
    endtask

    task automatic wait_drained();
        int guard;
        guard = 0;
        while (expected_results.size() != 0 || expected_estimates.size() != 0) begin
            wait_cycles(1);
            guard++;
            if (guard > 100) begin
                $error("pipeline did not drain");
                errors++;
                break;
            end
        end
    endtask

    task automatic start_codeword(input int enable, input int weight);
        @(negedge clk);
        idle_inputs();
        codeword_start = 1'b1;
        slip_enable = enable[0];
        penalty = weight[7:0];
        reference_slip = enable;
        leads_since_start = 0;
        reference_penalty = weight;
        for (int c = 0; c < COLUMNS; c++) begin
            previous_beliefs[c] = INITIAL_BELIEF;
        end
        @(negedge clk);
        idle_inputs();
        slip_enable = 1'bx;
        penalty = 8'bx;
    endtask

    // Columns of one pass in issue order; the model's results when the pass comes from vectors
    int           pass_column [COLUMNS];
    logic [447:0] pass_posterior [COLUMNS];
    logic [255:0] pass_llr [COLUMNS];
    logic [447:0] pass_written [COLUMNS];
    logic [47:0]  pass_belief [COLUMNS];
    int           pass_from_model = 0;

    // Leads a column a cycle or with gaps, each word SLIP_LEAD cycles after its lead.
    // A reset step above -1 raises reset at that step and leaves the pass unfinished.
    task automatic drive_pass(input int gap_chance, input int reset_step);
        int lead_cycle [COLUMNS];
        int lead_number [COLUMNS];
        int now;
        int last;

        now = 0;
        for (int i = 0; i < COLUMNS; i++) begin
            lead_cycle[i] = now;
            now += (source.range(0, 99) < gap_chance) ? source.range(2, 4) : 1;
        end
        last = lead_cycle[COLUMNS-1] + SLIP_LEAD;

        for (int step = 0; step <= last; step++) begin
            @(negedge clk);
            idle_inputs();
            if (step == reset_step) begin
                reset = 1'b1;
                break;
            end
            for (int i = 0; i < COLUMNS; i++) begin
                int c;
                c = pass_column[i];
                if (lead_cycle[i] == step) begin
                    lead_valid = 1'b1;
                    lead_column = c[5:0];
                    lead_llr = pass_llr[i];
                    lead_number[i] = leads_since_start;
                    leads_since_start++;
                end
                if (lead_cycle[i] + SLIP_LEAD == step) begin
                    result_entry entry;
                    logic [47:0] belief;
                    int barred;
                    word_valid = 1'b1;
                    word_posterior = pass_posterior[i];
                    entry.due = cycle + SLIP_CYCLES;
                    entry.column = c;
                    // The unit counts leads from the codeword start and bars the half turn
                    // for the first 120, which are iterations 0 to 2 in the engine.
                    barred = (lead_number[i] < BARRED_LEADS) ? 1 : 0;
                    if (reference_slip != 0) begin
                        entry.posterior = slip_reference::slip_node(pass_posterior[i], pass_llr[i], previous_beliefs[c],
                                                                   (c > 0) ? previous_beliefs[c-1] : 48'd0,
                                                                   (c < COLUMNS - 1) ? previous_beliefs[c+1] : 48'd0,
                                                                   (c > 0) ? 1 : 0, (c < COLUMNS - 1) ? 1 : 0,
                                                                   reference_penalty, barred, belief);
                        if (pass_from_model != 0 && (entry.posterior !== pass_written[i] || belief !== pass_belief[i])) begin
                            $error("column %0d: the bench reference differs from the model", c);
                            errors++;
                        end
                        memory_beliefs[c] = belief;
                        memory_written[c] = 1'b1;
                        if (barred != 0) begin
                            barred_words++;
                        end else begin
                            free_words++;
                        end
                        if (slip_reference::close_states(previous_beliefs[c]) >= 2) begin
                            close_old++;
                        end
                        if (slip_reference::close_states(belief) >= 2) begin
                            close_new++;
                        end
                    end else begin
                        entry.posterior = pass_posterior[i];
                    end
                    if (pass_from_model != 0) begin
                        entry.posterior = pass_written[i];
                        memory_beliefs[c] = pass_belief[i];
                        model_cases++;
                        if (barred != 0) begin
                            barred_model_cases++;
                        end else begin
                            free_model_cases++;
                        end
                    end
                    expected_results.push_back(entry);
                end
            end
        end
    endtask

    // One slip pass over all 40 columns with random words, in a random order
    task automatic run_iteration(input int gap_chance, input int quiet_chance, input int reset_step);
        int order [COLUMNS];
        source.shuffle(order);
        for (int i = 0; i < COLUMNS; i++) begin
            int quiet;
            quiet = (source.range(0, 99) < quiet_chance) ? 1 : 0;
            pass_column[i] = order[i];
            pass_posterior[i] = source.posterior(quiet);
            pass_llr[i] = source.llr(quiet);
        end
        pass_from_model = 0;
        drive_pass(gap_chance, reset_step);
    endtask

    // Reload; a request is ignored while slip is disabled
    task automatic reload(input int delay);
        int busy_cycles;
        wait_cycles(delay);
        @(negedge clk);
        idle_inputs();
        reload_request = 1'b1;
        @(negedge clk);
        idle_inputs();
        busy_cycles = 0;
        if (reference_slip != 0 && !reload_busy) begin
            $error("cycle %0d: reload_busy low after the request", cycle);
            errors++;
        end
        while (reload_busy) begin
            wait_cycles(1);
            busy_cycles++;
            if (busy_cycles > 80) begin
                $error("reload_busy stuck");
                errors++;
                break;
            end
        end
        if (reference_slip != 0) begin
            for (int c = 0; c < COLUMNS; c++) begin
                previous_beliefs[c] = memory_beliefs[c];
            end
        end else if (busy_cycles != 0) begin
            $error("reload_busy raised with slip disabled");
            errors++;
        end
    endtask

    // Beliefs written straight into the memory model, then reloaded
    task automatic preload_memory(input int kind_limit);
        for (int c = 0; c < COLUMNS; c++) begin
            memory_beliefs[c] = source.belief(source.range(0, kind_limit));
            memory_written[c] = 1'b1;
            dut.u_slip_belief.u_macro.memory[c] = {16'd0, memory_beliefs[c]};
        end
    endtask

    // The last write reaches the macro two edges after its result leaves
    task automatic check_memory();
        wait_cycles(2);
        for (int c = 0; c < COLUMNS; c++) begin
            if (memory_written[c] && dut.u_slip_belief.u_macro.memory[c][47:0] !== memory_beliefs[c]) begin
                $error("belief memory word %0d is %h, expected %h", c, dut.u_slip_belief.u_macro.memory[c][47:0], memory_beliefs[c]);
                errors++;
            end
        end
    endtask

    task automatic read_estimates(input int gap_chance);
        int order [COLUMNS];
        source.shuffle(order);
        for (int i = 0; i < COLUMNS; i++) begin
            estimate_entry entry;
            @(negedge clk);
            idle_inputs();
            estimate_valid = 1'b1;
            estimate_column = order[i][5:0];
            entry.due = cycle + ESTIMATE_CYCLES;
            entry.column = order[i];
            entry.value = slip_reference::lowest_best(memory_beliefs[order[i]]);
            expected_estimates.push_back(entry);
            if (source.range(0, 99) < gap_chance) begin
                wait_cycles(source.range(1, 3));
            end
        end
        wait_drained();
    endtask

    // Batches from the model: previous beliefs into the memory, a reload, then 40 columns
    localparam integer VECTOR_LINES = 8192;
    logic [1359:0] vector_lines [VECTOR_LINES];

    task automatic run_vectors(input string path);
        int line;
        logic [47:0] batch_beliefs [COLUMNS];
        int iteration;
        $readmemh(path, vector_lines);
        line = 0;
        while (vector_lines[line][1359:1356] !== 4'hf) begin
            for (int c = 0; c < COLUMNS; c++) begin
                if (vector_lines[line][1359:1356] !== 4'h0 || vector_lines[line][53:48] !== c[5:0]) begin
                    $fatal(1, "%s line %0d: belief of column %0d expected", path, line + 1, c);
                end
                batch_beliefs[c] = vector_lines[line][47:0];
                line++;
            end
            iteration = int'(vector_lines[line][1217:1214]);
            start_codeword(1, int'(vector_lines[line][1213:1206]));
            wait_cycles(2);

            // Random passes bring the lead count to the batch's iteration
            for (int i = 0; i < iteration; i++) begin
                if (i > 0) begin
                    reload(source.range(0, 2));
                end
                run_iteration(source.range(0, 40), 50, -1);
            end
            wait_drained();
            check_memory();
            if (leads_since_start != COLUMNS * iteration) begin
                $fatal(1, "%s line %0d: %0d leads before iteration %0d", path, line + 1, leads_since_start, iteration);
            end

            // Previous beliefs into the memory, then the model's cases
            for (int c = 0; c < COLUMNS; c++) begin
                memory_beliefs[c] = batch_beliefs[c];
                memory_written[c] = 1'b1;
                dut.u_slip_belief.u_macro.memory[c] = {16'd0, memory_beliefs[c]};
            end
            reload(source.range(0, 2));
            for (int i = 0; i < COLUMNS; i++) begin
                if (vector_lines[line][1359:1356] !== 4'h1 || int'(vector_lines[line][1217:1214]) != iteration) begin
                    $fatal(1, "%s line %0d: case of iteration %0d expected", path, line + 1, iteration);
                end
                pass_column[i] = int'(vector_lines[line][1205:1200]);
                pass_belief[i] = vector_lines[line][1199:1152];
                pass_llr[i] = vector_lines[line][1151:896];
                pass_written[i] = vector_lines[line][895:448];
                pass_posterior[i] = vector_lines[line][447:0];
                line++;
            end
            pass_from_model = 1;
            drive_pass(20, -1);
            pass_from_model = 0;
            wait_drained();
            check_memory();
        end
    endtask

    task automatic slip_codeword(input int iterations, input int weight);
        start_codeword(1, weight);
        wait_cycles(source.range(1, 5));
        for (int i = 0; i < iterations; i++) begin
            int gap_chance;
            int quiet_chance;
            // Drawn one by one, because simulators evaluate arguments in different orders
            gap_chance = source.range(0, 40);
            quiet_chance = source.range(0, 60);
            run_iteration(gap_chance, quiet_chance, -1);
            if (i + 1 < iterations) begin
                reload(source.range(0, 3));
            end
        end
        wait_drained();
        check_memory();
        read_estimates(30);
    endtask

    initial begin
        int seed;
        int gated_before;
        string vector_path;
        seed = 0;
        void'($value$plusargs("seed=%d", seed));
        source = new(seed);
        for (int c = 0; c < COLUMNS; c++) begin
            memory_written[c] = 1'b0;
        end
        scan_en = 1'b0;
        slip_enable = 1'b0;
        penalty = 8'd0;
        idle_inputs();
        reset = 1'b1;
        wait_cycles(3);
        reset = 1'b0;
        wait_cycles(2);

        // Cases from the reference model alone
        if ($value$plusargs("vectors=%s", vector_path)) begin
            run_vectors(vector_path);
            wait_cycles(5);
            if (model_cases < 400 || barred_model_cases < 120 || free_model_cases < 120) begin
                $error("too few model cases: %0d, %0d with the half turn barred and %0d without", model_cases, barred_model_cases, free_model_cases);
                errors++;
            end
            $display("slip unit: %0d model cases checked, %0d with the half turn barred and %0d without", model_cases, barred_model_cases, free_model_cases);
            $display("slip unit: %0d results checked, %0d errors", results_checked, errors);
            if (errors == 0) begin
                $display("PASS");
            end else begin
                $display("FAIL");
                $fatal(1, "slip unit bench failed");
            end
            $finish;
        end

        // Codewords with slip, penalties at both ends of the range, the first past iteration 2
        slip_codeword(5, 32);
        slip_codeword(2, 0);
        slip_codeword(2, 255);
        slip_codeword(2, source.range(1, 60));
        slip_codeword(3, source.range(0, 255));

        // Previous beliefs close to each other, from the memory, with the half turn free
        for (int round = 0; round < 9; round++) begin
            preload_memory(round % 3);
            reload(0);
            run_iteration(20, 50, -1);
            wait_drained();
            check_memory();
        end
        read_estimates(0);

        // Slip disabled: the word passes, nothing is stored and the gate stays shut
        start_codeword(0, source.range(0, 255));
        wait_cycles(2);
        gated_before = gated_edges;
        run_iteration(30, 0, -1);
        reload(0);
        run_iteration(0, 0, -1);
        wait_drained();
        check_memory();
        read_estimates(10);
        if (gated_edges != gated_before) begin
            $error("slip clock ran %0d edges with slip disabled", gated_edges - gated_before);
            errors++;
        end

        // Slip enabled again: the array restarts from the initial belief
        slip_codeword(3, source.range(0, 255));

        // Reset in mid-iteration drops every word in flight
        start_codeword(1, 40);
        run_iteration(0, 0, 20);
        wait_cycles(2);
        expected_results.delete();
        reset = 1'b0;
        for (int c = 0; c < COLUMNS; c++) begin
            memory_written[c] = 1'b0;
        end
        wait_cycles(12);
        slip_codeword(2, 32);

        wait_cycles(5);
        if (results_checked < 1000 || estimates_checked < 200 || close_old < 200 || close_new < 100 || barred_words < 200 || free_words < 200) begin
            $error("too few checks: %0d results, %0d estimates, %0d and %0d close beliefs, %0d and %0d words with the half turn barred and free",
                   results_checked, estimates_checked, close_old, close_new, barred_words, free_words);
            errors++;
        end
        $display("slip unit: %0d results and %0d estimates checked, %0d errors", results_checked, estimates_checked, errors);
        $display("slip unit: %0d words with the half turn barred, %0d with it free", barred_words, free_words);
        $display("slip unit: %0d columns with close previous beliefs, %0d with close new beliefs", close_old, close_new);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
            $fatal(1, "slip unit bench failed");
        end
        $finish;
    end

endmodule
