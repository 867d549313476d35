// Slip node with its belief storage, between the write shifter and the posterior write port.
// A column's lead stage reads the previous beliefs of columns c - 1, c and c + 1 and computes
// all that needs no posterior: the old effective LLRs and the neighbour terms. The posterior
// word follows SLIP_LEAD cycles later and leaves SLIP_CYCLES after that with its quadrant
// elements re-rotated, while the new belief is written to the belief memory. With slip
// disabled the clock gate stays shut and the word passes through the ungated delay alone.
module ldpc_slip_unit (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         codeword_start,
    input  wire [7:0]   penalty,
    input  wire         slip_enable,
    input  wire         reload_request,
    output wire         reload_busy,
    input  wire         lead_valid,
    input  wire [5:0]   lead_column,
    // Only the quadrant LLRs (elements 4t and 4t + 1) are read
    // verilator lint_off UNUSEDSIGNAL
    input  wire [255:0] lead_llr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         word_valid,
    input  wire [447:0] word_posterior,
    output reg          result_valid,
    output reg  [447:0] result_posterior,
    input  wire         estimate_valid,
    input  wire [5:0]   estimate_column,
    output reg  [1:0]   estimate
);

    // verilator lint_off UNUSEDPARAM
    `include "ldpc_params.vh"
    // verilator lint_on UNUSEDPARAM

    localparam [5:0] LAST_COLUMN = COLUMNS[5:0] - 6'd1;

    // The stages below are laid out for these depths, so any other value stops elaboration.
    generate
        if (SLIP_LEAD != 3 || SLIP_CYCLES != 9 || ESTIMATE_CYCLES != 4) begin : g_depth_mismatch
            ldpc_slip_depth_mismatch u_stop ();
        end
    endgenerate

    // Codeword settings
    // The copies follow one cycle behind, which is harmless because the first slip word of
    // a codeword comes long after its start. The array is set two edges after the start,
    // through a first rank of four copies, so that no register feeds more than 21 others.
    reg        slip_on;
    reg [15:0] slip_on_copy;
    reg [3:0]  start_copy;
    reg        initialize;
    reg [79:0] initialize_copy;

    always @(posedge clk) begin
        if (reset) begin
            slip_on <= 1'b0;
        end else if (codeword_start) begin
            slip_on <= slip_enable;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            slip_on_copy <= 16'd0;
            start_copy <= 4'd0;
            initialize <= 1'b0;
            initialize_copy <= 80'd0;
        end else begin
            slip_on_copy <= {16{slip_on}};
            start_copy <= {4{codeword_start}};
            initialize <= start_copy[0];
            initialize_copy <= {{20{start_copy[3]}}, {20{start_copy[2]}}, {20{start_copy[1]}}, {20{start_copy[0]}}};
        end
    end

    // Valid bits, lead ranks 0 to 2 and word ranks 0 to 8
    reg [2:0] lead_stage_valid;
    reg [7:0] word_stage_valid;

    always @(posedge clk) begin
        if (reset) begin
            lead_stage_valid <= 3'd0;
            word_stage_valid <= 8'd0;
            result_valid <= 1'b0;
        end else begin
            lead_stage_valid <= {lead_stage_valid[1:0], lead_valid};
            word_stage_valid <= {word_stage_valid[6:0], word_valid};
            result_valid <= word_stage_valid[7];
        end
    end

    // Reload of the array from the belief memory
    // The first read waits until no word is in the pipeline. The last belief write is then
    // at least one cycle older than any read, as the memory returns the old word when a read
    // and a write of one word meet.
    reg        reload_pending;
    reg        reload_read;
    reg [5:0]  reload_address;
    reg        reload_delay;
    reg [3:0]  reload_delay_copy;
    reg        reload_shift;
    reg [79:0] shift_copy;
    wire       pipeline_busy = lead_valid || word_valid || (|lead_stage_valid) || (|word_stage_valid) || result_valid;

    always @(posedge clk) begin
        if (reset || codeword_start) begin
            reload_pending <= 1'b0;
            reload_read <= 1'b0;
            reload_address <= 6'd0;
        end else if (reload_read) begin
            reload_read <= reload_address != LAST_COLUMN;
            reload_address <= reload_address + 6'd1;
        end else if (reload_pending && !pipeline_busy) begin
            reload_pending <= 1'b0;
            reload_read <= 1'b1;
            reload_address <= 6'd0;
        end else if (reload_request && slip_on) begin
            reload_pending <= 1'b1;
        end
    end

    // Memory data arrives three edges after the read, then shifts into row 39
    always @(posedge clk) begin
        if (reset || codeword_start) begin
            reload_delay <= 1'b0;
            reload_delay_copy <= 4'd0;
            reload_shift <= 1'b0;
            shift_copy <= 80'd0;
        end else begin
            reload_delay <= reload_read;
            reload_delay_copy <= {4{reload_delay}};
            reload_shift <= reload_delay_copy[0];
            shift_copy <= {{20{reload_delay_copy[3]}}, {20{reload_delay_copy[2]}}, {20{reload_delay_copy[1]}}, {20{reload_delay_copy[0]}}};
        end
    end

    assign reload_busy = reload_pending || reload_read || reload_delay || reload_delay_copy[0] || reload_shift;

    // Slip clock gate
    wire slip_activity = lead_valid || (|lead_stage_valid) || (|word_stage_valid);
    wire slip_clock_enable = codeword_start || initialize || reload_shift || (slip_on && slip_activity);
    wire slip_clk;

    ldpc_clock_gate u_slip_clock_gate (
        .clk         (clk),
        .enable      (slip_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (slip_clk)
    );

    reg [7:0] penalty_held;

    always @(posedge slip_clk) begin
        if (codeword_start) begin
            penalty_held <= penalty;
        end
    end

    // Iterations 0 to 2 hold the first 120 slip words of a codeword
    localparam [6:0] EARLY_WORDS = 7'd120;

    reg [6:0] lead_count;
    wire      early_lead = (lead_count < EARLY_WORDS);

    always @(posedge clk) begin
        if (reset || codeword_start) begin
            lead_count <= 7'd0;
        end else if (lead_valid && early_lead) begin
            lead_count <= lead_count + 7'd1;
        end
    end

    // Lead capture, quadrant LLRs at 8t and 8t + 4, then lead ranks 1 to 9
    wire [127:0] lead_quadrant_llr;
    reg [1279:0] llr_pipe;
    reg [71:0]   column_pipe;
    reg [5:0]    early_pipe;

    genvar t;
    genvar q;
    generate
        for (t = 0; t < 16; t = t + 1) begin : g_lead_symbol
            assign lead_quadrant_llr[8*t+7:8*t] = lead_llr[16*t+7:16*t];
        end
    endgenerate

    always @(posedge slip_clk) begin
        llr_pipe <= {llr_pipe[1151:0], lead_quadrant_llr};
        column_pipe <= {column_pipe[65:0], lead_column};
        early_pipe <= {early_pipe[4:0], early_lead};
    end

    // Previous beliefs, lead rank 1; bits 63:48 of a belief word are 0
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0]  belief_read_data;
    // verilator lint_on UNUSEDSIGNAL
    wire [47:0]  previous_belief;
    wire [47:0]  next_belief;
    wire [287:0] own_difference_copy;
    wire [19:0]  own_near_belief;

    ldpc_slip_belief_array u_belief_array (
        .clk                 (slip_clk),
        .initialize_copy     (initialize_copy),
        .shift_copy          (shift_copy),
        .reload_word         (belief_read_data[47:0]),
        .lead_column         (lead_column),
        .previous_belief     (previous_belief),
        .next_belief         (next_belief),
        .own_difference_copy (own_difference_copy),
        .own_near_belief     (own_near_belief)
    );

    // Old effective LLRs, lead rank 3
    wire [191:0] old_effective_llr;

    ldpc_slip_marginalizer u_old_marginalizer (
        .clk             (slip_clk),
        .difference_copy (own_difference_copy),
        .near_belief     (own_near_belief),
        .llr_early       (llr_pipe[128*1 +: 128]),
        .llr_late        (llr_pipe[128*2 +: 128]),
        .effective_llr   (old_effective_llr)
    );

    // Neighbour terms, word rank 2
    wire [43:0] previous_term;
    wire [43:0] next_term;

    ldpc_slip_neighbour u_previous_neighbour (
        .clk     (slip_clk),
        .belief  (previous_belief),
        .penalty (penalty_held),
        .term    (previous_term)
    );

    ldpc_slip_neighbour u_next_neighbour (
        .clk     (slip_clk),
        .belief  (next_belief),
        .penalty (penalty_held),
        .term    (next_term)
    );

    // Posterior delay, word ranks 0 to 7; with slip on, the quadrant elements carry E from rank 1
    reg [447:0]  word_stage_0;
    reg [447:0]  word_stage_1;
    reg [2687:0] word_delay;
    wire [447:0] word_stage_7 = word_delay[2687:2240];
    wire [447:0] word_stage_1_next;
    wire [447:0] result_next;
    wire [223:0] stage_2_error;
    wire [191:0] new_effective_llr;

    generate
        for (t = 0; t < 16; t = t + 1) begin : g_symbol
            for (q = 0; q < 4; q = q + 1) begin : g_element
                localparam integer K = 4 * t + q;

                if (q < 2) begin : g_quadrant
                    localparam integer J = 2 * t + q;

                    // Extrinsic evidence E = sat7(P - Leff_old)
                    wire signed [7:0] posterior = {word_stage_0[7*K+6], word_stage_0[7*K+6:7*K]};
                    wire signed [7:0] old_llr = {{2{old_effective_llr[6*J+5]}}, old_effective_llr[6*J+5:6*J]};
                    wire signed [7:0] error_sum = posterior - old_llr;
                    wire [6:0] error = (error_sum[7:6] == 2'b01) ? 7'h3f
                                     : (error_sum[7:6] == 2'b10) ? 7'h40
                                     : error_sum[6:0];

                    assign word_stage_1_next[7*K+6:7*K] = slip_on_copy[J/4] ? error : word_stage_0[7*K+6:7*K];
                    assign stage_2_error[7*J+6:7*J] = word_delay[7*K+6:7*K];

                    // Written back: sat7(E + Leff_new)
                    wire signed [7:0] late_error = {word_stage_7[7*K+6], word_stage_7[7*K+6:7*K]};
                    wire signed [7:0] new_llr = {{2{new_effective_llr[6*J+5]}}, new_effective_llr[6*J+5:6*J]};
                    wire signed [7:0] written_sum = late_error + new_llr;
                    wire [6:0] written = (written_sum[7:6] == 2'b01) ? 7'h3f
                                       : (written_sum[7:6] == 2'b10) ? 7'h40
                                       : written_sum[6:0];

                    assign result_next[7*K+6:7*K] = slip_on_copy[8+J/4] ? written : word_stage_7[7*K+6:7*K];
                end else begin : g_plain
                    assign word_stage_1_next[7*K+6:7*K] = word_stage_0[7*K+6:7*K];
                    assign result_next[7*K+6:7*K] = word_stage_7[7*K+6:7*K];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        word_stage_0 <= word_posterior;
        word_stage_1 <= word_stage_1_next;
        word_delay <= {word_delay[2239:0], word_stage_1};
        result_posterior <= result_next;
    end

    // Raw metrics, word rank 4
    wire [47:0] raw;

    ldpc_slip_evidence u_evidence (
        .clk              (slip_clk),
        .half_turn_barred (early_pipe[5]),
        .error            (stage_2_error),
        .llr              (llr_pipe[128*5 +: 128]),
        .previous_term    (previous_term),
        .next_term        (next_term),
        .raw              (raw)
    );

    // New belief, word rank 5
    wire [47:0]  new_belief;
    wire [19:0]  new_near_belief;
    wire [287:0] new_difference_copy;

    ldpc_slip_normalizer u_normalizer (
        .clk             (slip_clk),
        .raw             (raw),
        .belief          (new_belief),
        .near_belief     (new_near_belief),
        .difference_copy (new_difference_copy)
    );

    // New effective LLRs, word rank 7
    ldpc_slip_marginalizer u_new_marginalizer (
        .clk             (slip_clk),
        .difference_copy (new_difference_copy),
        .near_belief     (new_near_belief),
        .llr_early       (llr_pipe[128*8 +: 128]),
        .llr_late        (llr_pipe[128*9 +: 128]),
        .effective_llr   (new_effective_llr)
    );

    // New belief to word rank 8, where it is written with the leaving result
    reg [143:0] belief_pipe;

    always @(posedge slip_clk) begin
        belief_pipe <= {belief_pipe[95:0], new_belief};
    end

    ldpc_regfile_64x64 u_slip_belief (
        .clk           (clk),
        .read_enable   (reload_read || estimate_valid),
        .read_address  (reload_read ? reload_address : estimate_column),
        .read_data     (belief_read_data),
        .write_enable  (result_valid && slip_on),
        .write_address (column_pipe[71:66]),
        .write_data    ({16'd0, belief_pipe[143:96]})
    );

    // Slip estimate: lowest state with a zero belief
    always @(posedge clk) begin
        if (belief_read_data[11:0] == 12'd0) begin
            estimate <= 2'd0;
        end else if (belief_read_data[23:12] == 12'd0) begin
            estimate <= 2'd1;
        end else if (belief_read_data[35:24] == 12'd0) begin
            estimate <= 2'd2;
        end else if (belief_read_data[47:36] == 12'd0) begin
            estimate <= 2'd3;
        end else begin
            estimate <= 2'd0;
        end
    end

endmodule
