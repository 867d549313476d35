// Write-back side of the layer schedule, which fetches each layer's 20 slots in write order.
// A layer whose reads are done waits as pending until its final minimum is ready and the
// posterior write port is free for its path, then runs its 20 fetches back to back. Layers
// 6 and 7 take the long path through the slip unit and the others the short one, so a short
// layer after a long one starts late enough that its writes follow the long layer's last.
module ldpc_writeback_scheduler (
    input  wire        clk,
    input  wire        reset,

    input  wire        layer_done,
    input  wire [2:0]  layer_done_layer,
    input  wire [3:0]  layer_done_iteration,
    input  wire [1:0]  layer_done_third,
    output wire        final_free,
    input  wire        reload_busy,

    output wire        q_read_enable,
    output wire [5:0]  q_read_address,
    output wire        llr_read_enable,
    output wire [5:0]  llr_read_column,
    output wire [4:0]  write_slot,
    output wire [5:0]  write_shift,

    output wire        lead_valid,
    output wire [5:0]  lead_column,
    output wire        word_valid,
    output reg         reload_request,

    output wire        write_ahead_valid,
    output wire [5:0]  write_ahead_column,
    output wire        write_ahead_slip,
    output wire        write_ahead_last,
    output wire [1:0]  write_ahead_layer,
    output wire        write_ahead_final
);

    localparam [4:0] LAST_POSITION = 5'd19;
    localparam [4:0] FREE_POSITION = 5'd16;
    localparam [3:0] SHORT_PATH = 4'd6;
    localparam [3:0] LONG_PATH = 4'd15;
    localparam [2:0] LAST_LAYER = 3'd7;
    localparam [3:0] LAST_ITERATION = 4'd11;
    localparam integer CHAIN = 7;

    // Pending and active layers
    reg        pending_valid;
    reg [2:0]  pending_layer;
    reg [3:0]  pending_iteration;
    reg [1:0]  pending_third;
    reg        pending_wait;
    reg        active_valid;
    reg [2:0]  active_layer;
    reg [3:0]  active_iteration;
    reg [5:0]  active_base;
    reg [4:0]  position;
    reg [4:0]  tail;

    // Fetch pipeline, stage n is n cycles after the delay-line read and F one cycle before it
    reg        valid_f;
    reg [2:0]  layer_f;
    reg [3:0]  iteration_f;
    reg [4:0]  slot_f;
    reg [4:0]  slot_copy_f;
    reg [5:0]  base_f;
    reg        last_f;
    reg        valid_0;
    reg [5:0]  column_0;
    reg [5:0]  shift_0;
    reg [4:0]  slot_0;
    reg [2:0]  layer_0;
    reg [3:0]  iteration_0;
    reg        last_0;
    reg [5:0]  q_address_0;
    reg        valid_1;
    reg [5:0]  column_1;
    reg [5:0]  shift_1;
    reg [4:0]  slot_1;
    reg [2:0]  layer_1;
    reg [3:0]  iteration_1;
    reg        last_1;
    reg        valid_2;
    reg [5:0]  column_2;
    reg [5:0]  shift_2;
    reg [2:0]  layer_2;
    reg [3:0]  iteration_2;
    reg        last_2;
    reg        valid_3;
    reg [5:0]  column_3;
    reg [5:0]  shift_3;
    reg [2:0]  layer_3;
    reg [3:0]  iteration_3;
    reg        last_3;
    reg        valid_4;
    reg [5:0]  column_4;
    reg [2:0]  layer_4;
    reg [3:0]  iteration_4;
    reg        last_4;
    reg        short_4;
    reg        valid_5;
    reg [5:0]  column_5;
    reg [2:0]  layer_5;
    reg [3:0]  iteration_5;
    reg        last_5;
    reg        valid_6;
    reg [5:0]  column_6;
    reg [2:0]  layer_6;
    reg [3:0]  iteration_6;
    reg        last_6;

    // Layers 6 and 7 take the slip path
    wire       slip_0 = (layer_0[2:1] == 2'b11);
    wire       slip_3 = (layer_3[2:1] == 2'b11);
    wire       slip_6 = (layer_6[2:1] == 2'b11);

    // Slip path, stages 7 to 13, the newest in the low bits
    reg [CHAIN-1:0]     chain_valid;
    reg [6*CHAIN-1:0]   chain_column;
    reg [CHAIN-1:0]     chain_last;
    reg [2*CHAIN-1:0]   chain_layer;
    reg [CHAIN-1:0]     chain_final;

    // Start of a pending layer
    // A layer starts once its final minimum will have reached the lanes when its first fetch
    // does, once its first write comes after every write already scheduled, and for layer 6
    // once the slip unit has finished reloading its beliefs.
    wire       pending_slip = (pending_layer[2:1] == 2'b11);
    wire       active_slip = (active_layer[2:1] == 2'b11);
    wire [4:0] pending_path = pending_slip ? {1'b0, LONG_PATH} : {1'b0, SHORT_PATH};
    wire [4:0] active_path = active_slip ? {1'b0, LONG_PATH} : {1'b0, SHORT_PATH};
    wire       active_ending = active_valid & (position == LAST_POSITION);
    wire       port_free = (tail <= pending_path + 5'd2) & (~active_valid | (pending_path >= active_path));
    wire       slip_ready = ~((pending_layer == 3'd6) & reload_busy);
    wire       promote = pending_valid & ~pending_wait & (~active_valid | active_ending) & port_free & slip_ready;

    // The next layer's last read may go once this layer's remaining fetches will have read
    // the final state before the next minimum replaces it.
    assign final_free = ~pending_valid & (~active_valid | (position >= FREE_POSITION));

    always @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
        end else if (layer_done) begin
            pending_valid <= 1'b1;
        end else if (promote) begin
            pending_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (layer_done) begin
            pending_layer <= layer_done_layer;
            pending_iteration <= layer_done_iteration;
            pending_third <= layer_done_third;
            pending_wait <= 1'b1;
        end else begin
            pending_wait <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            active_valid <= 1'b0;
        end else if (promote) begin
            active_valid <= 1'b1;
        end else if (active_ending) begin
            active_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (promote) begin
            active_layer <= pending_layer;
            active_iteration <= pending_iteration;
            active_base <= {pending_third, 4'b0000} + {2'b00, pending_third, 2'b00};
            position <= 5'd0;
        end else if (active_valid) begin
            position <= position + 5'd1;
        end
    end

    // Cycles from now to the last write already scheduled
    always @(posedge clk) begin
        if (reset) begin
            tail <= 5'd0;
        end else if (active_valid) begin
            tail <= active_path + 5'd1;
        end else if (tail != 5'd0) begin
            tail <= tail - 5'd1;
        end
    end

    // Write order lookup
    wire [4:0] order_slot;

    ldpc_write_order_rom u_write_order_rom (
        .layer    (active_layer),
        .position (position),
        .slot     (order_slot)
    );

    always @(posedge clk) begin
        if (reset) begin
            valid_f <= 1'b0;
        end else begin
            valid_f <= active_valid;
        end
    end

    // The slot is held twice, once for the column lookup and once for the delay-line address,
    // because the lookup alone loads it with some 30 gates.
    always @(posedge clk) begin
        layer_f <= active_layer;
        iteration_f <= active_iteration;
        slot_f <= order_slot;
        slot_copy_f <= order_slot;
        base_f <= active_base;
        last_f <= (position == LAST_POSITION);
    end

    // Column and shift lookup
    wire [5:0] lookup_column;
    wire [5:0] lookup_shift;

    ldpc_schedule_rom u_schedule_rom (
        .layer  (layer_f),
        .slot   (slot_f),
        .column (lookup_column),
        .shift  (lookup_shift)
    );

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
            valid_0 <= valid_f;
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
        column_0 <= lookup_column;
        shift_0 <= lookup_shift;
        slot_0 <= slot_copy_f;
        layer_0 <= layer_f;
        iteration_0 <= iteration_f;
        last_0 <= last_f;
        q_address_0 <= base_f + {1'b0, slot_copy_f};

        column_1 <= column_0;
        shift_1 <= shift_0;
        slot_1 <= slot_0;
        layer_1 <= layer_0;
        iteration_1 <= iteration_0;
        last_1 <= last_0;

        column_2 <= column_1;
        shift_2 <= shift_1;
        layer_2 <= layer_1;
        iteration_2 <= iteration_1;
        last_2 <= last_1;

        column_3 <= column_2;
        shift_3 <= shift_2;
        layer_3 <= layer_2;
        iteration_3 <= iteration_2;
        last_3 <= last_2;

        column_4 <= column_3;
        layer_4 <= layer_3;
        iteration_4 <= iteration_3;
        last_4 <= last_3;
        short_4 <= ~slip_3;

        column_5 <= column_4;
        layer_5 <= layer_4;
        iteration_5 <= iteration_4;
        last_5 <= last_4;

        column_6 <= column_5;
        layer_6 <= layer_5;
        iteration_6 <= iteration_5;
        last_6 <= last_5;
    end

    // Delay-line fetch and the channel LLRs for the slip unit
    assign q_read_enable = valid_0;
    assign q_read_address = q_address_0;
    assign llr_read_enable = valid_0 & slip_0;
    assign llr_read_column = column_0;

    // Lane and shifter controls, one cycle ahead of their use
    assign write_slot = slot_1;
    assign write_shift = shift_3;

    // Slip unit stages
    assign lead_valid = valid_3 & slip_3;
    assign lead_column = column_3;
    assign word_valid = valid_6 & slip_6;

    // The slip unit reloads its beliefs after each iteration's last slip word, except after
    // the last iteration.
    always @(posedge clk) begin
        if (reset) begin
            reload_request <= 1'b0;
        end else begin
            reload_request <= word_valid & last_6 & (layer_6 == LAST_LAYER) & (iteration_6 != LAST_ITERATION);
        end
    end

    // Slip path delay
    wire final_6 = last_6 & (layer_6 == LAST_LAYER) & (iteration_6 == LAST_ITERATION);

    always @(posedge clk) begin
        if (reset) begin
            chain_valid <= {CHAIN{1'b0}};
        end else begin
            chain_valid <= {chain_valid[CHAIN-2:0], word_valid};
        end
    end

    always @(posedge clk) begin
        chain_column <= {chain_column[6*CHAIN-7:0], column_6};
        chain_last <= {chain_last[CHAIN-2:0], last_6};
        chain_layer <= {chain_layer[2*CHAIN-3:0], layer_6[1:0]};
        chain_final <= {chain_final[CHAIN-2:0], final_6};
    end

    // Posterior writes, two cycles ahead of the request
    wire short_ahead = valid_4 & short_4;
    wire long_ahead = chain_valid[CHAIN-1];

    assign write_ahead_valid = short_ahead | long_ahead;
    assign write_ahead_slip = long_ahead;
    assign write_ahead_column = long_ahead ? chain_column[6*CHAIN-1 -: 6] : column_4;
    assign write_ahead_last = long_ahead ? chain_last[CHAIN-1] : last_4;
    assign write_ahead_layer = long_ahead ? chain_layer[2*CHAIN-1 -: 2] : layer_4[1:0];
    assign write_ahead_final = long_ahead & chain_final[CHAIN-1];

endmodule
