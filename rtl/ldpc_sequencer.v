// Codeword control of the decoder core around the read and write-back schedulers.
// Between two codewords it steps through the 40 columns, reading each finished column out to
// the packer and then initializing it from the next codeword's channel LLRs. It starts the
// 96 layers, merges the posterior writes of the three sources into one request, and measures
// each codeword's largest layer latency and decode cycles for the status read-back.
module ldpc_sequencer (
    input  wire         clk,
    input  wire         reset,
    input  wire         read_reset,
    input  wire         writeback_reset,

    input  wire         codeword_ready,
    input  wire         codeword_bank,
    input  wire [7:0]   codeword_penalty,
    input  wire         codeword_slip_enable,
    output reg          codeword_take,
    output reg          decode_release,

    output wire         llr_read_valid,
    output reg          llr_read_bank,
    output wire [5:0]   llr_read_column,

    output reg          codeword_start,
    output reg  [7:0]   slip_penalty,
    output reg          slip_enable,
    output wire         reload_request,
    input  wire         reload_busy,
    output wire         lead_valid,
    output wire [5:0]   lead_column,
    output wire         word_valid,
    output wire         estimate_valid,
    output wire [5:0]   estimate_column,
    input  wire [1:0]   estimate,

    input  wire         readout_ready,
    output reg          readout_valid,
    output reg  [5:0]   readout_column,
    output reg  [63:0]  readout_hard,
    output reg  [1:0]   readout_estimate,
    output reg  [7:0]   readout_layer_latency,
    output reg  [15:0]  readout_decode_cycles,

    output wire         posterior_read_enable,
    output wire [5:0]   posterior_read_address,
    input  wire [63:0]  posterior_read_signs,
    output reg          posterior_write_enable,
    output reg  [5:0]   posterior_write_address,
    output wire [2:0]   posterior_write_source,

    output wire         q_write_enable,
    output wire [5:0]   q_write_address,
    output wire         q_read_enable,
    output wire [5:0]   q_read_address,
    output wire         edge_read_enable,
    output wire [6:0]   edge_read_address,
    output wire         edge_read_upper,
    output wire         edge_write_enable,
    output wire [6:0]   edge_write_address,
    output wire         edge_write_upper,
    output wire         state_read_enable,
    output wire [6:0]   state_read_address,
    output wire         state_write_enable,
    output wire [6:0]   state_write_address,

    output wire [5:0]   read_shift,
    output wire [5:0]   write_shift,

    output reg          lane_active,
    output wire         state_load_valid,
    output wire [3:0]   state_load_word,
    output wire         old_advance,
    output wire [4:0]   old_slot,
    output wire         old_zero,
    output wire         edge_upper,
    output wire         minimum_valid,
    output wire         minimum_restart,
    output wire [4:0]   minimum_slot,
    output wire         store_valid,
    output wire [3:0]   store_word,
    output wire [4:0]   write_slot
);

    localparam [5:0] LAST_COLUMN = 6'd39;
    localparam [15:0] CYCLES_LIMIT = 16'hffff;

    // Engine state
    reg         decode_running;
    reg         transition_active;
    reg         transition_readout;
    reg         transition_init;
    reg  [5:0]  transition_column;
    reg         readout_pending;
    reg         readout_slip_enable;
    reg         read_start;

    // Transition pipeline, stage n is n cycles after the column's reads
    reg         readout_0;
    reg         readout_1;
    reg         readout_2;
    reg         readout_3;
    reg         readout_4;
    reg         init_0;
    reg         init_1;
    reg  [5:0]  step_column_0;
    reg  [5:0]  step_column_1;
    reg  [5:0]  step_column_2;
    reg  [5:0]  step_column_3;
    reg  [5:0]  step_column_4;
    reg  [63:0] hard_4;

    // Posterior write, one cycle ahead of the request
    reg         early_valid;
    reg         early_word;
    reg         early_slip;
    reg         early_init;
    reg  [5:0]  early_column;
    reg         early_last;
    reg  [1:0]  early_layer;
    reg         early_final;

    // Measurement
    reg         counter_clear;
    reg  [15:0] decode_counter;
    reg  [7:0]  stamp_counter;
    reg  [7:0]  read_stamp [0:3];
    reg  [7:0]  latency_max;
    reg         write_last;
    reg  [1:0]  write_layer;
    reg         write_final;
    reg         decode_end_1;

    // Scheduler connections
    wire        final_free;
    wire        layer_done;
    wire [2:0]  layer_done_layer;
    wire [3:0]  layer_done_iteration;
    wire [1:0]  layer_done_third;
    wire        read_posterior_enable;
    wire [5:0]  read_posterior_address;
    wire        lead_llr_enable;
    wire [5:0]  lead_llr_column;
    wire        ahead_valid;
    wire [5:0]  ahead_column;
    wire        ahead_slip;
    wire        ahead_last;
    wire [1:0]  ahead_layer;
    wire        ahead_final;

    // Codeword transition
    // A transition starts when the engine is idle and either a decoded codeword waits for its
    // read-out or a loaded codeword waits for decoding, or both. Column c is read out and
    // then initialized, the write coming three cycles after the read of the same column.
    wire engine_idle = ~decode_running & ~transition_active;
    wire begin_transition = engine_idle & (readout_pending | codeword_ready);
    wire begin_init = begin_transition & codeword_ready;
    wire step = transition_active & (~transition_readout | readout_ready);
    wire step_last = step & (transition_column == LAST_COLUMN);
    wire decode_end = posterior_write_enable & write_final;

    always @(posedge clk) begin
        if (reset) begin
            transition_active <= 1'b0;
        end else if (begin_transition) begin
            transition_active <= 1'b1;
        end else if (step_last) begin
            transition_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (begin_transition) begin
            transition_readout <= readout_pending;
            transition_init <= codeword_ready;
            transition_column <= 6'd0;
        end else if (step) begin
            transition_column <= transition_column + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            readout_pending <= 1'b0;
        end else if (decode_end) begin
            readout_pending <= 1'b1;
        end else if (begin_transition) begin
            readout_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            decode_running <= 1'b0;
            read_start <= 1'b0;
            codeword_take <= 1'b0;
            codeword_start <= 1'b0;
            decode_release <= 1'b0;
            decode_end_1 <= 1'b0;
        end else begin
            if (step_last & transition_init) begin
                decode_running <= 1'b1;
            end else if (decode_end) begin
                decode_running <= 1'b0;
            end
            read_start <= step_last & transition_init;
            codeword_take <= begin_init;
            codeword_start <= begin_init;
            decode_release <= decode_end;
            decode_end_1 <= decode_end;
        end
    end

    always @(posedge clk) begin
        lane_active <= decode_running;
    end

    // Settings of the codeword taken for decoding
    always @(posedge clk) begin
        if (begin_init) begin
            llr_read_bank <= codeword_bank;
            slip_penalty <= codeword_penalty;
            slip_enable <= codeword_slip_enable;
        end
    end

    always @(posedge clk) begin
        if (decode_end) begin
            readout_slip_enable <= slip_enable;
        end
    end

    // Transition pipeline
    always @(posedge clk) begin
        if (reset) begin
            readout_0 <= 1'b0;
            readout_1 <= 1'b0;
            readout_2 <= 1'b0;
            readout_3 <= 1'b0;
            readout_4 <= 1'b0;
            init_0 <= 1'b0;
            init_1 <= 1'b0;
        end else begin
            readout_0 <= step & transition_readout;
            readout_1 <= readout_0;
            readout_2 <= readout_1;
            readout_3 <= readout_2;
            readout_4 <= readout_3;
            init_0 <= step & transition_init;
            init_1 <= init_0;
        end
    end

    always @(posedge clk) begin
        step_column_0 <= transition_column;
        step_column_1 <= step_column_0;
        step_column_2 <= step_column_1;
        step_column_3 <= step_column_2;
        step_column_4 <= step_column_3;
        hard_4 <= posterior_read_signs;
    end

    // Read-out to the packer, with the slip estimate that arrives four cycles after its read
    always @(posedge clk) begin
        if (reset) begin
            readout_valid <= 1'b0;
        end else begin
            readout_valid <= readout_4;
        end
    end

    always @(posedge clk) begin
        readout_column <= step_column_4;
        readout_hard <= hard_4;
        readout_estimate <= readout_slip_enable ? estimate : 2'd0;
    end

    assign estimate_valid = readout_0;
    assign estimate_column = step_column_0;

    // Posterior reads of decoding and of the read-out
    assign posterior_read_enable = read_posterior_enable | readout_0;
    assign posterior_read_address = readout_0 ? step_column_0 : read_posterior_address;

    // LLR bank reads of the initialization and of the slip unit's lead stage
    assign llr_read_valid = init_0 | lead_llr_enable;
    assign llr_read_column = init_0 ? step_column_0 : lead_llr_column;

    // Posterior write port
    // Initialization, short-path and slip-path writes never meet: the transition runs while
    // no layer is in flight, and the write-back scheduler spaces the two paths. The merged
    // request is registered a cycle early for the scoreboard and the data selects.
    always @(posedge clk) begin
        if (reset) begin
            early_valid <= 1'b0;
            early_word <= 1'b0;
            early_slip <= 1'b0;
            early_init <= 1'b0;
            posterior_write_enable <= 1'b0;
        end else begin
            early_valid <= init_1 | ahead_valid;
            early_word <= ahead_valid & ~ahead_slip;
            early_slip <= ahead_valid & ahead_slip;
            early_init <= init_1;
            posterior_write_enable <= early_valid;
        end
    end

    always @(posedge clk) begin
        early_column <= init_1 ? step_column_1 : ahead_column;
        early_last <= ahead_valid & ahead_last;
        early_layer <= ahead_layer;
        early_final <= ahead_valid & ahead_final;
        posterior_write_address <= early_column;
        write_last <= early_last;
        write_layer <= early_layer;
        write_final <= early_final;
    end

    assign posterior_write_source = {early_init, early_slip, early_word};

    // Decode cycles, from the first initialization write to the last write-back
    always @(posedge clk) begin
        counter_clear <= init_1 & (step_column_1 == 6'd0);
    end

    always @(posedge clk) begin
        if (counter_clear) begin
            decode_counter <= 16'd0;
        end else if (decode_counter != CYCLES_LIMIT) begin
            decode_counter <= decode_counter + 16'd1;
        end
    end

    // Layer latency, from the last read request of a layer to its last write request
    wire [7:0] write_latency = stamp_counter - read_stamp[write_layer];

    always @(posedge clk) begin
        if (read_start) begin
            stamp_counter <= 8'd0;
        end else begin
            stamp_counter <= stamp_counter + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (layer_done) begin
            read_stamp[layer_done_layer[1:0]] <= stamp_counter;
        end
    end

    always @(posedge clk) begin
        if (codeword_start) begin
            latency_max <= 8'd0;
        end else if (posterior_write_enable & write_last & (write_latency > latency_max)) begin
            latency_max <= write_latency;
        end
    end

    always @(posedge clk) begin
        if (decode_end) begin
            readout_decode_cycles <= decode_counter;
        end
        if (decode_end_1) begin
            readout_layer_latency <= latency_max;
        end
    end

    // Schedulers
    ldpc_read_scheduler u_read_scheduler (
        .clk                    (clk),
        .reset                  (read_reset),
        .start                  (read_start),
        .clear_all              (begin_transition),
        .mark_valid             (step & transition_init),
        .mark_column            (transition_column),
        .clear_valid            (early_valid),
        .clear_column           (early_column),
        .final_free             (final_free),
        .layer_done             (layer_done),
        .layer_done_layer       (layer_done_layer),
        .layer_done_iteration   (layer_done_iteration),
        .layer_done_third       (layer_done_third),
        .posterior_read_enable  (read_posterior_enable),
        .posterior_read_address (read_posterior_address),
        .state_read_enable      (state_read_enable),
        .state_read_address     (state_read_address),
        .edge_read_enable       (edge_read_enable),
        .edge_read_address      (edge_read_address),
        .edge_read_upper        (edge_read_upper),
        .read_shift             (read_shift),
        .state_load_valid       (state_load_valid),
        .state_load_word        (state_load_word),
        .old_advance            (old_advance),
        .old_slot               (old_slot),
        .old_zero               (old_zero),
        .edge_upper             (edge_upper),
        .minimum_valid          (minimum_valid),
        .minimum_restart        (minimum_restart),
        .minimum_slot           (minimum_slot),
        .q_write_enable         (q_write_enable),
        .q_write_address        (q_write_address),
        .edge_write_enable      (edge_write_enable),
        .edge_write_address     (edge_write_address),
        .edge_write_upper       (edge_write_upper),
        .store_valid            (store_valid),
        .store_word             (store_word),
        .state_write_enable     (state_write_enable),
        .state_write_address    (state_write_address)
    );

    ldpc_writeback_scheduler u_writeback_scheduler (
        .clk                  (clk),
        .reset                (writeback_reset),
        .layer_done           (layer_done),
        .layer_done_layer     (layer_done_layer),
        .layer_done_iteration (layer_done_iteration),
        .layer_done_third     (layer_done_third),
        .final_free           (final_free),
        .reload_busy          (reload_busy),
        .q_read_enable        (q_read_enable),
        .q_read_address       (q_read_address),
        .llr_read_enable      (lead_llr_enable),
        .llr_read_column      (lead_llr_column),
        .write_slot           (write_slot),
        .write_shift          (write_shift),
        .lead_valid           (lead_valid),
        .lead_column          (lead_column),
        .word_valid           (word_valid),
        .reload_request       (reload_request),
        .write_ahead_valid    (ahead_valid),
        .write_ahead_column   (ahead_column),
        .write_ahead_slip     (ahead_slip),
        .write_ahead_last     (ahead_last),
        .write_ahead_layer    (ahead_layer),
        .write_ahead_final    (ahead_final)
    );

endmodule
