// Read side of the layer schedule, which issues the 20 posterior reads of each of the 96 layers.
// A 40-bit scoreboard marks columns read but not yet written back, and a read of a marked
// column waits. The scheduler then carries each read down the lane pipeline as controls for
// the edge-sign read, the shifter, R_old, the running minimum and the delay-line write, and
// it stores each finished layer's state and prefetches the next layer's.
module ldpc_read_scheduler (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,

    input  wire        clear_all,
    input  wire        mark_valid,
    input  wire [5:0]  mark_column,
    input  wire        clear_valid,
    input  wire [5:0]  clear_column,

    input  wire        final_free,
    output wire        layer_done,
    output wire [2:0]  layer_done_layer,
    output wire [3:0]  layer_done_iteration,
    output wire [1:0]  layer_done_third,

    output wire        posterior_read_enable,
    output wire [5:0]  posterior_read_address,
    output wire        state_read_enable,
    output wire [6:0]  state_read_address,
    output wire        edge_read_enable,
    output wire [6:0]  edge_read_address,
    output wire        edge_read_upper,

    output wire [5:0]  read_shift,
    output wire        state_load_valid,
    output wire [3:0]  state_load_word,
    output wire        old_advance,
    output wire [4:0]  old_slot,
    output wire        old_zero,
    output wire        edge_upper,
    output wire        minimum_valid,
    output wire        minimum_restart,
    output wire [4:0]  minimum_slot,

    output wire        q_write_enable,
    output wire [5:0]  q_write_address,
    output wire        edge_write_enable,
    output wire [6:0]  edge_write_address,
    output wire        edge_write_upper,

    output wire        store_valid,
    output wire [3:0]  store_word,
    output reg         state_write_enable,
    output reg  [6:0]  state_write_address
);

    localparam [4:0] LAST_SLOT = 5'd19;
    localparam [2:0] LAST_LAYER = 3'd7;
    localparam [3:0] LAST_ITERATION = 4'd11;

    // Issue state
    reg        issue_active;
    reg [2:0]  issue_layer;
    reg [4:0]  issue_slot;
    reg [3:0]  issue_iteration;
    reg [1:0]  issue_third;
    reg [5:0]  issue_column;
    reg [5:0]  issue_shift;
    reg [2:0]  ahead_layer;
    reg [4:0]  ahead_slot;
    reg [2:0]  ahead_layer_copy;
    reg [4:0]  ahead_slot_copy;
    reg [39:0] scoreboard;

    // Read pipeline, stage n is n cycles after the posterior read request
    reg        valid_0;
    reg [5:0]  column_0;
    reg [5:0]  shift_0;
    reg [2:0]  layer_0;
    reg [4:0]  slot_0;
    reg [3:0]  iteration_0;
    reg [1:0]  third_0;
    reg        last_0;
    reg        valid_1;
    reg [5:0]  shift_1;
    reg [2:0]  layer_1;
    reg [4:0]  slot_1;
    reg        zero_1;
    reg [1:0]  third_1;
    reg        last_1;
    reg [6:0]  edge_address_1;
    reg        valid_2;
    reg [5:0]  shift_2;
    reg [2:0]  layer_2;
    reg [4:0]  slot_2;
    reg        zero_2;
    reg [1:0]  third_2;
    reg        last_2;
    reg        valid_3;
    reg [2:0]  layer_3;
    reg [4:0]  slot_3;
    reg [1:0]  third_3;
    reg        last_3;
    reg        valid_4;
    reg [2:0]  layer_4;
    reg [4:0]  slot_4;
    reg [1:0]  third_4;
    reg        last_4;
    reg        valid_5;
    reg [2:0]  layer_5;
    reg [4:0]  slot_5;
    reg [1:0]  third_5;
    reg        valid_6;
    reg [5:0]  q_address_6;
    reg [6:0]  edge_address_6;
    reg        upper_6;

    // Store of the finished layer's state
    reg        store_active;
    reg [3:0]  store_count;
    reg [2:0]  store_layer;
    reg        store_request;
    reg [6:0]  store_address;

    // Issue decision
    // The last read of a layer also waits until the final-state register will be free when
    // this layer's minimum arrives there, which keeps the write-back of the layer before from
    // losing its state. The same wait keeps layer l + 3 from rewriting delay-line words that
    // layer l has not fetched, because layer l + 2 cannot finish its reads before that.
    wire last_slot = (issue_slot == LAST_SLOT);
    wire last_layer = (issue_layer == LAST_LAYER);

    // Columns stop at 39, and the zero padding only keeps the select defined above that
    wire [63:0] scoreboard_word = {24'd0, scoreboard};
    wire column_busy = scoreboard_word[issue_column];
    wire issue = issue_active & ~column_busy & (~last_slot | final_free);
    wire issue_end = issue & last_slot & last_layer & (issue_iteration == LAST_ITERATION);

    wire [1:0] next_third = (issue_third == 2'd2) ? 2'd0 : issue_third + 2'd1;

    // Next slot and its column, looked up ahead
    // The slot after the candidate is kept in its own registers, so that the lookup starts
    // from flops and not from the increment. It rests at layer 0, slot 0 between codewords.
    // The lookup loads these with some 40 gates, so the increment works on a copy.
    wire       ahead_last = (ahead_slot_copy == LAST_SLOT);
    wire [2:0] ahead_next_layer = ahead_last ? ahead_layer_copy + 3'd1 : ahead_layer_copy;
    wire [4:0] ahead_next_slot = ahead_last ? 5'd0 : ahead_slot_copy + 5'd1;
    wire [5:0] lookup_column;
    wire [5:0] lookup_shift;

    ldpc_schedule_rom u_schedule_rom (
        .layer  (ahead_layer),
        .slot   (ahead_slot),
        .column (lookup_column),
        .shift  (lookup_shift)
    );

    always @(posedge clk) begin
        if (start) begin
            ahead_layer <= 3'd0;
            ahead_slot <= 5'd1;
            ahead_layer_copy <= 3'd0;
            ahead_slot_copy <= 5'd1;
        end else if (~issue_active) begin
            ahead_layer <= 3'd0;
            ahead_slot <= 5'd0;
            ahead_layer_copy <= 3'd0;
            ahead_slot_copy <= 5'd0;
        end else if (issue) begin
            ahead_layer <= ahead_next_layer;
            ahead_slot <= ahead_next_slot;
            ahead_layer_copy <= ahead_next_layer;
            ahead_slot_copy <= ahead_next_slot;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            issue_active <= 1'b0;
        end else if (start) begin
            issue_active <= 1'b1;
        end else if (issue_end) begin
            issue_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            issue_layer <= 3'd0;
            issue_slot <= 5'd0;
            issue_iteration <= 4'd0;
            issue_third <= 2'd0;
            issue_column <= lookup_column;
            issue_shift <= lookup_shift;
        end else if (issue) begin
            issue_layer <= ahead_layer_copy;
            issue_slot <= ahead_slot_copy;
            issue_column <= lookup_column;
            issue_shift <= lookup_shift;
            if (last_slot) begin
                issue_third <= next_third;
            end
            if (last_slot & last_layer) begin
                issue_iteration <= issue_iteration + 4'd1;
            end
        end
    end

    // Scoreboard
    // A column is marked from its read request to its write request, so a later read of it
    // comes at least one cycle after the write and sees the new word.
    genvar c;
    generate
        for (c = 0; c < 40; c = c + 1) begin : g_scoreboard
            wire set = (issue & (issue_column == c)) | (mark_valid & (mark_column == c));
            wire clear = clear_valid & (clear_column == c);

            always @(posedge clk) begin
                if (clear_all) begin
                    scoreboard[c] <= 1'b0;
                end else if (set) begin
                    scoreboard[c] <= 1'b1;
                end else if (clear) begin
                    scoreboard[c] <= 1'b0;
                end
            end
        end
    endgenerate

    // Pipeline valid bits
    always @(posedge clk) begin
        if (reset) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
        end else begin
            valid_0 <= issue;
            valid_1 <= valid_0;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
        end
    end

    // Pipeline fields
    always @(posedge clk) begin
        column_0 <= issue_column;
        shift_0 <= issue_shift;
        layer_0 <= issue_layer;
        slot_0 <= issue_slot;
        iteration_0 <= issue_iteration;
        third_0 <= issue_third;
        last_0 <= last_slot;

        shift_1 <= shift_0;
        layer_1 <= layer_0;
        slot_1 <= slot_0;
        zero_1 <= (iteration_0 == 4'd0);
        third_1 <= third_0;
        last_1 <= last_0;
        edge_address_1 <= {layer_0[1:0], 4'b0000} + {2'b00, layer_0[1:0], 2'b00} + {2'b00, slot_0};

        shift_2 <= shift_1;
        layer_2 <= layer_1;
        slot_2 <= slot_1;
        zero_2 <= zero_1;
        third_2 <= third_1;
        last_2 <= last_1;

        layer_3 <= layer_2;
        slot_3 <= slot_2;
        third_3 <= third_2;
        last_3 <= last_2;

        layer_4 <= layer_3;
        slot_4 <= slot_3;
        third_4 <= third_3;
        last_4 <= last_3;

        layer_5 <= layer_4;
        slot_5 <= slot_4;
        third_5 <= third_4;

        q_address_6 <= {third_5, 4'b0000} + {2'b00, third_5, 2'b00} + {1'b0, slot_5};
        edge_address_6 <= {layer_5[1:0], 4'b0000} + {2'b00, layer_5[1:0], 2'b00} + {2'b00, slot_5};
        upper_6 <= layer_5[2];
    end

    // Posterior read and next layer's state prefetch
    assign posterior_read_enable = valid_0;
    assign posterior_read_address = column_0;
    assign state_read_enable = valid_0 & ~slot_0[4];
    assign state_read_address = {layer_0 + 3'd1, slot_0[3:0]};

    assign layer_done = valid_0 & last_0;
    assign layer_done_layer = layer_0;
    assign layer_done_iteration = iteration_0;
    assign layer_done_third = third_0;

    // Edge-sign read, one cycle later so that its word meets the shifted posterior
    assign edge_read_enable = valid_1 & ~zero_1;
    assign edge_read_address = edge_address_1;
    assign edge_read_upper = layer_1[2];

    // Lane controls
    // The lane groups copy these once, and those that enable whole lane registers once more
    // per pair of lanes or per lane, so each leaves here one or two cycles ahead of its use.
    assign read_shift = shift_2;
    assign state_load_valid = valid_1 & ~slot_1[4];
    assign state_load_word = slot_1[3:0];
    assign old_advance = valid_2 & last_2;
    assign old_zero = zero_2;
    assign old_slot = slot_3;
    assign edge_upper = layer_3[2];
    assign minimum_valid = valid_4;
    // A codeword's start restarts the running minimum too, because the lanes have no reset.
    assign minimum_restart = (valid_4 & last_4) | start;
    assign minimum_slot = slot_5;

    // Delay-line and edge-sign writes of Q
    assign q_write_enable = valid_6;
    assign q_write_address = q_address_6;
    assign edge_write_enable = valid_6;
    assign edge_write_address = edge_address_6;
    assign edge_write_upper = upper_6;

    // Final-state store, 16 words from two cycles after the final minimum
    always @(posedge clk) begin
        if (reset) begin
            store_active <= 1'b0;
        end else if (valid_4 & last_4) begin
            store_active <= 1'b1;
        end else if (store_count == 4'd15) begin
            store_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (valid_4 & last_4) begin
            store_count <= 4'd0;
            store_layer <= layer_4;
        end else if (store_active) begin
            store_count <= store_count + 4'd1;
        end
    end

    assign store_valid = store_active;
    assign store_word = store_count;

    always @(posedge clk) begin
        if (reset) begin
            store_request <= 1'b0;
            state_write_enable <= 1'b0;
        end else begin
            store_request <= store_active;
            state_write_enable <= store_request;
        end
    end

    always @(posedge clk) begin
        store_address <= {store_layer, store_count};
        state_write_address <= store_address;
    end

endmodule
